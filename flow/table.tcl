# ===========================================================================
# table.tcl  Hazard table registers as arrays in the middle band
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

# The arrays leave MOUTH free next to each SRAM row for the slices and the
# channel mouths, and MARGIN at each end for the port registers.
set mouth  [expr {round(20.0 * $dbu)}]
set margin [expr {round(150.0 * $dbu)}]
set x0 [expr {[$core xMin] + $margin}]
set x1 [expr {[$core xMax] - $margin}]

set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_y0 + $mouth && [$box yMax] <= $band_y1 - $mouth &&
            [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend band_rows [list [$box yMin] [$box xMin] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set band_rows [lsort -integer -index 0 $band_rows]
set row_count [llength $band_rows]

# ---------------------------------------------------------------------------
# Entry registers by section
# ---------------------------------------------------------------------------

# Three arrays stand side by side from west to east: the descriptors, the
# two keys and the dependency matrix. In each, entries are columns and
# register bits are rows, so a broadcast bit (a looked-up key bit, a
# descriptor read, a release or new hazard for matrix column j) runs along
# one row, and an entry's own logic (key compare, ready reduction of its
# wait row) stays in its column.
set sections {{descriptor} {sector_key row_key} {wait_row}}

set registers [dict create]
set bits [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_hazard_table\.gen_entry\\?\[([0-9]+)\\?\]\.(\w+)\\?\[([0-9]+)\\?\]} [$inst getName] -> entry name bit]} {
        continue
    }
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    dict lappend registers $entry [list $name $bit $inst]
    dict set bits "$name $bit" 1
}
if {[dict size $registers] == 0} {
    error "table: no hazard table entry registers found"
}
set entries [lsort -integer [dict keys $registers]]
set entry_count [llength $entries]

# Every bit that synthesis kept in some entry gets a row of its section.
# Constant descriptor fields are gone from every entry and get none.
set slots [dict create]
set section_of [dict create]
set section_bits {}
foreach section $sections {
    set count 0
    foreach name $section {
        dict set section_of $name [llength $section_bits]
        set present {}
        foreach key [dict keys $bits "$name *"] {
            lappend present [lindex $key 1]
        }
        foreach bit [lsort -integer $present] {
            dict set slots "$name $bit" $count
            incr count
        }
    }
    lappend section_bits $count
}

# ---------------------------------------------------------------------------
# Section sizes
# ---------------------------------------------------------------------------

# A section stacks its entries in as many tiers as the band has rows for,
# which shortens its broadcast rows by as much. The sections share the
# width in proportion to their registers.
set total_bits [tcl::mathop::+ {*}$section_bits]
set layout {}
set left $x0
foreach count $section_bits {
    if {$count > $row_count} {
        error "table: $count register bits in a section but only $row_count rows in the middle band"
    }
    set tiers    [expr {$row_count / $count}]
    set per_tier [expr {int(ceil(double($entry_count) / $tiers))}]
    set width    [expr {($x1 - $x0) * double($count) / $total_bits}]
    lappend layout [list $left $count $tiers $per_tier [expr {double($row_count) / $tiers}] [expr {$width / $per_tier}]]
    set left [expr {$left + $width}]
}

# ---------------------------------------------------------------------------
# Descriptor order
# ---------------------------------------------------------------------------

# Synthesis builds the descriptor read multiplexer as a tree over the
# entries in an order of its own (pairs from entry 1 and octets from entry 3
# in run grt-failing). Laid out by entry number, every octet then spans two
# tiers, and one pair a tier joins the row's first and last columns across
# the section, which is where global routing overflowed. With TABLE_ORDER =
# tree the section takes the entries in the leaf order of that tree.
set descriptor_place [dict create]
if {$::env(TABLE_ORDER) ne "tree"} {
    foreach entry $entries {
        dict set descriptor_place $entry [dict size $descriptor_place]
    }
} else {
    proc table_drivers {inst} {
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    lappend drivers [[$source getInst] getName]
                }
            }
        }
        return $drivers
    }

    set leaf_bit ""
    foreach key [lsort -dictionary [dict keys $bits "descriptor *"]] {
        set bit [lindex $key 1]
        set count 0
        dict for {entry list} $registers {
            foreach register $list {
                if {[lindex $register 0] eq "descriptor" && [lindex $register 1] == $bit} {
                    incr count
                }
            }
        }
        if {$count == $entry_count} {
            set leaf_bit $bit
            break
        }
    }
    if {$leaf_bit eq ""} {
        error "table: no descriptor bit is kept in every entry"
    }

    set leaves [dict create]
    dict for {entry list} $registers {
        foreach register $list {
            lassign $register name bit inst
            if {$name eq "descriptor" && $bit == $leaf_bit} {
                dict set leaves [$inst getName] $entry
            }
        }
    }

    # read cone of the leaves, through logic only
    set cone [dict create]
    set front {}
    foreach name [dict keys $leaves] {
        lappend front [$block findInst $name]
    }
    for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach sink [$net getITerms] {
                    set cell [$sink getInst]
                    if {[$sink isInputSignal] && ![[$cell getMaster] isSequential] &&
                            ![dict exists $cone [$cell getName]]} {
                        dict set cone [$cell getName] $depth
                        lappend next $cell
                    }
                }
            }
        }
        set front $next
    }

    # leaves under each cone cell, counted from the leaves up
    set under [dict create]
    dict for {name value} $leaves {
        dict set under $name 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name value} $cone {
            set count 0
            foreach driver [table_drivers [$block findInst $name]] {
                if {[dict exists $under $driver]} {
                    incr count [dict get $under $driver]
                }
            }
            if {![dict exists $under $name] || [dict get $under $name] != $count} {
                dict set under $name [expr {min($count, $entry_count)}]
                set changed 1
            }
        }
    }

    # the nearest cell that sees every leaf
    set root ""
    set most 0
    set level 0
    dict for {name depth} $cone {
        set count [dict get $under $name]
        if {$count > $most || ($count == $most && $depth < $level)} {
            set most $count
            set level $depth
            set root $name
        }
    }

    # Leaves in depth-first order from the root, inputs in pin order. A
    # subtree that fits a tier but would straddle two starts on the next
    # tier, while the section's spare sites last.
    lassign [lindex $layout 0] -> -> tiers per_tier
    set spare [expr {$tiers * $per_tier - $entry_count}]
    set place 0
    set seen [dict create]
    set stack [list $root]
    while {[llength $stack] > 0} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[dict exists $leaves $name]} {
            dict set descriptor_place [dict get $leaves $name] $place
            incr place
            continue
        }
        set size [dict get $under $name]
        set free [expr {$per_tier - $place % $per_tier}]
        if {$size <= $per_tier && $size > $free && $free <= $spare} {
            incr place $free
            incr spare -$free
        }
        set drivers {}
        foreach driver [table_drivers [$block findInst $name]] {
            if {[dict exists $cone $driver] || [dict exists $leaves $driver]} {
                lappend drivers $driver
            }
        }
        lappend stack {*}[lreverse $drivers]
    }
    if {$place > $tiers * $per_tier || [dict size $descriptor_place] != $entry_count} {
        error "table: the descriptor read tree does not fit the section's sites"
    }
    set order [dict keys [lsort -integer -stride 2 -index 1 $descriptor_place]]
    puts [format "table: descriptor entries in the read tree's order from root %s over %d leaves, %d sites: %s" \
        $root $most $place [join [lrange $order 0 31] " "]]
}

# ---------------------------------------------------------------------------
# Registers on their sites
# ---------------------------------------------------------------------------

set wanted [dict create]
set rank 0
foreach entry $entries {
    foreach register [dict get $registers $entry] {
        lassign $register name bit inst
        if {![dict exists $section_of $name]} {
            continue
        }
        set index [dict get $section_of $name]
        lassign [lindex $layout $index] left count tiers per_tier tier_rows pitch
        set place  [expr {$index == 0 ? [dict get $descriptor_place $entry] : $rank}]
        set tier   [expr {$place / $per_tier}]
        set column [expr {$place % $per_tier}]
        set row [expr {int($tier * $tier_rows + ([dict get $slots "$name $bit"] + 0.5) * $tier_rows / $count)}]
        set x [expr {$left + ($column + 0.5) * $pitch - [[$inst getMaster] getWidth] / 2.0}]
        dict lappend wanted $row [list [expr {round($x)}] $inst]
    }
    incr rank
}

# Each register goes to the site nearest its place, east of its west
# neighbour. Well taps are not avoided: legalization after global placement
# moves a register off a tap by a few sites. A register takes the row's
# orientation before its location, because a mirrored cell keeps its origin
# and would otherwise drop into the row below.
set ::table_registers {}
dict for {row list} $wanted {
    lassign [lindex $band_rows $row] y row_x orient site
    set least $row_x
    foreach item [lsort -integer -index 0 $list] {
        lassign $item x inst
        set x [expr {max($least, $row_x + (($x - $row_x) / $site) * $site)}]
        set least [expr {$x + [[$inst getMaster] getWidth]}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::table_registers $inst
    }
}

puts [format "table: %d registers of %d entries over %d rows from %.1f to %.1f um" \
    [llength $::table_registers] $entry_count $row_count [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
foreach section $sections section_layout $layout {
    lassign $section_layout left count tiers per_tier tier_rows pitch
    puts [format "table: %s from %.1f um, %d bits, %d tiers of %d columns %.2f um apart" \
        [join $section /] [expr {$left / $dbu}] $count $tiers $per_tier [expr {$pitch / $dbu}]]
}
