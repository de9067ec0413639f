foreach name {CHECK_DB CHECK_SYNTH_DB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_utilization: FAIL, $name does not name a database"
        exit 1
    }
}

proc um2 {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells, taps and macros of a block, in um2. Fill and decap cells are left out.
proc areas {block} {
    set totals {cells 0.0 taps 0.0 macros 0.0 macro_count 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch -- [$master getType] {
            BLOCK {
                dict set totals macros [expr {[dict get $totals macros] + [um2 $master]}]
                dict incr totals macro_count
            }
            CORE_WELLTAP { dict set totals taps [expr {[dict get $totals taps] + [um2 $master]}] }
            CORE_SPACER - ENDCAP - ENDCAP_PRE - ENDCAP_POST {}
            default { dict set totals cells [expr {[dict get $totals cells] + [um2 $master]}] }
        }
    }
    return $totals
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set stage [areas $block]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_DB)
set synth [areas [[$synth_db getChip] getBlock]]

set failures {}
if {$core_area <= 0} { lappend failures "the database has no core area" }
if {[dict get $stage macro_count] != 24 || [dict get $synth macro_count] != 24} {
    lappend failures "[dict get $stage macro_count] macros placed and [dict get $synth macro_count] synthesised, 24 expected"
}

# The outline is sized so that the synthesised cells and the macros fill 56% of the core.
set target 56.0
set floorplan [expr {100.0 * ([dict get $synth cells] + [dict get $synth macros]) / $core_area}]
set current [expr {100.0 * ([dict get $stage cells] + [dict get $stage macros]) / $core_area}]
set with_taps [expr {100.0 * ([dict get $stage cells] + [dict get $stage taps] + [dict get $stage macros]) / $core_area}]
if {abs($floorplan - $target) > 1.0} {
    lappend failures [format "floorplan utilization %.1f%%, %.0f%% planned" $floorplan $target]
}

puts [format "check_utilization: core %.1f um2, macros %.1f um2" $core_area [dict get $stage macros]]
puts [format "check_utilization: floorplan %.1f%% (synthesised cells %.1f um2), planned %.0f%%" \
    $floorplan [dict get $synth cells] $target]
puts [format "check_utilization: this stage %.1f%% (cells %.1f um2), %.1f%% with %.1f um2 of taps, %+.1f points since the floorplan" \
    $current [dict get $stage cells] $with_taps [dict get $stage taps] [expr {$current - $floorplan}]]

if {[llength $failures]} {
    foreach failure $failures { puts "check_utilization: FAIL, $failure" }
    exit 1
}
puts "check_utilization: PASS"
