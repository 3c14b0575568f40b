VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bodensee_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420000 1740000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5217 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1721760 N DO 5217 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - u_ring.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30360 1240000 ) N ;
    - g_bank\[0\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2100000 1240000 ) N ;
    - g_bank\[1\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 650000 1240000 ) N ;
    - g_bank\[2\].u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 900000 1240000 ) N ;
    - u_held.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30362 72500 ) FS ;
    - u_capture.count_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1000000 802080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_ring.u_macro vccd1 ) ( g_bank\[0\].u_bank.u_macro vccd1 ) ( g_bank\[1\].u_bank.u_macro vccd1 )
      ( g_bank\[2\].u_bank.u_macro vccd1 ) ( u_held.u_macro vccd1 ) ( u_capture.count_q VPB ) + USE POWER ;
    - VSS ( u_ring.u_macro vssd1 ) ( g_bank\[0\].u_bank.u_macro vssd1 ) ( g_bank\[1\].u_bank.u_macro vssd1 )
      ( g_bank\[2\].u_bank.u_macro vssd1 ) ( u_held.u_macro vssd1 ) ( u_capture.count_q VGND ) ( u_capture.count_q VNB ) + USE GROUND ;
END SPECIALNETS
END DESIGN
