# Netlist checks of the stages after placement

# A netlist can't hold a net and an instance of the same name, so sign-off's
# netlist reader stops on one.
proc check_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
    }
    if {[llength $clashes]} {
        check_failed "[llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
    }
}
