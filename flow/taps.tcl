set tap_name $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows
# Rows cut short beside a macro can come out of tapcell with no tap near part of them, and the
# kit allows 30 um from any cell to a tap along its row. Every row is walked and a tap is added
# wherever a stretch longer than 25 um has none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_name]
set reach [expr {25 * $dbu}]

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [expr {$x + [$tap_master getWidth] / 2}]
}

set added 0
set tap_width [$tap_master getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set centres [expr {[dict exists $taps_by_row $y] ? [lsort -integer [dict get $taps_by_row $y]] : {}}]

    # uncovered is the first point of the row that no tap reaches yet
    set uncovered [$box xMin]
    set wanted {}
    foreach centre [concat $centres [list [expr {[$box xMax] + 2 * $reach}]]] {
        while {$centre - $reach > $uncovered && $uncovered < [$box xMax]} {
            set spot [expr {min($uncovered + $reach, [$box xMax] - $tap_width) - $tap_width / 2}]
            set spot [expr {[$box xMin] + max(0, ($spot - [$box xMin]) / $site_width) * $site_width}]
            if {$centre - ($spot + $tap_width / 2) < 2 * $tap_width} break
            lappend wanted $spot
            set uncovered [expr {$spot + $tap_width / 2 + $reach}]
        }
        set uncovered [expr {max($uncovered, $centre + $reach)}]
    }

    foreach spot $wanted {
        set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $spot $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
utl::info FLW 931 "$added taps added in rows that tapcell left short"
