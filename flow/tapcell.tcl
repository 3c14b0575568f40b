# taps every 14 um keep each cell within 15 um of a tap on both wells
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
