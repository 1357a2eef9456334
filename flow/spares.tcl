# SPARE CELL GROUPS
# A group holds what a metal-only ECO needs to rebuild two register field
# bits or two counter bits: a scan flop each, AO22 and an inverter for the
# load multiplexer, XOR2 and NAND2 or NOR2 for the count and carry, and
# buffers to repair a long new wire.
set spare_prefix spare_
set spare_pitch 25.0                    ;# um, in both directions
set spare_span 4.4                      ;# um of row per group, two rows high
set spare_gates {
    nand     NAND2x1  3
    nor      NOR2x1   2
    inverter INVx1    3
    buffer   BUFx2    2
    xor      XOR2x1   2
    ao22     AO22x1   2
}
set spare_flops 2
set spare_clock clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOP MASTER
# The master of most scan flops in the design, and its Vt for the gates.
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { dict incr counts $name }
}
if {![dict size $counts]} { error "spares: the design has no scan flop" }
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
if {![regexp {(_ASAP7_75t_[A-Z]+)$} $flop_master -> flavor]} { error "spares: no Vt in $flop_master" }
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]

set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} { error "spares: no net $spare_clock" }

# GROUP CONTENTS
# Flops first, since they are the widest cells of the group.
set members [list tie $tie_master]
for {set index 0} {$index < $spare_flops} {incr index} { lappend members flop_$index $flop_master }
foreach {kind cell count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index $cell$flavor }
}
foreach {member master_name} $members {
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} { error "spares: no master $master_name" }
}

# FREE ROW SPACE
# Rows are cut around the macros and their halos, so a group that lies on
# two stacked row segments clear of the placement blockages is on free row
# space.
set span [expr {round($spare_span * $dbu)}]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The free place nearest a grid point, as the distance from the point to
# the group's centre and the lower left corner of its two rows.
proc nearest_place {x y} {
    global segments blockages span
    set best ""
    foreach lower $segments {
        lassign $lower x0 y0 x1 y1
        if {$x1 - $x0 < $span} continue
        set left [expr {min(max($x - $span / 2, $x0), $x1 - $span)}]
        set stacked 0
        foreach upper $segments {
            lassign $upper ux0 uy0 ux1 uy1
            if {$uy0 == $y1 && $ux0 <= $left && $ux1 >= $left + $span} { set stacked 1; break }
        }
        if {!$stacked} continue
        set footprint [list $left $y0 [expr {$left + $span}] [expr {2 * $y1 - $y0}]]
        set clear 1
        foreach blockage $blockages {
            if {[overlaps $footprint $blockage]} { set clear 0; break }
        }
        if {!$clear} continue
        set distance [expr {abs($left + $span / 2 - $x) + abs($y1 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $y0 [expr {$y1 - $y0}]] }
    }
    return $best
}

# GRID
# Points sit on a regular pitch, centred in the core. A point on a macro,
# halo or blockage moves to the nearest free row space.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

set group 0
set fixed {}
set moved 0
set cell_count 0
set cell_area 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $line * $pitch}]
        set place [nearest_place $x $y]
        if {$place eq ""} { error "spares: no free row space for the group at $x $y" }
        lassign $place distance left bottom row_height
        if {$distance > $row_height} { incr moved }

        # CELLS
        set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_low]
        set cell_x $left
        set cell_y $bottom
        foreach {member master_name} $members {
            set master [[ord::get_db] findMaster $master_name]
            if {$cell_x + [$master getWidth] > $left + $span} {
                set cell_x $left
                incr cell_y $row_height
            }
            set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_$member]
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            incr cell_x [$master getWidth]
            incr cell_count
            incr cell_area [expr {[$master getWidth] * [$master getHeight]}]

            # Inputs go to the group's own tie cell and outputs stay open.
            if {$member eq "tie"} { [$inst findITerm $tie_port] connect $tie_net }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            if {![string match flop_* $member]} { lappend fixed $inst }
        }
        lappend fixed $tie_net
        incr group
    }
}

# DONT TOUCH
# Supplies are connected first, since global_connect skips a dont_touch
# cell. The flops stay free, because the tree builder must connect their
# clock pins to its leaf buffers and stops on a dont_touch sink. The tie nets
# are held too, or the resizer would buffer them or give each load a tie cell
# of its own.
global_connect
foreach object $fixed { $object setDoNotTouch 1 }

puts [format "spares: %d groups of %d cells on a %.1f um grid, %d moved off macros or blockages, %d cells, %.1f um2, flops %s" \
    $group [expr {[llength $members] / 2}] $spare_pitch $moved $cell_count \
    [expr {$cell_area / double($dbu * $dbu)}] $flop_master]
