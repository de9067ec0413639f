source $::env(SCRIPTS_DIR)/load.tcl
# The stage runs in two rounds (Makefile). Round 1 repairs slew, capacitance, setup and hold on
# the routed database of the route stage. Round 2 takes round 1's routed database and its
# extraction and repairs slew and capacitance on the nets that round 1's routing left over the
# limit, and hold: the nets that it rerouted were estimated from placement in its repair and then
# laid among the kept wires. Each round writes 5_4_eco.odb; round 1's is kept as 5_4_eco_1.odb.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_db_in 5_3_fillcell.odb
    set eco_spef_in 5_4_eco_before.spef
    set eco_tag eco
} elseif {$eco_round == 2} {
    set eco_db_in 5_4_eco_1.odb
    set eco_spef_in 5_4_eco_1.spef
    set eco_tag eco_2
} else {
    utl::error FLW 919 "ECO_ROUND is $eco_round; the stage has rounds 1 and 2"
}
load_design $eco_db_in 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)

# With PLOVER_ECO = 0 the routed database passes through unchanged.
if {!$::env(PLOVER_ECO)} {
    if {$eco_round != 1} {
        utl::error FLW 920 "ECO switched off: only round 1 runs, and it passes the database through"
    }
    utl::info FLW 901 "ECO switched off: the routed database is written unchanged"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# constraints, routing layers and capacity as at global routing
source [file join $flow_dir route_layers.tcl]
source [file join $flow_dir corners.tcl]
set block [ord::get_db_block]

# parasitics of the routed database
# The kit has one set of extraction rules, so both corners read the same file, each by name.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$eco_spef_in
}

set report $::env(REPORTS_DIR)/5_4_${eco_tag}_timing.rpt
file delete $report
::report_corners $report "routed, extracted, before the ECO's round $eco_round"
report_check_types -max_slew -max_capacitance -violators >> $report
utl::info FLW 902 "before the ECO's round $eco_round: [::slacks]"

# cells and connections before the repair
remove_fillers
# A cell's footprint is its master's name without the threshold flavour (_R, _L, _SL). The
# kit's three flavours of a cell have the same size, pins and blockages and differ only in the
# threshold implant layers, so a flavour swap needs no legalisation and no routing. On eco 35
# the 167 swaps of the setup repair counted as resized cells: their 449 nets lost their wires,
# and their row neighbours were unlocked for the legaliser (669 cells moved).
proc ::footprint {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}
proc ::inst_signature {inst} {
    return [list [::footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
proc ::net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set insts_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [::inst_signature $inst]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [::net_signature $net]
}

# slew, capacitance, setup and hold repair
# On a routed block the resizer takes the parasitics of every net that it changes from routes
# rebuilt out of the database's guides, which miss pins (RSZ-0074 on the flow's gcd example),
# so the routed test is held off while it runs. Changed nets are then estimated from
# placement, and the rest keep the extracted values.
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
rename ::design_is_routed ::stock_design_is_routed
proc ::design_is_routed {args} { return 0 }

# slew repair of the nets that the router took round obstacles
# Placement estimates follow a Steiner tree between the pins, but the router takes some nets round
# the macros and through congestion, and the nets that the ECO reroutes among the kept wires most of
# all. On final 39 the prefix sum's net _001012_ ran 174.1 um for a pin half-perimeter of 68.8 um
# (103.8 um on route 38, before eco 39 rerouted it): its extracted capacitance was 2.6 times the
# estimate and its slew 415.4 ps where the estimate gave 106.9 ps; eco 39 had sized its driver up on
# the estimate. Of the 54 pins that the extraction of final 39 put over 320 ps at SS, a placement
# estimate of the same database put 53 under the limit. In round 2 each net over the slew limit in
# the extracted view of round 1's routing is therefore repaired on its own, with the wire resistance
# and capacitance per micron scaled by its routed length over its pins' half-perimeter (at least 1,
# at most 3), so that the buffers and sizes are chosen for the length that the router took. Clock
# nets are left to the tree. repair_design then sees these nets within the limit on the plain
# estimate. The same repair in round 1, on route 38's wires (eco 41), repaired 55 nets and left 58
# pins over the limit after its routing and the threshold round, against 59 without it (eco 39), so
# round 1 does without it.
proc ::signal_wire_rc {} {
    set path $::env(PLATFORM_DIR)/setRC.tcl
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $text -> resistance capacitance]} {
        utl::error FLW 915 "no set_wire_rc -signal line with resistance and capacitance in $path"
    }
    return [list $resistance $capacitance]
}
proc ::slew_violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            utl::error FLW 916 "slew report line not understood: $line"
        }
        lappend pins $pin
    }
    return $pins
}
set wire_decoder [odb::dbWireDecoder]
proc ::routed_length {wire} {
    set length 0
    set previous {}
    $::wire_decoder begin $wire
    while {[set opcode [$::wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$::wire_decoder getPoint] x y
            } else {
                lassign [$::wire_decoder getPoint_ext] x y
            }
            if {$previous ne {}} {
                lassign $previous previous_x previous_y
                set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous [list $x $y]
        }
    }
    return $length
}
proc ::routed_detour {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1.0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 0} {
        return 1.0
    }
    return [expr {min(3.0, max(1.0, double([::routed_length $wire]) / $span))}]
}
lassign [::signal_wire_rc] wire_resistance wire_capacitance
set detour_nets [dict create]
set detour_pins {}
if {$eco_round == 2} {
    set detour_pins [::slew_violating_pins]
}
foreach pin_name $detour_pins {
    set pin [get_pins $pin_name]
    if {[llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -of_objects $pin]
    dict set detour_nets [get_full_name $net] $net
}
dict for {name net} $detour_nets {
    set detour [::routed_detour [sta::sta_to_db_net $net]]
    set_wire_rc -signal -resistance [expr {$wire_resistance * $detour}] \
        -capacitance [expr {$wire_capacitance * $detour}]
    rsz::repair_net_cmd $net 0 0.0 0.0
    utl::info FLW 917 "slew repair of $name with wire RC scaled by its routed detour, [format %.2f $detour]"
}
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
if {$eco_round == 2} {
    utl::info FLW 918 "slew repair of [dict size $detour_nets] nets over the limit in the extracted view: [::slacks]"
}

repair_design -verbose
utl::info FLW 909 "after slew and capacitance repair: [::slacks]"
# Setup repair swaps threshold flavours only. On eco 35 it also sized 35 cells, added 32
# buffers and swapped pins on 8: their nets and their moved neighbours' nets were estimated from
# placement (+0.1 ps) and then routed among the kept wires, longer than the estimate (the enable
# net of _204094_ from 35.5 to 49.7 fF, net28197 from 48.7 to 72.5 fF), and the extracted setup
# after routing was -373.7 ps. A flavour swap keeps every wire, so the extracted parasitics of
# its nets stay true; the threshold round after routing (flow/eco_vt.tcl) swaps again on them.
# Round 2 leaves setup to the threshold round. It repairs hold again on round 1's extracted
# wires: on eco 41 round 1's routing took hold from the 10 ps margin to +3.9 ps and round 2's to
# -0.9 ps at FF, and the same repair on round 1's extraction added 66 buffers at 57 endpoints
# with setup unchanged.
if {$eco_round == 1} {
    repair_timing -setup -sequence vt_swap -repair_tns 100 -max_iterations 400 -skip_last_gasp -verbose
    utl::info FLW 910 "after setup repair: [::slacks]"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
utl::info FLW 911 "after hold repair: [::slacks]"
rename ::design_is_routed ""
rename ::stock_design_is_routed ::design_is_routed

# legalisation of new and resized cells
# Unchanged cells are locked, except those within about 1 um of a new or resized cell in its row.
# Under DONT_USE_CELLS the repair takes wider buffers than the xp cells, and the gaps between
# locked cells had too few runs of ten sites for them (DPL-0036 on the gcd example), so the
# legaliser may shift those neighbours. Cells that move lose the wires of their nets below.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach 1000
set near [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]
        && [lindex [dict get $insts_before $name] 0] eq [::footprint [$inst getMaster]]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set x [expr {[$box xMin] / $reach - 1}]} {$x <= [$box xMax] / $reach + 1} {incr x} {
        dict set near $row,$x 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[lindex [dict get $insts_before $name] 0] ne [::footprint [$inst getMaster]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {[dict exists $near $row,[expr {[$box xMin] / $reach}]]
        || [dict exists $near $row,[expr {[$box xMax] / $reach}]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
utl::info FLW 914 "legalisation: [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 904 "placement violations after the ECO: [check_placement -verbose]"

# changed cells and nets
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        dict set changed_insts $name 1
        incr added
        continue
    }
    set old [dict get $insts_before $name]
    set new [::inst_signature $inst]
    if {[lindex $old 0] ne [lindex $new 0]} {
        dict set changed_insts $name 1
        incr resized
    } elseif {$old ne $new} {
        dict set changed_insts $name 1
        incr moved
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
set removed [expr {[dict size $insts_before] + $added - [llength [$block getInsts]]}]
utl::info FLW 905 "ECO: $added cells added, $removed removed, $resized resized, $moved moved,\
    $swapped threshold flavours swapped in place"

# wire ends on the net's own pins at gcell edges
# The detailed router splits wires at the edges of its work areas, which lie on the gcell grid,
# and leaves truncated ends there. In the next routing it takes such an end on a pin as a
# connection and needs an access point of that pin inside the area that holds the end; where
# the pin reaches across the edge and its access points lie on the other side, it stops with
# DRT-1231 (eco 24: the SE pin of an SDFH flop, kept wire split at x = 155.610 um).
set gcell_grid [$block getGCellGrid]
set gcell_x [dict create]
foreach x [$gcell_grid getGridX] { dict set gcell_x $x 1 }
set gcell_y [dict create]
foreach y [$gcell_grid getGridY] { dict set gcell_y $y 1 }
proc ::split_on_pin {net wire} {
    set ends {}
    $::wire_decoder begin $wire
    while {[set opcode [$::wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$::wire_decoder getPoint_ext] x y extension
        if {$extension != 0} continue
        if {[dict exists $::gcell_x $x] || [dict exists $::gcell_y $y]} {
            lappend ends $x $y
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach {x y} $ends {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# The detailed router keeps the wires of every net that has them and routes only the nets
# without, so each net whose pins changed, moved or were resized loses its wires here, and so
# does each net with a wire end as above.
set kept [dict create]
set rerouted 0
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name]
        || [dict get $nets_before $name] ne [::net_signature $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    set wire [$net getWire]
    if {!$changed && $wire ne "NULL" && [::split_on_pin $net $wire]} {
        set changed 1
        incr split
    }
    if {!$changed} {
        if {$wire ne "NULL"} {
            dict set kept $name [list [$wire length] [$wire count]]
        }
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 912 "ECO: $rerouted nets to route again ($split for wire ends on their pins), [dict size $kept] routed nets kept"

# global and detailed routing of the nets without wires
# On a routed database global_route routes only the nets that have no wires and takes the
# wires of the others as blockages. Between -start_incremental and -end_incremental it gave
# the nets that the repair made no guides, and took the wires off more nets than were changed
# (gcd example), so it is called plainly here.
global_route -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_tag}.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_${eco_tag}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${eco_tag}_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
if {![design_is_routed -verbose]} {
    utl::error FLW 906 "nets left unrouted after the ECO"
}

# kept wires that the router changed while clearing markers
# The size of the wire encoding stands for the wire, so a rerouted net may rarely pass as kept.
set touched 0
dict for {name encoding} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $encoding} {
        incr touched
    }
}
utl::info FLW 913 "ECO: $touched of [dict size $kept] kept nets routed again by the detailed router"

# filler cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 907 "placement violations with filler cells: [check_placement -verbose]"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
