# Checks that end a stage with an error: constraints that match nothing,
# endpoints without a constraint, illegal macros and open supplies.
set check_failures {}

proc check_failed {text} {
    global check_failures
    puts "CHECK FAILED: $text"
    lappend check_failures $text
}

proc check_constraints {mode} {
    foreach query $::unmatched_queries { check_failed "$mode: constraint matches nothing: $query" }
    set ::unmatched_queries {}
    with_output_to_variable text {
        set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay]
    }
    if {!$clean} { check_failed "$mode: check_setup:\n[string range $text 0 2000]" }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            check_failed "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_failed "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { check_failed "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                check_failed "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    return [llength $macros]
}

proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {[incr open] <= 10} { check_failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            }
        }
    }
    if {$open > 10} { check_failed "[expr {$open - 10}] more supply pins are not connected" }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { check_failed "no supply net $name"; continue }
        if {[catch { check_power_grid -net $name } message]} { check_failed "supply $name: $message" }
    }
}

proc finish_checks {stage} {
    global check_failures
    if {[llength $check_failures]} {
        puts "$stage: [llength $check_failures] checks failed"
        exit 1
    }
    puts "$stage: checks passed"
}
