# TAPS
# Rows are cut back by the macro halo, which keeps cells clear of the macro pins.
set halo $::env(SNC_MACRO_HALO)
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo
