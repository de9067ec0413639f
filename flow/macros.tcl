source [file join [file dirname [info script]] rows.tcl]

# roles by instance name
# The lane number follows "lane" in the path. A staging macro's slot and a stack macro's
# bank are the last number in its path.
set roles {}
foreach inst [$::rows::block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} [regsub -all {fake\w+} $name ""]]
    if {$master eq "fakeregfile_128x64"} {
        if {![regexp -nocase {lane\D{0,3}(\d+)} $name -> lane]} { utl::error FLW 921 "no lane in $name" }
        set role [list counts $lane]
    } elseif {$master eq "fakeram_256x64" && [regexp -nocase {stack} $name]} {
        set role [list stack [lindex $numbers end]]
    } elseif {$master eq "fakeram_256x64"} {
        if {![regexp -nocase {lane\D{0,3}(\d+)} $name -> lane]} { utl::error FLW 922 "no lane in $name" }
        set role [list staging $lane [lindex $numbers end]]
    } else {
        continue
    }
    if {[dict exists $roles $role]} {
        utl::error FLW 923 "$name and [[dict get $roles $role] getName] both look like $role"
    }
    dict set roles $role $inst
    puts "macro role $role: $name"
}

proc ::rows::place {roles role x y orientation} {
    variable dbu
    if {![dict exists $roles $role]} { utl::error FLW 924 "no macro for $role" }
    set inst [dict get $roles $role]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $dbu $dbu $dbu $dbu
}

# rows of 256x64 macros
foreach {columns y} [list $::rows::north_columns $::rows::north_y $::rows::south_columns $::rows::south_y] {
    for {set column 0} {$column < 10} {incr column} {
        ::rows::place $roles [lindex $columns $column] [::rows::column_x $column] $y [::rows::column_orientation $column]
    }
}

# count macros
# Each lane's 128x64 macro sits against one of its staging macros, between the row and the middle
# band, with its pin edge in line with the mouth of that channel: the slot 0 and 1 channel for
# lanes 0 and 1 in the north row, the slot 2 and 3 channel for lanes 2 and 3 in the south row.
# With all four at the first channel, the north and south macros stood at the same x and left
# 32 um of the 99 um band between them, and global routing overflowed across them (Runs,
# grt 10); staggered, each takes a third of the band's height at its x.
foreach lane {0 1 2 3} {
    set column [expr {($lane < 2 ? 2 : 4) + 4 * ($lane % 2)}]
    set x [expr {[::rows::column_x $column] + $::rows::macro_width - $::rows::counts_width}]
    if {$lane < 2} {
        set y [expr {$::rows::north_y - $::rows::counts_height}]
    } else {
        set y [expr {$::rows::south_y + $::rows::macro_height}]
    }
    ::rows::place $roles [list counts $lane] $x $y MY
}

if {[dict size $roles] != 24} {
    utl::error FLW 925 "found [dict size $roles] macros, expected 24"
}
