# ===========================================================================
# stromac_q.toml  Stromac-RMW final revision (RAID-6 Q) sign-off
# ===========================================================================

include = "signoff/stromac.limits.toml"
name    = "stromac_q"
design  = "eco/design.json"

# ---------------------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------------------

[files]
synth = "build/q-flow/synth/stromac.v"
def   = "build/q-flow/flow/results/sky130hd/stromac/base/6_final.def"
gds   = "build/q-flow/flow/results/sky130hd/stromac/base/6_final.gds"

# The final revision is placed and routed anew in the base revision's die,
# with its pins, pin order and supply grid. Only the grid uses met5 and via4.
[frozen]
start  = "build/flow/results/sky130hd/stromac/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

# ---------------------------------------------------------------------------
# Goals of the final revision
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_raid6_update_interval_cycles"
max    = 768

[[goal]]
figure = "bench_mixed_update_interval_cycles"
max    = 640

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ---------------------------------------------------------------------------

# The chip clock tree ends in a drive-8 buffer at each clock pin.
[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# A neighbour's port buffer drives each input, and each output sees a
# buffer input plus about 100 um of wire.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan ports, 40% of their chain's clock period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports keep their budgets while the tester shifts
[[timing.port]]
name      = "drd_*"
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name      = "dwr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["cmd_*", "cpl_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["ring_si", "ring_so", "ring_capture", "ring_shift", "ring_update"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------

# The run-time LEF adds antenna gate areas to the input pins.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["u_buffer_manager.u_sram_*.u_macro/addr0*",
          "u_buffer_manager.u_sram_*.u_macro/addr1*",
          "u_buffer_manager.u_sram_*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell can drive; the pins are held to the design's 0.5 ns limit"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL ties the scan outputs low"

# ---------------------------------------------------------------------------
# Registers that synthesis restructured
# ---------------------------------------------------------------------------

# Synthesis simplified these registers' next states by relations that hold
# from reset on (the SRAM read and write controls of the buffer manager and
# the drive write credit count), so the register-by-register comparison with
# the RTL cannot match them, while the sequential equivalence check proves
# the synthesized and the routed netlists equal to the RTL.
[[retimed]]
registers = [
    "u_buffer_manager.parity_done_q",
    "u_buffer_manager.parity_read_address_q*",
    "u_buffer_manager.parity_read_enable_q",
    "u_buffer_manager.read_beat*",
    "u_buffer_manager.read_queue_count*",
    "u_buffer_manager.read_queue_head",
    "u_buffer_manager.side_valid*",
    "u_buffer_manager.slot_parity*",
    "u_buffer_manager.u_sram_*.read_en_q",
    "u_buffer_manager.u_sram_p*.write_addr_q*",
    "u_buffer_manager.g_parity*.count*",
    "u_dwr_port.credit*",
]
reason = "next states simplified by relations that hold from reset on; the sequential equivalence check proves the netlists equal to the RTL"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# test mode first, since its entries leave out the main mode
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives every register's reset directly and holds it during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request"]
reason = "ring request strobe of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.acknowledge"]
reason = "core acknowledge strobe of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.core_active"]
reason = "core reset state, read by the ring side to abort an access"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring_slave.update_stage"]
gated_by = ["u_ring_bridge.request_seen"]
reason   = "request fields, held while the request is high and read once the synchronized request rises"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring_bridge.response"]
gated_by = ["u_ring_bridge.acknowledge_seen"]
reason   = "read data, held while the acknowledge is high and taken once the synchronized acknowledge rises"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
