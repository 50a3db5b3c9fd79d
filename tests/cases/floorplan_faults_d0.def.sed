# floorplan_faults_d0.def.sed  Faults put into a copy of D0's placed DEF
# Lower SRAM of the first west pair turned R0, a FIFO SRAM turned R0.
/g_bank\\\[1\\\][^ ]* RM_IHPSG13_1P_512x64_c2_bm_bist/ s/) FS ;$/) N ;/
/u_sram_low[^ ]* RM_IHPSG13_2P_256x32_c2_bm_bist/ s/) FS ;$/) N ;/

# The same FIFO SRAM moved west to 15 um from the west column.
/u_sram_low[^ ]* RM_IHPSG13_2P_256x32_c2_bm_bist/ s/( [0-9]* \([0-9]*\) ) N ;$/( 809560 \1 ) N ;/

# The lowest SRAM of the east column lifted 20 um off the south edge.
/g_bank\\\[7\\\][^ ]* RM_IHPSG13_1P_512x64_c2_bm_bist/ s/( \([0-9]*\) 11340 ) FS ;$/( \1 31340 ) FS ;/

# The upper FIFO SRAM lifted 50 um off the south edge.
/u_sram_high[^ ]* RM_IHPSG13_2P_256x32_c2_bm_bist/ s/( \([0-9]*\) \([0-9]*\) ) FS ;$/( \1 61340 ) FS ;/

# pix_valid moved to the west edge, clk down beside the west column.
/^    - pix_valid /,/;$/ s/+ \(PLACED\|FIXED\) ( -\?[0-9]* -\?[0-9]* ) \([A-Z]*\) ;/+ \1 ( 100 500000 ) \2 ;/
/^    - clk + NET /,/;$/ s/+ \(PLACED\|FIXED\) ( \(-\?[0-9]*\) -\?[0-9]* ) \([A-Z]*\) ;/+ \1 ( \2 500000 ) \3 ;/

# Channel mouths left open.
/PLACEMENT + SOFT RECT/d

# A supply strap moved to TopMetal2.
0,/NEW TopMetal1 / s/NEW TopMetal1 /NEW TopMetal2 /
