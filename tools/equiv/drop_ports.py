#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    header = re.search(r"^[ \t]*module\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.M | re.S)
    if not header:
        sys.exit("no module %s in %s" % (args.top, args.source))
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit("module %s has no end in %s" % (args.top, args.source))

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in args.port:
        if ports.count(port) != 1:
            sys.exit("port %s is not in the header of %s" % (port, args.top))
        ports.remove(port)

        # The declaration must be a lone output, so that nothing else names the port.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            sys.exit("port %s has %d output declarations in %s" % (port, len(found), args.top))
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda match: "%swire%s%s;" % (match.group(1), match.group(2).replace("wire", "", 1), port), body)

    new_header = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    text = text[:header.start()] + new_header + body + text[body_end:]

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
