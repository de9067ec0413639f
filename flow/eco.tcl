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

# extraction
# The kit has one set of extraction rules, so both corners read the same file, each by name.
proc ::extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
::extract 5_4_eco_before

set report $::env(REPORTS_DIR)/5_4_eco_timing.rpt
file delete $report
::report_corners $report "routed, extracted, before the ECO"
utl::info FLW 902 "before the ECO: [::slacks]"

# instances before the repair
proc ::inst_signature {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [::inst_signature $inst]
}

# setup and hold repair
# On a routed block repair_timing takes its parasitics for changed nets from routes rebuilt
# out of the database, which miss pins after the repair at global routing (RSZ-0074 on the
# flow's gcd example), so the routed test is held off while it runs. Changed nets are then
# estimated from placement, and the rest keep the extracted values.
est::set_parasitics_src placement
rename ::design_is_routed ::stock_design_is_routed
proc ::design_is_routed {args} { return 0 }
repair_timing -setup -repair_tns 100 -max_iterations 400 -skip_last_gasp -verbose
utl::info FLW 910 "after setup repair: [::slacks]"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
utl::info FLW 911 "after hold repair: [::slacks]"
rename ::design_is_routed ""
rename ::stock_design_is_routed ::design_is_routed

# legalisation of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 904 "placement violations after the ECO: [check_placement -verbose]"

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    set new [::inst_signature $inst]
    if {[lindex $old 0] ne [lindex $new 0]} {
        incr resized
    } elseif {$old ne $new} {
        incr moved
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::info FLW 905 "ECO: $added cells added, $removed removed, $resized resized, $moved moved"

# routing afresh
# The detailed router, started on a database that keeps the wires of the nets left alone,
# routes every net again over them (gcd example: 4,631 markers in its first iteration against
# 45 in the stage, then DRT-0206), so every signal wire is taken off and the block is routed
# again from a new global routing.
if {$added + $removed + $resized + $moved > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 906 "nets left unrouted after the ECO"
}

# filler cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 907 "placement violations with filler cells: [check_placement -verbose]"

::extract 5_4_eco_after
::report_corners $report "after the ECO, extracted"
utl::info FLW 908 "after the ECO: [::slacks], report in $report"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
