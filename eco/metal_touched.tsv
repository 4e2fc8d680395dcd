# Instances that the metal round touched, written by eco/metal_change.tcl (make metal)
# instance	change	from	to
u_apb_regs.u_metal_revision.u_hi0	revision	TIEHIx1_ASAP7_75t_L	H:_046378_>_024285_
u_apb_regs.u_metal_revision.u_lo0	revision	TIELOx1_ASAP7_75t_L	L:_024285_>open
u_apb_regs.pslverr_q$_SDFF_PP0_	pin	SDFHx1_ASAP7_75t_L	D:_074316_>u_apb_regs.metal_error_next
spare_06_00_nand0	spare	NAND2x1_ASAP7_75t_L	A:spare_06_00_high>_006247_ B:spare_06_00_high>_006248_ Y:open>u_apb_regs.metal_word_7_8
spare_06_00_nand1	spare	NAND2x1_ASAP7_75t_L	A:spare_06_00_high>_006249_ B:spare_06_00_high>_058612_ Y:open>u_apb_regs.metal_word_9_respond
spare_06_00_nor0	spare	NOR2x1_ASAP7_75t_L	A:spare_06_00_low>_006253_ B:spare_06_00_low>u_apb_regs.metal_word_0_2_differ Y:open>u_apb_regs.metal_write_0_2_match
spare_07_00_inv0	spare	INVx2_ASAP7_75t_L	A:spare_07_00_low>_006241_ Y:open>u_apb_regs.metal_word_1
spare_07_00_inv1	spare	INVx2_ASAP7_75t_L	A:spare_07_00_low>_074316_ Y:open>u_apb_regs.metal_error_now_n
spare_07_00_nand0	spare	NAND2x1_ASAP7_75t_L	A:spare_07_00_high>_006243_ B:spare_07_00_high>_006244_ Y:open>u_apb_regs.metal_word_3_4
spare_07_00_nand1	spare	NAND2x1_ASAP7_75t_L	A:spare_07_00_high>_006245_ B:spare_07_00_high>_006246_ Y:open>u_apb_regs.metal_word_5_6
spare_07_00_nor0	spare	NOR2x1_ASAP7_75t_L	A:spare_07_00_low>u_apb_regs.metal_word_3_4 B:spare_07_00_low>u_apb_regs.metal_word_5_6 Y:open>u_apb_regs.metal_upper_3_6
spare_07_00_nor1	spare	NOR2x1_ASAP7_75t_L	A:spare_07_00_low>u_apb_regs.metal_word_7_8 B:spare_07_00_low>u_apb_regs.metal_word_9_respond Y:open>u_apb_regs.metal_upper_7_9
spare_07_00_oai	spare	OAI22x1_ASAP7_75t_L	A1:spare_07_00_low>u_apb_regs.metal_upper_miss A2:spare_07_00_low>u_apb_regs.metal_lower_miss B1:spare_07_00_low>u_apb_regs.metal_error_now_n B2:spare_07_00_low>u_apb_regs.metal_error_now_n Y:open>u_apb_regs.metal_error_next
spare_07_00_xor	spare	XOR2x1_ASAP7_75t_L	A:spare_07_00_low>_006240_ Y:open>u_apb_regs.metal_word_0_2_differ B:spare_07_00_low>_006242_
spare_08_00_nand0	spare	NAND2x1_ASAP7_75t_L	A:spare_08_00_high>_006240_ B:spare_08_00_high>u_apb_regs.metal_word_1 Y:open>u_apb_regs.metal_word_0_1_match
spare_08_00_nand1	spare	NAND2x1_ASAP7_75t_L	A:spare_08_00_high>u_apb_regs.metal_upper_3_6 B:spare_08_00_high>u_apb_regs.metal_upper_7_9 Y:open>u_apb_regs.metal_upper_miss
spare_07_01_nand0	spare	NAND2x1_ASAP7_75t_L	A:spare_07_01_high>u_apb_regs.metal_write_0_2_match B:spare_07_01_high>u_apb_regs.metal_word_0_1_match Y:open>u_apb_regs.metal_lower_miss
