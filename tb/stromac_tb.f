// ===========================================================================
// stromac_tb.f  Testbench file list, generated from design.json
// ===========================================================================

// Written by scripts/bench_filelist.py; edit design.json instead.

+define+FUNCTIONAL
+define+UNIT_DELAY=
+define+SRAM_SELECT_CHECK
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/cmd_intake.sv
rtl/hazard_table.sv
rtl/dispatch.sv
rtl/cpl_arbiter.sv
rtl/host_port.sv
rtl/drd_port.sv
rtl/dwr_port.sv
rtl/rmw_slice.sv
rtl/buffer_manager.sv
rtl/ring_slave.sv
rtl/ring_bridge.sv
rtl/csr.sv
rtl/stromac.sv
tb/stromac_tb_pkg.sv
tb/stromac_cmd_driver.sv
tb/stromac_cpl_monitor.sv
tb/stromac_host_dma.sv
tb/stromac_drive_model.sv
tb/stromac_ring_driver.sv
tb/stromac_tb.sv
