# Plants one fault of each kind that the placement stage must refuse into
# the placed partition, then runs the stage's checks on it.
# The level's settings are those of the folder it was read from.
set out $::env(FLOW_OUT)
set level_name [file tail $out]
source flow/lib/libraries.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/$level_name/setup.tcl

read_db $out/2_place.odb
read_constraints tests/cases/place_checks/bad.sdc
source $platform/setRC.tcl
check_constraints func

# A bucket macro moved onto its neighbour
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getName }]]
set moved [$block findInst [lindex $macros 1]]
set other [$block findInst [lindex $macros 0]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
check_macros

# A cell cut off its ground
set cell [lindex [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }] 0]
[$cell findITerm VSS] disconnect
check_supplies {VDD VSS}

finish_checks "planted faults"
