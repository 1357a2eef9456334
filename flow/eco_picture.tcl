set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# ECO CELLS
# Boxes in dbu for flow/image.py: the die, register files, keep-out and
# corridor, and every cell that the ECO added, grown to 1 um so that it shows
# at the picture's scale.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set channel [open $build/reports/eco_cells.boxes w]
proc put_box {channel layer box} {
    puts $channel "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $channel "DBU $unit"
put_box $channel DIE [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { put_box $channel MACRO [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    put_box $channel KEEPOUT [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} { put_box $channel CORRIDOR $box }
}

set changes [open $build/5_3_eco.changes r]
set added 0
foreach line [split [read $changes] \n] {
    if {[lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} { error "eco_picture: no instance [lindex $line 1]" }
    set box [$inst getBBox]
    set half [expr {$unit / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $channel "ECO [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    incr added
}
close $changes
close $channel
puts "eco_picture: $added added cells"
