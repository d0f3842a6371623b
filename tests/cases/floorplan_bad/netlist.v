// ===========================================================================
// netlist.v  Bad floorplan case: netlist of the seven cells
// ===========================================================================

module stromac (clk, host_tdata, drd_tdata);
  input clk;
  input [0:0] host_tdata;
  input [0:0] drd_tdata;
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_buffer_manager.u_sram_s0.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_buffer_manager.u_sram_s2.u_macro  ();
  sky130_fd_sc_hd__sdfxtp_1 \u_buffer_manager.u_sram_s0.read_capture[0]$_DFF_P_  ();
  sky130_fd_sc_hd__dfxtp_1 \u_hazard_table.gen_entry[0].row_key[0]$_DFF_P_  ();
  sky130_fd_sc_hd__inv_1 _000001_  ();
  sky130_fd_sc_hd__sdfxtp_1 \u_hazard_table.gen_entry[0].row_key[1]$_DFF_P_  ();
  sky130_fd_sc_hd__sdfxtp_1 \u_hazard_table.gen_entry[1].row_key[0]$_DFF_P_  ();
endmodule
