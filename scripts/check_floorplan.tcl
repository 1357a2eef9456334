# TARGETS
set target_utilization 48.0
set utilization_tolerance 1.0           ;# percentage points
set aspect_ratio 1.5
set aspect_tolerance 0.01
set die_box {0 0 215.892 143.910}       ;# fixed at RTL freeze
set core_box {2.16 2.16 213.732 141.75}
set keepout_size 10.0
set keepout_center {0.3 0.5}            ;# of W and H
set corridor_width 2.0
set corridor_layers {M4 M6}
set place_tolerance 0.1                 ;# um
set top_layer M7
set supply_layer M7

set store_master fakeregfile_64x64
set histogram_master fakeregfile_32x46
set lane_pattern {lane[^0-9]*([0-9]+)}
set copy_pattern {copy[^0-9A-Za-z]*([0-9ABab])}
set bank_pattern {bank[^0-9]*([0-9]+)}
set store_span {0.07 0.35}              ;# of W
set histogram_span {0.40 0.85}

set pin_edges {
    track_a_*  west
    track_b_*  west
    vertex_*   east
    apb_*      south_east
    scan_*     south_west
    test_mode  south_west
    clk        north_middle
    rst_n      north_middle
}

set scan_pattern SDFH*
set spare_pattern spare_*
set register_pattern {^(DFF|SDF|DHL|DLL)}
set buffer_pattern {^(BUF|HB)}
set keep_pattern *_reset.sync_stage*
set core_clock_port clk
set apb_clock_port apb_pclk
set core_chains 8
set apb_chain 8
set chain_end_share 0.25                ;# of the chain's height span from its south end

# RESULTS
set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# START_DB is the database after scan replacement, PLACED_DB the one to check.
foreach variable {START_DB PLACED_DB FLOW_VARS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "check_floorplan: $variable is not set or names no file"
    }
}
source $::env(FLOW_VARS)

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box_microns {box} { return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc covers {outer inner tolerance} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + $tolerance && $oy0 <= $iy0 + $tolerance && $ox1 >= $ix1 - $tolerance && $oy1 >= $iy1 - $tolerance}]
}

proc occupied_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set unit [$block getDbUnitsPerMicron]
    return [expr {$area / $unit / $unit}]
}

proc core_area {block} {
    set box [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    return [expr {[$box dx] * double([$box dy]) / $unit / $unit}]
}

# PLACED DATABASE
read_db $::env(PLACED_DB)
# DAMAGE names a script that edits the database first, for the cases that
# must fail.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check: editing the database with $::env(DAMAGE)"
    source $::env(DAMAGE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 W H
set core [box_microns [$block getCoreArea]]

# UTILIZATION
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set start_utilization [expr {100 * [occupied_area $start_block] / [core_area $start_block]}]
result [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at the start, target %.1f +- %.1f (placed: %.2f%%)" $start_utilization \
        $target_utilization $utilization_tolerance [expr {100 * [occupied_area $block] / [core_area $block]}]]
set same_outline [expr {[[$start_block getDieArea] xMax] == [[$block getDieArea] xMax] && [[$start_block getDieArea] yMax] == [[$block getDieArea] yMax]}]
result $same_outline start_outline "the start and placed databases have the same die"

# OUTLINE
result [expr {$die_x0 == 0 && $die_y0 == 0 && abs($W / $H - $aspect_ratio) <= $aspect_tolerance}] outline \
    [format "die %.3f x %.3f um, width to height %.4f, target %.2f" $W $H [expr {$W / $H}] $aspect_ratio]
proc same_box {a b} {
    foreach x $a y $b { if {abs($x - $y) > 0.0005} { return 0 } }
    return 1
}
set die [box_microns [$block getDieArea]]
result [expr {[same_box $die $die_box] && [same_box $core $core_box]}] fixed_outline \
    [format "die {%s} core {%s}, fixed die {%s} core {%s}" [lmap v $die {format %.3f $v}] \
        [lmap v $core {format %.3f $v}] $die_box $core_box]

# KEEP-OUT
lassign $keepout_center fx fy
set keepout [list [expr {$fx * $W - $keepout_size / 2}] [expr {$fy * $H - $keepout_size / 2}] \
                  [expr {$fx * $W + $keepout_size / 2}] [expr {$fy * $H + $keepout_size / 2}]]

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_microns [$blockage getBBox]] $keepout $place_tolerance]} { set placement_blocked 1 }
}
result $placement_blocked keepout_placement [format "hard placement blockage over %.2f %.2f %.2f %.2f" {*}$keepout]

set layers_blocked {}
set layers_open {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_microns $box] $keepout $place_tolerance]} { set blocked 1 }
    }
    lappend [expr {$blocked ? "layers_blocked" : "layers_open"}] [$layer getName]
}
result [expr {![llength $layers_open]}] keepout_layers "routing obstruction on [llength $layers_blocked] layers, missing on {$layers_open}"

set inside {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[overlaps [box_microns [$inst getBBox]] $keepout]} { lappend inside "cell [$inst getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [box_microns $box] $keepout]} {
                set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
                lappend inside "[$net getName] on $layer"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps [box_microns $box] $keepout]} { lappend inside "pin [$port getName]" }
        }
    }
}
result [expr {![llength $inside]}] keepout_empty "[llength $inside] objects inside: [lrange [lsort -unique $inside] 0 4]"

# MONITOR CORRIDOR
set corridor [list 0 [expr {0.5 * $H - $corridor_width / 2}] [lindex $keepout 0] [expr {0.5 * $H + $corridor_width / 2}]]
set missing {}
foreach layer_name $corridor_layers {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_microns $box] $corridor $place_tolerance]} { set blocked 1 }
    }
    if {!$blocked} { lappend missing $layer_name }
}
result [expr {![llength $missing]}] corridor_blocked "routing obstruction on {$corridor_layers}, missing on {$missing}"

# The M7 supply pins cross the corridor above its blocked layers, which is
# allowed. Signal pins and anything on M4 or M6 are not.
set inside {}
foreach port [$block getBTerms] {
    set supply [expr {[[$port getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {$supply && [[$box getTechLayer] getName] ni $corridor_layers} continue
            if {[overlaps [box_microns $box] $corridor]} { lappend inside "pin [$port getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $corridor_layers} continue
            if {[overlaps [box_microns $box] $corridor]} { lappend inside "[$net getName] on [[$box getTechLayer] getName]" }
        }
    }
}
result [expr {![llength $inside]}] corridor_empty "[llength $inside] pins or straps inside: [lrange [lsort -unique $inside] 0 4]"

# PIN EDGES
proc edge_of {port} {
    global W H
    set found {}
    foreach pin [$port getBPins] {
        lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
        if {$x0 <= 0.0} { lappend found [list west [expr {($y0 + $y1) / 2}]] }
        if {$x1 >= $W} { lappend found [list east [expr {($y0 + $y1) / 2}]] }
        if {$y0 <= 0.0} { lappend found [list south [expr {($x0 + $x1) / 2}]] }
        if {$y1 >= $H} { lappend found [list north [expr {($x0 + $x1) / 2}]] }
    }
    return $found
}

set wrong {}
set checked 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern [$port getName]]} { set wanted $edge; break }
    }
    if {$wanted eq ""} { lappend wrong "[$port getName] has no planned edge"; continue }
    set places [edge_of $port]
    if {[llength $places] != 1} { lappend wrong "[$port getName] on [llength $places] edges"; continue }
    lassign [lindex $places 0] edge position
    set ok [switch $wanted {
        west         { expr {$edge eq "west" && ($position < [lindex $corridor 1] || $position > [lindex $corridor 3])} }
        east         { expr {$edge eq "east"} }
        south_east   { expr {$edge eq "south" && $position >= 0.5 * $W} }
        south_west   { expr {$edge eq "south" && $position <= 0.5 * $W} }
        north_middle { expr {$edge eq "north" && abs($position - 0.5 * $W) <= 0.1 * $W} }
    }]
    incr checked
    if {!$ok} { lappend wrong [format "%s on %s at %.2f, planned %s" [$port getName] $edge $position $wanted] }
}
result [expr {![llength $wrong]}] pin_edges "$checked ports checked: [lrange $wrong 0 4]"

# MACROS
proc instances_of {master_name} {
    return [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]} }]
}
proc index_of {inst pattern} {
    if {![regexp $pattern [$inst getName] -> index]} { return "" }
    return [string map {A 0 a 0 B 1 b 1} $index]
}

set problems {}
set store [instances_of $store_master]
set histogram [instances_of $histogram_master]
if {[llength $store] != 8} { lappend problems "[llength $store] $store_master" }
if {[llength $histogram] != 16} { lappend problems "[llength $histogram] $histogram_master" }

proc check_macro {inst north want_orientation span} {
    global core W place_tolerance problems
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    set row [expr {$north ? "north" : "south"}]
    set flush [expr {$north ? abs($y1 - $cy1) : abs($y0 - $cy0)}]
    if {$flush > 0.05} { lappend problems [format "%s %.3f um off the %s edge of the core" [$inst getName] $flush $row] }
    if {[$inst getOrient] ne $want_orientation} { lappend problems "[$inst getName] is [$inst getOrient], planned $want_orientation" }
    lassign $span from to
    if {$x0 < $from * $W - $place_tolerance || $x1 > $to * $W + $place_tolerance} {
        lappend problems [format "%s spans %.2f to %.2f, outside %.2f W to %.2f W" [$inst getName] $x0 $x1 $from $to]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
}

foreach inst $store {
    set lane [index_of $inst $lane_pattern]
    if {$lane eq ""} { lappend problems "no lane in [$inst getName]"; continue }
    check_macro $inst [expr {$lane < 4}] [expr {$lane % 2 ? "R0" : "MY"}] $store_span
}
foreach inst $histogram {
    set copy [index_of $inst $copy_pattern]
    set bank [index_of $inst $bank_pattern]
    if {$copy eq "" || $bank eq ""} { lappend problems "no copy or bank in [$inst getName]"; continue }
    check_macro $inst [expr {$bank < 4}] [expr {$copy ? "R0" : "MY"}] $histogram_span
}

# Pairs face each other across a channel: the MY macro's pins look east and
# its partner's west.
proc partner_problems {mirrored facing} {
    lassign [box_microns [$mirrored getBBox]] mx0 my0 mx1 my1
    lassign [box_microns [$facing getBBox]] fx0 fy0 fx1 fy1
    if {$my0 != $fy0 || $fx0 <= $mx1} { return [list "[$mirrored getName] does not face [$facing getName]"] }
    return {}
}
foreach inst $store {
    set lane [index_of $inst $lane_pattern]
    if {$lane eq "" || $lane % 2} continue
    foreach other $store {
        if {[index_of $other $lane_pattern] == $lane + 1} { lappend problems {*}[partner_problems $inst $other] }
    }
}
foreach inst $histogram {
    if {[index_of $inst $copy_pattern] ne "0"} continue
    set bank [index_of $inst $bank_pattern]
    foreach other $histogram {
        if {[index_of $other $copy_pattern] eq "1" && [index_of $other $bank_pattern] == $bank} {
            lappend problems {*}[partner_problems $inst $other]
        }
    }
}

foreach inst [concat $store $histogram] {
    foreach other [concat $store $histogram] {
        if {$inst ne $other && [overlaps [box_microns [$inst getBBox]] [box_microns [$other getBBox]]]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    if {![covers $core [box_microns [$inst getBBox]] 0.0]} { lappend problems "[$inst getName] leaves the core" }
    if {[overlaps [box_microns [$inst getBBox]] $keepout]} { lappend problems "[$inst getName] enters the keep-out" }
}
result [expr {![llength $problems]}] macros "[llength $store] track store and [llength $histogram] histogram macros: [lrange $problems 0 4]"

# ROUTING LAYERS
set above {}
set passed_top 0
foreach layer [$tech getLayers] {
    if {$passed_top && [$layer getType] in {ROUTING CUT}} { lappend above [$layer getName] }
    if {[$layer getName] eq $top_layer} { set passed_top 1 }
}
result [expr {$passed_top && ![llength $above]}] stack "layers above $top_layer: {$above}"
set clock_top [expr {[info exists ::env(MAX_CLK_ROUTING_LAYER)] ? $::env(MAX_CLK_ROUTING_LAYER) : $::env(MAX_ROUTING_LAYER)}]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $clock_top eq $top_layer}] routing_layers \
    "the flow routes signals up to $::env(MAX_ROUTING_LAYER) and clocks up to $clock_top"

set supply_pins {}
foreach net {VDD VSS} {
    set layers {}
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lappend supply_pins "$net on [lsort -unique $layers]"
}
result [expr {[lsort -unique [lmap entry $supply_pins { lindex $entry 2 }]] eq $supply_layer && [llength [lindex $supply_pins 0]] == 3 && [llength [lindex $supply_pins 1]] == 3}] \
    supply_pins [join $supply_pins ", "]

# SCAN
proc is_register {inst} {
    global register_pattern
    return [regexp $register_pattern [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
    global buffer_pattern
    return [regexp $buffer_pattern [[$inst getMaster] getName]]
}
proc inputs_of {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc is_port {object} {
    return [expr {[$object getObjectType] == $::odb::dbBTermObj}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return $port } }
    return ""
}

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates. Clock nets are large, so each is traced once.
set clock_ports {}
proc clock_port_of {inst} {
    global clock_ports
    set iterm [$inst findITerm CLK]
    set first ""
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
        set net [$iterm getNet]
        if {$first eq ""} { set first [$net getName] }
        if {[dict exists $clock_ports [$net getName]]} { set port [dict get $clock_ports [$net getName]]; break }
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[is_port $driver]} { set port [$driver getName]; break }
        set gate [$driver getInst]
        set iterm [$gate findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [lindex [inputs_of $gate] 0] }
    }
    if {$first ne ""} { dict set clock_ports $first $port }
    return $port
}

# Loads of a net, seen through buffers.
proc loads_of {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { lappend found $port } }
    }
    return $found
}

# Registers and input ports in the fan-in of a pin.
proc startpoints_of {iterm} {
    set found {}
    set seen {}
    set pending [list [$iterm getNet]]
    while {[llength $pending] && [dict size $seen] < 50000} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[is_port $driver]} { lappend found [list port [$driver getName]]; continue }
        set inst [$driver getInst]
        if {[is_register $inst]} { lappend found [list register [$inst getName]]; continue }
        foreach input [inputs_of $inst] { lappend pending [$input getNet] }
    }
    return $found
}

set registers {}
set unscanned {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    dict set registers [$inst getName] [clock_port_of $inst]
    if {![string match $scan_pattern [[$inst getMaster] getName]] && ![string match $keep_pattern [$inst getName]]} {
        lappend unscanned [$inst getName]
    }
}
result [expr {![llength $unscanned]}] scan_flops "[dict size $registers] registers, not scan flops: [lrange $unscanned 0 4]"

set chains {}
set problems {}
set in_chain {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set flops {}
    set next [lmap load [loads_of [$port getNet]] { expr {![is_port $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]
    set end ""
    while {[llength $next] == 1} {
        set inst [[lindex $next 0] getInst]
        if {[dict exists $in_chain [$inst getName]]} { lappend problems "chain $chain meets [$inst getName] twice"; break }
        dict set in_chain [$inst getName] $chain
        lappend flops $inst
        set loads [loads_of [[$inst findITerm QN] getNet]]
        set next [lmap load $loads { expr {![is_port $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]
        set ports [lmap load $loads { expr {[is_port $load] ? [$load getName] : [continue]} }]
        if {[llength $ports]} { set end [lindex $ports 0] }
    }
    if {[llength $next] > 1} { lappend problems "chain $chain forks after [llength $flops] flops" }
    if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at {$end}, not scan_out\[$chain\]" }
    dict set chains $chain $flops
}
# Spare flops stay out of the chains.
set spares {}
set missed 0
set chained_spares {}
foreach name [dict keys $registers] {
    if {![string match $scan_pattern [[[$block findInst $name] getMaster] getName]]} continue
    if {[string match $spare_pattern $name]} {
        lappend spares $name
        if {[dict exists $in_chain $name]} { lappend chained_spares $name }
    } elseif {![dict exists $in_chain $name]} {
        incr missed
    }
}
if {$missed} { lappend problems "$missed scan flops are in no chain" }
if {[llength $chained_spares]} { lappend problems "spare flops in a chain: [lrange $chained_spares 0 2]" }
result [expr {![llength $problems]}] scan_chains "[dict size $chains] chains traced, [expr {[llength $spares] - [llength $chained_spares]}] spare flops outside them: [lrange $problems 0 4]"

set problems {}
set lengths {}
dict for {chain flops} $chains {
    set want [expr {$chain == $apb_chain ? $apb_clock_port : $core_clock_port}]
    set other [lmap inst $flops { expr {[dict get $registers [$inst getName]] eq $want ? [continue] : [$inst getName]} }]
    if {[llength $other]} { lappend problems "chain $chain holds [llength $other] flops not on $want" }
    if {$chain != $apb_chain} { lappend lengths [llength $flops] }
    if {![llength $flops]} continue

    set ys [lmap inst $flops { microns [[$inst getBBox] yMin] }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set end_y [lindex $ys end]
    if {$end_y > $low + $chain_end_share * ($high - $low)} {
        lappend problems [format "chain %d ends at y %.1f, its flops span %.1f to %.1f" $chain $end_y $low $high]
    }
    # The reset ports reach every register through the test-mode bypass, so
    # only registers of the other clock mark a synchronizer's first stage.
    foreach start [startpoints_of [[lindex $flops end] findITerm D]] {
        lassign $start kind name
        if {$kind eq "register" && [dict get $registers $name] ne $want} {
            lappend problems "chain $chain ends on [[lindex $flops end] getName], fed by $kind $name"
            break
        }
    }
}
if {[llength $lengths] != $core_chains || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "core chain lengths $lengths"
}
result [expr {![llength $problems]}] scan_balance "core chains of {$lengths} flops, APB chain of [llength [dict get $chains $apb_chain]]: [lrange $problems 0 4]"

# VERDICT
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
