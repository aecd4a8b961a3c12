# stevia_cls ECO

set eco_setup_margin 5
set eco_hold_margin 5

proc eco_edits {} {
    release_scan_enable_tree
    port_buffers
}

# The clock stage holds the scan enable tree through repair, and some of its
# nets then keep the long wires of the first placement (1.5 ns of slew at the
# return gate's enable). The tree is released here and repaired for slew and
# load, with every other net held, since the repair would also buffer 500
# routed nets over the partitions that sign-off passes as they are.
proc release_scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set tree {}
    set buffers 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set tree [$net getName] 1
        unset_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            unset_dont_touch [get_cells [$inst getName]]
            lappend nets [[$inst findITerm Y] getNet]
            incr buffers
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $tree [$net getName]] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design
    foreach net $held { $net setDoNotTouch 0 }
    puts "eco: scan enable tree of $buffers buffers released and repaired, [llength $held] other nets held"
}

# Sign-off wants a buffer between every switching input and its logic.
# Setup repair at placement can take a port's buffer away (rst_n lost its
# own there), so any input that meets logic gets a new one at its pin.
set eco_port_buffer BUFx4_ASAP7_75t_R

proc port_buffers {} {
    global eco_port_buffer
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] -location $location \
            -buffer_name eco_port -net_name eco_port
        puts "eco: port buffer on [$bterm getName]"
        incr count
    }
    puts "eco: $count inputs given a port buffer"
}
