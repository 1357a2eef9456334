source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_eco.odb
set report $build/reports/5_3_hold
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# HOLD ON THE ROUTED WIRES
# The detailed router moves wires that the global-route repair had timed, and
# a few scan links, which have no logic to slow down, then miss hold at the
# fast corner by a few picoseconds (run 024). Each endpoint under the target
# gets a delay buffer in front of it, beside the pin, and only those nets
# are routed again. The flow's constraints leave scan_en free, so scan links
# are timed here as in shift mode.
# Extraction here would drop the router's patches from the database that is
# written below, so the extraction of the swap stage's second session is read.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_apply.spef
}
proc worst {corner role} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $role]]
}
puts [format "hold: before, setup WNS %.1f ps, hold WNS %.1f ps" [worst slow max] [worst fast min]]

set hold_target 5                       ;# ps, the ECO's margin for the router's drift
set hold_cell BUFx2_ASAP7_75t_R
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    lappend endpoints [[$path_end path] pin]
}
puts "hold: [llength $endpoints] endpoints under $hold_target ps"
if {![llength $endpoints]} exit

global_route -start_incremental
set touched {}
set added {}
set index 0
foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -net [$net getName] \
        -load_pins [list $pin] -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name hold_close_$index -net_name hold_close_net_$index
    # The resizer appends a number to the names given, so the buffer is
    # found from the pin.
    set new_net [$iterm getNet]
    lappend added [[$new_net getFirstOutput] getInst]
    lappend touched [$net getName] [$new_net getName]
    incr index
}

# The new buffers are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# The detailed router can stop on a pin of a cell that this stage did not
# touch (DRT-1231). Make then lists the pins, and their nets are routed again
# too, in a new session.
if {[info exists ::env(HOLD_UNROUTE)] && [file exists $::env(HOLD_UNROUTE)]} {
    set channel [open $::env(HOLD_UNROUTE) r]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "hold: no instance for $line" }
        set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "hold: no net on $line" }
        lappend touched [[$iterm getNet] getName]
    }
    close $channel
}

foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -end_incremental -congestion_report_file $report.congestion.rpt
puts "hold: [llength $added] buffers placed, [llength [lsort -unique $touched]] nets to route again"
write_stage 5_3_hold_placed.odb
