# instance	change	from	to
_1_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_2_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_3_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_4_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_5_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_6_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_7_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_8_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_9_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_10_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_11_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_12_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_13_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_14_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_15_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_16_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_17_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_18_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_19_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_20_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_21_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_22_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_23_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_24_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_25_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_26_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_27_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_28_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_29_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_30_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_31_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_32_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_33_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_34_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_35_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_36_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_37_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_38_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_39_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_40_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
