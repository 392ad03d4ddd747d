Spare cells on the 1.2 layout
=============================

Release 1.3 adds clusters of spare cells to the routed 1.2 database so that a later fix of a few gates can be made in metal alone, and release 1.3.1 keeps their tie wires off the nets of critical paths. The stage is ``make spare-layout`` (flow/truss_lse/spares.tcl and spares_final.tcl), which make runs after rebuilding 1.0 from its scripts and applying the 1.1 and 1.2 ECOs. The plan is in the plan's section Spare cells for metal-only ECOs, and the review findings D1 to D8 in the design review table.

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

Release 1.3.1: tie wires kept off critical nets
----------------------------------------------

The trace above put most of release 1.3's loss on tie wires on the next track to nets of critical paths. Each tie net reaches every spare input it ties across the whole cluster, since a cell's inputs go to different ties, and where a flop lay far from its cluster four tie nets ran the whole spread, up to 533 um. These trials ran the spare stage from the routed 1.2 database of the 1.3 closing run, each with one change, and timed the result on the flow's extraction in func at both corners: the worst setup slack is the stage's own figure, and the endpoints losing over 10 ps come from the endpoint lists of the trace above against 1.2 and, where named, in shift with its patched constraints.

.. list-table:: Trials of the spare stage (flow extraction; 1.2: worst func setup +0.175 ns, worst shift recovery +0.319 ns)
   :header-rows: 1

   * - Trial
     - Tie nets routed again
     - Worst func setup
     - Setup endpoints losing over 10 ps (within 0.6 ns)
     - Worst shift recovery
   * - release 1.3 as closed
     - none
     - +0.134
     - 58
     - +0.253
   * - twice the spacing on every tie net, incremental route
     - 532
     - +0.065
     - 97
     - not run
   * - far flops take ties of their own (31 flops, 108 ties)
     - none
     - +0.131
     - 54
     - not run
   * - and twice the spacing on the 10 tie nets coupling 0.5 fF or more to nets under 0.45 ns, routed again by the incremental router
     - 10
     - +0.095
     - 47
     - not run
   * - the same rule, 17 tie nets (0.5 fF, 0.45 ns setup or 1.0 ns recovery), routed again with all other wiring held
     - 17
     - +0.159
     - 42
     - +0.306
   * - the same, 41 tie nets (0.25 fF, 0.6 ns setup or 1.0 ns recovery): kept
     - 41
     - +0.156
     - 28
     - +0.308
   * - and the 1.2 wiring put back on the 7 critical nets that the incremental route had moved, held route in four rounds
     - 41 and the nets released
     - +0.153
     - 79
     - not run

Twice the spacing on every tie net left the router so little room that it moved more neighbours, and the worst path lost 0.11 ns. The far flops' own ties shortened the longest tie wires but left the worst endpoint where it was: its coupling came from the tie nets of clusters whose gates lie near it (in release 1.3 cluster 129's, 52.8 um on Metal3 beside ``net15508``; in this trial cluster 132's, 4.3 fF to that net). The incremental router, asked to route the ten worst tie nets again, rerouted ``net15508`` itself, whose load at the slow corner grew from 120.4 to 125.2 fF. Routed again with every other net held, the tie nets found room in one round with no violation, since their pins were already reachable, and the critical nets kept their wiring. Putting the 1.2 wiring back on the seven moved critical nets left six violations after four rounds, and the incremental repair of those moved more nets than it saved, so that was not kept.

The kept trial's layout is the one that ``make spare-layout`` builds from 1b343ba (its routed DEF is the same file, byte for byte). Its hold is within 1 ps of 1.2 at both corners. The endpoints that still lose more than 10 ps have three causes:

- ``u_walk.u_scanner.pending``, which the incremental route moved: its wire to ``_119959_`` is 10.8 ps slower, which costs bank 11 ``A_ADDR[5]`` (the block's worst, +0.175 to +0.156 ns) and other bank address paths from the scanner. Cluster 66's gates sit under its 1.2 Metal2 wire, which the planner did not count as taking their sites (only Metal1 and Via1 do). A trial after the release put the net's 1.2 wiring back before the held round: ``spare_66_tie_1`` then shorted to it at a pin in both rounds, and the repair of that short left the worst setup at +0.151 ns, so a remedy needs spare sites clear of critical nets' Metal2, which was not tried.
- clock leaves that took a spare flop, launching 13.8 ps later (``u_walk.u_crossbar.read_slot[27]``, +0.571 to +0.545 ns).
- nets with new wires beside them, other than tie nets: bank 3 ``A_ADDR[4]`` lost 49.8 ps (+0.608 to +0.559 ns), of which 18.5 ps on ``_189118_``, whose load grew by 3.5 fF.

Release 1.3.1 closing run
-------------------------

The closing run of release 1.3.1 is ``make signoff`` at cf41be3 in a clean clone with an empty build folder. It rebuilt 1.0 from its scripts, applied the 1.1 and 1.2 ECOs and the spare stage, and its routed DEF is the same file, byte for byte, as the one that the stage built at 1b343ba and that the trials above timed. It ended with exit 0 in 1 h 43 min (6,164 s, 15.9 GB at most). Sign-off gave:

::

    PASS  slack        60 of 60 items passed, 534 s
    PASS  frozen       7 of 7 items passed, 798 s
    PASS  clocks       24 of 24 items passed, 915 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS truss_lse_spares: 31 passed; not applicable: levels, faults, record

Frozen: 2,369 cells added, 0 removed, 0 moved, 0 resized, 1,374 nets rerouted, ports, pins, pin order, outline, placement and clock tree without change. Mutants 29 of 30 and 18 of 20. The spare check: 2,369 cells in 133 complete clusters (640 tielo), worst distance 240.5 um, 266 spare flops on 256 leaves, 133 of them gated. The virus draws 82.958 mW, 0.034 mW less than on 1.3, and the configuration's goal is 82.96 mW.

.. list-table:: Sign-off slack, releases 1.2, 1.3 and 1.3.1 closing runs (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func and mbist
     - +0.177 / +0.138 / +0.160
     - +2.231 / +2.229 / +2.230 (mbist +2.520 / +2.532 / +2.521)
     - +2.839 / +2.837 / +2.838 (mbist +2.946 / +2.953 / +2.947)
   * - setup, shift
     - +4.098 in all three
     - +5.530 in all three
     - +6.333 in all three
   * - recovery, shift
     - +0.310 / +0.244 / +0.299
     - +3.126 / +3.109 / +3.124
     - +4.698 / +4.695 / +4.697
   * - recovery, func and mbist
     - +0.765 / +0.753 / +0.761
     - +3.342 / +3.336 / +3.340
     - +4.777 / +4.773 / +4.776
   * - hold, every mode
     - +0.213 / +0.210 / +0.211
     - +0.108 / +0.106 / +0.107
     - +0.051 / +0.050 / +0.050

Against 1.2, setup at the slow corner is 17 ps down in func and mbist and shift recovery 11 ps; every other figure is within 4 ps, hold within 2 ps. The 10 ps target is met for hold and missed by 7 ps for setup, and stays open.

.. list-table:: Power and IR at 1.25 times each window's power, 1.3.1 layout (1.3 in brackets)
   :header-rows: 1

   * - Window
     - Power (mW)
     - VDD / VSS drop
     - Clock-tree cells
   * - virus
     - 82.96 (82.99)
     - 0.684% / 0.649%
     - 1.186%
   * - shift random fill
     - 48.04 (48.05)
     - 0.327% / 0.331%
     - 0.656%
   * - shift 0011
     - 48.87 (48.89)
     - 0.331% / 0.336%
     - 0.664%
   * - shift 0101
     - 69.42 (69.44)
     - 0.475% / 0.480%
     - 0.945%
   * - BIST group 0
     - 75.95 (75.98)
     - 0.521% / 0.541%
     - 1.035%
   * - BIST group 1
     - 75.91 (75.94)
     - 0.529% / 0.531%
     - 1.051%
   * - BIST group 2
     - 75.99 (76.01)
     - 0.524% / 0.542%
     - 1.039%
   * - BIST group 3
     - 75.93 (75.95)
     - 0.533% / 0.532%
     - 1.059%
   * - BIST group 4
     - 73.24 (73.26)
     - 0.542% / 0.532%
     - 1.068%

Every group and pattern is under the virus and within the IR limits. The own checks all passed but the timing agreement, OPEN on 2 of 12 lists, the output ports' setup at the fast corner in func and mbist (74 ps mean, 75 ps at most, the pending row); the other ten lists agree within 3.6 ps. Clock tree in every mode: ``clk_core`` insertion 2.636 ns slow and 1.147 ns fast, skew 0.496 and 0.224 ns. Hold buffers 1.050%, routed utilization 69.1%, views ``VIEWS PASS``, scan flush of 16 chains and 10,832 flops with the spare flops set apart, and every failing run failed as it should.

The kit's extra DRC rules, ``make spare-extra-rules`` in the 1.3 closing clone, on a GDS merged from this same DEF (its sha256 begins 70fc5640), while this closing run rebuilt the layout and ran its whole sign-off beside them (37 of the machine's 47 GB were in use at the most that was seen); this time both ran to the end:

::

    PASS  drc          3 of 3 items passed, 3770 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

The release run (``--release``) at b76c15f on this closing run's layout gave SIGNOFF PASS with 32 checks in 1,911 s, the record compared (30 of 30), mutants 27 of 30 with the two in the 1.2 hold gates set aside by the scan-mode rule, and 18 of 20.

Release 1.3 closing run
-----------------------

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

A first closing run at 699e35b also ran the kit's extra DRC rules beside the sign-off run. Their decks run side by side and took about 20 GB, the machine ran out of memory, and the kernel killed the sign-off run after its IR check. ``make signoff`` now leaves them to ``make spare-extra-rules``. A second try beside the next closing run, with the extra rules' processes marked to be killed first, was killed after 38 minutes: decks extra1 to extra5 and the wells deck had ended with no marker, and extra0 had not finished. Run at 95aa3d1 alone on the machine, ``make spare-extra-rules`` on that closing run's layout (its DEF's sha256 begins 705533ad) then passed in 3,169 s:

::

    PASS  drc          3 of 3 items passed, 3169 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

The three items are the GDS against the database (no shape missing, no cell differing) and the decks (862 KLayout rules, 0 markers). Density is not checked, as on 1.2.
