Mutant check on the RTL as its reader sees it
=============================================

The mutant check reads the RTL with Yosys, writes a flattened netlist and runs the testbench on it in Verilator. Its first run, at commit 76ecd6c, failed before any mutant was drawn: with no mutant on, every run but mbist lost all its segment words (dense: 480 pixels walked against the model's 6,027), while the same testbench passed on the RTL.

::

    error run: with no mutant on, run test=dense of truss_lse_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL dense at 329452.206 ns: frame 0 trailer 80000000a23001e0 came with 167 of its 167 segment words missing

We swapped the reader's version of one module at a time into the RTL build. The band writer alone gave the same symptom, and the front end a different one. Both write a field at a place computed from a register (``store_data[9 * bank +: 9] <= held_data``). The reader turns such a write into a shift written as a part-select that starts below bit 0, and Verilator evaluates that select wrongly: a three-line case shifted ``9'h155`` by -9 to ``002``, where the standard result is ``155`` moved up by nine bits. So every band entry outside bank 0 was stored as zero. The five writes of this kind (three in the band writer, two in the front end) now loop over the fixed places with a compare and a constant slice, with the same behaviour (commit 872d566).

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench on the reader's netlist
     - Mutants caught, all
     - Mutants caught, control
   * - 76ecd6c
     - 1 of 11 runs pass
     - not drawn
     - not drawn
   * - 872d566
     - 11 of 11 pass
     - 26 of 30 (bar 85%)
     - 18 of 20, one more proved equal (bar 70%)

Six mutants survive and need better tests: the BIST controller's read-check flag stuck at 0 (``mbist_controller.sv`` line 295), one bit of the anchor queue count in the empty test (``walk_engine.sv`` line 122), one bit of a fitter's parked sum (``line_fitter.sv`` line 334), a fitter's event position without reset (``line_fitter.sv`` line 54), the front end's smoothed-read flag inverted (``front_end.sv`` line 398) and bank 11's read enable (``band_buffer.sv`` line 116). They are listed in signoff/pending.
