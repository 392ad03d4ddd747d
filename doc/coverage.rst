Truss-LSE code coverage
=======================

Code coverage is measured by the coverage check of the sign-off command. It
builds the RTL with the simulator's line coverage, runs every run of the
top-level testbench and of every extra bench that signoff/coverage.toml lists,
and merges the hits of all instances of a module. A line is covered when a
statement block that spans it was executed. A branch is each arm of an ``if``,
each ``case`` item and each side of a ``?:``. From RTL freeze on, the check must
find 90% of the lines and 90% of the branches covered. Extra benches do not
count at a release, so the top-level testbench's own figures are given as
well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Benches
     - Lines
     - Branches
   * - Before: coverage check at commit ecbd4a6
     - top-level testbench, 11 runs
     - 1,444 of 1,448 (99.72%)
     - 524 of 528 (99.24%)
   * - After: bench and coverage checks at commit 14bc445
     - top-level testbench, 11 runs, and ``truss_lse_ports_tb``, 2 runs
     - 1,445 of 1,445 (100%)
     - 527 of 527 (100%)
   * - The same run, top-level testbench alone (binding at a release)
     - top-level testbench, 11 runs
     - 99.9%
     - 99.4%
   * - Bench and coverage checks at commit f4c0162
     - top-level testbench, 12 runs, and ``truss_lse_ports_tb``, 2 runs
     - 1,445 of 1,445 (100%)
     - 527 of 527 (100%)
   * - The same run, top-level testbench alone
     - top-level testbench, 12 runs
     - 99.9%
     - 99.4%
   * - Bench, coverage and mutant checks at commit 49270fa, run verif_5
     - top-level testbench, 12 runs, ``truss_lse_ports_tb``, 2 runs,
       ``truss_lse_mbist_tb``, 4 runs, and ``truss_lse_queue_tb``, 2 runs
     - 1,445 of 1,445 (100%)
     - 527 of 527 (100%)

The runs were made with ``signoff run signoff/truss_lse.toml -j 2 --only
coverage`` (before) and ``--only bench,coverage`` (after). The run at 14bc445 used
an export of commit 14bc445 in which the row ``truss_lse:coverage`` had been
taken out of signoff/pending, because the check fails on a pending row under
which nothing fails. That row has to go once coverage joins CI. The bench
check passed in the same run, with all 11 runs. The run at commit f4c0162,
made in the working copy after the top-level testbench had gained its runs
``reset_packet`` and ``reset_fifo_full``, gave the same figures. Its bench check
passed with all 12 runs, and its coverage check failed only on that pending
row.

In every run the check leaves out one branch, the ``if`` arm of the constant
function ``client_at`` in bank_crossbar.sv (line 49), which is evaluated on loop
constants only. The exclusion below takes one branch and three lines out of
band_writer.sv.

The figures by file below were counted by ``tests/unit/coverage_by_module.py``
from the simulator's data of the runs at ecbd4a6 and 14bc445 (the run at
f4c0162 gives the same counts). They count every point, so
band_writer.sv and bank_crossbar.sv keep the excluded and constant points, and
the totals are a few points above the check's own.

=====================  ===========  ==========  ===========  ==========
File                   Lines        Branches    Lines        Branches
                       before       before      after        after
=====================  ===========  ==========  ===========  ==========
anchor_fifo.sv         63/63        18/18       63/63        18/18
anchor_scanner.sv      121/121      34/34       121/121      34/34
band_buffer.sv         10/10        7/7         10/10        7/7
band_writer.sv         88/91        29/30       88/91        29/30
bank_crossbar.sv       72/72        20/21       72/72        20/21
feed_pipe.sv           3/3          0/0         3/3          0/0
frame_control.sv       61/62        35/37       62/62        37/37
front_end.sv           189/189      90/90       189/189      90/90
gauss5.sv              70/70        18/18       70/70        18/18
line_fitter.sv         198/198      76/76       198/198      76/76
mbist_controller.sv    129/129      42/42       129/129      42/42
pix_fifo.sv            46/46        18/18       46/46        18/18
reset_sync.sv          8/8          3/4         8/8          4/4
segment_output.sv      60/60        27/27       60/60        27/27
sobel3.sv              44/44        16/16       44/44        16/16
sync_cell.sv           7/7          2/2         7/7          2/2
walk_control.sv        90/90        29/29       90/90        29/29
walk_engine.sv         14/14        2/2         14/14        2/2
walk_lane.sv           176/176      58/58       176/176      58/58
all files, raw         1449/1453    524/529     1450/1453    527/529
=====================  ===========  ==========  ===========  ==========

The wrappers (``clock_gate``, ``sram_256x32``, ``sram_512x32``,
``sram_2p_512x16``), the package and the top level hold only instances and
continuous assignments without a condition, so they have no line or branch
point.

What the top-level testbench does not reach
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Code
     - Outcome
   * - band_writer.sv, line 185
     - the arm for an entry that both opens and closes a half
     - excluded, no input reaches it
   * - frame_control.sv, line 84, the ``else`` of ``run_count != 4'd8``
     - a ninth or later ``s_pix_tuser`` beat without ``s_pix_tlast`` leaves
       the beat count at 8
     - reached by ``+test=long_packet``
   * - frame_control.sv, line 112, ``default``
     - the ninth and later beats of a run write no configuration field
     - reached by ``+test=long_packet``
   * - reset_sync.sv, line 23, the ``test_mode`` arm
     - the reset pin passed straight through in test mode
     - reached by ``+test=test_mode``

The cases of the top-level testbench hold bad packets of three, five and
seven beats, none longer than eight, and the testbench holds ``test_mode`` at
0, so the last three need runs of their own.

Exclusions
----------

signoff/coverage.toml holds one exclusion, and the check confirms that it
matches one point.

``band_writer``, ``end else if (accept & half_start & half_end) begin``. The
band writer raises ``half_start`` for the entry at x = 0 of a half's first row,
and ``half_end`` for the entry at x = ``LINE_WIDTH`` - 1 of its last row (row 15,
or the frame's last line). One entry has one x, so both can hold together only
with lines of a single pixel, and ``truss_pkg`` fixes ``LINE_WIDTH`` at 640.
No input of the block, nor of the band writer alone, reaches the arm. For
example, a one-line frame gives the entry (0, 0), which opens the half, and the
entry (639, 0), which closes it, 639 entries later.

The port-level bench
--------------------

``truss_lse_ports_tb`` drives the block through its ports only and compares
the ``small`` case of tests/cases exactly, as the top-level testbench does
(tests/unit/README.rst gives its checks). It is registered under
``[[extra_bench]]`` with two runs:

- ``+test=long_packet`` sends runs of 9, 24 and 10 ``s_pix_tuser`` beats, each
  opened by the case's own packet and followed by a line of pixels, before the
  case. The interface specification discards every run that is not exactly
  eight beats, so the output must be the zero trailer and the case alone. The
  24-beat run repeats the packet in beats 17 to 24, where a beat counter that
  wrapped at 16 instead of stopping at 8 would take it.
- ``+test=test_mode`` releases both resets once in functional mode and once
  with ``test_mode`` high, at the same phase of ``clk_core``, and expects the
  zero trailer exactly two core edges earlier in test mode, because both reset
  synchronizers are bypassed. The case must then pass in test mode.

Both runs take about 2 s together (3 s with coverage on). Each was seen to
fail on a copy of the RTL with one planted fault, built outside the
repository: the first when the beat counter wraps (48 segment words against
the case's 26), the second when ``reset_sync`` ignores ``test_mode`` (the zero
trailer four edges after the release in both modes).

Two more port-level benches are registered the same way. ``truss_lse_mbist_tb``
runs the memory BIST with one stuck cell in a band bank, a smoothed line buffer
or the anchor queue memory, and once with good memories, on test-only SRAM
models that stand in for the kit's. ``truss_lse_queue_tb`` sends the ``queue``
case, whose anchors fill the anchor queue to 512 at six lanes, and compares it
exactly, once with ``m_seg_tready`` high and once with long holds. Both are
described in tests/unit/README.rst. Neither adds a covered point, since the
other runs already reach every line and branch.

We keep the other unit benches of tests/unit out of the checks. The mutant check
plants its mutants only in the flattened ``truss_lse``, so a bench of a single
unit would catch none of them and still be run once for every mutant.

Mutants
-------

The port-level benches take part in the mutant check too. At commit f4c0162
(``--only mutants``, 20 minutes on two cores) the check passed with 27 of 30
mutants caught over all modules and 18 of 20 in control logic, one more being
proved equal (bars 85% and 70%). The BIST controller's read-check flag stuck
at 0 (``mbist_controller.sv`` line 295) survived there, because good memories
never show a mismatch. In run verif_5 (``signoff run signoff/truss_lse.toml
--only bench,coverage,mutants -j 4``, in the working copy at commit 49270fa with the
three extra benches of signoff/coverage.toml, and with an uncommitted rewrite
of the virus case at scan interval 1) the check passed with 28 of 30 and 18 of
20.
The BIST bench's stuck cell in the anchor queue memory caught that mutant.
Four mutants survive, ``walk_engine.sv`` line 122, ``line_fitter.sv`` line 54,
``front_end.sv`` line 398 and ``band_buffer.sv`` line 116, and the
testbench's README shows from the RTL that none of them can change an output.
The top-level testbench alone catches 27 and 18 (90% in both draws).

Not measured
------------

The check counts lines and branches, not conditions, toggles or state
transitions, so a covered ``if`` says nothing about which terms of its
condition were seen. Instances count as one, so a line of the fitter that
one lane reaches counts for all six. One behaviour counts as
covered although no run at the ports shows it: the words of a frame cut by a
reset, which no bench compares.
