# INTERFACES
# Port patterns, the edge that the specification gives each group, and the
# functional-mode budget from the SDC (ps). Clocks and resets have no budget.
set interfaces {
    {track streams}  {track_a_* track_b_*}    west        420
    {vertex stream}  {vertex_*}               east        600
    {APB}            {apb_*}                  south_east  4000
    {scan and test}  {scan_* test_mode}       south_west  300
    {clock and reset} {clk rst_n}             north       -
}
set clock_and_reset {clk rst_n apb_pclk apb_presetn}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set scan_pattern SDFH*
set synchronizer_pattern *_reset.sync_stage*
set gate_pattern ICG*
set spare_pattern spare_*
source [file join [file dirname [info script]] cell_kind.tcl]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "target_figures: FAIL $text"
}

if {[catch {
    foreach name {DB SDC_FILE FLOW_VARS SPEF_SLOW SPEF_FAST VIEWS_SDC} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} { error "no file in $name" }
    }
    source $::env(FLOW_VARS)

    # DESIGN, PARASITICS AND CONSTRAINTS
    # The parasitics come first, as in sign-off and the views stage, since the
    # constraints pick the budgets' reference register from the arrivals.
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
    read_db $::env(DB)
    if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    report_tns

    # REFERENCE REGISTERS
    # Each clock's port budgets must count from one register clock pin, the
    # same as in the written functional view.
    proc reference_pins {file} {
        set pins {}
        set channel [open $file r]
        foreach line [split [read $channel] \n] {
            if {![regexp {^set_(input|output)_delay } $line] || ![string match *-reference_pin* $line]} continue
            if {![regexp -- {-clock \[get_clocks \{?([^\s\}]+?)\}?\] .*-reference_pin \[get_pins \{?([^\s\}]+?)\}?\]} \
                    $line -> clock pin]} {
                close $channel
                error "unparsed line in $file: $line"
            }
            if {![dict exists $pins $clock] || $pin ni [dict get $pins $clock]} { dict lappend pins $clock $pin }
        }
        close $channel
        return $pins
    }
    set written [file tempfile written_sdc]
    close $written
    write_sdc -no_timestamp $written_sdc
    set measured [reference_pins $written_sdc]
    file delete $written_sdc
    set viewed [reference_pins $::env(VIEWS_SDC)]
    foreach clock {clk pclk} {
        set pins [expr {[dict exists $measured $clock] ? [dict get $measured $clock] : {}}]
        set view_pins [expr {[dict exists $viewed $clock] ? [dict get $viewed $clock] : {}}]
        puts "reference_pin: $clock, [join $pins {, }]; written view: [join $view_pins {, }]"
        if {[llength $pins] != 1} {
            fail "$clock budgets count from [llength $pins] reference pins, 1 expected"
        } elseif {$pins ne $view_pins} {
            fail "$clock budgets count from $pins, the written view from $view_pins"
        }
    }

    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $unit}]

    # PORT SLACK
    # Worst setup slack at the slow corner and worst hold slack at the fast
    # one, of the paths from the group's inputs and to its outputs.
    proc worst_slack {ports direction side corner} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst ""
        foreach path [find_timing_paths $option $ports -path_delay $side -corner $corner -group_path_count 1] {
            set slack [$path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        return $worst
    }

    foreach {name patterns edge budget} $interfaces {
        if {$budget eq "-"} continue
        foreach direction {input output} {
            set ports {}
            foreach port [get_ports $patterns] {
                if {[get_name $port] in $clock_and_reset} continue
                if {[get_property $port direction] eq $direction} { lappend ports $port }
            }
            if {![llength $ports]} continue
            set setup [worst_slack $ports $direction max slow]
            set hold [worst_slack $ports $direction min fast]
            if {$setup eq "" || $hold eq ""} {
                fail "$name ${direction}s: no timed path"
                continue
            }
            puts [format "port_slack: %s, %d %ss, budget %s ps, setup %+.1f ps at SS, hold %+.1f ps at FF" \
                $name [llength $ports] $direction $budget [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
            if {$setup < 0 || $hold < 0} { fail "$name ${direction}s miss their budget" }
        }
    }

    # CLOCK DOMAINS
    # Worst setup at SS and hold at FF of the paths captured by each clock.
    # The path ends of one search are freed by the next, so each slack is
    # read before the next search.
    proc group_slack {group side corner} {
        set path [lindex [find_timing_paths -path_group $group -path_delay $side -corner $corner -group_path_count 1] 0]
        return [expr {$path eq "" ? "" : [$path slack]}]
    }
    foreach clock {clk pclk} {
        set setup [group_slack $clock max slow]
        set hold [group_slack $clock min fast]
        if {$setup eq "" || $hold eq ""} {
            fail "$clock: no timed path"
            continue
        }
        puts [format "clock_slack: %s, setup %+.1f ps at SS, hold %+.1f ps at FF" $clock \
            [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        if {$setup < 0 || $hold < 0} { fail "$clock misses setup or hold" }
    }

    # FIT ACCUMULATORS
    # Each 48-bit accumulate completes in one core cycle, so its sum registers
    # are timed as single-cycle endpoints at SS.
    set sum_pins [get_pins -hierarchical *u_fit_lane.sums*/D]
    if {![llength $sum_pins]} {
        fail "no fit accumulator register"
    } else {
        set worst [[lindex [find_timing_paths -to $sum_pins -path_delay max -corner slow -group_path_count 1] 0] slack]
        puts [format "fit_accumulators: %d sum bits, setup %+.1f ps at SS, period %.0f ps" [llength $sum_pins] \
            [expr {$worst * 1e12}] [get_property [get_clocks clk] period]]
        if {$worst < 0} { fail "fit accumulators miss one-cycle setup" }
    }

    # PIN EDGES
    # The die edge that each pin touches, and its layers.
    foreach {name patterns edge budget} $interfaces {
        set edges {}
        set layers {}
        set span {}
        foreach pattern $patterns {
            foreach port [$block getBTerms] {
                if {![string match $pattern [$port getName]]} continue
                foreach pin [$port getBPins] {
                    foreach box [$pin getBoxes] {
                        dict set layers [[$box getTechLayer] getName] 1
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
                        if {[$box xMin] <= [$die xMin]} {
                            set side west
                            lappend span $y
                        } elseif {[$box xMax] >= [$die xMax]} {
                            set side east
                            lappend span $y
                        } elseif {[$box yMin] <= [$die yMin]} {
                            set side [expr {$x < $width / 2 ? "south_west" : "south_east"}]
                            lappend span $x
                        } elseif {[$box yMax] >= [$die yMax]} {
                            set side north
                            lappend span $x
                        } else {
                            set side inside
                        }
                        dict incr edges $side
                    }
                }
            }
        }
        set span [lsort -real $span]
        puts [format "pin_edges: %s on %s, layers %s, from %.1f to %.1f um" $name $edges [dict keys $layers] \
            [lindex $span 0] [lindex $span end]]
        if {[dict keys $edges] ne [list $edge]} { fail "$name pins are on $edges, not on $edge only" }
    }

    # KEEP-OUT AND CORRIDOR
    set keepouts [$block getBlockages]
    if {[llength $keepouts] != 1} { fail "[llength $keepouts] placement blockages, 1 expected" }
    set keepout [[lindex $keepouts 0] getBBox]
    set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
    set keepout_layers {}
    set corridor_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
            lappend keepout_layers $layer
        } else {
            lappend corridor_layers $layer
            set corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set routing_layers [llength [lmap layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        set layer
    }]]
    puts [format "keepout: %.3f %.3f %.3f %.3f um, centre at %.3f W and %.3f H, placement and %d of %d routing and cut layers" \
        {*}[lmap value $keepout_box { expr {$value / $unit} }] \
        [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / [$die xMax]}] \
        [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / [$die yMax]}] \
        [llength $keepout_layers] $routing_layers]
    if {[llength $keepout_layers] != $routing_layers} { fail "keep-out blocks [llength $keepout_layers] of $routing_layers layers" }
    if {![llength $corridor_layers]} {
        fail "no corridor obstruction"
    } else {
        puts [format "corridor: %.3f %.3f %.3f %.3f um on %s" {*}[lmap value $corridor { expr {$value / $unit} }] \
            [lsort $corridor_layers]]
    }

    # SCAN
    set registers 0
    set scan 0
    set spares 0
    set unscanned {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp $register_pattern $master]} continue
        if {[string match $spare_pattern [$inst getName]]} {
            incr spares
            continue
        }
        incr registers
        if {[string match $scan_pattern $master]} {
            incr scan
        } else {
            lappend unscanned [$inst getName]
        }
    }
    set others [lsearch -all -inline -not $unscanned $synchronizer_pattern]
    puts "scan: $scan scan flops of $registers registers, [llength $unscanned] not scanned, of which [llength $others] are not reset synchronizers, and $spares spare flops"
    if {[llength $others]} { fail "registers without scan: [lrange $others 0 4]" }

    # CELLS BY KIND
    set kinds {}
    foreach kind {logic scan_flop other_register clock_gate hold_buffer clock_tree tie register_file tap filler spare} {
        dict set kinds $kind 0
    }
    foreach inst [$block getInsts] {
        set kind [cell_kind $inst]
        dict incr kinds $kind
    }
    puts "cells: [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]"

    # CLOCK GATING
    # Registers behind each clock gate, through the tree's buffers.
    set gates 0
    set gated 0
    set gated_macros 0
    foreach inst [$block getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} continue
        incr gates
        set queue {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    incr gated_macros
                } elseif {[regexp $register_pattern [$master getName]]} {
                    incr gated
                } else {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                }
            }
        }
    }
    puts "clock_gating: $gates clock gates, $gated of $registers registers and $gated_macros macro clock pins behind them"
    if {!$gates} { fail "no clock gate" }
} message]} {
    fail $message
    exit 1
}
if {[llength $failures]} { exit 1 }
puts "target_figures: PASS"
exit 0
