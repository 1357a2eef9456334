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
    spare       {spare cells}
    unassigned  {not attributed}
}
set kinds {logic scan_flop other_register clock_gate hold_buffer clock_tree tie register_file tap filler spare}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set scan_pattern SDFH*
set gate_pattern ICG*
set spare_pattern spare_*
source [file join [file dirname [info script]] cell_kind.tcl]

# ENERGY OF A CLOCK PIN
# Mean of the pin's rise and fall energy in pJ, from a Liberty file in pF
# and V. A table that changes with slew fails, as the slew is not known here.
proc clock_pin_energy {text pin lib} {
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
        error "$lib is not in pF and V"
    }
    if {![regexp -indices "\\mpin\\(\\s*$pin\\s*\\)\\s*\\\{" $text found]} {
        error "$lib has no pin $pin"
    }
    set start [lindex $found 1]
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}" && [incr depth -1] == 0} {
            break
        }
    }
    set group [string range $text $start $end]
    set table_pattern {\([^)]*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"}
    set energies {}
    foreach edge {rise_power fall_power} {
        set tables [regexp -all -inline $edge$table_pattern $group]
        if {[llength $tables] != 2} {
            error "$lib has [expr {[llength $tables] / 2}] $edge tables for $pin"
        }
        set values [split [string map {" " ""} [lindex $tables 1]] ,]
        foreach value $values {
            if {![string is double -strict $value]} { error "$lib: unparsed $edge of $pin ([lindex $tables 1])" }
        }
        if {[llength [lsort -unique -real $values]] != 1} {
            error "$lib: the $edge of $pin changes with slew ([lindex $tables 1])"
        }
        lappend energies [lindex $values 0]
    }
    return [expr {([lindex $energies 0] + [lindex $energies 1]) / 2.0}]
}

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
    foreach heading {logic scan_flop other_reg icg hold clock_tree tie reg_file tap filler spare total} {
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

    # POWER BY UNIT AND KIND
    # Only with POWER_DIR, the output folder of a sign-off run. The register
    # files' instance power is split into their clock pins and the rest, and
    # the fixed power of the limits file is added to it, as the sign-off does.
    if {[info exists ::env(POWER_DIR)]} {
        set power_dir $::env(POWER_DIR)
        foreach file {power/instances.tsv activity/activity.tcl report.json} {
            if {![file isfile [file join $power_dir $file]]} { error "no $file in POWER_DIR $power_dir" }
        }

        # SIGN-OFF FIGURES
        set channel [open [file join $power_dir report.json]]
        set report [read $channel]
        close $channel
        foreach figure {power_mw macro_power_mw period_ns} {
            set found [regexp -all -inline "\"$figure\": (\[-+0-9.eE\]+)\[,\n\]" $report]
            if {[llength $found] != 2} {
                error "report.json gives $figure [expr {[llength $found] / 2}] times, not once"
            }
            set signoff($figure) [lindex $found 1]
        }

        # FIXED MACRO POWER
        set limits [file join [file dirname [info script]] .. signoff vertex_finder.limits.toml]
        set channel [open $limits]
        set text [read $channel]
        close $channel
        set start [string first "\n\[power\]\n" $text]
        if {$start < 0} { error "no power table in $limits" }
        set section [string range $text $start+1 end]
        set next [string first "\n\[" $section]
        if {$next >= 0} { set section [string range $section 0 $next] }
        if {![regexp {\nmacro_mw\s*=\s*\{([^\}]*)\}} $section -> entries]} {
            error "no macro_mw in the power table of $limits"
        }
        set macro_mw {}
        foreach entry [split $entries ,] {
            if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> cell value]} {
                error "unparsed macro_mw entry '$entry' in $limits"
            }
            dict set macro_mw $cell $value
        }

        # CLOCK PIN ENERGY
        set energy {}
        foreach lib [glob -nocomplain -directory [file join $power_dir power] *.lib] {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} continue
            foreach pin {rclk wclk} {
                dict set energy $cell $pin [clock_pin_energy $text $pin $lib]
            }
        }

        # INSTANCE POWER
        foreach name [array names kind_of] {
            set plain_name([string map {\\ {}} $name]) $name
        }
        set tsv [file join $power_dir power instances.tsv]
        set channel [open $tsv]
        if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
            error "$tsv does not begin with its header"
        }
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            if {[llength $fields] != 6} { error "unparsed line in $tsv: $line" }
            lassign $fields instance cell internal switching leakage total
            foreach value [list $internal $switching $leakage $total] {
                if {![string is double -strict $value]} { error "unparsed line in $tsv: $line" }
            }
            if {![info exists plain_name($instance)]} { error "$instance of instances.tsv is not in the database" }
            set name $plain_name($instance)
            if {[info exists power_of($name)]} { error "$instance twice in instances.tsv" }
            set master_name [[[$block findInst $name] getMaster] getName]
            if {$cell ne $master_name} { error "$instance is a $cell in instances.tsv and a $master_name in the database" }
            set power_of($name) [expr {$total * 1e3}]
        }
        close $channel
        foreach name [array names kind_of] {
            if {![info exists power_of($name)]} { error "[string map {\\ {}} $name] is missing from instances.tsv" }
        }

        # ACTIVITY OF THE REGISTER-FILE PINS
        # Lines other than activity settings are the code that applies them.
        set register_files [lsort -dictionary [lmap name [array names kind_of] {
            if {$kind_of($name) ne "register_file"} continue
            set name
        }]]
        foreach name $register_files {
            foreach pin {rclk wclk ren_in wen_in} {
                set wanted([string map {\\ {}} $name].$pin) 1
            }
        }
        set channel [open [file join $power_dir activity activity.tcl]]
        while {[gets $channel line] >= 0} {
            if {![string match {set "::so::activity(*} $line]} continue
            if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin toggles duty]
                || ![string is double -strict $toggles] || ![string is double -strict $duty]
                || $toggles < 0 || $duty < 0 || $duty > 1} {
                error "unparsed line in activity.tcl: $line"
            }
            set pin [string map {\\ {}} $pin]
            if {[info exists wanted($pin)]} { set activity($pin) [list $toggles $duty] }
        }
        close $channel
        foreach pin [array names wanted] {
            if {![info exists activity($pin)]} { error "activity.tcl has no activity for $pin" }
        }

        # SPLIT OF THE REGISTER FILES
        foreach name $register_files {
            set master_name [[[$block findInst $name] getMaster] getName]
            if {![dict exists $energy $master_name]} { error "no Liberty of $master_name in [file join $power_dir power]" }
            if {![dict exists $macro_mw $master_name]} { error "no macro_mw of $master_name in $limits" }
            set plain [string map {\\ {}} $name]
            set clock_mw 0.0
            foreach pin {rclk wclk} {
                set toggles [lindex $activity($plain.$pin) 0]
                set clock_mw [expr {$clock_mw + $toggles * [dict get $energy $master_name $pin] * 1e-9}]
            }
            if {$clock_mw > $power_of($name) + 1e-6} {
                error "$plain: its clock pins take $clock_mw mW of its $power_of($name) mW"
            }
            set split_of($name) [list $clock_mw [expr {$power_of($name) - $clock_mw}] [dict get $macro_mw $master_name]]
        }

        # POWER TABLE
        set columns {}
        foreach kind $kinds {
            if {$kind eq "register_file"} {
                lappend columns rf_clock rf_other rf_fixed
            } else {
                lappend columns $kind
            }
        }
        foreach row [dict keys $labels] {
            foreach field $columns { set power($row,$field) 0.0 }
        }
        foreach name [array names kind_of] {
            set row $row_of($name)
            if {$kind_of($name) eq "register_file"} {
                foreach field {rf_clock rf_other rf_fixed} part $split_of($name) {
                    set power($row,$field) [expr {$power($row,$field) + $part}]
                }
            } else {
                set power($row,$kind_of($name)) [expr {$power($row,$kind_of($name)) + $power_of($name)}]
            }
        }

        set short {other_register other_reg clock_gate icg hold_buffer hold}
        set line [format "%-24s" unit]
        foreach field $columns {
            append line [format " %10s" [expr {[dict exists $short $field] ? [dict get $short $field] : $field}]]
        }
        puts "cells_by_unit: power in mW from $power_dir"
        puts "$line[format " %10s" total]"
        foreach field $columns { set column_mw($field) 0.0 }
        set all_mw 0.0
        dict for {row label} $labels {
            set line [format "%-24s" $label]
            set total 0.0
            foreach field $columns {
                append line [format " %10.3f" $power($row,$field)]
                set total [expr {$total + $power($row,$field)}]
                set column_mw($field) [expr {$column_mw($field) + $power($row,$field)}]
            }
            puts "$line[format " %10.3f" $total]"
            set all_mw [expr {$all_mw + $total}]
        }
        set line [format "%-24s" total]
        foreach field $columns { append line [format " %10.3f" $column_mw($field)] }
        puts "$line[format " %10.3f" $all_mw]"

        # CHECK AGAINST THE SIGN-OFF
        if {abs($all_mw - $signoff(power_mw)) > 0.1} {
            error "the table adds up to [format %.3f $all_mw] mW and report.json gives power_mw [format %.3f $signoff(power_mw)]"
        }
        set macro_total [expr {$column_mw(rf_clock) + $column_mw(rf_other) + $column_mw(rf_fixed)}]
        if {abs($macro_total - $signoff(macro_power_mw)) > 0.1} {
            error "the register files add up to [format %.3f $macro_total] mW and report.json gives macro_power_mw [format %.3f $signoff(macro_power_mw)]"
        }
        puts [format "power: %.3f mW, report.json power_mw %.3f mW" $all_mw $signoff(power_mw)]

        # REGISTER-FILE PORTS
        puts "cells_by_unit: register-file ports"
        puts [format "%-64s %-8s %9s %9s %12s %12s %9s %9s" instance unit read_duty write_duty rclk_per_s wclk_per_s clock_mw other_mw]
        set idle_edges {0.0 0.0}
        set idle_mw 0.0
        foreach name $register_files {
            set plain [string map {\\ {}} $name]
            lassign $activity($plain.rclk) read_toggles
            lassign $activity($plain.wclk) write_toggles
            lassign $activity($plain.ren_in) enable_toggles read_duty
            lassign $activity($plain.wen_in) enable_toggles write_duty
            lassign $split_of($name) clock_mw other_mw
            puts [format "%-64s %-8s %9.4f %9.4f %12.4e %12.4e %9.3f %9.3f" \
                $plain $row_of($name) $read_duty $write_duty $read_toggles $write_toggles $clock_mw $other_mw]

            # Edges that reach a port while its enable is low: all but the
            # two of each enabled cycle, none once the port's clock is gated.
            set master_name [[[$block findInst $name] getMaster] getName]
            set cycles_per_s [expr {1e9 / $signoff(period_ns)}]
            set read_idle [expr {max(0.0, $read_toggles - 2 * $cycles_per_s * $read_duty)}]
            set write_idle [expr {max(0.0, $write_toggles - 2 * $cycles_per_s * $write_duty)}]
            set idle_edges [list [expr {[lindex $idle_edges 0] + $read_idle}] [expr {[lindex $idle_edges 1] + $write_idle}]]
            set idle_mw [expr {$idle_mw + ($read_idle * [dict get $energy $master_name rclk] + $write_idle * [dict get $energy $master_name wclk]) * 1e-9}]
        }
        puts [format "enable low: %.4e rclk and %.4e wclk edges per second, %.3f mW" {*}$idle_edges $idle_mw]

        # POWER BY KIND
        set groups {
            {register-file clock pins} {rf_clock}
            {register-file other pins} {rf_other}
            {register-file macro_mw}   {rf_fixed}
            {clock tree}               {clock_tree}
            {clock gates}              {clock_gate}
            {registers}                {scan_flop other_register}
            {logic}                    {logic}
            {hold buffers}             {hold_buffer}
            {ties}                     {tie}
            {taps and fillers}         {tap filler}
        }
        set grouped [concat {*}[dict values $groups]]
        foreach field $columns {
            if {$field ni $grouped} { lappend groups $field [list $field] }
        }
        puts "cells_by_unit: power by kind"
        dict for {label members} $groups {
            set group_mw 0.0
            foreach field $members { set group_mw [expr {$group_mw + $column_mw($field)}] }
            puts [format "%-28s %10.3f mW %6.1f %%" $label $group_mw [expr {100.0 * $group_mw / $all_mw}]]
        }
    }
} message]} {
    puts "cells_by_unit: FAIL $message"
    exit 1
}
puts "cells_by_unit: done"
exit 0
