# ===========================================================================
# check_grid.tcl  Supply pins and grid of the final database
# ===========================================================================

# environment: GRID_DB; exits 1 on a supply pin off its net or a broken grid
read_db $::env(GRID_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set expected {POWER VDD GROUND VSS}
set pins 0
set faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $expected $type]} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $expected $type]} {
            puts "check grid: [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $expected $type]"
            incr faults
        }
    }
}
puts "check grid: $pins supply pins, $faults off their net"

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check grid: $net fails: $message"
        incr faults
    } else {
        puts "check grid: $net is in one piece"
    }
}
if {$faults} {
    exit 1
}
