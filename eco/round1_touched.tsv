# Instances that ECO round 1 touched, written by eco/timing_eco.tcl (make eco)
# instance	change	from	to
_106798_	size	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL
_107263_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
_108720_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_108870_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_110172_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_110481_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_111761_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_111762_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_111772_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_112078_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_112635_	size	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
_113049_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_113517_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_113518_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_113594_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
_114171_	size	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL
_114178_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_114855_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_114879_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_114984_	size	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL
_114988_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_114994_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_115273_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_115276_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_119735_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_119770_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_121573_	moved	209682,91260	209736,91260
_121855_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_121856_	threshold	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL
_121857_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_126370_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_126961_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127125_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_127129_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_127155_	size	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL
_127189_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127610_	threshold	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL
_127632_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_127795_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_127888_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_128854_	size	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL
_128907_	moved	206550,75060	207036,75600
_128955_	threshold	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL
_128966_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_129076_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_129235_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_129346_	size	OA332x1_ASAP7_75t_L	OA332x2_ASAP7_75t_SL
_129509_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_129559_	threshold	AOI211x1_ASAP7_75t_L	AOI211x1_ASAP7_75t_SL
_129573_	threshold	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL
_131364_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_131367_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131373_	threshold	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL
_131414_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131598_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131762_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131782_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_131906_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_131907_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_134847_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_134857_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_135223_	threshold	AO33x2_ASAP7_75t_L	AO33x2_ASAP7_75t_SL
_135350_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_135472_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_135679_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_135806_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_135848_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136183_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136229_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136231_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136480_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_136484_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_136498_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136499_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_136526_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_136599_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_136788_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_136918_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_137125_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137370_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_137379_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137390_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137405_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137622_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137888_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137897_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_137907_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138052_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138216_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138369_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138414_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_138417_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_138418_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_138422_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_139734_	threshold	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL
_139737_	threshold	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL
_139754_	threshold	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL
_147199_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147476_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_147872_	threshold	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL
_148146_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148159_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148211_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148346_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148357_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148894_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_148968_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_149071_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_149452_	threshold	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL
_149742_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_151375_	threshold	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL
_152259_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152333_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_152337_	threshold	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL
_152369_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_152584_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152665_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152694_	threshold	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL
_152695_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152705_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152706_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_152882_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156140_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156343_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156420_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156565_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156859_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156873_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156904_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156905_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156925_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_156988_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157036_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157070_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_157106_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157110_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157242_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157276_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157454_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_157502_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_157821_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
_157948_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158139_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158175_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158253_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_158259_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_161822_	threshold	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL
_162157_	threshold	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL
_162249_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162250_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162285_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162318_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162328_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162418_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162440_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162444_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162501_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_162617_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162626_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_162637_	threshold	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL
_163128_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_163143_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_167988_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_167990_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168086_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168405_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_168421_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_168431_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_168516_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_168594_	threshold	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL
_168612_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_168720_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_172241_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL
_172274_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_172341_	threshold	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL
_172379_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_172555_	threshold	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL
_172632_	threshold	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL
_172861_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_172908_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_172999_	threshold	OA332x2_ASAP7_75t_SL	OA332x2_ASAP7_75t_L
_173018_	size	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL
_173056_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_173133_	threshold	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL
_173588_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_173633_	threshold	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL
_173642_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_173647_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_173775_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_173813_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_175550_	moved	56484,85050	56430,85050
_175789_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_175811_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_175924_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_176058_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_176103_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_177309_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_177409_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_177511_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_177648_	threshold	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL
_177652_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_177871_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_178428_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_178434_	threshold	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL
_179238_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_179375_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_179620_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_179653_	threshold	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL
_179655_	threshold	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL
_180449_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_180465_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_180856_	size	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL
_180919_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_180970_	size	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_L
_180983_	size	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL
_180989_	threshold	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL
_181953_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_181957_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_182011_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_182072_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_L
_182156_	threshold	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL
_182299_	size	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L
_182301_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_182598_	size	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL
_182612_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_182835_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
_182842_	threshold	NAND2x2_ASAP7_75t_SL	NAND2x2_ASAP7_75t_L
_182892_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_182909_	size	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L
_183098_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_183102_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_183107_	size	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L
_183149_	size	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL
_183201_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
_183213_	size	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
_183280_	size	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL
_183290_	size	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL
_183293_	size	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL
_183300_	threshold	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_L
_183316_	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
_183323_	threshold	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L
g_lane\[0\].u_lane.a_im1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[0\].u_lane.a_re1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.a_re1\[3\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[0\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.conj2$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.iq_hi2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.qi_hi2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[0\].u_lane.qq_hi2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[0\].u_lane.round_a4$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_im1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.a_re1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[1\].u_lane.ii_lo2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qi_lo2\[10\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[1\].u_lane.qq_lo2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[10\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
g_lane\[2\].u_lane.a_im1\[11\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[4\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[8\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_im1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[2\].u_lane.a_re1\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.b_im1\[1\]$_DFF_P_	size	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[0\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[2\].u_lane.iq_lo2\[8\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[2\].u_lane.qq_lo2\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
g_lane\[2\].u_lane.qq_lo2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_im1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[11\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.a_re1\[9\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
g_lane\[3\].u_lane.iq_hi2\[0\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
g_lane\[3\].u_lane.product_re3\[40\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qi_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_hi2\[2\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
g_lane\[3\].u_lane.qq_lo2\[9\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.b3_im_high3\[23\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b3_im_high3\[24\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b3_re_high3\[23\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b3_re_high3\[24\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b5_re_high5\[23\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.b5_re_high5\[24\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_basis.m2_2\[10\]$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L
u_basis.m2_2\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.m4_4\[10\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_basis.m4_4\[11\]$_DFFE_PP_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_basis.y_re2\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_basis.y_re4\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_capture.x_re\[47\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_im\[2\]\[0\]\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_re\[2\]\[0\]\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_re\[2\]\[0\]\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_reduce.node_re\[2\]\[0\]\[7\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L
u_scalar.eq\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_scalar.eq\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_im2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_im2\[3\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[14\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.norm_re2\[1\]$_DFF_P_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[0\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_a\[5\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL
u_scalar.shift_c\[1\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[3\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[4\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.shift_c\[5\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L
u_scalar.u_float.factor_a\[2\]$_DFFE_PP_	threshold	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL
u_scalar.u_float.step\[0\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_scalar.u_float.step\[3\]$_DFFE_PP_	size	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL
u_sequencer.state\[0\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[1\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[2\]$_DFF_P_	size	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[3\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
u_sequencer.state\[4\]$_DFF_P_	size	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL
input996	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
rebuffer8407	size	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
rebuffer11300	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL
rebuffer16484	size	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL
rebuffer17340	size	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer17387	size	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL
rebuffer21015	size	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer21144	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_L
rebuffer21146	size	BUFx3_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL
rebuffer21827	size	BUFx5_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL
rebuffer21951	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer21983	threshold	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL
rebuffer22849	size	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer22971	size	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL
load_slew23129	size	BUFx4_ASAP7_75t_L	BUFx2_ASAP7_75t_L
load_slew23132	size	BUFx4_ASAP7_75t_L	BUFx2_ASAP7_75t_L
clkbuf_leaf_64_clk	size	BUFx4_ASAP7_75t_L	BUFx12f_ASAP7_75t_L
rebuffer24984	size	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL
rebuffer25109	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer25151	size	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL
rebuffer25225	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
rebuffer25344	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
rebuffer26251	size	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL
rebuffer26355	moved	206226,75060	206712,75600
rebuffer26402	size	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L
rebuffer27992	threshold	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_L
rebuffer28050	size	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL
rebuffer28162	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer28185	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer29353	size	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer29387	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L
rebuffer29420	size	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL
rebuffer30688	size	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL
rebuffer30714	size	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL
rebuffer30715	size	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L
hold30970	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold30972	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31012	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31022	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31031	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31052	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31057	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31151	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31163	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31165	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31198	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31219	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31259	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31385	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31398	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31400	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31411	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31519	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31595	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31611	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31643	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31659	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31697	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31699	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31704	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31713	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31714	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31724	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31732	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31736	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31747	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31948	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31964	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31985	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold31993	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32050	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32060	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32071	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32078	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32185	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32218	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32244	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32297	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32362	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32372	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32394	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32397	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold32414	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold40660	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold40676	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold40924	size	BUFx2_ASAP7_75t_L	BUFx4_ASAP7_75t_L
hold47816	added	-	BUFx2_ASAP7_75t_L
hold47817	added	-	BUFx2_ASAP7_75t_L
hold47818	added	-	BUFx2_ASAP7_75t_L
hold47819	added	-	BUFx2_ASAP7_75t_L
hold47820	added	-	BUFx4_ASAP7_75t_L
hold47821	added	-	BUFx4_ASAP7_75t_L
hold47822	added	-	BUFx4_ASAP7_75t_L
hold47823	added	-	BUFx4_ASAP7_75t_L
hold47824	added	-	BUFx2_ASAP7_75t_L
hold47825	added	-	BUFx2_ASAP7_75t_L
hold47826	added	-	BUFx2_ASAP7_75t_L
hold47827	added	-	BUFx2_ASAP7_75t_L
hold47828	added	-	BUFx2_ASAP7_75t_L
hold47829	added	-	BUFx2_ASAP7_75t_L
hold47830	added	-	BUFx2_ASAP7_75t_L
hold47831	added	-	BUFx2_ASAP7_75t_L
hold47832	added	-	BUFx2_ASAP7_75t_L
hold47833	added	-	BUFx2_ASAP7_75t_L
hold47834	added	-	BUFx2_ASAP7_75t_L
hold47835	added	-	BUFx2_ASAP7_75t_L
hold47836	added	-	BUFx2_ASAP7_75t_L
hold47837	added	-	BUFx2_ASAP7_75t_L
hold47838	added	-	BUFx2_ASAP7_75t_L
hold47839	added	-	BUFx2_ASAP7_75t_L
hold47840	added	-	BUFx2_ASAP7_75t_L
hold47841	added	-	BUFx2_ASAP7_75t_L
hold47842	added	-	BUFx2_ASAP7_75t_L
hold47843	added	-	BUFx2_ASAP7_75t_L
hold47844	added	-	BUFx2_ASAP7_75t_L
hold47845	added	-	BUFx2_ASAP7_75t_L
hold47846	added	-	BUFx2_ASAP7_75t_L
hold47847	added	-	BUFx2_ASAP7_75t_L
hold47848	added	-	BUFx2_ASAP7_75t_L
hold47849	added	-	BUFx2_ASAP7_75t_L
hold47850	added	-	BUFx2_ASAP7_75t_L
hold47851	added	-	BUFx2_ASAP7_75t_L
hold47852	added	-	BUFx2_ASAP7_75t_L
hold47853	added	-	BUFx2_ASAP7_75t_L
hold47854	added	-	BUFx2_ASAP7_75t_L
hold47855	added	-	BUFx2_ASAP7_75t_L
hold47856	added	-	BUFx2_ASAP7_75t_L
hold47857	added	-	BUFx2_ASAP7_75t_L
hold47858	added	-	BUFx2_ASAP7_75t_L
hold47859	added	-	BUFx2_ASAP7_75t_L
hold47860	added	-	BUFx2_ASAP7_75t_L
hold47861	added	-	BUFx2_ASAP7_75t_L
hold47862	added	-	BUFx2_ASAP7_75t_L
hold47863	added	-	BUFx2_ASAP7_75t_L
hold47864	added	-	BUFx2_ASAP7_75t_L
hold47865	added	-	BUFx2_ASAP7_75t_L
hold47866	added	-	BUFx2_ASAP7_75t_L
hold47867	added	-	BUFx2_ASAP7_75t_L
hold47868	added	-	BUFx2_ASAP7_75t_L
hold47869	added	-	BUFx2_ASAP7_75t_L
hold47870	added	-	BUFx2_ASAP7_75t_L
hold47871	added	-	BUFx2_ASAP7_75t_L
hold47872	added	-	BUFx2_ASAP7_75t_L
hold47874	added	-	BUFx2_ASAP7_75t_L
hold47875	added	-	BUFx2_ASAP7_75t_L
hold47876	added	-	BUFx2_ASAP7_75t_L
hold47877	added	-	BUFx2_ASAP7_75t_L
hold47878	added	-	BUFx2_ASAP7_75t_L
hold47879	added	-	BUFx2_ASAP7_75t_L
hold47880	added	-	BUFx2_ASAP7_75t_L
hold47881	added	-	BUFx2_ASAP7_75t_L
hold47882	added	-	BUFx2_ASAP7_75t_L
hold47883	added	-	BUFx2_ASAP7_75t_L
hold47884	added	-	BUFx2_ASAP7_75t_L
hold47885	added	-	BUFx2_ASAP7_75t_L
hold47886	added	-	BUFx2_ASAP7_75t_L
hold47887	added	-	BUFx2_ASAP7_75t_L
hold47888	added	-	BUFx2_ASAP7_75t_L
hold47889	added	-	BUFx2_ASAP7_75t_L
hold47890	added	-	BUFx2_ASAP7_75t_L
hold47891	added	-	BUFx2_ASAP7_75t_L
hold47892	added	-	BUFx2_ASAP7_75t_L
hold47893	added	-	BUFx2_ASAP7_75t_L
hold47894	added	-	BUFx2_ASAP7_75t_L
hold47895	added	-	BUFx2_ASAP7_75t_L
hold47896	added	-	BUFx2_ASAP7_75t_L
hold47897	added	-	BUFx2_ASAP7_75t_L
hold47898	added	-	BUFx2_ASAP7_75t_L
hold47900	added	-	BUFx2_ASAP7_75t_L
hold47901	added	-	BUFx2_ASAP7_75t_L
hold47902	added	-	BUFx2_ASAP7_75t_L
hold47903	added	-	BUFx2_ASAP7_75t_L
hold47904	added	-	BUFx2_ASAP7_75t_L
hold47905	added	-	BUFx2_ASAP7_75t_L
hold47906	added	-	BUFx2_ASAP7_75t_L
hold47907	added	-	BUFx2_ASAP7_75t_L
hold47908	added	-	BUFx2_ASAP7_75t_L
hold47909	added	-	BUFx2_ASAP7_75t_L
hold47910	added	-	BUFx2_ASAP7_75t_L
hold47911	added	-	BUFx2_ASAP7_75t_L
hold47912	added	-	BUFx2_ASAP7_75t_L
hold47913	added	-	BUFx4_ASAP7_75t_L
hold47914	added	-	BUFx2_ASAP7_75t_L
hold47915	added	-	BUFx2_ASAP7_75t_L
hold47916	added	-	BUFx2_ASAP7_75t_L
hold47917	added	-	BUFx2_ASAP7_75t_L
hold47918	added	-	BUFx2_ASAP7_75t_L
hold47919	added	-	BUFx2_ASAP7_75t_L
hold47920	added	-	BUFx2_ASAP7_75t_L
hold47921	added	-	BUFx2_ASAP7_75t_L
hold47922	added	-	BUFx2_ASAP7_75t_L
hold47923	added	-	BUFx2_ASAP7_75t_L
hold47924	added	-	BUFx2_ASAP7_75t_L
hold47925	added	-	BUFx2_ASAP7_75t_L
hold47926	added	-	BUFx2_ASAP7_75t_L
hold47927	added	-	BUFx2_ASAP7_75t_L
hold47928	added	-	BUFx2_ASAP7_75t_L
hold47929	added	-	BUFx2_ASAP7_75t_L
hold47930	added	-	BUFx2_ASAP7_75t_L
hold47931	added	-	BUFx2_ASAP7_75t_L
hold47932	added	-	BUFx2_ASAP7_75t_L
hold47933	added	-	BUFx2_ASAP7_75t_L
hold47934	added	-	BUFx2_ASAP7_75t_L
hold47935	added	-	BUFx2_ASAP7_75t_L
hold47936	added	-	BUFx2_ASAP7_75t_L
hold47937	added	-	BUFx2_ASAP7_75t_L
hold47938	added	-	BUFx2_ASAP7_75t_L
hold47939	added	-	BUFx2_ASAP7_75t_L
hold47940	added	-	BUFx2_ASAP7_75t_L
hold47941	added	-	BUFx2_ASAP7_75t_L
hold47942	added	-	BUFx2_ASAP7_75t_L
hold47943	added	-	BUFx2_ASAP7_75t_L
hold47944	added	-	BUFx2_ASAP7_75t_L
hold47945	added	-	BUFx2_ASAP7_75t_L
hold47946	added	-	BUFx2_ASAP7_75t_L
hold47947	added	-	BUFx2_ASAP7_75t_L
hold47948	added	-	BUFx2_ASAP7_75t_L
hold47950	added	-	BUFx2_ASAP7_75t_L
hold47951	added	-	BUFx2_ASAP7_75t_L
hold47952	added	-	BUFx2_ASAP7_75t_L
hold47953	added	-	BUFx2_ASAP7_75t_L
hold47954	added	-	BUFx2_ASAP7_75t_L
hold47955	added	-	BUFx2_ASAP7_75t_L
hold47956	added	-	BUFx2_ASAP7_75t_L
hold47957	added	-	BUFx2_ASAP7_75t_L
hold47958	added	-	BUFx2_ASAP7_75t_L
hold47959	added	-	BUFx2_ASAP7_75t_L
hold47960	added	-	BUFx2_ASAP7_75t_L
hold47961	added	-	BUFx2_ASAP7_75t_L
hold47962	added	-	BUFx2_ASAP7_75t_L
hold47963	added	-	BUFx2_ASAP7_75t_L
hold47964	added	-	BUFx2_ASAP7_75t_L
hold47965	added	-	BUFx2_ASAP7_75t_L
hold47966	added	-	BUFx2_ASAP7_75t_L
hold47967	added	-	BUFx2_ASAP7_75t_L
hold47968	added	-	BUFx2_ASAP7_75t_L
hold47970	added	-	BUFx2_ASAP7_75t_L
hold47971	added	-	BUFx2_ASAP7_75t_L
hold47972	added	-	BUFx2_ASAP7_75t_L
hold47973	added	-	BUFx2_ASAP7_75t_L
hold47974	added	-	BUFx2_ASAP7_75t_L
hold47975	added	-	BUFx2_ASAP7_75t_L
hold47976	added	-	BUFx2_ASAP7_75t_L
hold47977	added	-	BUFx2_ASAP7_75t_L
hold47978	added	-	BUFx2_ASAP7_75t_L
hold47979	added	-	BUFx2_ASAP7_75t_L
hold47980	added	-	BUFx2_ASAP7_75t_L
hold47981	added	-	BUFx2_ASAP7_75t_L
hold47982	added	-	BUFx2_ASAP7_75t_L
hold47983	added	-	BUFx2_ASAP7_75t_L
hold47984	added	-	BUFx2_ASAP7_75t_L
hold47985	added	-	BUFx2_ASAP7_75t_L
hold47986	added	-	BUFx2_ASAP7_75t_L
hold47987	added	-	BUFx2_ASAP7_75t_L
hold47988	added	-	BUFx2_ASAP7_75t_L
hold47989	added	-	BUFx2_ASAP7_75t_L
hold47990	added	-	BUFx2_ASAP7_75t_L
hold47991	added	-	BUFx2_ASAP7_75t_L
hold47992	added	-	BUFx2_ASAP7_75t_L
hold47993	added	-	BUFx2_ASAP7_75t_L
hold47994	added	-	BUFx2_ASAP7_75t_L
hold47995	added	-	BUFx2_ASAP7_75t_L
hold47996	added	-	BUFx2_ASAP7_75t_L
hold47997	added	-	BUFx2_ASAP7_75t_L
hold47998	added	-	BUFx2_ASAP7_75t_L
hold47999	added	-	BUFx2_ASAP7_75t_L
hold48000	added	-	BUFx2_ASAP7_75t_L
hold48001	added	-	BUFx2_ASAP7_75t_L
hold48002	added	-	BUFx2_ASAP7_75t_L
hold48003	added	-	BUFx2_ASAP7_75t_L
hold48004	added	-	BUFx2_ASAP7_75t_L
hold48005	added	-	BUFx2_ASAP7_75t_L
hold48006	added	-	BUFx2_ASAP7_75t_L
hold48007	added	-	BUFx2_ASAP7_75t_L
hold48008	added	-	BUFx2_ASAP7_75t_L
hold48009	added	-	BUFx2_ASAP7_75t_L
hold48010	added	-	BUFx2_ASAP7_75t_L
hold48011	added	-	BUFx2_ASAP7_75t_L
hold48012	added	-	BUFx2_ASAP7_75t_L
hold48013	added	-	BUFx2_ASAP7_75t_L
hold48014	added	-	BUFx2_ASAP7_75t_L
hold48015	added	-	BUFx2_ASAP7_75t_L
hold48016	added	-	BUFx2_ASAP7_75t_L
hold48017	added	-	BUFx2_ASAP7_75t_L
hold48018	added	-	BUFx2_ASAP7_75t_L
hold48019	added	-	BUFx2_ASAP7_75t_L
hold48020	added	-	BUFx2_ASAP7_75t_L
hold48021	added	-	BUFx2_ASAP7_75t_L
hold48022	added	-	BUFx2_ASAP7_75t_L
hold48023	added	-	BUFx2_ASAP7_75t_L
hold48024	added	-	BUFx2_ASAP7_75t_L
hold48025	added	-	BUFx2_ASAP7_75t_L
hold48026	added	-	BUFx2_ASAP7_75t_L
hold48027	added	-	BUFx2_ASAP7_75t_L
hold48028	added	-	BUFx2_ASAP7_75t_L
hold48029	added	-	BUFx2_ASAP7_75t_L
hold48030	added	-	BUFx2_ASAP7_75t_L
hold48031	added	-	BUFx2_ASAP7_75t_L
hold48032	added	-	BUFx2_ASAP7_75t_L
hold48033	added	-	BUFx2_ASAP7_75t_L
hold48034	added	-	BUFx2_ASAP7_75t_L
hold48035	added	-	BUFx2_ASAP7_75t_L
hold48036	added	-	BUFx2_ASAP7_75t_L
hold48037	added	-	BUFx2_ASAP7_75t_L
hold48038	added	-	BUFx2_ASAP7_75t_L
hold48039	added	-	BUFx2_ASAP7_75t_L
hold48040	added	-	BUFx2_ASAP7_75t_L
hold48041	added	-	BUFx2_ASAP7_75t_L
hold48042	added	-	BUFx2_ASAP7_75t_L
hold48043	added	-	BUFx2_ASAP7_75t_L
hold48044	added	-	BUFx2_ASAP7_75t_L
hold48045	added	-	BUFx2_ASAP7_75t_L
hold48046	added	-	BUFx2_ASAP7_75t_L
hold48047	added	-	BUFx2_ASAP7_75t_L
hold48048	added	-	BUFx2_ASAP7_75t_L
hold48049	added	-	BUFx2_ASAP7_75t_L
hold48050	added	-	BUFx2_ASAP7_75t_L
hold48051	added	-	BUFx2_ASAP7_75t_L
hold48052	added	-	BUFx2_ASAP7_75t_L
hold48053	added	-	BUFx2_ASAP7_75t_L
hold48054	added	-	BUFx2_ASAP7_75t_L
hold48055	added	-	BUFx2_ASAP7_75t_L
hold48056	added	-	BUFx2_ASAP7_75t_L
hold48057	added	-	BUFx2_ASAP7_75t_L
hold48058	added	-	BUFx2_ASAP7_75t_L
hold48059	added	-	BUFx2_ASAP7_75t_L
hold48060	added	-	BUFx2_ASAP7_75t_L
hold48061	added	-	BUFx2_ASAP7_75t_L
hold48062	added	-	BUFx2_ASAP7_75t_L
hold48063	added	-	BUFx2_ASAP7_75t_L
hold48064	added	-	BUFx2_ASAP7_75t_L
hold48065	added	-	BUFx2_ASAP7_75t_L
hold48066	added	-	BUFx2_ASAP7_75t_L
hold48067	added	-	BUFx2_ASAP7_75t_L
hold48068	added	-	BUFx2_ASAP7_75t_L
hold48069	added	-	BUFx2_ASAP7_75t_L
hold48070	added	-	BUFx2_ASAP7_75t_L
hold48071	added	-	BUFx2_ASAP7_75t_L
hold48072	added	-	BUFx2_ASAP7_75t_L
hold48073	added	-	BUFx2_ASAP7_75t_L
hold48074	added	-	BUFx2_ASAP7_75t_L
hold48075	added	-	BUFx2_ASAP7_75t_L
hold48076	added	-	BUFx2_ASAP7_75t_L
hold48077	added	-	BUFx2_ASAP7_75t_L
hold48078	added	-	BUFx2_ASAP7_75t_L
hold48079	added	-	BUFx2_ASAP7_75t_L
hold48080	added	-	BUFx2_ASAP7_75t_L
hold48081	added	-	BUFx2_ASAP7_75t_L
hold48082	added	-	BUFx2_ASAP7_75t_L
hold48083	added	-	BUFx2_ASAP7_75t_L
hold48084	added	-	BUFx2_ASAP7_75t_L
hold48085	added	-	BUFx2_ASAP7_75t_L
hold48086	added	-	BUFx2_ASAP7_75t_L
hold48087	added	-	BUFx2_ASAP7_75t_L
hold48088	added	-	BUFx2_ASAP7_75t_L
hold48089	added	-	BUFx2_ASAP7_75t_L
hold48090	added	-	BUFx2_ASAP7_75t_L
hold48091	added	-	BUFx2_ASAP7_75t_L
hold48092	added	-	BUFx2_ASAP7_75t_L
hold48093	added	-	BUFx2_ASAP7_75t_L
hold48094	added	-	BUFx2_ASAP7_75t_L
hold48095	added	-	BUFx2_ASAP7_75t_L
hold48096	added	-	BUFx2_ASAP7_75t_L
hold48097	added	-	BUFx2_ASAP7_75t_L
hold48098	added	-	BUFx2_ASAP7_75t_L
hold48099	added	-	BUFx2_ASAP7_75t_L
hold48100	added	-	BUFx2_ASAP7_75t_L
hold48101	added	-	BUFx2_ASAP7_75t_L
hold48102	added	-	BUFx2_ASAP7_75t_L
hold48103	added	-	BUFx2_ASAP7_75t_L
hold48104	added	-	BUFx2_ASAP7_75t_L
hold48105	added	-	BUFx2_ASAP7_75t_L
hold48106	added	-	BUFx2_ASAP7_75t_L
hold48107	added	-	BUFx2_ASAP7_75t_L
hold48108	added	-	BUFx2_ASAP7_75t_L
hold48109	added	-	BUFx2_ASAP7_75t_L
hold48110	added	-	BUFx2_ASAP7_75t_L
hold48111	added	-	BUFx2_ASAP7_75t_L
hold48112	added	-	BUFx2_ASAP7_75t_L
hold48113	added	-	BUFx2_ASAP7_75t_L
hold48114	added	-	BUFx2_ASAP7_75t_L
hold48115	added	-	BUFx2_ASAP7_75t_L
hold48116	added	-	BUFx2_ASAP7_75t_L
hold48117	added	-	BUFx2_ASAP7_75t_L
hold48118	added	-	BUFx2_ASAP7_75t_L
hold48119	added	-	BUFx2_ASAP7_75t_L
hold48120	added	-	BUFx2_ASAP7_75t_L
hold48121	added	-	BUFx2_ASAP7_75t_L
hold48122	added	-	BUFx2_ASAP7_75t_L
hold48123	added	-	BUFx2_ASAP7_75t_L
hold48124	added	-	BUFx2_ASAP7_75t_L
hold48125	added	-	BUFx2_ASAP7_75t_L
hold48126	added	-	BUFx2_ASAP7_75t_L
hold48127	added	-	BUFx2_ASAP7_75t_L
hold48128	added	-	BUFx2_ASAP7_75t_L
hold48129	added	-	BUFx2_ASAP7_75t_L
hold48130	added	-	BUFx2_ASAP7_75t_L
hold48131	added	-	BUFx2_ASAP7_75t_L
hold48132	added	-	BUFx2_ASAP7_75t_L
hold48133	added	-	BUFx2_ASAP7_75t_L
hold48134	added	-	BUFx2_ASAP7_75t_L
hold48135	added	-	BUFx2_ASAP7_75t_L
hold48136	added	-	BUFx2_ASAP7_75t_L
hold48137	added	-	BUFx2_ASAP7_75t_L
hold48138	added	-	BUFx2_ASAP7_75t_L
hold48139	added	-	BUFx2_ASAP7_75t_L
hold48140	added	-	BUFx2_ASAP7_75t_L
hold48141	added	-	BUFx2_ASAP7_75t_L
hold48142	added	-	BUFx2_ASAP7_75t_L
hold48143	added	-	BUFx2_ASAP7_75t_L
hold48144	added	-	BUFx2_ASAP7_75t_L
hold48145	added	-	BUFx2_ASAP7_75t_L
hold48146	added	-	BUFx2_ASAP7_75t_L
hold48147	added	-	BUFx2_ASAP7_75t_L
hold48148	added	-	BUFx2_ASAP7_75t_L
hold48149	added	-	BUFx2_ASAP7_75t_L
hold48150	added	-	BUFx2_ASAP7_75t_L
hold48151	added	-	BUFx2_ASAP7_75t_L
hold48152	added	-	BUFx2_ASAP7_75t_L
hold48153	added	-	BUFx2_ASAP7_75t_L
hold48154	added	-	BUFx2_ASAP7_75t_L
hold48155	added	-	BUFx2_ASAP7_75t_L
hold48156	added	-	BUFx2_ASAP7_75t_L
hold48157	added	-	BUFx2_ASAP7_75t_L
hold48158	added	-	BUFx2_ASAP7_75t_L
hold48159	added	-	BUFx2_ASAP7_75t_L
hold48160	added	-	BUFx2_ASAP7_75t_L
