if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "check_vt_mix: FAIL, CHECK_DB does not name a database"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells by flavour
# Fill, decap and tap cells carry no logic and are not counted.
set count {L 0 R 0 SL 0}
set area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict set unknown $name 1
        continue
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
set total_area [expr {[dict get $area L] + [dict get $area R] + [dict get $area SL]}]
if {$total == 0} {
    puts "check_vt_mix: FAIL, no standard cells"
    exit 1
}
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "check_vt_mix: %-4s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" $label [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}] [dict get $area $flavour] \
        [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}

set share [expr {100.0 * [dict get $count SL] / $total}]
set failures {}
if {[dict size $unknown]} { lappend failures "cells of no known flavour: [dict keys $unknown]" }
if {$share > 35.0} { lappend failures [format "SLVT is %.1f%% of %d cells, at most 35%%" $share $total] }
if {[llength $failures]} {
    foreach failure $failures { puts "check_vt_mix: FAIL, $failure" }
    exit 1
}
puts [format "check_vt_mix: PASS, SLVT %.1f%% of %d cells, at most 35%%" $share $total]
