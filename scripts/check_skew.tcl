set check check_skew
source [file join [file dirname [info script]] check_corner_load.tcl]

# flops and their gated branches
# A tree is built once the flops hang on buffers or inverters rather than on the clock gates
# and muxes. A flop's branch is the clock gate (or gate copy) found first above it through
# buffers and inverters. A flop that meets a mux or a port first is ungated.
set block [ord::get_db_block]
set flops 0
set buffered 0
set gate_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} { incr buffered }
    for {set hops 0} {$hops < 64 && $driver ne "NULL"} {incr hops} {
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match ICG* $master]} {
            dict set gate_of [$inst getName] [$above getName]
            break
        }
        if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} break
        set net [[$above findITerm A] getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
    }
}
if {$flops == 0} {
    puts "$tag FAIL, no scan flops in the database"
    exit 1
}
set tree_built [expr {$buffered * 2 > $flops}]
set ::clock_tree_built $tree_built
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave
# every gated flop without a shift-mode arrival. The gate's delay does not depend on SE, so
# scan_en is left free for this measurement.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# enable launchers
# The tree hangs the registers that launch clock-gate enables ahead of their leaves on purpose,
# so they are left out of the clock's skew and out of their branches. Copies of a gate share
# its enable net, which is traced once.
set launchers {}
set traced {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL" || [dict exists $traced [$enable getName]]} continue
    dict set traced [$enable getName] 1
    foreach start [get_fanin -to [get_pins "[$gate getName]/ENA"] -startpoints_only -flat] {
        if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
        set register [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$register getMaster] getName]]} {
            dict set launchers [$register getName] 1
        }
    }
}

# late clock arrivals at the flops and macros
# Only paths tagged as clock paths count, so that data reaching a gate's enable is left out.
# Every flop is rising-edge, and skew is the spread of the late rise arrivals.
report_worst_slack -max
set flop_arrivals {}
set macro_arrivals {}
set reached {}
set inst_of {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    dict set inst_of $name [[sta::sta_to_db_inst $cell] getName]
    set macro [regexp {^fake} [get_property $cell ref_name]]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set value [expr {[$path arrival] * 1e12}]
        if {$macro} {
            dict set macro_arrivals $clock $name $value
            continue
        }
        dict set reached $name 1
        if {![dict exists $flop_arrivals $clock $name] || $value > [dict get $flop_arrivals $clock $name]} {
            dict set flop_arrivals $clock $name $value
        }
    }
    $paths finish
}

# spread of a dict of pin arrivals: skew, earliest, latest, their pins and the count
proc spread {arrivals} {
    lassign [dict keys $arrivals] low_pin
    set high_pin $low_pin
    set low [dict get $arrivals $low_pin]
    set high $low
    dict for {pin value} $arrivals {
        if {$value < $low} { set low $value; set low_pin $pin }
        if {$value > $high} { set high $value; set high_pin $pin }
    }
    return [list [expr {$high - $low}] $low $high $low_pin $high_pin [dict size $arrivals]]
}

# skew per clock and per gated branch
set limits [dict create slow {branch 20.0 clock 40.0} fast {branch 10.0 clock 25.0}]
set branch_limit [dict get $limits $corner branch]
set clock_limit [dict get $limits $corner clock]
puts "$tag parasitics $parasitics, [expr {$tree_built ? "propagated clocks" : "ideal clocks because no tree is built yet, so the arrivals below run through unbuffered nets"}]"
puts [format "%s targets at this corner: %.0f ps within a clock without its enable launchers, %.0f ps within a gated branch" \
    $tag $clock_limit $branch_limit]
set failures {}
if {!$tree_built} {
    lappend failures "no clock tree is built, so skew cannot be judged"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $flop_arrivals $name]} {
        lappend failures "no flop clock arrival for $name"
        continue
    }
    set counted {}
    set left_out {}
    set branches {}
    set ungated 0
    dict for {pin value} [dict get $flop_arrivals $name] {
        set inst [dict get $inst_of $pin]
        if {[dict exists $launchers $inst]} {
            dict set left_out $pin $value
            continue
        }
        dict set counted $pin $value
        if {[dict exists $gate_of $inst]} {
            dict set branches [dict get $gate_of $inst] $pin $value
        } else {
            incr ungated
        }
    }
    if {![dict size $counted]} {
        lappend failures "$name reaches no flop other than enable launchers"
        continue
    }

    lassign [spread $counted] skew low high low_pin high_pin count
    puts [format "%s %s skew %.1f ps over %d flops (late arrivals %.1f to %.1f ps), latest at %s, earliest at %s" \
        $tag $name $skew $count $low $high $high_pin $low_pin]
    if {$skew > $clock_limit} {
        lappend failures [format "%s skew %.1f ps against the specification's %.0f ps at %s, latest at %s, earliest at %s" \
            $name $skew $clock_limit $corner $high_pin $low_pin]
    }
    if {[dict size $left_out]} {
        lassign [spread $left_out] skew low high low_pin high_pin count
        puts [format "%s %s enable launchers left out: %d flops, late arrivals %.1f to %.1f ps" $tag $name $count $low $high]
    }

    set ranked {}
    foreach gate [dict keys $branches] {
        lappend ranked [list $gate {*}[spread [dict get $branches $gate]]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set over 0
    foreach branch $ranked {
        if {[lindex $branch 1] > $branch_limit} { incr over }
    }
    puts [format "%s %s gated branches: %d, %d over %.0f ps; %d flops ungated" \
        $tag $name [llength $ranked] $over $branch_limit $ungated]
    foreach branch [lrange $ranked 0 4] {
        lassign $branch gate skew low high low_pin high_pin count
        puts [format "%s %s branch %s skew %.1f ps over %d flops (late arrivals %.1f to %.1f ps), latest at %s, earliest at %s" \
            $tag $name $gate $skew $count $low $high $high_pin $low_pin]
    }
    if {$over} {
        lassign [lindex $ranked 0] gate skew low high low_pin high_pin count
        lappend failures [format "%s branch %s skew %.1f ps against the specification's %.0f ps at %s, latest at %s, earliest at %s (%d of %d branches over)" \
            $name $gate $skew $branch_limit $corner $high_pin $low_pin $over [llength $ranked]]
    }

    if {[dict exists $macro_arrivals $name]} {
        lassign [spread [dict get $macro_arrivals $name]] skew low high low_pin high_pin count
        puts [format "%s %s macro clock pins: %d, late arrivals %.1f to %.1f ps" $tag $name $count $low $high]
    }
}
if {[dict size $reached] != $flops} {
    lappend failures "[expr {$flops - [dict size $reached]}] of $flops flops have no clock arrival"
}
if {[llength $failures]} {
    foreach failure $failures { puts "$tag FAIL, $failure" }
    exit 1
}
puts "$tag PASS, skew within the targets"
