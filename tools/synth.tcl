# gatesyn script for one level: gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE sources=LIST [blackbox=NAMES] [views=LIBS] [threads=N]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {top out sdc sources} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
set threads [expr {[info exists option(threads)] ? $option(threads) : 8}]
set blackboxes [expr {[info exists option(blackbox)] ? $option(blackbox) : {}}]
set views [expr {[info exists option(views)] ? $option(views) : {}}]
set_thread_count $threads

# slow corner cells, three thresholds
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}

# macros of the memory release, then hardened blocks, last
source build/release/macros.tcl
foreach lib $release_libs { read_liberty $lib }
foreach lib $views { read_liberty $lib }

# Small cells with poor pin access, as the platform bars them. DFFHQx4 has no
# scan twin and SDF* come in with scan, both after synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# registers as the RTL names them, for the RTL check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set channel [open $option(sources)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $channel
foreach box $blackboxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$files
link_design $top

# Clock gates that the RTL instantiates stay, enabled or not.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth costs the ports nothing; a zero latency tells synthesis so.
set_clock_latency 0 [all_clocks]

file mkdir $out
synthesize -effort medium -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
