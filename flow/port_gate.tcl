# write port clock gate and its control beside the port
# The write port register's load enable comes from the wr_ready input, and its clock gate is
# clocked well ahead of the flops that it gates, so the enable has little more than the input's
# buffer and two gates of time. With the gate alone fixed at the pin, the placer still put the
# enable logic and the valid flops that it reads at x = 56 um beside the scheduler, so the enable
# crossed the die twice and missed by 376 ps after the tree (Runs, cts 14). The gate, the flops
# that its enable and the data selects read, the logic between them, and the gated flops that
# drive no port are therefore fixed for global placement in the east column, at its middle
# height, where the gated subtree is shortest. The port flops follow their pins there. All but
# the gate are released after global placement (scan_stitch.tcl), so that repair can resize them.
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

proc ::is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc ::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the cell that drives a net, past buffers
proc ::driver_past_buffers {net} {
    for {set hops 0} {$hops < 16 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set inst [$driver getInst]
        if {![::is_buffer $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# the input pins that a net reaches, past buffers
proc ::loads_past_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[::is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# whether a net reaches an output port through buffers and inverters
proc ::drives_port {net} {
    set pending [list $net]
    for {set visited 0} {$visited < [llength $pending] && $visited < 64} {incr visited} {
        set net [lindex $pending $visited]
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return 0
}

# the flops that a pin reads through at most depth cells of logic, within one unit
proc ::flops_behind {iterm unit depth} {
    set flops {}
    set logic {}
    set pending [list [list $iterm 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] iterm level
        set pending [lrange $pending 1 end]
        set driver [::driver_past_buffers [$iterm getNet]]
        if {$driver eq "NULL" || $driver in $logic} continue
        if {[::is_flop $driver]} {
            if {[string match "$unit.*" [$driver getName]]} { dict set flops $driver 1 }
            continue
        }
        if {[[$driver getMaster] isBlock] || $level >= $depth
                || [regexp {^(ICG|TIE)} [[$driver getMaster] getName]]} continue
        lappend logic $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [list $input [expr {$level + 1}]]
            }
        }
    }
    return [list [dict keys $flops] $logic]
}

# the gated flops and their unit
set gated {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend gated [$iterm getInst] }
}
regexp {^[^.]+} [[lindex $gated 0] getName] unit

# flops and logic of the enable
lassign [::flops_behind [$gate findITerm ENA] $unit 6] enable_flops cone

# flops that select the data of most gated flops
set counts {}
foreach flop $gated {
    foreach source [lindex [::flops_behind [$flop findITerm D] $unit 3] 0] { dict incr counts $source }
}
set select_flops {}
dict for {source count} $counts {
    if {$count * 2 > [llength $gated]} { lappend select_flops $source }
}

# logic between them: a cell of the enable's cone that reads only held cells and ports, or
# whose loads are all held
set held_flops [lsort -unique [concat $enable_flops $select_flops]]
foreach flop $gated {
    if {![::drives_port [[$flop findITerm QN] getNet]] && $flop ni $held_flops} { lappend held_flops $flop }
}
set held_logic {}
set changed 1
while {$changed} {
    set changed 0
    foreach cell $cone {
        if {$cell in $held_logic} continue
        set reads_held 1
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set source [::driver_past_buffers [$input getNet]]
            if {$source eq "NULL" || $source in $held_flops || $source in $held_logic} continue
            set reads_held 0
        }
        set feeds_held 1
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [::loads_past_buffers [$output getNet]] {
                if {[$load getInst] ne $gate && [$load getInst] ni $held_logic} { set feeds_held 0 }
            }
        }
        if {$reads_held || $feeds_held} {
            lappend held_logic $cell
            set changed 1
        }
    }
}

# own copies of shared inverters
# The enable logic also reads an inverter of the scheduler's abort flop that drives the lane
# gates' enables. With the enable logic held east, the placer pulled that inverter east too, and
# the lane enables then crossed the die and missed by up to 105 ps (Runs, cts 17). An inverter
# or buffer that a held cell shares with other logic gets a copy of its own for the held cells.
set held [concat $held_logic $held_flops [list $gate]]
set copies {}
foreach cell [concat $held_logic [list $gate]] {
    foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![regexp {^(INV|BUF)} [[$source getMaster] getName]] || $source in $held} continue
        set shared 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $held} { set shared 1 }
        }
        if {!$shared} continue
        if {![dict exists $copies $net]} {
            set number [dict size $copies]
            set copy [odb::dbInst_create $block [$source getMaster] port_copy_$number]
            set copy_net [odb::dbNet_create $block port_copy_net_$number]
            [$copy findITerm A] connect [[$source findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            dict set copies $net $copy_net
            lappend held_logic $copy
            utl::info FLW 947 "[$source getName] copied for the write port enable as [$copy getName]"
        }
        $input disconnect
        $input connect [dict get $copies $net]
    }
}
if {[dict size $copies]} { global_connect }

# sites in the east column
# The cells are spread at half density in the rows nearest the middle of the core's height,
# from 4 um to 16 um in from the east core edge, so that the port flops and the data selects
# still find room at the pins.
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set east [expr {[$core xMax] - 4 * $dbu}]
set west [expr {[$core xMax] - 16 * $dbu}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $east || [$box xMin] > $west} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || $inst eq $gate} continue
    set box [$inst getBBox]
    if {[$box xMax] > $west && [$box yMax] > $centre_y - 20 * $dbu && [$box yMin] < $centre_y + 20 * $dbu} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc ::place_in_column {inst rows taken_name east west} {
    upvar $taken_name taken
    set width [[$inst getMaster] getWidth]
    foreach entry $rows {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + (($east - $origin - $width) / $site) * $site}]
        while {$x >= max($west, [$box xMin])} {
            set free 1
            foreach other $taken {
                lassign $other x_min y_min x_max y_max
                if {$x_max > $x - $width && $x_min < $x + 2 * $width && $y_max > [$box yMin] && $y_min < [$box yMax]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
                return
            }
            set x [expr {$x - $site}]
        }
    }
    utl::error FLW 968 "no free site in the east column for [$inst getName]"
}

::place_in_column $gate $rows taken $east $west
set ::port_column_cells {}
foreach inst [concat $held_logic $held_flops] {
    ::place_in_column $inst $rows taken $east $west
    lappend ::port_column_cells $inst
}

set port [$block findBTerm wr_ready]
if {$port eq "NULL"} { utl::error FLW 967 "no wr_ready port" }
set pin_box [$port getBBox]
set box [$gate getBBox]
utl::info FLW 965 [format "write port gate %s fixed at %.3f %.3f, %.1f um from wr_ready" [$gate getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double(abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])) / $dbu}]]
utl::info FLW 960 "held beside it for global placement: [llength $held_flops] flops and [llength $held_logic] cells of enable logic"
foreach flop [lsort -unique [concat $enable_flops $select_flops]] {
    utl::info FLW 959 "control flop [$flop getName]"
}
