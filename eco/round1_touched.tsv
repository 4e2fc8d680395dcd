# Instances that ECO round 1 touched, written by eco/timing_eco.tcl (make eco)
# instance	change	from	to
_106609_	size	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
_106806_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_107261_	size	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L
_108704_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_108710_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_108916_	threshold	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_112078_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112470_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112480_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112631_	size	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL
_113032_	threshold	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL
_113034_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_114157_	size	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL
_114182_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_115276_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_121437_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_122019_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_122045_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_122856_	size	INVx6_ASAP7_75t_SL	INVx3_ASAP7_75t_L
_123122_	threshold	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL
_125140_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_126926_	size	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
_126928_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127427_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_127795_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_127809_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_128413_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_128522_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_128627_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_128971_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_129076_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_129343_	threshold	XNOR2x2_ASAP7_75t_L	XNOR2x2_ASAP7_75t_SL
_129345_	threshold	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL
_129346_	threshold	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL
_129503_	threshold	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL
_129509_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131367_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131414_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131418_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_131633_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_135223_	threshold	AO33x2_ASAP7_75t_L	AO33x2_ASAP7_75t_SL
_135806_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_135911_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136072_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_136599_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_136993_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_137029_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137125_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138050_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138216_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138408_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_142106_	threshold	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL
_147006_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147188_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_147476_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147534_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147873_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_148146_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148286_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148349_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148355_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148357_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148468_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148543_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149274_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149488_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149734_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149750_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_149955_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152367_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152706_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_153081_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_153140_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_154165_	threshold	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL
_154478_	size	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL
_154483_	size	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL
_156138_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156140_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156420_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156443_	threshold	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL
_156667_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156820_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156861_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156878_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157172_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157263_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157948_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158139_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158177_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158231_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_161822_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_162249_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162549_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_162551_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162637_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_163116_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_167990_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168080_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168176_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168284_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168421_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168615_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_168631_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168720_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_172472_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_172628_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_173115_	size	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
_173207_	threshold	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL
_173213_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_173284_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_175621_	threshold	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL
_175703_	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
_175790_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_175809_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175816_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_175876_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_176033_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_177206_	threshold	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL
_177221_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_177304_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_177309_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_177316_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_177485_	size	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_L
_177579_	size	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL
_177580_	size	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL
_177807_	threshold	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL
_179652_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_180350_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_180352_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_180911_	threshold	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L
_181483_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_181496_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_181848_	size	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL
_181957_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_182076_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_182302_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_182906_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_183017_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
_183105_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_183172_	size	AO21x2_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_183216_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_183225_	threshold	NOR2x2_ASAP7_75t_L	NOR2x2_ASAP7_75t_SL
_183392_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
g_lane\[0\].u_lane.a_im1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[0\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.conj2$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.negate5$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[8\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.row_im\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
g_lane\[2\].u_lane.ii_hi2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_im1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_low3\[23\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b3_im_low3\[24\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b5_im_high5\[23\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L
u_basis.b5_im_high5\[24\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L
u_basis.m2_2\[3\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_basis.m2_2\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m2_2\[6\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_basis.m4_4\[10\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_basis.m4_4\[11\]$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_basis.m4_4\[2\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_basis.m4_4\[3\]$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_basis.y_re2\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.cap_data_q\[59\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.cap_data_q\[62\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_im\[47\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[13\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.alpha\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_scalar.norm_im2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[3\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
u_scalar.shift_a\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_scalar.shift_c\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[4\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L
u_scalar.shift_c\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_a\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.factor_b\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.product\[31\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.vector_ex\[7\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
u_sequencer.norm_arrived$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[0\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[3\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[4\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
input934	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
input937	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
input970	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
input977	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
input992	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
input1015	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
rebuffer8418	size	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer8432	size	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer11353	size	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL
rebuffer16924	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_L
rebuffer17343	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer17425	threshold	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL
rebuffer17537	size	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL
rebuffer18101	size	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer21017	size	INVx2_ASAP7_75t_SL	INVx5_ASAP7_75t_SL
rebuffer21401	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer22789	moved	206172,75060	206712,75600
rebuffer22929	size	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
clkbuf_leaf_64_clk	size	BUFx4_ASAP7_75t_L	BUFx12f_ASAP7_75t_L
rebuffer24973	size	INVx3_ASAP7_75t_SL	INVx6_ASAP7_75t_SL
rebuffer24976	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL
rebuffer24980	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
rebuffer25325	moved	225504,77490	225450,77490
rebuffer25347	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
remap25896	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
remap25903	threshold	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L
remap25937	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
remap26169	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
remap26226	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
remap26227	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
rebuffer26305	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL
rebuffer26458	moved	206010,75060	205200,75060
rebuffer26570	size	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_L
remap27064	moved	206496,75060	207036,75600
remap27065	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer27827	size	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL
rebuffer28170	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
rebuffer28196	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
rebuffer28197	size	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL
hold28368	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28370	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28388	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28434	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28459	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28464	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28466	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28503	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28542	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28563	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28567	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28568	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28575	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28579	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28595	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28614	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28618	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28676	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28818	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28858	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28860	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold28991	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29005	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29039	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29103	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29138	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29151	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29355	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29375	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29382	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29397	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29433	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29477	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29548	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29611	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29619	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29692	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29694	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29696	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29697	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29743	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29765	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29766	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29775	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29792	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29811	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold29862	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold33055	threshold	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL
hold33597	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold36648	added	-	BUFx2_ASAP7_75t_L
hold36649	added	-	BUFx2_ASAP7_75t_L
hold36650	added	-	BUFx2_ASAP7_75t_L
hold36651	added	-	BUFx2_ASAP7_75t_L
hold36652	added	-	BUFx2_ASAP7_75t_L
hold36653	added	-	BUFx4_ASAP7_75t_L
hold36654	added	-	BUFx4_ASAP7_75t_L
hold36655	added	-	BUFx2_ASAP7_75t_L
hold36656	added	-	BUFx2_ASAP7_75t_L
hold36657	added	-	BUFx2_ASAP7_75t_L
hold36658	added	-	BUFx2_ASAP7_75t_L
hold36659	added	-	BUFx2_ASAP7_75t_L
hold36660	added	-	BUFx2_ASAP7_75t_L
hold36661	added	-	BUFx2_ASAP7_75t_L
hold36662	added	-	BUFx2_ASAP7_75t_L
hold36663	added	-	BUFx2_ASAP7_75t_L
hold36664	added	-	BUFx2_ASAP7_75t_L
hold36665	added	-	BUFx2_ASAP7_75t_L
hold36666	added	-	BUFx2_ASAP7_75t_L
hold36667	added	-	BUFx2_ASAP7_75t_L
hold36668	added	-	BUFx2_ASAP7_75t_L
hold36669	added	-	BUFx2_ASAP7_75t_L
hold36670	added	-	BUFx2_ASAP7_75t_L
hold36671	added	-	BUFx2_ASAP7_75t_L
hold36672	added	-	BUFx2_ASAP7_75t_L
hold36673	added	-	BUFx2_ASAP7_75t_L
hold36674	added	-	BUFx2_ASAP7_75t_L
hold36675	added	-	BUFx2_ASAP7_75t_L
hold36676	added	-	BUFx2_ASAP7_75t_L
hold36677	added	-	BUFx2_ASAP7_75t_L
hold36678	added	-	BUFx2_ASAP7_75t_L
hold36679	added	-	BUFx2_ASAP7_75t_L
hold36680	added	-	BUFx2_ASAP7_75t_L
hold36681	added	-	BUFx2_ASAP7_75t_L
hold36682	added	-	BUFx2_ASAP7_75t_L
hold36683	added	-	BUFx2_ASAP7_75t_L
hold36684	added	-	BUFx2_ASAP7_75t_L
hold36685	added	-	BUFx2_ASAP7_75t_L
hold36686	added	-	BUFx2_ASAP7_75t_L
hold36687	added	-	BUFx2_ASAP7_75t_L
hold36688	added	-	BUFx2_ASAP7_75t_L
hold36689	added	-	BUFx2_ASAP7_75t_L
hold36690	added	-	BUFx2_ASAP7_75t_L
hold36691	added	-	BUFx2_ASAP7_75t_L
hold36692	added	-	BUFx2_ASAP7_75t_L
hold36693	added	-	BUFx2_ASAP7_75t_L
hold36694	added	-	BUFx2_ASAP7_75t_L
hold36695	added	-	BUFx2_ASAP7_75t_L
hold36696	added	-	BUFx2_ASAP7_75t_L
hold36697	added	-	BUFx2_ASAP7_75t_L
hold36698	added	-	BUFx2_ASAP7_75t_L
hold36699	added	-	BUFx2_ASAP7_75t_L
hold36700	added	-	BUFx2_ASAP7_75t_L
hold36701	added	-	BUFx2_ASAP7_75t_L
hold36702	added	-	BUFx2_ASAP7_75t_L
hold36703	added	-	BUFx2_ASAP7_75t_L
hold36704	added	-	BUFx2_ASAP7_75t_L
hold36705	added	-	BUFx2_ASAP7_75t_L
hold36706	added	-	BUFx2_ASAP7_75t_L
hold36707	added	-	BUFx2_ASAP7_75t_L
hold36708	added	-	BUFx2_ASAP7_75t_L
hold36709	added	-	BUFx2_ASAP7_75t_L
hold36710	added	-	BUFx2_ASAP7_75t_L
hold36711	added	-	BUFx2_ASAP7_75t_L
hold36712	added	-	BUFx2_ASAP7_75t_L
hold36713	added	-	BUFx2_ASAP7_75t_L
hold36714	added	-	BUFx2_ASAP7_75t_L
hold36715	added	-	BUFx4_ASAP7_75t_L
hold36716	added	-	BUFx4_ASAP7_75t_L
hold36717	added	-	BUFx2_ASAP7_75t_L
hold36718	added	-	BUFx2_ASAP7_75t_L
hold36719	added	-	BUFx2_ASAP7_75t_L
hold36721	added	-	BUFx2_ASAP7_75t_L
hold36722	added	-	BUFx2_ASAP7_75t_L
hold36723	added	-	BUFx2_ASAP7_75t_L
hold36724	added	-	BUFx2_ASAP7_75t_L
hold36725	added	-	BUFx2_ASAP7_75t_L
hold36726	added	-	BUFx2_ASAP7_75t_L
hold36727	added	-	BUFx2_ASAP7_75t_L
hold36728	added	-	BUFx2_ASAP7_75t_L
hold36729	added	-	BUFx2_ASAP7_75t_L
hold36730	added	-	BUFx2_ASAP7_75t_L
hold36731	added	-	BUFx2_ASAP7_75t_L
hold36732	added	-	BUFx2_ASAP7_75t_L
hold36733	added	-	BUFx2_ASAP7_75t_L
hold36734	added	-	BUFx2_ASAP7_75t_L
hold36735	added	-	BUFx2_ASAP7_75t_L
hold36736	added	-	BUFx4_ASAP7_75t_L
hold36737	added	-	BUFx2_ASAP7_75t_L
hold36738	added	-	BUFx2_ASAP7_75t_L
hold36739	added	-	BUFx2_ASAP7_75t_L
hold36740	added	-	BUFx2_ASAP7_75t_L
hold36741	added	-	BUFx2_ASAP7_75t_L
hold36742	added	-	BUFx2_ASAP7_75t_L
hold36743	added	-	BUFx2_ASAP7_75t_L
hold36744	added	-	BUFx2_ASAP7_75t_L
hold36745	added	-	BUFx2_ASAP7_75t_L
hold36746	added	-	BUFx2_ASAP7_75t_L
hold36747	added	-	BUFx2_ASAP7_75t_L
hold36748	added	-	BUFx2_ASAP7_75t_L
hold36749	added	-	BUFx2_ASAP7_75t_L
hold36750	added	-	BUFx2_ASAP7_75t_L
hold36751	added	-	BUFx2_ASAP7_75t_L
hold36752	added	-	BUFx2_ASAP7_75t_L
hold36753	added	-	BUFx2_ASAP7_75t_L
hold36754	added	-	BUFx2_ASAP7_75t_L
hold36755	added	-	BUFx2_ASAP7_75t_L
hold36756	added	-	BUFx2_ASAP7_75t_L
hold36757	added	-	BUFx2_ASAP7_75t_L
hold36758	added	-	BUFx2_ASAP7_75t_L
hold36759	added	-	BUFx2_ASAP7_75t_L
hold36760	added	-	BUFx2_ASAP7_75t_L
hold36761	added	-	BUFx2_ASAP7_75t_L
hold36762	added	-	BUFx2_ASAP7_75t_L
hold36764	added	-	BUFx2_ASAP7_75t_L
hold36765	added	-	BUFx2_ASAP7_75t_L
hold36766	added	-	BUFx2_ASAP7_75t_L
hold36767	added	-	BUFx2_ASAP7_75t_L
hold36768	added	-	BUFx2_ASAP7_75t_L
hold36769	added	-	BUFx2_ASAP7_75t_L
hold36770	added	-	BUFx2_ASAP7_75t_L
hold36771	added	-	BUFx2_ASAP7_75t_L
hold36772	added	-	BUFx2_ASAP7_75t_L
hold36773	added	-	BUFx2_ASAP7_75t_L
hold36774	added	-	BUFx2_ASAP7_75t_L
hold36775	added	-	BUFx2_ASAP7_75t_L
hold36776	added	-	BUFx2_ASAP7_75t_L
hold36777	added	-	BUFx2_ASAP7_75t_L
hold36778	added	-	BUFx2_ASAP7_75t_L
hold36779	added	-	BUFx2_ASAP7_75t_L
hold36780	added	-	BUFx2_ASAP7_75t_L
hold36781	added	-	BUFx2_ASAP7_75t_L
hold36782	added	-	BUFx2_ASAP7_75t_L
hold36783	added	-	BUFx2_ASAP7_75t_L
hold36784	added	-	BUFx2_ASAP7_75t_L
hold36785	added	-	BUFx2_ASAP7_75t_L
hold36786	added	-	BUFx2_ASAP7_75t_L
hold36787	added	-	BUFx2_ASAP7_75t_L
hold36788	added	-	BUFx2_ASAP7_75t_L
hold36789	added	-	BUFx2_ASAP7_75t_L
hold36790	added	-	BUFx2_ASAP7_75t_L
hold36791	added	-	BUFx2_ASAP7_75t_L
hold36792	added	-	BUFx2_ASAP7_75t_L
hold36793	added	-	BUFx2_ASAP7_75t_L
hold36794	added	-	BUFx2_ASAP7_75t_L
hold36795	added	-	BUFx2_ASAP7_75t_L
hold36796	added	-	BUFx2_ASAP7_75t_L
hold36797	added	-	BUFx2_ASAP7_75t_L
hold36798	added	-	BUFx2_ASAP7_75t_L
hold36799	added	-	BUFx2_ASAP7_75t_L
hold36800	added	-	BUFx2_ASAP7_75t_L
hold36801	added	-	BUFx2_ASAP7_75t_L
hold36802	added	-	BUFx2_ASAP7_75t_L
hold36803	added	-	BUFx2_ASAP7_75t_L
hold36804	added	-	BUFx2_ASAP7_75t_L
hold36805	added	-	BUFx2_ASAP7_75t_L
hold36807	added	-	BUFx2_ASAP7_75t_L
hold36808	added	-	BUFx2_ASAP7_75t_L
hold36809	added	-	BUFx2_ASAP7_75t_L
hold36810	added	-	BUFx2_ASAP7_75t_L
hold36811	added	-	BUFx2_ASAP7_75t_L
hold36812	added	-	BUFx2_ASAP7_75t_L
hold36813	added	-	BUFx2_ASAP7_75t_L
hold36814	added	-	BUFx2_ASAP7_75t_L
hold36815	added	-	BUFx2_ASAP7_75t_L
hold36816	added	-	BUFx2_ASAP7_75t_L
hold36817	added	-	BUFx2_ASAP7_75t_L
hold36818	added	-	BUFx2_ASAP7_75t_L
hold36819	added	-	BUFx2_ASAP7_75t_L
hold36820	added	-	BUFx2_ASAP7_75t_L
hold36821	added	-	BUFx2_ASAP7_75t_L
hold36822	added	-	BUFx2_ASAP7_75t_L
hold36823	added	-	BUFx2_ASAP7_75t_L
hold36824	added	-	BUFx2_ASAP7_75t_L
hold36825	added	-	BUFx2_ASAP7_75t_L
hold36826	added	-	BUFx2_ASAP7_75t_L
hold36827	added	-	BUFx2_ASAP7_75t_L
hold36828	added	-	BUFx2_ASAP7_75t_L
hold36829	added	-	BUFx2_ASAP7_75t_L
hold36830	added	-	BUFx2_ASAP7_75t_L
hold36831	added	-	BUFx2_ASAP7_75t_L
hold36832	added	-	BUFx2_ASAP7_75t_L
hold36833	added	-	BUFx2_ASAP7_75t_L
hold36834	added	-	BUFx2_ASAP7_75t_L
hold36835	added	-	BUFx2_ASAP7_75t_L
hold36836	added	-	BUFx2_ASAP7_75t_L
hold36837	added	-	BUFx2_ASAP7_75t_L
hold36838	added	-	BUFx2_ASAP7_75t_L
hold36839	added	-	BUFx2_ASAP7_75t_L
hold36840	added	-	BUFx2_ASAP7_75t_L
hold36841	added	-	BUFx2_ASAP7_75t_L
hold36842	added	-	BUFx2_ASAP7_75t_L
hold36843	added	-	BUFx2_ASAP7_75t_L
hold36844	added	-	BUFx2_ASAP7_75t_L
hold36845	added	-	BUFx2_ASAP7_75t_L
hold36846	added	-	BUFx2_ASAP7_75t_L
hold36847	added	-	BUFx2_ASAP7_75t_L
hold36848	added	-	BUFx2_ASAP7_75t_L
hold36849	added	-	BUFx2_ASAP7_75t_L
hold36850	added	-	BUFx2_ASAP7_75t_L
hold36851	added	-	BUFx2_ASAP7_75t_L
hold36852	added	-	BUFx2_ASAP7_75t_L
hold36853	added	-	BUFx2_ASAP7_75t_L
hold36854	added	-	BUFx2_ASAP7_75t_L
hold36855	added	-	BUFx2_ASAP7_75t_L
hold36856	added	-	BUFx2_ASAP7_75t_L
hold36857	added	-	BUFx2_ASAP7_75t_L
hold36858	added	-	BUFx2_ASAP7_75t_L
hold36859	added	-	BUFx2_ASAP7_75t_L
hold36860	added	-	BUFx2_ASAP7_75t_L
hold36861	added	-	BUFx2_ASAP7_75t_L
hold36862	added	-	BUFx2_ASAP7_75t_L
hold36863	added	-	BUFx2_ASAP7_75t_L
hold36864	added	-	BUFx2_ASAP7_75t_L
hold36865	added	-	BUFx2_ASAP7_75t_L
hold36866	added	-	BUFx2_ASAP7_75t_L
hold36867	added	-	BUFx2_ASAP7_75t_L
hold36868	added	-	BUFx2_ASAP7_75t_L
hold36869	added	-	BUFx2_ASAP7_75t_L
hold36870	added	-	BUFx2_ASAP7_75t_L
hold36871	added	-	BUFx2_ASAP7_75t_L
hold36872	added	-	BUFx2_ASAP7_75t_L
hold36873	added	-	BUFx2_ASAP7_75t_L
hold36874	added	-	BUFx2_ASAP7_75t_L
hold36875	added	-	BUFx2_ASAP7_75t_L
hold36876	added	-	BUFx2_ASAP7_75t_L
hold36877	added	-	BUFx2_ASAP7_75t_L
hold36878	added	-	BUFx2_ASAP7_75t_L
hold36879	added	-	BUFx2_ASAP7_75t_L
hold36880	added	-	BUFx2_ASAP7_75t_L
hold36881	added	-	BUFx2_ASAP7_75t_L
hold36882	added	-	BUFx2_ASAP7_75t_L
hold36883	added	-	BUFx2_ASAP7_75t_L
hold36884	added	-	BUFx2_ASAP7_75t_L
hold36885	added	-	BUFx2_ASAP7_75t_L
hold36886	added	-	BUFx2_ASAP7_75t_L
hold36887	added	-	BUFx2_ASAP7_75t_L
hold36888	added	-	BUFx2_ASAP7_75t_L
hold36889	added	-	BUFx2_ASAP7_75t_L
hold36890	added	-	BUFx2_ASAP7_75t_L
hold36891	added	-	BUFx2_ASAP7_75t_L
hold36892	added	-	BUFx2_ASAP7_75t_L
hold36893	added	-	BUFx2_ASAP7_75t_L
hold36894	added	-	BUFx2_ASAP7_75t_L
hold36895	added	-	BUFx2_ASAP7_75t_L
hold36896	added	-	BUFx2_ASAP7_75t_L
hold36897	added	-	BUFx2_ASAP7_75t_L
hold36898	added	-	BUFx2_ASAP7_75t_L
hold36899	added	-	BUFx2_ASAP7_75t_L
hold36900	added	-	BUFx2_ASAP7_75t_L
hold36901	added	-	BUFx2_ASAP7_75t_L
hold36902	added	-	BUFx2_ASAP7_75t_L
hold36903	added	-	BUFx2_ASAP7_75t_L
hold36904	added	-	BUFx2_ASAP7_75t_L
hold36905	added	-	BUFx2_ASAP7_75t_L
hold36906	added	-	BUFx2_ASAP7_75t_L
hold36907	added	-	BUFx2_ASAP7_75t_L
hold36908	added	-	BUFx2_ASAP7_75t_L
hold36909	added	-	BUFx2_ASAP7_75t_L
hold36910	added	-	BUFx2_ASAP7_75t_L
hold36911	added	-	BUFx2_ASAP7_75t_L
hold36912	added	-	BUFx2_ASAP7_75t_L
hold36913	added	-	BUFx2_ASAP7_75t_L
hold36914	added	-	BUFx2_ASAP7_75t_L
hold36915	added	-	BUFx2_ASAP7_75t_L
hold36916	added	-	BUFx2_ASAP7_75t_L
hold36917	added	-	BUFx2_ASAP7_75t_L
hold36918	added	-	BUFx2_ASAP7_75t_L
hold36919	added	-	BUFx2_ASAP7_75t_L
hold36920	added	-	BUFx2_ASAP7_75t_L
hold36921	added	-	BUFx2_ASAP7_75t_L
hold36922	added	-	BUFx2_ASAP7_75t_L
hold36923	added	-	BUFx2_ASAP7_75t_L
hold36924	added	-	BUFx2_ASAP7_75t_L
hold36925	added	-	BUFx2_ASAP7_75t_L
hold36926	added	-	BUFx2_ASAP7_75t_L
hold36927	added	-	BUFx2_ASAP7_75t_L
hold36928	added	-	BUFx2_ASAP7_75t_L
hold36929	added	-	BUFx2_ASAP7_75t_L
hold36930	added	-	BUFx2_ASAP7_75t_L
hold36931	added	-	BUFx2_ASAP7_75t_L
hold36932	added	-	BUFx2_ASAP7_75t_L
hold36933	added	-	BUFx2_ASAP7_75t_L
hold36934	added	-	BUFx2_ASAP7_75t_L
hold36935	added	-	BUFx2_ASAP7_75t_L
hold36936	added	-	BUFx2_ASAP7_75t_L
hold36937	added	-	BUFx2_ASAP7_75t_L
hold36938	added	-	BUFx2_ASAP7_75t_L
hold36939	added	-	BUFx2_ASAP7_75t_L
hold36940	added	-	BUFx2_ASAP7_75t_L
hold36941	added	-	BUFx2_ASAP7_75t_L
