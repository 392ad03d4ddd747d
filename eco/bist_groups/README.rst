Memory BIST in groups
=====================

Release 1.0 runs its memory BIST on all 23 SRAMs at once. On the layout of sign-off run 3 that run draws 138.67 mW against the power virus's 80.47 mW, and at 1.25 times its power 289 clock-tree cells at the west edge see 1.764% of IR drop against the 1.5% target (the Power virus run record in runs/). Release 1.1 tests the SRAMs in four groups, one after another, so that BIST mode draws no more than the virus. Each group holds one bank from every pin channel, and every macro still gets March C- twice on every word. The ports, functional mode and shift mode do not change. The test takes four times as long, and in the top testbench's BIST run ``mbist_done`` is now high from count 40,970 instead of 10,250. The groups and their cycle windows are given in the Truss-LSE interface specification (Memory BIST).

``rtl.patch`` changes four RTL files. ``mbist_controller`` gets a group register and, for each group, its own enable, address and data registers, which hold still while another group is tested, so that an idle macro's BIST inputs do not toggle. The last reads of a group are still on their way to the compare when the next group starts, so each read carries its group through the read pipeline and the compare mask comes from that tag. ``band_buffer`` and ``front_end`` take one set of BIST inputs per macro and ``truss_lse`` wires them, while ``anchor_fifo`` keeps its ports. Every 1.0 register keeps its name, because the layout ECO pairs the 1.0 database with the new netlist register by register. Only ``access_all``, ``access_write`` and ``access_address`` are removed. ``test.patch`` holds the testbench changes that the longer test needs.

``make eco-copy`` copies rtl/, tb/, tests/ and design.json to build/eco/bist_groups/ and applies ``rtl.patch`` and then ``test.patch``, when it is there, with ``patch -p1``. A rejected hunk stops the build. In the copy's design.json the RTL, bench and data paths point into the copy, so sign-off and synthesis read the patched sources when they run from the repository root. A content stamp redoes the copy only when the sources or a patch change. ``make eco-synth`` synthesizes the copy into build/eco/bist_groups/synth/ with the same rule and script as the frozen design. The files in rtl/, tb/ and tests/ are never patched in place, so make still rebuilds the 1.0 database.
