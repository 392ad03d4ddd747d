# Written by flow/truss_lse/spares_final.tcl, the spare cell stage: the spare flops, each a new
# sink of the clk_core leaf named beside it. make spare-frozen copies it from the build.
[frozen]
except = [
    # a spare flop on the gated leaf clkbuf_leaf_2__000807_, 11.3 um away
    "spare_0_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_0__000807_, 35.9 um away
    "spare_0_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_6__000814_, 11.5 um away
    "spare_1_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_27__000807_, 25.8 um away
    "spare_1_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_28__000807_, 21.3 um away
    "spare_2_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_2__000814_, 33.1 um away
    "spare_2_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_36__000793_, 26.3 um away
    "spare_3_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_30__000787_, 53.7 um away
    "spare_3_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_2__000796_, 9.6 um away
    "spare_4_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_2__000790_, 11.0 um away
    "spare_4_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_37__000807_, 16.6 um away
    "spare_5_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_8__000787_, 26.9 um away
    "spare_5_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_45__000807_, 32.5 um away
    "spare_6_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_46__000807_, 22.4 um away
    "spare_6_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_24__000807_, 10.4 um away
    "spare_7_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_21__000787_, 18.5 um away
    "spare_7_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_35__000787_, 11.5 um away
    "spare_8_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_40__000793_, 25.6 um away
    "spare_8_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_5__000794_, 20.0 um away
    "spare_9_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_3__000794_, 20.9 um away
    "spare_9_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_4__000804_, 19.9 um away
    "spare_10_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_3__000817_, 16.7 um away
    "spare_10_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_46__000796_, 24.2 um away
    "spare_11_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_19__000790_, 39.9 um away
    "spare_11_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_28__000804_, 19.4 um away
    "spare_12_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_16__000796_, 18.5 um away
    "spare_12_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_15__000790_, 22.3 um away
    "spare_13_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_25__000804_, 22.0 um away
    "spare_13_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_32__000790_, 10.0 um away
    "spare_14_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_68__000807_, 18.2 um away
    "spare_14_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_43__000787_, 12.5 um away
    "spare_15_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_67__000807_, 9.6 um away
    "spare_15_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_11__000788_, 22.9 um away
    "spare_16_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_5__000813_, 19.9 um away
    "spare_16_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_11__000794_, 11.0 um away
    "spare_17_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_10__000809_, 15.2 um away
    "spare_17_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_42__000790_, 12.5 um away
    "spare_18_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_30__000796_, 20.8 um away
    "spare_18_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_40__000790_, 25.4 um away
    "spare_19_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_40__000790_, 14.9 um away
    "spare_19_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_36__000790_, 22.6 um away
    "spare_20_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_41__000796_, 19.1 um away
    "spare_20_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_606_clk_core_trunk031165, 25.9 um away
    "spare_21_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_63__000793_, 23.4 um away
    "spare_21_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_20__000788_, 13.9 um away
    "spare_22_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_22__000794_, 15.2 um away
    "spare_22_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_55__000790_, 11.4 um away
    "spare_23_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_61__000796_, 29.4 um away
    "spare_23_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_121_clk_core_trunk031165, 9.6 um away
    "spare_24_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_120_clk_core_trunk031165, 25.4 um away
    "spare_24_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_51_clk_core_trunk031165, 22.0 um away
    "spare_25_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_52_clk_core_trunk031165, 24.8 um away
    "spare_25_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_668_clk_core_trunk031165, 16.1 um away
    "spare_26_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_663_clk_core_trunk031165, 9.6 um away
    "spare_26_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_727_clk_core_trunk031165, 12.8 um away
    "spare_27_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_726_clk_core_trunk031165, 13.3 um away
    "spare_27_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_44__000809_, 20.2 um away
    "spare_28_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_891_clk_core_trunk031165, 16.7 um away
    "spare_28_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_54__000788_, 24.9 um away
    "spare_29_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_48__000794_, 30.2 um away
    "spare_29_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_295_clk_core_trunk031165, 16.6 um away
    "spare_30_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_294_clk_core_trunk031165, 13.0 um away
    "spare_30_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_336_clk_core_trunk031165, 11.8 um away
    "spare_31_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_335_clk_core_trunk031165, 24.2 um away
    "spare_31_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_228_clk_core_trunk031165, 16.2 um away
    "spare_32_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_225_clk_core_trunk031165, 36.5 um away
    "spare_32_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_247_clk_core_trunk031165, 32.6 um away
    "spare_33_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_224_clk_core_trunk031165, 33.7 um away
    "spare_33_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_678_clk_core_trunk031165, 13.9 um away
    "spare_34_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_679_clk_core_trunk031165, 23.7 um away
    "spare_34_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_686_clk_core_trunk031165, 8.5 um away
    "spare_35_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_685_clk_core_trunk031165, 16.7 um away
    "spare_35_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_784_clk_core_trunk031165, 9.6 um away
    "spare_36_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_796_clk_core_trunk031165, 25.4 um away
    "spare_36_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_772_clk_core_trunk031165, 13.3 um away
    "spare_37_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_770_clk_core_trunk031165, 9.6 um away
    "spare_37_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_769_clk_core_trunk031165, 9.6 um away
    "spare_38_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_773_clk_core_trunk031165, 21.0 um away
    "spare_38_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1028_clk_core_trunk031165, 11.9 um away
    "spare_39_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1045_clk_core_trunk031165, 4.7 um away
    "spare_39_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1061_clk_core_trunk031165, 28.6 um away
    "spare_40_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1059_clk_core_trunk031165, 17.2 um away
    "spare_40_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_895_clk_core_trunk031165, 29.9 um away
    "spare_41_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1067_clk_core_trunk031165, 35.0 um away
    "spare_41_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_52__000809_, 22.9 um away
    "spare_42_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_900_clk_core_trunk031165, 44.6 um away
    "spare_42_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_63__000809_, 32.3 um away
    "spare_43_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_57__000794_, 42.5 um away
    "spare_43_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_911_clk_core_trunk031165, 41.0 um away
    "spare_44_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_912_clk_core_trunk031165, 36.8 um away
    "spare_44_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_1__000786_, 25.5 um away
    "spare_45_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_358_clk_core_trunk031165, 22.9 um away
    "spare_45_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_188_clk_core_trunk031165, 21.5 um away
    "spare_46_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_195_clk_core_trunk031165, 20.5 um away
    "spare_46_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_186_clk_core_trunk031165, 30.1 um away
    "spare_47_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_184_clk_core_trunk031165, 29.6 um away
    "spare_47_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_758_clk_core_trunk031165, 11.9 um away
    "spare_48_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_759_clk_core_trunk031165, 22.0 um away
    "spare_48_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_765_clk_core_trunk031165, 8.0 um away
    "spare_49_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_767_clk_core_trunk031165, 39.4 um away
    "spare_49_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_763_clk_core_trunk031165, 22.9 um away
    "spare_50_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_753_clk_core_trunk031165, 52.4 um away
    "spare_50_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1108_clk_core_trunk031165, 16.7 um away
    "spare_51_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1119_clk_core_trunk031165, 20.5 um away
    "spare_51_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_807_clk_core_trunk031165, 57.3 um away
    "spare_52_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1118_clk_core_trunk031165, 29.8 um away
    "spare_52_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1037_clk_core_trunk031165, 25.7 um away
    "spare_53_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_2__000810_, 26.1 um away
    "spare_53_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1031_clk_core_trunk031165, 46.6 um away
    "spare_54_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1029_clk_core_trunk031165, 33.5 um away
    "spare_54_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_914_clk_core_trunk031165, 24.6 um away
    "spare_55_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_7__000799_, 36.1 um away
    "spare_55_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_22__000792_, 9.6 um away
    "spare_56_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_33__000792_, 22.5 um away
    "spare_56_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_24__000792_, 14.4 um away
    "spare_57_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_450_clk_core_trunk031165, 25.6 um away
    "spare_57_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_452_clk_core_trunk031165, 19.0 um away
    "spare_58_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_22__000786_, 19.5 um away
    "spare_58_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_447_clk_core_trunk031165, 11.5 um away
    "spare_59_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_455_clk_core_trunk031165, 5.2 um away
    "spare_59_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_457_clk_core_trunk031165, 9.6 um away
    "spare_60_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_458_clk_core_trunk031165, 28.0 um away
    "spare_60_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1075_clk_core_trunk031165, 21.8 um away
    "spare_61_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1074_clk_core_trunk031165, 40.9 um away
    "spare_61_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1081_clk_core_trunk031165, 34.3 um away
    "spare_62_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1083_clk_core_trunk031165, 31.7 um away
    "spare_62_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1090_clk_core_trunk031165, 11.0 um away
    "spare_63_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1086_clk_core_trunk031165, 43.9 um away
    "spare_63_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1099_clk_core_trunk031165, 40.1 um away
    "spare_64_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1096_clk_core_trunk031165, 22.4 um away
    "spare_64_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1106_clk_core_trunk031165, 12.3 um away
    "spare_65_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1136_clk_core_trunk031165, 11.5 um away
    "spare_65_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1139_clk_core_trunk031165, 56.5 um away
    "spare_66_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1140_clk_core_trunk031165, 59.6 um away
    "spare_66_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_8__000799_, 25.0 um away
    "spare_67_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_8__000799_, 18.3 um away
    "spare_67_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_27__000786_, 25.4 um away
    "spare_68_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_27__000786_, 29.6 um away
    "spare_68_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_44__000786_, 14.3 um away
    "spare_69_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_49__000792_, 20.6 um away
    "spare_69_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_510_clk_core_trunk031165, 19.4 um away
    "spare_70_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_30__000805_, 23.3 um away
    "spare_70_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_511_clk_core_trunk031165, 13.8 um away
    "spare_71_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_3__000815_, 15.8 um away
    "spare_71_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_512_clk_core_trunk031165, 17.6 um away
    "spare_72_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_506_clk_core_trunk031165, 14.7 um away
    "spare_72_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_519_clk_core_trunk031165, 17.2 um away
    "spare_73_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_520_clk_core_trunk031165, 22.7 um away
    "spare_73_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_435_clk_core_trunk031165, 22.0 um away
    "spare_74_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_548_clk_core_trunk031165, 39.7 um away
    "spare_74_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_431_clk_core_trunk031165, 19.1 um away
    "spare_75_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_430_clk_core_trunk031165, 22.3 um away
    "spare_75_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1079_clk_core_trunk031165, 21.8 um away
    "spare_76_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1076_clk_core_trunk031165, 41.5 um away
    "spare_76_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_416_clk_core_trunk031165, 9.6 um away
    "spare_77_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_419_clk_core_trunk031165, 19.1 um away
    "spare_77_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_4__000798_, 45.0 um away
    "spare_78_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_3__000798_, 9.5 um away
    "spare_78_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1216_clk_core_trunk031165, 24.7 um away
    "spare_79_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1219_clk_core_trunk031165, 10.6 um away
    "spare_79_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1195_clk_core_trunk031165, 24.8 um away
    "spare_80_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1144_clk_core_trunk031165, 8.5 um away
    "spare_80_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1339_clk_core_trunk031165, 18.5 um away
    "spare_81_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1340_clk_core_trunk031165, 24.7 um away
    "spare_81_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_62__000792_, 18.5 um away
    "spare_82_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_7__000815_, 20.7 um away
    "spare_82_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_11__000815_, 10.3 um away
    "spare_83_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_11__000815_, 8.8 um away
    "spare_83_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_46__000791_, 7.1 um away
    "spare_84_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_55__000792_, 22.9 um away
    "spare_84_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_2__000795_, 18.5 um away
    "spare_85_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_4__000791_, 20.9 um away
    "spare_85_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_533_clk_core_trunk031165, 11.5 um away
    "spare_86_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_536_clk_core_trunk031165, 35.2 um away
    "spare_86_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_559_clk_core_trunk031165, 9.5 um away
    "spare_87_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_560_clk_core_trunk031165, 21.9 um away
    "spare_87_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1360_clk_core_trunk031165, 44.2 um away
    "spare_88_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_403_clk_core_trunk031165, 8.0 um away
    "spare_88_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1362_clk_core_trunk031165, 46.8 um away
    "spare_89_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1361_clk_core_trunk031165, 44.0 um away
    "spare_89_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1233_clk_core_trunk031165, 13.3 um away
    "spare_90_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1217_clk_core_trunk031165, 17.0 um away
    "spare_90_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1422_clk_core_trunk031165, 4.7 um away
    "spare_91_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1421_clk_core_trunk031165, 34.1 um away
    "spare_91_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_61__000786_, 22.0 um away
    "spare_92_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_59__000792_, 23.5 um away
    "spare_92_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_37__000806_, 29.8 um away
    "spare_93_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_58__000797_, 42.4 um away
    "spare_93_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_47__000806_, 15.2 um away
    "spare_94_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_42__000806_, 26.6 um away
    "spare_94_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_9__000797_, 28.2 um away
    "spare_95_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_47__000791_, 38.3 um away
    "spare_95_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_10__000791_, 18.5 um away
    "spare_96_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_35__000797_, 28.9 um away
    "spare_96_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_8__000812_, 17.2 um away
    "spare_97_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_59__000806_, 34.4 um away
    "spare_97_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_59__000806_, 17.8 um away
    "spare_98_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_9__000812_, 30.4 um away
    "spare_98_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_23__000797_, 11.4 um away
    "spare_99_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_3__000789_, 22.5 um away
    "spare_99_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_4__000795_, 33.0 um away
    "spare_100_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_21__000797_, 40.0 um away
    "spare_100_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_57__000806_, 40.0 um away
    "spare_101_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_57__000806_, 43.7 um away
    "spare_101_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_54__000808_, 17.8 um away
    "spare_102_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_57__000795_, 11.5 um away
    "spare_102_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_37__000808_, 10.3 um away
    "spare_103_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_39__000808_, 10.0 um away
    "spare_103_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_18__000795_, 4.7 um away
    "spare_104_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_13__000789_, 17.0 um away
    "spare_104_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_26__000795_, 19.6 um away
    "spare_105_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_24__000789_, 19.1 um away
    "spare_105_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_50__000799_, 9.6 um away
    "spare_106_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_51__000799_, 39.5 um away
    "spare_106_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_51__000808_, 10.4 um away
    "spare_107_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_62__000795_, 32.2 um away
    "spare_107_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_47__000808_, 10.2 um away
    "spare_108_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_47__000808_, 20.6 um away
    "spare_108_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_51__000811_, 15.1 um away
    "spare_109_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_68__000811_, 13.4 um away
    "spare_109_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_701_clk_core_trunk031165, 46.6 um away
    "spare_110_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_700_clk_core_trunk031165, 44.7 um away
    "spare_110_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_102__000811_, 20.5 um away
    "spare_111_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_39__000793_, 26.0 um away
    "spare_111_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_719_clk_core_trunk031165, 18.7 um away
    "spare_112_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_717_clk_core_trunk031165, 9.6 um away
    "spare_112_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_231__000811_, 19.4 um away
    "spare_113_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1271_clk_core_trunk031165, 18.2 um away
    "spare_113_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1250_clk_core_trunk031165, 42.1 um away
    "spare_114_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1247_clk_core_trunk031165, 15.7 um away
    "spare_114_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_190__000811_, 6.9 um away
    "spare_115_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1413_clk_core_trunk031165, 10.6 um away
    "spare_115_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1284_clk_core_trunk031165, 4.7 um away
    "spare_116_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_29__000795_, 57.1 um away
    "spare_116_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_844_clk_core_trunk031165, 45.5 um away
    "spare_117_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_884_clk_core_trunk031165, 26.6 um away
    "spare_117_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_11__000801_, 24.3 um away
    "spare_118_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_11__000801_, 28.1 um away
    "spare_118_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_62__000811_, 13.9 um away
    "spare_119_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_2__000803_, 32.3 um away
    "spare_119_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_33__000799_, 11.6 um away
    "spare_120_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_33__000799_, 11.6 um away
    "spare_120_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_884_clk_core_trunk031165, 58.1 um away
    "spare_121_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_37__000793_, 9.5 um away
    "spare_121_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1095_clk_core_trunk031165, 59.0 um away
    "spare_122_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_394_clk_core_trunk031165, 29.8 um away
    "spare_122_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_406_clk_core_trunk031165, 35.1 um away
    "spare_123_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_404_clk_core_trunk031165, 27.2 um away
    "spare_123_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_13__000794_, 26.4 um away
    "spare_124_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_13__000788_, 18.7 um away
    "spare_124_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_417_clk_core_trunk031165, 27.1 um away
    "spare_125_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_421_clk_core_trunk031165, 10.6 um away
    "spare_125_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1005_clk_core_trunk031165, 18.0 um away
    "spare_126_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1007_clk_core_trunk031165, 32.0 um away
    "spare_126_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_40__000788_, 15.6 um away
    "spare_127_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_41__000794_, 26.4 um away
    "spare_127_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_16__000799_, 10.0 um away
    "spare_128_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1448_clk_core_trunk031165, 16.6 um away
    "spare_128_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_493_clk_core_trunk031165, 26.2 um away
    "spare_129_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_501_clk_core_trunk031165, 17.7 um away
    "spare_129_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_483_clk_core_trunk031165, 51.1 um away
    "spare_130_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_484_clk_core_trunk031165, 15.8 um away
    "spare_130_sdfrbpq_2",
    # a spare flop on the gated leaf clkbuf_leaf_48__000787_, 20.4 um away
    "spare_131_sdfrbpq_1",
    # a spare flop on the gated leaf clkbuf_leaf_56__000793_, 30.2 um away
    "spare_131_sdfrbpq_2",
    # a spare flop on the free leaf clkbuf_leaf_1258_clk_core_trunk031165, 12.0 um away
    "spare_132_sdfrbpq_1",
    # a spare flop on the free leaf clkbuf_leaf_1252_clk_core_trunk031165, 17.7 um away
    "spare_132_sdfrbpq_2",
]
