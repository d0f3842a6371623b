.. ===========================================================================
.. synthesis_stream_checks.rst  Timing of the expected-sector stream checks
.. ===========================================================================

=====================================
Synthesis of the stream error checks
=====================================

1. Cause
========

The host and drive read ports now match the first beat of every sector
against the two started entries that wait on the stream, skip the sectors
ahead of a later match, drop beats that match nothing and discard through
TLAST after an error. The drive write port marks the last beat of a failed
entry's sectors with TUSER 3. All runs below are at 129 entries, with the
settings of the sizing runs, on the RTL of commit ``b0e5302`` with this
change applied.

The first version fed the match straight into the awaited-beat count and the
skid-buffer space check that set ``host_tready`` and ``drd_tready``. The path
ran from the read pointer through the 4-to-1 TID mux, the two comparators,
the skip decision, the shortfall mux and the 11-bit adder chain. A static
timing read of the scan netlist at the slow corner, with wires estimated from
the area, gave these lines:

.. code-block:: text

   Endpoint u_host_port.host_tready$_DFF_PP0_/D, slack -2.2359
   Startpoint u_host_port.read_pointer[1]$_DFF_PP0_/CLK, rising edge of clk
                 11.2470   arrival at u_host_port.host_tready$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_2)
                  9.0111   required

2. Fix
======

The beat checks now reach the ready registers only through a register. The
shortfall or refund of a cycle is registered in ``adjust_q`` and applied one
cycle later, ready is forced high from the registered ``discarding`` state,
and the buffer space check counts only pops that cannot be held back by a
skip. The comparators also work on every skid-buffer place in parallel, and
the read pointer selects their one-bit results. The cost is one cycle of
lag in the count after an error, which can let one extra beat into the skid
buffer, where it waits for its entry.

3. Results
==========

The figures are listed below. Area is the standard-cell area, with the 12
SRAMs left out. The estimate is the synthesis estimate of the layout, and
the slacks come from the timing read described above, at the data pins.

=============================  ======  =========  ========  ===========  ===========  ===========
run                            cells   area um2   estimate  host_tready  drd_tready   match path
=============================  ======  =========  ========  ===========  ===========  ===========
before the change (129 later)  84,766  1,320,592  -0.06 ns  -0.005 ns    -1.588 ns    not present
synth-129-stream-ready         85,341  1,321,865  -0.06 ns  -2.236 ns    -1.557 ns    -2.236 ns
synth-129-stream-registered    85,148  1,322,432  -0.06 ns  -0.746 ns    -0.634 ns    -0.781 ns
synth-129-stream               85,303  1,326,886  -0.06 ns  -0.490 ns    -0.194 ns    +0.927 ns
=============================  ======  =========  ========  ===========  ===========  ===========

The first row is the 129-entry run of the sizing record. The second feeds the
match into ready, the third registers the adjustment, and the last adds the
per-place comparators.

The match path is the worst path that starts at a skid-buffer register or
read pointer of either port. In the last run it ends at
``u_host_port.beat[5]`` (+0.927 ns), and the drive read port's worst one at
``u_buffer_manager.parity_count[0][0]`` (+1.057 ns). Both ready registers are
then limited by the awaited-count adder alone, as before the change. The
drive read inputs still go straight into their pin registers (+2.510 ns from
``drd_tvalid`` against the 3.5 ns budget). The synthesis estimate still names
the ``drd_tready`` output as its latest path.

The final netlist is 537 cells (0.6%) and 6,294 um2 (0.5%) larger. Thirty
registers were added: the registered adjustment of each port (23), the slot
of each drive write buffer place (8) and the kind of the beat in the drive
write output register (1), less the two sticky error flags that every error
now ends at once. The equivalence check of the final scan netlist against the
RTL passed (exit 0, whole design, registers free, clock control rule off).

4. Not checked
==============

The timing read leaves high-fanout nets unbuffered, as synthesis leaves them
to layout, so it fails paths elsewhere in the design by up to 4.6 ns (for
example ``cmd_valid`` into ``u_cmd_intake.cmd_ready`` through an inverter
driving 90 loads) and moves from run to run. Its figures compare the runs
only. The design was not placed with this change.
