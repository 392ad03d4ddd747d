Spare cells on the 1.2 layout
=============================

Release 1.3 adds clusters of spare cells to the routed 1.2 database so that a later fix of a few gates can be made in metal alone. The stage is ``make spare-layout`` (flow/truss_lse/spares.tcl and spares_final.tcl), which make runs after rebuilding 1.0 from its scripts and applying the 1.1 and 1.2 ECOs. The plan is in the plan's section Spare cells for metal-only ECOs, and the review findings D1 to D8 in the design review table.

What the stage built
--------------------

The stage counted 108,650 logic cells in the 1.2 layout and placed 133 clusters: 109 shared over 14 x 9 tiles of 201.9 x 210.4 um by their logic, 8 in the four bank pin channels and 16 where a logic cell was still out of reach. Each cluster has 13 spare cells and 4 ties, 2,261 cells and 38,128 um2 in all. The spare check on the routed layout:

::

    spare cells: 2261 in 133 clusters
    spare cells by type: 266 sg13g2_inv_2, 266 sg13g2_nand2_2, 266 sg13g2_nor2_2, 133 sg13g2_a21oi_2, 133 sg13g2_o21ai_1,
        133 sg13g2_mux2_2, 133 sg13g2_xor2_1, 133 sg13g2_buf_4, 266 sg13g2_sdfrbpq_1, 532 sg13g2_tielo
    listed clusters: 109 by tile, 8 in pin channels (2 east_lower, 2 east_upper, 2 west_lower, 2 west_upper), 16 by distance
    complete clusters: 133 of 133
    worst distance: 240.5 um, from u_pix_fifo.pix_stop$_DFF_PP1_ at (1521.8, 1623.5) to cluster 81 at (1761.5, 1624.4)
    check_spares: PASS (0 faults)

Of the 133 clusters, 107 fit in 30 um between cell centres. The other 26 are spread, because their rows had no free gap for a 16.8 um flop near a clock leaf with room, so the flops took the nearest gaps near such a leaf. The widest is cluster 121, 65.5 x 502.7 um, and the channel clusters and the distance clusters beside the banks have their flops across a bank row from their gates. A later fix that needs a spare flop there routes a few hundred microns to it, or takes a flop of the next cluster.

The 266 spare flops sit on 256 clock leaves, 133 free-running and 133 behind a clock gate, at most 59.6 um from their leaf (22.9 um on average). A first stage without a distance bound hung two flops on ``clk_pix`` leaves, which the spare check caught, and others up to 563 um from their leaf, which broke sign-off's 150 ps clock slew limit at spare_116_sdfrbpq_2 (176 ps at the typical corner). The worst spare clock slew is now 0.153 ns at the slow corner on the flow's extraction.

No 1.2 cell moved: the spares went into free sites that the stage found, with the sites under other nets' Metal1 wires and Via1 cuts counted as taken, and the legalizer, run with every 1.2 cell locked, left every spare where it was planned.

The held-wiring route
---------------------

The tie and leaf nets were first routed with every other net's wiring held as special wiring (``SPARE_ROUTE=held``, flow/lib/held_route.tcl and scripts/splice_nets.py). The conversion of 131,560 nets and 2.46 million shapes took 14 s. That route was seen to fail:

.. list-table::
   :header-rows: 1

   * - Try
     - Violations left
     - Nets rerouted
     - Setup and hold, slow and fast corner (flow)
   * - all else held, spares in any free site
     - 9,601 after the router's last pass
     - 686
     - not read
   * - sites under Metal1 wires and Via1 cuts taken, then the held nets in each round's violations released and routed again, five rounds
     - 4
     - 1,916
     - -0.245 ns, +0.038 ns
   * - the incremental route (kept)
     - 0
     - 1,406
     - +0.134 ns, +0.050 ns

With all else held, the spares' pins were shorted by or unreachable under existing Metal1 and Metal2 wires. Releasing the held nets in each round's violations cleared nearly all of them, but the released nets, routed again with everything round them held, took detours: ``rebuffer15508``'s net on bank 11's ``A_ADDR[5]`` path grew to 0.16 pF and the path lost 0.42 ns. The incremental route, which the 1.1 and 1.2 ECOs used, moves neighbouring wires a little instead, and stands in for it. The held-wiring route stays in the flow for a later metal-only ECO, where no new cell needs room.

Rerouted nets and lost slack
----------------------------

The incremental route changed the wiring of 1,406 nets: the 532 tie nets, the 256 leaf nets that took spare flops, and 618 neighbouring nets that the router moved. Every endpoint that lost more than 10 ps was traced to the wire that moved, by timing both layouts with the flow's corner parasitics, matching the worst paths stage by stage, and timing the 1.3 layout again with the 1.2 parasitics put back first on the unchanged nets and then on the moved neighbours as well. 52 setup endpoints with up to 0.6 ns of slack and 139 hold endpoints with up to 0.3 ns lost more than 10 ps.

.. list-table:: Endpoints that lose more than 10 ps, within 0.6 ns setup or 0.3 ns hold slack
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst
     - The wire that moved
   * - coupling from a new wire beside a path net
     - 81
     - bank 11 ``A_ADDR[6]`` 44.5 ps, bank 9 ``A_ADDR[7]`` 41.5 ps, bank 11 ``A_ADDR[5]`` 40.7 ps (+0.175 to +0.134 ns, the block's worst)
     - mostly the stage's own tie nets on the next track (``spare_113_tie_2``, ``spare_113_tie_3``, ``spare_132_tie_3``) along crossbar nets into the banks
   * - a path net rerouted by the router
     - 27
     - bank 8 ``A_REN`` 34.6 ps
     - ``net20682``, moved beside ``net28031``
   * - a clock leaf that took a spare flop
     - 26
     - 16.8 ps (hold, ``data_used[2]`` SCD)
     - the leaf's own new branch
   * - the port budgets' reference register
     - 67
     - 16.7 ps (hold, ``m_seg_tvalid``)
     - none: the SDC helper picks another reference register when the SDC is read before the parasitics, as the flow does

The worst setup slack fell 41 ps and the worst hold slack 1 ps, against the release's target of about 10 ps. The target is met for hold and missed for setup, on the bank address paths of the crossbar, and that stays open (README). The leaf rules were tightened once after the first trace, which found a buf_2 leaf whose two spares and branch nearly doubled its load and cost 57 ps on 52 bank paths: a buf_2 leaf now takes one spare, and a leaf whose registers launch a path with less than 0.35 ns of setup slack, or capture one with less than 0.15 ns of hold, takes none. Keeping tie wires off the crossbar's next tracks would need a routing rule for the ties that the incremental router does not take from us, and was not tried.

The bank 14 ``A_ADDR[6]`` loss of release 1.2
---------------------------------------------

Release 1.2 lost 61 ps at bank 14's ``A_ADDR[6]`` (+0.378 to +0.317 ns, sign-off +0.379 to +0.318 ns). The path, from ``u_walk.u_scanner.mask[7]`` through 29 gates, is the same on both layouts, and none of its nets was rerouted. The ECO replaced buf_2 ``load_slew58360`` with ``eco_shift_17`` (nor2b_2) on bank 14's ``A_BIST_MEN`` net, ``net50901``, whose route the router moved from Metal3 to Metal5 (1.1) onto 86.4 um of Metal1, 78.2 um of it on the track next to ``net29427``, the last wire into ``A_ADDR[6]``. ``net29427``'s capacitance at the slow corner rose from 21.24 to 26.29 fF, which slowed ``rebuffer29427`` by 28 ps and raised the SRAM's setup by 31 ps through the slower edge. Putting those two nodes back to their 1.1 values in a copy of the SPEF restored +0.3753 ns, 58.5 of the 61.4 ps; the rest came from two other rerouted nets beside the path and its launch clock. Release 1.3 leaves that pin at +0.304 ns on the flow's extraction (1.2: +0.317 ns).

Shift recovery
--------------

In shift the worst recovery path runs from ``rst_core_n`` through the reset buffer tree to ``u_band.bank_rdata[303]``'s RESET_B under the 7.692 ns bound. Sign-off read it at +0.310 ns on 1.2 and +0.244 ns on 1.3. The path's cells are the same; its loss is spread over the tree's nets, which gained 0.1 to 6.3 fF each (``load_slew27965`` the most, 15 ps), as tie wires and moved neighbours now run beside them. These nets were not traced wire by wire, and the other endpoints of the shift and mbist modes were not traced.

Closing run
-----------

The closing run is ``make signoff`` at ed042c8 in a clean clone with an empty build folder. It rebuilt 1.0 from its scripts, applied the 1.1 and 1.2 ECOs and the spare stage, and its DEF is the same file, byte for byte, as the one the records above were made on. It ended with exit 0 in 1 h 42 min. Sign-off gave:

::

    PASS  frozen       7 of 7 items passed
    PASS  clocks       24 of 24 items passed
    PASS  slack        60 of 60 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS truss_lse_spares: 31 passed; not applicable: levels, faults, record

Frozen: 2,261 cells added, 0 removed, 0 moved, 0 resized, 1,406 nets rerouted. Mutants 29 of 30 and 18 of 20. The virus draws 82.99 mW, 1.02 mW more than on 1.2, mostly the clock pins of the 266 spare flops, and the configuration's goal is 83.00 mW.

.. list-table:: Sign-off slack, release 1.2 closing run against release 1.3 closing run (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func and mbist
     - +0.177 / +0.138
     - +2.231 / +2.229 (mbist +2.520 / +2.532)
     - +2.839 / +2.837 (mbist +2.946 / +2.953)
   * - setup, shift
     - +4.098 / +4.098
     - +5.530 / +5.530
     - +6.333 / +6.333
   * - recovery, shift
     - +0.310 / +0.244
     - +3.126 / +3.109
     - +4.698 / +4.695
   * - recovery, func and mbist
     - +0.765 / +0.753
     - +3.342 / +3.336
     - +4.777 / +4.773
   * - hold, every mode
     - +0.213 / +0.210
     - +0.108 / +0.106
     - +0.051 / +0.050 (shift +0.050 / +0.050)

.. list-table:: Power and IR at 1.25 times each window's power, 1.3 layout (1.2 in brackets)
   :header-rows: 1

   * - Window
     - Power (mW)
     - VDD / VSS drop
     - Clock-tree cells
   * - virus
     - 82.99 (81.98)
     - 0.685% / 0.649%
     - 1.187%
   * - shift random fill
     - 48.05 (47.70)
     - 0.327% / 0.332%
     - 0.656%
   * - shift 0011
     - 48.89 (48.53)
     - 0.331% / 0.336%
     - 0.664%
   * - shift 0101
     - 69.44 (69.07)
     - 0.475% / 0.480%
     - 0.945%
   * - BIST group 0
     - 75.98 (75.04)
     - 0.521% / 0.541%
     - 1.035%
   * - BIST group 1
     - 75.94 (75.00)
     - 0.530% / 0.533%
     - 1.051%
   * - BIST group 2
     - 76.01 (75.07)
     - 0.524% / 0.543%
     - 1.040%
   * - BIST group 3
     - 75.95 (75.02)
     - 0.533% / 0.533%
     - 1.059%
   * - BIST group 4
     - 73.26 (72.33)
     - 0.542% / 0.532%
     - 1.068%

Every group and pattern is under the virus and within the IR limits. The own checks all passed but the timing agreement, which was OPEN on 5 of 12 lists: besides the output ports of the pending row, the input ports' fast-corner hold read 32 ps apart, because our script read the constraints before the parasitics and the port budgets took another reference register. Mended at f7d2222 and run again on this run's output, only the output ports differ, by 74 ps. Clock tree in every mode: ``clk_core`` insertion 2.638 ns slow and 1.148 ns fast, skew 0.495 and 0.223 ns. Hold buffers 1.051%, routed utilization 69.1%, views ``VIEWS PASS``.

The release run (``--release``) at 2f7bb83 on this run's layout gave SIGNOFF PASS with 32 checks, the record compared (30 of 30), mutants 27 of 30 with the two in the 1.2 hold gates set aside by the scan-mode rule.

A first closing run at 699e35b also ran the kit's extra DRC rules beside the sign-off run. Their decks run side by side and took about 20 GB, the machine ran out of memory, and the kernel killed the sign-off run after its IR check. ``make signoff`` now leaves them to ``make spare-extra-rules``. A second try beside the next closing run, with the extra rules' processes marked to be killed first, was killed after 38 minutes: decks extra1 to extra5 and the wells deck had ended with no marker, and extra0 had not finished. So the extra rules have still not run to the end on this layout.
