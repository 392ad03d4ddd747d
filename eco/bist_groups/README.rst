Memory BIST in groups
=====================

Release 1.0 runs its memory BIST on all 23 SRAMs at once. On the layout of sign-off run 3 that run draws 138.67 mW against the power virus's 80.47 mW, and at 1.25 times its power 289 clock-tree cells at the west edge see 1.764% of IR drop against the 1.5% target (the Power virus run record in runs/). Release 1.1 tests the SRAMs in five groups, one after another, so that BIST mode draws no more than the virus. Every macro still gets March C- twice on every word, first with all-zero data and then with the checkerboard. The ports, functional mode and shift mode do not change. The test takes five times as long, and in the top testbench's BIST run ``mbist_done`` is now high from count 51,210 instead of 10,250. The groups' cycle windows are given in the Truss-LSE interface specification (Memory BIST).

Groups
------

The groups are tested in the order of the table. Bank ``b`` is in group ``b mod 4``, so each of groups 0 to 3 takes one bank from every pin channel. Group 4 holds no bank.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Estimated BIST power (mW)
   * - 0
     - banks 0, 4, 8 and 12
     - 75.0
   * - 1
     - banks 1, 5, 9 and 13
     - 75.0
   * - 2
     - banks 2, 6, 10 and 14
     - 75.0
   * - 3
     - banks 3, 7, 11 and 15
     - 75.0
   * - 4
     - anchor queue (both ports) and the six line buffers (``g_raw[0]`` to ``g_raw[3]``, ``g_smooth[0]`` and ``g_smooth[1]``)
     - 72.4

We first used four groups, with the anchor queue beside banks 0, 4, 8 and 12 and two line buffers beside each of the other bank groups. On the ECO layout sign-off's power gave the virus 81.83 mW and that first group 78.59 mW, 21.13 mW of it in the SRAMs, and the other three groups were about 0.13 mW higher. The worst group was then only about 3.8% under the virus, so the queue and the line buffers moved to a group of their own. The estimates in the table take the non-SRAM part of a group as the 57.5 mW of that measurement and add the SRAM power of the group's macros (17.5 mW for four banks, 3.6 mW for the queue and 11.3 mW for the six line buffers). The bank groups then come out about 8% under the virus. These figures stay estimates until sign-off's power has run on each group's window of the five-group layout.

Note that a line buffer is enabled only in the lower half of the 512 addresses, while its write and read enables, address and data run through all of them with the queue's. Its ``A_BIST_MEN`` is therefore high from count 40,965 to 50,948 in the top testbench's count, against 40,965 to 51,204 for the queue.

RTL patch
---------

``rtl.patch`` changes four RTL files. ``mbist_controller`` gets a group register and, for each group, its own enable, address and data registers, which hold still while another group is tested, so that an idle macro's BIST inputs do not toggle. The last reads of a group are still on their way to the compare when the next group starts, so each read carries its group through the read pipeline and the compare mask comes from that tag. ``band_buffer`` and ``front_end`` take one set of BIST inputs per macro and ``truss_lse`` wires them, while ``anchor_fifo`` keeps its ports. ``test.patch`` holds the testbench changes that the longer test needs.

Every 1.0 register keeps its name, because the layout ECO pairs the 1.0 database with the new netlist register by register. The controller's registers differ from 1.0 as follows, with the names that synthesis gives them (``g`` is the group and ``k`` the bit).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Change
   * - ``access_all``, ``access_write``, ``access_address[k]``
     - 11
     - removed
   * - ``group[k]``
     - 3
     - group under test
   * - ``access_group[k]``
     - 3
     - group of the access on the macro pins
   * - ``read_group_wait[k]``, ``read_group_late[k]``, ``read_group_check[k]``
     - 9
     - group tag of a read on its way to the compare
   * - ``mismatch_group[k]``
     - 3
     - group of the reads in the mismatch registers
   * - ``group_men[g]``
     - 5
     - memory enable (the banks of groups 0 to 3, the queue for group 4)
   * - ``group_lb_men[4]``
     - 1
     - line buffers' memory enable, low in the upper half of the addresses
   * - ``group_wen[g]``, ``group_ren[g]``
     - 10
     - write and read enables
   * - ``group_address[g][k]``
     - 45
     - address
   * - ``group_data_even[g]``, ``group_data_odd[g]``
     - 10
     - data levels of the even and odd bits

Only group 4 has line buffers, so ``group_lb_men`` exists for group 4 alone, and no group register goes unused. The controller goes from 842 registers in 1.0 to 920, and the patched copy synthesizes to 107,741 cells against 107,417 for 1.0.

Build
-----

``make eco-copy`` copies rtl/, tb/, tests/ and design.json to build/eco/bist_groups/ and applies ``rtl.patch`` and then ``test.patch``, when it is there, with ``patch -p1``. A rejected hunk stops the build. In the copy's design.json the RTL, bench and data paths point into the copy, so sign-off and synthesis read the patched sources when they run from the repository root. A content stamp redoes the copy only when the sources or a patch change. ``make eco-synth`` synthesizes the copy into build/eco/bist_groups/synth/ with the same rule and script as the frozen design. The files in rtl/, tb/ and tests/ are never patched in place, so make still rebuilds the 1.0 database.
