VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN on_target ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1286840 836000 ) ;

ROW ROW_0 unithd 10000 10000 N DO 2754 BY 300 STEP 460 2720 ;

COMPONENTS 24 ;
- bank sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 60000 398500 ) N ;
- code sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 580000 379460 ) N ;
- flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 10000 ) N ;
- flop_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30120 10000 ) N ;
- flop_2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40240 10000 ) N ;
- flop_3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 50360 10000 ) N ;
- flop_4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 60480 10000 ) N ;
- flop_5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 70600 10000 ) N ;
- flop_6 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 80720 10000 ) N ;
- flop_7 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 90840 10000 ) N ;
- flop_8 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100960 10000 ) N ;
- flop_9 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 111080 10000 ) N ;
- gate_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 20000 12720 ) FS ;
- gate_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 21840 12720 ) FS ;
- gate_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 23680 12720 ) FS ;
- gate_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 25520 12720 ) FS ;
- gate_4 sky130_fd_sc_hd__nand2_1 + PLACED ( 27360 12720 ) FS ;
- gate_5 sky130_fd_sc_hd__nand2_1 + PLACED ( 29200 12720 ) FS ;
- gate_6 sky130_fd_sc_hd__nand2_1 + PLACED ( 31040 12720 ) FS ;
- gate_7 sky130_fd_sc_hd__nand2_1 + PLACED ( 32880 12720 ) FS ;
- gate_8 sky130_fd_sc_hd__nand2_1 + PLACED ( 34720 12720 ) FS ;
- gate_9 sky130_fd_sc_hd__nand2_1 + PLACED ( 36560 12720 ) FS ;
- tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 10000 ) N ;
- tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 12720 ) FS ;
END COMPONENTS

END DESIGN
