# Written by flow/truss_lse/bist_groups.tcl, the BIST groups ECO stage: the 1.0 cells and clock
# leaves that the ECO removes or changes. make eco-frozen copies it from the build.
[frozen]
except = [
    # registers that the patched RTL drops
    "u_mbist.access_address\\[0\\]$_DFF_PP0_",
    "u_mbist.access_address\\[1\\]$_DFF_PP0_",
    "u_mbist.access_address\\[2\\]$_DFF_PP0_",
    "u_mbist.access_address\\[3\\]$_DFF_PP0_",
    "u_mbist.access_address\\[4\\]$_DFF_PP0_",
    "u_mbist.access_address\\[5\\]$_DFF_PP0_",
    "u_mbist.access_address\\[6\\]$_DFF_PP0_",
    "u_mbist.access_address\\[7\\]$_DFF_PP0_",
    "u_mbist.access_address\\[8\\]$_DFF_PP0_",
    "u_mbist.access_all$_DFF_PP0_",
    "u_mbist.access_write$_DFF_PP0_",
    # logic and repeaters of the replaced cones, up to the macros' BIST pins, and of the dropped registers' data inputs
    "_101820_",
    "_102034_",
    "_102041_",
    "_102056_",
    "_102057_",
    "_102059_",
    "_102060_",
    "_102063_",
    "_102064_",
    "_102065_",
    "_102066_",
    "_102067_",
    "_102068_",
    "_102069_",
    "_102070_",
    "_102071_",
    "_102072_",
    "_102073_",
    "_102074_",
    "_102075_",
    "_102076_",
    "_102077_",
    "_102078_",
    "_102079_",
    "_102080_",
    "_102081_",
    "_102082_",
    "_102083_",
    "_102084_",
    "_102085_",
    "_102086_",
    "_102087_",
    "_102088_",
    "_102089_",
    "_102090_",
    "_102091_",
    "_102092_",
    "_102093_",
    "_102094_",
    "_102095_",
    "_102096_",
    "_102097_",
    "_102098_",
    "_102099_",
    "_102100_",
    "_102101_",
    "_102102_",
    "_102103_",
    "_102104_",
    "_102105_",
    "_102106_",
    "_102107_",
    "_102108_",
    "_102109_",
    "_102111_",
    "_102112_",
    "_102113_",
    "_102115_",
    "_102116_",
    "_102117_",
    "_102240_",
    "_102241_",
    "_102242_",
    "_102243_",
    "_102244_",
    "_102245_",
    "_102252_",
    "_102253_",
    "_102254_",
    "_102256_",
    "_102267_",
    "_102268_",
    "_102294_",
    "_102295_",
    "_102296_",
    "_106984_",
    "_106985_",
    "_106986_",
    "_106987_",
    "_106988_",
    "_115276_",
    "_115277_",
    "_115278_",
    "_115279_",
    "_115280_",
    "_115281_",
    "_115282_",
    "_115283_",
    "_115284_",
    "_115285_",
    "_115286_",
    "_115287_",
    "_115288_",
    "_115289_",
    "_115290_",
    "_115291_",
    "_115401_",
    "_115402_",
    "_115403_",
    "_115404_",
    "_115409_",
    "_115410_",
    "_115411_",
    "_115412_",
    "_115413_",
    "_115414_",
    "_115415_",
    "_133338_",
    "fanout54749",
    "hold32291",
    "hold32308",
    "hold32312",
    "hold32313",
    "hold32323",
    "hold37643",
    "hold37674",
    "hold37676",
    "hold37679",
    "hold37963",
    "hold56286",
    "hold56287",
    "hold56288",
    "hold56289",
    "hold56376",
    "hold56386",
    "hold56490",
    "hold56831",
    "hold56833",
    "hold56840",
    "hold56842",
    "hold56844",
    "hold56846",
    "hold56850",
    "hold56851",
    "hold56853",
    "hold57188",
    "hold57192",
    "hold57196",
    "hold57201",
    "hold57216",
    "hold57219",
    "hold57220",
    "hold57221",
    "hold57224",
    "hold57227",
    "hold57344",
    "hold57389",
    "hold57419",
    "hold57460",
    "hold57514",
    "load_slew26557",
    "load_slew26563",
    "load_slew26567",
    "load_slew26569",
    "load_slew26570",
    "load_slew26573",
    "load_slew26575",
    "load_slew26576",
    "load_slew26577",
    "load_slew26582",
    "load_slew26676",
    "load_slew26677",
    "load_slew26679",
    "load_slew26680",
    "load_slew26704",
    "load_slew26741",
    "load_slew26742",
    "load_slew26743",
    "load_slew26752",
    "load_slew26753",
    "load_slew26774",
    "load_slew26775",
    "load_slew26777",
    "load_slew26842",
    "load_slew26843",
    "load_slew26908",
    "load_slew26945",
    "load_slew26948",
    "load_slew27034",
    "load_slew27065",
    "load_slew27066",
    "load_slew27074",
    "load_slew27152",
    "load_slew27191",
    "load_slew32168",
    "load_slew32169",
    "load_slew32173",
    "load_slew32176",
    "load_slew32184",
    "load_slew32189",
    "load_slew32769",
    "load_slew32775",
    "load_slew38304",
    "load_slew38305",
    "load_slew38446",
    "rebuffer12174",
    "rebuffer15561",
    "rebuffer15562",
    "rebuffer15569",
    "rebuffer15571",
    "rebuffer15572",
    "rebuffer15576",
    "rebuffer15577",
    "rebuffer15580",
    "rebuffer15581",
    "rebuffer15582",
    "rebuffer15583",
    "rebuffer15584",
    "rebuffer15586",
    "rebuffer15587",
    "rebuffer15588",
    "rebuffer15589",
    "rebuffer15590",
    "rebuffer15592",
    "rebuffer15593",
    "rebuffer15595",
    "rebuffer15596",
    "rebuffer15598",
    "rebuffer15600",
    "rebuffer15601",
    "rebuffer15603",
    "rebuffer15604",
    "rebuffer15607",
    "rebuffer15611",
    "rebuffer15612",
    "rebuffer15615",
    "rebuffer15619",
    "rebuffer15620",
    "rebuffer15625",
    "rebuffer15626",
    "rebuffer15628",
    "rebuffer15630",
    "rebuffer15631",
    "rebuffer15632",
    "rebuffer15633",
    "rebuffer15634",
    "rebuffer15635",
    "rebuffer15642",
    "rebuffer15643",
    "rebuffer15644",
    "rebuffer15645",
    "rebuffer15646",
    "rebuffer15648",
    "rebuffer15649",
    "rebuffer15650",
    "rebuffer15659",
    "rebuffer15661",
    "rebuffer15663",
    "rebuffer15664",
    "rebuffer15672",
    "rebuffer15674",
    "rebuffer15684",
    "rebuffer15687",
    "rebuffer15693",
    "rebuffer15697",
    "rebuffer15698",
    "rebuffer15700",
    "rebuffer15702",
    "rebuffer15703",
    "rebuffer15710",
    "rebuffer15711",
    "rebuffer15713",
    "rebuffer15719",
    "rebuffer15723",
    "rebuffer15725",
    "rebuffer15727",
    "rebuffer15728",
    "rebuffer15731",
    "rebuffer15733",
    "rebuffer15736",
    "rebuffer15743",
    "rebuffer15744",
    "rebuffer15745",
    "rebuffer15746",
    "rebuffer15748",
    "rebuffer15754",
    "rebuffer15756",
    "rebuffer15758",
    "rebuffer15759",
    "rebuffer15760",
    "rebuffer15761",
    "rebuffer15763",
    "rebuffer15770",
    "rebuffer15772",
    "rebuffer15775",
    "rebuffer15776",
    "rebuffer15777",
    "rebuffer15779",
    "rebuffer15785",
    "rebuffer15791",
    "rebuffer15794",
    "rebuffer15795",
    "rebuffer15796",
    "rebuffer15797",
    "rebuffer15805",
    "rebuffer15806",
    "rebuffer17504",
    "rebuffer18528",
    "rebuffer18529",
    "rebuffer18531",
    "rebuffer20811",
    "rebuffer20813",
    "rebuffer20814",
    "rebuffer20817",
    "rebuffer21105",
    "rebuffer21108",
    "rebuffer21110",
    "rebuffer21120",
    "rebuffer21125",
    "rebuffer23426",
    "rebuffer23434",
    "rebuffer23435",
    "rebuffer23436",
    "rebuffer23437",
    "rebuffer23438",
    "rebuffer23439",
    "rebuffer23440",
    "rebuffer23441",
    "rebuffer23442",
    "rebuffer23443",
    "rebuffer23444",
    "rebuffer23445",
    "rebuffer23446",
    "rebuffer23448",
    "rebuffer23449",
    "rebuffer23450",
    "rebuffer23451",
    "rebuffer23452",
    "rebuffer23453",
    "rebuffer23454",
    "rebuffer23455",
    "rebuffer23456",
    "rebuffer23457",
    "rebuffer23458",
    "rebuffer23838",
    "rebuffer23839",
    "rebuffer23840",
    "rebuffer23842",
    "rebuffer23843",
    "rebuffer23845",
    "rebuffer23846",
    "rebuffer23847",
    "rebuffer23849",
    "rebuffer23850",
    "rebuffer23851",
    "rebuffer24539",
    "rebuffer24540",
    "rebuffer28215",
    "rebuffer28216",
    "rebuffer28218",
    "rebuffer28219",
    "rebuffer28220",
    "rebuffer28221",
    "rebuffer28222",
    "rebuffer28223",
    "rebuffer28224",
    "rebuffer28226",
    "rebuffer28689",
    "rebuffer28690",
    "rebuffer28691",
    "rebuffer28692",
    "rebuffer28693",
    "rebuffer28694",
    "rebuffer28695",
    "rebuffer28696",
    "rebuffer28697",
    "rebuffer28698",
    "rebuffer28699",
    "rebuffer28749",
    "rebuffer28750",
    "rebuffer28751",
    "rebuffer28752",
    "rebuffer28753",
    "rebuffer28754",
    "rebuffer28755",
    "rebuffer28756",
    "rebuffer28789",
    "rebuffer28790",
    "rebuffer28791",
    "rebuffer28792",
    "rebuffer29483",
    "rebuffer29484",
    "rebuffer30795",
    "rebuffer30796",
    "rebuffer30797",
    "rebuffer30928",
    "rebuffer30929",
    "rebuffer30958",
    "rebuffer30979",
    "rebuffer30980",
    "rebuffer30982",
    "rebuffer30983",
    "rebuffer30984",
    "rebuffer31373",
    "rebuffer31374",
    "rebuffer3283",
    "rebuffer3284",
    "rebuffer3285",
    "rebuffer3287",
    "rebuffer3288",
    "rebuffer3289",
    "rebuffer3290",
    "rebuffer3291",
    "rebuffer3292",
    "rebuffer3293",
    "rebuffer3294",
    "rebuffer3296",
    "rebuffer3298",
    "rebuffer3302",
    "rebuffer3303",
    "rebuffer3304",
    "rebuffer3305",
    "rebuffer3306",
    "rebuffer3308",
    "rebuffer3310",
    "rebuffer3311",
    "rebuffer3314",
    "rebuffer3315",
    "rebuffer3316",
    "rebuffer3317",
    "rebuffer3318",
    "rebuffer3319",
    "rebuffer3320",
    "rebuffer3322",
    "rebuffer3324",
    "rebuffer3330",
    "rebuffer3331",
    "rebuffer3332",
    "rebuffer3333",
    "rebuffer3334",
    "rebuffer3335",
    "rebuffer3336",
    "rebuffer3337",
    "rebuffer3339",
    "rebuffer3341",
    "rebuffer3342",
    "rebuffer3343",
    "rebuffer3346",
    "rebuffer3347",
    "rebuffer3348",
    "rebuffer3349",
    "rebuffer3350",
    "rebuffer3351",
    "rebuffer3353",
    "rebuffer3355",
    "rebuffer3356",
    "rebuffer3359",
    "rebuffer3361",
    "rebuffer3362",
    "rebuffer3363",
    "rebuffer33639",
    "rebuffer33640",
    "rebuffer33641",
    "rebuffer33642",
    "rebuffer33643",
    "rebuffer3366",
    "rebuffer3367",
    "rebuffer3368",
    "rebuffer3369",
    "rebuffer3371",
    "rebuffer33719",
    "rebuffer3372",
    "rebuffer33720",
    "rebuffer33721",
    "rebuffer33722",
    "rebuffer3373",
    "rebuffer3374",
    "rebuffer3375",
    "rebuffer3378",
    "rebuffer3380",
    "rebuffer3381",
    "rebuffer3382",
    "rebuffer3383",
    "rebuffer33839",
    "rebuffer3384",
    "rebuffer33840",
    "rebuffer33841",
    "rebuffer33842",
    "rebuffer33843",
    "rebuffer33849",
    "rebuffer3385",
    "rebuffer33850",
    "rebuffer33851",
    "rebuffer3387",
    "rebuffer3388",
    "rebuffer3389",
    "rebuffer3391",
    "rebuffer3392",
    "rebuffer3393",
    "rebuffer3394",
    "rebuffer3395",
    "rebuffer3396",
    "rebuffer33963",
    "rebuffer33969",
    "rebuffer33970",
    "rebuffer33971",
    "rebuffer33972",
    "rebuffer33973",
    "rebuffer33974",
    "rebuffer33975",
    "rebuffer33979",
    "rebuffer3400",
    "rebuffer3404",
    "rebuffer34052",
    "rebuffer34053",
    "rebuffer34056",
    "rebuffer34057",
    "rebuffer34058",
    "rebuffer34059",
    "rebuffer3406",
    "rebuffer34060",
    "rebuffer3410",
    "rebuffer3411",
    "rebuffer3414",
    "rebuffer3415",
    "rebuffer3417",
    "rebuffer3418",
    "rebuffer3419",
    "rebuffer3420",
    "rebuffer3423",
    "rebuffer3425",
    "rebuffer3426",
    "rebuffer3427",
    "rebuffer3428",
    "rebuffer3429",
    "rebuffer3432",
    "rebuffer3433",
    "rebuffer3434",
    "rebuffer3435",
    "rebuffer3436",
    "rebuffer3437",
    "rebuffer3438",
    "rebuffer3440",
    "rebuffer3441",
    "rebuffer3442",
    "rebuffer3444",
    "rebuffer3445",
    "rebuffer3447",
    "rebuffer3448",
    "rebuffer3452",
    "rebuffer3453",
    "rebuffer3454",
    "rebuffer3455",
    "rebuffer3456",
    "rebuffer3458",
    "rebuffer3460",
    "rebuffer3461",
    "rebuffer3462",
    "rebuffer3463",
    "rebuffer3464",
    "rebuffer3465",
    "rebuffer3467",
    "rebuffer3469",
    "rebuffer3470",
    "rebuffer3471",
    "rebuffer3472",
    "rebuffer3474",
    "rebuffer3477",
    "rebuffer3478",
    "rebuffer3480",
    "rebuffer3481",
    "rebuffer3482",
    "rebuffer3484",
    "rebuffer3485",
    "rebuffer3489",
    "rebuffer3490",
    "rebuffer3491",
    "rebuffer3495",
    "rebuffer3496",
    "rebuffer3497",
    "rebuffer3499",
    "rebuffer3500",
    "rebuffer3502",
    "rebuffer3503",
    "rebuffer3504",
    "rebuffer3505",
    "rebuffer3506",
    "rebuffer3507",
    "rebuffer3508",
    "rebuffer3510",
    "rebuffer3511",
    "rebuffer3512",
    "rebuffer3513",
    "rebuffer3514",
    "rebuffer3516",
    "rebuffer3517",
    "rebuffer3518",
    "rebuffer3519",
    "rebuffer3520",
    "rebuffer3530",
    "rebuffer3531",
    "rebuffer3532",
    "rebuffer3533",
    "rebuffer3534",
    "rebuffer3536",
    "rebuffer3537",
    "rebuffer3538",
    "rebuffer3539",
    "rebuffer3542",
    "rebuffer3543",
    "rebuffer3548",
    "rebuffer3551",
    "rebuffer3552",
    "rebuffer3556",
    "rebuffer3558",
    "rebuffer3559",
    "rebuffer3560",
    "rebuffer3561",
    "rebuffer3563",
    "rebuffer3564",
    "rebuffer3566",
    "rebuffer3568",
    "rebuffer3569",
    "rebuffer3572",
    "rebuffer3573",
    "rebuffer3574",
    "rebuffer3578",
    "rebuffer3580",
    "rebuffer3583",
    "rebuffer3584",
    "rebuffer3585",
    "rebuffer3593",
    "rebuffer3594",
    "rebuffer3595",
    "rebuffer3597",
    "rebuffer3600",
    "rebuffer3604",
    "rebuffer3608",
    "rebuffer3609",
    "rebuffer3610",
    "rebuffer3611",
    "rebuffer3612",
    "rebuffer3613",
    "rebuffer3615",
    "rebuffer3617",
    "rebuffer3618",
    "rebuffer3619",
    "rebuffer3621",
    "rebuffer3622",
    "rebuffer3626",
    "rebuffer3627",
    "rebuffer3628",
    "rebuffer3630",
    "rebuffer3631",
    "rebuffer3632",
    "rebuffer3633",
    "rebuffer8732",
    "rebuffer8733",
    "rebuffer8734",
    "rebuffer9654",
    "remap29494",
    "remap29528",
    "remap34851",
    # 1.0 cells left without a load, which repair sweeps (a clock leaf whose registers were all dropped)
    "clkbuf_leaf_1419_clk_core_trunk031165",
    # new registers, each a new sink on one of these clock leaves, which gain no other change:
    #   clknet_leaf_1103_clk_core_trunk031165
    #   clknet_leaf_1104_clk_core_trunk031165
    #   clknet_leaf_1105_clk_core_trunk031165
    #   clknet_leaf_1137_clk_core_trunk031165
    #   clknet_leaf_1139_clk_core_trunk031165
    #   clknet_leaf_1149_clk_core_trunk031165
    #   clknet_leaf_1217_clk_core_trunk031165
    #   clknet_leaf_1220_clk_core_trunk031165
    #   clknet_leaf_1223_clk_core_trunk031165
    #   clknet_leaf_1224_clk_core_trunk031165
    #   clknet_leaf_1235_clk_core_trunk031165
    #   clknet_leaf_1316_clk_core_trunk031165
    #   clknet_leaf_1321_clk_core_trunk031165
    #   clknet_leaf_1322_clk_core_trunk031165
    #   clknet_leaf_1323_clk_core_trunk031165
    #   clknet_leaf_1324_clk_core_trunk031165
    #   clknet_leaf_1326_clk_core_trunk031165
    #   clknet_leaf_1327_clk_core_trunk031165
    #   clknet_leaf_1329_clk_core_trunk031165
    #   clknet_leaf_1330_clk_core_trunk031165
    #   clknet_leaf_1332_clk_core_trunk031165
    #   clknet_leaf_1333_clk_core_trunk031165
    #   clknet_leaf_1336_clk_core_trunk031165
    #   clknet_leaf_1340_clk_core_trunk031165
    #   clknet_leaf_1344_clk_core_trunk031165
    #   clknet_leaf_1345_clk_core_trunk031165
    #   clknet_leaf_1346_clk_core_trunk031165
    #   clknet_leaf_1347_clk_core_trunk031165
    #   clknet_leaf_1348_clk_core_trunk031165
    #   clknet_leaf_1349_clk_core_trunk031165
    #   clknet_leaf_1350_clk_core_trunk031165
    #   clknet_leaf_1353_clk_core_trunk031165
    #   clknet_leaf_1354_clk_core_trunk031165
    #   clknet_leaf_1364_clk_core_trunk031165
    #   clknet_leaf_1371_clk_core_trunk031165
    #   clknet_leaf_1372_clk_core_trunk031165
    #   clknet_leaf_1373_clk_core_trunk031165
    #   clknet_leaf_1374_clk_core_trunk031165
    #   clknet_leaf_1375_clk_core_trunk031165
    #   clknet_leaf_1379_clk_core_trunk031165
    #   clknet_leaf_1381_clk_core_trunk031165
    #   clknet_leaf_1386_clk_core_trunk031165
    #   clknet_leaf_1389_clk_core_trunk031165
    #   clknet_leaf_1392_clk_core_trunk031165
    #   clknet_leaf_1396_clk_core_trunk031165
    #   clknet_leaf_1397_clk_core_trunk031165
    #   clknet_leaf_1398_clk_core_trunk031165
    #   clknet_leaf_1399_clk_core_trunk031165
    #   clknet_leaf_1400_clk_core_trunk031165
    #   clknet_leaf_1402_clk_core_trunk031165
    #   clknet_leaf_1403_clk_core_trunk031165
    #   clknet_leaf_1404_clk_core_trunk031165
    #   clknet_leaf_1421_clk_core_trunk031165
    #   clknet_leaf_1422_clk_core_trunk031165
    #   clknet_leaf_1424_clk_core_trunk031165
    #   clknet_leaf_1425_clk_core_trunk031165
    #   clknet_leaf_1433_clk_core_trunk031165
    "u_mbist.access_group\\[0\\]$_DFF_PP0_",
    "u_mbist.access_group\\[1\\]$_DFF_PP0_",
    "u_mbist.access_group\\[2\\]$_DFF_PP0_",
    "u_mbist.group\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[5\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[6\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[7\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[0\\]\\[8\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[5\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[6\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[7\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[1\\]\\[8\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[5\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[6\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[7\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[2\\]\\[8\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[5\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[6\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[7\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[3\\]\\[8\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[5\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[6\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[7\\]$_DFFE_PP0P_",
    "u_mbist.group_address\\[4\\]\\[8\\]$_DFFE_PP0P_",
    "u_mbist.group_data_even\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_data_even\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_data_even\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_data_even\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_data_even\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_data_odd\\[0\\]$_DFFE_PP0P_",
    "u_mbist.group_data_odd\\[1\\]$_DFFE_PP0P_",
    "u_mbist.group_data_odd\\[2\\]$_DFFE_PP0P_",
    "u_mbist.group_data_odd\\[3\\]$_DFFE_PP0P_",
    "u_mbist.group_data_odd\\[4\\]$_DFFE_PP0P_",
    "u_mbist.group_lb_men\\[4\\]$_DFF_PP0_",
    "u_mbist.group_men\\[0\\]$_DFF_PP0_",
    "u_mbist.group_men\\[1\\]$_DFF_PP0_",
    "u_mbist.group_men\\[2\\]$_DFF_PP0_",
    "u_mbist.group_men\\[3\\]$_DFF_PP0_",
    "u_mbist.group_men\\[4\\]$_DFF_PP0_",
    "u_mbist.group_ren\\[0\\]$_DFF_PP0_",
    "u_mbist.group_ren\\[1\\]$_DFF_PP0_",
    "u_mbist.group_ren\\[2\\]$_DFF_PP0_",
    "u_mbist.group_ren\\[3\\]$_DFF_PP0_",
    "u_mbist.group_ren\\[4\\]$_DFF_PP0_",
    "u_mbist.group_wen\\[0\\]$_DFF_PP0_",
    "u_mbist.group_wen\\[1\\]$_DFF_PP0_",
    "u_mbist.group_wen\\[2\\]$_DFF_PP0_",
    "u_mbist.group_wen\\[3\\]$_DFF_PP0_",
    "u_mbist.group_wen\\[4\\]$_DFF_PP0_",
    "u_mbist.mismatch_group\\[0\\]$_DFF_PP0_",
    "u_mbist.mismatch_group\\[1\\]$_DFF_PP0_",
    "u_mbist.mismatch_group\\[2\\]$_DFF_PP0_",
    "u_mbist.read_group_check\\[0\\]$_DFF_PP0_",
    "u_mbist.read_group_check\\[1\\]$_DFF_PP0_",
    "u_mbist.read_group_check\\[2\\]$_DFF_PP0_",
    "u_mbist.read_group_late\\[0\\]$_DFF_PP0_",
    "u_mbist.read_group_late\\[1\\]$_DFF_PP0_",
    "u_mbist.read_group_late\\[2\\]$_DFF_PP0_",
    "u_mbist.read_group_wait\\[0\\]$_DFF_PP0_",
    "u_mbist.read_group_wait\\[1\\]$_DFF_PP0_",
    "u_mbist.read_group_wait\\[2\\]$_DFF_PP0_",
]
