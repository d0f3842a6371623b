# ===========================================================================
# corner_libraries.tcl  The slow and fast corners with their libraries
# ===========================================================================

# Defines the corners slow and fast and reads the standard cells' and the
# SRAM's libraries for each; the SRAM has a typical view only, which
# serves both.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
