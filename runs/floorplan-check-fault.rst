Floorplan check on a turned bank
================================

The floorplan check (``scripts/check_floorplan.py``) was run on a copy of the placed DEF of the first placement in which one bank, ``u_band.g_bank[5].u_bank.u_ram``, was turned from MX to R90 (DEF orientation W) by editing its line in COMPONENTS. Nothing else was changed.

::

    $ python3 scripts/check_floorplan.py build/flow/faults/rotated_bank.def
    die 2824.3 x 1893.8 um, core 2804.2 x 1871.1 um
    utilization 0.632 of the core, cells and SRAMs
    FAIL u_band.g_bank\[5\].u_bank.u_ram has orientation W; only R0 (N) and MX (FS) are allowed
    FAIL u_band.g_bank\[5\].u_bank.u_ram should be R0 in its row pair
    check_floorplan: FAIL (2 failures)

The check exits with 1. On the unchanged DEF it passes with 0 failures and exits with 0. The outline in this run differs by a few microns from the one in the first placement record, because the RTL under edit was synthesized again in between.

The edited DEF only tests the orientation rules. Since the bank's outline was not turned with it, the overlap and channel checks saw the old footprint, and the other rules (keep-outs, pin edges, layers, taps and chains) were not exercised by a fault of their own.
