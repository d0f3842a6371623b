# ===========================================================================
# port_registers.tcl  Registers on the paths of the ports
# ===========================================================================

# Clocks, resets and the test controls are left out: they are held by case
# analysis in both modes or are asynchronous.
set ::quiet_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}

# Registers whose data input or output reaches a port through logic. Clock
# gates and macros end the search without counting.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]
                  && ![string match *dlclkp* [$master getName]]}]
}

proc port_registers {block} {
    set found [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $::quiet_ports} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }

    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lreplace $forward end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] in {D DE SCD SCE}} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }

    set seen [dict create]
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lreplace $backward end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
                continue
            }
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return [dict values $found]
}
