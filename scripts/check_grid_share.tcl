if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "check_grid_share: FAIL, CHECK_DB does not name a database"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set limit 40.0
set failures {}

# A track is taken when a minimum-width wire on it would come closer to a strap than the
# spacing that the strap's width and length call for.
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} {
        lappend failures "no $name tracks in the database"
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set half_width [expr {[$layer getWidth] / 2.0}]
    set taken {}
    set straps 0
    set widths {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
                set along [expr {$horizontal ? [$box getDX] : [$box getDY]}]
                if {$along <= $across} continue
                incr straps
                dict set widths [format %.3f [expr {double($across) / $dbu}]] 1
                set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
                set reach [expr {[$layer getSpacing $across $along] + $half_width}]
                foreach track $tracks {
                    if {$track > $low - $reach && $track < $low + $across + $reach} { dict set taken $track 1 }
                }
            }
        }
    }
    if {$straps == 0} {
        lappend failures "no supply straps on $name"
        continue
    }
    set share [expr {100.0 * [dict size $taken] / [llength $tracks]}]
    puts [format "check_grid_share: %s %d straps (%s um wide) take %d of %d tracks, %.1f%%" $name $straps \
        [join [dict keys $widths] ", "] [dict size $taken] [llength $tracks] $share]
    if {$share > $limit} { lappend failures [format "the grid takes %.1f%% of the %s tracks, at most %.0f%%" $share $name $limit] }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check_grid_share: FAIL, $failure" }
    exit 1
}
puts "check_grid_share: PASS"
