# ===========================================================================
# stromac.sdc  Constraints common to the func and shift modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock uncertainty and propagation
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# propagated once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Drivers, loads and slew
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]

# 20 fF
set_load 0.020 [all_outputs]

# The SRAM address and mask pins are held to this design limit instead of
# their own 0.04 ns, which no cell meets. The macro gives 0.5 ns to its
# other inputs.
set_max_transition 0.50 [current_design]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the clock arrival of the register nearest the mean
# arrival of all the clock's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# command
set inputs  [get_ports {cmd_valid cmd_data*}]
set outputs [get_ports cmd_ready]
set_input_delay  {*}$core -max 5.0 $inputs
set_input_delay  {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# completion
set inputs  [get_ports cpl_ready]
set outputs [get_ports {cpl_valid cpl_data*}]
set_input_delay  {*}$core -max 5.0 $inputs
set_input_delay  {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# host write stream
set inputs  [get_ports {host_tvalid host_tdata* host_tlast host_tid*}]
set outputs [get_ports host_tready]
set_input_delay  {*}$core -max 4.0 $inputs
set_input_delay  {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 4.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# drive read stream
set inputs  [get_ports {drd_tvalid drd_tdata* drd_tlast drd_tid* drd_tuser*}]
set outputs [get_ports drd_tready]
set_input_delay  {*}$core -max 6.5 $inputs
set_input_delay  {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 6.5 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# drive write stream
set inputs  [get_ports dwr_tready]
set outputs [get_ports {dwr_tvalid dwr_tdata* dwr_tlast dwr_tid* dwr_tuser*}]
set_input_delay  {*}$core -max 4.5 $inputs
set_input_delay  {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 4.5 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# register ring
set inputs  [get_ports {ring_si ring_capture ring_shift ring_update}]
set outputs [get_ports ring_so]
set_input_delay  {*}$ring -max 16.0 $inputs
set_input_delay  {*}$ring -min 0.0  $inputs
set_output_delay {*}$ring -max 16.0 $outputs
set_output_delay {*}$ring -min 0.0  $outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each raw reset is asynchronous to both clocks. Its delay to the reset
# synchronizer, or to every register of its domain when test mode bypasses
# the synchronizer, is bounded to one core period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# raw core reset, no hold check
set_false_path -hold -from [get_ports rst_n]

# raw ring reset, bounded like the core reset
set_max_delay 10.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# raw ring reset, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them is listed here
# and bounded to one core period without clock latency, which leaves the
# qualified fields at least one further core period of margin on their
# strobes. Hold is not checked on any of them.

set request_flop     [get_cells {u_ring_bridge.request$*}]
set request_sync     [get_cells u_ring_bridge.u_request_sync.stage1*]
set acknowledge_flop [get_cells u_ring_bridge.acknowledge*]
set acknowledge_sync [get_cells u_ring_bridge.u_acknowledge_sync.stage1*]
set core_state_flops [get_cells {u_ring_bridge.core_active* u_core_reset_sync.stage2*}]
set core_state_sync  [get_cells u_ring_bridge.u_core_reset_sync.stage1*]
set request_fields   [get_cells u_ring_slave.update_stage*]
set request_readers  [get_cells {u_csr.scratch* u_ring_bridge.response*}]
set response_flops   [get_cells u_ring_bridge.response*]
set response_readers [get_cells {u_ring_bridge.data* u_ring_slave.shift_stage*}]

# request strobe into its synchronizer
set_max_delay 10.0 -ignore_clock_latency -from $request_flop -to $request_sync
# request strobe, no hold check
set_false_path -hold -from $request_flop -to $request_sync

# acknowledge strobe into its synchronizer
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge_flop -to $acknowledge_sync
# acknowledge strobe, no hold check
set_false_path -hold -from $acknowledge_flop -to $acknowledge_sync

# Core reset state into its synchronizer, from the state flop and through
# its asynchronous clear from the core reset synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from $core_state_flops -to $core_state_sync
# core reset state, no hold check
set_false_path -hold -from $core_state_flops -to $core_state_sync

# Request fields, held by the update stage and read by the core only in the
# cycle after the synchronized request rises.
set_max_delay 10.0 -ignore_clock_latency -from $request_fields -to $request_readers
# request fields, no hold check
set_false_path -hold -from $request_fields -to $request_readers

# Response data, held by the core and read by the ring only once the
# synchronized acknowledge is high.
set_max_delay 10.0 -ignore_clock_latency -from $response_flops -to $response_readers
# response data, no hold check
set_false_path -hold -from $response_flops -to $response_readers
