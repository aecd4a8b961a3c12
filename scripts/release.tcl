#!/usr/bin/env tclsh
# Applies the memory release to the installed platform: usage release.tcl OUT_DIR

set withdrawn {fakeram_256x128}

set out [lindex $argv 0]
if {$out eq ""} { puts stderr "usage: release.tcl OUT_DIR"; exit 2 }
if {![info exists env(FLOW_HOME)]} { puts stderr "release: FLOW_HOME is not set"; exit 2 }
set platform [file join $env(FLOW_HOME) platforms asap7]

# platform macros
set names {}
foreach lef [lsort [glob -nocomplain -directory $platform/lef fakeram*.lef]] {
    lappend names [file rootname [file tail $lef]]
}
foreach lib [lsort [glob -nocomplain -directory $platform/lib/NLDM fakeram*.lib]] {
    set name [file rootname [file tail $lib]]
    if {$name ni $names} { puts stderr "release: $name has Liberty but no LEF"; exit 1 }
}
if {![llength $names]} { puts stderr "release: no fakeram macros under $platform"; exit 1 }
foreach name $withdrawn {
    if {$name ni $names} { puts stderr "release: withdrawn $name is not installed, so the release does not apply"; exit 1 }
}

# withdrawn macros leave the list
set lefs {}
set libs {}
set kept {}
foreach name $names {
    if {$name in $withdrawn} continue
    set lef $platform/lef/$name.lef
    set lib $platform/lib/NLDM/$name.lib
    if {![file exists $lib]} { puts stderr "release: $name has no Liberty"; exit 1 }
    lappend kept $name
    lappend lefs $lef
    lappend libs $lib
}

file mkdir $out
set channel [open $out/macros.tcl w]
puts $channel "# written by scripts/release.tcl"
puts $channel "set release_withdrawn [list $withdrawn]"
puts $channel "set release_macros [list $kept]"
puts $channel "set release_lefs [list $lefs]"
puts $channel "set release_libs [list $libs]"
close $channel

set channel [open $out/macros.mk w]
puts $channel "# written by scripts/release.tcl"
puts $channel "RELEASE_WITHDRAWN := $withdrawn"
puts $channel "RELEASE_MACROS := $kept"
puts $channel "RELEASE_LEFS := $lefs"
puts $channel "RELEASE_LIBS := $libs"
close $channel

set channel [open $out/macros.txt w]
foreach name $kept lef $lefs lib $libs { puts $channel "$name\t$lef\t$lib" }
close $channel

puts "release: [llength $kept] macros, withdrawn: $withdrawn"
