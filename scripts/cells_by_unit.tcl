# UNITS
# Instance-name prefixes of the registers, clock gates and register files.
# The event sequencer, histogram and track store sit under the front end,
# and the loop control under the vertex loop, as in the hierarchical
# synthesis of run 008. A tie in the nearest-unit rule below goes to the
# unit listed first.
set units {
    ingest   {ingest and vote}         {^u_core\.u_front_end\.}
    lanes    {lanes and compaction}    {^u_core\.u_vertex_loop\.(?!u_peak_search\.|u_removal\.)}
    peak     {peak search and removal} {^u_core\.u_vertex_loop\.(u_peak_search|u_removal)\.}
    fit      {fit lanes}               {^u_core\.g_fit}
    solver   {solver}                  {^u_core\.u_solver\.}
    control  {APB, output and control} {^(u_apb_registers|u_config_apb|u_config_core|u_status_apb|u_status_core|u_apb_reset|u_core_reset|u_core\.u_output_buffer)\.}
}
set rows {
    clock_tree  {clock tree}
    hold        {hold buffers}
    tie         {tie cells}
    tap         {taps}
    filler      {fillers}
    unassigned  {not attributed}
}
set kinds {logic scan_flop other_register clock_gate hold_buffer clock_tree tie register_file tap filler}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set scan_pattern SDFH*
set gate_pattern ICG*
source [file join [file dirname [info script]] cell_kind.tcl]

if {[catch {
    if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
        error "no database in DB"
    }
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$::env(DB) holds no block" }

    # KIND OF EACH CELL
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set name [$inst getName]
        set type [$master getType]
        set kind [cell_kind $inst]
        if {$kind ni {register_file filler tap} && ![string match CORE* $type]} {
            error "$name is a $master_name of type $type"
        }
        set kind_of($name) $kind

        # UNIT BY NAME
        if {$kind in {register_file scan_flop other_register clock_gate}} {
            set unit_of($name) unassigned
            foreach {unit label pattern} $units {
                if {[regexp $pattern $name]} {
                    set unit_of($name) $unit
                    break
                }
            }
        }
    }

    # CONNECTIONS
    # Signal nets only. Supply and clock nets would join every unit.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [[$iterm getInst] getName]
        }
        set net_name [$net getName]
        set net_cells($net_name) $members
        foreach member $members {
            lappend cell_nets($member) $net_name
        }
    }

    # NEAREST UNIT
    # Breadth first from the registers, clock gates and register files, over
    # logic cells and hold buffers. A cell takes the unit that most of its
    # nets lead to from the last step, and a tie goes to the unit listed
    # first. A register that matches no prefix starts nothing.
    set order {}
    foreach {unit label pattern} $units { lappend order $unit }
    set frontier {}
    foreach name [array names unit_of] {
        if {$unit_of($name) in $order} { lappend frontier $name }
    }
    set steps 0
    while {[llength $frontier]} {
        array unset votes
        array unset seen_nets
        foreach source $frontier {
            if {![info exists cell_nets($source)]} continue
            set unit $unit_of($source)
            foreach net_name $cell_nets($source) {
                if {[info exists seen_nets($net_name,$unit)]} continue
                set seen_nets($net_name,$unit) 1
                foreach member $net_cells($net_name) {
                    if {$kind_of($member) in {logic hold_buffer} && ![info exists unit_of($member)]} {
                        dict incr votes($member) $unit
                    }
                }
            }
        }
        set frontier {}
        foreach name [array names votes] {
            set best ""
            foreach unit $order {
                if {[dict exists $votes($name) $unit] && ($best eq "" || [dict get $votes($name) $unit] > [dict get $votes($name) $best])} {
                    set best $unit
                }
            }
            set unit_of($name) $best
            lappend frontier $name
        }
        if {[llength $frontier]} { incr steps }
    }

    # ROW OF EACH CELL
    # Hold buffers pass a unit on but keep their own row. The tree's dummy
    # loads have a clock input and no output, so they count as logic by kind
    # and are reported with the clock tree.
    foreach name [array names kind_of] {
        set kind $kind_of($name)
        if {$kind in {logic register_file scan_flop other_register clock_gate}} {
            if {[info exists unit_of($name)]} {
                set row_of($name) $unit_of($name)
            } elseif {$kind eq "logic" && ![info exists cell_nets($name)]} {
                set row_of($name) clock_tree
            } else {
                set row_of($name) unassigned
            }
        } elseif {$kind eq "hold_buffer"} {
            set row_of($name) hold
        } else {
            set row_of($name) $kind
        }
    }

    # TABLE
    set labels {}
    foreach {unit label pattern} $units { dict set labels $unit $label }
    foreach {row label} $rows { dict set labels $row $label }
    foreach row [dict keys $labels] {
        foreach kind $kinds { set count($row,$kind) 0 }
    }
    foreach name [array names kind_of] {
        incr count($row_of($name),$kind_of($name))
    }

    set line [format "%-24s" unit]
    foreach heading {logic scan_flop other_reg icg hold clock_tree tie reg_file tap filler total} {
        append line [format " %10s" $heading]
    }
    puts "cells_by_unit: $steps steps from the registers"
    puts $line
    foreach kind $kinds { set column($kind) 0 }
    set all 0
    dict for {row label} $labels {
        set line [format "%-24s" $label]
        set total 0
        foreach kind $kinds {
            append line [format " %10d" $count($row,$kind)]
            incr total $count($row,$kind)
            incr column($kind) $count($row,$kind)
        }
        append line [format " %10d" $total]
        incr all $total
        puts $line
    }
    set line [format "%-24s" total]
    foreach kind $kinds { append line [format " %10d" $column($kind)] }
    puts "$line[format " %10d" $all]"

    # CHECK AGAINST THE DATABASE
    set instances [llength [$block getInsts]]
    if {$all != $instances} { error "$all cells in the table, $instances in the database" }
    puts "cells: [join [lmap kind $kinds { format "%s %d" $kind $column($kind) }] {, }]"
} message]} {
    puts "cells_by_unit: FAIL $message"
    exit 1
}
puts "cells_by_unit: done"
exit 0
