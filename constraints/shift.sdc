# ===========================================================================
# shift.sdc  Scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clocks at 25 MHz.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Test mode is high, so both raw resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high, so every clock gate is open and the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] stromac.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chain 15 holds the ring registers and the others the core registers. Each
# scan port has 16 ns of the 40 ns shift period outside the block.
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_in\[$chain\]" }]
set_input_delay  {*}$core -max 16.0 $core_chains
set_input_delay  {*}$core -min 0.0  $core_chains
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_out\[$chain\]" }]
set_output_delay {*}$core -max 16.0 $core_chains
set_output_delay {*}$core -min 0.0  $core_chains

set_input_delay  {*}$ring -max 16.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[15]}]
