package require json

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize [lindex $argv 0]]
set names [lrange $argv 1 end]
source [file join $root formal mutants.tcl]

set design [json::json2dict [slurp [file join $root design.json]]]
set rtl_files [dict get $design files]
set top [dict get $design top]
set models [list [file join $root formal cells.sv] [file join $root models fakeram_256x64.sv] \
    [file join $root models fakeregfile_128x64.sv]]
set always_kept {clock_gate clock_mux reset_sync}

proc fail {message} {
    puts stderr "mutant-proofs: $message"
    exit 1
}

# one change of text that must be found exactly once
proc replace_once {path from to} {
    set text [slurp $path]
    set count 0
    set start 0
    while {[set found [string first $from $text $start]] >= 0} {
        incr count
        set start [expr {$found + [string length $from]}]
    }
    if {$count != 1} {
        fail "[file tail $path]: the text to change is found $count times, not once"
    }
    set handle [open $path w]
    puts -nonewline $handle [string map [list $from $to] $text]
    close $handle
}

# copy of the RTL with the change applied
# A signal proof keeps the changed assign beside the RTL's and asserts that both give one value.
# A check proof applies edits that add the mutant's logic beside the RTL's, with assertions
# where the RTL uses it.
proc mutate {directory entry} {
    global root rtl_files
    file mkdir [file join $directory rtl]
    foreach path $rtl_files {
        file copy -force [file join $root $path] [file join $directory rtl]
    }
    if {[dict exists $entry edits]} {
        foreach {file from to} [dict get $entry edits] {
            replace_once [file join $directory rtl $file] $from $to
        }
        return
    }
    set from [dict get $entry from]
    set to [dict get $entry to]
    if {[dict exists $entry method] && [dict get $entry method] eq "signal"} {
        if {![regexp {^assign (\w+) = .*;$} $from -> name] || ![regexp "^assign $name = .*;\$" $to]} {
            fail "[dict get $entry file]: a signal proof changes one assign statement"
        }
        set to "$from
  logic ${name}_mutant;
  [string map [list "assign $name =" "assign ${name}_mutant ="] $to]
  always_comb begin
    assert (${name}_mutant == $name);
  end"
    }
    replace_once [file join $directory rtl [dict get $entry file]] $from $to
}

# units that are cut out of both copies
proc cut_modules {keep} {
    global root rtl_files top always_kept
    set cut {}
    foreach path $rtl_files {
        foreach {match name} [regexp -all -inline -line {^module\s+(\w+)} [slurp [file join $root $path]]] {
            if {$name ne $top && $name ni $keep && $name ni $always_kept} {
                lappend cut $name
            }
        }
    }
    return $cut
}

# The cut units' instances are everted, so that only their connections become ports. Internal
# signals are left out of the comparison, because the mutated one differs by construction.
proc read_design {files cut} {
    global models top
    set options [list --top $top]
    set instances {}
    foreach name $cut {
        lappend options --blackboxed-module $name
        lappend instances "t:$name"
    }
    return "read_slang $options [concat $models $files]
hierarchy -top $top
proc
memory
flatten
expose -evert $instances
opt_clean"
}

# miter of the RTL (gold) and the mutant (gate)
proc build_miter {directory entry} {
    global root rtl_files top
    set cut [cut_modules [dict get $entry keep]]
    set gold_files {}
    set gate_files {}
    foreach path $rtl_files {
        lappend gold_files [file join $root $path]
        lappend gate_files [file join $directory rtl [file tail $path]]
    }
    if {[dict exists $entry method] && [dict get $entry method] in {signal check}} {
        set script "[read_design $gate_files $cut]
rename $top miter
hierarchy -top miter
opt_clean
write_rtlil [file join $directory miter.il]
write_json [file join $directory miter.json]
"
    } else {
        set script "[read_design $gold_files $cut]
rename $top gold
design -stash gold
[read_design $gate_files $cut]
rename $top gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
opt_clean
write_rtlil [file join $directory miter.il]
write_json [file join $directory miter.json]
"
    }
    set handle [open [file join $directory miter.ys] w]
    puts -nonewline $handle $script
    close $handle
    if {[catch {exec yosys -q -l [file join $directory miter.log] -s [file join $directory miter.ys] 2>@1} message]} {
        fail "[file tail $directory]: yosys failed, see [file join $directory miter.log]"
    }
    if {![regexp {cell \$(check|assert) } [slurp [file join $directory miter.il]]]} {
        fail "[file tail $directory]: the design to prove holds no assertion"
    }
}

# Clocks come from the solver's step: clk_core toggles every step and clk_cfg every second
# step, rising with it. scan_clk follows clk_cfg, so that scan_mode, chosen once per trace,
# covers capture as well. The AXI4-Lite master changes its inputs only as clk_cfg rises and
# holds valid and payload until ready. Every other input, the cut units' outputs included,
# is free in every step.
proc write_wrapper {directory} {
    set miter [json::json2dict [slurp [file join $directory miter.json]]]
    set ports [dict get $miter modules miter ports]
    set prefix ""
    if {[dict exists $ports gold_s_axil_awready]} {
        set prefix gold_
    }
    set driven {clk_core clk_cfg scan_clk scan_mode scan_en}
    set inputs {}
    set wires {}
    set connections {}
    dict for {name port} $ports {
        set width [llength [dict get $port bits]]
        if {[dict get $port direction] eq "output"} {
            lappend wires "  wire \[[expr {$width - 1}]:0\] \\$name ;"
            lappend connections "    .\\$name (\\$name )"
        } else {
            set signal $name
            if {[string match in_* $name]} {
                set signal [string range $name 3 end]
            }
            if {$signal in $driven} {
                lappend connections "    .\\$name ($signal)"
            } else {
                lappend inputs "  input \[[expr {$width - 1}]:0\] \\$signal "
                lappend connections "    .\\$name (\\$signal )"
            }
        }
    }
    set text "module proof (
[join $inputs ",\n"]
);

  reg \[1:0\] phase = 2'd0;
  reg started = 1'b0;

  always @(\$global_clock) begin
    phase <= phase + 2'd1;
    started <= 1'b1;
  end

  wire clk_core = phase\[0\];
  wire clk_cfg = phase\[0\] ^ phase\[1\];
  wire scan_clk = clk_cfg;
  wire cfg_rise = phase == 2'd1;
  (* anyconst *) reg scan_mode;
  wire scan_en = 1'b0;

[join $wires "\n"]

  miter u_miter (
[join $connections ",\n"]
  );

  always @(\$global_clock) begin
    if (started && !cfg_rise) begin
      assume(\$stable(s_axil_awvalid) && \$stable(s_axil_awaddr) && \$stable(s_axil_wvalid));
      assume(\$stable(s_axil_wdata) && \$stable(s_axil_wstrb) && \$stable(s_axil_bready));
      assume(\$stable(s_axil_arvalid) && \$stable(s_axil_araddr) && \$stable(s_axil_rready));
    end
    if (started && cfg_rise && \$past(s_axil_awvalid) && !\$past(\\${prefix}s_axil_awready )) begin
      assume(s_axil_awvalid && \$stable(s_axil_awaddr));
    end
    if (started && cfg_rise && \$past(s_axil_wvalid) && !\$past(\\${prefix}s_axil_wready )) begin
      assume(s_axil_wvalid && \$stable(s_axil_wdata) && \$stable(s_axil_wstrb));
    end
    if (started && cfg_rise && \$past(s_axil_arvalid) && !\$past(\\${prefix}s_axil_arready )) begin
      assume(s_axil_arvalid && \$stable(s_axil_araddr));
    end
  end

endmodule
"
    set handle [open [file join $directory proof.sv] w]
    puts -nonewline $handle $text
    close $handle
}

# Every flop of both copies starts at zero. A survivor is proved by PDR for every depth, and
# a control is searched by bounded model checking, which finds deep counterexamples sooner.
# An entry with its own engine is proved by induction over depth steps instead, or searched on
# that engine for a control.
proc run_sby {directory expect timeout_s depth engine} {
    if {$expect eq "equivalent" && $engine ne ""} {
        set mode "prove\ndepth $depth"
    } elseif {$expect eq "equivalent"} {
        set mode "prove"
        set engine "abc pdr"
    } else {
        set mode "bmc\ndepth $depth"
        if {$engine eq ""} {
            set engine "abc bmc3"
        }
    }
    set handle [open [file join $directory proof.sby] w]
    puts $handle "\[options\]
mode $mode
multiclock on
timeout $timeout_s

\[engines\]
$engine

\[script\]
read_rtlil miter.il
read_verilog -sv -formal proof.sv
prep -top proof
setundef -zero -init

\[files\]
[file join $directory miter.il]
[file join $directory proof.sv]"
    close $handle
    file delete -force [file join $directory proof]
    catch {exec sby -f -d [file join $directory proof] [file join $directory proof.sby] > [file join $directory sby.log] 2>@1}
    set status "ERROR"
    foreach line [split [slurp [file join $directory sby.log]] "\n"] {
        regexp {DONE \((\w+), rc=} $line -> status
    }
    return $status
}

set failed {}
foreach name $names {
    if {![dict exists $mutants $name]} {
        fail "$name is not in formal/mutants.tcl"
    }
    set entry [dict get $mutants $name]
    set directory [file join $out_dir $name]
    file delete -force $directory
    file mkdir $directory
    set start [clock seconds]
    mutate $directory $entry
    build_miter $directory $entry
    write_wrapper $directory
    set timeout_s 1200
    if {[dict exists $entry timeout]} {
        set timeout_s [dict get $entry timeout]
    }
    set depth 200
    if {[dict exists $entry depth]} {
        set depth [dict get $entry depth]
    }
    set engine ""
    if {[dict exists $entry engine]} {
        set engine [dict get $entry engine]
    }
    set status [run_sby $directory [dict get $entry expect] $timeout_s $depth $engine]
    set seconds [expr {[clock seconds] - $start}]
    set expect [dict get $entry expect]
    if {$expect eq "equivalent" && $status eq "PASS"} {
        puts "mutant-proofs: $name: equivalent, proved in $seconds s"
    } elseif {$expect eq "different" && $status eq "FAIL"} {
        puts "mutant-proofs: $name: different, counterexample in $seconds s ([file join $directory proof engine_0 trace.vcd])"
    } else {
        puts "mutant-proofs: $name: expected $expect, sby ended $status after $seconds s ([file join $directory sby.log])"
        lappend failed $name
    }
}

if {[llength $failed] > 0} {
    fail "FAIL: $failed"
}
puts "mutant-proofs: PASS"
