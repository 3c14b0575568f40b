VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bodensee_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420000 1740000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5217 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1721760 N DO 5217 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_ring.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30360 1240000 ) N + HALO 20000 20000 20000 20000 ;
    - g_bank\[0\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 650000 1240000 ) FS + HALO 20000 20000 20000 20000 ;
    - g_bank\[1\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1270000 1240000 ) N + HALO 20000 20000 20000 20000 ;
    - g_bank\[2\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1890000 1240000 ) N + HALO 20000 20000 20000 20000 ;
    - u_held.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30360 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - u_code.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 74160 ) FS ;
    - g_bank\[3\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1300000 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - g_bank\[4\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1830000 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - u_capture.count_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1000000 802080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2419700 900000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 540000 300 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 541000 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 542000 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 543000 800 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_capture.count_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
