source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)

# With PLOVER_ECO = 0 the routed database passes through unchanged.
if {!$::env(PLOVER_ECO)} {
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
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

set report $::env(REPORTS_DIR)/5_4_eco_timing.rpt
file delete $report
::report_corners $report "routed, extracted, before the ECO"
report_check_types -max_slew -max_capacitance -violators >> $report
utl::info FLW 902 "before the ECO: [::slacks]"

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
repair_design -verbose
utl::info FLW 909 "after slew and capacitance repair: [::slacks]"
# Setup repair swaps threshold flavours only. On eco 35 it also sized 35 cells, added 32
# buffers and swapped pins on 8: their nets and their moved neighbours' nets were estimated from
# placement (+0.1 ps) and then routed among the kept wires, longer than the estimate (the enable
# net of _204094_ from 35.5 to 49.7 fF, net28197 from 48.7 to 72.5 fF), and the extracted setup
# after routing was -373.7 ps. A flavour swap keeps every wire, so the extracted parasitics of
# its nets stay true; the threshold round after routing (flow/eco_vt.tcl) swaps again on them.
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_iterations 400 -skip_last_gasp -verbose
utl::info FLW 910 "after setup repair: [::slacks]"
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
set wire_decoder [odb::dbWireDecoder]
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
global_route -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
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
