Power virus
===========

The IR sign-off is taken at 1.25 times the power of the virus run (``+test=virus``), so that run has to be the block's heaviest functional load. The virus is a 48-line frame of full-contrast noise (every pixel 0 or 255), and the testbench toggles every ``feed_in`` bit in every cycle and holds ``m_seg_tready`` high. Until now it was walked with ``scan_interval`` 3. We measured sign-off's power on it and on every other sustained run of the bench, then made three attempts to raise the anchor share and the power, and kept the frame with the most power. It is the same noise with ``scan_interval`` 1.

Every power figure is sign-off's ``power`` check (typical corner, functional mode, extracted parasitics) on the frozen layout of whole sign-off run 3, for example::

  signoff run signoff/truss_lse.toml --only power -j 4 --out build/signoff/virus_1 -D final=build/snap/base/6_final

The virus run prints its first beat and its trailer as figures, and the configuration counts power between them. The other runs print no such figures, so they were measured over the whole run, with a copy of the configuration in the build folder whose ``[power]`` table names the run and has no window::

  sed -e 's/^workload = .*/workload = "test=dense"/' -e '/^from_ns = /d' -e '/^to_ns = /d' \
    signoff/truss_lse.toml > build/virus/cfg_dense/truss_lse.toml

The whole run adds only the 0.4 us power-up reset and a 1 us tail to a frame of 300 us or more, so the two kinds of window compare. The bank figure is the share of time in which each bank's ``A_MEN`` (``A_BIST_MEN`` in BIST) is high, and the bus figure the toggles of the 288 ``feed_pipe`` register outputs per ``clk_core`` cycle, both read from ``activity/activity.tcl`` of the same run.

Sustained runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Window (us)
     - Power (mW)
     - SRAMs (mW)
     - Bank enabled
     - Bus toggles a cycle
     - Sign-off run
   * - virus, ``scan_interval`` 3
     - 363.5
     - 72.35
     - 4.14
     - 0.162
     - 1.00
     - virus_1
   * - dense
     - 342.5
     - 58.00
     - 2.65
     - 0.092
     - 0.50
     - virus_2
   * - backpressure
     - 357.9
     - 53.92
     - 1.55
     - 0.070
     - 0.50
     - virus_7
   * - configs
     - 798.7
     - 56.70
     - 3.01
     - 0.126
     - 0.50
     - virus_8
   * - heights
     - 438.2
     - 56.46
     - 2.52
     - 0.082
     - 0.50
     - virus_9
   * - headon
     - 138.1
     - 56.54
     - 2.08
     - 0.081
     - 0.50
     - virus_10
   * - mbist
     - 79.7
     - 138.67
     - 83.16
     - 0.988
     - 0.50
     - virus_3
   * - virus, ``scan_interval`` 1 (kept)
     - 428.9
     - 80.47
     - 10.05
     - 0.324
     - 1.00
     - virus_4

The old virus led every functional run, by 25% over the dense frame. The memory BIST run draws almost twice as much, 138.7 mW, because the March test accesses all 23 SRAMs in nearly every cycle, and the SRAMs alone take 83 mW there. No functional frame can come near it. A walk cycle reserves one bank for the store, and of the other 15 the lanes and the scanner can use 11 on average, since six lanes step at most once in four cycles and the scanner reads five. The IR sign-off at 1.25 times the virus power therefore does not cover BIST (see IR drop below). The reset runs were not measured, because they carry the small frame between resets.

Attempts
--------

The figures of each attempt come from ``python3 model/truss_model.py tests/cases/virus.beats`` (anchor shares, lanes and banks busy in the walk cycles) and from sign-off's power run on the same case. The walk share is the walk cycles over the frame's core cycles as ``make_cases.py`` estimates them at the full pixel rate.

1. Noise grain against the Gaussian and the grid. A step between two pixels, once smoothed by the 5x5 Gaussian, gives a gradient ridge whose peak is shared by the two pixels beside the step, and a pixel there passes the anchor test with ties allowed. So we drew the noise in blocks of 4 x 4 pixels, with every grid pixel of a 4-pixel grid at a block corner, beside a vertical and a horizontal block edge.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Interval 3, pixel noise
        - Grain 4, interval 4
      * - Grid pixels passing the anchor test on the stored half
        - 36.9%
        - 40.4%
      * - Grid pixels pushed (anchor share)
        - 20.5% (788 of 3,852)
        - 28.4% (546 of 1,920)
      * - Lanes busy, banks busy (walk cycles)
        - 99.1%, 36.0%
        - 98.2%, 35.4%
      * - Edge pixels walked, walk cycles, walk share
        - 17,243, 15,853, 0.33
        - 11,018, 9,866, 0.22
      * - Bank enabled, bus toggles a cycle
        - 0.162, 1.00
        - 0.120, 1.00
      * - Power (sign-off run)
        - 72.35 mW (virus_1)
        - 66.37 mW (virus_6)

   The share rose by a third, but the power fell by 8%. About half of the block edges separate two blocks of the same value and make no step, so their grid pixels lie on flat ground, and the coarse grain leaves fewer edge pixels to walk. In the model, other grains from 1 to 6 at every phase on grids of 1 to 4 passed the anchor test at 40% at most.

2. Scan interval 1. The scanner reads five banks for every grid position and needs a walk cycle for each, so at interval 1 it works through all 10,240 pixels of a half and keeps the walk engine running about as long as the store takes to fill the next half. That trades the share for activity.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Interval 3
        - Interval 1
      * - Grid pixels passing the anchor test on the stored half
        - 36.9%
        - 36.9%
      * - Grid pixels pushed (anchor share)
        - 20.5% (788)
        - 8.8% (2,699 of 30,720)
      * - Lanes busy, banks busy (walk cycles)
        - 99.1%, 36.0%
        - 75.8%, 41.0%
      * - Edge pixels walked, walk cycles, walk share
        - 17,243, 15,853, 0.33
        - 23,503, 39,380, 0.68
      * - Bank enabled, bus toggles a cycle
        - 0.162, 1.00
        - 0.324, 1.00
      * - Power (sign-off run)
        - 72.35 mW (virus_1)
        - 80.47 mW (virus_4)

   Power rose by 11%, of which the bank SRAMs gave 6.2 mW (2.75 to 8.98 mW). The share fell, because walks take 77% of the pixels and mark most grid pixels before the scanner reaches them. At interval 2 the model gives 15.6% pushed and a walk share of 0.40, so it lies between the two and was not run at sign-off.

3. The fitter's configuration. With ``fit_error`` 0 every pixel off the line closes a segment, and with ``min_length`` 1 every segment is sent, so the fitters close and the output sends far more segments on the interval-1 frame.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Interval 1
        - Interval 1, ``fit_error`` 0, ``min_length`` 1
      * - Segment words
        - 3,054
        - 9,932
      * - Anchor share, lanes busy, banks busy
        - 8.8%, 75.8%, 41.0%
        - 8.8%, 75.8%, 41.0%
      * - Bank enabled, bus toggles a cycle
        - 0.324, 1.00
        - 0.324, 1.00
      * - Power (sign-off run)
        - 80.47 mW (virus_4)
        - 80.38 mW (virus_5)

   The walk is the same and the power did not move. The fitters do their sums on every pixel whatever the fit error, and a segment word is a small load next to the scanner's bank reads.

We kept attempt 2. Sign-off's lines for the old and the kept frame (virus_1, virus_4)::

  PASS  power        4 of 4 items passed, 318 s
          note: activity is counted from 478 to 363951 ns of the run's 364968
  figures: power_mw=72.349

  PASS  power        4 of 4 items passed, 330 s
          note: activity is counted from 478 to 429410 ns of the run's 430418
  figures: power_mw=80.471

The model also ran the interval-1 frame with gradient thresholds from 8 to 30, with noise grains of 2 and 3, with sparse bright dots at 5% to 50% and with three other seeds. All gave 3.9 to 4.5 bank accesses per core cycle of the frame, against 4.48 for the kept frame, so the picture hardly matters once every pixel is scanned.

What limits the share
---------------------

An anchor must be a maximum of the gradient magnitude across its edge (north and south, or west and east, ties allowed). On random noise that holds for about a third of the pixels of a stored half, 37% at the pixel grain and at most 40% at any grain we tried, and ``anchor_threshold`` 0 and ``grad_threshold`` 1 are already the lowest values, since a higher gradient threshold only removes pixels from the test. The walks then mark most pixels before the scanner reaches them, which brings the pushed share down to 20% at interval 3 and 9% at interval 1. A share near one would need a drawn pattern whose ridges fall on the grid, which is no longer noise, and the frame with the most power has the lowest share. The lanes are busy in 76% of the walk cycles of the kept frame, because the scanner goes first while the anchor queue holds fewer than six anchors and its five banks then block most lane steps.

Checks
------

The new case passes the testbench exactly against the model (``signoff run signoff/truss_lse.toml --only bench``, all 16 items, virus_b, with ``virus_end_ns`` 429,410). The virus run takes 1.5 s of the bench's time. The walk engine's unit bench passes on the new halves of ``walk_virus.txt``, and ``python3 model/check_model.py`` passes. Coverage (100% of lines and branches) and the mutant check (27 of 30, 18 of 20 in control logic, as before) pass with the new case (virus_m, ``--only coverage,mutants``). The dense frame is unchanged, so the walk rate stays 0.973 (virus_b).

IR drop
-------

We ran sign-off's power and IR checks together on the kept virus (virus_13) and on the BIST run (virus_14), and ``scripts/check_ir.py`` on each folder, which scales the drop to 1.25 times the power::

  python3 scripts/check_ir.py --def build/snap/base/6_final.def --signoff build/signoff/virus_13

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop at 1.25 x
     - VSS rise at 1.25 x
     - Clock-tree cell, VDD plus VSS at 1.25 x
     - Verdict
   * - virus, ``scan_interval`` 3 (run 3, README)
     - 72.35
     - 0.828%
     - 0.649%
     - 1.093%
     - pass
   * - virus, ``scan_interval`` 1 (virus_13)
     - 80.47
     - 0.887%
     - 0.683%
     - 1.162%
     - pass
   * - mbist (virus_14)
     - 138.67
     - 1.050%
     - 0.986%
     - 1.764%
     - fail at 289 cells

The kept virus passes with room. On the BIST workload the rails pass, but 289 clock buffers at the west edge near y = 877 um see up to 21.17 mV (1.764%) at 1.25 times its power, against 18 mV. At the BIST power itself the worst is 16.94 mV (1.41%). The requirement ties the IR target to the power virus, so whether BIST mode is held to it is open.

Not run: a whole sign-off run, and the gate-level runs of the new case from random starts (the power check ran it once on the final netlist, where it passed). ``runs/signoff.csv`` still holds the old virus's power (72.35 mW) and ``virus_end_ns`` (363,951), so the record check of the next whole run will differ until it is recorded again.
