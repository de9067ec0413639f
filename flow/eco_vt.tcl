# Threshold-voltage round of the ECO stage, on the routed and extracted wires
#
# It runs in a session of its own after flow/eco.tcl, on the database that that wrote, so that
# a failure here leaves the routed ECO database in place and the round can run again alone.
#
# The ECO stage's repair sees the nets that it changes through placement estimates, and the
# router then lays them among the kept wires: on eco 32 setup fell from -142.7 to -254.9 ps
# after routing although the repair had estimated +0.4 ps. A cell swapped for its own kind in a
# faster threshold flavour (_R to _L to _SL) keeps its footprint and its pins, so this round
# changes no wire and needs no routing. One round on final 32 (RTL 2388b05, flow 1cae428), read
# with its own SPEF: 1,193 cells swapped, setup -254.9 to -210.1 ps, TNS -179.4 to -102.1 ns,
# hold +4.6 to +2.8 ps, no swap undone by the hold guard.
#
# The resizer crashed (signal 11) on that database when it was left to take the parasitics of
# the routed design, so, as in the ECO's first round, it runs with placement as the source and
# the routed test held off. It then re-estimates the nets of each swapped cell from placement,
# so the extracted parasitics are read again after it, and every figure below is from them.

proc ::eco_vt_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    return $masters
}

# Every swap must keep the cell's footprint, or the wires and the placement no longer fit it.
proc ::eco_vt_swaps {block before} {
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            utl::error FLW 921 "VT round: $name was added; the round may only swap threshold flavours"
        }
        set old [dict get $before $name]
        set new [$inst getMaster]
        if {[$old getName] eq [$new getName]} continue
        set base_old [regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {}]
        set base_new [regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {}]
        if {$base_old ne $base_new || [$old getWidth] != [$new getWidth]
            || [$old getHeight] != [$new getHeight]} {
            utl::error FLW 922 "VT round: $name went from [$old getName] to [$new getName], not a threshold swap"
        }
        dict set swapped $name [$old getName]
    }
    if {[dict size $before] != [llength [$block getInsts]]} {
        utl::error FLW 923 "VT round: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
    }
    return $swapped
}

# Hold guard: a swapped cell on any path that misses hold goes back to its old flavour, until no
# hold path below zero holds a swapped cell. The swap changes no wire, so the parasitics read
# from the SPEF stay valid through replace_cell.
proc ::eco_vt_hold_guard {swapped_name {threshold 0}} {
    upvar $swapped_name swapped
    set reverted 0
    for {set round 1} {$round <= 20} {incr round} {
        set count 0
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $threshold] {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [get_full_name $inst]
                if {![dict exists $swapped $name]} continue
                replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
                dict unset swapped $name
                incr count
            }
        }
        incr reverted $count
        if {$count == 0} break
    }
    return $reverted
}

proc ::eco_vt_round {block spef report} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    ::report_corners $report "VT round: routed and extracted, before it"
    utl::info FLW 924 "VT round, before: [::slacks]"
    set before [::eco_vt_masters $block]

    # The resizer's own figures after a round are placement estimates for the swapped cells'
    # nets; with the SPEF read again it finds more to swap (final 32: its estimate said TNS
    # -17.3 ns, the SPEF -102.1 ns). A second round starts from the SPEF's figures, and the
    # rounds stop when one gains nothing.
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    for {set round 1} {$round <= 2} {incr round} {
        est::set_parasitics_src placement
        rename ::design_is_routed ::stock_design_is_routed
        proc ::design_is_routed {args} { return 0 }
        repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp -verbose
        rename ::design_is_routed ""
        rename ::stock_design_is_routed ::design_is_routed
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set swapped [::eco_vt_swaps $block $before]
        utl::info FLW 925 "VT round $round: [dict size $swapped] cells swapped in all, extracted:\
            [::slacks], TNS [format %.1f [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]] ns"
        set new_wns [sta::worst_slack_cmd max]
        set new_tns [sta::total_negative_slack_cmd max]
        if {$new_wns <= $wns && $new_tns <= $tns} break
        set wns $new_wns
        set tns $new_tns
    }
    set reverted [::eco_vt_hold_guard swapped]
    ::report_corners $report "VT round: after the swaps and the hold guard"
    utl::info FLW 926 "VT round: $reverted swaps undone for hold, [dict size $swapped] kept: [::slacks]"
}

# Sourced with ::eco_vt_procs_only set, the file defines the procedures alone.
if {[info exists ::eco_vt_procs_only]} {
    return
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
if {!$::env(PLOVER_ECO)} {
    utl::info FLW 927 "ECO switched off: the database is written unchanged"
    write_db $::env(RESULTS_DIR)/5_4_eco_vt.odb
    exit
}
# The committed constraints, as in every stage after the tree: the SDC that global routing
# wrote has lost its port budgets' reference pins (Makefile, drop_reference_pins), so alone it
# times each port from the ideal clock edge. The first threshold round of eco 35 read it alone
# and saw setup -568.6 ps at wr_data and hold -532.1 ps at scan inputs, where flow/eco.tcl had
# read -116.4 and -8.4 ps on the same routed database.
source [file join [file dirname [info script]] tree_sdc.tcl]
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The ECO's routed database is extracted in a session of its own (flow/eco_extract.tcl): a
# database written after extraction loses the router's patch shapes.
if {![file exists $::env(RESULTS_DIR)/5_4_eco_after.spef]} {
    utl::error FLW 928 "VT round: no SPEF of the ECO's routed database (5_4_eco_after.spef)"
}

set report $::env(REPORTS_DIR)/5_4_eco_vt_timing.rpt
file delete $report
::eco_vt_round $block $::env(RESULTS_DIR)/5_4_eco_after.spef $report
report_check_types -max_slew -max_capacitance -violators >> $report
write_db $::env(RESULTS_DIR)/5_4_eco_vt.odb
