# ============================================================================
# floorplan_metrics_bad_row.def : row of bad tiles with a wide channel
# ============================================================================
# Channels of 5 um but a 12 um one between tiles 5 and 6, tiles 2 and 3
# overlapping, and two of the top's four cells SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 12 ;
- g_tile\[0\].u_tile xbar_tile + FIXED ( 2000 8000 ) N ;
- g_tile\[1\].u_tile xbar_tile + FIXED ( 12400 8000 ) N ;
- g_tile\[2\].u_tile xbar_tile + FIXED ( 22800 8000 ) N ;
- g_tile\[3\].u_tile xbar_tile + FIXED ( 27800 8000 ) N ;
- g_tile\[4\].u_tile xbar_tile + FIXED ( 38200 8000 ) N ;
- g_tile\[5\].u_tile xbar_tile + FIXED ( 48600 8000 ) N ;
- g_tile\[6\].u_tile xbar_tile + FIXED ( 66000 8000 ) N ;
- g_tile\[7\].u_tile xbar_tile + FIXED ( 76400 8000 ) N ;
- top_0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 2000 ) N ;
- top_1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 2000 ) N ;
- top_2 BUFx2_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
- top_3 BUFx2_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
END COMPONENTS
END DESIGN
