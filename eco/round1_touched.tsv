# Instances that ECO round 1 touched, written by eco/timing_eco.tcl (make eco)
# instance	change	from	to
_106711_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_109001_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_109004_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_109975_	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL
_110359_	size	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL
_110390_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112462_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_112560_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_112563_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112574_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_125729_	size	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL
_126489_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_126490_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_126496_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_126521_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_128747_	threshold	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL
_128750_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131217_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131449_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL
_131864_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_131867_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136299_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_136325_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136949_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138966_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_141917_	size	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL
_147194_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147356_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148215_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL
_148698_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_153288_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_153474_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157924_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158550_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158736_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_159545_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162208_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162234_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162235_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_171649_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175445_	size	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL
_175450_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175588_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_175867_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175899_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_177449_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_179091_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_179094_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_180466_	size	AO331x1_ASAP7_75t_SL	AO331x2_ASAP7_75t_SL
g_lane\[0\].u_lane.a_re1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[22\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.align_a_re4\[16\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.conj2$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[11\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.ii_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_lo2\[8\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[33\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[35\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[22\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[8\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_im1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
g_lane\[3\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m4_4\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_6\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_high5\[19\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_high5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[44\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[45\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[10\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[11\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[6\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[8\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[9\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[7\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.ep\[8\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[18\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_re3\[22\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_re3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_re3\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[21\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[26\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_term_re\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_scalar.r_new_im\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[19\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[21\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[25\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[27\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[29\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_im\[30\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[10\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[14\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[18\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[26\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[28\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_new_re\[30\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.r_term3_im\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_scalar.running$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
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
u_scalar.u_float.aligned\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_scalar.u_float.aligned\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.aligned\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.aligned\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.aligned\[6\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.aligned\[9\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[10\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[11\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[12\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[6\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[7\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[8\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.exponent\[9\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[15\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_sequencer.state\[0\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[1\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_sequencer.state\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[4\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
rebuffer2722	size	INVx8_ASAP7_75t_SL	INVx5_ASAP7_75t_L
rebuffer17434	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
rebuffer24416	size	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL
rebuffer24780	size	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL
rebuffer27353	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
clkbuf_leaf_50_clk	size	BUFx3_ASAP7_75t_SL	BUFx12f_ASAP7_75t_L
clkbuf_0__022219_	size	BUFx5_ASAP7_75t_L	BUFx2_ASAP7_75t_L
clkbuf_0__022218_	size	BUFx5_ASAP7_75t_L	BUFx2_ASAP7_75t_L
rebuffer28289	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer28357	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL
hold29910	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29913	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29919	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29921	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29925	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29933	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29988	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29989	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30013	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30029	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30032	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30033	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30034	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30039	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30044	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30048	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30745	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30789	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30801	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30817	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30819	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30820	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30828	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30997	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31011	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31019	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31020	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31049	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31056	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31065	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31116	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31217	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31222	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31269	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31298	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31305	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31306	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31327	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31341	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31374	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31377	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31387	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold41987	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold42169	size	BUFx4_ASAP7_75t_L	BUFx2_ASAP7_75t_L
hold42184	threshold	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL
hold42564	size	BUFx2_ASAP7_75t_L	BUFx3_ASAP7_75t_SL
hold63692	added	-	BUFx2_ASAP7_75t_L
hold63693	added	-	BUFx2_ASAP7_75t_L
hold63694	added	-	BUFx2_ASAP7_75t_L
hold63695	added	-	BUFx2_ASAP7_75t_L
hold63696	added	-	BUFx4_ASAP7_75t_L
hold63697	added	-	BUFx2_ASAP7_75t_L
hold63698	added	-	BUFx4_ASAP7_75t_L
hold63699	added	-	BUFx2_ASAP7_75t_L
hold63700	added	-	BUFx2_ASAP7_75t_L
hold63701	added	-	BUFx2_ASAP7_75t_L
hold63702	added	-	BUFx2_ASAP7_75t_L
hold63703	added	-	BUFx2_ASAP7_75t_L
hold63704	added	-	BUFx2_ASAP7_75t_L
hold63705	added	-	BUFx2_ASAP7_75t_L
hold63706	added	-	BUFx2_ASAP7_75t_L
hold63707	added	-	BUFx2_ASAP7_75t_L
hold63708	added	-	BUFx2_ASAP7_75t_L
hold63709	added	-	BUFx2_ASAP7_75t_L
hold63710	added	-	BUFx2_ASAP7_75t_L
hold63711	added	-	BUFx2_ASAP7_75t_L
hold63712	added	-	BUFx2_ASAP7_75t_L
hold63713	added	-	BUFx2_ASAP7_75t_L
hold63714	added	-	BUFx2_ASAP7_75t_L
hold63715	added	-	BUFx2_ASAP7_75t_L
hold63716	added	-	BUFx2_ASAP7_75t_L
hold63717	added	-	BUFx2_ASAP7_75t_L
hold63718	added	-	BUFx2_ASAP7_75t_L
hold63719	added	-	BUFx2_ASAP7_75t_L
hold63720	added	-	BUFx2_ASAP7_75t_L
hold63721	added	-	BUFx2_ASAP7_75t_L
hold63722	added	-	BUFx2_ASAP7_75t_L
hold63723	added	-	BUFx2_ASAP7_75t_L
hold63724	added	-	BUFx2_ASAP7_75t_L
hold63725	added	-	BUFx2_ASAP7_75t_L
hold63726	added	-	BUFx2_ASAP7_75t_L
hold63727	added	-	BUFx2_ASAP7_75t_L
hold63728	added	-	BUFx2_ASAP7_75t_L
hold63729	added	-	BUFx2_ASAP7_75t_L
hold63730	added	-	BUFx2_ASAP7_75t_L
hold63731	added	-	BUFx2_ASAP7_75t_L
hold63732	added	-	BUFx2_ASAP7_75t_L
hold63733	added	-	BUFx2_ASAP7_75t_L
hold63734	added	-	BUFx2_ASAP7_75t_L
hold63735	added	-	BUFx2_ASAP7_75t_L
hold63736	added	-	BUFx2_ASAP7_75t_L
hold63737	added	-	BUFx2_ASAP7_75t_L
hold63738	added	-	BUFx2_ASAP7_75t_L
hold63739	added	-	BUFx2_ASAP7_75t_L
hold63740	added	-	BUFx2_ASAP7_75t_L
hold63741	added	-	BUFx2_ASAP7_75t_L
hold63742	added	-	BUFx2_ASAP7_75t_L
hold63743	added	-	BUFx2_ASAP7_75t_L
hold63744	added	-	BUFx2_ASAP7_75t_L
hold63745	added	-	BUFx2_ASAP7_75t_L
hold63746	added	-	BUFx2_ASAP7_75t_L
hold63747	added	-	BUFx2_ASAP7_75t_L
hold63748	added	-	BUFx2_ASAP7_75t_L
hold63749	added	-	BUFx2_ASAP7_75t_L
hold63750	added	-	BUFx2_ASAP7_75t_L
hold63751	added	-	BUFx2_ASAP7_75t_L
hold63752	added	-	BUFx2_ASAP7_75t_L
hold63753	added	-	BUFx2_ASAP7_75t_L
hold63754	added	-	BUFx2_ASAP7_75t_L
hold63755	added	-	BUFx2_ASAP7_75t_L
hold63756	added	-	BUFx2_ASAP7_75t_L
hold63757	added	-	BUFx2_ASAP7_75t_L
hold63758	added	-	BUFx2_ASAP7_75t_L
hold63759	added	-	BUFx2_ASAP7_75t_L
hold63760	added	-	BUFx2_ASAP7_75t_L
hold63761	added	-	BUFx2_ASAP7_75t_L
hold63762	added	-	BUFx2_ASAP7_75t_L
hold63763	added	-	BUFx2_ASAP7_75t_L
hold63764	added	-	BUFx2_ASAP7_75t_L
hold63765	added	-	BUFx2_ASAP7_75t_L
hold63766	added	-	BUFx2_ASAP7_75t_L
hold63767	added	-	BUFx2_ASAP7_75t_L
hold63768	added	-	BUFx2_ASAP7_75t_L
hold63769	added	-	BUFx2_ASAP7_75t_L
hold63770	added	-	BUFx2_ASAP7_75t_L
hold63771	added	-	BUFx2_ASAP7_75t_L
hold63772	added	-	BUFx2_ASAP7_75t_L
hold63773	added	-	BUFx2_ASAP7_75t_L
hold63774	added	-	BUFx2_ASAP7_75t_L
hold63775	added	-	BUFx2_ASAP7_75t_L
hold63776	added	-	BUFx2_ASAP7_75t_L
hold63777	added	-	BUFx2_ASAP7_75t_L
hold63778	added	-	BUFx2_ASAP7_75t_L
hold63779	added	-	BUFx2_ASAP7_75t_L
hold63780	added	-	BUFx2_ASAP7_75t_L
hold63781	added	-	BUFx2_ASAP7_75t_L
hold63782	added	-	BUFx2_ASAP7_75t_L
hold63783	added	-	BUFx2_ASAP7_75t_L
hold63784	added	-	BUFx2_ASAP7_75t_L
hold63785	added	-	BUFx2_ASAP7_75t_L
hold63786	added	-	BUFx2_ASAP7_75t_L
hold63787	added	-	BUFx2_ASAP7_75t_L
hold63788	added	-	BUFx2_ASAP7_75t_L
hold63789	added	-	BUFx2_ASAP7_75t_L
hold63790	added	-	BUFx2_ASAP7_75t_L
hold63791	added	-	BUFx2_ASAP7_75t_L
hold63792	added	-	BUFx2_ASAP7_75t_L
hold63793	added	-	BUFx2_ASAP7_75t_L
hold63794	added	-	BUFx2_ASAP7_75t_L
hold63795	added	-	BUFx2_ASAP7_75t_L
hold63796	added	-	BUFx2_ASAP7_75t_L
hold63797	added	-	BUFx2_ASAP7_75t_L
hold63798	added	-	BUFx2_ASAP7_75t_L
hold63799	added	-	BUFx2_ASAP7_75t_L
hold63800	added	-	BUFx2_ASAP7_75t_L
hold63801	added	-	BUFx2_ASAP7_75t_L
hold63802	added	-	BUFx2_ASAP7_75t_L
hold63803	added	-	BUFx2_ASAP7_75t_L
hold63804	added	-	BUFx2_ASAP7_75t_L
hold63805	added	-	BUFx2_ASAP7_75t_L
hold63806	added	-	BUFx2_ASAP7_75t_L
hold63807	added	-	BUFx2_ASAP7_75t_L
hold63808	added	-	BUFx2_ASAP7_75t_L
hold63809	added	-	BUFx2_ASAP7_75t_L
hold63810	added	-	BUFx2_ASAP7_75t_L
hold63811	added	-	BUFx2_ASAP7_75t_L
hold63812	added	-	BUFx2_ASAP7_75t_L
hold63813	added	-	BUFx2_ASAP7_75t_L
hold63814	added	-	BUFx2_ASAP7_75t_L
hold63815	added	-	BUFx2_ASAP7_75t_L
hold63816	added	-	BUFx2_ASAP7_75t_L
hold63817	added	-	BUFx2_ASAP7_75t_L
hold63818	added	-	BUFx2_ASAP7_75t_L
hold63819	added	-	BUFx2_ASAP7_75t_L
hold63820	added	-	BUFx2_ASAP7_75t_L
hold63821	added	-	BUFx2_ASAP7_75t_L
hold63822	added	-	BUFx2_ASAP7_75t_L
hold63823	added	-	BUFx4_ASAP7_75t_L
hold63824	added	-	BUFx2_ASAP7_75t_L
hold63825	added	-	BUFx2_ASAP7_75t_L
hold63826	added	-	BUFx2_ASAP7_75t_L
hold63827	added	-	BUFx2_ASAP7_75t_L
hold63828	added	-	BUFx2_ASAP7_75t_L
hold63829	added	-	BUFx2_ASAP7_75t_L
hold63830	added	-	BUFx2_ASAP7_75t_L
hold63831	added	-	BUFx2_ASAP7_75t_L
hold63832	added	-	BUFx2_ASAP7_75t_L
hold63833	added	-	BUFx2_ASAP7_75t_L
hold63834	added	-	BUFx2_ASAP7_75t_L
hold63835	added	-	BUFx2_ASAP7_75t_L
hold63836	added	-	BUFx2_ASAP7_75t_L
hold63837	added	-	BUFx2_ASAP7_75t_L
hold63838	added	-	BUFx2_ASAP7_75t_L
hold63839	added	-	BUFx2_ASAP7_75t_L
hold63840	added	-	BUFx2_ASAP7_75t_L
hold63841	added	-	BUFx2_ASAP7_75t_L
hold63842	added	-	BUFx2_ASAP7_75t_L
hold63843	added	-	BUFx2_ASAP7_75t_L
hold63844	added	-	BUFx2_ASAP7_75t_L
hold63845	added	-	BUFx2_ASAP7_75t_L
hold63846	added	-	BUFx2_ASAP7_75t_L
hold63847	added	-	BUFx2_ASAP7_75t_L
hold63848	added	-	BUFx2_ASAP7_75t_L
hold63849	added	-	BUFx2_ASAP7_75t_L
hold63850	added	-	BUFx2_ASAP7_75t_L
hold63851	added	-	BUFx2_ASAP7_75t_L
hold63852	added	-	BUFx2_ASAP7_75t_L
hold63853	added	-	BUFx2_ASAP7_75t_L
hold63854	added	-	BUFx2_ASAP7_75t_L
hold63855	added	-	BUFx2_ASAP7_75t_L
hold63856	added	-	BUFx2_ASAP7_75t_L
hold63857	added	-	BUFx2_ASAP7_75t_L
hold63858	added	-	BUFx2_ASAP7_75t_L
hold63859	added	-	BUFx2_ASAP7_75t_L
hold63860	added	-	BUFx2_ASAP7_75t_L
hold63861	added	-	BUFx2_ASAP7_75t_L
hold63862	added	-	BUFx2_ASAP7_75t_L
hold63863	added	-	BUFx2_ASAP7_75t_L
hold63864	added	-	BUFx2_ASAP7_75t_L
hold63865	added	-	BUFx2_ASAP7_75t_L
hold63866	added	-	BUFx2_ASAP7_75t_L
hold63867	added	-	BUFx2_ASAP7_75t_L
hold63868	added	-	BUFx2_ASAP7_75t_L
hold63869	added	-	BUFx2_ASAP7_75t_L
hold63870	added	-	BUFx2_ASAP7_75t_L
hold63871	added	-	BUFx2_ASAP7_75t_L
hold63872	added	-	BUFx2_ASAP7_75t_L
hold63873	added	-	BUFx2_ASAP7_75t_L
hold63874	added	-	BUFx2_ASAP7_75t_L
hold63875	added	-	BUFx2_ASAP7_75t_L
hold63876	added	-	BUFx2_ASAP7_75t_L
hold63877	added	-	BUFx2_ASAP7_75t_L
hold63878	added	-	BUFx2_ASAP7_75t_L
hold63879	added	-	BUFx2_ASAP7_75t_L
hold63880	added	-	BUFx2_ASAP7_75t_L
hold63881	added	-	BUFx2_ASAP7_75t_L
hold63882	added	-	BUFx2_ASAP7_75t_L
hold63883	added	-	BUFx2_ASAP7_75t_L
hold63884	added	-	BUFx2_ASAP7_75t_L
hold63885	added	-	BUFx2_ASAP7_75t_L
hold63886	added	-	BUFx2_ASAP7_75t_L
hold63887	added	-	BUFx2_ASAP7_75t_L
hold63888	added	-	BUFx2_ASAP7_75t_L
hold63889	added	-	BUFx2_ASAP7_75t_L
hold63890	added	-	BUFx2_ASAP7_75t_L
hold63891	added	-	BUFx2_ASAP7_75t_L
hold63892	added	-	BUFx2_ASAP7_75t_L
hold63893	added	-	BUFx2_ASAP7_75t_L
hold63894	added	-	BUFx2_ASAP7_75t_L
hold63895	added	-	BUFx2_ASAP7_75t_L
hold63896	added	-	BUFx2_ASAP7_75t_L
hold63897	added	-	BUFx2_ASAP7_75t_L
hold63898	added	-	BUFx2_ASAP7_75t_L
hold63899	added	-	BUFx2_ASAP7_75t_L
hold63900	added	-	BUFx2_ASAP7_75t_L
hold63901	added	-	BUFx2_ASAP7_75t_L
hold63902	added	-	BUFx2_ASAP7_75t_L
hold63903	added	-	BUFx2_ASAP7_75t_L
hold63904	added	-	BUFx2_ASAP7_75t_L
hold63905	added	-	BUFx2_ASAP7_75t_L
hold63906	added	-	BUFx2_ASAP7_75t_L
hold63907	added	-	BUFx2_ASAP7_75t_L
hold63908	added	-	BUFx2_ASAP7_75t_L
hold63909	added	-	BUFx2_ASAP7_75t_L
hold63910	added	-	BUFx2_ASAP7_75t_L
hold63911	added	-	BUFx2_ASAP7_75t_L
hold63912	added	-	BUFx2_ASAP7_75t_L
hold63913	added	-	BUFx2_ASAP7_75t_L
hold63914	added	-	BUFx2_ASAP7_75t_L
hold63915	added	-	BUFx2_ASAP7_75t_L
hold63916	added	-	BUFx2_ASAP7_75t_L
hold63917	added	-	BUFx2_ASAP7_75t_L
hold63918	added	-	BUFx2_ASAP7_75t_L
hold63919	added	-	BUFx2_ASAP7_75t_L
hold63920	added	-	BUFx2_ASAP7_75t_L
hold63921	added	-	BUFx2_ASAP7_75t_L
hold63922	added	-	BUFx2_ASAP7_75t_L
hold63923	added	-	BUFx2_ASAP7_75t_L
hold63924	added	-	BUFx2_ASAP7_75t_L
hold63925	added	-	BUFx2_ASAP7_75t_L
hold63926	added	-	BUFx2_ASAP7_75t_L
hold63927	added	-	BUFx2_ASAP7_75t_L
hold63928	added	-	BUFx2_ASAP7_75t_L
hold63929	added	-	BUFx2_ASAP7_75t_L
hold63930	added	-	BUFx2_ASAP7_75t_L
hold63931	added	-	BUFx2_ASAP7_75t_L
hold63932	added	-	BUFx2_ASAP7_75t_L
hold63933	added	-	BUFx2_ASAP7_75t_L
hold63934	added	-	BUFx2_ASAP7_75t_L
hold63935	added	-	BUFx2_ASAP7_75t_L
hold63936	added	-	BUFx2_ASAP7_75t_L
hold63937	added	-	BUFx2_ASAP7_75t_L
hold63938	added	-	BUFx2_ASAP7_75t_L
hold63939	added	-	BUFx2_ASAP7_75t_L
hold63940	added	-	BUFx2_ASAP7_75t_L
hold63941	added	-	BUFx2_ASAP7_75t_L
hold63942	added	-	BUFx2_ASAP7_75t_L
hold63943	added	-	BUFx2_ASAP7_75t_L
hold63944	added	-	BUFx2_ASAP7_75t_L
hold63945	added	-	BUFx2_ASAP7_75t_L
hold63946	added	-	BUFx2_ASAP7_75t_L
hold63947	added	-	BUFx2_ASAP7_75t_L
hold63948	added	-	BUFx2_ASAP7_75t_L
hold63949	added	-	BUFx2_ASAP7_75t_L
hold63950	added	-	BUFx2_ASAP7_75t_L
hold63951	added	-	BUFx2_ASAP7_75t_L
hold63952	added	-	BUFx2_ASAP7_75t_L
hold63953	added	-	BUFx2_ASAP7_75t_L
hold63954	added	-	BUFx2_ASAP7_75t_L
hold63955	added	-	BUFx2_ASAP7_75t_L
hold63956	added	-	BUFx2_ASAP7_75t_L
hold63957	added	-	BUFx2_ASAP7_75t_L
hold63958	added	-	BUFx2_ASAP7_75t_L
hold63959	added	-	BUFx2_ASAP7_75t_L
hold63960	added	-	BUFx2_ASAP7_75t_L
hold63961	added	-	BUFx2_ASAP7_75t_L
hold63962	added	-	BUFx2_ASAP7_75t_L
hold63963	added	-	BUFx2_ASAP7_75t_L
hold63964	added	-	BUFx2_ASAP7_75t_L
hold63965	added	-	BUFx2_ASAP7_75t_L
hold63966	added	-	BUFx2_ASAP7_75t_L
hold63967	added	-	BUFx2_ASAP7_75t_L
hold63968	added	-	BUFx2_ASAP7_75t_L
hold63969	added	-	BUFx2_ASAP7_75t_L
hold63970	added	-	BUFx2_ASAP7_75t_L
hold63971	added	-	BUFx2_ASAP7_75t_L
hold63972	added	-	BUFx2_ASAP7_75t_L
hold63973	added	-	BUFx2_ASAP7_75t_L
hold63974	added	-	BUFx2_ASAP7_75t_L
hold63975	added	-	BUFx2_ASAP7_75t_L
hold63976	added	-	BUFx2_ASAP7_75t_L
hold63977	added	-	BUFx2_ASAP7_75t_L
hold63978	added	-	BUFx2_ASAP7_75t_L
hold63979	added	-	BUFx2_ASAP7_75t_L
hold63980	added	-	BUFx2_ASAP7_75t_L
hold63981	added	-	BUFx2_ASAP7_75t_L
hold63982	added	-	BUFx2_ASAP7_75t_L
hold63983	added	-	BUFx2_ASAP7_75t_L
hold63984	added	-	BUFx2_ASAP7_75t_L
hold63985	added	-	BUFx2_ASAP7_75t_L
hold63986	added	-	BUFx2_ASAP7_75t_L
hold63987	added	-	BUFx2_ASAP7_75t_L
hold63988	added	-	BUFx2_ASAP7_75t_L
hold63989	added	-	BUFx2_ASAP7_75t_L
hold63990	added	-	BUFx2_ASAP7_75t_L
hold63991	added	-	BUFx2_ASAP7_75t_L
hold63992	added	-	BUFx2_ASAP7_75t_L
hold63993	added	-	BUFx2_ASAP7_75t_L
hold63994	added	-	BUFx2_ASAP7_75t_L
hold63995	added	-	BUFx2_ASAP7_75t_L
hold63996	added	-	BUFx2_ASAP7_75t_L
hold63997	added	-	BUFx2_ASAP7_75t_L
hold63998	added	-	BUFx2_ASAP7_75t_L
hold63999	added	-	BUFx2_ASAP7_75t_L
hold64000	added	-	BUFx2_ASAP7_75t_L
hold64001	added	-	BUFx2_ASAP7_75t_L
hold64002	added	-	BUFx2_ASAP7_75t_L
