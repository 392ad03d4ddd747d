Truss-LSE documents
===================

* Truss-LSE interface specification, what the ports show and the walk schedule cycle by cycle
* Truss-LSE plan, the units, floorplan, clocking and budgets
* Truss-LSE integration notes, what the chip needs to place, clock and power the block
* Truss-LSE design review, the review findings with their fixes and covering runs
