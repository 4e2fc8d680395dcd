# Instances that ECO round 1 touched, written by eco/timing_eco.tcl (make eco)
# instance	change	from	to
_106680_	moved	219564,64530	219564,64800
_107133_	moved	220320,80460	220374,80460
_108566_	threshold	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL
_108623_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_108625_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_108670_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_108794_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_108815_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_109978_	threshold	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL
_110108_	size	AO221x1_ASAP7_75t_L	AO221x2_ASAP7_75t_SL
_110118_	threshold	XNOR2x2_ASAP7_75t_L	XNOR2x2_ASAP7_75t_SL
_110121_	size	OA332x1_ASAP7_75t_L	OA332x2_ASAP7_75t_SL
_110381_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_110664_	size	OA332x1_ASAP7_75t_L	OA332x2_ASAP7_75t_SL
_112901_	threshold	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL
_113517_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_115324_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_115374_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_119905_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_120163_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_121586_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_122150_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127387_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127560_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127585_	threshold	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL
_127588_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_129752_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_130025_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_132293_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_132296_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_135790_	threshold	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL
_135791_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137221_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137252_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_137256_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_137267_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137367_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138740_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_146470_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147534_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147535_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147569_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148176_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_148360_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_152657_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152670_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_156619_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157143_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157163_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157283_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157399_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157495_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157578_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157585_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157940_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157957_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_157958_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_158354_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158463_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158470_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158530_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_161254_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_161266_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_166443_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_166685_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_166708_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_166718_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_167605_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_167627_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_169364_	moved	274914,78570	274860,78570
_171959_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_174374_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_176156_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_176213_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_L
_176852_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_178353_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_178894_	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
_181090_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
g_lane\[0\].u_lane.a_im1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.a_re1\[2\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[0\].u_lane.a_re1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[41\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_lo2\[8\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.b_re1\[2\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[15\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[22\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[37\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[4\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[4\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[2\].u_lane.b_re1\[4\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.conj2$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[18\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[34\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[35\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_hi2\[15\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L
g_lane\[2\].u_lane.qq_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_im1\[8\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_lo2\[9\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[34\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[37\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_re_low3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_high5\[19\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_high5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_high5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_high7\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_high7\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_low7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_low7\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_low7\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_high7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_high7\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_high7\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m4_4\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_high5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.square_im_high1\[18\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.square_im_low1\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.energy4\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.energy4\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.eq\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[6\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[8\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.factor_im2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[7\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[17\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[21\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[26\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_im2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_high_im\[36\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_high_re\[39\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_im\[35\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_im\[36\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_im\[38\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_im\[39\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_im\[40\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_a\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_b\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_b\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_b\[6\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.larger\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_scalar.u_float.product\[25\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[26\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[27\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[28\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[30\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[31\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[12\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_sequencer.issued$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_sequencer.norm_arrived$_DFFE_PP_	moved	219834,64530	219834,65340
u_sequencer.state\[0\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[2\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_sequencer.state\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[4\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
rebuffer16573	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_L
rebuffer20233	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL
rebuffer23568	threshold	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL
remap24080	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
clkbuf_leaf_46_clk	size	BUFx2_ASAP7_75t_L	BUFx12f_ASAP7_75t_L
clkbuf_leaf_47_clk	size	BUFx3_ASAP7_75t_L	BUFx12f_ASAP7_75t_L
clkbuf_0__022218_	size	BUFx4f_ASAP7_75t_L	BUFx2_ASAP7_75t_L
clkbuf_0__022219_	size	BUFx4f_ASAP7_75t_L	BUFx2_ASAP7_75t_L
rebuffer25960	size	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL
rebuffer28851	size	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL
hold29073	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29074	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29075	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29076	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29079	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29178	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29182	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29260	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29276	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29277	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29283	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29289	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29292	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30203	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30262	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30287	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30296	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30301	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30391	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30433	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30472	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30510	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30511	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30512	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30513	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30526	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30527	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30584	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30615	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30625	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30676	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30677	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30709	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30729	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30766	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold46415	added	-	BUFx2_ASAP7_75t_L
hold46416	added	-	BUFx2_ASAP7_75t_L
hold46417	added	-	BUFx2_ASAP7_75t_L
hold46418	added	-	BUFx4_ASAP7_75t_L
hold46419	added	-	BUFx2_ASAP7_75t_L
hold46420	added	-	BUFx2_ASAP7_75t_L
hold46421	added	-	BUFx2_ASAP7_75t_L
hold46422	added	-	BUFx2_ASAP7_75t_L
hold46423	added	-	BUFx2_ASAP7_75t_L
hold46424	added	-	BUFx2_ASAP7_75t_L
hold46425	added	-	BUFx2_ASAP7_75t_L
hold46426	added	-	BUFx2_ASAP7_75t_L
hold46427	added	-	BUFx2_ASAP7_75t_L
hold46428	added	-	BUFx2_ASAP7_75t_L
hold46429	added	-	BUFx4_ASAP7_75t_L
hold46430	added	-	BUFx4_ASAP7_75t_L
hold46431	added	-	BUFx2_ASAP7_75t_L
hold46432	added	-	BUFx2_ASAP7_75t_L
hold46433	added	-	BUFx2_ASAP7_75t_L
hold46434	added	-	BUFx2_ASAP7_75t_L
hold46435	added	-	BUFx2_ASAP7_75t_L
hold46436	added	-	BUFx2_ASAP7_75t_L
hold46437	added	-	BUFx2_ASAP7_75t_L
hold46438	added	-	BUFx2_ASAP7_75t_L
hold46439	added	-	BUFx2_ASAP7_75t_L
hold46440	added	-	BUFx2_ASAP7_75t_L
hold46441	added	-	BUFx2_ASAP7_75t_L
hold46442	added	-	BUFx2_ASAP7_75t_L
hold46443	added	-	BUFx2_ASAP7_75t_L
hold46444	added	-	BUFx2_ASAP7_75t_L
hold46445	added	-	BUFx2_ASAP7_75t_L
hold46446	added	-	BUFx2_ASAP7_75t_L
hold46447	added	-	BUFx2_ASAP7_75t_L
hold46448	added	-	BUFx2_ASAP7_75t_L
hold46449	added	-	BUFx2_ASAP7_75t_L
hold46450	added	-	BUFx2_ASAP7_75t_L
hold46451	added	-	BUFx2_ASAP7_75t_L
hold46452	added	-	BUFx2_ASAP7_75t_L
hold46453	added	-	BUFx2_ASAP7_75t_L
hold46454	added	-	BUFx2_ASAP7_75t_L
hold46455	added	-	BUFx2_ASAP7_75t_L
hold46456	added	-	BUFx2_ASAP7_75t_L
hold46457	added	-	BUFx2_ASAP7_75t_L
hold46458	added	-	BUFx2_ASAP7_75t_L
hold46459	added	-	BUFx2_ASAP7_75t_L
hold46460	added	-	BUFx2_ASAP7_75t_L
hold46461	added	-	BUFx2_ASAP7_75t_L
hold46462	added	-	BUFx2_ASAP7_75t_L
hold46463	added	-	BUFx2_ASAP7_75t_L
hold46464	added	-	BUFx2_ASAP7_75t_L
hold46465	added	-	BUFx2_ASAP7_75t_L
hold46466	added	-	BUFx2_ASAP7_75t_L
hold46467	added	-	BUFx2_ASAP7_75t_L
hold46468	added	-	BUFx4_ASAP7_75t_L
hold46469	added	-	BUFx2_ASAP7_75t_L
hold46470	added	-	BUFx4_ASAP7_75t_L
hold46471	added	-	BUFx2_ASAP7_75t_L
hold46472	added	-	BUFx4_ASAP7_75t_L
hold46473	added	-	BUFx2_ASAP7_75t_L
hold46474	added	-	BUFx2_ASAP7_75t_L
hold46475	added	-	BUFx2_ASAP7_75t_L
hold46476	added	-	BUFx2_ASAP7_75t_L
hold46477	added	-	BUFx2_ASAP7_75t_L
hold46478	added	-	BUFx2_ASAP7_75t_L
hold46479	added	-	BUFx2_ASAP7_75t_L
hold46480	added	-	BUFx2_ASAP7_75t_L
hold46481	added	-	BUFx2_ASAP7_75t_L
hold46482	added	-	BUFx2_ASAP7_75t_L
hold46483	added	-	BUFx2_ASAP7_75t_L
hold46484	added	-	BUFx2_ASAP7_75t_L
hold46485	added	-	BUFx2_ASAP7_75t_L
hold46486	added	-	BUFx2_ASAP7_75t_L
hold46487	added	-	BUFx2_ASAP7_75t_L
hold46488	added	-	BUFx2_ASAP7_75t_L
hold46489	added	-	BUFx2_ASAP7_75t_L
hold46490	added	-	BUFx2_ASAP7_75t_L
hold46491	added	-	BUFx2_ASAP7_75t_L
hold46492	added	-	BUFx2_ASAP7_75t_L
hold46493	added	-	BUFx2_ASAP7_75t_L
hold46494	added	-	BUFx2_ASAP7_75t_L
hold46495	added	-	BUFx2_ASAP7_75t_L
hold46496	added	-	BUFx2_ASAP7_75t_L
hold46497	added	-	BUFx2_ASAP7_75t_L
hold46498	added	-	BUFx2_ASAP7_75t_L
hold46499	added	-	BUFx2_ASAP7_75t_L
hold46500	added	-	BUFx2_ASAP7_75t_L
hold46501	added	-	BUFx2_ASAP7_75t_L
hold46502	added	-	BUFx2_ASAP7_75t_L
hold46503	added	-	BUFx2_ASAP7_75t_L
hold46504	added	-	BUFx2_ASAP7_75t_L
hold46505	added	-	BUFx2_ASAP7_75t_L
hold46506	added	-	BUFx2_ASAP7_75t_L
hold46507	added	-	BUFx2_ASAP7_75t_L
hold46508	added	-	BUFx2_ASAP7_75t_L
hold46509	added	-	BUFx2_ASAP7_75t_L
hold46510	added	-	BUFx2_ASAP7_75t_L
hold46511	added	-	BUFx2_ASAP7_75t_L
hold46512	added	-	BUFx2_ASAP7_75t_L
hold46513	added	-	BUFx2_ASAP7_75t_L
hold46514	added	-	BUFx2_ASAP7_75t_L
hold46515	added	-	BUFx2_ASAP7_75t_L
hold46516	added	-	BUFx2_ASAP7_75t_L
hold46517	added	-	BUFx2_ASAP7_75t_L
hold46518	added	-	BUFx2_ASAP7_75t_L
hold46519	added	-	BUFx2_ASAP7_75t_L
hold46520	added	-	BUFx2_ASAP7_75t_L
hold46521	added	-	BUFx2_ASAP7_75t_L
hold46522	added	-	BUFx2_ASAP7_75t_L
hold46523	added	-	BUFx2_ASAP7_75t_L
hold46524	added	-	BUFx2_ASAP7_75t_L
hold46525	added	-	BUFx2_ASAP7_75t_L
hold46526	added	-	BUFx2_ASAP7_75t_L
hold46527	added	-	BUFx2_ASAP7_75t_L
hold46528	added	-	BUFx2_ASAP7_75t_L
hold46529	added	-	BUFx2_ASAP7_75t_L
hold46530	added	-	BUFx2_ASAP7_75t_L
hold46531	added	-	BUFx2_ASAP7_75t_L
hold46532	added	-	BUFx2_ASAP7_75t_L
hold46533	added	-	BUFx2_ASAP7_75t_L
hold46534	added	-	BUFx2_ASAP7_75t_L
hold46535	added	-	BUFx2_ASAP7_75t_L
hold46536	added	-	BUFx2_ASAP7_75t_L
hold46537	added	-	BUFx2_ASAP7_75t_L
hold46538	added	-	BUFx2_ASAP7_75t_L
hold46539	added	-	BUFx2_ASAP7_75t_L
hold46540	added	-	BUFx2_ASAP7_75t_L
hold46541	added	-	BUFx2_ASAP7_75t_L
hold46542	added	-	BUFx2_ASAP7_75t_L
hold46543	added	-	BUFx2_ASAP7_75t_L
hold46544	added	-	BUFx2_ASAP7_75t_L
hold46545	added	-	BUFx2_ASAP7_75t_L
hold46546	added	-	BUFx2_ASAP7_75t_L
hold46547	added	-	BUFx2_ASAP7_75t_L
hold46548	added	-	BUFx2_ASAP7_75t_L
hold46549	added	-	BUFx2_ASAP7_75t_L
hold46550	added	-	BUFx2_ASAP7_75t_L
hold46551	added	-	BUFx2_ASAP7_75t_L
hold46552	added	-	BUFx2_ASAP7_75t_L
hold46553	added	-	BUFx2_ASAP7_75t_L
hold46554	added	-	BUFx2_ASAP7_75t_L
hold46555	added	-	BUFx2_ASAP7_75t_L
hold46556	added	-	BUFx2_ASAP7_75t_L
hold46557	added	-	BUFx2_ASAP7_75t_L
hold46558	added	-	BUFx2_ASAP7_75t_L
hold46559	added	-	BUFx2_ASAP7_75t_L
hold46560	added	-	BUFx2_ASAP7_75t_L
hold46561	added	-	BUFx2_ASAP7_75t_L
hold46562	added	-	BUFx2_ASAP7_75t_L
hold46563	added	-	BUFx2_ASAP7_75t_L
hold46564	added	-	BUFx2_ASAP7_75t_L
hold46565	added	-	BUFx2_ASAP7_75t_L
hold46566	added	-	BUFx2_ASAP7_75t_L
hold46567	added	-	BUFx2_ASAP7_75t_L
hold46568	added	-	BUFx2_ASAP7_75t_L
hold46569	added	-	BUFx2_ASAP7_75t_L
hold46570	added	-	BUFx2_ASAP7_75t_L
hold46571	added	-	BUFx2_ASAP7_75t_L
hold46572	added	-	BUFx2_ASAP7_75t_L
hold46573	added	-	BUFx2_ASAP7_75t_L
hold46574	added	-	BUFx2_ASAP7_75t_L
hold46575	added	-	BUFx2_ASAP7_75t_L
hold46576	added	-	BUFx2_ASAP7_75t_L
hold46577	added	-	BUFx2_ASAP7_75t_L
hold46578	added	-	BUFx2_ASAP7_75t_L
hold46579	added	-	BUFx2_ASAP7_75t_L
hold46580	added	-	BUFx2_ASAP7_75t_L
hold46581	added	-	BUFx2_ASAP7_75t_L
hold46582	added	-	BUFx2_ASAP7_75t_L
hold46583	added	-	BUFx2_ASAP7_75t_L
hold46584	added	-	BUFx2_ASAP7_75t_L
hold46585	added	-	BUFx2_ASAP7_75t_L
hold46586	added	-	BUFx2_ASAP7_75t_L
hold46587	added	-	BUFx2_ASAP7_75t_L
hold46588	added	-	BUFx2_ASAP7_75t_L
hold46589	added	-	BUFx2_ASAP7_75t_L
hold46590	added	-	BUFx2_ASAP7_75t_L
hold46591	added	-	BUFx2_ASAP7_75t_L
hold46592	added	-	BUFx2_ASAP7_75t_L
hold46593	added	-	BUFx2_ASAP7_75t_L
hold46594	added	-	BUFx2_ASAP7_75t_L
hold46595	added	-	BUFx2_ASAP7_75t_L
hold46596	added	-	BUFx2_ASAP7_75t_L
hold46597	added	-	BUFx2_ASAP7_75t_L
hold46598	added	-	BUFx2_ASAP7_75t_L
hold46599	added	-	BUFx2_ASAP7_75t_L
hold46600	added	-	BUFx2_ASAP7_75t_L
hold46601	added	-	BUFx2_ASAP7_75t_L
hold46602	added	-	BUFx2_ASAP7_75t_L
hold46603	added	-	BUFx2_ASAP7_75t_L
hold46604	added	-	BUFx2_ASAP7_75t_L
hold46605	added	-	BUFx2_ASAP7_75t_L
hold46606	added	-	BUFx2_ASAP7_75t_L
hold46607	added	-	BUFx2_ASAP7_75t_L
hold46608	added	-	BUFx2_ASAP7_75t_L
hold46609	added	-	BUFx2_ASAP7_75t_L
hold46610	added	-	BUFx2_ASAP7_75t_L
hold46611	added	-	BUFx2_ASAP7_75t_L
hold46612	added	-	BUFx2_ASAP7_75t_L
hold46613	added	-	BUFx2_ASAP7_75t_L
hold46614	added	-	BUFx2_ASAP7_75t_L
hold46615	added	-	BUFx2_ASAP7_75t_L
hold46616	added	-	BUFx2_ASAP7_75t_L
hold46617	added	-	BUFx2_ASAP7_75t_L
hold46618	added	-	BUFx2_ASAP7_75t_L
hold46619	added	-	BUFx2_ASAP7_75t_L
hold46620	added	-	BUFx2_ASAP7_75t_L
hold46621	added	-	BUFx2_ASAP7_75t_L
hold46622	added	-	BUFx2_ASAP7_75t_L
hold46623	added	-	BUFx2_ASAP7_75t_L
hold46624	added	-	BUFx2_ASAP7_75t_L
hold46625	added	-	BUFx2_ASAP7_75t_L
hold46626	added	-	BUFx2_ASAP7_75t_L
hold46627	added	-	BUFx2_ASAP7_75t_L
hold46628	added	-	BUFx2_ASAP7_75t_L
hold46629	added	-	BUFx2_ASAP7_75t_L
hold46630	added	-	BUFx2_ASAP7_75t_L
hold46631	added	-	BUFx2_ASAP7_75t_L
hold46632	added	-	BUFx2_ASAP7_75t_L
hold46633	added	-	BUFx2_ASAP7_75t_L
hold46634	added	-	BUFx2_ASAP7_75t_L
hold46635	added	-	BUFx2_ASAP7_75t_L
hold46636	added	-	BUFx2_ASAP7_75t_L
hold46637	added	-	BUFx2_ASAP7_75t_L
hold46638	added	-	BUFx2_ASAP7_75t_L
hold46639	added	-	BUFx2_ASAP7_75t_L
hold46640	added	-	BUFx2_ASAP7_75t_L
hold46641	added	-	BUFx2_ASAP7_75t_L
hold46642	added	-	BUFx2_ASAP7_75t_L
hold46643	added	-	BUFx2_ASAP7_75t_L
hold46644	added	-	BUFx2_ASAP7_75t_L
hold46645	added	-	BUFx2_ASAP7_75t_L
hold46646	added	-	BUFx2_ASAP7_75t_L
hold46647	added	-	BUFx2_ASAP7_75t_L
hold46648	added	-	BUFx2_ASAP7_75t_L
hold46649	added	-	BUFx2_ASAP7_75t_L
hold46650	added	-	BUFx2_ASAP7_75t_L
hold46651	added	-	BUFx2_ASAP7_75t_L
hold46652	added	-	BUFx2_ASAP7_75t_L
hold46653	added	-	BUFx2_ASAP7_75t_L
hold46654	added	-	BUFx2_ASAP7_75t_L
hold46655	added	-	BUFx2_ASAP7_75t_L
hold46656	added	-	BUFx2_ASAP7_75t_L
hold46657	added	-	BUFx2_ASAP7_75t_L
hold46658	added	-	BUFx2_ASAP7_75t_L
hold46659	added	-	BUFx2_ASAP7_75t_L
hold46660	added	-	BUFx2_ASAP7_75t_L
hold46661	added	-	BUFx2_ASAP7_75t_L
hold46662	added	-	BUFx2_ASAP7_75t_L
hold46663	added	-	BUFx2_ASAP7_75t_L
hold46664	added	-	BUFx2_ASAP7_75t_L
hold46665	added	-	BUFx2_ASAP7_75t_L
hold46666	added	-	BUFx2_ASAP7_75t_L
hold46667	added	-	BUFx2_ASAP7_75t_L
hold46668	added	-	BUFx2_ASAP7_75t_L
hold46669	added	-	BUFx2_ASAP7_75t_L
hold46670	added	-	BUFx2_ASAP7_75t_L
hold46671	added	-	BUFx2_ASAP7_75t_L
hold46672	added	-	BUFx2_ASAP7_75t_L
hold46673	added	-	BUFx2_ASAP7_75t_L
hold46674	added	-	BUFx2_ASAP7_75t_L
hold46675	added	-	BUFx2_ASAP7_75t_L
hold46676	added	-	BUFx2_ASAP7_75t_L
hold46677	added	-	BUFx2_ASAP7_75t_L
hold46678	added	-	BUFx2_ASAP7_75t_L
hold46679	added	-	BUFx2_ASAP7_75t_L
hold46680	added	-	BUFx2_ASAP7_75t_L
hold46681	added	-	BUFx2_ASAP7_75t_L
hold46682	added	-	BUFx2_ASAP7_75t_L
hold46683	added	-	BUFx2_ASAP7_75t_L
hold46684	added	-	BUFx2_ASAP7_75t_L
hold46685	added	-	BUFx2_ASAP7_75t_L
hold46686	added	-	BUFx2_ASAP7_75t_L
hold46687	added	-	BUFx2_ASAP7_75t_L
hold46688	added	-	BUFx2_ASAP7_75t_L
hold46689	added	-	BUFx2_ASAP7_75t_L
hold46690	added	-	BUFx2_ASAP7_75t_L
hold46691	added	-	BUFx2_ASAP7_75t_L
hold46692	added	-	BUFx2_ASAP7_75t_L
hold46693	added	-	BUFx2_ASAP7_75t_L
hold46694	added	-	BUFx2_ASAP7_75t_L
hold46695	added	-	BUFx2_ASAP7_75t_L
hold46696	added	-	BUFx2_ASAP7_75t_L
hold46697	added	-	BUFx2_ASAP7_75t_L
hold46698	added	-	BUFx2_ASAP7_75t_L
hold46699	added	-	BUFx2_ASAP7_75t_L
hold46700	added	-	BUFx2_ASAP7_75t_L
hold46701	added	-	BUFx2_ASAP7_75t_L
hold46702	added	-	BUFx2_ASAP7_75t_L
hold46703	added	-	BUFx2_ASAP7_75t_L
hold46704	added	-	BUFx2_ASAP7_75t_L
hold46705	added	-	BUFx2_ASAP7_75t_L
hold46706	added	-	BUFx2_ASAP7_75t_L
hold46707	added	-	BUFx2_ASAP7_75t_L
hold46708	added	-	BUFx2_ASAP7_75t_L
hold46709	added	-	BUFx2_ASAP7_75t_L
hold46710	added	-	BUFx2_ASAP7_75t_L
hold46711	added	-	BUFx2_ASAP7_75t_L
hold46712	added	-	BUFx2_ASAP7_75t_L
hold46713	added	-	BUFx2_ASAP7_75t_L
hold46714	added	-	BUFx2_ASAP7_75t_L
hold46715	added	-	BUFx2_ASAP7_75t_L
hold46716	added	-	BUFx2_ASAP7_75t_L
hold46717	added	-	BUFx2_ASAP7_75t_L
hold46718	added	-	BUFx2_ASAP7_75t_L
hold46719	added	-	BUFx2_ASAP7_75t_L
hold46720	added	-	BUFx2_ASAP7_75t_L
hold46721	added	-	BUFx2_ASAP7_75t_L
hold46722	added	-	BUFx2_ASAP7_75t_L
hold46723	added	-	BUFx2_ASAP7_75t_L
hold46724	added	-	BUFx2_ASAP7_75t_L
