# Written by flow/truss_lse/shift_hold.tcl, the shift hold ECO stage: the 1.1 cells that the
# ECO replaces. make shift-frozen copies it from the build.
[frozen]
except = [
    # eco_shift_1 replaces sg13g2_nand2_1 _192840_, the last gate of _096293_ into u_band.g_bank[0].u_bank.u_ram/A_MEN; scan_en from net493
    "_192840_",
    # eco_shift_3, a nor2b in front of u_band.g_bank[0].u_bank.u_ram/A_BIST_MEN, whose enable net net50877 also feeds other logic; scan_en from net493
    # eco_shift_6 replaces sg13g2_nand2b_1 remap30689, the last gate of _095365_ into u_band.g_bank[10].u_bank.u_ram/A_MEN; scan_en from net1085
    "remap30689",
    # eco_shift_7 replaces sg13g2_buf_1 load_slew58358, the last gate of net50899 into u_band.g_bank[10].u_bank.u_ram/A_BIST_MEN; scan_en from net1065
    "load_slew58358",
    # eco_shift_9, a nor2b in front of u_band.g_bank[11].u_bank.u_ram/A_MEN, whose enable net _094619_ also feeds other logic; scan_en from net1000
    # eco_shift_11, a nor2b in front of u_band.g_bank[11].u_bank.u_ram/A_BIST_MEN, whose enable net net50916 also feeds other logic; scan_en from net1000
    # eco_shift_12 replaces sg13g2_nand2_1 _191087_, the last gate of _094540_ into u_band.g_bank[12].u_bank.u_ram/A_MEN; scan_en from net1020
    "_191087_",
    # eco_shift_13 replaces sg13g2_buf_1 load_slew58331, the last gate of net50872 into u_band.g_bank[12].u_bank.u_ram/A_BIST_MEN; scan_en from net35564
    "load_slew58331",
    # eco_shift_14 replaces sg13g2_nand2_2 remap47100, the last gate of _092318_ into u_band.g_bank[13].u_bank.u_ram/A_MEN; scan_en from net1029
    "remap47100",
    # eco_shift_15 replaces sg13g2_buf_2 load_slew58351, the last gate of net50892 into u_band.g_bank[13].u_bank.u_ram/A_BIST_MEN; scan_en from net1431
    "load_slew58351",
    # eco_shift_16 replaces sg13g2_buf_1 rebuffer49106, the last gate of net43835 into u_band.g_bank[14].u_bank.u_ram/A_MEN; scan_en from net1443
    "rebuffer49106",
    # eco_shift_17 replaces sg13g2_buf_2 load_slew58360, the last gate of net50901 into u_band.g_bank[14].u_bank.u_ram/A_BIST_MEN; scan_en from net1443
    "load_slew58360",
    # eco_shift_18 replaces sg13g2_nand2_1 _191786_, the last gate of _095239_ into u_band.g_bank[15].u_bank.u_ram/A_MEN; scan_en from net1032
    "_191786_",
    # eco_shift_19 replaces sg13g2_buf_2 load_slew58377, the last gate of net50918 into u_band.g_bank[15].u_bank.u_ram/A_BIST_MEN; scan_en from net1038
    "load_slew58377",
    # eco_shift_20 replaces sg13g2_nand2_2 _190880_, the last gate of _094333_ into u_band.g_bank[1].u_bank.u_ram/A_MEN; scan_en from net31932
    "_190880_",
    # eco_shift_22, a nor2b in front of u_band.g_bank[1].u_bank.u_ram/A_BIST_MEN, whose enable net net50888 also feeds other logic; scan_en from net31932
    # eco_shift_23 replaces sg13g2_nand2_1 _191771_, the last gate of _095224_ into u_band.g_bank[2].u_bank.u_ram/A_MEN; scan_en from net493
    "_191771_",
    # eco_shift_25, a nor2b in front of u_band.g_bank[2].u_bank.u_ram/A_BIST_MEN, whose enable net net50906 also feeds other logic; scan_en from net493
    # eco_shift_26 replaces sg13g2_nand2_1 _193186_, the last gate of _096639_ into u_band.g_bank[3].u_bank.u_ram/A_MEN; scan_en from net31932
    "_193186_",
    # eco_shift_28, a nor2b in front of u_band.g_bank[3].u_bank.u_ram/A_BIST_MEN, whose enable net net50913 also feeds other logic; scan_en from net31887
    # eco_shift_29 replaces sg13g2_nand2_1 _191150_, the last gate of _094603_ into u_band.g_bank[4].u_bank.u_ram/A_MEN; scan_en from net2060
    "_191150_",
    # eco_shift_30 replaces sg13g2_buf_1 load_slew58339, the last gate of net50880 into u_band.g_bank[4].u_bank.u_ram/A_BIST_MEN; scan_en from net31831
    "load_slew58339",
    # eco_shift_31 replaces sg13g2_nand2_1 _191083_, the last gate of _094536_ into u_band.g_bank[5].u_bank.u_ram/A_MEN; scan_en from net2127
    "_191083_",
    # eco_shift_32 replaces sg13g2_buf_2 load_slew58349, the last gate of net50890 into u_band.g_bank[5].u_bank.u_ram/A_BIST_MEN; scan_en from net2094
    "load_slew58349",
    # eco_shift_33 replaces sg13g2_buf_2 rebuffer34596, the last gate of net33437 into u_band.g_bank[6].u_bank.u_ram/A_MEN; scan_en from net2118
    "rebuffer34596",
    # eco_shift_34 replaces sg13g2_buf_2 load_slew58367, the last gate of net50908 into u_band.g_bank[6].u_bank.u_ram/A_BIST_MEN; scan_en from net2070
    "load_slew58367",
    # eco_shift_37 replaces sg13g2_or2_1 _188837_, the last gate of _092290_ into u_band.g_bank[7].u_bank.u_ram/A_MEN; scan_en from net2080
    "_188837_",
    # eco_shift_38 replaces sg13g2_buf_1 load_slew58374, the last gate of net50915 into u_band.g_bank[7].u_bank.u_ram/A_BIST_MEN; scan_en from net2088
    "load_slew58374",
    # eco_shift_39 replaces sg13g2_buf_2 rebuffer23357, the last gate of net23357 into u_band.g_bank[8].u_bank.u_ram/A_MEN; scan_en from net1079
    "rebuffer23357",
    # eco_shift_41, a nor2b in front of u_band.g_bank[8].u_bank.u_ram/A_BIST_MEN, whose enable net net50870 also feeds other logic; scan_en from net1085
    # eco_shift_42 replaces sg13g2_nand2_1 remap46995, the last gate of net14965 into u_band.g_bank[9].u_bank.u_ram/A_MEN; scan_en from net1042
    "remap46995",
    # eco_shift_44, a nor2b in front of u_band.g_bank[9].u_bank.u_ram/A_BIST_MEN, whose enable net net50885 also feeds other logic; scan_en from net1000
    # eco_shift_47 replaces sg13g2_or2_1 _098365_, the last gate of _001818_ into u_front.g_raw[0].u_lb.u_ram/A_MEN; scan_en from net538
    "_098365_",
    # eco_shift_48 replaces sg13g2_buf_4 load_slew58328, the last gate of net50869 into u_front.g_raw[0].u_lb.u_ram/A_BIST_MEN, u_front.g_raw[1].u_lb.u_ram/A_BIST_MEN; scan_en from net574
    "load_slew58328",
    # eco_shift_51 replaces sg13g2_or2_1 _098366_, the last gate of _001819_ into u_front.g_raw[1].u_lb.u_ram/A_MEN; scan_en from net565
    "_098366_",
    # eco_shift_54 replaces sg13g2_or2_1 _098367_, the last gate of _001820_ into u_front.g_raw[2].u_lb.u_ram/A_MEN; scan_en from net1210
    "_098367_",
    # eco_shift_56, a nor2b in front of u_front.g_raw[2].u_lb.u_ram/A_BIST_MEN, whose enable net net50866 also feeds other logic; scan_en from net1210
    # eco_shift_59 replaces sg13g2_or2_1 _116019_, the last gate of _019472_ into u_front.g_raw[3].u_lb.u_ram/A_MEN; scan_en from net759
    "_116019_",
    # eco_shift_60 replaces sg13g2_buf_1 hold58740, the last gate of net51224 into u_front.g_raw[3].u_lb.u_ram/A_BIST_MEN; scan_en from net47144
    "hold58740",
    # eco_shift_63 replaces sg13g2_or2_1 _097735_, the last gate of _001188_ into u_front.g_smooth[0].u_lb.u_ram/A_MEN; scan_en from net901
    "_097735_",
    # eco_shift_65, a nor2b in front of u_front.g_smooth[0].u_lb.u_ram/A_BIST_MEN, whose enable net net50863 also feeds other logic; scan_en from net901
    # eco_shift_68 replaces sg13g2_or2_1 _097734_, the last gate of _001187_ into u_front.g_smooth[1].u_lb.u_ram/A_MEN; scan_en from net950
    "_097734_",
    # eco_shift_69 replaces sg13g2_buf_4 load_slew58324, the last gate of net50865 into u_front.g_smooth[1].u_lb.u_ram/A_BIST_MEN; scan_en from net901
    "load_slew58324",
    # eco_shift_71, a nor2b in front of u_walk.u_anchor_fifo.u_ram.u_ram/A_MEN, whose enable net _020696_ also feeds other logic; scan_en from net31716
    # eco_shift_72 replaces sg13g2_buf_2 load_slew58379, the last gate of net50920 into u_walk.u_anchor_fifo.u_ram.u_ram/A_BIST_MEN, u_walk.u_anchor_fifo.u_ram.u_ram/B_BIST_MEN; scan_en from net31712
    "load_slew58379",
    # eco_shift_74, a nor2b in front of u_walk.u_anchor_fifo.u_ram.u_ram/B_MEN, whose enable net net24304 also feeds other logic; scan_en from net461
]
