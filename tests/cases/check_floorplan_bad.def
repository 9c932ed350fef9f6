# ===========================================================================
# check_floorplan_bad.def : placed layout that the floorplan check rejects
# ===========================================================================
# u_bank_532_0.u_set0.u_macro is turned to R90 and lane1_rxd[4] stands on
# the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peebles_hist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3125240 2083520 ) ;
COMPONENTS 12 ;
    - u_bank_1064_0.u_set0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 365240 1109760 ) N ;
    - u_bank_1064_0.u_set1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 365240 1599360 ) FS ;
    - u_bank_1064_1.u_set0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 365240 81600 ) N ;
    - u_bank_1064_1.u_set1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 365240 584800 ) FS ;
    - u_bank_532_0.u_set0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1168400 1109760 ) W ;
    - u_bank_532_0.u_set1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1168400 1599360 ) FS ;
    - u_bank_532_1.u_set0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1168400 81600 ) N ;
    - u_bank_532_1.u_set1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1168400 584800 ) FS ;
    - u_seabed.u_wave0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346000 1109760 ) N ;
    - u_seabed.u_wave1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346000 1599360 ) FS ;
    - frame_set$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1063520 1145120 ) FS ;
    - out_data\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 2641320 1536800 ) FS ;
END COMPONENTS
PINS 45 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1562390 2083275 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1822740 ) N ;
    - lane0_rxd[0] + NET lane0_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1923380 ) N ;
    - lane0_rxd[10] + NET lane0_rxd[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1813220 ) N ;
    - lane0_rxd[11] + NET lane0_rxd[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1803020 ) N ;
    - lane0_rxd[12] + NET lane0_rxd[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1792820 ) N ;
    - lane0_rxd[13] + NET lane0_rxd[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1783300 ) N ;
    - lane0_rxd[14] + NET lane0_rxd[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1773100 ) N ;
    - lane0_rxd[15] + NET lane0_rxd[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1762900 ) N ;
    - lane0_rxd[16] + NET lane0_rxd[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1753380 ) N ;
    - lane0_rxd[17] + NET lane0_rxd[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1743180 ) N ;
    - lane0_rxd[18] + NET lane0_rxd[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1732980 ) N ;
    - lane0_rxd[19] + NET lane0_rxd[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1722780 ) N ;
    - lane0_rxd[1] + NET lane0_rxd[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1913180 ) N ;
    - lane0_rxd[2] + NET lane0_rxd[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1902980 ) N ;
    - lane0_rxd[3] + NET lane0_rxd[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1892780 ) N ;
    - lane0_rxd[4] + NET lane0_rxd[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1883260 ) N ;
    - lane0_rxd[5] + NET lane0_rxd[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1873060 ) N ;
    - lane0_rxd[6] + NET lane0_rxd[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1862860 ) N ;
    - lane0_rxd[7] + NET lane0_rxd[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1853340 ) N ;
    - lane0_rxd[8] + NET lane0_rxd[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1843140 ) N ;
    - lane0_rxd[9] + NET lane0_rxd[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1832940 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1301860 ) N ;
    - lane1_rxd[0] + NET lane1_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1402500 ) N ;
    - lane1_rxd[10] + NET lane1_rxd[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1292340 ) N ;
    - lane1_rxd[11] + NET lane1_rxd[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1282140 ) N ;
    - lane1_rxd[12] + NET lane1_rxd[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1271940 ) N ;
    - lane1_rxd[13] + NET lane1_rxd[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1262420 ) N ;
    - lane1_rxd[14] + NET lane1_rxd[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1252220 ) N ;
    - lane1_rxd[15] + NET lane1_rxd[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1242020 ) N ;
    - lane1_rxd[16] + NET lane1_rxd[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1232500 ) N ;
    - lane1_rxd[17] + NET lane1_rxd[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1222300 ) N ;
    - lane1_rxd[18] + NET lane1_rxd[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1212100 ) N ;
    - lane1_rxd[19] + NET lane1_rxd[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1201900 ) N ;
    - lane1_rxd[1] + NET lane1_rxd[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1392300 ) N ;
    - lane1_rxd[2] + NET lane1_rxd[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1382100 ) N ;
    - lane1_rxd[3] + NET lane1_rxd[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1371900 ) N ;
    - lane1_rxd[4] + NET lane1_rxd[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 200330 2083275 ) N ;
    - lane1_rxd[5] + NET lane1_rxd[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1352180 ) N ;
    - lane1_rxd[6] + NET lane1_rxd[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1341980 ) N ;
    - lane1_rxd[7] + NET lane1_rxd[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1332460 ) N ;
    - lane1_rxd[8] + NET lane1_rxd[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1322260 ) N ;
    - lane1_rxd[9] + NET lane1_rxd[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1312060 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3124840 1351500 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3124840 1361700 ) N ;
END PINS
END DESIGN
