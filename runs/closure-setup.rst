Closing setup into the bank addresses
=====================================

Whole sign-off run 3 (runs/first-signoff.rst) missed setup by 0.055 ns at three bank address pins, where the flow had read +0.327 ns. Two things were wrong. The flow timed its repairs on nominal capacitance and its own router's extraction, so it could not see the miss, and hold repair was free to pad the nets between the bank muxes and the SRAM pins, which the crossbar's long branch shares with the store branch. This record covers both fixes and the layout r5 that they gave (flow of 60d28a4, RTL 872d566).

Reading the failing pin
-----------------------

We read the slow-corner max and min paths to ``u_band.g_bank[0].u_bank.u_ram/A_ADDR[4]`` on run 3's layout with sign-off's slow SPEF. The max path starts at the lane mask register ``u_walk.g_lane[5].u_lane.mask[1]``, runs 30 gates through the crossbar's arbitration to the bank mux at the centre of the die (x = 1,624 um), and then 1.2 mm west to bank 0 through two inverters and two buffers (1.05 ns). The min path starts at the band writer's ``store_addr[4]`` register, which also sat at the centre, and met hold by 0.804 ns at the slow corner and 0.253 ns at the fast one. So the cells behind that mux were setup and slew buffers for the long wire, not hold cells. Run 3 had hold delay cells between the mux and the pin on 70 other address and mask pins, though (11 of 144 A_ADDR, 59 of 512 A_BM), among them setup-near pins of banks 9 and 11 (+0.058 and +0.083 ns).

.. code-block:: text

   max  u_walk.g_lane[5].u_lane.mask[1]$_DFFE_PP0P_/Q  ->  _193243_/Y (mux, a21oi)  8.901
        rebuffer14746 inv_2, rebuffer14747 inv_1, rebuffer24246 buf_2, load_slew30983 buf_2  9.955
        clock 2.320 at the launch register, 1.842 at the SRAM           slack -0.055
   min  u_band.u_writer.store_addr[4]$_DFFE_PP0P_/Q  ->  same mux and buffers  3.573
        library hold time 0.764                                         slack +0.804

Flow timing at the sign-off corners
-----------------------------------

Sign-off extracts once with the platform's rules in OpenROAD, with its own cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), and scales the capacitance of the whole SPEF by 1.12 at the slow corner and 0.88 at the fast one. The router's extraction of the same layout, scaled the same way, read setup 55 ps worse on average and up to 0.125 ns apart on single endpoints, although net capacitance agreed within 3%. The router's timer given sign-off's own SPEF agreed with sign-off within 4 ps. So the flow now writes the routed DEF, extracts it in OpenROAD as sign-off does (``flow/lib/extract.tcl``), and reads a scaled copy for each corner. Placement, the tree and global routing take the same scale on their layer values (``flow/lib/corner_rc.tcl``).

The routed ECO (``flow/truss_lse/final.tcl``) repairs on those SPEFs: setup at the slow corner and hold at the fast one, then routes what changed, and extracts again, up to three rounds. With the endpoint slacks agreeing within 12 ps, it keeps 0.02 ns of setup and 0.01 ns of hold in hand. Hold still carries the constraints' 50 ps uncertainty and 5% derate. Global routing keeps 0.3 ns for setup, since extracted wires read up to 0.2 ns worse than the global routes on the long crossbar paths (-0.29 ns after repair on global routes against -0.324 ns extracted, on r5).

Store branch ahead of the mux
-----------------------------

Each of the 320 store registers (``store_addr``, ``store_slot``, ``store_data``) now drives its bank through one ``sg13g2_dlygate4sd3_1`` placed beside it, under dont_touch (``flow/truss_lse/bank_inputs.tcl``), and every hold repair runs with the nets between the bank muxes and the pins (1,414 to 1,453 nets) under dont_touch. On r5 no delay cell stands between a mux and its A_ADDR or A_BM pin. The worst bank-input hold path starts at a store register, as it should.

The first run with the corner parasitics but without the store delays (flow of the working tree before 60d28a4) missed by 0.331 ns after routing. Its worst path ended at ``g_bank[8]`` A_ADDR[4] through two ``buf_1`` hold cells (0.28 ns) behind the mux, and a ``nor4_1`` that drove 50 fF of wire (1.24 ns). The ECO took it to -0.212 ns and could not go further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner setup, fast corner hold)
     - Run 3 (flow db354e1)
     - Corner parasitics only
     - r5 (flow 60d28a4)
   * - Flow after global-route repair
     - not comparable (nominal wires)
     - -0.14 ns
     - -0.29 ns
   * - Flow after detailed routing
     - not comparable
     - -0.331 ns
     - -0.324 ns
   * - Flow after the routed ECO
     - +0.327 ns (router's extraction, nominal)
     - -0.212 ns
     - +0.069 ns, hold +0.058 ns
   * - Sign-off setup (func and mbist)
     - -0.055 ns, 3 endpoints
     - not run
     - +0.070 ns
   * - Sign-off hold
     - +0.037 ns
     - not run
     - +0.058 ns
   * - Worst bank-input setup and hold at sign-off
     - -0.055 ns and +0.052 ns
     - not run
     - +0.149 ns and +0.083 ns
   * - Cells, cell area
     - 126,299, 1,747,331 um2
     - not kept
     - 128,458, 1,779,613 um2

The sign-off figures on r5 come from ``signoff run signoff/truss_lse.toml --only slack,electrical,clocks`` on a copy of the layout (``-D final=``). Slack passed all 61 items and failed only because the pending row ``truss_lse:slack`` no longer listed anything that failed, and electrical passed.

Worst paths by class on r5
--------------------------

Every mode and corner was read from that run's endpoint list. All are met.

.. list-table::
   :header-rows: 1

   * - Class
     - func and mbist, slow setup
     - every mode, fast hold
   * - Bank inputs A_ADDR, A_DIN, A_BM
     - +0.149 ns (g_bank[9] A_ADDR[3] from a lane mask register)
     - +0.083 ns (g_bank[12] A_DIN[0] from ``store_data[108]``)
   * - BIST ports of the SRAMs
     - +1.577 ns
     - +0.071 ns
   * - Scan links (SCD) and scan ports
     - +3.754 ns
     - +0.058 ns (``u_mbist.bank_data[363]``); ``scan_out`` hold +0.226 ns or more
   * - Bus stages and ``feed_out``
     - +0.941 ns
     - +0.090 ns (``u_feed.stage1[53]`` from ``feed_in[53]``)
   * - Other registers (scanner stage from the crossbar's return slot)
     - +0.070 ns
     - +0.060 ns (anchor queue SRAM A_DIN)

In shift mode the worst setup is +0.539 ns at the slow corner and hold is the same as in func.

Agreement with sign-off
-----------------------

``make timing-agreement`` times each mode and corner of the final database in a session of its own on the flow's SPEFs and compares the 20 worst setup and hold endpoints with sign-off's. On r5, 22 of the 24 lists of each kind agree within 12 ps (setup within 2.5 ps at the slow corner). Two endpoints do not: ``u_feed.stage1[53]`` (slow hold, flow +0.344 ns against +0.279 ns) and the scan flop ``u_walk.g_lane[1].u_fitter.residual_base[27]`` fed from ``scan_in[11]`` (fast hold, +0.151 ns against +0.067 ns). Both start at input ports, whose budgets count from a reference register picked by the SDC's helper for the mean clock arrival, and that helper takes another path in the router's timer than in OpenROAD. So the flow reads port hold up to 85 ps better than sign-off. Both endpoints pass at sign-off, and no margin in the flow covers that difference.

.. code-block:: text

   mode   corner check   worst_ns  mean_diff  max_diff
   func   slow   setup     0.0703    -0.0010    0.0025
   func   slow   hold      0.2061    +0.0031    0.0649  over
   func   fast   setup     2.6930    +0.0109    0.0119
   func   fast   hold      0.0585    +0.0041    0.0846  over

``make timing-agreement-fault`` shifts the flow's slow-corner setup figures by 30 ps and the comparison fails, as it must.

Whole sign-off on r5
--------------------

A whole run of ``signoff run signoff/truss_lse.toml`` on a copy of r5 (``build/signoff/full_r5``, 29 minutes) passed 29 checks, DRC, LVS, antennas, IR, equivalence, the gate-level runs, crossings, clocks and slack among them. It failed only the record check, because the virus frame had been made denser since the recorded run (runs/power-virus.rst) and the power and the virus window moved with it:

.. code-block:: text

   fail bench_virus_end_ns: 4.2941e+05, recorded as 3.6395e+05 (within 7.28e+03)
   fail power_mw: 81.041, recorded as 72.349 (within 1.45)
   SIGNOFF FAIL truss_lse (not signed off): 29 passed; failed: record

The closing run records the new figures with ``--record``.
