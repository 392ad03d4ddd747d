Power-virus IR repair
=====================

The layout of sign-off run 3 met the IR targets without any repair: at 1.25 times the virus power the worst VDD drop was 0.828%, the worst VSS rise 0.649% and the worst VDD drop plus VSS rise at a clock-tree cell 1.093%, against 2% and 1.5%. Its maps still showed two hot spots. The worst VDD drop lay at the west end of the bus channel, where the 144 input buffers of the through bus switch every cycle on rows whose VDD rail first meets a VDD strap 55 um in (the strap at the core edge is VSS). The worst VSS rise and the worst clock-tree cells lay in the middle of the block, where the bus stages, their repeaters, the clock leaves that serve them and the walk logic meet.

The stage
---------

``make ir`` runs ``flow/lib/ir_repair.tcl`` and ``flow/truss_lse/ir_repair.tcl`` on the clock-tree stage's database, and routing starts from its ``4_ir.odb``. It takes about 15 s at 4 threads. Its steps are:

#. Power. The virus activity exists only as sign-off's simulation of the final netlist, so the stage uses an estimate: every pin switches 0.15 times a cycle and the ``feed_in`` ports once a cycle, at the typical corner. The estimate comes to 214.0 mW, and the drops are scaled by 72.35 / 214.0 to the virus power that sign-off run 3 measured, and then by 1.25.
#. Drop maps. ``analyze_power_grid`` writes ``4_ir_before_VDD.csv`` and ``4_ir_before_VSS.csv`` in ``build/flow/reports``.
#. Hot spots, found by query. For each rail, the 20 um squares whose worst pin is within a tenth of the rail's worst, joined where they touch (six at most a rail). Then the densest places of the through bus, the 727 cells found by walking from the ``u_feed`` registers through buffers to the ports, and of its registers alone. Then the clock-tree cells within a tenth of the worst VDD drop plus VSS rise.
#. Local straps and via arrays. At each spot a TopMetal1 strap of the rail goes into the nearest free gap between the main straps and reaches up to 240 um up or down to the Metal5 straps of the same rail over the SRAMs (the anchor FIFO for the mid-channel spot). It gets a Metal1 to TopMetal1 via stack at each rail of the spot and a two-row TopVia1 array at each Metal5 strap. The single-row TopVia1 vias of the main straps on those Metal5 straps, within 80 um, become two-row arrays. A spot with no SRAM grid within reach gets no strap.
#. Spread clock buffers. A clock-tree buffer in the band or in a bus spot, with another clock-tree cell within 10 um on the same rails, moves up to 30 um to the free place of least estimated drop. The trunk stays.
#. Drop maps again (``4_ir_after_*.csv``), timing on placement estimates, and ``4_ir_spots.rpt`` with each spot and what was done there.

On this layout the stage added 21 straps, 1,281 vias (102 of them widened strap vias) and moved 29 clock buffers. Its own estimate went from 0.830% to 0.797% VDD, 0.749% to 0.717% VSS and 1.409% to 1.342% at the clock-tree cells. Setup on estimated wires stayed at +0.292 ns and hold went from +0.100 to +0.091 ns.

The estimate agrees with sign-off at the west end of the bus channel (9.96 mV against 9.94 mV) but not elsewhere, for two reasons. At 0.15 switchings a cycle the kit's SRAM Liberty gives each macro about 4.4 mW (95 of the 214 mW), where the virus run gives all 23 together 4.1 mW, so the estimate leans towards the bank groups. And the flow's timing session gives register outputs the global rate and ignores per-pin activity, so the bus stages do not switch every cycle in it. That is why the bus cells are taken as hot spots by query rather than from the estimate's drops. The estimate's worst VDD spot, beside bank 12 at (1,964, 1,066) um, got no strap: the rows end 8.5 um short of the bank's Metal5 straps, and a 10 um strap cannot reach both.

Results
-------

Sign-off's ``ir`` and ``grid`` checks ran with ``--only ir,grid`` on both layouts, and ``make check-ir`` read their files. The layout before repair is the frozen copy of sign-off run 3 (``build/snap/base``), which the flow at this branch's base rebuilds byte for byte from the same clock-tree database. Slack is sign-off's ``--only slack`` run, at 5% OCV on extracted wires (run 3's whole run for the layout before repair).

.. list-table:: At 1.25 times the virus power
   :header-rows: 1

   * - Figure
     - Before repair (run 3 layout)
     - After repair (2949cae)
     - Limit
   * - Virus power, sign-off
     - 72.30 mW
     - 73.10 mW
     -
   * - Worst VDD drop
     - 9.94 mV (0.828%), west end of the bus channel
     - 7.19 mV (0.599%), bus repeaters mid-channel
     - 2%
   * - Worst VSS rise
     - 7.79 mV (0.649%), bus repeaters mid-channel
     - 7.24 mV (0.603%), bus repeaters mid-channel
     - 2%
   * - Worst VDD drop plus VSS rise at a clock-tree cell
     - 13.12 mV (1.093%)
     - 13.27 mV (1.106%)
     - 1.5%
   * - Setup, slow corner, func and mbist
     - -0.055 ns
     - +0.047 ns
     - 0
   * - Hold, fast corner
     - +0.037 ns
     - +0.023 ns
     - 0
   * - Flow, final stage: setup, hold (nominal wires)
     - +0.327, +0.054 ns
     - +0.355, +0.051 ns
     -
   * - Router DRC, antennas, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
     -
   * - Global route: gcell edges over the adjusted capacity, tracks over it
     - 5,112, 9,254
     - 5,448, 10,071
     -
   * - Cell area after routing
     - 1,747,331 um2
     - 1,756,027 um2
     -

Maps on one colour scale (0 to 24 mV): ``ir-virus-vdd-before.png`` and ``ir-virus-vss-before.png`` for the layout of run 3, ``ir-virus-vdd-after.png`` and ``ir-virus-vss-after.png`` after repair. The maps of run 1 (``ir-virus-vdd.png``, ``ir-virus-vss.png``) belong to first-signoff.rst.

.. code-block:: text

   before  VDD worst drop 7.95 mV at sign-off's power, 9.94 mV (0.828%) scaled, at FILLER_289_4 (12.2, 1134.0) um
   after   VDD worst drop 5.75 mV at sign-off's power, 7.19 mV (0.599%) scaled, at rebuffer2470 (1481.8, 1141.8) um
   after   VSS worst rise 5.79 mV at sign-off's power, 7.24 mV (0.603%) scaled, at FILLER_291_2984 (1444.3, 1145.3) um
   after   worst VDD drop plus VSS rise at a clock-tree cell, scaled: 13.27 mV (1.106%) ... clkbuf_7_42__f_clk_core_trunk033469 at (951, 1164)

The west-end VDD spot is cleared: the input buffers there now sit beside a local strap tied to the Metal5 grid of banks 2 and 4. At the mid-channel spot VDD fell by 1.0 mV (8.16 to 7.19 mV) and VSS by 0.55 mV. The clock-tree figure did not improve. Its worst cells are leaf buffers 15 to 20 um apart among the bus's second-stage registers around (950 to 1,020, 1,160) um, too far apart for the spreading rule, and the straps of that spot went to the edge of the west bank group, 100 to 170 um away. Scaled by the power alone (73.10 against 72.30 mW), 13.12 mV becomes 13.27 mV, so the figure is unchanged.

Timing met in sign-off after repair, where run 3 missed setup by 0.055 ns. The stage does not work on timing, and the routed repair of each layout draws its own buffers, so this is one sample and is not credited to the stage. Global routing was more crowded: 6.6% more gcell edges over the adjusted capacity and 8.8% more tracks over it, with no router DRC and no real overflow either way. That counts against the stage.

Tried and dropped
-----------------

A first, uncommitted version also joined local straps that reach no SRAM grid to the main straps with 2 um Metal5 bridges along their rails. It left the global route 14% more tracks over capacity, most of them along the bus channel, and about 1,000 more cells from the repair on global routes, so the bridges were removed. The version of 5e73318, without them and with a reach of 80 um, gave in sign-off, 0.671% VDD, 0.648% VSS and 1.070% at the clock-tree cells, setup +0.019 ns and hold +0.052 ns (runs ``build/signoff/ir_1`` and ``ir_s``), and 4.4% more tracks over capacity. The layout of 2949cae clears more of the mid-channel spot at a higher routing cost.

Not run
-------

No whole sign-off ran on the repaired layout, so DRC, LVS, antennas, the power check and the gate-level runs were not judged by sign-off. The router's own DRC and antenna checks were clean. ``make check-clock-tree`` was not run on the repaired layout, since its script needs a whole sign-off run's parasitics. The 29 clock-buffer moves left the tree builder's skew report on estimated wires unchanged.
