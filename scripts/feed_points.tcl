read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top [[[ord::get_db] getTech] findLayer M7]

# Each supply is fed at a square array of points, 40 um apart and centred on the core, with
# the VSS array offset by 20 um in both directions. Each point moves onto the nearest M7 strap
# of its own supply. Rows and columns of the array reach half a pitch past the core, so
# that the corners are covered too.
set pitch [expr {40 * $dbu}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc axis {centre low high pitch offset} {
    set values {}
    set first [expr {int(floor(double($low - $pitch / 2 - $centre - $offset) / $pitch))}]
    for {set k $first} {$centre + $offset + $k * $pitch <= $high + $pitch / 2} {incr k} {
        set value [expr {$centre + $offset + $k * $pitch}]
        if {$value >= $low - $pitch / 2} { lappend values $value }
    }
    return $values
}

set output [open $::env(FEED_OUT) w]
puts $output "# feed points on the M7 straps, written by scripts/feed_points.tcl from [file tail $::env(FEED_DB)]"
foreach {net_name offset} [list VDD 0 VSS [expr {20 * $dbu}]] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} { utl::error FLW 981 "$net_name has no M7 straps" }

    set points {}
    foreach x [axis $centre_x [$core xMin] [$core xMax] $pitch $offset] {
        foreach y [axis $centre_y [$core yMin] [$core yMax] $pitch $offset] {
            set best ""
            foreach strap $straps {
                lassign $strap strap_x low high
                set snapped_y [expr {min(max($y, $low), $high)}]
                set distance [expr {hypot($x - $strap_x, $y - $snapped_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $strap_x $snapped_y] }
            }
            dict set points [format {["M7", %.3f, %.3f]} [expr {[lindex $best 1] / double($dbu)}] \
                [expr {[lindex $best 2] / double($dbu)}]] 1
        }
    }
    puts $output "sources.$net_name = \["
    puts $output "  [join [dict keys $points] ",\n  "],"
    puts $output "\]"
    utl::info FLW 982 "$net_name: [dict size $points] feed points"
}
close $output
