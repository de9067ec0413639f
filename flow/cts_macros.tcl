# sram clock pins off the tree
# The macro LEFs mark their clock pins as signals, so the pins are found by the clocks that reach
# them. The tree builder puts macro clock pins on a tree of their own, balanced apart from the
# registers, so the SRAMs are taken off their clock nets here and hung on the register tree
# once it is built (cts_timing.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![sta::is_clock [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {![llength $::sram_clock_pins]} {
    utl::error FLW 981 "no macro clock pin found to take off the tree"
}
utl::info FLW 982 "[llength $::sram_clock_pins] macro clock pins taken off their nets until the tree is built"

# clock wires
# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5
