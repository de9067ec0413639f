source [file join [file dirname [info script]] rows.tcl]

namespace eval ::pins {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable tech [[ord::get_db] getTech]

    # Ports in the order given, each bus from bit 0 upwards.
    proc ordered {patterns} {
        variable block
        set ports {}
        foreach pattern $patterns {
            set matched {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {[string match $pattern $name]} {
                    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
                    lappend matched [list $bit $name]
                }
            }
            if {![llength $matched]} { utl::error FLW 911 "no port matches $pattern" }
            foreach entry [lsort -integer -index 0 $matched] { lappend ports [lindex $entry 1] }
        }
        return $ports
    }

    # Spreads the ports evenly over the spans of one edge, alternating between two layers, each pin
    # on the nearest track of its layer.
    proc spread {edge ports layers spans} {
        variable block
        variable dbu
        variable tech
        set die [$block getDieArea]
        set length 0
        foreach span $spans { incr length [expr {[lindex $span 1] - [lindex $span 0]}] }
        set step [expr {double($length) / [llength $ports]}]
        set index 0
        foreach name $ports {
            set layer [$tech findLayer [lindex $layers [expr {$index % 2}]]]
            set along [expr {($index + 0.5) * $step}]
            foreach span $spans {
                set span_length [expr {[lindex $span 1] - [lindex $span 0]}]
                if {$along < $span_length} break
                set along [expr {$along - $span_length}]
            }
            set position [expr {round([lindex $span 0] + $along)}]

            set grid [$block findTrackGrid $layer]
            set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
            set origin [lindex $tracks 0]
            set pitch [expr {[lindex $tracks 1] - $origin}]
            set position [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]

            set width [expr {[$layer getWidth] / double($dbu)}]
            set depth [expr {max(0.2, [$layer getArea] / $width)}]
            switch $edge {
                west {
                    set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] [expr {$position / double($dbu)}]]
                    set size [list $depth $width]
                }
                east {
                    set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] [expr {$position / double($dbu)}]]
                    set size [list $depth $width]
                }
                south {
                    set location [list [expr {$position / double($dbu)}] [expr {[$die yMin] / double($dbu) + $depth / 2}]]
                    set size [list $width $depth]
                }
            }
            place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
                -force_to_die_boundary
            incr index
        }
    }
}

set core [$::rows::block getCoreArea]
set dbu $::rows::dbu
set margin [expr {round(1.0 * $dbu)}]
set side_span [list [list [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]]

# west: element stream and fetch descriptors
::pins::spread west [::pins::ordered {desc_ready desc_valid desc_data* s_axis_tready s_axis_tvalid s_axis_tlast
    s_axis_tdata*}] {M4 M6} $side_span

# east: write port
::pins::spread east [::pins::ordered {wr_ready wr_valid wr_mask* wr_addr* wr_data*}] {M4 M6} $side_span

# south: control, clocks, resets and scan
# They share the west gap of the south macro row and the mouth of the stack channel, where the
# control registers sit.
set gap_span [list [expr {[$core xMin] + $margin}] [expr {$::rows::row_lx - $margin}]]
set stack_channel_lx [expr {[::rows::column_x 0] + $::rows::macro_width + $margin}]
set channel_span [list $stack_channel_lx [expr {[::rows::column_x 1] - $margin}]]
::pins::spread south [::pins::ordered {s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb*
    s_axil_wvalid s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_bready s_axil_araddr* s_axil_arvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready irq rst_cfg_n clk_cfg clk_core
    rst_core_n scan_clk scan_mode scan_en scan_in* scan_out*}] {M5 M7} [list $gap_span $channel_span]

# every port has a place
foreach bterm [$::rows::block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 912 "port [$bterm getName] has no place on an edge"
    }
}
