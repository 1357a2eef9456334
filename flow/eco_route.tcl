source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set stage_in [expr {[info exists ::env(ROUTE_STAGE_IN)] ? $::env(ROUTE_STAGE_IN) : "5_3_eco_placed"}]
set stage_out [expr {[info exists ::env(ROUTE_STAGE_OUT)] ? $::env(ROUTE_STAGE_OUT) : "5_3_eco"}]
load_stage $stage_in.odb
set report $build/reports/${stage_out}_route
set block [ord::get_db_block]

# DETAILED ROUTE
# The same settings as the frozen layout's route stage. Nets that kept their
# wires are left as they are unless the router must move them.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set route_arguments [list -droute_end_iter 64 -verbose 1 \
    -output_drc $report.drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_arguments

# ANTENNAS
if {[check_antennas -report_file $report.antenna.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
    check_antennas -report_file $report.antenna.rpt
}

set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {$violations > 0} { error "eco: the detailed route left $violations violations" }

# FILL
# The sites that the removed cells freed get fillers of their own names, so
# the fillers of the frozen layout keep theirs. A database from before the
# finish stage has no fillers yet and gets none here.
if {![info exists ::env(ROUTE_FILL)] || $::env(ROUTE_FILL)} {
    set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
    filler_placement -prefix ECO_FILLER_ $fillers
}
global_connect
check_placement -verbose
write_stage $stage_out.odb

# TIMING
# For the log: the finish stage extracts again from the database above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage_out.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage_out.spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
