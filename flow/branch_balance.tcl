# gate drive
# A gate copy drives its tree's root buffer, and where that load is large or the builder put
# the root buffer away from the gate, an ICGx1 gave up to 79 ps of slew at TT (cts 27). The
# gate is moved beside a lone root buffer that stands farther off than the reach, and sized up
# until its output slew at SS is within the limit, which stands for 45 ps at TT.
set ::gate_reach_um 12.0
set ::gate_slew_limit_ps 60.0
set ::gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

proc ::output_slew {pin} {
    return [expr {[get_property $pin slew_max] * 1.0}]
}

proc ::drive_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match BUF* [[$root getMaster] getName]]} continue
        lassign [::inst_center $gate] gate_x gate_y
        lassign [::inst_center $root] root_x root_y
        if {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu) <= $::gate_reach_um} continue
        set box [$root getBBox]
        $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
        incr moved
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sized 0
    for {set round 0} {$round < [llength $::gate_sizes] - 1} {incr round} {
        set changed 0
        foreach gate [$block getInsts] {
            set master [[$gate getMaster] getName]
            set size [lsearch -exact $::gate_sizes $master]
            if {$size < 0 || $size == [llength $::gate_sizes] - 1} continue
            if {[[$gate findITerm GCLK] getNet] eq "NULL"} continue
            if {[::output_slew [get_pins "[$gate getName]/GCLK"]] <= $::gate_slew_limit_ps} continue
            $gate swapMaster [[ord::get_db] findMaster [lindex $::gate_sizes $size+1]]
            incr changed
        }
        if {!$changed} break
        incr sized $changed
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    set worst 0.0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
        set worst [expr {max($worst, [::output_slew [get_pins "[$gate getName]/GCLK"]])}]
    }
    utl::info FLW 940 [format "gate drive: %d gates moved beside their root buffer, %d size steps, worst gate output slew %.1f ps at SS" \
        $moved $sized $worst]
}

# branch balance
# The builder balances the gated trees by its own estimate, in steps of one BUFx16f delay buffer
# at the levels of its tree of gates, and on cts 33 the branch means still spread over 124 ps at
# SS while the registers within a branch mostly lay within 5 ps of each other. Each branch (the
# registers of one gate copy, or the ungated registers of one top buffer) is therefore measured
# and moved to its clock's mean, in either direction, over a few rounds. The pin moved is the
# lowest one above which the branch's path is a single chain: a gate's clock input, or the
# input of the top buffer of an ungated branch. A late branch takes that pin up its chain, past
# as many of the builder's delay buffers as it is late, and buffers that then drive nothing are
# removed. A branch that is still early gets BUFx4s beside the pin.
set ::branch_tolerance_ps 4.0
set ::branch_rounds 5
set ::branch_reach_um 40.0
set ::branch_near_um 10.0
set ::branch_pad_master BUFx4_ASAP7_75t_L

# the cell whose input starts a register's branch, and that input
proc ::branch_head {register} {
    set net [[$register findITerm CLK] getNet]
    set below ""
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst findITerm CLK] }
        if {![string match BUF* $master]} { return $below }
        set below [$inst findITerm A]
        set net [[$inst findITerm A] getNet]
    }
    return $below
}

# the clock mux above a branch
proc ::branch_mux {head} {
    set net [$head getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match AO22* $master]} { return [$inst getName] }
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {[$inst findITerm $pin] eq "NULL"} break
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

proc ::input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# whether a buffer reaches a clock gate through buffers
proc ::reaches_gate {inst} {
    set name [$inst getName]
    if {[dict exists $::gate_reach $name]} { return [dict get $::gate_reach $name] }
    set result 0
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        dict set ::gate_reach $name 0
        return 0
    }
    foreach load [::input_loads $output] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master] || ([string match BUF* $master] && [::reaches_gate $cell])} {
            set result 1
            break
        }
    }
    dict set ::gate_reach $name $result
    return $result
}

# The pin that moves a branch: a gate's clock input, or for ungated registers, whose top buffer
# below the mux also drives the gates, the input of the highest buffer that reaches no gate,
# taken down the chain below it to the last buffer that drives the next alone.
proc ::branch_pin {head register} {
    if {[string match ICG* [[[$head getInst] getMaster] getName]]} { return $head }
    set pin ""
    set net [[$register findITerm CLK] getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [::reaches_gate $inst]} break
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    if {$pin eq ""} { return "" }
    while {1} {
        set loads [::input_loads [[[$pin getInst] findITerm Y] getNet]]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set pin [lindex $loads 0]
    }
    return $pin
}

# nets above a pin through buffers, nearest first, as {net arrival distance} with the driver's
# output arrival, those whose driver stands farther than the reach left out
proc ::branch_sources {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [::inst_center [$pin getInst]] x y
    set sources {}
    set net [$pin getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lassign [::inst_center [$driver getInst]] driver_x driver_y
        set arrival [::clock_pin_arrival [::iterm_pin $driver]]
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {($hops == 0 || $distance <= $::branch_reach_um) && $arrival ne ""} {
            lappend sources [list $net $arrival $distance]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $sources
}

# the balance buffers right above a pin, top first
proc ::branch_pads {pin} {
    set pads {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match *_balance_* [$inst getName]] || [llength [::input_loads $net]] != 1} break
        set pads [linsert $pads 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $pads
}

# buffers left without a load by a move are removed, up the chain
proc ::remove_idle_buffers {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [::input_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

proc ::branch_chain {pin source count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::branch_pad_master]
    set inst [$pin getInst]
    set box [$inst getBBox]
    set input $source
    $pin disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "[string map {. _} [$inst getName]]_balance_[incr ::branch_pad_index]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {[$box xMin] - ($index + 1) * [$master getWidth]}] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block "${name}_net"]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
        lappend ::branch_new_pads $buffer
    }
    $pin connect $input
}

# mean register arrival of each branch at SS, with its pin and clock mux
proc ::measure_branches {} {
    set block [ord::get_db_block]
    set ::gate_reach {}
    sta::worst_slack_cmd max
    set branches {}
    foreach register [$block getInsts] {
        if {![string match SDF* [[$register getMaster] getName]]} continue
        set head [::branch_head $register]
        if {$head eq ""} continue
        set arrival [::clock_pin_arrival [::iterm_pin [$register findITerm CLK]]]
        if {$arrival eq ""} continue
        set key "[[$head getInst] getName]/[[$head getMTerm] getName]"
        if {![dict exists $branches $key]} {
            set clock [::branch_mux $head]
            set pin [::branch_pin $head $register]
            if {$clock eq "" || $pin eq ""} continue
            dict set branches $key [dict create head $pin clock $clock sum 0.0 count 0]
        }
        dict with branches $key {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return $branches
}

# clock buffers whose output drives no net
# On cts 40 (netlist of a9f60fc) a buffer on a clock net had no net on its output when the
# branches were first measured, and the walk down the tree stopped there ("invalid command name
# NULL" in reaches_gate, from branch_pin). Where it came from has not been traced. Such a buffer
# loads its clock net and clocks nothing, so it is removed before the branches are measured, and
# reaches_gate takes a buffer without an output net as reaching no gate.
proc ::remove_dangling_clock_buffers {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
        lappend names "[$inst getName] (on [$input getName])"
        odb::dbInst_destroy $inst
    }
    utl::info FLW 945 "[llength $names] clock buffers without an output net removed: $names"
}

proc ::balance_branches {} {
    set block [ord::get_db_block]
    ::remove_dangling_clock_buffers
    set ::branch_pad_index 0
    # a first guess of one BUFx4's delay at SS, measured on the branches that have them later
    set step 22.0
    set targets {}
    set moved_up 0
    set removed 0
    for {set round 0} {$round < $::branch_rounds} {incr round} {
        set branches [::measure_branches]
        if {$round == 0} {
            set sums {}
            dict for {key branch} $branches {
                dict with branch {
                    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $sum}]
                    dict incr targets $clock $count
                }
            }
            dict for {clock count} $targets { dict set targets $clock [expr {[dict get $sums $clock] / $count}] }
        }
        set worst 0.0
        set changed 0
        set measured {}
        dict for {key branch} $branches {
            set pin [dict get $branch head]
            set mean [expr {[dict get $branch sum] / [dict get $branch count]}]
            set need [expr {[dict get $targets [dict get $branch clock]] - $mean}]
            set worst [expr {max($worst, abs($need))}]
            if {abs($need) <= $::branch_tolerance_ps} continue
            set now [::clock_pin_arrival [::iterm_pin $pin]]
            if {$now eq ""} continue
            set wanted [expr {$now + $need}]

            set pads [::branch_pads $pin]

            # pads off, then the source and the pad count from the driver arrivals above
            set direct $now
            set pad_step $step
            if {[llength $pads]} {
                set direct [::clock_pin_arrival [::iterm_pin [[lindex $pads 0] findITerm A]]]
                set pad_step [expr {($now - $direct) / [llength $pads]}]
                lappend measured $pad_step
                set source [[[lindex $pads 0] findITerm A] getNet]
                set bottom [$pin getNet]
                $pin disconnect
                $pin connect $source
                incr removed [::remove_idle_buffers $bottom]
            }
            set sources [::branch_sources $pin]
            if {![llength $sources]} continue
            set offset [expr {$direct - [lindex $sources 0 1]}]
            set choice ""
            foreach source $sources {
                lassign $source net arrival distance
                set least [expr {$distance > $::branch_near_um}]
                set count [expr {max($least, int(round(($wanted - $arrival - $offset) / $pad_step)))}]
                if {$choice eq "" || $arrival + $offset + $least * $pad_step <= $wanted + $pad_step / 2} {
                    set choice [list $net $count $least]
                }
                if {$arrival + $offset + $least * $pad_step <= $wanted + $pad_step / 2} break
            }
            lassign $choice net count least
            set old [$pin getNet]
            if {$count} {
                set ::branch_new_pads {}
                ::branch_chain $pin $net $count
                # A pin far from its new driver gets its first buffer beside that driver, which
                # also clocks other branches and then sees one input and no long wire.
                if {$least} {
                    set box [[[$net getFirstOutput] getInst] getBBox]
                    [lindex $::branch_new_pads 0] setLocation [$box xMax] [$box yMin]
                }
            } elseif {$net ne $old} {
                $pin disconnect
                $pin connect $net
            }
            if {$net ne $old} {
                incr removed [::remove_idle_buffers $old]
                incr moved_up
            }
            incr changed
        }
        if {[llength $measured]} { set step [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}] }
        estimate_parasitics -placement
        utl::info FLW 943 [format "branch balance round %d: %d branches, worst %.1f ps from the mean, %d changed" \
            $round [dict size $branches] $worst $changed]
    }
    set pads 0
    foreach inst [$block getInsts] {
        if {[string match *_balance_* [$inst getName]]} { incr pads }
    }
    set branches [::measure_branches]
    set worst 0.0
    dict for {key branch} $branches {
        set mean [expr {[dict get $branch sum] / [dict get $branch count]}]
        set worst [expr {max($worst, abs([dict get $targets [dict get $branch clock]] - $mean))}]
    }
    utl::info FLW 941 [format "branch balance: %d branches within %.1f ps of their clock's mean at SS, %d balance buffers, %d pins taken up the tree, %d delay buffers removed" \
        [dict size $branches] $worst $pads $moved_up $removed]
}

# tree net drive
# The builder clusters a clock's registers only from 200 on, so a gated tree of fewer is one
# H-tree whose inner levels are unbuffered wire. Its root buffer then drives sixteen BUFx16f
# over 40 by 40 um, and the farthest saw 154 ps at TT on cts 29. Leaves of a gate copy whose
# few registers lie far apart, or far from the builder's leaf buffer, saw up to 116 ps.
# A tree net whose slowest load sees more than the limit at SS is mended. Where its loads lie
# within the span of each other but beyond the reach of their driver, the driver is moved to
# them, so that the long wire passes to its input net, or where that net is not a buffer's,
# they get one buffer at their centroid. Other loads are cut into quarters across
# the longer side, at the widest gap where one is wider than the span, and each quarter of
# more than one load gets a buffer at its centroid. A lone load beyond the reach gets a buffer
# half way. The nets are checked again in the next round. The limit at SS stands for 50 ps at
# TT, since these nets are bound by their wire.
set ::tree_slew_limit_ps 55.0
set ::tree_split_buffer BUFx12_ASAP7_75t_L
set ::tree_split_span_um 20.0
set ::tree_split_reach_um 40.0
set ::tree_split_rounds 3

# the nets of the clock trees below the clock muxes, through buffers and gates (the trunks and
# the scan clock's repeaters lie ahead of the muxes)
proc ::clock_tree_net_list {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk_core clk_cfg scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [list [$bterm getNet] 0] }
    }
    set seen {}
    set nets {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net below
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$below} { lappend nets $net }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input [[$iterm getMTerm] getName]
            set mux [expr {[string match AO22* $master] && $input in {A1 B1}}]
            if {!([regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $input eq "CLK") || $mux)} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$below || $mux}]]
                }
            }
        }
    }
    return $nets
}

# loads as {iterm x y}: their bounding box in um, and their centroid
proc ::load_extent {loads} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
        [expr {int([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]]
}

proc ::load_halves {loads} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [::load_extent $loads] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set gap_cut $index
        }
    }
    if {$widest > $::tree_split_span_um * $dbu} { set cut $gap_cut }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc ::split_tree_net {net round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::tree_split_buffer]
    set core [$block getCoreArea]
    set driver [[$net getFirstOutput] getInst]
    lassign [::inst_center $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [list $iterm {*}[::inst_center [$iterm getInst]]]
    }
    lassign [::load_extent $loads] width height x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set compact [expr {[llength $loads] > 1 && max($width, $height) <= $::tree_split_span_um && $distance > $::tree_split_reach_um}]
    set feeder [[[$driver findITerm A] getNet] getFirstOutput]
    if {$compact && $feeder ne "NULL" && [string match BUF* [[[$feeder getInst] getMaster] getName]]} {
        $driver setLocation [expr {max([$core xMin], min($x - [[$driver getMaster] getWidth] / 2, [$core xMax] - [[$driver getMaster] getWidth]))}] \
            [expr {max([$core yMin], min($y - [[$driver getMaster] getHeight] / 2, [$core yMax] - [[$driver getMaster] getHeight]))}]
        return 0
    }
    if {[llength $loads] == 1 || $compact} {
        set groups [list $loads]
    } else {
        set groups {}
        foreach half [::load_halves $loads] {
            if {[llength $half] > 1} {
                lappend groups {*}[::load_halves $half]
            } else {
                lappend groups $half
            }
        }
    }
    set added 0
    foreach group $groups {
        lassign [::load_extent $group] width height x y
        if {[llength $group] == 1} {
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $::tree_split_reach_um} continue
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set name "[string map {. _} [$driver getName]]_split_${round}_$added"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}] \
            [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr added
    }
    return $added
}

proc ::register_clock_slew {} {
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set worst [expr {max($worst, [::output_slew $pin])}]
    }
    return $worst
}

proc ::drive_tree_nets {} {
    sta::worst_slack_cmd max
    set before [::register_clock_slew]

    set added 0
    set mended 0
    for {set round 0} {$round < $::tree_split_rounds} {incr round} {
        set slow {}
        foreach net [::clock_tree_net_list] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                if {[::output_slew [::iterm_pin $iterm]] > $::tree_slew_limit_ps} {
                    lappend slow $net
                    break
                }
            }
        }
        if {![llength $slow]} break
        foreach net $slow {
            set count [::split_tree_net $net $round]
            incr added $count
            incr mended
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    utl::info FLW 942 [format "tree drive: %d nets split or their driver moved, %d buffers added, worst register and macro clock pin slew at SS %.1f ps before, %.1f ps after" \
        $mended $added $before [::register_clock_slew]]
}
