Mutant check
============

The mutant check of ``signoff`` is run on the RTL with DEPTH 12. It draws 30
general mutants, of which 26 must be caught, and 20 control mutants, of which
14 must be caught. The first run below had eleven bench runs and the latest
twelve.

.. list-table::
   :header-rows: 1

   * - Bench
     - General draw
     - Control draw
     - Verdict
   * - first run, before its cases
     - 25 of 30
     - 19 of 20
     - fail
   * - first run, with its cases
     - 27 of 30 (25 failed, 2 hung)
     - 19 of 20
     - pass
   * - latest run
     - 26 of 30 (24 failed, 2 hung)
     - 19 of 20 (18 failed, 1 hung)
     - pass
   * - latest run, with the odd-key case
     - 27 of 30, survivor 7 applied to a scratch copy
     - 19 of 20
     - check not rerun
   * - RTL of ``b0e157d``, with the capture reset case
     - 27 of 30 (25 failed, 2 hung)
     - 19 of 20 (19 failed)
     - pass
   * - RTL of ``9bc16b6`` (registered ports, a synchronizer in each clock
       gate)
     - 28 of 30 (27 failed, 1 hung)
     - 18 of 20 (17 failed, 1 hung)
     - pass
   * - the same RTL at ``1cae428``, with the walk abort case
     - 29 of 30 (28 failed, 1 hung)
     - 18 of 20 (18 failed)
     - pass

The first run also showed that the bench failed on the RTL as Yosys reads it,
before any mutant was applied. Running each unit's Yosys rendition in the
bench found two constructs that Yosys elaborated differently from Verilator:
the round-robin pick of a sorter beat (a bit-select indexed by a cast sum) and
the sorter's write of a line slot (a variable indexed part-select on the left
of a non-blocking assignment). Both were rewritten. The synthesized netlist
reads the RTL the same way, so the trial placements made before that change
carry the same two faults.

Cases added
-----------

- ``+test=axil``: a write in scan capture (``scan_mode`` 1, ``scan_en`` 0)
  completes only while ``scan_clk`` runs, and CYCLES stands still with
  ``scan_clk`` stopped. This catches a clock mux stuck on its functional
  input.
- ``+test=groups``: 262,148 equal keys in one bucket, the smallest group in
  which one lane's count of an odd bucket needs bit 16 of a region pointer.
- ``+test=reset``: a core reset alone with the AXI4-Lite port idle after an
  odd number of STARTs; no job may start by itself and the next job is
  checked in full.
- ``+test=abort``: aborts that land in the walk and in the count clear, each
  followed by a job checked in full.
- ``+test=directed``: one odd key among 32 equal keys, placed in turn at each
  index of the first eight beats, on one column (where it differs in digit 3
  only and must end first) and on two columns (where it differs in digit 0 and
  must end last). Lane steering puts it in lane 1 at indices 5, 9, 13, 19, 22,
  26 and 28. This catches survivor 7, an equal-key check that ignores lane 1,
  which fails exactly those 14 jobs (``result index 9 row 5 key 5a3c7e10 on
  column 0 follows row 0 key 5a3c7e11``).
- ``+test=reset_sweep``: the START write of the core reset sweep is also
  presented in the last ten cycles of a 16-cycle core reset and in the first
  two after it. It must be taken after the reset and start a job that is
  checked in full. It does not catch survivor 14, for the reason given below.

- ``+test=axil``: a START written in capture with ``rst_core_n`` low, then
  with both reset pins low, must start the job on ``scan_clk`` (a
  descriptor within 8 ``scan_clk`` edges of the write response, due at the
  second), since the synchronized resets are inactive while ``scan_mode``
  is 1. This catches survivor 9 of the run on the RTL of ``c6a9910``, the
  core reset copy's ``scan_mode`` input stuck at 1, which fails both steps
  (``START in scan capture with rst_core_n low: desc_valid 0 ... after 8
  scan_clk cycles``); the same fault on the control copy fails the second
  step only. With the case, the mutant check on that RTL catches 27 of 30
  in the group of all runs, and survivors 10, 14, 16 and 96 remain.

The two cases add about 180 us of simulated time to the bench (directed from
99 to 172 us, reset_sweep from 149 to 253 us), under 2 s at the bench's speed.

- ``+test=axil``: the ready latency of the AXI4-Lite slave. Each channel
  takes four requests back to back, each presented in the cycle after the
  previous ready with the response taken at once, and then one request
  presented while the previous response is held for four cycles. Every ready
  must come in the third cycle after the valids rise or in the second cycle
  after the previous response falls, whichever is later, and a held response
  must fall in the cycle after its handshake. A scratch copy of the RTL whose
  write channel takes a request while ``s_axil_bvalid`` is low instead of
  while no response is owed fails it (``write 2 of four back to back: ready 2
  cycles after the valids rose, expected 3`` and ``write behind a held
  response: ready 6 cycles after the valids rose, expected 7``), and so does
  the same change on the read channel. A copy that takes a write one cycle
  after the registered valids rise passes it, because the control clock gate
  gives no edge before the one at which the RTL takes it.
  The check adds under 0.2 us of simulated time to ``+test=axil``.

- ``+test=abort``: one job of 16 rows runs before and after a 1,500-row job
  that is aborted 40 cycles into its walk, with the stream, the reader and
  the write port at fixed timing, and both runs must give the same CYCLES,
  since the next START finds the slice clean. The keys fall in buckets 0xFE
  and 0xFF, so every open line of the short job lies in pointer word 127 and
  is flushed last. This catches survivor 15 of the run on the RTL of
  ``9bc16b6``, which fails it on seeds 1 to 5 (``job of 16 rows after an
  abort in the walk took 469 cycles, 467 before it``). The case adds 15 us
  of simulated time to ``+test=abort`` (220 to 235 us).

Survivors
---------

The run on the RTL of ``9bc16b6`` (``signoff run --only mutants -j 2``,
1,333 s, on the bench of that commit) leaves four survivors. With the walk
abort case in ``+test=abort``, the run on the same RTL at ``1cae428`` (1,236 s)
catches survivor 15 in ``test=abort,seed=4`` and leaves 8, 95 and 103, which
are proved equivalent.

.. code-block:: text

   survivor 8 (all): rtl/reset_sync.sv:16: u_lane3_gate.u_reset_sync.first_stage inverted
   survivor 15 (all): rtl/radix_lane.sv:225: u_scheduler.abort stuck at 0 in 'reset || abort', in the logic of u_lane2.sweep_active
   survivor 95 (control): rtl/scheduler.sv:597: 'radix_state == RADIX_HISTOGRAM_DRAIN' inverted as the condition of 'if (radix_state == RADIX_HISTOGRAM_DRAIN) begin', in the logic of u_scheduler.prefix_end
   survivor 103 (control): rtl/scheduler.sv:236: u_scheduler.tracking stuck at 0 in '... || radix_state != RADIX_IDLE || tracking', in the logic of u_scheduler.wake

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Mutant
     - Effect
     - Answer
   * - 8: the first stage of lane 3's own gate synchronizer inverted
     - Lane 3's gate is closed during a core reset unless the lane is woken,
       and open in every cycle outside it.
     - proved, ``lane3_gate_first_stage_inverted`` with the facts that it
       assumes (see below)
   * - 15: the abort term of lane 2's walk and count clear stuck at 0
     - After an abort in the walk, lane 2 keeps its sweep state until the
       clear at the next job's start restarts it, and the first flush of
       that job reads one more pointer word.
     - caught by ``+test=abort``, which compares CYCLES of one job before
       and after an abort in the walk
   * - 95: the load condition of ``prefix_end`` and the child fields
       inverted
     - The fields are loaded in every cycle outside the histogram drain.
     - proved, ``child_fields_load_inverted`` with the facts that it assumes
   * - 103: ``tracking`` left out of the scheduler's wake
     - None in a reachable state, because ``tracking`` is set only by a
       scatter issue, which needs BUSY, and BUSY falls only after
       ``tracking`` has been cleared.
     - proved, ``scheduler_wake_without_tracking``

Proofs
~~~~~~

``make mutant-proofs`` runs the proofs of ``formal/mutants.tcl`` with
``formal/mutant_proof.tcl``. Each proof copies the RTL to
``build/mutant_proofs`` and applies its change as text that must be found
exactly once. Every proof keeps the top level, the clock gates, muxes and
reset synchronizers and the units that it names. Every other unit and every
SRAM wrapper is cut out, and its outputs become free inputs. The solver's step
drives the clocks, ``clk_cfg`` at half the rate of ``clk_core`` with aligned
rising edges and ``scan_clk`` with ``clk_cfg``. ``scan_mode`` is free but
fixed for a trace, and ``scan_en`` is 0. The AXI4-Lite master changes its
inputs only at a ``clk_cfg`` edge and holds valid and payload until ready.
Every other input, the reset pins and the cut units' outputs included, is free
in every step. Every flop starts at zero. sby runs with ``multiclock`` on, so
the clock gates' latches are modelled. A survivor is proved by ABC's PDR
engine, or by k-induction on smtbmc with z3 where its entry names that engine
and a depth, and its control is searched by bounded model checking (``abc
bmc3``). A proof that reaches its time limit or fails to build fails the
target.

A proof takes one of four forms.

- A miter compares the RTL with the mutated copy. The cut units' outputs are
  shared by both copies, and their inputs and the ports are compared in every
  step.
- A signal proof keeps the mutated assignment beside the RTL's in one copy
  and asserts that both give the same value in every step. Where they agree
  in every reachable state of the RTL, the mutant's runs are the RTL's.
- A check proof adds the mutant's registers beside the RTL's in one copy and
  asserts that they hold the RTL's values in every cycle in which the RTL
  uses them.
- A fact proof asserts properties of the RTL alone. A later proof may assume
  a fact only where an entry of the target proves it, and each fact proof has
  a control that drops an assumption or narrows a claim and must fail. Facts
  let a proof keep only the units that one step of the argument needs.

``make mutant-proofs`` with the 17 entries of the table below took 13.5
minutes and passes, on a machine that a place-and-route run kept busy. The
times in parentheses are those of a first run of the target, 18 minutes, in
which the lane facts' control was the beat flag without the cycle after
``tracking`` falls. Bounded model checking found no counterexample to it
within its 200 steps, because a flush comes only after the 128-cycle count
clear and walk, and the sweep flag without the count clear replaced it. The
target is bounded by the entries' limits, 180 minutes in all. The facts that
the proofs of survivors 95 and 8 assume are described after the table and
under Survivor 8.

The one-copy forms leave the solver a single design and a few assertions, so
its cone of logic is far smaller than that of a miter in which every register
must be shown equal to its twin. A one-copy design without an assertion fails
the target.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Proof
     - Form and change
     - Units kept
     - Result
   * - ``scheduler_wake_without_tracking``
     - signal, ``tracking`` left out of ``wake`` (survivor 103)
     - ``scheduler``, ``config_regs``
     - proved, 27 s (42 s in the first run)
   * - ``scheduler_wake_without_busy``
     - signal, BUSY left out of ``wake`` (control)
     - ``scheduler``, ``config_regs``
     - different in the first cycle of a core reset during a job, 15 s (16 s)
   * - ``input_radix_facts``
     - fact, the element input's four facts, assuming the fetch rule and the
       bound of outstanding fetches
     - ``element_input``
     - proved, 61 s (49 s)
   * - ``input_radix_facts_two_fetches``
     - fact, the same without the fetch rule (control)
     - ``element_input``
     - different at step 9, 9 s (10 s)
   * - ``child_fields_load_inverted_facts``
     - fact, the scheduler's facts and the 2-bit copies, assuming the
       input's facts
     - ``scheduler``, ``prefix_sum``, ``config_regs``
     - proved, 34 s (49 s)
   * - ``child_fields_load_inverted_facts_free_pending``
     - fact, the same with ``radix_pending`` free to rise (control)
     - ``scheduler``, ``prefix_sum``, ``config_regs``
     - different, ``radix_pending`` high outside the passes, 26 s (22 s)
   * - ``child_fields_load_inverted_ends``
     - fact, ``prefix_end`` and its copy, by k-induction over 8 steps
     - ``scheduler``, ``prefix_sum``, ``config_regs``
     - proved, 27 s (27 s)
   * - ``child_fields_load_inverted``
     - check, the fields loaded outside the histogram drain (survivor 95)
     - ``scheduler``, ``prefix_sum``, ``config_regs``
     - proved, 21 s (26 s)
   * - ``child_fields_load_late``
     - check, the fields loaded only in ``RADIX_PREFIX`` (control)
     - ``scheduler``, ``prefix_sum``, ``config_regs``
     - different in the first cycle of the prefix sum, whose start reads the
       old ``prefix_end``, 32 s (37 s)
   * - ``lane3_gate_queue_facts``
     - fact, the beat queue's flush reads, slot-3 accesses and ``advance``
     - ``scheduler``, ``beat_queue``, ``config_regs``
     - proved, 237 s (455 s)
   * - ``lane3_gate_queue_facts_without_abort``
     - fact, a flush read only while ``tracking`` is set (control)
     - ``scheduler``, ``beat_queue``, ``config_regs``
     - different, an abort in a flush leaves a flush read in the abort cycle, step 65, 158 s (152 s)
   * - ``lane3_gate_pass_facts``
     - fact, the states in which ``histogram`` and ``scatter`` are high
     - ``scheduler``, ``config_regs``
     - proved, 10 s (11 s)
   * - ``lane3_gate_pass_facts_without_drain``
     - fact, ``histogram`` only in its issue and pass states (control)
     - ``scheduler``, ``config_regs``
     - different, ``histogram`` high in the drain, step 37, 21 s (22 s)
   * - ``lane3_gate_lane_facts``
     - fact, the states in which lane 3's flags and the prefix sum's pipeline
       are high, assuming the queue's and the passes' facts
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - proved, 30 s (40 s)
   * - ``lane3_gate_lane_facts_without_clear``
     - fact, the sweep flag only in the walk (control)
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - different, the count clear at a job start, step 29, 36 s
   * - ``lane3_gate_first_stage_inverted``
     - check, the mutant's synchronizer beside the gate's own, and lane 3
       quiet wherever the two enables differ (survivor 8)
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - proved, 29 s (27 s)
   * - ``lane3_gate_without_wake``
     - check, a lane 3 gate that passes only reset edges (control)
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - different, the count clear at a job start, step 27, 38 s (44 s)

The proof of survivor 103 first ran as a miter of the scheduler alone. PDR
found the copies different at step 37, from a START toggle that changed in two
cycles running. The second start of that trace found a ROWS of zero and
cleared BUSY in the middle of a pass, with ``tracking`` still set.
``config_regs`` never changes a toggle that fast, so it stays in the proof.
With it, the miter was still undecided when its 600 s ended (PDR at frame 28),
and the signal proof above replaced it.

The check of survivor 95 asserts the start value of the prefix sum
(``prefix_end``) where ``prefix_start`` is high and the child fields where the
prefix sum writes the lanes or pushes a child. The prefix sum's other outputs
do not depend on the fields, and a lane reads ``prefix_write_data`` only while
``prefix_write`` is high. The copies differ from the fields only if
``keys_equal`` changes between the histogram drain and the last write, so the
RTL relies on no lane element and no pass start arriving in that time. As one
proof with the element input kept, the check was undecided when 900 s ended
(PDR at frame 34), and so were the same check of ``child_finished`` alone
(600 s) and two miters: with the lanes kept (on the RTL of ``b0e157d``,
21,897 registers, PDR at frame 6 when 1,200 s ended) and with the lanes cut
and ``prefix_write_data`` compared only while ``prefix_write`` is high, a
version of the script that was not kept (13,986 registers, PDR undecided at
1,229 s). The check is now split into four proofs.

- ``input_radix_facts`` keeps the element input alone. It proves that
  ``keys_equal`` changes only in the cycle after a lane element or a pass
  start, that ``radix_pending`` rises only in the cycle after a radix fetch,
  that the input is not idle while ``radix_pending`` is high, and that
  ``radix_pending`` is low after a core reset edge. It assumes the fetch rule
  below and that a fetch is issued only while at most four are outstanding.
- ``child_fields_load_inverted_facts`` keeps the scheduler, the prefix sum and
  the control registers, and assumes the input's facts. It proves the fetch
  rule (a radix fetch only while ``radix_pending`` is low), the descriptor
  slice's registered copies of its head and next entry, that a radix
  descriptor not yet shown waits only in an issue state, that
  ``radix_pending`` is low outside the histogram and scatter passes unless
  the job is failing, and the states in which a pass start, a failing job and
  the prefix sum's pipeline can be seen. It also proves that the 2-bit copies
  hold the group's values from the histogram pass to the prefix sum, and the
  2-bit fields in the prefix sum.
- ``child_fields_load_inverted_ends`` proves the same of ``prefix_end`` and
  its copy by k-induction over 8 steps. In the facts proof PDR left it
  undecided after five minutes while it proved the rest, since the copy
  equals a 29-bit sum of the group registers, which PDR has to learn bit by
  bit.
- ``child_fields_load_inverted`` assumes all of these and proves the copy of
  ``child_finished`` in the drain and the prefix sum, and the check where the
  fields are used.

The fetch rule and the input's facts assume each other. Each of them at a
cycle rests only on the other's at earlier cycles, so together they hold by
induction over the cycles. The bound of four outstanding fetches is assumed,
not proved, because it rests on the sorters, which no proof keeps. A sorter
leaves IDLE in the cycle after its dispatch and returns only once it has
loaded its whole group, so each of the four has at most one fetch
outstanding, and the fetch rule allows the radix path one. Without the fetch
rule, the control ``input_radix_facts_two_fetches`` fails in 9 steps: a second
radix fetch leaves a radix record behind the first, and ``radix_pending``
rises with no fetch.

The entries of the control clock gate (survivor 10 of the run on
``b0e157d``) are removed, because ``config_active`` is gone from the RTL. The
gate's wake is now a registered condition in ``config_regs``, and the mutant
check does not leave a survivor there.

Survivor 8
~~~~~~~~~~

The mutant inverts the first stage of the synchronizer inside lane 3's clock
gate, so that the gate's hold term is low while ``rst_core_n`` is low and high
while it is high. Lane 3's flops then see the reset only at edges in which its
wake register happens to be set, and the gate is open in every cycle after the
reset.

In a reset during traffic the lane is reset all the same. When a pass is
running, the scheduler's ``radix_active`` is high until the scheduler takes the
reset, and the lane's wake register passes the next two edges, at which the
synchronized reset is already active. When no pass is running, the lane holds
its reset values, since every pass, walk, clear and flush ends with the lane
idle before ``radix_active`` falls. From a start of zeros or of ones the lane
also starts in, or takes, its reset values. The mutant check runs the bench
from all ones and from zeros, so it cannot see the mutant.

From a random start the lane can leave the reset with random valid and sweep
state. The specification promises a clean slice after both resets, and row 5
of the design review is about this fault class, so the bench was run with the
mutant from random starts. A scratch copy of the RTL with the mutant alone and
a probe of lane 3's state at the end of the first reset ran ``+test=directed``
with ``+verilator+rand+reset+2`` and seeds 7 to 16. In six of the ten runs
lane 3 left the reset with stale state (for seed 12: ``busy 1 loop 1 line 1
beat 0 sweep 1 walk 0/1``), and all ten passed, as did the RTL on the same
seeds. Without the probe, ``+test=reset +seed=5``, ``+test=reset_sweep
+seed=6``, ``+test=directed``, ``+test=abort +seed=4`` and ``+test=axil
+seed=7`` passed from random starts with seeds 1 to 4, on the mutant and on the
RTL (40 runs).

Lane 3's gate is open from the second edge after ``rst_core_n`` rises, while
the beat queue's gate closes then, so any stale line or beat leaves the lane
within three cycles into a queue that takes no edge, and a stale walk or clear
runs to its end or is restarted by the count-only clear at the next job's
start. The mutant check starts from zeros and from ones, where lane 3 holds or
takes its reset values, so what remains is whether the RTL's gating leaves lane
3 idle wherever the two gates differ.

That is proved. The two enables differ only in cycles in which the gate's wake
register is low, and ``lane3_gate_first_stage_inverted`` shows that lane 3 is
quiet in every such cycle: its loop, line, beat, sweep and walk flags are low,
and no take, walk or clear start, prefix sum read or write, flush read or
slot-3 access is presented to it. An edge in a quiet cycle changes only
``loop_forward``, ``line_flush``, ``walk_read_word`` and, at a reset,
``sweep_word``, each of which is loaded again with its valid flag before it is
read, and none of the lane's five macros has an enable then, so the mutant's
runs are the RTL's. The mutant's synchronizer stands in the proof as two flops
beside the gate's own, on the same pin and clock. With ``scan_en`` high, which
the proofs hold at 0, both gates pass every edge.

One proof of that property with the scheduler, the prefix sum, the lanes and
the beat queue kept was undecided when 900 s ended (PDR at frame 30), and so
was the same proof with facts of this kind asserted beside it. The facts are
therefore proved on their own, each over the units that it needs, and assumed
by the proofs after them.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Proof
     - Fact
     - Units kept
   * - ``lane3_gate_queue_facts``
     - The beat queue presents a flush read or a slot-3 access only while the
       lane 3 gate's wake register is high, a flush read only while
       ``tracking`` is set or in the abort cycle and never in the cycle of
       ``flush_done`` or the one after, and ``advance`` is low only in the
       cycle after one with ``scatter`` high.
     - ``scheduler``, ``beat_queue``, ``config_regs``
   * - ``lane3_gate_pass_facts``
     - ``histogram`` is high only in the histogram issue, pass and drain
       states, and ``scatter`` only in the scatter issue, pass and drain
       states.
     - ``scheduler``, ``config_regs``
   * - ``lane3_gate_lane_facts``
     - Lane 3's sweep and walk flags are high only in the count clear and the
       walk, its loop flag only outside ``RADIX_IDLE``, its line flag also
       while ``tracking`` is set, and its beat flag also in the cycle after
       ``tracking`` falls. The prefix sum's pipeline runs only in
       ``RADIX_PREFIX``. Each may also be high in the abort cycle.
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
   * - ``lane3_gate_first_stage_inverted``
     - Lane 3 is quiet wherever the mutant's gate enable differs from the
       RTL's.
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``

Lane and prefix wakes
~~~~~~~~~~~~~~~~~~~~~

Since ``fca27a7`` the lanes' and the prefix sum's wakes use
``dispatch_radix_near`` and ``error_near`` in place of the exact dispatch and
error terms (Clock gates in the units reference). These proofs are of the RTL
alone, not of mutants, and stand in ``make mutant-proofs`` beside the others.
Each wake is true wherever its exact wake is, and the edges that only the
near wakes pass find the units quiet. The exact wakes are added to a copy of
the scheduler, and shadow registers take them on the core clock beside the
gates' own wake registers. The beat queue's facts are proved once more with the
exact wake's register in place of the gate's, since without them the cut
queue's slot-3 enable is free in the added cycles and the lane proof was
undecided after 600 s.

``make mutant-proofs`` with all 26 entries passes in 29.8 minutes on the RTL of
``fca27a7`` (one thread, beside a twelve-thread place-and-route run).

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Proof
     - Form and claim
     - Units kept
     - Result
   * - ``scheduler_wake_near``
     - fact, each exact wake implies its near wake
     - ``scheduler``
     - proved, 7 s
   * - ``scheduler_wake_near_converse``
     - fact, the lanes' near wake implies the exact one (control)
     - ``scheduler``
     - different at step 9, 10 s
   * - ``lane3_gate_exact_queue_facts``
     - fact, the beat queue's facts with the exact wake's register
     - ``scheduler``, ``beat_queue``, ``config_regs``
     - proved, 344 s (844 s in a first run)
   * - ``lane3_gate_exact_wake``
     - check, all four lanes quiet wherever lane 3's gate enable and the
       exact wake's differ, assuming the facts above and the lane 3 gate
       facts
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - proved, 44 s
   * - ``lane3_gate_exact_wake_without_pass_states``
     - check, the same against an exact wake without the pass states
       (control)
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - different, the count clear at a job start, step 29, 41 s
   * - ``prefix_gate_exact_wake``
     - check, no prefix sum start and none of its walk and pipeline flags
       wherever the prefix gate's enable and the exact wake's differ
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - proved, 29 s
   * - ``prefix_gate_exact_wake_without_prefix_state``
     - check, the same against an exact wake without ``RADIX_PREFIX``,
       searched to 700 steps (control)
     - ``scheduler``, ``prefix_sum``, ``radix_lane``, ``config_regs``
     - different, the prefix sum's walk after the count clear and a
       histogram pass, step 297, 163 s

A first control without the dispatch term found no counterexample in 200
steps, because a radix pass starts only after the 128-cycle count clear. The
same control searched to 420 steps fails at step 289, a lane take in the
histogram issue state after a dispatch that its gate had not passed, so the
dispatch term is needed. The pass states' control fails in the count clear,
within the usual 200 steps.

Survivor 15
~~~~~~~~~~~

After an abort in the walk, lane 2's sweep is left active when its clock
gate closes, with a walk read still pending. When the gate opens for the next
job's count clear, the lane writes one or two stale slot-3 records and marks
their pointer words in the beat queue's map of open words, which only a reset,
an abort or a flush read clears. The clear itself restarts with the other
lanes, and the next walk rewrites every record before a flush reads one. The
first flush of that job therefore reads one more word. It writes nothing for
it, but the read takes two cycles ahead of the higher words, so the children
of those buckets are released two cycles later and the job ends two cycles
later.

A job whose open lines all lie in word 127 shows the delay in CYCLES, and
``+test=abort`` now has one. A probe of the beat queue in a scratch copy of the
RTL with the mutant in lane 2 alone shows the extra read of word 29 in the
flush of the second 16-row job, and that flush ends 2 cycles later than the
RTL's. The earlier comparison of writes and descriptors on ``b0e157d``, with
random jobs after the aborts, found no difference, since the delay shows only
where the stale word holds no open line of the next job and a release waits
for that flush.

Earlier survivors
~~~~~~~~~~~~~~~~~

The survivors of the run on ``b0e157d`` were 10 (``config_active`` stuck at
1, proved equivalent on that RTL), 14 (the core reset term of the START
command stuck inactive, seen only with resets shorter than the minimum), 16
(the same fault as survivor 15) and 96 (the same fault as survivor 95). The
current draw does not contain 10 or 14.

Two survivors of the first run are not drawn on the current RTL. Each was
applied to a scratch copy and all eleven runs of that bench passed.

- ``element_input``: ``to_lanes`` stuck at 1 in the load of the first key. The
  first key and bucket are also loaded in cycles that carry no lane beat, but
  the first lane beat of every pass loads them again and the lanes hold
  nothing before it.
- ``plover_rsu``: core reset inverted in the enable of the control clock gate.
  The gate stays closed through an idle core reset, so the command toggles
  keep their value, but the scheduler's copies follow them through the reset
  and no command appears.
