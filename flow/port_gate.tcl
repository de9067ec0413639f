# write port clock gate at its port
# The write port register's load enable comes from the wr_ready input, and its clock gate is
# clocked well ahead of the flops that it gates, so the enable has little more than the input's
# buffer and two gates of time. Global placement put the gate at x = 46 um, 230 um from the east
# edge where wr_ready enters, and the enable missed by 226 ps after the tree (Runs, cts 10). The
# gate is fixed here, before global placement, in the first free site west of the wr_ready pin,
# so that the placer draws the enable logic to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the gate: the clock gate whose gated clock goes mostly to the write port register (a unit's
# gate, whose clock reaches that register too, goes mostly elsewhere)
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads 0
    set port_loads 0
    foreach iterm [$gclk getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr loads
        if {[string match {u_beat_queue.wr_*} [[$iterm getInst] getName]]} { incr port_loads }
    }
    if {$port_loads * 2 > $loads} { lappend gates $inst }
}
if {[llength $gates] != 1} {
    utl::error FLW 966 "[llength $gates] clock gates drive the write data register, one expected"
}
set gate [lindex $gates 0]

set port [$block findBTerm wr_ready]
if {$port eq "NULL"} { utl::error FLW 967 "no wr_ready port" }
set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# the row at the pin's height, and the first site from the east end of the core that nothing
# placed covers
set master [$gate getMaster]
set width [$master getWidth]
set core [$block getCoreArea]
# Rows are cut by the macros, so the segment at that height that reaches furthest east is taken.
set chosen ""
set east_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
    if {$east_row eq "" || [$box xMax] > [[$east_row getBBox] xMax]} { set east_row $row }
}
foreach row [list $east_row] {
    if {$row eq ""} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (([$box xMax] - $origin - $width - 2 * $dbu) / $site) * $site}]
    while {$x > [$box xMin] && $chosen eq ""} {
        set free 1
        foreach other [$block getInsts] {
            if {![$other isFixed] || $other eq $gate} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] > $x && [$other_box xMin] < $x + $width
                    && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                set free 0
                set x [expr {$origin + (([$other_box xMin] - $origin - $width) / $site) * $site}]
                break
            }
        }
        if {$free} { set chosen [list $x [$box yMin] [$row getOrient]] }
    }
    break
}
if {$chosen eq ""} { utl::error FLW 968 "no free site for the write port gate beside wr_ready" }
lassign $chosen x y orient
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus FIRM
utl::info FLW 965 [format "write port gate %s fixed at %.3f %.3f, %.1f um from wr_ready" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs([$pin_box xMin] - $x) + abs($pin_y - $y)) / $dbu}]]
