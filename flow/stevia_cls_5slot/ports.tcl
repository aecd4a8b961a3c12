# Port registers: the flops that a port's net reaches through at most six
# gates, forward from an input and backward from an output. Buffers are
# followed without counting, since hold repair puts up to six of them
# between an input pin and its register once the register sits beside it.

proc is_plain_buffer {master} {
    return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}]
}

proc port_registers {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set seen [dict create]
    for {set depth 0} {$depth <= 6 && [llength $nets]} {incr depth} {
        set next {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                if {[$master isSequential]} {
                    if {$output || [[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
                    continue
                }
                set buffer [is_plain_buffer $master]
                foreach other [$inst getITerms] {
                    if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                        if {$buffer} { lappend nets [$other getNet] } else { lappend next [$other getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $registers]
}

proc pin_centre {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "no placed pin for [$bterm getName]"
}

# The farthest register of each port from its pin, in microns
proc port_register_distances {patterns} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set distances {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set registers [port_registers $bterm]
        if {![llength $registers]} {
            dict set distances $name {}
            continue
        }
        lassign [pin_centre $bterm] pin_x pin_y
        set farthest 0
        foreach inst $registers {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        dict set distances $name [expr {$farthest / double($dbu)}]
    }
    return $distances
}
