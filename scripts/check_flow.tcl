set failures {}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Every object query in the committed SDC must find something. OpenSTA only warns on an empty
# match, so the queries are wrapped while the SDC is read.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set result [::checked_%1$s {*}$args]
        if {![llength $result]} { lappend ::empty_queries "%1$s $args" }
        return $result
    } $query]
}
foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} message]} { lappend failures "$sdc does not read: $message" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
foreach query $::empty_queries { lappend failures "SDC query matches nothing: $query" }

# unconstrained endpoints, clocks and loops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# gated register would look unclocked. The ports in CHECK_FREE are let go for this check only.
foreach port [expr {[info exists ::env(CHECK_FREE)] ? $::env(CHECK_FREE) : {}}] {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock [lindex [all_clocks] 0] 0 [get_ports $port]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]

# OpenSTA lists an endpoint that only a set_max_delay bounds (the first stage of a reset
# synchroniser) as unconstrained. Such an endpoint passes when a bounded path reaches it.
set kept {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^\S+$} $name] && [llength [get_pins -quiet $name]]} {
        set ends [find_timing_paths -to [get_pins $name] -path_delay max]
        if {[llength $ends] && [sta::time_sta_ui [[lindex $ends 0] slack]] < 1e6} continue
    }
    if {[regexp {There are \d+ unconstrained endpoints} $line]} continue
    if {$name ne ""} { lappend kept $line }
}
foreach line [lrange $kept 0 40] { lappend failures "check_setup: $line" }

# the flow's own messages
foreach log [glob -nocomplain $::env(FLOW_LOGS)/1_*.log $::env(FLOW_LOGS)/2_*.log $::env(FLOW_LOGS)/3_*.log] {
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\[ERROR|\[WARNING STA-\d+\].*not found|\[WARNING ORD-\d+\].*not found} $line]} {
            lappend failures "[file tail $log]: $line"
        }
    }
    close $channel
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} { lappend failures "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "no $net net"
        continue
    }
    # Cells are not on rows yet, so only the straps, the vias and the macros are traced.
    set markers $::env(REPORTS_DIR)/check_flow_$net.rpt
    file delete $markers
    if {[catch {check_power_grid -net $net -floorplanning -error_file $markers} message]} {
        lappend failures "$net grid: $message"
    } elseif {[file exists $markers] && [file size $markers]} {
        lappend failures "$net grid: unconnected shapes or pins, see $markers"
    }
}

if {[llength $failures]} {
    puts "check_flow: FAIL, [llength $failures] problems"
    foreach failure [lrange $failures 0 60] { puts "  $failure" }
    exit 1
}
puts "check_flow: pass ([llength $macros] macros, [llength [$block getInsts]] instances)"
