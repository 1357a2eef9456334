set limit_percent 28.0
set spare_pattern spare_*

if {[catch {
    if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
        error "no database in DB"
    }
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$::env(DB) holds no block" }
    if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

    # COUNT
    # Fill, decap (both CORE SPACER) and well taps are left out, since they
    # carry no logic and their number follows the area. Spare cells other than
    # SLVT ones are left out too, since they are not in use and would only
    # dilute the share. Tie cells, buffers, clock-tree cells and clock gates
    # count like any other cell.
    set counted 0
    set slvt 0
    set skipped 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} continue
        if {$type in {CORE_SPACER CORE_WELLTAP}} {
            incr skipped
            continue
        }
        if {![string match CORE* $type]} {
            error "[$inst getName] is a [$master getName] of type $type"
        }
        if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
            error "[$master getName] is no ASAP7 standard cell"
        }
        if {[string match $spare_pattern [$inst getName]] && $flavor ne "SL"} {
            incr spares
            continue
        }
        incr counted
        if {$flavor eq "SL"} { incr slvt }
    }
    if {$counted == 0} { error "no standard cells" }

    # VERDICT
    set percent [expr {100.0 * $slvt / $counted}]
    puts "slvt_share: $slvt SLVT of $counted standard cells, $skipped fill, decap and tap cells and $spares spare cells left out"
    puts [format "FIGURE slvt_percent %.2f" $percent]
    if {$percent > $limit_percent} {
        error [format "SLVT is %.2f%% of cells, above %.0f%%" $percent $limit_percent]
    }
} message]} {
    puts "slvt_share: FAIL $message"
    exit 1
}
puts "slvt_share: PASS"
exit 0
