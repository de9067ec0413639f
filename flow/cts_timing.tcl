set block [ord::get_db_block]

# constraints after the tree
source [file join [file dirname [info script]] tree_sdc.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# gate drive, tree net drive and branch balance (branch_balance.tcl)
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] branch_balance.tcl]
::drive_gates
::drive_tree_nets
::balance_branches

# sram clock pins onto the register tree, each by a branch of its own (macro_clocks.tcl)
set worst [::place_macro_clocks $::sram_clock_pins]
utl::info FLW 970 [format "macro clock pins placed within %.1f ps of their trees' flops" $worst]

# enable registers at their gates' clock point
# A clock gate is clocked at its own point in the tree, ahead of the registers that it gates,
# and its enable must be there before that edge. The registers that launch the enables are
# taken off their leaves and hung on the net of their own branch whose arrival is nearest, and
# not after, the earliest clock arrival of the gates that they enable. A branch never passes a
# gate, so each register keeps its own gating. Only buffers' nets take them, a few to a net and
# none farther than the reach, because a gate's own output or an upper buffer loaded with many
# registers delays the whole branch behind it (60 loads on one ICGx1 cost 224 ps).
set ::enable_register_reach_um 40.0
set ::enable_registers_per_net 4

proc ::branch_nets {net} {
    set nets {}
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend nets $net
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

proc ::hang_enable_registers {} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set targets {}
    set launchers {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        # a macro's own gate copy is clocked early on purpose, and its enable has the time
        if {[string match macro_clock_* [$gate getName]]} continue
        set arrival [::clock_pin_arrival [get_pins "[$gate getName]/CLK"]]
        if {$arrival eq ""} continue
        # copies of a gate share its enable net, whose cone is traced once
        set enable [[[$gate findITerm ENA] getNet] getName]
        if {![dict exists $launchers $enable]} {
            set registers {}
            foreach start [get_fanin -to [get_pins "[$gate getName]/ENA"] -startpoints_only -flat] {
                # startpoints are the launching registers' clock pins, and input ports
                if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
                set register [sta::sta_to_db_inst $cell]
                if {![string match SDF* [[$register getMaster] getName]]} continue
                lappend registers [$register getName]
            }
            dict set launchers $enable $registers
        }
        foreach name [dict get $launchers $enable] {
            if {![dict exists $targets $name] || $arrival < [dict get $targets $name]} {
                dict set targets $name $arrival
            }
        }
    }
    # Registers on port paths stay with the others, since the port budgets count from the
    # mean arrival. Inputs that reach most registers (clocks, scan and mode controls) are not
    # port paths here.
    set ports {}
    foreach port [all_inputs] {
        set pins [get_fanout -from $port -endpoints_only -flat]
        if {[llength $pins] > 64} continue
        foreach pin $pins {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                dict set ports [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                dict set ports [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
    }
    set moved 0
    set earlier 0.0
    set added {}
    dict for {name target} $targets {
        if {[dict exists $ports $name]} continue
        set register [$block findInst $name]
        set clock [$register findITerm CLK]
        set now [::clock_pin_arrival [::iterm_pin $clock]]
        if {$now eq "" || $now <= $target} continue
        lassign [::inst_center $register] x y
        set best ""
        foreach net [lrange [::branch_nets [$clock getNet]] 1 end] {
            set driver [$net getFirstOutput]
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::enable_registers_per_net} continue
            lassign [::inst_center [$driver getInst]] driver_x driver_y
            if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $::enable_register_reach_um} continue
            set arrival [::clock_pin_arrival [::iterm_pin $driver]]
            if {$arrival eq ""} continue
            set early [expr {$arrival <= $target + 10.0}]
            if {$best eq "" || ($early && ([lindex $best 2] == 0 || $arrival > [lindex $best 1]))
                    || (!$early && [lindex $best 2] == 0 && $arrival < [lindex $best 1])} {
                set best [list $net $arrival $early]
            }
        }
        if {$best eq "" || $now - [lindex $best 1] < 20.0} continue
        $clock disconnect
        $clock connect [lindex $best 0]
        dict incr added [[lindex $best 0] getName]
        incr moved
        set earlier [expr {$earlier + $now - [lindex $best 1]}]
    }
    estimate_parasitics -placement
    utl::info FLW 953 [format "%d of %d enable registers hung nearer their gates' clock, %.0f ps earlier on average" \
        $moved [dict size $targets] [expr {$moved ? $earlier / $moved : 0.0}]]
}
::hang_enable_registers

# tree balance between the clocks
# Paths between clk_core and clk_cfg are timed as synchronous, but the tree builder balances each
# clock on its own, and the small clk_cfg tree came out over 300 ps ahead of the clk_core tree.
# A chain of buffers after the earlier clock's mux delays that whole tree to the other's mean
# register arrival at the slow corner. The first buffer also unloads the mux, so the delay of
# one stage is measured on the second.
proc ::clock_mux {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    for {set hops 0} {$hops < 4} {incr hops} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match AO22* $master]} { return $inst }
            if {[string match BUF* $master]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    utl::error FLW 990 "no clock mux found behind port $port"
}

proc ::delay_tree {mux count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set output [$mux findITerm Y]
    set box [$mux getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set name "[string map {. _} [$mux getName]]_delay_[llength $::balance_buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set loads [$output getNet]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $loads
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend ::balance_buffers $buffer
    }
    for {set index 0} {$index > $count} {incr index -1} {
        set buffer [lindex $::balance_buffers end]
        set ::balance_buffers [lrange $::balance_buffers 0 end-1]
        set net [$output getNet]
        set loads [[$buffer findITerm Y] getNet]
        $output disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $output connect $loads
    }
    global_connect
    estimate_parasitics -placement
}

proc ::clock_mean {clock} {
    return [mean_clock_arrival $clock slow]
}

set ::balance_buffers {}
set core_mean [::clock_mean clk_core]
set config_mean [::clock_mean clk_cfg]
utl::info FLW 974 [format "mean register arrival at the slow corner: clk_core %.1f ps, clk_cfg %.1f ps" \
    $core_mean $config_mean]
set early [expr {$config_mean < $core_mean ? "clk_cfg" : "clk_core"}]
set target [expr {max($core_mean, $config_mean)}]
if {abs($core_mean - $config_mean) > 20} {
    set mux [::clock_mux $early]
    ::delay_tree $mux 1
    set first [::clock_mean $early]
    ::delay_tree $mux 1
    set second [::clock_mean $early]
    set step [expr {$second - $first}]
    if {$step <= 0} { utl::error FLW 975 "a delay buffer on the $early tree moved its arrival by $step ps" }
    ::delay_tree $mux [expr {int(round(($target - $second) / $step))}]
    set arrival [::clock_mean $early]
    set correction [expr {int(round(($target - $arrival) / $step))}]
    if {$correction != 0} {
        ::delay_tree $mux $correction
        set arrival [::clock_mean $early]
    }
    utl::info FLW 976 [format "%d buffers of %.1f ps after %s: %s at %.1f ps against %.1f ps" \
        [llength $::balance_buffers] $step [$mux getName] $early $arrival $target]
}

# scan chains in the order of the tree (scan_order.tcl)
source [file join [file dirname [info script]] scan_order.tcl]
::order_scan_chains

# slew of the nets that the tree stage stretched
# clock_tree.tcl buffers the enable and scan enable nets once the gates are placed, but the gate
# drive above then moves gates beside their root buffers, and place_macro_clocks adds the SRAM
# branches' gate copies, so those nets span the die again. On the tree stage's database of
# 034dba3, 40 clock gate SE pins stood over the 320 ps limit, up to 937 ps with placement
# parasitics, and repair after global routing left them (final 35a: 52 SE pins over in the
# sign-off run, worst 883.6 ps at macro_clock_5_1/SE). repair_design on that database brought
# the worst SE pin to 87 ps. It leaves clock nets alone, and the legalization after timing repair
# places its buffers.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $report
::report_corners $report "before repair"
utl::info FLW 986 "before repair: [::slacks]"

# setup and hold repair at both corners
# Setup repair works on every violating endpoint and is capped, since a repair that cannot move
# its worst endpoint keeps cycling on it; at 100,000 cells a round takes about a second, so the
# cap is 1,000 rounds here and 400 after global routing. With the worst endpoint alone
# (-repair_tns 0), cts 10 repaired 1 of 1,466 endpoints and left 20 ns of TNS. Hold repair counts
# the scan shift paths, because scan_en is free in the flow SDC.
if {$::env(PLOVER_CTS_REPAIR)} {
    repair_timing -setup -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
}
if {$::env(PLOVER_CTS_REPAIR) && $::env(PLOVER_HOLD_REPAIR)} {
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    utl::info FLW 987 "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
detailed_placement
optimize_mirroring
utl::info FLW 988 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# report after the tree
::report_corners $report "after repair"
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 989 "after repair: [::slacks], report in $report"
