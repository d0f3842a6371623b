# ===========================================================================
# tapcell.tcl  Row cuts around the SRAMs and well taps
# ===========================================================================

# Rows stop 4 um short of every SRAM, which keeps its pins reachable and
# puts the rails beside it under the met4 straps of the core grid.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 4 \
    -halo_width_y 4
