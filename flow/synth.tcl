# clock gates for registers that share an enable
# The stock script has no step between generic and flop mapping, so the gating runs from a
# wrapper around dfflibmap, defined once the preamble has imported the Yosys commands. Each set
# of eight or more flops on one enable gets an ICG and loses its feedback mux. The gates' test
# enables are tied low here and joined to scan_en when the chains are stitched.
#
# The spill address store is left out: its 176 rows of 31 bits each had a gate, the placer spreads
# every row along the bit columns of the refill read (120 to 270 um), and the tree builder then
# gave each of the 176 gated nets a tree of its own with double-width wires. Global routing of
# that netlist overflowed in the gcells where those trees start, up to 208 tracks used against a
# capacity of 15 (Runs, grt 8).
#
# Those flops keep their enable as a feedback mux.
#
# The write port register keeps its gate. Left ungated, wr_ready selected 324 feedback muxes and
# 1,348 endpoints missed by up to 274 ps at placement (Runs, place 13); its gate is instead placed
# at the port before global placement (port_gate.tcl).
set ::ungated_flops {
    c:u_beat_queue.spill_meta*
}
proc gated_dfflibmap {args} {
    foreach pattern $::ungated_flops {
        yosys log "flops kept off the clock gates, $pattern:"
        yosys select -count $pattern
        yosys select -assert-min 1 $pattern
        yosys dffunmap -ce-only $pattern
    }
    yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
    yosys dfflibmap {*}$args
}

rename source stock_source
proc source {args} {
    uplevel 1 [list stock_source {*}$args]
    if {[file tail [lindex $args end]] eq "synth_preamble.tcl"} {
        rename ::dfflibmap {}
        rename ::gated_dfflibmap ::dfflibmap
    }
}

stock_source $::env(SCRIPTS_DIR)/synth.tcl
