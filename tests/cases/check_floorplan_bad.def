# Placed layout with planted floorplan and scan faults: bank a0 without a
# halo, bank a1 in FN, rows under the banks, rxa_i[0] on the east edge,
# chains of 1 to 3 flops and a domain change without a lockup latch.
# scripts/check_floorplan.py must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdoa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 130000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 12960 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 23760 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 34560 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 45360 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 56160 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 66960 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 77760 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 88560 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 99360 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 110160 N DO 2880 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 120960 N DO 2880 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_accumulator_a.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 84000 ) FN ;
    - u_accumulator_b.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) S + HALO 1500 1500 1500 1500 ;
    - u_accumulator_a.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 30000 84000 ) FN + HALO 1500 1500 1500 1500 ;
    - u_accumulator_b.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 30000 2160 ) FS + HALO 1500 1500 1500 1500 ;
    - u_accumulator_a.g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 50000 84000 ) FN + HALO 1500 1500 1500 1500 ;
    - u_accumulator_b.g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 50000 2160 ) S + HALO 1500 1500 1500 1500 ;
    - u_accumulator_a.g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 79000 84000 ) N + HALO 1500 1500 1500 1500 ;
    - u_accumulator_b.g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 79000 2160 ) FS + HALO 1500 1500 1500 1500 ;
    - f0_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 20000 ) N ;
    - f0_1 SDFHx1_ASAP7_75t_R + PLACED ( 102000 20000 ) N ;
    - f0_2 SDFHx1_ASAP7_75t_R + PLACED ( 104000 20000 ) N ;
    - f1_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 25000 ) N ;
    - f1_1 SDFHx1_ASAP7_75t_R + PLACED ( 102000 25000 ) N ;
    - f2_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 30000 ) N ;
    - f3_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 35000 ) N ;
    - f4_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 40000 ) N ;
    - f5_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 45000 ) N ;
    - f6_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
    - f7_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 55000 ) N ;
    - f8_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 60000 ) N ;
    - f9_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 65000 ) N ;
    - f10_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 70000 ) N ;
    - f11_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 75000 ) N ;
END COMPONENTS
PINS 27 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 155000 130000 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 120000 130000 ) N ;
    - rxa_i[0] + NET rxa_i[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 160000 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 130000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 101000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 131000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 102000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 132000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 103000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 133000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 104000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 134000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 105000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 135000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 106000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 136000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 107000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 137000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 108000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 138000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 109000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 139000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 110000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 140000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 111000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 141000 0 ) N ;
END PINS
NETS 29 ;
    - core_clk ( PIN core_clk ) ( f0_0 CLK ) ( f0_1 CLK ) ( f0_2 CLK ) ( f1_0 CLK ) ( f2_0 CLK ) ( f3_0 CLK ) ( f4_0 CLK ) ( f5_0 CLK ) ( f6_0 CLK ) ( f7_0 CLK ) ( f8_0 CLK ) ( f9_0 CLK ) ( f10_0 CLK ) ( f11_0 CLK ) + USE CLOCK ;
    - fab_clk ( PIN fab_clk ) ( f1_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0_0 SI ) + USE SIGNAL ;
    - q_f0_0 ( f0_0 QN ) ( f0_1 SI ) + USE SIGNAL ;
    - q_f0_1 ( f0_1 QN ) ( f0_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0_2 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1_0 SI ) + USE SIGNAL ;
    - q_f1_0 ( f1_0 QN ) ( f1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2_0 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2_0 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3_0 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f3_0 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4_0 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( f4_0 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f5_0 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( f5_0 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( f6_0 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( f6_0 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( f7_0 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( f7_0 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( f8_0 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( f8_0 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( f9_0 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( f9_0 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( f10_0 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( f10_0 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( f11_0 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( f11_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
