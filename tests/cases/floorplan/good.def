# Written by generate.tcl in this folder (tclsh generate.tcl), case good
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almach_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362880 183600 ) ;
ROW ROW_bottom asap7sc7p5t 2160 2160 N DO 6640 BY 1 STEP 54 0 ;
ROW ROW_top asap7sc7p5t 2160 181170 FS DO 6640 BY 1 STEP 54 0 ;
COMPONENTS 144 ;
- g_lane\[0\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 2160 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[0\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 26880 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[1\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 45200 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[1\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 69920 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[2\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 88240 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[2\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 112960 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[3\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 131280 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[3\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 156000 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[4\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 174320 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[4\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 199040 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[5\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 217360 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[5\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 242080 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[6\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 260400 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[6\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 285120 97440 ) FS + HALO 1000 1000 1000 1000 ;
- g_lane\[7\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 303440 97440 ) S + HALO 1000 1000 1000 1000 ;
- g_lane\[7\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 328160 97440 ) FS + HALO 1000 1000 1000 1000 ;
- u_capture.u_store_a.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_store_b.u_macro fakeram_256x64 + FIXED ( 26880 2160 ) N + HALO 1000 1000 1000 1000 ;
- u_vector_store.u_r_a.u_macro fakeram_256x64 + FIXED ( 120000 2160 ) FN + HALO 1000 1000 1000 1000 ;
- u_vector_store.u_r_b.u_macro fakeram_256x64 + FIXED ( 144720 2160 ) N + HALO 1000 1000 1000 1000 ;
- u_vector_store.u_q_a.u_macro fakeram_256x64 + FIXED ( 201440 2160 ) FN + HALO 1000 1000 1000 1000 ;
- u_vector_store.u_q_b.u_macro fakeram_256x64 + FIXED ( 226160 2160 ) N + HALO 1000 1000 1000 1000 ;
- u_weight_store.u_store.u_macro fakeram_256x64 + FIXED ( 344000 2160 ) N + HALO 1000 1000 1000 1000 ;
- spare_04_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 97362 52380 ) N ;
- spare_04_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 97578 52380 ) N ;
- spare_04_02_buf BUFx4_ASAP7_75t_L + FIXED ( 97794 52380 ) N ;
- spare_04_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 98172 52380 ) N ;
- spare_04_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 98496 52380 ) N ;
- spare_04_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 98820 52380 ) N ;
- spare_04_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 99144 52380 ) N ;
- spare_04_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 99468 52380 ) N ;
- spare_04_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 100008 52380 ) N ;
- spare_04_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 100548 52380 ) N ;
- spare_04_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 101196 52380 ) N ;
- spare_04_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 102276 52380 ) N ;
- spare_04_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 102438 52380 ) N ;
- spare_05_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 122364 52380 ) N ;
- spare_05_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 122580 52380 ) N ;
- spare_05_02_buf BUFx4_ASAP7_75t_L + FIXED ( 122796 52380 ) N ;
- spare_05_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 123174 52380 ) N ;
- spare_05_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 123498 52380 ) N ;
- spare_05_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 123822 52380 ) N ;
- spare_05_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 124146 52380 ) N ;
- spare_05_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 124470 52380 ) N ;
- spare_05_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 125010 52380 ) N ;
- spare_05_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 125550 52380 ) N ;
- spare_05_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 126198 52380 ) N ;
- spare_05_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 127278 52380 ) N ;
- spare_05_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 127440 52380 ) N ;
- spare_06_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 147366 52380 ) N ;
- spare_06_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 147582 52380 ) N ;
- spare_06_02_buf BUFx4_ASAP7_75t_L + FIXED ( 147798 52380 ) N ;
- spare_06_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 148176 52380 ) N ;
- spare_06_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 148500 52380 ) N ;
- spare_06_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 148824 52380 ) N ;
- spare_06_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 149148 52380 ) N ;
- spare_06_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 149472 52380 ) N ;
- spare_06_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 150012 52380 ) N ;
- spare_06_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 150552 52380 ) N ;
- spare_06_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 151200 52380 ) N ;
- spare_06_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 152280 52380 ) N ;
- spare_06_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 152442 52380 ) N ;
- spare_07_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 172368 52380 ) N ;
- spare_07_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 172584 52380 ) N ;
- spare_07_02_buf BUFx4_ASAP7_75t_L + FIXED ( 172800 52380 ) N ;
- spare_07_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 173178 52380 ) N ;
- spare_07_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 173502 52380 ) N ;
- spare_07_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 173826 52380 ) N ;
- spare_07_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 174150 52380 ) N ;
- spare_07_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 174474 52380 ) N ;
- spare_07_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 175014 52380 ) N ;
- spare_07_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 175554 52380 ) N ;
- spare_07_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 176202 52380 ) N ;
- spare_07_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 177282 52380 ) N ;
- spare_07_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 177444 52380 ) N ;
- spare_08_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 197370 52380 ) N ;
- spare_08_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 197586 52380 ) N ;
- spare_08_02_buf BUFx4_ASAP7_75t_L + FIXED ( 197802 52380 ) N ;
- spare_08_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 198180 52380 ) N ;
- spare_08_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 198504 52380 ) N ;
- spare_08_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 198828 52380 ) N ;
- spare_08_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 199152 52380 ) N ;
- spare_08_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 199476 52380 ) N ;
- spare_08_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 200016 52380 ) N ;
- spare_08_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 200556 52380 ) N ;
- spare_08_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 201204 52380 ) N ;
- spare_08_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202284 52380 ) N ;
- spare_08_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202446 52380 ) N ;
- spare_09_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 222372 52380 ) N ;
- spare_09_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 222588 52380 ) N ;
- spare_09_02_buf BUFx4_ASAP7_75t_L + FIXED ( 222804 52380 ) N ;
- spare_09_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 223182 52380 ) N ;
- spare_09_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 223506 52380 ) N ;
- spare_09_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 223830 52380 ) N ;
- spare_09_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 224154 52380 ) N ;
- spare_09_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 224478 52380 ) N ;
- spare_09_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 225018 52380 ) N ;
- spare_09_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 225558 52380 ) N ;
- spare_09_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 226206 52380 ) N ;
- spare_09_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 227286 52380 ) N ;
- spare_09_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 227448 52380 ) N ;
- spare_10_02_inv0 INVx2_ASAP7_75t_L + FIXED ( 247374 52380 ) N ;
- spare_10_02_inv1 INVx2_ASAP7_75t_L + FIXED ( 247590 52380 ) N ;
- spare_10_02_buf BUFx4_ASAP7_75t_L + FIXED ( 247806 52380 ) N ;
- spare_10_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 248184 52380 ) N ;
- spare_10_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 248508 52380 ) N ;
- spare_10_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 248832 52380 ) N ;
- spare_10_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 249156 52380 ) N ;
- spare_10_02_aoi AOI22x1_ASAP7_75t_L + FIXED ( 249480 52380 ) N ;
- spare_10_02_oai OAI22x1_ASAP7_75t_L + FIXED ( 250020 52380 ) N ;
- spare_10_02_xor XOR2x1_ASAP7_75t_L + FIXED ( 250560 52380 ) N ;
- spare_10_02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 251208 52380 ) N ;
- spare_10_02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 252288 52380 ) N ;
- spare_10_02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 252450 52380 ) N ;
- u_apb_regs.id_read_inv0 INVx1_ASAP7_75t_L + PLACED ( 280000 75600 ) N ;
- u_apb_regs.u_metal_revision.u_lo0 TIELOx1_ASAP7_75t_L + FIXED ( 280162 75600 ) N ;
- u_apb_regs.u_metal_revision.u_hi0 TIEHIx1_ASAP7_75t_L + FIXED ( 280324 75600 ) N ;
- u_apb_regs.id_read_inv1 INVx1_ASAP7_75t_L + PLACED ( 288000 75600 ) N ;
- u_apb_regs.u_metal_revision.u_lo1 TIELOx1_ASAP7_75t_L + FIXED ( 288162 75600 ) N ;
- u_apb_regs.u_metal_revision.u_hi1 TIEHIx1_ASAP7_75t_L + FIXED ( 288324 75600 ) N ;
- u_apb_regs.id_read_inv2 INVx1_ASAP7_75t_L + PLACED ( 296000 75600 ) N ;
- u_apb_regs.u_metal_revision.u_lo2 TIELOx1_ASAP7_75t_L + FIXED ( 296162 75600 ) N ;
- u_apb_regs.u_metal_revision.u_hi2 TIEHIx1_ASAP7_75t_L + FIXED ( 296324 75600 ) N ;
- u_apb_regs.id_read_inv3 INVx1_ASAP7_75t_L + PLACED ( 304000 75600 ) N ;
- u_apb_regs.u_metal_revision.u_lo3 TIELOx1_ASAP7_75t_L + FIXED ( 304162 75600 ) N ;
- u_apb_regs.u_metal_revision.u_hi3 TIEHIx1_ASAP7_75t_L + FIXED ( 304324 75600 ) N ;
- chain0_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 70200 ) N ;
- chain0_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 105400 70200 ) N ;
- chain1_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 120000 70200 ) N ;
- chain1_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 125400 70200 ) N ;
- chain2_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 70200 ) N ;
- chain2_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 145400 70200 ) N ;
- chain3_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 160000 70200 ) N ;
- chain3_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 165400 70200 ) N ;
- chain4_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 180000 70200 ) N ;
- chain4_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 185400 70200 ) N ;
- chain5_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 200000 70200 ) N ;
- chain5_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 205400 70200 ) N ;
- chain6_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 220000 70200 ) N ;
- chain6_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 225400 70200 ) N ;
- chain7_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 240000 70200 ) N ;
- chain7_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 245400 70200 ) N ;
- clock_gate0 ICGx1_ASAP7_75t_L + PLACED ( 100000 75600 ) N ;
- clock_gate1 ICGx1_ASAP7_75t_L + PLACED ( 110800 75600 ) N ;
END COMPONENTS
PINS 22 ;
- cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + FIXED ( 0 70000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -48 -12 ) ( 0 12 ) + FIXED ( 362880 60000 ) N ;
- wgt_valid + NET wgt_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -48 -12 ) ( 0 12 ) + FIXED ( 362880 80000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 175000 0 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 175576 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 176152 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 176728 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 177304 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 177880 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 178456 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 179032 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 179608 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 180184 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 180760 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 181336 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 181912 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 182488 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 183064 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 183640 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 184216 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 184792 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 185368 0 ) N ;
END PINS
BLOCKAGES 18 ;
- PLACEMENT RECT ( 18880 97440 ) ( 26880 181440 ) ;
- PLACEMENT RECT ( 43600 97440 ) ( 45200 181440 ) ;
- PLACEMENT RECT ( 61920 97440 ) ( 69920 181440 ) ;
- PLACEMENT RECT ( 86640 97440 ) ( 88240 181440 ) ;
- PLACEMENT RECT ( 104960 97440 ) ( 112960 181440 ) ;
- PLACEMENT RECT ( 129680 97440 ) ( 131280 181440 ) ;
- PLACEMENT RECT ( 148000 97440 ) ( 156000 181440 ) ;
- PLACEMENT RECT ( 172720 97440 ) ( 174320 181440 ) ;
- PLACEMENT RECT ( 191040 97440 ) ( 199040 181440 ) ;
- PLACEMENT RECT ( 215760 97440 ) ( 217360 181440 ) ;
- PLACEMENT RECT ( 234080 97440 ) ( 242080 181440 ) ;
- PLACEMENT RECT ( 258800 97440 ) ( 260400 181440 ) ;
- PLACEMENT RECT ( 277120 97440 ) ( 285120 181440 ) ;
- PLACEMENT RECT ( 301840 97440 ) ( 303440 181440 ) ;
- PLACEMENT RECT ( 320160 97440 ) ( 328160 181440 ) ;
- PLACEMENT RECT ( 18880 2160 ) ( 26880 44160 ) ;
- PLACEMENT RECT ( 136720 2160 ) ( 144720 44160 ) ;
- PLACEMENT RECT ( 218160 2160 ) ( 226160 44160 ) ;
END BLOCKAGES
NETS 48 ;
- spare_04_02_low ( spare_04_02_tielo L ) ( spare_04_02_inv0 A ) ( spare_04_02_inv1 A ) ( spare_04_02_buf A ) ( spare_04_02_nor0 A ) ( spare_04_02_nor0 B ) ( spare_04_02_nor1 A ) ( spare_04_02_nor1 B ) ( spare_04_02_oai A1 ) ( spare_04_02_oai A2 ) ( spare_04_02_oai B1 ) ( spare_04_02_oai B2 ) ( spare_04_02_xor A ) ( spare_04_02_xor B ) ( spare_04_02_dff CLK ) ( spare_04_02_dff D ) ;
- spare_04_02_high ( spare_04_02_tiehi H ) ( spare_04_02_nand0 A ) ( spare_04_02_nand0 B ) ( spare_04_02_nand1 A ) ( spare_04_02_nand1 B ) ( spare_04_02_aoi A1 ) ( spare_04_02_aoi A2 ) ( spare_04_02_aoi B1 ) ( spare_04_02_aoi B2 ) ;
- spare_05_02_low ( spare_05_02_tielo L ) ( spare_05_02_inv0 A ) ( spare_05_02_inv1 A ) ( spare_05_02_buf A ) ( spare_05_02_nor0 A ) ( spare_05_02_nor0 B ) ( spare_05_02_nor1 A ) ( spare_05_02_nor1 B ) ( spare_05_02_oai A1 ) ( spare_05_02_oai A2 ) ( spare_05_02_oai B1 ) ( spare_05_02_oai B2 ) ( spare_05_02_xor A ) ( spare_05_02_xor B ) ( spare_05_02_dff CLK ) ( spare_05_02_dff D ) ;
- spare_05_02_high ( spare_05_02_tiehi H ) ( spare_05_02_nand0 A ) ( spare_05_02_nand0 B ) ( spare_05_02_nand1 A ) ( spare_05_02_nand1 B ) ( spare_05_02_aoi A1 ) ( spare_05_02_aoi A2 ) ( spare_05_02_aoi B1 ) ( spare_05_02_aoi B2 ) ;
- spare_06_02_low ( spare_06_02_tielo L ) ( spare_06_02_inv0 A ) ( spare_06_02_inv1 A ) ( spare_06_02_buf A ) ( spare_06_02_nor0 A ) ( spare_06_02_nor0 B ) ( spare_06_02_nor1 A ) ( spare_06_02_nor1 B ) ( spare_06_02_oai A1 ) ( spare_06_02_oai A2 ) ( spare_06_02_oai B1 ) ( spare_06_02_oai B2 ) ( spare_06_02_xor A ) ( spare_06_02_xor B ) ( spare_06_02_dff CLK ) ( spare_06_02_dff D ) ;
- spare_06_02_high ( spare_06_02_tiehi H ) ( spare_06_02_nand0 A ) ( spare_06_02_nand0 B ) ( spare_06_02_nand1 A ) ( spare_06_02_nand1 B ) ( spare_06_02_aoi A1 ) ( spare_06_02_aoi A2 ) ( spare_06_02_aoi B1 ) ( spare_06_02_aoi B2 ) ;
- spare_07_02_low ( spare_07_02_tielo L ) ( spare_07_02_inv0 A ) ( spare_07_02_inv1 A ) ( spare_07_02_buf A ) ( spare_07_02_nor0 A ) ( spare_07_02_nor0 B ) ( spare_07_02_nor1 A ) ( spare_07_02_nor1 B ) ( spare_07_02_oai A1 ) ( spare_07_02_oai A2 ) ( spare_07_02_oai B1 ) ( spare_07_02_oai B2 ) ( spare_07_02_xor A ) ( spare_07_02_xor B ) ( spare_07_02_dff CLK ) ( spare_07_02_dff D ) ;
- spare_07_02_high ( spare_07_02_tiehi H ) ( spare_07_02_nand0 A ) ( spare_07_02_nand0 B ) ( spare_07_02_nand1 A ) ( spare_07_02_nand1 B ) ( spare_07_02_aoi A1 ) ( spare_07_02_aoi A2 ) ( spare_07_02_aoi B1 ) ( spare_07_02_aoi B2 ) ;
- spare_08_02_low ( spare_08_02_tielo L ) ( spare_08_02_inv0 A ) ( spare_08_02_inv1 A ) ( spare_08_02_buf A ) ( spare_08_02_nor0 A ) ( spare_08_02_nor0 B ) ( spare_08_02_nor1 A ) ( spare_08_02_nor1 B ) ( spare_08_02_oai A1 ) ( spare_08_02_oai A2 ) ( spare_08_02_oai B1 ) ( spare_08_02_oai B2 ) ( spare_08_02_xor A ) ( spare_08_02_xor B ) ( spare_08_02_dff CLK ) ( spare_08_02_dff D ) ;
- spare_08_02_high ( spare_08_02_tiehi H ) ( spare_08_02_nand0 A ) ( spare_08_02_nand0 B ) ( spare_08_02_nand1 A ) ( spare_08_02_nand1 B ) ( spare_08_02_aoi A1 ) ( spare_08_02_aoi A2 ) ( spare_08_02_aoi B1 ) ( spare_08_02_aoi B2 ) ;
- spare_09_02_low ( spare_09_02_tielo L ) ( spare_09_02_inv0 A ) ( spare_09_02_inv1 A ) ( spare_09_02_buf A ) ( spare_09_02_nor0 A ) ( spare_09_02_nor0 B ) ( spare_09_02_nor1 A ) ( spare_09_02_nor1 B ) ( spare_09_02_oai A1 ) ( spare_09_02_oai A2 ) ( spare_09_02_oai B1 ) ( spare_09_02_oai B2 ) ( spare_09_02_xor A ) ( spare_09_02_xor B ) ( spare_09_02_dff CLK ) ( spare_09_02_dff D ) ;
- spare_09_02_high ( spare_09_02_tiehi H ) ( spare_09_02_nand0 A ) ( spare_09_02_nand0 B ) ( spare_09_02_nand1 A ) ( spare_09_02_nand1 B ) ( spare_09_02_aoi A1 ) ( spare_09_02_aoi A2 ) ( spare_09_02_aoi B1 ) ( spare_09_02_aoi B2 ) ;
- spare_10_02_low ( spare_10_02_tielo L ) ( spare_10_02_inv0 A ) ( spare_10_02_inv1 A ) ( spare_10_02_buf A ) ( spare_10_02_nor0 A ) ( spare_10_02_nor0 B ) ( spare_10_02_nor1 A ) ( spare_10_02_nor1 B ) ( spare_10_02_oai A1 ) ( spare_10_02_oai A2 ) ( spare_10_02_oai B1 ) ( spare_10_02_oai B2 ) ( spare_10_02_xor A ) ( spare_10_02_xor B ) ( spare_10_02_dff CLK ) ( spare_10_02_dff D ) ;
- spare_10_02_high ( spare_10_02_tiehi H ) ( spare_10_02_nand0 A ) ( spare_10_02_nand0 B ) ( spare_10_02_nand1 A ) ( spare_10_02_nand1 B ) ( spare_10_02_aoi A1 ) ( spare_10_02_aoi A2 ) ( spare_10_02_aoi B1 ) ( spare_10_02_aoi B2 ) ;
- u_apb_regs.metal_revision[0] ( u_apb_regs.u_metal_revision.u_lo0 L ) ( u_apb_regs.id_read_inv0 A ) ;
- u_apb_regs.metal_revision[1] ( u_apb_regs.u_metal_revision.u_lo1 L ) ( u_apb_regs.id_read_inv1 A ) ;
- u_apb_regs.metal_revision[2] ( u_apb_regs.u_metal_revision.u_lo2 L ) ( u_apb_regs.id_read_inv2 A ) ;
- u_apb_regs.metal_revision[3] ( u_apb_regs.u_metal_revision.u_lo3 L ) ( u_apb_regs.id_read_inv3 A ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_stage0 SI ) ;
- link0 ( chain0_stage0 QN ) ( chain0_stage1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0_stage1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_stage0 SI ) ;
- link1 ( chain1_stage0 QN ) ( chain1_stage1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1_stage1 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_stage0 SI ) ;
- link2 ( chain2_stage0 QN ) ( chain2_stage1 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( chain2_stage1 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_stage0 SI ) ;
- link3 ( chain3_stage0 QN ) ( chain3_stage1 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( chain3_stage1 QN ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_stage0 SI ) ;
- link4 ( chain4_stage0 QN ) ( chain4_stage1 SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( chain4_stage1 QN ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_stage0 SI ) ;
- link5 ( chain5_stage0 QN ) ( chain5_stage1 SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ( chain5_stage1 QN ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_stage0 SI ) ;
- link6 ( chain6_stage0 QN ) ( chain6_stage1 SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ( chain6_stage1 QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_stage0 SI ) ;
- link7 ( chain7_stage0 QN ) ( chain7_stage1 SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( chain7_stage1 QN ) ;
- scan_en ( PIN scan_en ) ( chain0_stage0 SE ) ( chain0_stage1 SE ) ( chain1_stage0 SE ) ( chain1_stage1 SE ) ( chain2_stage0 SE ) ( chain2_stage1 SE ) ( chain3_stage0 SE ) ( chain3_stage1 SE ) ( chain4_stage0 SE ) ( chain4_stage1 SE ) ( chain5_stage0 SE ) ( chain5_stage1 SE ) ( chain6_stage0 SE ) ( chain6_stage1 SE ) ( chain7_stage0 SE ) ( chain7_stage1 SE ) ( clock_gate0 SE ) ( clock_gate1 SE ) ;
- clk ( PIN clk ) ;
- apb_psel ( PIN apb_psel ) ;
- cap_valid ( PIN cap_valid ) ;
- res_valid ( PIN res_valid ) ;
- wgt_valid ( PIN wgt_valid ) ;
END NETS
END DESIGN
