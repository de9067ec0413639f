Runs
====

Every run below is at the slow corner (SS, 0.63 V, 100 C) with the func
constraints, 5% OCV and 28 ps of setup uncertainty. Slack is from the placed
database with ideal clocks, so hold, overflow and DRC are not measured yet.
Cells count the synthesized netlist with buffers and ties.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - synth 1
     - DEPTH 16, 192 spill rows
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 171,522
     - 21,772
   * - place 1
     - DEPTH 16, 192 spill rows
     - detailed placement
     - -240.9
     - -333.8
     - not run
     - not run
     - not run
     - 153,178
     - 19,026
   * - place 2
     - as place 1
     - detailed placement
     - -2,225
     - 
     - not run
     - not run
     - not run
     - 153,178
     - 19,026
   * - place 3
     - as place 1
     - detailed placement
     - -403
     - -340
     - not run
     - not run
     - not run
     - 153,178
     - 19,026
   * - place 4
     - DEPTH 12, 176 spill rows, pipelined queue
     - detailed placement
     - -261.5
     - -411.2
     - not run
     - not run
     - not run
     - 137,938
     - 17,529

Place 1 to 3 used RTL with the two write constructs that Yosys read
differently from the simulator (runs/mutants.rst), so their netlists were not
functionally right; their timing stands as a record of the paths.

Placement
---------

Place 1 missed the -47 ps target by about 190 ps. Its worst paths were the
AXI4-Lite outputs, which were gated combinationally by the core reset (a
``clk_core`` launch into a ``clk_cfg`` output budget), the read mux of the
192-row spill address store (15 to 17 levels), the sorter beat select into
the port pick (19 levels), ``wr_ready`` into the queue (8 levels) and the
sorter's compare-and-shift loop (21 levels). The RTL was changed at each
cause: the control port's outputs now come from ``clk_cfg`` registers, the
spill store is 176 rows and refills through a register, the sorter beats pass
one round-robin register, ``wr_ready`` only enables registers, the sorter
compare is a tree, and ``DEPTH`` went to 12 from the cell count.

Place 2 showed a WNS of -2,225 ps, all of it on ``scan_en``, which the flow
leaves free so that shift paths get repair: the resizer chained 33 buffers on
the 23,000-pin enable. The flow's constraints now set a fanout limit of 24.

Place 4, on the reworked RTL, is at -261.5 ps. All of its 200 worst
endpoints start at ``wr_ready`` (10 levels, about 600 ps of wire and buffer
delay) or at the queue's pick register, and end in the write-port registers
of ``beat_queue``:

.. code-block:: text

   slack     levels startpoint                          endpoint
   -261.5    29     u_beat_queue.pick_result/QN         u_beat_queue.wr_addr[39]/D
   -248.2    10     wr_ready                            u_beat_queue.wr_data[212]/D
   -245.6    30     u_beat_queue.pick_result/QN         u_beat_queue.spare_line[33]/D

The layout picture (``placed.png``) shows why: the queue's 12,000 flops are
spread over the middle of the die, so the write-port registers and the fanout
of ``wr_ready`` are far from the east pins. The next run puts the write-port
registers in a region at the east edge as the plan asks, buffers
``wr_ready`` there, and adds the clock gating of enable flops in synthesis,
which removed 28% of the cells in a trial synthesis of the place 1 RTL
(109,830 against 153,178 cells).
