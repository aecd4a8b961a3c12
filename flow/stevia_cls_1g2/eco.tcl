# stevia_cls ECO

set eco_setup_margin 5
set eco_hold_margin 5

proc eco_edits {} {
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
