# Reads an SDC file and keeps every object query that matched nothing.
set unmatched_queries {}

proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found]} { lappend ::unmatched_queries "QUERY [lrange $args end end]" }
            return $found
        }]
    }
    set status [catch { read_sdc $file } message options]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$status} { return -options $options $message }
}
