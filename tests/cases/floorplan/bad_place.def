VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bodensee_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2561280 1653760 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5524 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1640160 N DO 5524 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - g_bank\[0\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30360 1183400 ) FS + HALO 20000 20000 20000 20000 ;
    - g_bank\[1\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 703800 1183400 ) N + HALO 20000 20000 20000 20000 ;
    - g_bank\[2\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1377240 1183400 ) N + HALO 20000 20000 20000 20000 ;
    - g_bank\[3\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2050680 1183400 ) N + HALO 20000 20000 20000 20000 ;
    - u_held.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30360 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - u_code.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 636180 74160 ) FS ;
    - g_bank\[4\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1369480 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - g_bank\[5\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2051140 72500 ) FS + HALO 20000 20000 20000 20000 ;
    - u_ring.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 400000 520000 ) FS + HALO 20000 20000 20000 20000 ;
    - u_capture.count_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1000000 802080 ) N ;
    - u_capture.sample_buf sky130_fd_sc_hd__buf_1 + PLACED ( 890100 700480 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2560980 900000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 1000000 ) N ;
    - sample_i[0] + NET sample_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 1050000 ) N ;
    - handoff_valid + NET handoff_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2560980 1300000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 560000 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 540000 300 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 541000 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 542000 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 543000 800 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met4 ( -5000 -800 ) ( 5000 800 ) + FIXED ( 5000 900000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 530140 1163400 ) ( 683800 1600900 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_capture.count_q CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_capture.count_q RESET_B ) + USE SIGNAL ;
    - sample_i[0] ( PIN sample_i[0] ) ( u_capture.sample_buf A ) + USE SIGNAL ;
    - handoff_valid ( PIN handoff_valid ) + USE SIGNAL
      + ROUTED met5 ( 2400000 600000 ) ( 2500000 * ) ;
    - reg_ack ( PIN reg_ack ) + USE SIGNAL
      + ROUTED met4 ( 1300000 20000 ) ( * 80000 ) M4M5_PR ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
