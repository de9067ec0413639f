set check check_skew
source [file join [file dirname [info script]] check_corner_load.tcl]

# A tree is built once the flops hang on buffers or inverters rather than on the clock gates
# and muxes. The SDC then propagates the clocks.
set flops 0
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} { incr buffered }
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

# clock arrivals at the flops and macros
# Only paths tagged as clock paths count, so that data reaching a gate's enable is left out.
# Every flop is rising-edge, so the rise arrival is taken, late and early.
report_worst_slack -max
set arrivals {}
set reached {}
foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "flops"}]
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
            set key [list $clock $kind $side]
            if {$kind eq "flops"} { dict set reached [get_full_name $pin] 1 }
            set value [expr {[$path arrival] * 1e12}]
            if {![dict exists $arrivals $key]} {
                dict set arrivals $key [list $value $value [get_full_name $pin] [get_full_name $pin] 1]
                continue
            }
            lassign [dict get $arrivals $key] low high low_pin high_pin count
            if {$value < $low} { set low $value; set low_pin [get_full_name $pin] }
            if {$value > $high} { set high $value; set high_pin [get_full_name $pin] }
            dict set arrivals $key [list $low $high $low_pin $high_pin [incr count]]
        }
        $paths finish
    }
}

puts "$tag parasitics $parasitics, [expr {$tree_built ? "propagated clocks" : "ideal clocks because no tree is built yet, so the arrivals below run through unbuffered nets"}]"
puts "$tag no skew limit is given in the specification, so the figures are reported and not judged"
set failures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals [list $name flops max]] || ![dict exists $arrivals [list $name flops min]]} {
        lappend failures "no flop clock arrival for $name"
        continue
    }
    lassign [dict get $arrivals [list $name flops max]] low high low_pin high_pin count
    set early [lindex [dict get $arrivals [list $name flops min]] 0]
    puts [format "%s %s skew %.1f ps over %d flops (late arrivals %.1f to %.1f ps, earliest early %.1f ps), latest at %s, earliest at %s" \
        $tag $name [expr {$high - $low}] $count $low $high $early $high_pin $low_pin]
    if {[dict exists $arrivals [list $name macros max]]} {
        lassign [dict get $arrivals [list $name macros max]] low high low_pin high_pin count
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
puts "$tag PASS, skew reported"
