# Instances that ECO round 1 touched, written by eco/timing_eco.tcl (make eco)
# instance	change	from	to
_106829_	threshold	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL
_107263_	moved	206550,75060	206712,75330
_108704_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_108710_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_108718_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_110366_	threshold	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL
_110481_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_111863_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_112082_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_112491_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_113071_	threshold	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL
_113097_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_113584_	size	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_L
_115276_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_122031_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_126803_	threshold	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL
_127888_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_128413_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_128418_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_129242_	threshold	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL
_129344_	threshold	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL
_129502_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131414_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131446_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_131755_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131762_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_135350_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_135504_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_135508_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_135532_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_135679_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_135681_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_135765_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_135848_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136126_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_136599_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138422_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_142070_	size	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL
_146882_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147476_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147873_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_148146_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148355_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148357_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148468_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149071_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_149492_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_151371_	threshold	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL
_152367_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152379_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_153134_	threshold	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL
_156719_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156861_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156945_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157202_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157263_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157455_	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
_157461_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_157927_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_157940_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_162158_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_162249_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162250_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162316_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_167988_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168405_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_168431_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_168454_	size	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL
_168515_	threshold	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL
_168608_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_168783_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_170335_	threshold	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL
_173235_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_175550_	moved	56322,85050	56268,85050
_175612_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175725_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175790_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_175809_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175815_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_177511_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_177573_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
_177697_	size	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL
_177807_	threshold	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL
_179187_	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
_179607_	size	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_179615_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL
_180901_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
_180903_	moved	217566,77220	217512,77220
_180906_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
_180921_	size	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL
_180928_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
_180929_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
_182063_	size	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL
_182160_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_182174_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_182577_	threshold	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL
_182621_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_182761_	threshold	XNOR2x1_ASAP7_75t_L	XNOR2x1_ASAP7_75t_SL
_182861_	size	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL
_182889_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL
_182891_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
_183129_	size	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL
_183172_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_183200_	threshold	XNOR2x1_ASAP7_75t_L	XNOR2x1_ASAP7_75t_SL
_183228_	threshold	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_183284_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_183334_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
_183346_	size	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL
_183348_	threshold	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_L
_183359_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
g_lane\[0\].u_lane.a_im1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[0\].u_lane.a_re1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.ii_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[34\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[36\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[15\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_hi2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[19\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.iq_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_im3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[4\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.conj2$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[2\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.ii_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[26\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[33\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[34\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[37\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[38\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_im3\[41\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[35\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[37\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_lo2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_lo2\[24\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qi_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[3\].u_lane.b_im1\[2\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_hi2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.ii_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[39\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_im3\[41\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[41\]$_DFF_P_	threshold	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[30\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[31\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[23\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[28\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[29\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[32\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_re_high3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_re_high3\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_re_low3\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_high5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_high5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_im_low5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b5_re_low5\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_high7\[21\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_im_high7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_high7\[21\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b7_re_low7\[24\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m2_2\[10\]$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_basis.m2_2\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m4_low3\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m4_low3\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_6\[11\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_high5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m6_low5\[23\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.square_im_high1\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.square_im_high1\[22\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.square_re_high1\[18\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.cap_data_q\[58\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_re\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[2\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
u_reduce.node_im\[2\]\[0\]\[3\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
u_reduce.node_im\[2\]\[0\]\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_re\[2\]\[0\]\[7\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.alpha\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_scalar.energy4\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.energy4\[41\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[7\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.er_next\[8\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[18\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[22\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_im3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_re3\[17\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.high_re3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[21\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_im3\[25\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[18\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.low_re3\[27\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_im2\[13\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_low_re\[36\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.q_product_im\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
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
u_scalar.shift_q\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_q\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[25\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[31\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[12\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[15\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.remainder\[17\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_sequencer.issued$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[0\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[3\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[4\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
rebuffer1231	size	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer11423	size	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
rebuffer11426	size	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_SL
rebuffer16487	size	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL
rebuffer17450	size	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer22788	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
scan_in_0_buffer	size	BUFx3_ASAP7_75t_L	BUFx2_ASAP7_75t_L
hold24722	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
clkbuf_leaf_64_clk	size	BUFx4_ASAP7_75t_L	BUFx12f_ASAP7_75t_L
remap25524	size	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL
remap25702	size	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL
remap26046	threshold	AOI221x1_ASAP7_75t_L	AOI221x1_ASAP7_75t_SL
rebuffer26557	moved	206388,75060	206550,75330
rebuffer26610	size	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer26666	size	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL
rebuffer27622	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer27628	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer27634	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
hold27963	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28039	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28058	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28060	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28075	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28111	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28116	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28126	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28150	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28541	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28598	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28613	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28614	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28648	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28846	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28889	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28891	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28956	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28968	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28974	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29034	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29044	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29082	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29087	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29089	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29161	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29162	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29207	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29232	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29256	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29261	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29266	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29267	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29281	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold41205	added	-	BUFx2_ASAP7_75t_L
hold41206	added	-	BUFx2_ASAP7_75t_L
hold41207	added	-	BUFx2_ASAP7_75t_L
hold41208	added	-	BUFx2_ASAP7_75t_L
hold41209	added	-	BUFx2_ASAP7_75t_L
hold41210	added	-	BUFx2_ASAP7_75t_L
hold41211	added	-	BUFx2_ASAP7_75t_L
hold41212	added	-	BUFx2_ASAP7_75t_L
hold41213	added	-	BUFx2_ASAP7_75t_L
hold41214	added	-	BUFx2_ASAP7_75t_L
hold41215	added	-	BUFx2_ASAP7_75t_L
hold41216	added	-	BUFx2_ASAP7_75t_L
hold41217	added	-	BUFx2_ASAP7_75t_L
hold41218	added	-	BUFx2_ASAP7_75t_L
hold41219	added	-	BUFx2_ASAP7_75t_L
hold41220	added	-	BUFx2_ASAP7_75t_L
hold41221	added	-	BUFx2_ASAP7_75t_L
hold41222	added	-	BUFx2_ASAP7_75t_L
hold41223	added	-	BUFx2_ASAP7_75t_L
hold41224	added	-	BUFx2_ASAP7_75t_L
hold41225	added	-	BUFx2_ASAP7_75t_L
hold41226	added	-	BUFx2_ASAP7_75t_L
hold41227	added	-	BUFx2_ASAP7_75t_L
hold41228	added	-	BUFx2_ASAP7_75t_L
hold41229	added	-	BUFx2_ASAP7_75t_L
hold41230	added	-	BUFx2_ASAP7_75t_L
hold41231	added	-	BUFx2_ASAP7_75t_L
hold41232	added	-	BUFx2_ASAP7_75t_L
hold41233	added	-	BUFx2_ASAP7_75t_L
hold41234	added	-	BUFx2_ASAP7_75t_L
hold41235	added	-	BUFx2_ASAP7_75t_L
hold41236	added	-	BUFx2_ASAP7_75t_L
hold41237	added	-	BUFx2_ASAP7_75t_L
hold41238	added	-	BUFx2_ASAP7_75t_L
hold41239	added	-	BUFx2_ASAP7_75t_L
hold41240	added	-	BUFx2_ASAP7_75t_L
hold41241	added	-	BUFx2_ASAP7_75t_L
hold41242	added	-	BUFx2_ASAP7_75t_L
hold41243	added	-	BUFx2_ASAP7_75t_L
hold41244	added	-	BUFx2_ASAP7_75t_L
hold41245	added	-	BUFx2_ASAP7_75t_L
hold41246	added	-	BUFx2_ASAP7_75t_L
hold41247	added	-	BUFx2_ASAP7_75t_L
hold41248	added	-	BUFx2_ASAP7_75t_L
hold41249	added	-	BUFx2_ASAP7_75t_L
hold41250	added	-	BUFx2_ASAP7_75t_L
hold41251	added	-	BUFx2_ASAP7_75t_L
hold41252	added	-	BUFx2_ASAP7_75t_L
hold41253	added	-	BUFx2_ASAP7_75t_L
hold41254	added	-	BUFx2_ASAP7_75t_L
hold41255	added	-	BUFx2_ASAP7_75t_L
hold41256	added	-	BUFx2_ASAP7_75t_L
hold41257	added	-	BUFx2_ASAP7_75t_L
hold41258	added	-	BUFx2_ASAP7_75t_L
hold41259	added	-	BUFx2_ASAP7_75t_L
hold41260	added	-	BUFx2_ASAP7_75t_L
hold41261	added	-	BUFx2_ASAP7_75t_L
hold41262	added	-	BUFx2_ASAP7_75t_L
hold41263	added	-	BUFx2_ASAP7_75t_L
hold41264	added	-	BUFx2_ASAP7_75t_L
hold41265	added	-	BUFx2_ASAP7_75t_L
hold41266	added	-	BUFx2_ASAP7_75t_L
hold41267	added	-	BUFx2_ASAP7_75t_L
hold41268	added	-	BUFx2_ASAP7_75t_L
hold41269	added	-	BUFx2_ASAP7_75t_L
hold41270	added	-	BUFx2_ASAP7_75t_L
hold41271	added	-	BUFx2_ASAP7_75t_L
hold41272	added	-	BUFx2_ASAP7_75t_L
hold41273	added	-	BUFx2_ASAP7_75t_L
hold41274	added	-	BUFx2_ASAP7_75t_L
hold41275	added	-	BUFx2_ASAP7_75t_L
hold41276	added	-	BUFx2_ASAP7_75t_L
hold41277	added	-	BUFx2_ASAP7_75t_L
hold41278	added	-	BUFx2_ASAP7_75t_L
hold41279	added	-	BUFx2_ASAP7_75t_L
hold41280	added	-	BUFx2_ASAP7_75t_L
hold41281	added	-	BUFx2_ASAP7_75t_L
hold41282	added	-	BUFx2_ASAP7_75t_L
hold41283	added	-	BUFx2_ASAP7_75t_L
hold41284	added	-	BUFx2_ASAP7_75t_L
hold41285	added	-	BUFx2_ASAP7_75t_L
hold41286	added	-	BUFx2_ASAP7_75t_L
hold41287	added	-	BUFx2_ASAP7_75t_L
hold41288	added	-	BUFx2_ASAP7_75t_L
hold41289	added	-	BUFx2_ASAP7_75t_L
hold41290	added	-	BUFx2_ASAP7_75t_L
hold41291	added	-	BUFx2_ASAP7_75t_L
hold41292	added	-	BUFx2_ASAP7_75t_L
hold41293	added	-	BUFx2_ASAP7_75t_L
hold41294	added	-	BUFx2_ASAP7_75t_L
hold41295	added	-	BUFx2_ASAP7_75t_L
hold41296	added	-	BUFx2_ASAP7_75t_L
hold41297	added	-	BUFx2_ASAP7_75t_L
hold41298	added	-	BUFx2_ASAP7_75t_L
hold41299	added	-	BUFx2_ASAP7_75t_L
hold41300	added	-	BUFx2_ASAP7_75t_L
hold41301	added	-	BUFx2_ASAP7_75t_L
hold41302	added	-	BUFx2_ASAP7_75t_L
hold41303	added	-	BUFx2_ASAP7_75t_L
hold41304	added	-	BUFx2_ASAP7_75t_L
hold41305	added	-	BUFx2_ASAP7_75t_L
hold41306	added	-	BUFx2_ASAP7_75t_L
hold41307	added	-	BUFx2_ASAP7_75t_L
hold41308	added	-	BUFx2_ASAP7_75t_L
hold41309	added	-	BUFx2_ASAP7_75t_L
hold41310	added	-	BUFx2_ASAP7_75t_L
hold41311	added	-	BUFx2_ASAP7_75t_L
hold41312	added	-	BUFx2_ASAP7_75t_L
hold41313	added	-	BUFx2_ASAP7_75t_L
hold41314	added	-	BUFx2_ASAP7_75t_L
hold41315	added	-	BUFx2_ASAP7_75t_L
hold41316	added	-	BUFx2_ASAP7_75t_L
hold41317	added	-	BUFx2_ASAP7_75t_L
hold41318	added	-	BUFx2_ASAP7_75t_L
hold41319	added	-	BUFx2_ASAP7_75t_L
hold41320	added	-	BUFx2_ASAP7_75t_L
hold41321	added	-	BUFx2_ASAP7_75t_L
hold41322	added	-	BUFx2_ASAP7_75t_L
hold41323	added	-	BUFx2_ASAP7_75t_L
hold41324	added	-	BUFx2_ASAP7_75t_L
hold41325	added	-	BUFx2_ASAP7_75t_L
hold41326	added	-	BUFx2_ASAP7_75t_L
hold41327	added	-	BUFx2_ASAP7_75t_L
hold41328	added	-	BUFx2_ASAP7_75t_L
hold41329	added	-	BUFx2_ASAP7_75t_L
hold41330	added	-	BUFx2_ASAP7_75t_L
hold41331	added	-	BUFx2_ASAP7_75t_L
hold41332	added	-	BUFx2_ASAP7_75t_L
hold41333	added	-	BUFx2_ASAP7_75t_L
hold41334	added	-	BUFx2_ASAP7_75t_L
hold41335	added	-	BUFx2_ASAP7_75t_L
hold41336	added	-	BUFx2_ASAP7_75t_L
hold41337	added	-	BUFx2_ASAP7_75t_L
hold41338	added	-	BUFx2_ASAP7_75t_L
hold41339	added	-	BUFx2_ASAP7_75t_L
hold41340	added	-	BUFx2_ASAP7_75t_L
hold41342	added	-	BUFx2_ASAP7_75t_L
hold41343	added	-	BUFx2_ASAP7_75t_L
hold41344	added	-	BUFx2_ASAP7_75t_L
hold41345	added	-	BUFx2_ASAP7_75t_L
hold41346	added	-	BUFx2_ASAP7_75t_L
hold41347	added	-	BUFx2_ASAP7_75t_L
hold41348	added	-	BUFx2_ASAP7_75t_L
hold41349	added	-	BUFx2_ASAP7_75t_L
hold41350	added	-	BUFx2_ASAP7_75t_L
hold41351	added	-	BUFx2_ASAP7_75t_L
hold41352	added	-	BUFx2_ASAP7_75t_L
hold41353	added	-	BUFx2_ASAP7_75t_L
hold41354	added	-	BUFx2_ASAP7_75t_L
hold41355	added	-	BUFx2_ASAP7_75t_L
hold41356	added	-	BUFx2_ASAP7_75t_L
hold41357	added	-	BUFx2_ASAP7_75t_L
hold41358	added	-	BUFx2_ASAP7_75t_L
hold41359	added	-	BUFx2_ASAP7_75t_L
hold41360	added	-	BUFx2_ASAP7_75t_L
hold41361	added	-	BUFx2_ASAP7_75t_L
hold41362	added	-	BUFx2_ASAP7_75t_L
hold41363	added	-	BUFx2_ASAP7_75t_L
hold41364	added	-	BUFx2_ASAP7_75t_L
hold41365	added	-	BUFx2_ASAP7_75t_L
hold41366	added	-	BUFx2_ASAP7_75t_L
hold41367	added	-	BUFx2_ASAP7_75t_L
hold41368	added	-	BUFx2_ASAP7_75t_L
hold41369	added	-	BUFx2_ASAP7_75t_L
hold41370	added	-	BUFx2_ASAP7_75t_L
hold41371	added	-	BUFx2_ASAP7_75t_L
hold41372	added	-	BUFx2_ASAP7_75t_L
hold41373	added	-	BUFx2_ASAP7_75t_L
hold41374	added	-	BUFx2_ASAP7_75t_L
hold41375	added	-	BUFx2_ASAP7_75t_L
hold41376	added	-	BUFx2_ASAP7_75t_L
hold41377	added	-	BUFx2_ASAP7_75t_L
hold41379	added	-	BUFx2_ASAP7_75t_L
hold41380	added	-	BUFx2_ASAP7_75t_L
hold41381	added	-	BUFx2_ASAP7_75t_L
hold41382	added	-	BUFx2_ASAP7_75t_L
hold41383	added	-	BUFx2_ASAP7_75t_L
hold41384	added	-	BUFx2_ASAP7_75t_L
hold41385	added	-	BUFx2_ASAP7_75t_L
hold41386	added	-	BUFx2_ASAP7_75t_L
hold41387	added	-	BUFx2_ASAP7_75t_L
hold41388	added	-	BUFx2_ASAP7_75t_L
hold41389	added	-	BUFx2_ASAP7_75t_L
hold41390	added	-	BUFx2_ASAP7_75t_L
hold41391	added	-	BUFx2_ASAP7_75t_L
hold41392	added	-	BUFx2_ASAP7_75t_L
hold41393	added	-	BUFx2_ASAP7_75t_L
hold41394	added	-	BUFx2_ASAP7_75t_L
hold41395	added	-	BUFx2_ASAP7_75t_L
hold41396	added	-	BUFx2_ASAP7_75t_L
hold41397	added	-	BUFx2_ASAP7_75t_L
hold41398	added	-	BUFx2_ASAP7_75t_L
hold41399	added	-	BUFx2_ASAP7_75t_L
hold41400	added	-	BUFx2_ASAP7_75t_L
hold41401	added	-	BUFx2_ASAP7_75t_L
hold41402	added	-	BUFx2_ASAP7_75t_L
hold41403	added	-	BUFx2_ASAP7_75t_L
hold41404	added	-	BUFx2_ASAP7_75t_L
hold41405	added	-	BUFx2_ASAP7_75t_L
hold41406	added	-	BUFx2_ASAP7_75t_L
hold41407	added	-	BUFx2_ASAP7_75t_L
hold41408	added	-	BUFx2_ASAP7_75t_L
hold41409	added	-	BUFx2_ASAP7_75t_L
hold41410	added	-	BUFx2_ASAP7_75t_L
hold41411	added	-	BUFx2_ASAP7_75t_L
hold41412	added	-	BUFx2_ASAP7_75t_L
hold41413	added	-	BUFx2_ASAP7_75t_L
hold41414	added	-	BUFx2_ASAP7_75t_L
hold41415	added	-	BUFx2_ASAP7_75t_L
hold41416	added	-	BUFx2_ASAP7_75t_L
hold41417	added	-	BUFx2_ASAP7_75t_L
hold41418	added	-	BUFx2_ASAP7_75t_L
hold41419	added	-	BUFx2_ASAP7_75t_L
hold41420	added	-	BUFx2_ASAP7_75t_L
hold41421	added	-	BUFx2_ASAP7_75t_L
hold41422	added	-	BUFx2_ASAP7_75t_L
hold41423	added	-	BUFx2_ASAP7_75t_L
hold41424	added	-	BUFx2_ASAP7_75t_L
hold41425	added	-	BUFx2_ASAP7_75t_L
hold41426	added	-	BUFx2_ASAP7_75t_L
hold41427	added	-	BUFx2_ASAP7_75t_L
hold41428	added	-	BUFx2_ASAP7_75t_L
hold41429	added	-	BUFx2_ASAP7_75t_L
hold41430	added	-	BUFx2_ASAP7_75t_L
hold41431	added	-	BUFx2_ASAP7_75t_L
hold41432	added	-	BUFx2_ASAP7_75t_L
hold41433	added	-	BUFx2_ASAP7_75t_L
hold41434	added	-	BUFx2_ASAP7_75t_L
hold41435	added	-	BUFx2_ASAP7_75t_L
hold41436	added	-	BUFx2_ASAP7_75t_L
hold41437	added	-	BUFx2_ASAP7_75t_L
hold41438	added	-	BUFx2_ASAP7_75t_L
hold41439	added	-	BUFx2_ASAP7_75t_L
hold41440	added	-	BUFx2_ASAP7_75t_L
hold41441	added	-	BUFx2_ASAP7_75t_L
hold41442	added	-	BUFx2_ASAP7_75t_L
hold41443	added	-	BUFx2_ASAP7_75t_L
hold41444	added	-	BUFx2_ASAP7_75t_L
hold41445	added	-	BUFx2_ASAP7_75t_L
hold41446	added	-	BUFx2_ASAP7_75t_L
hold41447	added	-	BUFx2_ASAP7_75t_L
hold41448	added	-	BUFx2_ASAP7_75t_L
hold41449	added	-	BUFx2_ASAP7_75t_L
hold41450	added	-	BUFx2_ASAP7_75t_L
