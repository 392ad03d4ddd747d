Truss-LSE documents
===================

* Truss-LSE interface specification, what the ports show and the walk schedule cycle by cycle
* Truss-LSE plan, the units, floorplan, clocking and budgets
* Truss-LSE integration notes, what the chip needs to place, clock and power the block
* Truss-LSE design review, the review findings with their fixes and covering runs
* Truss-LSE code coverage, line and branch figures by file, the exclusion and the port-level bench
* Truss-LSE layout checks, the project's own checks of clock skew and insertion, hold buffers, utilization and IR, with their last figures
* Truss-LSE hand-off views, what make views writes for the chip, how each view is made and checked, and its limits
