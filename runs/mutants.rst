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

Survivors
---------

Each survivor of the first run was applied to a scratch copy of the RTL and
all eleven runs passed, which agrees with the reasoning below. In the latest
run, survivor 14 was applied in the same way and all twelve runs passed.
Survivors 10, 16 and 96 of the latest run were not applied. Survivors 16 and
96 are the lane sweep and ``prefix_end`` rows of the first run. None of them is
proved equivalent by the tool.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``element_input``: ``to_lanes`` stuck at 1 in the load of the first key
     - The first key and bucket are also loaded in cycles that carry no lane
       beat, but the first lane beat of every pass loads them again and the
       lanes hold nothing before it.
   * - ``plover_rsu``: core reset inverted in the enable of the control clock
       gate
     - The gate stays closed through an idle core reset, so the command
       toggles keep their value, but the scheduler's copies follow them
       through the reset and no command appears.
   * - ``radix_lane``: abort stuck at 0 in the lane's sweep
     - Lane 2 freezes mid-sweep when its clock stops. Every job starts with a
       count clear, which restarts the sweep, and the stray slot-3 record is
       overwritten by the next walk before a flush reads it.
   * - ``scheduler``: the condition of ``prefix_end`` inverted
     - The registers are loaded one cycle early and again with the same
       values, since their inputs hold from the end of the histogram pass to
       the end of the prefix sum.
   * - ``plover_rsu``: the enable of the control clock gate stuck at 1
       (latest run, survivor 10)
     - The gate is kept open only in cycles with no request, response,
       PENDING, ``irq`` or core reset, and in those cycles every register of
       ``config_regs`` loads the value that it holds.
   * - ``scheduler``: the core reset stuck inactive in the START command
       (latest run, survivor 14)
     - A START toggle can change while the core reset is active only in the
       first two cycles of the synchronized reset: at the clear of the toggles
       on the first ``clk_cfg`` edge of the reset, or from a write taken in
       the cycle before the port closes. The job start that the mutant makes
       from it falls one cycle later, still in the reset, which holds BUSY,
       END and the counters at zero. A scratch bench with shorter core resets
       saw the mutant start a job after a reset held across 2 or 3
       ``clk_core`` edges, where the RTL starts none, and agree with it from
       4 edges on. The specification's minimum is 16 cycles. With a reset
       across 1 or 2 edges the RTL itself starts a job from the cleared
       toggle. A probe in a scratch copy of the mutant counted 62 such toggle
       changes in the reset, reset_sweep and axil runs, each followed by a
       cycle still in reset.
