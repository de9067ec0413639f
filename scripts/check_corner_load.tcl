foreach name {CHECK_DB CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$check: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set mode [file rootname [lindex [split [file tail $::env(CHECK_SDC)] _] end]]
set tag "$check: $corner $mode:"
set libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
    puts "$tag FAIL, corner $corner is neither slow nor fast"
    exit 1
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
    if {![file isfile $file]} {
        puts "$tag FAIL, $file missing"
        exit 1
    }
}

# design and one corner
# One corner is loaded a session. The SRAM macros have a typical view only, used at both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(CHECK_DB)
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
