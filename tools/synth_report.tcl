# ===========================================================================
# synth_report.tcl  gatesyn area and timing of the scan netlist
# ===========================================================================

# arguments: OUTPUT_FOLDER SDC
lassign $argv folder sdc
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views build/views

set_thread_count 4
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

read_rtl -top stromac $folder/stromac.v
link_design -as_written
read_sdc -read_dir /opt/signoff $sdc

report_cell_usage > $folder/cells.txt
report_design_area
report_checks -path_count 10 > $folder/paths.txt
report_wns
report_tns
