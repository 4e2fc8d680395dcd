# Metal round of a small case: 7 instances, which with the 40 of touched_good.tsv stay within 5% of 1000
# instance	change	from	to
spare_00_00_nand0	spare	NAND2x1_ASAP7_75t_L	A:spare_00_00_low>n0nand0
spare_00_00_nand1	spare	NAND2x1_ASAP7_75t_L	A:spare_00_00_low>n0nand1
spare_00_00_nor0	spare	NOR2x1_ASAP7_75t_L	A:spare_00_00_low>n0nor0
spare_00_00_inv0	spare	INVx2_ASAP7_75t_L	A:spare_00_00_low>n0inv0
_900_	pin	SDFHx1_ASAP7_75t_L	D:_31_>n2inv0
u_apb_regs.u_metal_revision.u_lo0	revision	TIELOx1_ASAP7_75t_L	L:_32_>open
u_apb_regs.u_metal_revision.u_hi0	revision	TIEHIx1_ASAP7_75t_L	H:open>_32_
