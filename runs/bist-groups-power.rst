BIST group power and IR on the ECO layout
==========================================

Release 1.0 runs the memory BIST on all 23 SRAMs at once. On the released 1.0 layout that run draws 139.18 mW in sign-off's power check, 83.16 mW of it in the SRAMs, and at 1.25 times its power 323 clock-tree cells near the west and east edges (246 of them in the west) see up to 1.716% of VDD drop plus VSS rise against 1.5%. Release 1.1 tests the SRAMs in groups so that no group draws more than the power virus. Sign-off's power is an average over its window, so we ran sign-off's ``power`` and ``ir`` checks once for the virus and once for each group's window, all on the layout of the ECO, and ``scripts/check_ir.py`` on each run for the figures at 1.25 times the power.

The layout measured here is the ECO layout of ECO run 5, which still had four groups (a copy of ``build/eco/bist_groups/flow/7_eco.*``, called ``ECO4`` below). Every group passes every IR target there, and the worst clock-tree cell falls from 1.716% to 1.089%. But every group's power is only 3.8% to 4.0% under the virus: the worst group, group 1, draws 78.75 mW against the virus's 81.83 mW, 3.08 mW or 3.8% under. That is less than the 5% that the plan asks for, so four groups are not enough, and release 1.1 moved to five groups after the group 0 run. The five-group layout of the closing run is measured in the last section.

Group power
-----------

Each group's SRAM power is exactly the Liberty estimate of the plan (Memory BIST in groups): 4.369 mW a bank, 1.890 mW a line buffer and 3.647 mW for the anchor queue, 21.13 mW for group 0 and 21.26 mW for the others. The 17 idle macros of a window draw nothing that shows at three decimals, so holding their BIST inputs still works as intended.

The miss comes from the part outside the SRAMs. The estimate took it from the 1.0 BIST run and expected it to fall by up to 1 mW. On the 1.0 layout it is 139.18 - 83.16 = 56.02 mW, and in group 0 it is 78.59 - 21.13 = 57.46 mW, 1.44 mW more. From sign-off's ``power/instances.tsv`` of both runs:

* The cells that the ECO added (1.18 mW, 0.61 mW of it slew buffers and 0.42 mW new controller registers) and removed (1.15 mW, 0.96 mW of it the shared registers' repeaters) nearly cancel.
* The controller's remaining registers draw 0.53 mW more.
* The banks' read-data registers draw 0.51 mW more. A bank outside its group keeps its last word on ``A_DOUT``, and sign-off charges its 32 registers 180 uW against 136 uW for the banks that are being read. The line buffers' capture registers add 0.26 mW the same way.
* The clock buffers draw 0.16 mW more.

The virus itself draws 81.83 mW on the ECO layout, where the plan had 80.47 mW from the layout of run 3.

Runs
----

Every run is sign-off's typical corner with extracted parasitics. The 1.0 run covers the whole BIST run in mode ``mbist``. The limit of sign-off's ``ir`` check is 1.6% at the run's own power, and ``check_ir.py`` scales the drop by 1.25 against 2% per rail and 1.5% at a clock-tree cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 BIST (``eco_before``)
     - Virus (``eco_virus``)
     - Group 0 (``eco_group0``)
     - Group 1 (``eco_group1``)
     - Group 2 (``eco_group2``)
     - Group 3 (``eco_group3``)
   * - Layout
     - ``build/flow/6_final``
     - ECO4
     - ECO4
     - ECO4
     - ECO4
     - ECO4
   * - SRAMs in the window
     - all 23
     - functional
     - queue, banks 0, 4, 8, 12
     - ``g_raw[0]``, ``g_smooth[1]``, banks 1, 5, 9, 13
     - ``g_raw[1]``, ``g_smooth[0]``, banks 2, 6, 10, 14
     - ``g_raw[2]``, ``g_raw[3]``, banks 3, 7, 11, 15
   * - Window (ns)
     - whole run, 79,731
     - 478 to 429,410
     - 434.6 to 79,193
     - 79,200.7 to 157,959
     - 157,967 to 236,725
     - 236,733 to 315,491
   * - ``workload_ns``
     - 79,731.4
     - 428,932
     - 78,758.4
     - 78,758.4
     - 78,758.4
     - 78,758.4
   * - ``power_mw``
     - 139.18
     - 81.83
     - 78.59
     - 78.75
     - 78.73
     - 78.67
   * - Under the virus
     -
     -
     - 3.24 mW, 4.0%
     - 3.08 mW, 3.8%
     - 3.10 mW, 3.8%
     - 3.16 mW, 3.9%
   * - Internal, switching, leakage (mW)
     - 123.89, 15.26, 0.027
     - 55.93, 25.88, 0.027
     - 63.37, 15.19, 0.027
     - 63.43, 15.29, 0.027
     - 63.43, 15.27, 0.027
     - 63.44, 15.20, 0.027
   * - Clock, sequential, combinational (mW)
     - 17.09, 32.92, 6.01
     - 17.05, 37.54, 17.20
     - 17.25, 34.58, 5.63
     - 17.25, 34.50, 5.74
     - 17.25, 34.52, 5.70
     - 17.25, 34.53, 5.63
   * - ``macro_power_mw``
     - 83.16
     - 10.05
     - 21.13
     - 21.26
     - 21.26
     - 21.26
   * - Sign-off ``ir``, VDD and VSS at the run's power
     - 0.679%, 0.767%
     - 0.541%, 0.513%
     - 0.435%, 0.436%
     - 0.424%, 0.427%
     - 0.420%, 0.440%
     - 0.438%, 0.443%
   * - VDD drop at 1.25 x
     - 10.19 mV, 0.849%
     - 8.12 mV, 0.677%
     - 6.52 mV, 0.543%
     - 6.35 mV, 0.530%
     - 6.31 mV, 0.526%
     - 6.57 mV, 0.548%
   * - VSS rise at 1.25 x
     - 11.50 mV, 0.959%
     - 7.69 mV, 0.641%
     - 6.55 mV, 0.545%
     - 6.41 mV, 0.534%
     - 6.61 mV, 0.551%
     - 6.64 mV, 0.553%
   * - Worst clock-tree cell at 1.25 x
     - 20.59 mV, 1.716%, 323 cells over
     - 14.10 mV, 1.175%
     - 12.87 mV, 1.073%
     - 12.62 mV, 1.052%
     - 12.52 mV, 1.044%
     - 13.06 mV, 1.089%
   * - ``check_ir.py``
     - FAIL
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

Group 1 draws the most power and group 3 has the worst drop on both rails and at the clock-tree cells, by a few tenths of a millivolt. In the groups the worst clock-tree cells are the large trunk buffers of the centre column, for example ``clkbuf_7_0_0_clk_core_trunk031165`` at (1,166, 734) um. The west-edge leaf buffers that failed in 1.0 (``clkbuf_leaf_884_clk_core_trunk031165`` at (154, 1,103) um and ``clkbuf_leaf_95__000811_`` at (143, 877) um) now see 0.63% to 0.96% at 1.25 times a group's power, the most in group 2.

Sign-off's lines, two to a run (the group 0 run failed only on ``goals``, see below)::

  eco_before  PASS  power  4 of 4 items passed, 307 s   PASS  ir  2 of 2 items passed, 660 s   figures: power_mw=139.18
  eco_virus   PASS  power  4 of 4 items passed, 343 s   PASS  ir  2 of 2 items passed, 703 s   figures: power_mw=81.831
  eco_group0  PASS  power  4 of 4 items passed, 349 s   PASS  ir  2 of 2 items passed, 716 s   figures: power_mw=78.59
  eco_group1  PASS  power  4 of 4 items passed, 340 s   PASS  ir  2 of 2 items passed, 706 s   figures: power_mw=78.752
  eco_group2  PASS  power  4 of 4 items passed, 339 s   PASS  ir  2 of 2 items passed, 718 s   figures: power_mw=78.73
  eco_group3  PASS  power  4 of 4 items passed, 370 s   PASS  ir  2 of 2 items passed, 1238 s  figures: power_mw=78.67

Drop maps
---------

Both rails before (the 1.0 layout, all 23 SRAMs at once) and after (group 4 on the five-group ECO layout of the closing run at 4ce9597, the group with the worst drop at the clock-tree cells and on VDD), on the colour scale from 0 to 24 mV that every map of ``scripts/ir_map.py`` shares: ``ir-bist-vdd-before.png``, ``ir-bist-vss-before.png``, ``ir-bist-vdd-after.png`` and ``ir-bist-vss-after.png``. Before, both rails are highest along the west and east edges at the heights of the bank pin channels and the through bus. After, the block is even, close to the virus maps (``ir-virus-*-after.png``), and the worst point has moved into the centre column.

Scan shift power
----------------

The top testbench has no shift workload, so ``scripts/shift_power.tcl`` sets the activity by hand and runs OpenROAD's ``report_power`` on the ECO4 netlist with sign-off's typical parasitics of the ECO4 layout, in the shift mode of ``constraints/shift.sdc`` (both clocks at 40 ns, ``test_mode`` and ``scan_en`` high). Every flop output toggles once a 40 ns cycle, which is the most that a shift can give, the scan inputs toggle once a cycle, the other inputs are held, and the clock tree runs at 25 MHz with every clock gate open. The timer then propagates the activity through the logic. That propagation adds the toggles of a gate's inputs as though they came at different times, which gives XOR trees and adders tens of toggles a cycle. In a shift every flop changes at the same edge, so without glitches no net can toggle more than once a cycle. The script caps every net there and reports both figures. The flush of ``tests/gate/scan_flush_tb.sv`` shifts 0011 patterns, one toggle in two cycles, which ``SHIFT_TOGGLES=0.5`` gives.

.. list-table:: Shift power on the ECO4 layout (estimate, typical corner)
   :header-rows: 1

   * - Flop toggles a cycle
     - Nets capped
     - Total (mW)
     - Sequential, combinational, clock (mW)
     - SRAMs (mW)
     - Timer's own propagation, uncapped (mW)
   * - 1 (bound)
     - 70,428
     - 87.92
     - 27.25, 40.36, 4.26
     - 16.05
     - 266.31
   * - 0.5 (the flush's pattern)
     - 40,961
     - 64.72
     - 18.09, 28.37, 4.21
     - 14.05
     - 144.77

The bound of 87.9 mW is above the virus power of 81.83 mW, by 6.1 mW or 7.4%. It is an estimate and not a sign-off figure. Glitches are left out, as in sign-off's power. The SRAM read-data nets count as idle, because the timer takes no activity on the macro outputs (about 0.3 mW by hand for 736 nets toggling once a cycle). A capped net stays at one toggle even where capping the nets before it would bring it lower, which errs high. The SRAMs take 16 mW of the bound because nothing holds their enables low in shift mode. The scanned registers drive their functional and BIST enables at random, and the estimate gives the banks' ``A_MEN`` a duty of 0.19 and the BIST enables 0.5. If the SRAMs were held idle in shift, the bound would come to about 72 mW. Shift IR was not analysed.

Goals under --only
------------------

The group 0 run used a copy of the ECO configuration with ``[[goal]] figure = "power_mw"``, ``max = 81.831`` added, and ``--only power,ir,goals``. The power goal was judged, but the two goals of the locked limits had no figure, so ``goals`` failed and the run ended in SIGNOFF FAIL (exit 1)::

  ERROR goals        1 of 3 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2; it has clock_power_mw, ...
          error walk_rate_per_lane: this run measured no figure bench_walk_rate; it has clock_power_mw, ...
  SIGNOFF FAIL truss_lse_bist_groups (not signed off): 2 passed; failed: goals; ...

The group 3 run added ``placement`` and ``bench``, which make those figures, and took the configuration with its goal ``max = 81.84``. All three goals then passed, for 65 s more (placement 40 s, bench 25 s, 16 of 16 items). Its ``report.json`` gives the goal items as 5.3532e+06 (at most 5.3532e+06), 1.2973 (at least 1) and 78.67 (at most 81.84)::

  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PARTIAL truss_lse_bist_groups (not signed off): 5 passed; ...

So a group run that judges the power goal needs ``--only placement,bench,power,ir,goals``. With ``--only power,ir,goals`` it fails every time, also when the group is under the virus.

Commands
--------

``ECO4`` is the copy of the four-group ECO layout. Groups 1 to 3 ran after the patches had moved to five groups, so their configuration is a copy of ``signoff/truss_lse_bist_groups.toml`` whose ``design`` names a copy of the sources patched with the four-group patches of ade72a6 (``eco/bist_groups/rtl.patch`` and ``test.patch``), made as ``make eco-copy`` makes its copy::

  signoff run signoff/truss_lse_bist_groups.toml --only power,ir --out build/signoff/eco_virus -D final=ECO4/7_eco
  signoff run CONFIG --only power,ir --out build/signoff/eco_group1 -D final=ECO4/7_eco \
    -D workload=test=mbist -D power_mode=mbist -D window_start=bist_group1_start_ns -D window_end=bist_group1_end_ns
  python3 scripts/check_ir.py --def ECO4/7_eco.def --signoff build/signoff/eco_group1

The 1.0 run used a copy of ``signoff/truss_lse.toml`` in the build folder with ``workload = "test=mbist"``, ``mode = "mbist"`` and no window::

  sed -e 's/^workload = .*/workload = "test=mbist"/' -e 's/^mode = "func"/mode = "mbist"/' \
    -e '/^from_ns = /d' -e '/^to_ns = /d' signoff/truss_lse.toml > build/h5_cfg/truss_lse.toml
  signoff run build/h5_cfg/truss_lse.toml --only power,ir --out build/signoff/eco_before -D final=build/flow/6_final
  python3 scripts/check_ir.py --def build/flow/6_final.def --signoff build/signoff/eco_before

Maps and the shift estimate (``--workload`` names the run in the maps' titles)::

  python3 scripts/ir_map.py --def build/flow/6_final.def --signoff build/signoff/eco_before --out MAPS/before \
    --workload BIST --label "1.0 layout, all 23 SRAMs at once"
  python3 scripts/ir_map.py --def build/eco/bist_groups/flow/7_eco.def --signoff build/signoff/eco_group4 \
    --out MAPS/after --workload "BIST group 4" --label "ECO layout, five groups"    # in the closing clone
  magick MAPS/after/VDD.png -resize 800x -strip runs/ir-bist-vdd-after.png
  SHIFT_NETLIST=ECO4/7_eco.v SHIFT_SPEF=build/signoff/eco_virus/parasitics/typ_1p20V_25C.spef \
    openroad -no_init -no_splash -exit scripts/shift_power.tcl

Not run or not checked
----------------------

* The five-group layout. Its virus and group runs, and the measured column of the plan's five-group table, belong to the closing run.
* ``make bist-groups``, whose ``--only power,ir,goals`` fails as shown above. The runs here call sign-off and ``check_ir.py`` directly.
* A shift workload in sign-off, and IR under shift activity. The shift figure is an estimate.
* Timing, equivalence and the frozen check on ECO4. Other runs cover these.

Five groups
-----------

The closing run of release 1.1 (runs/closing-signoff-1.1.rst) measured the five-group ECO layout with ``make bist-group-0`` to ``bist-group-4``: sign-off's bench, placement, power, IR and goals on each group's window, then ``check_ir.py``. The virus draws 81.94 mW there, and the configuration's goal holds each group to 81.96 mW, the virus's figure rounded up.

.. list-table::
   :header-rows: 1

   * - Group
     - SRAMs
     - ``power_mw``
     - ``macro_power_mw``
     - Under the virus
     - VDD / VSS at 1.25 x
     - Worst clock-tree cell at 1.25 x
   * - 0
     - banks 0, 4, 8, 12
     - 75.00
     - 17.48
     - 8.5%
     - 0.515% / 0.539%
     - 1.022%
   * - 1
     - banks 1, 5, 9, 13
     - 74.98
     - 17.48
     - 8.5%
     - 0.523% / 0.524%
     - 1.038%
   * - 2
     - banks 2, 6, 10, 14
     - 75.02
     - 17.48
     - 8.4%
     - 0.517% / 0.540%
     - 1.026%
   * - 3
     - banks 3, 7, 11, 15
     - 74.99
     - 17.48
     - 8.5%
     - 0.526% / 0.526%
     - 1.046%
   * - 4
     - queue, six line buffers
     - 72.30
     - 14.99
     - 11.8%
     - 0.535% / 0.526%
     - 1.056%

Every group's goal and ``check_ir.py`` passed. The worst group by power is group 2, 8.4% under the virus, and the worst drop at a clock-tree cell is group 4's 1.056%, against 1.716% for the 1.0 BIST run. The SRAM power of every group equals the plan's Liberty estimate, and the rest of the block draws 57.5 mW in every window, as in the four-group measurement. The pending row ``virus_below_mbist`` is removed.

The table above is the first closing's (e111c8f). The closing run at 4ce9597 gives groups 75.02, 74.98, 75.06, 75.00 and 72.31 mW against the virus's 81.95 mW, rails at most 0.535% / 0.541% and clock-tree cells at most 1.056% (runs/closing-signoff-1.1.rst). The after maps were drawn again from its group 4 run.
