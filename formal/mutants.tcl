# Mutant proofs, each with the RTL text that it changes. A proof applies the change
# to a copy of the RTL and compares the copy with the RTL. The units in keep stand in both
# copies as written; every other unit and every SRAM wrapper is cut out, so that its outputs
# become inputs shared by both copies and its inputs are compared in every cycle.
#
# method "signal" keeps one copy, with the changed assign beside the RTL's and an assertion that
# both agree. method "check" keeps one copy with the edits, which add the mutant's registers and
# assertions where the RTL uses them, or assert facts of the RTL alone. A fact assumed by one
# proof is asserted by another entry, under the same units or fewer.
#
# expect is "equivalent" for a survivor or a fact, which must be proved, and "different" for a
# control next to it, which must give a counterexample, so that the proof is seen to fail. An
# entry with engine and depth is proved by k-induction on that engine instead of PDR.

# scheduler wake without the tracking term
# tracking is set only by a scatter issue, which needs busy, and busy falls only once tracking
# has been cleared, so busy covers it. A signal proof shows that the changed wake equals the
# RTL's in every reachable state of the RTL, so the mutant's runs are the RTL's. A two-copy
# miter of the scheduler was still undecided after 600 s. The control registers stay in,
# because a START toggle that changes in two cycles running, which they never give, starts a
# job twice and can clear busy in the middle of a pass.
dict set mutants scheduler_wake_without_tracking {
    file scheduler.sv
    from {assign wake = config_reset || busy || start_command || start_next || abort_command || clear_command || radix_state != RADIX_IDLE || tracking;}
    to {assign wake = config_reset || busy || start_command || start_next || abort_command || clear_command || radix_state != RADIX_IDLE || 1'b0;}
    keep {scheduler config_regs}
    method signal
    expect equivalent
    timeout 600
}

# scheduler wake without the busy term, which differs in a job between radix passes
dict set mutants scheduler_wake_without_busy {
    file scheduler.sv
    from {assign wake = config_reset || busy || start_command || start_next || abort_command || clear_command || radix_state != RADIX_IDLE || tracking;}
    to {assign wake = config_reset || 1'b0 || start_command || start_next || abort_command || clear_command || radix_state != RADIX_IDLE || tracking;}
    keep {scheduler config_regs}
    method signal
    expect different
    timeout 600
}

# child fields loaded in every cycle but those of the histogram drain
# The fields and their copies under the mutant's load condition must agree where the prefix sum
# uses them: the end at its start, and the others while it writes the lanes, which it does in
# every cycle of a push. The copies differ from the fields only if keys_equal changes between
# the drain and the writes, which needs a lane element or a pass start in between. Miters and
# check proofs with the element input kept were undecided after 600 s to 1,200 s, so the proof
# is split into a proof of the element input alone and three over the scheduler, the prefix sum
# and the control registers.
#
# input_radix_facts proves four facts of the element input alone, with the scheduler cut:
# keys_equal changes only after a lane element or a pass start, radix_pending rises only after
# a radix fetch, the input is not idle while radix_pending is high, and a core reset clears
# radix_pending. It assumes the scheduler's rule that a radix fetch is issued only while
# radix_pending is low, which the next proof shows, and that a fetch is issued only while at
# most four are outstanding. The sorters are cut, so the second is stated: each sorter leaves
# IDLE in the cycle after its dispatch and returns only once it has loaded its group, so it
# has at most one fetch outstanding, and the radix path has at most one.
#
# child_fields_load_inverted_facts assumes the input's facts and proves the scheduler's: the
# fetch rule, the descriptor slice's copies, that a radix descriptor not yet shown waits only in
# an issue state, that radix_pending is low outside the histogram and scatter passes unless a
# job is failing, and the states in which a pass start, a failing job and the prefix sum can
# be seen. It also proves that the 2-bit copies hold the group's values from the histogram pass
# to the prefix sum, and the 2-bit fields in the prefix sum. child_fields_load_inverted_ends
# proves the same of the end by k-induction, since PDR would have to learn its 29-bit sum bit by
# bit. child_fields_load_inverted assumes all of these and proves the copy of the finished flag
# and the checks where the fields are used. The fetch rule and the input's facts assume each
# other, and each of them at a cycle rests only on the other's at earlier cycles.

# element input facts, asserted in its own proof and assumed in the scheduler's
proc input_facts {kind} {
    return [string map [list @KIND@ $kind] {
    @KIND@ (keys_equal == previous_keys_equal || previous_radix_pending || previous_pass_start);
    @KIND@ (!radix_pending || previous_radix_pending || previous_radix_fetch);
    @KIND@ (!radix_pending || !input_idle);
    @KIND@ (!previous_core_reset || !radix_pending);
}]
}

proc scheduler_facts {kind} {
    return [string map [list @KIND@ $kind] {
    @KIND@ (!(fetch_valid && fetch_radix) || !radix_pending);
    @KIND@ (hold_valid == desc_live[desc_head]);
    @KIND@ (hold_radix == desc_entry_radix[desc_head]);
    @KIND@ (later_valid == desc_live[desc_head ^ desc_shown]);
    @KIND@ (later_radix == desc_entry_radix[desc_head ^ desc_shown]);
    @KIND@ (!desc_shown || desc_live[desc_head]);
    for (int entry = 0; entry < 2; entry++) begin
      if (desc_live[entry] && desc_entry_radix[entry] && !(desc_shown && desc_head == 1'(entry))) begin
        @KIND@ (radix_state == RADIX_HISTOGRAM_ISSUE || radix_state == RADIX_SCATTER_ISSUE);
      end
    end
    if (!failing && radix_state != RADIX_HISTOGRAM && radix_state != RADIX_SCATTER) begin
      @KIND@ (!radix_pending);
    end
    if (failing) begin
      @KIND@ (radix_state == RADIX_IDLE);
    end
    if (pass_start) begin
      @KIND@ (radix_state != RADIX_HISTOGRAM && radix_state != RADIX_HISTOGRAM_DRAIN && radix_state != RADIX_PREFIX);
    end
    if (prefix_start) begin
      @KIND@ (radix_state == RADIX_PREFIX);
    end
}]
}

proc prefix_facts {kind} {
    return [string map [list @KIND@ $kind] {
    if (u_prefix_sum.walking || u_prefix_sum.count_valid || u_prefix_sum.sum_valid || u_prefix_sum.offset_valid ||
        u_prefix_sum.base_valid || u_prefix_sum.pointer_valid) begin
      @KIND@ (u_scheduler.radix_state == 4'd5 || abort);
    end
}]
}

# the copies hold the group's values from the histogram pass on, and the fields in the prefix sum
proc copy_facts {kind} {
    return [string map [list @KIND@ $kind] {
    if (radix_state == RADIX_HISTOGRAM || radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX) begin
      @KIND@ (child_column_mutant == (group_digit == 2'd3 ? group_column + 2'd1 : group_column));
      @KIND@ (child_digit_mutant == group_digit + 2'd1);
      @KIND@ (child_buffer_mutant == (group_buffer == 2'd1 ? 2'd2 : 2'd1));
    end
    if (radix_state == RADIX_PREFIX) begin
      @KIND@ (child_column == (group_digit == 2'd3 ? group_column + 2'd1 : group_column));
      @KIND@ (child_digit == group_digit + 2'd1);
      @KIND@ (child_buffer == (group_buffer == 2'd1 ? 2'd2 : 2'd1));
    end
}]
}

# the same for the end, a 29-bit sum
proc end_facts {kind} {
    return [string map [list @KIND@ $kind] {
    if (radix_state == RADIX_HISTOGRAM || radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX) begin
      @KIND@ (prefix_end_mutant == 29'(group_start) + 29'(group_count) + 29'd1);
    end
    if (radix_state == RADIX_PREFIX) begin
      @KIND@ (prefix_end == 29'(group_start) + 29'(group_count) + 29'd1);
    end
}]
}

proc finished_facts {kind} {
    return [string map [list @KIND@ $kind] {
    if (radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX) begin
      @KIND@ (child_finished_mutant == (group_last_column && (group_digit == 2'd3 || keys_equal)));
    end
    if (radix_state == RADIX_PREFIX) begin
      @KIND@ (child_finished == (group_last_column && (group_digit == 2'd3 || keys_equal)));
    end
}]
}

set use_checks {
    if (prefix_start) begin
      assert (u_scheduler.prefix_end_mutant == prefix_end);
    end
    if (prefix_write || prefix_push != 2'd0) begin
      assert (u_scheduler.child_column_mutant == child_column);
      assert (u_scheduler.child_digit_mutant == child_digit);
      assert (u_scheduler.child_buffer_mutant == child_buffer);
      assert (u_scheduler.child_finished_mutant == child_finished);
    end
}

# edits of scheduler.sv (the copies under a load condition, if one is given, and statements
# inside the scheduler) and of plover_rsu.sv (the previous cycle's input values on clk_core and
# statements at the top)
proc child_edits {condition scheduler_body top_body} {
    set copies ""
    if {$condition ne ""} {
        set copies [string map [list @CONDITION@ $condition] {  logic [28:0] prefix_end_mutant;
  logic [1:0] child_column_mutant;
  logic [1:0] child_digit_mutant;
  logic [1:0] child_buffer_mutant;
  logic child_finished_mutant;

  always_ff @(posedge clock) begin
    if (@CONDITION@) begin
      prefix_end_mutant <= 29'(group_start) + 29'(group_count) + 29'd1;
      child_column_mutant <= group_digit == 2'd3 ? group_column + 2'd1 : group_column;
      child_digit_mutant <= group_digit + 2'd1;
      child_buffer_mutant <= group_buffer == 2'd1 ? 2'd2 : 2'd1;
      child_finished_mutant <= group_last_column && (group_digit == 2'd3 || keys_equal);
    end
  end

}]
    }
    set scheduler_text "$copies  always_comb begin$scheduler_body  end

  // job control and status
"
    set top_text [string map [list @BODY@ $top_body] {    .run_column        (run_column[3])
  );

  logic previous_keys_equal;
  logic previous_radix_pending;
  logic previous_pass_start;
  logic previous_radix_fetch;
  logic previous_core_reset;

  always_ff @(posedge core_clock) begin
    previous_keys_equal <= keys_equal;
    previous_radix_pending <= radix_pending;
    previous_pass_start <= pass_start;
    previous_radix_fetch <= fetch_valid && fetch_radix;
    previous_core_reset <= core_reset;
  end

  always_comb begin@BODY@  end

endmodule}]
    set edits [list plover_rsu.sv "    .run_column        (run_column\[3\])\n  );\n\nendmodule" $top_text]
    if {$condition eq "" && $scheduler_body eq ""} {
        return $edits
    }
    return [concat [list scheduler.sv "  // job control and status\n" $scheduler_text] $edits]
}

dict set mutants input_radix_facts [dict create \
    edits [child_edits "" "" "
    assume (!(fetch_valid && fetch_radix) || !radix_pending);
    assume (!fetch_valid || u_element_input.records <= 3'd4);
[input_facts assert]"] \
    keep {element_input} \
    method check \
    expect equivalent \
    timeout 600]

# without the fetch rule, a second radix fetch leaves a radix record behind the first
dict set mutants input_radix_facts_two_fetches [dict create \
    edits [child_edits "" "" "
    assume (!fetch_valid || u_element_input.records <= 3'd4);
[input_facts assert]"] \
    keep {element_input} \
    method check \
    expect different \
    timeout 600]

dict set mutants child_fields_load_inverted_facts [dict create \
    edits [child_edits "radix_state != RADIX_HISTOGRAM_DRAIN" "[scheduler_facts assert][copy_facts assert]" \
        "[input_facts assume][prefix_facts assert]"] \
    keep {scheduler prefix_sum config_regs} \
    method check \
    expect equivalent \
    timeout 600]

# with radix_pending free to rise, it can be high in the drain
dict set mutants child_fields_load_inverted_facts_free_pending [dict create \
    edits [child_edits "radix_state != RADIX_HISTOGRAM_DRAIN" "[scheduler_facts assert][copy_facts assert]" \
        "[string map [list {assume (!radix_pending || previous_radix_pending || previous_radix_fetch);} {}] [input_facts assume]][prefix_facts assert]"] \
    keep {scheduler prefix_sum config_regs} \
    method check \
    expect different \
    timeout 600]

dict set mutants child_fields_load_inverted_ends [dict create \
    edits [child_edits "radix_state != RADIX_HISTOGRAM_DRAIN" "[scheduler_facts assume][end_facts assert]" \
        "[input_facts assume][prefix_facts assume]"] \
    keep {scheduler prefix_sum config_regs} \
    method check \
    expect equivalent \
    engine "smtbmc z3" \
    depth 8 \
    timeout 600]

dict set mutants child_fields_load_inverted [dict create \
    edits [child_edits "radix_state != RADIX_HISTOGRAM_DRAIN" "[scheduler_facts assume][copy_facts assume][end_facts assume][finished_facts assert]" \
        "[input_facts assume][prefix_facts assume]$use_checks"] \
    keep {scheduler prefix_sum config_regs} \
    method check \
    expect equivalent \
    timeout 600]

# child fields loaded only in the prefix sum, a cycle after it has taken the group's end
dict set mutants child_fields_load_late [dict create \
    edits [child_edits "radix_state == RADIX_PREFIX" "[scheduler_facts assume]" \
        "[input_facts assume][prefix_facts assume]$use_checks"] \
    keep {scheduler prefix_sum config_regs} \
    method check \
    expect different \
    timeout 600]

# first stage of lane 3's own gate synchronizer inverted
# The mutant's gate is open in every cycle outside a core reset and passes only the wake
# register's edges in one. It gives lane 3 an edge that the RTL's gate does not, or takes one
# away, only in cycles in which wake_seen is low. The proofs show that in every such cycle lane
# 3 is quiet: its valid, sweep and walk flags are low, and no take, walk or clear start, prefix
# sum access, flush read or slot-3 access is presented. An edge then changes only flops that are
# loaded again with their valid flag before they are read (loop_forward, line_flush,
# walk_read_word, and sweep_word at a reset), and no macro of the lane has an enable, so the
# mutant's runs are the RTL's. The shadow synchronizer below is the mutant's, on the same pin and
# clock as the gate's own.
#
# lane3_gate_queue_facts proves, with the lanes cut, that the beat queue reads a flush line or
# slot 3 only in cycles that follow radix_active, that a flush read comes only while tracking or
# in the abort cycle and never in the cycle of flush_done or the one after, and that advance is
# low only in the cycle after a scatter cycle. lane3_gate_pass_facts proves the states in which
# histogram and scatter are high. lane3_gate_lane_facts assumes both and proves the states in
# which lane 3's flags and the prefix sum's pipeline can be set, and
# lane3_gate_first_stage_inverted assumes all of these and proves that lane 3 is quiet wherever
# the two enables differ.
set lane3_shadow {
  logic previous_flush_done;
  logic previous_scatter;
  logic previous_tracking;
  logic lane3_mutant_first;
  logic lane3_mutant_held;
  logic lane3_rtl_enable;
  logic lane3_mutant_enable;

  always_ff @(posedge core_clock) begin
    previous_flush_done <= flush_done;
    previous_scatter <= scatter;
    previous_tracking <= u_scheduler.tracking;
    lane3_mutant_first <= rst_core_n;
    lane3_mutant_held <= lane3_mutant_first;
  end

  assign lane3_rtl_enable = u_lane3_gate.wake_seen || u_lane3_gate.reset_held;
  assign lane3_mutant_enable = u_lane3_gate.wake_seen || lane3_mutant_held;
}

proc queue_facts {kind {abort_term " || abort"}} {
    return [string map [list @KIND@ $kind @ABORT@ $abort_term] {
    if (!u_lane3_gate.wake_seen) begin
      @KIND@ (flush_read == 4'd0);
      @KIND@ (!slot3_enable);
    end
    if (flush_read != 4'd0) begin
      @KIND@ (u_scheduler.tracking@ABORT@);
    end
    if (flush_done || previous_flush_done) begin
      @KIND@ (flush_read == 4'd0);
    end
    if (!advance) begin
      @KIND@ (previous_scatter);
    end
}]
}

proc pass_facts {kind {histogram_states "4'd2 || u_scheduler.radix_state == 4'd3 || u_scheduler.radix_state == 4'd4"}} {
    return [string map [list @KIND@ $kind @STATES@ $histogram_states] {
    if (histogram) begin
      @KIND@ (u_scheduler.radix_state == @STATES@);
    end
    if (scatter) begin
      @KIND@ (u_scheduler.radix_state == 4'd7 || u_scheduler.radix_state == 4'd8 || u_scheduler.radix_state == 4'd9);
    end
}]
}

# radix_state codes: 0 idle, 1 clear, 5 prefix, 11 walk
proc lane_facts {kind {sweep_states "4'd1 || u_scheduler.radix_state == 4'd11"}} {
    return [string map [list @KIND@ $kind @SWEEP@ $sweep_states] {
    if (u_lane3.sweep_active || u_lane3.walk_read_valid || u_lane3.walk_record_valid) begin
      @KIND@ (u_scheduler.radix_state == @SWEEP@ || abort);
    end
    if (u_lane3.loop_valid) begin
      @KIND@ (u_scheduler.radix_state != 4'd0 || abort);
    end
    if (u_lane3.line_valid) begin
      @KIND@ (u_scheduler.radix_state != 4'd0 || u_scheduler.tracking || abort);
    end
    if (u_lane3.beat_valid) begin
      @KIND@ (u_scheduler.radix_state != 4'd0 || u_scheduler.tracking || abort || previous_tracking);
    end
    if (u_prefix_sum.walking || u_prefix_sum.count_valid || u_prefix_sum.sum_valid || u_prefix_sum.offset_valid ||
        u_prefix_sum.base_valid || u_prefix_sum.pointer_valid) begin
      @KIND@ (u_scheduler.radix_state == 4'd5 || abort);
    end
}]
}

proc lane3_quiet {enable} {
    return [string map [list @ENABLE@ $enable] {
    if (lane3_rtl_enable != @ENABLE@) begin
      assert (!lane_busy[3] && !u_lane3.line_valid && !u_lane3.beat_valid && !u_lane3.take && !walk_start && !clear_start && !prefix_read && !prefix_write &&
              !flush_read[3] && !slot3_enable);
    end
}]
}

proc lane3_edits {body} {
    global lane3_shadow
    return [list plover_rsu.sv "    .run_column        (run_column\[3\])\n  );\n\nendmodule" "    .run_column        (run_column\[3\])\n  );
$lane3_shadow
  always_comb begin$body  end

endmodule"]
}

dict set mutants lane3_gate_queue_facts [dict create \
    edits [lane3_edits [queue_facts assert]] \
    keep {scheduler beat_queue config_regs} \
    method check \
    expect equivalent \
    timeout 900]

# an abort in the flush presents a flush read in the cycle after tracking falls
dict set mutants lane3_gate_queue_facts_without_abort [dict create \
    edits [lane3_edits [queue_facts assert ""]] \
    keep {scheduler beat_queue config_regs} \
    method check \
    expect different \
    timeout 900]

dict set mutants lane3_gate_pass_facts [dict create \
    edits [lane3_edits [pass_facts assert]] \
    keep {scheduler config_regs} \
    method check \
    expect equivalent \
    timeout 600]

# histogram stays high in the histogram drain
dict set mutants lane3_gate_pass_facts_without_drain [dict create \
    edits [lane3_edits [pass_facts assert "4'd2 || u_scheduler.radix_state == 4'd3"]] \
    keep {scheduler config_regs} \
    method check \
    expect different \
    timeout 600]

dict set mutants lane3_gate_lane_facts [dict create \
    edits [lane3_edits "[queue_facts assume][pass_facts assume][lane_facts assert]"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect equivalent \
    timeout 600]

# the sweep flag without the count clear, which every job starts with
dict set mutants lane3_gate_lane_facts_without_clear [dict create \
    edits [lane3_edits "[queue_facts assume][pass_facts assume][lane_facts assert "4'd11"]"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect different \
    timeout 600]

dict set mutants lane3_gate_first_stage_inverted [dict create \
    edits [lane3_edits "[queue_facts assume][pass_facts assume][lane_facts assume][lane3_quiet lane3_mutant_enable]"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect equivalent \
    timeout 600]

# a lane 3 gate that passes only reset edges, which stays closed in every pass
dict set mutants lane3_gate_without_wake [dict create \
    edits [lane3_edits "[queue_facts assume][pass_facts assume][lane_facts assume][lane3_quiet u_lane3_gate.reset_held]"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect different \
    timeout 600]

# the sorters' registered beat_valid (not a mutant: a proof of the RTL alone)
# beat_valid is a register that takes the beat condition on the next values of the registers
# that the condition reads. The proof asserts, in every step and in all four sorters, that it
# equals the condition on their present values; with the sorters kept and every other unit cut,
# the beat queue's readies and the dispatch inputs are free. The property is inductive in one
# step, so it is proved by k-induction. The control asserts it against the condition without the
# group's last element, which must fail; it is searched on the same engine, because the miter
# holds undefined bits from the front end's reading of the sorter's always_comb blocks, which
# the AIG engine refuses (abc bmc3 stopped on them).
proc sorter_beat_edits {condition} {
    return [list insertion_sorter.sv {  assign beat_accept = beat_valid && beat_ready;
} "  assign beat_accept = beat_valid && beat_ready;

  always_comb begin
    assert (beat_valid == ($condition));
  end
"]
}

dict set mutants sorter_beat_valid_register [dict create \
    edits [sorter_beat_edits "state == DRAIN && incoming_valid && (out_slot == 2'd3 || out_last)"] \
    keep {insertion_sorter} \
    method check \
    expect equivalent \
    engine "smtbmc z3" \
    depth 2 \
    timeout 600]

dict set mutants sorter_beat_valid_register_without_last [dict create \
    edits [sorter_beat_edits "state == DRAIN && incoming_valid && out_slot == 2'd3"] \
    keep {insertion_sorter} \
    method check \
    expect different \
    engine "smtbmc z3" \
    depth 40 \
    timeout 600]

# the lanes' and the prefix sum's wakes against the exact conditions (not mutants: proofs of
# the RTL alone)
# The two wakes hold a radix dispatch and an error in terms that read only registers and one
# compare, so that the wake registers beside the gates, clocked at the top of the tree, are not
# reached by the push request's cone. The edits below add the exact wakes, the ones that the
# RTL used before, beside the RTL's. scheduler_wake_near proves, with the scheduler alone, that
# each wake is true in every cycle in which its exact wake is, so every edge that the exact
# wakes pass is passed; its control asserts the converse, which must fail. lane3_gate_exact_wake
# and prefix_gate_exact_wake show that the edges which the exact wakes would not pass find the
# unit quiet: a shadow register takes the exact wake on the gate's clock, and wherever the
# gate's enable and the shadow's differ, lane 3's quiet condition of the lane 3 gate proofs
# above is asserted for all four lanes, and for the prefix sum no start and none of its walk
# and pipeline flags.
# Both assume the facts of the lane 3 gate proofs, and the beat queue's facts once more with the
# exact wake register in place of the gate's, which lane3_gate_exact_queue_facts proves with the
# lanes cut (without them the lane proof was undecided after 600 s). A prefix sum edge with
# these low loads only registers that are loaded again under their valid flags before they are
# read (count_word takes the held word). The controls leave the pass states out of the lanes'
# exact wake and the prefix state out of the prefix sum's, and must fail. The prefix sum first
# walks after a job's 128-cycle count clear and a histogram pass, so its control is searched
# to 700 steps (350 core cycles). The four lane gates register one wake, so lane 3's gate and
# its shadow stand for all four.
set exact_wakes {  assign prefix_active = radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX || error_near || abort;

  logic radix_active_exact;
  logic prefix_active_exact;
  assign radix_active_exact = @RADIX@;
  assign prefix_active_exact = @PREFIX@;
@ASSERTIONS@}

set radix_exact "radix_state != RADIX_IDLE || tracking || initial_push || dispatch_radix || error_event || abort"
set prefix_exact "radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX || error_event || abort"

proc exact_wake_edits {assertions {radix ""} {prefix ""}} {
    global radix_exact prefix_exact
    if {$radix eq ""} {
        set radix $radix_exact
    }
    if {$prefix eq ""} {
        set prefix $prefix_exact
    }
    global exact_wakes
    return [list scheduler.sv \
        {  assign prefix_active = radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX || error_near || abort;
} [string map [list @ASSERTIONS@ $assertions @RADIX@ $radix @PREFIX@ $prefix] $exact_wakes]]
}

dict set mutants scheduler_wake_near [dict create \
    edits [exact_wake_edits {
  always_comb begin
    assert (!radix_active_exact || radix_active);
    assert (!prefix_active_exact || prefix_active);
  end
}] \
    keep {scheduler} \
    method check \
    expect equivalent \
    timeout 600]

dict set mutants scheduler_wake_near_converse [dict create \
    edits [exact_wake_edits {
  always_comb begin
    assert (!radix_active || radix_active_exact);
  end
}] \
    keep {scheduler} \
    method check \
    expect different \
    timeout 600]

proc exact_gate_edits {body {radix ""} {prefix ""}} {
    global lane3_shadow
    return [concat [exact_wake_edits "" $radix $prefix] [list plover_rsu.sv \
        "    .run_column        (run_column\[3\])\n  );\n\nendmodule" \
        "    .run_column        (run_column\[3\])\n  );
$lane3_shadow
  logic lane3_exact_wake_seen;
  logic prefix_exact_wake_seen;

  always_ff @(posedge core_clock) begin
    lane3_exact_wake_seen <= u_scheduler.radix_active_exact;
    prefix_exact_wake_seen <= u_scheduler.prefix_active_exact;
  end

  always_comb begin$body  end

endmodule"]]
}

set prefix_quiet {
    if ((u_prefix_gate.wake_seen || u_prefix_gate.reset_held) != (prefix_exact_wake_seen || u_prefix_gate.reset_held)) begin
      assert (!prefix_start && !u_prefix_sum.walking && !u_prefix_sum.count_valid && !u_prefix_sum.sum_valid &&
              !u_prefix_sum.offset_valid && !u_prefix_sum.base_valid && !u_prefix_sum.pointer_valid);
    end
}

proc lanes_quiet {enable} {
    return [string map [list @ENABLE@ $enable] {
    if (lane3_rtl_enable != @ENABLE@) begin
      assert (lane_busy == 4'd0 && !u_lane0.take && !u_lane1.take && !u_lane2.take && !u_lane3.take &&
              !u_lane0.line_valid && !u_lane1.line_valid && !u_lane2.line_valid && !u_lane3.line_valid &&
              !u_lane0.beat_valid && !u_lane1.beat_valid && !u_lane2.beat_valid && !u_lane3.beat_valid &&
              !walk_start && !clear_start && !prefix_read && !prefix_write && flush_read == 4'd0 && !slot3_enable);
    end
}]
}

proc exact_queue_facts {kind} {
    return [string map {u_lane3_gate.wake_seen lane3_exact_wake_seen} [queue_facts $kind]]
}

proc exact_facts {} {
    return "[queue_facts assume][exact_queue_facts assume][pass_facts assume][lane_facts assume]"
}

dict set mutants lane3_gate_exact_queue_facts [dict create \
    edits [exact_gate_edits [exact_queue_facts assert]] \
    keep {scheduler beat_queue config_regs} \
    method check \
    expect equivalent \
    timeout 1800]

dict set mutants lane3_gate_exact_wake [dict create \
    edits [exact_gate_edits "[exact_facts][lanes_quiet "(lane3_exact_wake_seen || u_lane3_gate.reset_held)"]"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect equivalent \
    timeout 600]

dict set mutants lane3_gate_exact_wake_without_pass_states [dict create \
    edits [exact_gate_edits "[exact_facts][lanes_quiet "(lane3_exact_wake_seen || u_lane3_gate.reset_held)"]" \
        "tracking || initial_push || dispatch_radix || error_event || abort"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect different \
    timeout 600]

dict set mutants prefix_gate_exact_wake [dict create \
    edits [exact_gate_edits "[exact_facts]$prefix_quiet"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect equivalent \
    timeout 600]

dict set mutants prefix_gate_exact_wake_without_prefix_state [dict create \
    edits [exact_gate_edits "[exact_facts]$prefix_quiet" "" \
        "radix_state == RADIX_HISTOGRAM_DRAIN || error_event || abort"] \
    keep {scheduler prefix_sum radix_lane config_regs} \
    method check \
    expect different \
    depth 700 \
    timeout 1800]
