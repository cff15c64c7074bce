# ============================================================================
# row_floorplan_bad.def : row floorplan that breaks every row rule
# ============================================================================
# Tiles 3 and 4 swapped, tile 5 flipped, an 11 um channel before tile 7;
# SRAM 0 down in the tile row, SRAM 3 facing away from its tile's pins;
# pins on the wrong edge or over the wrong tile, one on M8; clk on M4 at
# the west edge, where release 1.3 had it; a signal special wire on M8 and
# no M9 straps of VSS.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30000 ) ;
ROW core_0 coresite 1080 1080 N DO 2000 BY 100 STEP 54 270 ;
COMPONENTS 24 ;
- g_tile\[0\].u_tile xbar_tile + FIXED ( 2000 10000 ) N ;
- g_tile\[1\].u_tile xbar_tile + FIXED ( 14000 10000 ) N ;
- g_tile\[2\].u_tile xbar_tile + FIXED ( 26000 10000 ) N ;
- g_tile\[3\].u_tile xbar_tile + FIXED ( 50000 10000 ) N ;
- g_tile\[4\].u_tile xbar_tile + FIXED ( 38000 10000 ) N ;
- g_tile\[5\].u_tile xbar_tile + FIXED ( 62000 10000 ) FS ;
- g_tile\[6\].u_tile xbar_tile + FIXED ( 74000 10000 ) N ;
- g_tile\[7\].u_tile xbar_tile + FIXED ( 95000 10000 ) N ;
- g_sram\[0\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 4000 15000 ) FN ;
- g_sram\[1\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 8000 25080 ) N ;
- g_sram\[2\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 16000 25080 ) FN ;
- g_sram\[3\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 20000 25080 ) FN ;
- g_sram\[4\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 28000 25080 ) FN ;
- g_sram\[5\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 32000 25080 ) N ;
- g_sram\[6\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 52000 25080 ) FN ;
- g_sram\[7\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 56000 25080 ) N ;
- g_sram\[8\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 40000 25080 ) FN ;
- g_sram\[9\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 44000 25080 ) N ;
- g_sram\[10\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 64000 25080 ) FN ;
- g_sram\[11\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 68000 25080 ) N ;
- g_sram\[12\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 76000 25080 ) FN ;
- g_sram\[13\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 80000 25080 ) N ;
- g_sram\[14\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 97000 25080 ) FN ;
- g_sram\[15\].u_desc_sram.u_macro fakeregfile_128x64 + FIXED ( 101000 25080 ) N ;
END COMPONENTS
PINS 6 ;
- ing_flit_data[0] + NET ing_flit_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 3000 0 ) N ;
- ing_flit_data[33] + NET ing_flit_data[33] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -200 ) ( 9 0 ) + FIXED ( 63000 30000 ) N ;
- egr_data[0] + NET egr_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 3000 0 ) N ;
- cong_out[0] + NET cong_out[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + FIXED ( 0 12000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( 0 -20 ) ( 200 20 ) + FIXED ( 0 14000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + FIXED ( 0 15000 ) N ;
END PINS
SPECIALNETS 3 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 1080 4000 ) ( 118920 4000 )
  NEW M9 1600 + SHAPE STRIPE ( 4000 1080 ) ( 4000 28920 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 1080 8000 ) ( 118920 8000 ) ;
- bad_net + USE SIGNAL
  + ROUTED M8 100 ( 1080 20000 ) ( 50000 20000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
