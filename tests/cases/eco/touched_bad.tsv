# instance	change	from	to
_1_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_2_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_3_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_4_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_99_ threshold NAND2x1_ASAP7_75t_L
