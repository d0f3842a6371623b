# ===========================================================================
# table.tcl  Hazard table entries as an array in the middle band
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Middle band, from the placed SRAMs
# ---------------------------------------------------------------------------

set band_y0 [$core yMin]
set band_y1 [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
}

# ---------------------------------------------------------------------------
# Entries by name and connection
# ---------------------------------------------------------------------------

# Each entry's registers (wait row, keys, descriptor) seed one group. The
# flat netlist names no logic, so a gate joins an entry when all its
# readers, or all its drivers, belong to that entry. Nets of more than
# BROADCAST pins (the looked-up keys, column clears, clock, reset) count
# as neither. Gates that join several entries, such as the hit reduction,
# stay outside.
set broadcast 24

# Buffers that synthesis put on the broadcast nets would hide them.
remove_buffers
set label [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_hazard_table\.gen_entry\\?\[([0-9]+)\\?\]\.} [$inst getName] -> entry]} {
        dict set label [$inst getName] $entry
    }
}
if {[dict size $label] == 0} {
    error "table: no hazard table entries found"
}

proc net_entries {net self label broadcast} {
    set found {}
    set open 0
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $broadcast} {
        return [list {} 0 1]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq $self} {
            continue
        }
        if {[dict exists $label [$inst getName]]} {
            lappend found [dict get $label [$inst getName]]
        } else {
            incr open
        }
    }
    return [list [lsort -unique $found] $open 0]
}

for {set pass 0} {$pass < 12} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $label $name] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set drivers {}
        set drivers_open 0
        set readers {}
        set readers_open 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [net_entries [$iterm getNet] $name $label $broadcast] found open wide
                lappend drivers {*}$found
                if {!$wide} {
                    incr drivers_open $open
                }
            } elseif {[$iterm isOutputSignal]} {
                lassign [net_entries [$iterm getNet] $name $label $broadcast] found open wide
                lappend readers {*}$found
                incr readers_open $open
            }
        }
        set drivers [lsort -unique $drivers]
        set readers [lsort -unique $readers]
        set all [lsort -unique [concat $drivers $readers]]
        if {[llength $all] != 1} {
            continue
        }
        if {([llength $readers] == 1 && $readers_open == 0) || ([llength $drivers] == 1 && $drivers_open == 0)} {
            dict set label $name $all
            incr added
        }
    }
    if {$added == 0} {
        break
    }
}

set entries [dict create]
set entry_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $label $name]} {
        set master [$inst getMaster]
        dict lappend entries [dict get $label $name] $inst
        set entry_area [expr {$entry_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set count [dict size $entries]

# ---------------------------------------------------------------------------
# Array
# ---------------------------------------------------------------------------

# The array is sized for DENSITY. It starts MARGIN in from the west core
# edge, past the host and command port registers, and keeps clear of the
# channel mouths above and below.
set density 0.70
set margin   [expr {round(80.0 * $dbu)}]
set mouth    [expr {round(40.0 * $dbu)}]
set area   [expr {$entry_area / $density}]
set x0     [expr {[$core xMin] + $margin}]
set y0     [expr {$band_y0 + $mouth}]
set height [expr {$band_y1 - $band_y0 - 2 * $mouth}]
set width  [expr {$area / $height}]
set rows [expr {max(1, round(sqrt($count * $height / $width)))}]
set columns [expr {int(ceil(double($count) / $rows))}]
set box_width  [expr {int($width / $columns)}]
set box_height [expr {int($height / $rows)}]

# Entries run north to south down each column, columns west to east. The
# boxes are kept for the placement hook, which sets each entry's cells down
# over its box once the first global placement is done and then places
# incrementally from there. Fences were tried and cost a third more cell
# area in repair buffers, which may not enter them.
set ::table_boxes [dict create]
set ::table_cells [dict create]
foreach entry [lsort -integer [dict keys $entries]] {
    set column [expr {$entry / $rows}]
    set row    [expr {$entry % $rows}]
    set left   [expr {$x0 + $column * $box_width}]
    set bottom [expr {$y0 + $height - ($row + 1) * $box_height}]
    dict set ::table_boxes $entry [list $left $bottom $box_width $box_height]
    foreach inst [dict get $entries $entry] {
        dict set ::table_cells [$inst getName] $entry
    }
}
puts [format "table: %d cells in %d entries (%.0f um2), %d rows by %d columns of %.1f x %.1f um, west %.1f to %.1f um" \
    [dict size $label] $count [expr {$entry_area / $dbu / $dbu}] $rows $columns [expr {double($box_width) / $dbu}] [expr {double($box_height) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($x0 + $columns * $box_width) / $dbu}]]
