Truss-LSE design review
=======================

The plan was reviewed against the requirements before design work started, by working concrete cases through it and recomputing its budgets. Each finding below has the case that fails, the fix that went into the plan or the specification, and the testbench run or flow run that covers it. Testbench runs are named as the testbench names them, and each prints ``BENCH PASS`` when it passes.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With each half in 8 banks, any two steps in one direction share a bank. An arbiter model gave about 1.06 steps a cycle at six lanes, and the plan's own 4,000 pixels in 5,500 cycles is 0.727, below ``LANES/8`` = 0.75.
     - Both halves over all 16 banks at ``(x + 3r) mod 16``, one bank a cycle reserved for the store. ``LANES`` is fixed only after the model's walk rate.
     - dense (walk rate against the goal), the reference model's walk-rate table
   * - R2
     - high
     - Separate bank arbiters with all-or-nothing grants. Lane A needs banks {0, 1, 4, 6} and lane B {0, 2, 4, 7}. Bank 0 grants A and bank 4 grants B, and both retry for ever.
     - Whole steps granted in one priority order shared by every bank, rotating among the lanes.
     - headon, dense (with the testbench's watchdog)
   * - R3
     - high
     - Lane A at (20, 5) going east and lane B at (22, 5) going west both read (21, 5) before either mark lands. Both take it, so one pixel ends up in two segments.
     - Pick lists from the pick until three cycles after the mark. Same-cycle claims go to the lane earlier in the order.
     - headon, exact comparison with the model
   * - R4
     - high
     - Anchors (100, 5) and (104, 5) on one ridge. Lane 0 walks through (104, 5), and a later lane pops (104, 5) without checking it and grows a second chain.
     - The anchor step reads the anchor's own entry and drops it if used or listed.
     - headon (a plate edge with an anchor on every grid pixel, so queued anchors are dropped after other walks took them), dense, virus
   * - R5
     - high
     - Nothing ended a frame. The last rows, the last half's walk and the trailer waited for the next packet, so the last frame of a stream never finished, and a 40-line frame walked stale rows.
     - Frame height in the packet (1 to 1023 lines). Clamped border rows, the last half walked with its own row count, and the trailer at once.
     - heights (40-line and 1-line frames), configs
   * - R6
     - high
     - Frames A (fit error 1) and B (fit error 2) back to back. With one active configuration, B's packet arriving during A's last walk changes A's result with the arrival time.
     - Two copies. The front end loads at a frame's first pixel, the walk engine from the tag on the half when its walk starts.
     - configs (with and without gaps)
   * - R7
     - high
     - (a) ``s_pix_tready`` stayed high for two or three edges after ``rst_core_n`` fell. (b) ``rst_pix_n`` cleared the write pointer from Gray 00110 to 00000, two bits at once under the read synchronizer. (c) A reset on the bus stages broke the two-cycle latency.
     - The FIFO's stop handshake (S1 below). No reset on the bus stages. Beats dropped after a reset up to the next complete packet.
     - reset_core (+then=reset_pix), reset_both, reset_fifo, reset_fifo_full
   * - R8
     - medium
     - The kit's Liberty times ``A_DOUT`` from ``A_CLK`` only. With ``A_BIST_CLK`` on a separate gated branch, BIST reads go untimed.
     - ``A_CLK`` and ``A_BIST_CLK`` on one net in every SRAM wrapper.
     - sign-off slack check in mode ``mbist`` at both corners (``A_DOUT`` paths timed), and the mbist run on the final netlist in sign-off's gate-level check, both passing in the whole sign-off run of runs/first-signoff.rst
   * - R9
     - medium
     - Bank groups at mid-height left a south strip of 1.57 mm2 for 1.19 mm2 of fitter and output cells, 76% at the start and about 88% after the tree and repair.
     - Bank groups moved up under the front-end band, with the bus pins at their channel. The south band becomes 765 um at about 50%.
     - first placement, and the utilization check (``make check-utilization``) on the final layout: south band 51.4% (runs/first-signoff.rst)
   * - R10
     - medium
     - A 0.3 ns early macro leaf and 0.35 ns of register spread exceed the 0.6 ns skew. The read-path margin left out the scan flop's 0.34 ns setup, and SRAM input hold at the slow corner is 0.85 to 0.97 ns, not 0.76 to 0.82.
     - Macro leaves at most 0.15 ns early, counted inside the 0.6 ns. One sg13g2_dlygate4sd3_1 on each of 538 short SRAM inputs (0.46% of cell area).
     - clock-tree check (``make check-clock-tree``, SRAM pins against the register mean), hold-buffer check (``make check-hold-buffers``), sign-off slack at ``func``, slow (runs/first-signoff.rst)
   * - R11
     - medium
     - The sizing rule compared a first-synthesis count with a figure that included scan, tree and repair. It picked seven lanes (about 117,000 final cells), and a raw count with synthesis buffers would pick three.
     - Compare ``logic_cells`` (buffers and ties left out) with 105,000, capped by the model's walk rate.
     - first synthesis, with the count and the choice of ``LANES`` recorded in runs
   * - R12
     - medium
     - The clock path to the south corners is about 3.4 mm (up to the centre root and back). At the tree builder's spacing that alone is about 2.4 ns, so insertion reaches 3.0 to 3.3 ns.
     - A hand-built trunk of large buffers, about one a millimetre, from the south pin to the root.
     - clock-tree check (``make check-clock-tree``), insertion at both corners and all three modes (runs/first-signoff.rst)
   * - R13
     - medium
     - Five edge taps and TopMetal1 at 10% gave 1.3 to 1.5% per rail in the south corners, so a clock buffer there sees about 3% against 1.5%.
     - TopMetal1 bars along both edges tie every strap to the taps (about 0.6% per rail in the estimate). The clock-buffer figure is VDD drop plus VSS rise.
     - IR check (``make check-ir``) at 1.25 times the virus power and at every clock-tree cell, and the virus IR maps (runs/first-signoff.rst); no repair was needed
   * - A1
     - medium
     - The first routed layout met the skew over register and SRAM clock pins (0.538 ns against 0.6 ns), but its SRAM clock pins arrived up to 0.268 ns before the register mean, against the 0.15 ns of R10. That 0.15 ns was an allotment inside the 0.6 ns skew, not a limit of its own. An earlier SRAM clock eases hold at the SRAM inputs and gives the read path more time, and sign-off times both at each corner.
     - The SRAM clock pins' lead is designed useful skew. It is judged by sign-off's setup and hold at both corners and by the 0.6 ns skew over register and SRAM clock pins, which caps it at about 0.33 ns on the registers of sign-off run 3. The clock-tree check reports the lead as a figure and judges skew and insertion only.
     - clock-tree check (``make check-clock-tree``), skew and insertion at both corners in all three modes, lead 0.268 ns slow and 0.134 ns fast (doc/checks.rst); sign-off slack at both corners in ``func`` and ``mbist``
   * - A2
     - high
     - Each bank's A_ADDR, A_DIN and A_BM pin is a 2:1 mux of the crossbar's request and the band writer's store register. Hold repair could pad the mux output for the short store branch, and the crossbar's long branch then carried the same padding. On the first layouts of the closure runs, hold buffers sat on 70 bank address and mask pins of run 3 and on the worst failing pin of the first corner-parasitic layout (two ``buf_1`` cells, 0.28 ns).
     - Every store register (``store_addr``, ``store_slot``, ``store_data``, 320 in all) drives its bank through one ``dlygate4sd3_1`` placed beside it, and hold repair is kept off the nets between the bank muxes and the pins in every stage. The flow also times every stage with each sign-off corner's parasitics, which is what left the 0.055 ns miss of run 3 unseen.
     - min and max paths to the bank pins at both corners in runs/closure-setup.rst: no delay cell between any mux and its A_ADDR or A_BM pin, worst bank-input setup +0.149 ns and hold +0.083 ns (from a store register) on layout r5; sign-off slack

Review of the specification
---------------------------

A second review worked cases through the specification and the fixed plan. Its six cases are fixed in the specification and built, and each is covered by the testbench runs named. The top testbench's runs among them pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 10 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - State
     - Covered by
   * - S1
     - high
     - Each reset pin cleared flops that fed running logic in the other domain. ``rst_pix_n`` alone cleared the core's read pointer mid-cycle, and ``rst_core_n`` alone dropped ``s_pix_tready`` inside the source's setup window.
     - The FIFO's pointers, storage and synchronizers are reset only while both domains are in reset. A reset of one domain alone stops that side through synchronized flags. After a pixel reset the read side empties the FIFO by stepping its pointer, and a full FIFO is empty about 146 ns into the reset, inside the 160 ns minimum. From release 1.4 a core reset alone keeps the FIFO's beats for the core. ``rst_core_n`` lowers ``s_pix_tready`` through a synchronizer, low as sampled at the 5th rising edge of ``clk_pix`` at the latest.
     - fixed, built and tested
     - reset_core, reset_pix, reset_fifo; from release 1.4 the port-level bench ``tests/unit/truss_lse_input_reset_tb.sv``
   * - S2
     - high
     - With bank ``t mod 16`` reserved in core cycle ``t``, the refusals a walk met depended on the slot's phase when the half started or the engine thawed, so the words could differ from the model's.
     - Walk cycles count from 0 at each half's start and stop while frozen. The reserved bank and the lane order follow the walk cycle.
     - fixed, built and tested
     - backpressure, configs (with and without gaps give the same words)
   * - S3
     - high
     - A reset inside a configuration packet left its last beats, ending in ``s_pix_tlast``, to load as a short new packet.
     - Exactly eight beats, applied only when the eighth carries ``s_pix_tlast``, else discarded. After a reset, beats are dropped up to the next complete packet.
     - fixed, built and tested
     - reset_packet (a packet cut after 4 beats by each reset), configs (short, cut and zero-height packets), reset_fifo
   * - S4
     - high
     - The anchor left the pick lists when its mark was written in cycle ``m``. A lane whose read was granted in ``m - 1`` saw it unused and took it at its pick in ``m + 2``.
     - The anchor stays listed until the end of ``m + 3``, like every picked pixel.
     - fixed, built and tested
     - headon, dense, and the model's self-check that no pixel is taken twice, because the model follows the same text and a comparison with it cannot catch a shared mistake
   * - S5
     - high
     - The port budgets left out the clock insertion delay and named no reference. A neighbour clocked at the chip's root would see our outputs up to 3.0 ns late against a 3.66 ns bus budget.
     - Budgets count from the mean clock arrival at the port registers, which is sign-off's rule. The integration notes give the latency that the chip must balance to.
     - fixed in the plan and the integration notes, latency not measured yet
     - sign-off timing report per mode and corner, the latency table of the integration notes
   * - S6
     - medium
     - After a core reset nothing remembered an open frame, so the segments of a cut frame ran into the next frame with no trailer between them.
     - ``segment_output`` sends one trailer with zero counts and the cut-short bit after every core reset, power-up included, before any other word.
     - fixed, built and tested
     - reset_core, reset_both

Changes since the review
------------------------

The specification departs from the reviewed plan in the points below. The changed specification was reviewed in the same way as the plan, from the requirements, the plan and the specification alone, and its findings (V1 to V15) follow in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 20 15

   * - ID
     - Change
     - Reason
     - Covered by
     - Review
   * - C1
     - The scanner requests five banks, the pixel and its four neighbours, instead of three.
     - The anchor's direction is not known before the read.
     - dense, virus
     - reviewed, see V rows
   * - C2
     - Segments carry their first and last pixels. There is no endpoint projection and no divider.
     - No rounding rule to match, and one divider less per fitter.
     - dense, headon, configs
     - reviewed, see V rows
   * - C3
     - The order of segment words within a frame is free.
     - Fitters finish in any order, and a fixed order would need a reorder buffer.
     - every run that checks segments, compared as a set within each frame
     - reviewed, see V rows
   * - C4
     - A configuration packet has exactly eight beats.
     - S3
     - configs, reset_packet, reset_fifo
     - reviewed, see V rows
   * - C5
     - A zero trailer with the cut-short bit follows every core reset.
     - S6
     - reset_core, reset_both
     - reviewed, see V rows
   * - C6
     - Each half's walk starts at walk cycle 0 with the bank slot and the lane order reset, and the count stops while frozen.
     - S2
     - backpressure, configs
     - reviewed, see V rows
   * - C7
     - The anchor stays on the pick list until three cycles after its mark.
     - S4
     - headon, dense, the model's check that no pixel is taken twice
     - reviewed, see V rows
   * - C8
     - Two lanes never claim one pixel in a cycle, so there is no settlement logic, only an assertion.
     - V7: both claimed positions were read by steps granted in one cycle, which share no bank.
     - the RTL assertion in every run, the model's own assertion
     - reviewed (V7)
   * - C10
     - Bank ``5c mod 16`` is reserved for the store in walk cycle ``c``, in place of ``c mod 16``.
     - V1: the scanner's banks moved with the reserved bank and it was refused every other cycle.
     - the model's walk-rate table, dense
     - proposed by the review and checked on the reference model only
   * - C9
     - The pixel FIFO clears each side only after a synchronized handshake, in place of both sides being reset by either pin.
     - S1
     - reset_core, reset_pix, reset_fifo
     - reviewed, see V rows

Review of the changed specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - With bank ``c mod 16`` reserved, the scanner at ``scan_interval`` 2 is granted and refused in turn, so six lanes reach only 0.73 to 0.86 pixels a walk cycle on textured frames, and a seventh lane adds almost nothing.
     - Reserved bank ``5c mod 16`` (C10). The band writer keeps one slot a bank, so it writes whichever entry has the slot.
     - reference model walk-rate table, dense
   * - V2
     - medium
     - The power virus cannot keep every bank busy: a lane uses its four banks in one cycle of its four, so at six lanes at most 12 of 16 banks are busy in a cycle.
     - None in this schedule. Virus power comes from the activity the testbench records. The plan states the lane use the model measured (76% of walk cycles on the virus frame at scan interval 1, runs/power-virus.rst).
     - virus, power sign-off
   * - V3
     - high
     - ``s_pix_tready`` could rise after ``rst_pix_n`` while the core was still in reset, and it stays high for up to 4 ``clk_pix`` cycles after ``rst_core_n`` falls.
     - ``s_pix_tready`` rises only with both domains out of reset. Its fall after ``rst_core_n`` stays synchronous (S1 forbids an asynchronous fall in the source's setup window). From release 1.4 the beats taken in those cycles stay in the FIFO and reach the core after the release, which drops beats up to the next complete configuration packet, so with a source that goes on with its stream a packet that begins among them is applied if it is complete. In BIST mode ``s_pix_tready`` stays low from its fall after the entering core reset until the leaving one is released, at whatever point ``mbist_en`` changes inside them.
     - reset_core, reset_both; from release 1.4 the port-level bench ``tests/unit/truss_lse_input_reset_tb.sv``
   * - V4
     - medium
     - The reset table cleared every ``clk_pix`` register at once, write pointer included, while the handshake text cleared it later. A Gray pointer going from 00101 to 00000 can be sampled as 00100 and stale words read.
     - The four-step clearing sequence is stated, and the pointer flops are excepted from the immediate reset.
     - reset_pix, reset_fifo
   * - V5
     - high
     - A lane granted bank ``5(c+1) mod 16`` in walk cycle ``c``, with the next core cycle frozen, could lose its read data when the store writes that bank.
     - Read data are captured beside the bank in the core cycle after the access, frozen or not, and held until the bank's next walk access.
     - backpressure
   * - V6
     - medium
     - No bank was given to the store while no half is walked, so read literally the first half could never be stored.
     - The store has every bank while no half is walked.
     - every run
   * - V7
     - low
     - The same-cycle claim rule can never fire, so its logic would be untestable.
     - Replaced by an assertion (C8).
     - RTL and model assertions
   * - V8
     - low
     - The example of the end-of-walk count did not follow the rule.
     - Example restated from the rule.
     - exact trailer comparison in every run
   * - V9
     - low
     - The rate's denominator was unstated, and per core cycle seven lanes could never reach 0.875.
     - The rate is per walk cycle, with the reason given.
     - dense
   * - V10
     - low
     - The anchor margin wrapped in 8-bit arithmetic (10 - 20 read as 246).
     - Written as ``mag(P) >= mag(Q) + anchor_threshold`` in integers.
     - exact comparison in every run
   * - V11
     - medium
     - ``feed_out`` was said to be ``feed_in`` delayed in every mode, but the two stages are scan flops.
     - The rule is stated for the functional and BIST modes. In scan shift ``feed_out`` carries chain data.
     - every run, scan flush script
   * - V12
     - low
     - After a core reset, pixel beats with ``s_pix_tuser`` high could form an eight-beat packet.
     - A source must keep ``s_pix_tuser`` low on pixel beats.
     - reset_core
   * - V13
     - low
     - "Open frame" was undefined, so a testbench could not know whether a pixel reset gives a cut trailer.
     - A frame is open from its packet's application until the core takes its last pixel. A pixel reset outside it sends no trailer.
     - reset_pix, reset_fifo
   * - V14
     - low
     - A busy fitter of the last half could let the next frame's segments pass the trailer.
     - A half's walk starts only when every fitter is idle and every earlier segment and trailer is queued.
     - configs, heights
   * - V15
     - low
     - The anchor queue's limit of 512 is never reached at six or seven lanes, so its logic goes untested.
     - A directed case with long walks and dense anchors at two lanes.
     - walk engine unit testbench, queue case (the limit holds for 2,680 walk cycles); no top-level run reaches it at six lanes

Review of memory BIST in groups
-------------------------------

The memory BIST in groups of release 1.1 was reviewed once, independently, from the requirements, the plan's section Memory BIST in groups as it stood with four groups, and the released design. Its figures were recomputed by hand from the kit Liberty's energies and the run records, and nothing was run. The fixes are given as they now stand, with the five groups that the first power measurement on the ECO layout led to.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - With only ``A_BIST_MEN`` split by group, the shared data registers still toggle every macro's ``A_BIST_DIN`` about 0.8 times a cycle, which the Liberty charges about the same with MEN low, and ``A_BIST_CLK`` costs energy with MEN low while WEN or REN is high. Weighted by duty as sign-off weights them, the Liberty energies reproduce 1.0's 83.16 mW of SRAM power and give about 27 mW a group, so a group's block power comes to about 82 mW, above the virus's 80.47 mW.
     - Each group has its own enables, address and data registers, and an idle macro's BIST inputs are held still. With four groups, group 0 measured 78.59 mW on the ECO layout against the virus's 81.83 mW, and groups 1 to 3 lie about 0.13 mW higher, so the worst group is only about 3.8% under the virus, less than the 5% the plan asks for. The test therefore runs in five groups. Groups 0 to 3 hold four banks each, about 75 mW, and group 4 holds the anchor queue and the six line buffers and no bank, about 72.4 mW.
     - sign-off power of each group's window on the ECO layout against the virus power (the goals of the ECO configuration)
   * - B2
     - high
     - Sign-off's power averages over its window, and the BIST run marks none, so with four groups every macro averages a quarter of its power whichever group holds it, and the figure and the drop map are the same for any grouping. Banks 4 and 7 could share a group and both open onto the lower west pin channel (y 863 to 913 um), by the hot clock-tree cells, with about 26% more bank drop there than the average shows.
     - The testbench prints a ``FIGURE`` at each group's start and end, sign-off's power and IR run once per group window, and the worst group is held to the targets. Each of the bank groups 0 to 3 takes exactly one bank from each pin channel, and group 4 holds no bank.
     - per-group power and IR runs, with IR judged at 1.25 times each group's power (``make check-ir`` on the ECO layout)
   * - B3
     - medium
     - The compare lands four edges after the access. A group's last reads (element 5 of the second pass, words 508 to 511) are still in flight when the group register steps, so a mask taken from that register skips them and compares the next group's data registers, which hold 0 or an unread output, with 0x55555555. With good memories ``mbist_fail`` rises near cycle 10,246.
     - A group tag travels with each read through the wait, late and check stages, and the compare mask comes from the tag, never from the current group register.
     - the top testbench's BIST run with good memories on the patched copy; the stuck-cell bench with a stuck word in the last words of a group, the last group included
   * - B4
     - medium
     - The compare registers sit on the gated capture and first-stage clocks beside the SRAM pins, where the per-group registers would be placed. A new flop taken onto the nearest clock leaf there does not tick in write cycles or in element 0, and equivalence fails. Chain 15, the ``clk_pix`` chain, can be the nearest chain at the north centre.
     - New flops take a leaf of the ungated ``clk_core`` branch that clocks the controller's state register, and join the nearest ``clk_core`` chain, never chain 15.
     - sign-off equivalence and crossings on the ECO configuration; the scan flush through every chain on the ECO layout
   * - B5
     - medium
     - The frozen table excepted only the ECO's own cells, but the change removes the shared enable's register and its repeater tree to 18 ``A_BIST_MEN`` pins, changes the compare logic and the sinks of existing clock leaves, and a routed repair may resize 1.0 cells. The placement and clock-tree keeps then fail.
     - Each removed 1.0 cell and each changed clock leaf is named in the exceptions with its reason, and the repair after the ECO touches only the ECO's cells and nets.
     - sign-off frozen check on the ECO configuration, with its figures ``cells_added``, ``cells_removed``, ``cells_moved`` and ``nets_rerouted``

Review of scan mode
-------------------

The scan mode change of release 1.2 was reviewed once, independently, from the requirements, the plan's section Scan mode signed off as first written, and the released design (the SRAM wrappers, the constraints of each mode, the 1.1 sign-off configuration and run records, the specification), together with the kit's SRAM Liberty and the sign-off command's printed help. Its figures were recomputed by hand and nothing was run. The fixes are given as they now stand in the plan and the release 1.2 patches. The covering runs were made in the release 1.2 closing run at c396095 and this session's runs on the 1.1 layout (runs/eco-shift-hold.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 12 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - State
     - Covered by
   * - C1
     - medium
     - Each mode's constraints hold ``scan_en`` constant by case analysis (1 in ``shift``, 0 in ``func`` and ``mbist``), so no path from it is timed in any mode. That leaves out the new enable gates, the 10,832 scan enables, the clock gates' test enables and the capture edge after ``scan_en`` falls. In ``shift`` every memory enable would be a constant 0, and the SRAM input checks, which the Liberty conditions on MEN, would be off on all 23 macros. Setup and hold in every mode would pass without looking at any of these edges.
     - The shift constraints leave ``scan_en`` free, with the scan ports' budget of 0 to 10.0 ns against ``clk_core``, and time it into the registers of both clocks, so the one mode at 40 ns times shift, capture and the edges of ``scan_en`` between them. Where the ``scan_en`` tree reaches a pin before its clock does, hold would be fixed once with a delay at the tree's root.
     - closed: sign-off passes in ``shift`` at every corner with ``scan_en`` timed, worst hold +0.050 ns (``scan_en`` to a scan enable, fast corner), so no root delay was needed
     - sign-off timing in ``shift`` at both corners on the 1.2 configuration (``signoff/truss_lse_shift_hold.toml``); ``report_checks`` from ``scan_en`` to the scan enable, test enable and memory-enable pins in runs/eco-shift-hold.rst
   * - C2
     - medium
     - The plan expected sign-off to hold ``scan_en`` at 0 in its netlist runs, but ``scan_en`` is a port of the RTL that the bench drives, so a pending row blaming the command on that ground would record something never seen. The top bench already has the twelve runs that sign-off allows, so a thirteenth for shift fails the design check. A shift part added to the end of the 51,200-cycle BIST run leaves that run's clock at 7.692 ns by sign-off's majority rule, and the power check in ``shift`` then fails on the period.
     - The shift patterns run only as sign-off's power workload, given as plusargs (``+test=shift +period_ns=40``). That run is made on the final netlist, is not one of the twelve, and takes each pattern's window from its ``FIGURE`` lines in mode ``shift``. A pending row and our own power and IR analysis follow only if the command is seen to fail on it.
     - closed: before 59.58, 61.37 and 83.30 mW (0101 over the virus), after 47.70, 48.53 and 69.07 mW against the virus's 81.98 mW; IR at 1.25 times at most 0.48% per rail and 0.94% at clock-tree cells
     - sign-off power and IR on the window of each shift pattern (random fill, 0011, 0101), before on the 1.1 layout and after on the ECO layout, against the estimates of the plan (Scan mode signed off)
   * - C3
     - medium
     - A bank's ``A_MEN`` sets the budget of the lane request to a bank, and the block's worst setup slack is +0.192 ns at the slow corner. A separate AND stage after the enable's driver costs 0.12 ns or more there with the derate. The incremental router also moves neighbouring nets (the 1.1 ECO rerouted 3,395 nets and cost the worst bank path 30 ps), so a slack read on the 1.1 layout before the change says little, and an endpoint at +0.19 ns there could end anywhere from -0.08 to +0.10 ns.
     - ``scan_en`` is folded into each enable's last gate at the same depth: a21oi for a nand2, two nor2 for an or2, nor2b for a buffer, nor2 for an inverter. By the slow Liberty that costs 5 to 25 ps on a falling enable, the edge with the larger setup, and 40 to 125 ps on a rising one. On the 1.1 layout the enables have +0.696 ns or more and the +0.192 ns endpoint is an address pin (bank 11), so the plan's estimate leaves the enables at about +0.54 ns or more. Slack is read after a trial ECO route on sign-off's corner parasitics, and the 1.1 routed repair rounds run on the ECO's own cells and nets.
     - closed: the memory enables keep +0.577 ns or more (1.1: +0.695 ns), bank ``A_ADDR`` +0.175 ns (1.1: +0.190 ns), sign-off setup +0.177 ns
     - flow and sign-off slack of the 48 memory-enable endpoints and of the bank ``A_ADDR``, ``A_DIN`` and ``A_BM`` endpoints, before and after, in runs/eco-shift-hold.rst
   * - C4
     - low
     - Equivalence holds ``scan_en`` at 0, because the netlist's scan flops have no counterpart in the RTL, so it cannot see the gates. A gate-level check that fails as soon as any enable pin is high in shift fails on the 1.1 netlist through any one pin. It would still pass an ECO that missed the queue's ``B_MEN`` in every pattern where the queue's read request (``fetch``) never rises in a shift cycle.
     - The gate-level shift run counts, for each of the 48 pins, the shift cycles in which its gate's enable input is high and the pin is low. It prints the counts and fails on any pin that is ever high or whose count is zero.
     - closed: passes on the 1.2 netlist (each pin held in 120 to 5,125 of 6,840 shift cycles), fails on the 1.1 netlist with all 48 pins
     - ``make shift-hold-check`` on the 1.2 netlist, which must pass, and ``make shift-hold-check-fault`` on the 1.1 netlist, which must fail

The review found these to hold: both enables of a port must be held, since each clock pin's energy in the Liberty depends only on its own MEN, WEN and REN and the clock pins share a net; an ``A_BIST_EN`` that toggles in shift does no harm once both enables are low; function and BIST are unchanged with ``scan_en`` low, and no register is added.

Review of spare cells
---------------------

The spare cells of release 1.3 were reviewed once, independently, from the requirements, the plan's section Spare cells for metal-only ECOs as first written, and the released design (the floorplan script, the sign-off configurations, the ECO run records and the scan flush's netlist reader), together with the kit's LEF and Liberty and the sign-off command's printed help. Its figures were recomputed by hand and nothing was run. The fixes are given as they now stand in the plan and the spare stage. The covering runs are those of the release 1.3 closing run (runs/eco-spares.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 12 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - State
     - Covered by
   * - D1
     - high
     - Spare flops with their clock pins tied low are unclocked registers. The timer lists every register clock pin that no clock reaches, so sign-off's constrained check fails in every mode, and the own clock-tree check marks each such pin unreached in every mode and corner.
     - Each spare flop's clock pin joins the nearest ``clk_core`` leaf that drives only registers, has slack and load to spare and takes at most two spares. D, SCD, SCE and RESET_B stay tied low.
     - closed: 266 spare flops on 256 ``clk_core`` leaves, at most 59.6 um away, none on ``clk_pix``
     - sign-off constrained and clocks checks on ``signoff/truss_lse_spares.toml``; ``make check-clock-tree`` with the added sinks; ``make check-spares`` fails on a spare flop whose tree comes from another port
   * - D2
     - high
     - The bank groups' pin channels (west group y = 1,336.7 to 1,387.3 um, for example) hold read registers and bank input multiplexers about 242 um from the front band's rows, so with no cluster in them the 250 um rule fails along the whole 843 um channel.
     - Each pin channel takes two clusters, at a quarter and three quarters of the group's width, in its free sites.
     - closed, with a caveat: 8 channel clusters; where a channel has no free gap for a 16.8 um flop near the target, the flops take the nearest gap that holds them, so 26 clusters spread beyond 30 um, up to 503 um (runs/eco-spares.rst)
     - the spare check's distance figure, and ``make check-spares-fault`` on a copy with the ``west_upper`` clusters removed
   * - D3
     - medium
     - The scan flush's netlist reader counts every cell with a scan data pin as a scan flop and stops when some are on no chain, so ``make scan-flush`` fails on the 1.3 netlist with every spare flop.
     - Every script that collects scan flops (the floorplan and chain check, the scan flush's netlist reader) sets ``spare_*`` apart and still fails on any other flop off a chain.
     - closed
     - ``make scan-flush`` and ``make spare-floorplan`` on the 1.3 layout; ``make scan-flush-unchain-fault`` and ``make check-floorplan-fault`` with one design flop taken off its chain
   * - D4
     - medium
     - The frozen check with ``clock_tree`` kept counts an added flop, so every spare flop fails it.
     - The stage writes the spare flops into the frozen exceptions, each with the leaf that takes it as its reason.
     - closed
     - sign-off frozen and rebuilt checks on ``signoff/truss_lse_spares.toml``
   * - D5
     - medium
     - The incremental router moves neighbours (1.2: 370 nets rerouted, 61 ps lost at bank 14's ``A_ADDR[6]``), so a 10 ps bound does not survive a few hundred new tie and leaf nets across the centre, with fast-corner hold at +0.050 ns.
     - The tie and leaf nets are routed with every other net's wiring held as special wiring, and spliced back. If that route fails, the incremental route stands in and every endpoint that loses over 10 ps is traced.
     - open: the held-wiring route was seen to fail for the new cells (detours of the nets it had to release cost up to 0.42 ns of setup), so the incremental route stands in. In release 1.3 it rerouted 1,406 nets (618 of them neighbours), and setup lost 39 ps at the slow corner and shift recovery 66 ps. Release 1.3.1 routes the tie nets beside critical nets again with all other wiring held (41 nets, no violation): 1,374 nets rerouted, setup 17 ps and shift recovery 11 ps down, hold 2 ps at most; the functional mode's endpoints that still lose over 10 ps are traced in runs/eco-spares.rst
     - sign-off frozen ``nets_rerouted``; flow slack of every endpoint before and after, in runs/eco-spares.rst
   * - D6
     - low
     - A cluster has 30 tied pins and the Liberty's default fanout limit is 8, so it needs four tie cells.
     - Four tielo cells a cluster, the pins dealt round them (8, 8, 7 and 7), and the spare check fails on a tie over its fanout limit. From release 1.3.1 a flop far from its cluster takes four ties of its own beside it, with its four inputs dealt round them.
     - closed
     - sign-off electrical check; ``make check-spares``
   * - D7
     - low
     - Rounding up per 200 um tile, with at least one cluster in each of about 125 tiles that hold logic, gives 160 to 190 clusters.
     - One cluster per 1,000 logic cells shared over the tiles in proportion to their logic (largest remainder), then clusters only where the distance rule fails.
     - closed: 109 by tile, 8 in the channels, 16 by distance, 133 in all
     - the spare check's counts, in runs/eco-spares.rst
   * - D8
     - low
     - OpenROAD refuses to connect or disconnect a dont_touch cell's pins, so a later ECO on dont_touch spares stops at once.
     - The metal-only procedure in the integration notes clears dont_touch on the spares that it uses. Spare flops are not set dont_touch.
     - closed
     - the integration notes (Spare cells)

The review's cluster of "14 cells with 32 input pins" counts the list as given: 13 spare cells (2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2, o21ai_1, mux2_2, xor2_1, buf_4, 2 sdfrbpq_1) with 30 tied inputs and 2 clock pins, and 4 tielo cells, 75.8 um of row and 286.7 um2 a cluster.
