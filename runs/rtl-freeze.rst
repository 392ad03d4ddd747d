RTL freeze
==========

The RTL is frozen as it stands in commit 872d566, the last commit that changed a file under rtl/ or the list of sources in design.json. The freeze is declared in the commit that adds this record. Every layout and sign-off run recorded from first-route.rst on was built from this RTL.

The first full pass called for no RTL change. The whole sign-off run on the first routed layout passed every check of the design itself (bench, coverage, mutants, structure, crossings, gate-level runs, equivalence and the RTL proof), and its only timing miss, setup into the bank addresses at the slow corner, is a matter of the layout. It was worked in the flow and stands at 0.055 ns on three endpoints (first-signoff.rst). The five surviving mutants cannot change an output or need a faulty memory model, as tb/README.rst explains, so they asked for no RTL change either.

From here on, an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message, and the change is recorded in this folder.

Figures at the freeze, from the first whole sign-off run (runs/first-signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells (synthesis, buffers and ties left out)
     - 101,817 at ``LANES`` = 6
   * - Walk rate on the dense frame
     - 0.973 edge pixels a walk cycle, goal ratio 1.30
   * - Testbench
     - 12 runs and 2 runs of the port-level bench, all passing
   * - Coverage
     - 100% of lines and of branches, one exclusion (doc/coverage.rst)
   * - Mutants
     - 27 of 30 and 18 of 20
