set check check_clock_slew
source [file join [file dirname [info script]] check_corner_load.tcl]

# The SDC's clock-path slew limits are noted as it is read.
set clock_path_limits {}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} { lappend ::clock_path_limits $word }
        }
    }
    uplevel 1 [list set_max_transition_as_read {*}$args]
}
read_sdc $::env(CHECK_SDC)
rename set_max_transition {}
rename set_max_transition_as_read set_max_transition

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# clock tree
# Walked from the clock ports: through buffers and inverters, the clock inputs of the clock
# muxes (A1, B1) and the clock gates (CLK), down to the clock pins of flops and macros.
set block [ord::get_db_block]
set tree_pins {}
set sinks 0
set buffers 0
set strays {}
set queue {}
foreach port {clk_core clk_cfg scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "$tag FAIL, no net on port $port"
        exit 1
    }
    lappend queue [get_nets [[$bterm getNet] getName]]
}
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            lappend tree_pins $pin
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set input [get_property $pin lib_pin_name]
        set onward 0
        if {[regexp {^(SDF|DFF|DHL|DLL|fakeram|fakeregfile)} $cell]} {
            if {[regexp -nocase {^(CLK|clk|rclk|wclk)$} $input]} {
                incr sinks
            } else {
                dict set strays "$cell/$input" 1
            }
        } elseif {[regexp {^ICG} $cell]} {
            set onward [expr {$input eq "CLK"}]
        } elseif {[regexp {^AO22} $cell]} {
            set onward [expr {$input in {A1 B1}}]
        } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $cell]} {
            set onward 1
            incr buffers
        } else {
            dict set strays "$cell/$input" 1
        }
        lappend tree_pins $pin
        if {$onward} {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} { lappend queue $next }
            }
        }
    }
}
if {$sinks == 0} {
    puts "$tag FAIL, no register clock pin found behind the clock ports"
    exit 1
}
if {[dict size $strays]} {
    puts "$tag clock reaches other pins: [dict keys $strays]"
}

# limits
# Every max_transition in the cell libraries is read, in ps, and the smallest applies to the
# cells. The macros' library states its own, in its own time unit.
proc liberty_limit {files} {
    set limit ""
    foreach file $files {
        set stream [open $file rb]
        set text [read $stream]
        close $stream
        if {[string match *.gz $file]} { set text [zlib gunzip $text] }
        set scale 1.0
        if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} { set scale 1000.0 }
        foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
            set value [expr {$value * $scale}]
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
    }
    if {$limit eq ""} {
        puts "$::tag FAIL, no max_transition in $files"
        exit 1
    }
    return $limit
}
set cell_limit [liberty_limit $::env([dict get $libraries $corner])]
set macro_limit [liberty_limit $::env(ADDITIONAL_LIBS)]
if {[llength $clock_path_limits]} {
    set sdc_limit [tcl::mathfunc::min {*}$clock_path_limits]
    puts [format "%s the SDC limits clock-path slew to %.0f ps" $tag $sdc_limit]
} else {
    set sdc_limit ""
    puts [format "%s the SDC sets no clock-path slew limit, so Liberty's apply: %.0f ps at cells, %.0f ps at macros" \
        $tag $cell_limit $macro_limit]
}

# slews
set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        puts "$tag FAIL, no slew at [get_full_name $pin]"
        exit 1
    }
    set macro [regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]
    set limit [expr {$macro ? $macro_limit : $cell_limit}]
    if {$sdc_limit ne ""} { set limit [expr {min($limit, $sdc_limit)}] }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [format "%s %.1f ps over %.0f" [get_full_name $pin] $slew $limit] }
}

# A tree is built once most flops hang on buffers or inverters rather than on the clock gates.
set flops 0
set buffered 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} { incr buffered }
}
set propagated [expr {$buffered * 2 > $flops}]
puts [format "%s %d tree pins, %d register and macro clock pins, %d buffers and inverters, %d of %d flops behind them, parasitics %s" \
    $tag [llength $tree_pins] $sinks $buffers $buffered $flops $parasitics]
puts [format "%s worst slew %.1f ps at %s, %d pins over their limit" $tag $worst $worst_pin [llength $over]]
if {!$propagated} {
    puts "$tag PASS, clocks are ideal because no tree is built: the slews above are those of unbuffered nets and are not judged"
    exit 0
}
if {[llength $over]} {
    foreach line [lrange $over 0 19] { puts "$tag   $line" }
    puts "$tag FAIL, [llength $over] pins over their limit"
    exit 1
}
puts "$tag PASS"
