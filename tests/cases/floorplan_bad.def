# ============================================================================
# floorplan_bad.def : small placed block that breaks every floorplan rule
# ============================================================================
# Faults: cells and macro over the utilization limit, no edge keep-outs and a
# pin under an M5 strap, flit pins out of bit-major order, an output and an
# allocator pin on the north edge, a pin and a strap on M7, a plain flop, an
# unchained scan flop, unbalanced chains, a chain on two clocks, and a macro
# turned upside down.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) S ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
END COMPONENTS
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5400 -144 ) ( 5400 144 )
        + FIXED ( 6480 3780 ) N ;
    - ing_flit_data[0] + NET ing_flit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 2529 7540 ) N ;
    - ing_flit_data[1] + NET ing_flit_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -44 ) ( 12 44 )
        + FIXED ( 2604 7516 ) N ;
    - ing_flit_data[2] + NET ing_flit_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 2673 7540 ) N ;
    - ing_flit_data[3] + NET ing_flit_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -44 ) ( 12 44 )
        + FIXED ( 2748 7516 ) N ;
    - egr_data[0] + NET egr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 2529 20 ) N ;
    - egr_data[2] + NET egr_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -44 ) ( 12 44 )
        + FIXED ( 2604 44 ) N ;
    - egr_data[1] + NET egr_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 2673 20 ) N ;
    - egr_data[3] + NET egr_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -44 ) ( 12 44 )
        + FIXED ( 2748 7516 ) N ;
    - req_out[0] + NET req_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 3897 7540 ) N ;
    - fin_in[0] + NET fin_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -32 ) ( 16 32 )
        + FIXED ( 4016 32 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -44 ) ( 12 44 )
        + FIXED ( 5004 7516 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6021 7540 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6129 7540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6237 7540 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6345 7540 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6453 7540 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6561 7540 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 6669 7540 ) N ;
    - egr_valid[0] + NET egr_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -20 ) ( 9 20 )
        + FIXED ( 7101 20 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 6480 )
      NEW M7 288 + SHAPE STRIPE ( 1080 4000 ) ( 11880 4000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) + USE SIGNAL ;
    - clk2 ( PIN clk2 ) ( f1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f4 SE ) ( f5 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( b0 A ) + USE SIGNAL ;
    - si0 ( b0 Y ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f5 SI ) + USE SIGNAL ;
    - q5 ( f5 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - ing_flit_data[0] ( PIN ing_flit_data[0] ) ( f0 D ) + USE SIGNAL ;
    - egr_data[0] ( f3 QN ) ( PIN egr_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
