Mutant check
============

The mutant check of ``signoff`` was run on the RTL with DEPTH 12 and the
eleven bench runs.

.. list-table::
   :header-rows: 1

   * - Bench
     - General draw
     - Control draw
     - Verdict
   * - before the cases below
     - 25 of 30 (26 needed)
     - 19 of 20 (14 needed)
     - fail
   * - with the cases below
     - 27 of 30 (25 failed, 2 hung)
     - 19 of 20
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

Survivors
---------

Each survivor was applied to a scratch copy of the RTL and all eleven runs
passed, which agrees with the reasoning below. None of them is proved
equivalent by the tool.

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
