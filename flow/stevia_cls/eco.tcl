# stevia_cls ECO

# The checks between layouts write their parasitics and reports here.
set eco_signoff build/signoff/stevia_cls_slack
set eco_parasitics $eco_signoff/parasitics
set eco_setup_margin 5
set eco_hold_margin 5

# Sign-off also checks hold at TT, which the flow does not load. Each data
# pin that its reports show short of hold, at any mode and corner, gets one
# delay buffer of its own.
set eco_hold_buffer BUFx2_ASAP7_75t_R

proc eco_edits {} {
    global eco_signoff eco_hold_buffer
    set pins {}
    foreach report [glob -nocomplain $eco_signoff/timing/*/*/hold.rpt] {
        set channel [open $report]
        set text [read $channel]
        close $channel
        foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
            if {![regexp {([-0-9.]+)\s+slack \(VIOLATED\)} $path]} continue
            if {![regexp {\s[v^] (\S+/\S+) \([^)]+\)\n\s+\S+\s+data arrival time} $path -> pin]} {
                error "eco: no end pin in a failing path of $report"
            }
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    foreach pin $pins {
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
        puts "eco: delay buffer ahead of $pin"
    }
    puts "eco: [llength $pins] data pins short of hold in the sign-off reports"
    port_buffers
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
