# Written by generate.tcl in this folder, case bad_chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almach_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362880 183600 ) ;
ROW ROW_bottom asap7sc7p5t 2160 2160 N DO 6640 BY 1 STEP 54 0 ;
ROW ROW_top asap7sc7p5t 2160 181170 FS DO 6640 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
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
NETS 30 ;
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
- join6 ( chain6_stage1 QN ) ( chain7_stage1 SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ( chain7_stage1 QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_stage0 SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( chain7_stage0 QN ) ;
- scan_en ( PIN scan_en ) ( chain0_stage0 SE ) ( chain0_stage1 SE ) ( chain1_stage0 SE ) ( chain1_stage1 SE ) ( chain2_stage0 SE ) ( chain2_stage1 SE ) ( chain3_stage0 SE ) ( chain3_stage1 SE ) ( chain4_stage0 SE ) ( chain4_stage1 SE ) ( chain5_stage0 SE ) ( chain5_stage1 SE ) ( chain6_stage0 SE ) ( chain6_stage1 SE ) ( chain7_stage0 SE ) ( chain7_stage1 SE ) ( clock_gate0 SE ) ( clock_gate1 SE ) ;
- clk ( PIN clk ) ;
- apb_psel ( PIN apb_psel ) ;
- cap_valid ( PIN cap_valid ) ;
- res_valid ( PIN res_valid ) ;
- wgt_valid ( PIN wgt_valid ) ;
END NETS
END DESIGN
