# ===========================================================================
# synth.tcl  gatesyn synthesis of stromac with scan-mapped flops
# ===========================================================================

# arguments: ENTRIES OUTPUT_FOLDER SDC RTL_FILES..
lassign $argv entries folder sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views build/views
file mkdir $folder

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# slow corner first, so it sets the units, macros last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# wires from the process, not the library's wire load model
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names and are never merged, dropped as constant or
# stored inverted, so that the netlist pairs one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top stromac -parameter ENTRIES=$entries {*}$sources
link_design

# instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical *.u_cell]

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $folder/stages
write_netlist $folder/stromac_plain.v
report_cell_usage > $folder/cells_plain.txt
report_results > $folder/results_plain.txt

# ---------------------------------------------------------------------------
# Scan mapping
# ---------------------------------------------------------------------------

# Every flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and so
# on). SCE and SCD are tied low until the chains are stitched after
# placement. One tie cell serves 32 flops, because the placement would
# otherwise copy the tie for every pin.
set flops_per_tie 32
set input [open $folder/stromac_plain.v r]
set lines [split [read $input] \n]
close $input

set mapped [dict create]
set body {}
set in_flop 0
set ties 0
set tied 0
set first_instance -1
foreach line $lines {
    if {[regexp {^  (sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)) (\S+)\s+\($} $line -> cell kind drive name]} {
        if {$first_instance < 0} {
            set first_instance [llength $body]
        }
        set line [string map [list $cell sky130_fd_sc_hd__s${kind}_$drive] $line]
        dict incr mapped $kind
        set in_flop 1
    } elseif {$first_instance < 0 && [regexp {^  \S+ \S+\s+\($} $line]} {
        set first_instance [llength $body]
    }
    if {$in_flop && $line eq "  );"} {
        if {$tied % $flops_per_tie == 0} {
            incr ties
        }
        set net scan_tie_[expr {$ties - 1}]
        lset body end "[lindex $body end],"
        lappend body "    .SCD($net)," "    .SCE($net)"
        incr tied
        set in_flop 0
    }
    if {[regexp {^  sky130_fd_sc_hd__dl[a-z]+_[0-9]+ } $line]} {
        puts "Warning: latch without a scan twin: $line"
    }
    lappend body $line
}
if {$tied == 0} {
    error "scan mapping found no flops in $folder/stromac_plain.v"
}

set declarations {}
set cells {}
for {set tie 0} {$tie < $ties} {incr tie} {
    lappend declarations "  wire scan_tie_$tie ;"
    lappend cells "  sky130_fd_sc_hd__conb_1 scan_tie_${tie}_cell  (" \
        "    .HI()," "    .LO(scan_tie_$tie)" "  );"
}
set end [lsearch -exact -all $body endmodule]
set body [linsert $body [lindex $end end] {*}$cells]
set body [linsert $body $first_instance {*}$declarations]

set output [open $folder/stromac.v w]
puts $output [join $body \n]
close $output
puts "scan mapping: $tied flops ([join [lmap {kind count} $mapped {list $kind $count}] {, }]), $ties tie cells"
