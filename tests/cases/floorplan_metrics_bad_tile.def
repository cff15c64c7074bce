# ============================================================================
# floorplan_metrics_bad_tile.def : tile over every floorplan limit
# ============================================================================
# Twenty flops and twelve taps fill 58.9% of a 3.24 um square core, and
# half of the flops are SLVT. The two fill cells must not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
- flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1350 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1620 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1890 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1890 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 2160 ) N ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
- flop_10 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 2430 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
- flop_12 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 2700 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
- flop_14 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 2970 ) N ;
- flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2970 ) N ;
- flop_16 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 3240 ) N ;
- flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3240 ) N ;
- flop_18 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 3510 ) N ;
- flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3510 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) N ;
- TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
- TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2430 ) N ;
- TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2700 ) N ;
- TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2970 ) N ;
- TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 1080 3240 ) N ;
- TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 1080 3510 ) N ;
- TAP_10 TAPCELL_ASAP7_75t_R + FIXED ( 1080 3780 ) N ;
- TAP_11 TAPCELL_ASAP7_75t_R + FIXED ( 1080 4050 ) N ;
- FILLER_0 DECAPx10_ASAP7_75t_R + PLACED ( 3240 3780 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
END COMPONENTS
END DESIGN
