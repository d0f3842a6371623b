# ===========================================================================
# handoff_view.tcl  Liberty view of the block at one corner
# ===========================================================================

# environment: HANDOFF_DB, HANDOFF_SDC (without driving cells),
# HANDOFF_CORNER (slow, typical or fast), HANDOFF_FOLDER with spef/CORNER.spef
#
# One corner a session: with both loaded the fast view takes the slow
# clock-to-output. The SDC has no driving cell, which the model would
# otherwise count into every arc.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set library [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]

read_liberty $kit/sky130_fd_sc_hd__$library.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $folder/spef/$corner.spef

write_timing_model -library_name stromac_$library -cell_name stromac $folder/stromac_$library.lib
