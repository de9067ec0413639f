namespace eval ::scan {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable first_stage first_stage
    variable second_stage second_stage

    # The port, clock_0 for a clock mux, CLK for a clock gate, else the only input.
    proc clock_root {iterm} {
        set net [$iterm getNet]
        for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[string match AO22* $master]} {
                set net [[$inst findITerm A1] getNet]
            } else {
                set inputs {}
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend inputs $input }
                }
                if {[llength $inputs] != 1} break
                set net [[lindex $inputs 0] getNet]
            }
        }
        utl::error FLW 961 "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # The net that the logic behind an input port reads, past the buffer that buffer_ports adds.
    proc input_net {name} {
        variable block
        set net [[$block findBTerm $name] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
        }
        return $net
    }

    # Drives an output port from a chain end. The constant that the RTL put on the port, with its
    # tie cell, goes.
    proc drive_output {name net} {
        variable block
        set sink [$block findBTerm $name]
        set port_net [$sink getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set sink [[$driver getInst] findITerm A]
        }
        set old_net [$sink getNet]
        $sink disconnect
        $sink connect $net
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old_net
        }
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# cells held beside the write port for global placement (port_gate.tcl) are free again
if {[info exists ::port_column_cells]} {
    foreach inst $::port_column_cells { $inst setPlacementStatus PLACED }
}

set flops {}
foreach inst [$::scan::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}

# units by clock tree: a flop, or a synchroniser's two stages in order
# A chain stays within the clk_core or the clk_cfg tree, which scan_clk reaches through the
# clock muxes. A synchroniser's first stage is always followed by its own second stage, so no
# chain ends on one.
set units {}
dict for {name inst} $flops {
    if {[string first $::scan::second_stage $name] >= 0} continue
    set members [list $inst]
    if {[string first $::scan::first_stage $name] >= 0} {
        set partner [string map [list $::scan::first_stage $::scan::second_stage] $name]
        if {![dict exists $flops $partner]} { utl::error FLW 962 "$name has no second stage $partner" }
        lappend members [dict get $flops $partner]
    }
    set domain [::scan::clock_root [$inst findITerm CLK]]
    if {$domain ni {clk_core clk_cfg}} { utl::error FLW 963 "$name is clocked from $domain" }
    dict lappend units $domain [concat [::scan::centre $inst] [list $members]]
}

# chains per tree, by flop count
set chain_count $::env(SCAN_CHAINS)
set total 0
dict for {domain list} $units { incr total [llength $list] }
set shares {}
set given 0
dict for {domain list} $units {
    set share [expr {max(1, round(double($chain_count) * [llength $list] / $total))}]
    dict set shares $domain $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# strips and bands
# Each tree is cut into vertical strips of equal flop count, one chain a strip, ordered up the
# strip in 5 um bands that alternate direction.
set band [expr {5 * $::scan::dbu}]
set chains {}
foreach domain {clk_core clk_cfg} {
    if {![dict exists $units $domain]} continue
    set sorted [lsort -integer -index 0 [dict get $units $domain]]
    set strips [dict get $shares $domain]
    set size [expr {double([llength $sorted]) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $sorted [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
        set keyed {}
        foreach unit $members {
            lassign $unit x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]]
        }
        set order {}
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $unit 2]
        }
        lappend chains [list $domain $order]
    }
}

# stitching
set enable_net [::scan::input_net scan_en]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# SDFH has only QN, so every stage inverts: a chain of N flops inverts N times."
set index 0
foreach chain $chains {
    lassign $chain domain order
    set previous [::scan::input_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::scan::block "scan_chain_${index}_[$inst getName]"]
            $output connect $previous
        }
    }
    ::scan::drive_output "scan_out\[$index\]" $previous
    puts $record "chain $index $domain [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $order { puts $record "  [$inst getName]" }
    utl::info FLW 964 "chain $index: $domain, [llength $order] flops"
    incr index
}
close $record

# test enables of the clock gates
# Synthesis ties the test enable of the gates that it inserts low. Joined to scan_en, they open
# in shift, so that the chains shift through every gated register.
set joined 0
foreach inst [$::scan::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $enable_net} continue
    $test_enable disconnect
    $test_enable connect $enable_net
    incr joined
    if {$net ne "NULL"} { lappend ::scan::tied $net }
}
set removed 0
foreach net [lsort -unique [expr {[info exists ::scan::tied] ? $::scan::tied : {}}]] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    odb::dbNet_destroy $net
}
utl::info FLW 965 "$joined clock gate test enables joined to scan_en, $removed tie cells removed"

# supplies of the cells that placement and stitching added
global_connect
