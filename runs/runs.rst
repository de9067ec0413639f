Runs
====

Every run below is at the slow corner (SS, 0.63 V, 100 C) with the func
constraints, 5% OCV and 28 ps of setup uncertainty. Slack of a placed
database is with ideal clocks; after the clock tree it is with propagated
clocks, and hold is the worst of the slow and fast corners.
Cells count the synthesized netlist with buffers and ties. From place 5 on, the
cell area is the synthesized standard-cell area (Yosys, Liberty areas without the
24 macros).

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
   * - place 5
     - address stage, clock gating
     - detailed placement
     - -164.4
     - -376.7
     - not run
     - not run
     - not run
     - 97,818
     - 13,844
   * - place 6a
     - as place 5, ROWS decode not yet registered
     - detailed placement
     - -168.9
     - -262.0
     - not run
     - not run
     - not run
     - 92,549
     - 13,188
   * - place 6b
     - as place 6a
     - detailed placement
     - -98.8
     - -23.2
     - not run
     - not run
     - not run
     - 93,228
     - 13,251
   * - place 7
     - registered searches, commit cf772c3
     - detailed placement
     - -49.1
     - -0.22
     - not run
     - not run
     - not run
     - 89,431
     - 13,087
   * - place 8
     - flush count from the delayed acceptance
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 90,376
     - 13,127
   * - place 9
     - reset copies for the gates, frozen RTL c380d4f
     - detailed placement
     - -5.1
     - -0.005
     - not run
     - not run
     - not run
     - 90,466
     - 13,136
   * - cts 8
     - as place 8, commit 42cef14
     - clock tree, setup repair
     - -174.1
     - -23.9
     - -365.4
     - not run
     - not run
     - 90,376
     - 13,127
   * - place 10
     - frozen RTL; spill store ungated
     - detailed placement
     - -68.2
     - 
     - not run
     - not run
     - not run
     - 102,526
     - 14,174
   * - cts 10
     - as place 10
     - clock tree, setup and hold repair
     - -226.5
     - -20.0
     - -118.9
     - not run
     - not run
     - 102,526
     - 14,174
   * - grt 10
     - as place 10
     - global routing, stopped after 10 rounds
     - 
     - 
     - 
     - 21,327
     - not run
     - 102,526
     - 14,174
   * - place 11
     - tree search for the flush word, commit 5a3ef36
     - detailed placement
     - +3.7
     - 0.0
     - not run
     - not run
     - not run
     - 
     - 
   * - place 13
     - as place 11; write port ungated; staggered count macros
     - resizer repair, stopped
     - about -140
     - -109.5 at the start
     - not run
     - not run
     - not run
     - 
     - 
   * - place 14
     - as place 11; write port gate at its port; staggered count macros, commit a82eeff
     - detailed placement
     - +8.2
     - 0.0
     - not run
     - not run
     - not run
     - 116,694
     - 15,497
   * - cts 14
     - as place 14
     - clock tree, setup and hold repair
     - -375.8
     - -2.0
     - -135.3
     - not run
     - not run
     - 116,694
     - 15,497
   * - grt 14
     - as place 14
     - global routing, stopped in round 12
     - 
     - 
     - 
     - 6,930
     - not run
     - 116,694
     - 15,497
   * - grt 15
     - as place 14; M4-M7 adjustment 0.1
     - global routing rounds done; stage stopped on GRT-0116
     - 
     - 
     - 
     - 277
     - not run
     - 116,694
     - 15,497
   * - grt 16
     - as place 14; the flag on every call
     - global routing done; repair at global routing stopped
     - -446.3
     - -35.7
     - -166.2
     - 277
     - not run
     - 116,694
     - 15,497
   * - place 17
     - as place 14; write port control at the port, chains by clock net (trial)
     - detailed placement
     - +0.3
     - 0.0
     - not run
     - not run
     - not run
     - 116,694
     - 15,497
   * - cts 17
     - as place 17; reset copies clocked with their gates (trial)
     - clock tree, setup and hold repair
     - -104.9
     - -0.43
     - +1.3
     - not run
     - not run
     - 116,694
     - 15,497
   * - grt 17
     - as cts 17
     - global routing rounds done; stopped in repair
     - -221.0
     - 
     - -80.0
     - 1,170
     - not run
     - 116,694
     - 15,497
   * - grt 18
     - as place 14; clock nets on the default rule; no timing repair
     - global routing done; stage stopped on EST-0005
     - -424.2
     - 
     - -183.5
     - 354
     - not run
     - 116,694
     - 15,497
   * - place 19
     - as place 17; the abort inverter copied for the port (trial)
     - detailed placement
     - +5.8
     - 0.0
     - not run
     - not run
     - not run
     - 116,694
     - 15,497
   * - cts 19
     - as place 19
     - clock tree, setup and hold repair
     - -137.4
     - -0.56
     - +2.1
     - not run
     - not run
     - 116,694
     - 15,497
   * - grt 20
     - as place 14; no antenna step
     - global routing and slew repair done
     - -439.1
     - -79.3
     - -281.4
     - 354
     - not run
     - 116,694
     - 15,497
   * - route 20
     - as grt 20
     - detailed routing, stopped in track assignment
     - 
     - 
     - 
     - 354
     - not run
     - 116,694
     - 15,497
   * - probe 21
     - as place 19; count macros lying (trial)
     - global placement, global routing without tree
     - 
     - 
     - 
     - 0 (163 upright)
     - not run
     - 116,694
     - 15,497
   * - place 22
     - element input fix (``b71b2e9``), set-up without V7
     - detailed placement
     - -47.2
     - -0.05
     - not run
     - not run
     - not run
     - 113,263
     - 15,086
   * - cts 22
     - as place 22
     - clock tree, setup and hold repair
     - -429.3
     - -1.8
     - -122.4
     - not run
     - not run
     - 113,263
     - 15,086
   * - grt 22
     - as place 22
     - global routing and slew repair done
     - -423.3
     - -252.9
     - -240.4
     - 27
     - not run
     - 113,263
     - 15,086
   * - route 22
     - as place 22
     - detailed routing, 12 iterations
     - 
     - 
     - 
     - 27
     - 89
     - 113,263
     - 15,086
   * - final 22
     - as place 22, ECO stage off
     - GDS, whole sign-off run
     - -415.2
     - -513
     - -190.9
     - 27
     - 89
     - 113,263
     - 15,086
   * - trial 23
     - as place 22; write port held at the port, reset copies, chains by clock, count macros of probe 23
     - global routing
     - -429.1
     - 
     - -90.4
     - 9,633
     - not run
     - 113,263
     - 15,086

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

Place 5 took the three changes of that plan that the paths supported. The
35-bit address add got a pipeline stage of its own (the pick register now
carries the selected base), and Yosys's ``clockgate`` turns every set of eight
or more flops on one enable into an ICG ahead of flop mapping (274 gates, their
test enables joined to ``scan_en`` when the chains are stitched). Cells fell to
97,818 and WNS to -164.4 ps. A region for the port registers was not needed:
with the gates, ``wr_ready`` drives one ICG enable instead of 300 feedback
multiplexers.

The worst paths of place 5 were no longer long by logic but by mapping: the
128-bit search for the lowest open flush word, the ROWS compare into the
scheduler, the lane counters' increment and the prefix adders all came out as
ripple chains of 15 to 40 OR3, AND5 or MAJ gates.

.. code-block:: text

   -164.4  29  u_config_regs.rows[2]/QN          u_scheduler.passes[31]/D
   -163.9  32  u_beat_queue.open_words[127]/QN   u_lane1_slot3.macro/addr_in[1]
   -157.5  26  u_sorter0.entry_elements[736]/QN  u_sorter0.entry_elements[704]/D

ABC's ``-D`` target does not reach the stock speed script, whose ``&nf``
mapper has no delay target (runs with ``-D`` 450 and 550 gave the same
netlist, 99,345 cells, and were stopped). Two mapping scripts were placed
side by side: ``map -D 600`` (place 6a, -168.9 ps) and the stock area script,
whose ``map`` maps for delay first (place 6b, -98.8 ps, TNS -23 ns). Place 6b's
script was kept.

Place 7 then removed the RTL causes that remained in place 6b: ROWS is decoded
into scheduler registers and a job starts a cycle after its command (the
scheduler's clock gate passes that edge), the lowest open flush word is
registered, a spilled row's address is written a cycle late and read through a
one-hot row select, and the watermark follows an accepted flush beat a cycle
late. It reaches -49.1 ps and -0.22 ns over 12 endpoints, 2.1 ps short of the
-47 ps target. Its worst endpoints are the flush-beat counter behind
``wr_ready`` (four bits, -49.1 to -20.4 ps), the flush word search (-33.1 ps)
and the prefix adders (-14.7 ps):

.. code-block:: text

   -49.1   14  wr_ready                          u_beat_queue.flush_outstanding[5]/D
   -33.1   65  u_beat_queue.open_words[127]/QN   u_beat_queue.next_word[0]/D
   -14.7   34  u_prefix_sum.counts[1][59]/QN     u_prefix_sum.total[57]/D

Place 8 counts the flush beats still outstanding from the same delayed
acceptance as the watermark, so ``wr_ready`` reaches one register in the
queue. Every endpoint meets timing at the slow corner after placement (WNS
0.0 ps, TNS 0.0 ns).

Clock tree
----------

The first tree (cts 7, on place 7) and the second (cts 8, on place 8) were
built with BUFx12 buffers, the clock wires at M5's resistance, the SRAM clock
pins hung on the nearest leaf of their own unit's tree after the build, and
the ``clk_cfg`` tree delayed by a buffer chain to the mean register arrival of
``clk_core``. The tree report of cts 8 shows what binds:

.. code-block:: text

   FLW-0974 mean register arrival at the slow corner: clk_core 597.2 ps, clk_cfg 296.8 ps
   FLW-0986 before repair: setup -514.7 ps, hold -361.0 ps
   FLW-0989 after repair: setup -174.1 ps, hold -365.4 ps

   clk_core setup skew   653.2 u_core_reset_sync.second_stage/CLK  -175.1 u_queue_gate.gate/CLK
   clk_core hold skew    474.5 u_beat_queue.spill_write_address[4]/CLK  -930.3 u_lane0_slot3.macro/clk

The insertion delay, about 600 ps, is twice what a tree of this size gives
without gating. The 14 unit clock gates sit near the root (175 to 250 ps), so
their enables, launched by registers at 600 to 670 ps, have the period less
about 450 ps. Every enable passed the reset's buffer tree to 22,000 flops: the
worst, ``u_queue_gate.gate/ENA`` from ``u_config_reset_sync.second_stage``,
missed by 174 ps after repair. The RTL now gives the gates and the
scheduler's command logic a copy of the synchronizer's second flop (a cell of
its own, since synthesis merges equal registers).

The SRAMs' clock pins came out 300 to 400 ps later than the registers that
drive their inputs, because each hangs on one of the two leaves that its
unit's ungated registers have, up to 174 um from the leaf's buffer. Hold
repair at that point (cts 7) made 310 rounds and 1,158 buffers and moved the
hold TNS only from -361 to -325 ns, so it was switched off for this pass. The
scan enable's hold checks were dropped from the flow's constraints after the
tree: the tester changes ``scan_en`` only with the clocks held, and from an
input delay of zero each of its pins missed by the insertion delay.

Cts 10 (place 10's netlist, six threads) hung the SRAM clock pins in a new
way: each gets a BUFx4 beside its pin, with a repeater for each further
60 um, driven from the net of its own clock net's tree whose arrival plus
the branch's estimated delay is nearest the mean arrival of that tree's
flops; each pin is then measured and a branch more than 25 ps off is built
again with its own error added (flow/macro_clocks.tcl). The pins came
within 60 ps of their flops, 24 of the 28 within 20 ps, against 300 to
400 ps in cts 8. Hold before repair went from -330.1 ps to -105.2 ps:

.. code-block:: text

   FLW-0985 u_lane0_slot0.macro/clk from delaynet_83_clk_core, 94.4 um, 2 buffers: 653.6 ps against the flops' 649.3 ps
   FLW-0985 u_stack.u_bank2.macro/clk from delaynet_118_clk_core, 6.6 um, 1 buffers: 678.4 ps against the flops' 737.9 ps
   FLW-0970 macro clock pins placed within 59.7 ps of their trees' flops
   FLW-0986 before repair: setup -592.4 ps, hold -105.2 ps
   FLW-0989 after repair: setup -226.5 ps, hold -118.9 ps

Hold repair, now switched on, added 14,255 buffers in about 15 minutes, and
left the scan input port ``scan_in[7]`` into ``u_config_regs`` short. The
worst setup endpoint, -592.4 ps before repair and -226.5 ps after, is the
enable of the clock gate on the write port register (324 flops), whose load
enable comes from the ``wr_ready`` input and whose gate is clocked about
300 ps ahead of the flops. Setup repair worked on that endpoint alone
(``-repair_tns 0``) and left 1,466 endpoints and 20 ns of TNS. From the
next run, synthesis leaves the write port register out of the clock gating,
and the repair after the tree works on every violating endpoint, as at
placement.

Place 9 is the frozen RTL with those reset copies, on the outline that its
own synthesis gives (which is the outline of place 8 too). It reaches -5.1 ps
and -5.3 ps over three endpoints at placement. Its picture
(``placed.png``) shows the logic packed into the horizontal band between the
two macro rows and into the vertical channels between macros, with the
macro rows' outer corners left empty.

Global routing
--------------

Global routing of cts 8 (grt 8, eight threads) spent 25 minutes on pin
access and then entered the router's overflow iterations. All 30 rounds
(about 3 minutes each) left overflow; the router then took the non-default
rule off 17 clock nets and began a second set of rounds, and the run was
stopped after its sixth, 115 minutes in. The report of round 25 has 2,262
overflowing gcells with a total overflow of 52,942 tracks, two thirds of it
in x 160 to 220 um, y 40 to 80 um, below the centre band of the die:

.. code-block:: text

   region (um)        overflow
   x 200, y 40          12,863
   x 180, y 40          11,778
   x 200, y 60           7,691
   x 180, y 60           4,370

   capacity:15 usage:208 overflow:193  (193.8, 57.0)  clknet_0__084525_ clknet_0__084412_ ...

The worst gcells are crossed by the first-level nets of many gated clocks at
once, which the tree routes with double width and spacing. Which gates are
clustered there was read from the tree's database (cts 8): the 25 x 17 um
window around the worst gcell holds 90 ICGs and 197 BUFx12 clock buffers.
Every one of the 90 gates belongs to the spill address store, whose 176
rows of 31 bits each had a gate of their own (176 of the 274 gates). The
gates sit together beside the row decoder, while the placer spreads each
row's 31 flops along the bit columns of the refill read, 120 to 270 um
wide, so the tree builder gave each of the 176 gated nets its own tree of
BUFx12 with double-width, double-spacing first-level nets, and all of them
start in the same few gcells:

.. code-block:: text

   _151479_ at 186.2 50.5  sinks 31  x 121.3-251.0  y 37.3-64.0  u_beat_queue.spill_meta[2][31]
   _151482_ at 194.6 50.2  sinks 31  x 123.3-265.4  y 32.1-68.6  u_beat_queue.spill_meta[2][137]
   ...
   176 u_beat_queue.spill_meta   10 u_beat_queue.entry_data   5 u_element_input.record_count ...

Synthesis now leaves the spill address store out of the clock gating
(its flops keep a feedback mux), from place 10 on. The layer adjustments
were left as they were, so that the effect of this change can be read alone.

Place 10 and 11
---------------

Place 10 is the frozen RTL with the spill store ungated: 102,526 cells after
synthesis (12,060 more than place 9, the feedback muxes), 112 clock gates,
and a placed WNS of -68.2 ps. Its worst path is the flush-word search, now
64 gate levels (the loop over 128 words gave a priority chain), and the
scheduler's pass counter, whose increment came out as a 30-level AND chain:

.. code-block:: text

   -68.2   64  u_beat_queue.open_words[123]/QN   u_beat_queue.next_word[0]/D
   -44.0   45  u_beat_queue.open_words[127]/QN   u_beat_queue.next_word[1]/D
   -24.1   30  u_scheduler.clear_start/QN        u_scheduler.passes[31]/D

The search is now written as a tree of seven levels (the lowest open word's
index from the two halves at each level), the same function as the loop,
which a random comparison of 20,000 words against the loop showed in Icarus
and Verilator, and which the bench passes (17 of 17). Place 11, with that RTL, reaches +3.7 ps
at placement.

Grt 10 (cts 10, six threads) took 20 minutes of pin access and then kept
its overflow through the first ten rounds (22,450 tracks after five, 21,327
after ten); it was stopped. With the spill store ungated, the overflow has
left the place of grt 8 and lies almost all (18,508 of 21,327) over the four
128x64 count macros, each 8.4 x 33.6 um, which stand in the middle band
under the north row and over the south row at the same x (80 and 171 um):

.. code-block:: text

   region (um)        overflow (round 10)
   x 160, y 40          7,010
   x 160, y 100         5,099
   x 160, y 60          3,996
   x 160, y 120         3,078
   x 80,  y 60            477

Each pair leaves 32 um of the 99 um band between them, and over a macro only
M6 runs across (M1 to M4 are its obstruction), so every net that crosses the
band from west to east at those x shares that gap: the staging macros' read
data, the count read data, the sorter and queue buses and the first-level
clock nets. The south lanes' count macros now stand at the mouth of their
second channel (slots 2 and 3), so that at any x only one count macro
narrows the band, to two thirds of its height. The change was judged by a short global
routing of the globally placed databases, without the clock tree and pin
access, five rounds, the same layer adjustments: 6,032 tracks of overflow on
the first floorplan (place 10), 1,127 on the staggered one (place 13), of
which 461 over the count macros.

Place 12 and 13 left the write port register out of the clock gating, as
cts 10 suggested. Without the gate, ``wr_ready`` selects 324 feedback
multiplexers at the east edge, and the resizer's repair of place 13 started
at -274.2 ps over 1,348 endpoints (TNS -109.5 ns), all in the write port
register, and stood at about -140 ps after 440 of its 2,000 rounds, a
round a second. Both runs were stopped. The gate is kept: its cost is the
gate's early clock, and its enable path had grown because global placement
put the gate 230 um from the port. From place 14 on, the gate is fixed
before global placement in the first free site west of the ``wr_ready``
pin (``flow/port_gate.tcl``), so that the placer draws its enable logic
there too. Place 14 (frozen RTL with the tree search, spill store ungated,
write port gate fixed 5.2 um from ``wr_ready``, staggered count macros)
reaches +8.2 ps at placement.

Cts 14 (eight threads, 27 minutes) is the tree of the first full pass. The
SRAM clock branches came within 55 ps of their flops. The mean register
arrival of ``clk_core`` rose to 752.9 ps (593 to 623 ps in cts 10), and
20 delay buffers brought ``clk_cfg`` to it. Hold repair added 17,278
buffers:

.. code-block:: text

   FLW-0986 before repair: setup -464.1 ps, hold -183.7 ps   (TNS -108.8 ns, -190.3 ns)
   FLW-0989 after repair:  setup -375.8 ps, hold -135.3 ps   (TNS -2.0 ns, -51.8 ns)

   _204386_/ENA (write port gate)   -375.8   from wr_ready, input delay 470 ps at 783.6 ps
   u_queue_gate.gate/ENA            -203.3   from u_core_reset_sync.gate_stage
   u_core_reset_sync.first_stage/SI -135.3   hold, scan shift path
   u_stack.depth[4]/SI              -119.6   hold, scan shift path

The write port gate is clocked at 375.0 ps, 408 ps ahead of the mean
arrival that the port budget counts from, so its enable has the period
less 470 ps of input delay and 408 ps: with no logic at all it would miss.
Its enable also crosses the die twice (three BUFx6f, 137 ps), because
``wr_ready`` enters at the south end of the east edge and the gate was
fixed beside it, while the enable logic sits with the write port register
at y = 120 um. A trial on the cts 10 database that replaced each late gate
by copies at its tree's leaves (each copy clocked a gate delay before its
flops) made the worst enable -773.6 ps, from the unbuffered enable nets to
46 far copies, and was dropped. What remains: the tree's delay behind the
gates, the gate's place beside its logic rather than the pin, and the
unit gates' enables (``u_queue_gate`` -203.3 ps).

Grt 14 (eight threads) took 15 minutes of pin access. Its overflow after
five rounds was 4,831 tracks (grt 10: 22,450), but it rose to 6,930 after
ten, so the run was stopped in its twelfth round. Most of it (4,798) still
lies over and beside the count macros, now at four different x:

.. code-block:: text

   region (um)        overflow (round 10)
   x 160, y 120         1,297   lane 1 count macro
   x 200, y 40          1,157   lane 3 count macro and slot channel
   x 160, y 100         1,074
   x 120, y 40            837   lane 2 count macro

Grt 15 starts again from the same tree with less capacity held back on M4
to M7 (0.1 against 0.2; M2 0.3, M3 0.25), since only M5 to M7 cross a count
macro, and lets the router through after ten rounds with its overflow, so
that detailed routing shows what remains.

Grt 15 (14 threads) took 10 minutes of pin access and 73 minutes of
routing. The router took the non-default rule off seven clock nets, one at
a time, each starting another set of rounds, and ended with 277 tracks of
overflow (M6 150, M4 106, M2 12), down from 3,345 after the first five
rounds:

.. code-block:: text

   GRT-0096 Final congestion report:
   M4    1105621   539498   48.80%   3 / 0 / 106
   M6     878513   327281   37.25%   2 / 0 / 150
   Total 6240782  2558092   40.99%   9 / 4 / 277
   GRT-0303 Global routing runtime = 01:12:48

The stage then stopped on GRT-0116: after its power recovery, the stock
script routes the changed nets again without the flag that let the first
call through. Every global routing call of the stage now takes the flag
(``flow/route_layers.tcl``), and the next run repeats the stage with it (a first start was stopped
during its pin access).

Grt 16 (14 threads, commit ``e51f030``) repeated the stage with the flag on
every call. Its routing took the same course as grt 15: seven sets of ten
rounds, one after each non-default rule that the router took off a clock net
(GRT-0273), 64 minutes, and 277 tracks of overflow at the end. Timing with
global-route parasitics was far worse than the tree's estimate:

.. code-block:: text

   FLW-0991 after global routing: setup -476.1 ps, hold -231.7 ps
   tns max -118293.4   tns min -174713.2
   u_beat_queue.spill_meta[0][1598]/D   -476.1   (setup)
   u_beat_queue.wr_data[25]/SI          -231.7   (hold)

Repair of slew and capacitance added 473 buffers. Setup repair then took
40 minutes and brought the violating endpoints from 3,356 to 316, with WNS
from -583.6 ps to -446.3 ps (``u_beat_queue.refill_meta[5]``) and TNS to
-35.7 ns. Hold repair found 7,463 endpoints (WNS -189.8 ps, TNS -137.7 ns)
and, since each change is routed again in the congested grid, mended about
0.5 ns of TNS every 90 seconds: after 190 rounds and 623 buffers it stood at
-124.6 ns, and the run was stopped. At that rate it would have taken hours.

Two changes follow. The clock nets lose their non-default rule before
global routing, so the rounds run once (``flow/route_layers.tcl``). Global
routing no longer repairs timing; it reports it, and setup and hold are
repaired after detailed routing, on extracted parasitics, in a scripted ECO
stage (``flow/route_repair.tcl``). Grt 18 starts again from the cts 14
database with both.

Grt 18 started again from the cts 14 database with the rule taken off 403
clock nets. The rounds ran once, and routing took 14 minutes against 64,
for 354 tracks of overflow against 277 (M6 215, M4 115). Timing with
global-route parasitics was a little better than in grt 16, since the clock
nets are shorter without the wider spacing:

.. code-block:: text

   GRT-0303 Global routing runtime = 00:13:51
   Total  6240782  2503470  40.11%  9 / 5 / 354
   FLW-0991 after global routing: setup -424.2 ps, hold -183.5 ps

Repair of slew and capacitance added 367 buffers. The stage then stopped:
``repair_antennas`` found no diode in the kit (GRT-0246), and the parasitics
estimate after it and ``check_antennas`` found no global routing
(EST-0005). The kit has no antenna rules, so the stage no longer repairs or
checks antennas, and the sign-off run's antenna check of the routed wires
stands. Grt 20 repeated the stage from the cts 14 database and ended in
44 minutes, with the same 354 tracks of overflow. After the slew repair,
timing with global-route parasitics was:

.. code-block:: text

   FLW-0994 after repair: setup -439.1 ps, hold -281.4 ps
   tns max -79271.8   tns min -192320.2

Detailed routing
----------------

Route 20, the first detailed routing of the block, read the grt 20 database
at 14 threads. Pin access took 9 minutes, and the router stopped at the
start of track assignment on a segmentation fault:

.. code-block:: text

   DRT-0167 List of default vias: ... Layer V7 default via: none
   DRT-0267 cpu time = 01:55:28, elapsed time = 00:08:58
   DRT-0181 Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs()

The generated technology keeps V7 and the pad layer above M7, with no via
through V7, and the detailed router takes the top routing layer from the
technology unless it is told otherwise. The router refused
``-top_routing_layer`` (DRT-0509, which points to ``set_routing_layers``),
and a third start, with ``set_routing_layers -signal M2-M7 -clock M4-M7``
in a hook of its own (``flow/detail_route.tcl``), stopped at the same place.
The same fault was seen on a scratch copy of another placement with only
the count macros' nets.

The fault was then reproduced on the flow's small ``gcd`` example with the
generated set-up, once its power grid had M7 straps, and not with the kit's
own platform nor with a copy of the set-up without V7 and the pad layer:

.. list-table::
   :header-rows: 1

   * - gcd, detailed routing
     - shapes on M7
     - result
   * - kit platform
     - 0 and 12
     - routed, no violation
   * - generated set-up
     - 0
     - routed, no violation
   * - generated set-up
     - 12
     - segmentation fault in ``initFixedObjs``
   * - generated set-up without V7 and the pad layer
     - 12
     - routed, no violation

On a scratch copy of the block's database (pin access skipped, so that
track assignment starts after a minute), removing the M7 straps moved the
fault to ``assignIroute_availTracks``, and removing also the 2,015 nets with
M7 guides let track assignment end. The router takes the via of the cut
above a layer whenever a routing layer lies two levels up, which the pad
layer is, and V7 had none. V7 is the cut under M8, so the set-up now drops
V7 and the pad layer with M8, M9, V8 and V9 (``scripts/make_platform.tcl``,
commit ``d0a14f8``). This changes the technology of every database, so the
next pass starts again from synthesis.

Post-route ECO stage
--------------------

Timing repair after detailed routing is a stage of its own (``make eco``,
``flow/eco.tcl``). It reads the routed database with its filler cells,
extracts it with the kit's rules, repairs setup and then hold at both
corners, legalises the new and resized cells with the others locked, and
routes again. The stage was tried on the flow's ``gcd`` example (routed with
the kit's platform, four threads) before the block's first routed database
existed. Two ways of routing only the changed nets failed there:

.. code-block:: text

   global_route -start_incremental, then repair_timing:
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_496_/CON'
   and net '_075_' at grid (2565, 5985): found route to 1 pins, expected 2

   wires taken off the 80 changed nets only, new global routing, detailed_route:
   Completing 100% with 4631 violations.   (45 in the routing stage)
   Error: _163_ 19 pin not visited #guides = 139
   [ERROR DRT-0206] checkConnectivity error.

On a routed block ``repair_timing`` takes the parasitics of every net it
changes from routes rebuilt out of the database, and those miss pins. The
script holds off the routed test while it repairs, so that changed nets are
estimated from placement and the others keep the extracted values. The
detailed router, started on a database that keeps the wires of the nets
left alone, routed every net again over them. The stage therefore takes
every signal wire off and routes the block again from a new global routing,
which costs about as much as the routing stage.

.. list-table::
   :header-rows: 1

   * - gcd, extracted
     - setup (ps)
     - hold (ps)
     - routing markers
   * - routed, before the ECO
     - -785.6
     - -11.6
     - 0
   * - after the ECO (30 cells added, 5 resized)
     - -795.5
     - +8.6
     - 0

The example's clock is out of its reach, so only hold shows the repair.
``PLOVER_ECO=0`` passes the routed database through unchanged.

First routed block
------------------

Pass 22 ran the flow from synthesis on the new set-up (11 threads). Global
routing (grt 22, 46 minutes) ended its rounds with 27 tracks of overflow
(M4 18, M6 7, M2 1, M5 1), still over the count macros of lanes 1 and 3.
Detailed routing (route 22, 2 h 9 min) passed track assignment and ended
after its 12 iterations with 89 markers:

.. code-block:: text

   markers by iteration: 81088 24289 23254 3671 1366 705 409 254 221 185 139 104 89
   Viol/Layer       M2   V2   M3   V3   M4
   Corner Spacing   10    0    6    0    0
   EOL               7    0    1    0    0
   Metal Spacing     3    0    4    0    4
   Short            20    1    1    0    1
   eolKeepOut       27    0    3    0    0

The final stage (ECO stage off) wrote the GDS, and ``make signoff`` ran
``signoff run`` whole on it. Every check that failed is listed in
``signoff/pending`` with its figure:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.4152 ns, wr_ready to _197522_/ENA; 7009 of 48444 endpoints miss
   FAIL  slack   hold/func/FF: -0.19087 ns, u_beat_queue.spill_meta[0][246]/QN to u_beat_queue.wr_data[52]/SI
   FAIL  routing 89 markers in 16 rules, 20 shorts
   FAIL  lvs     13 shorts
   FAIL  ir      drop/VDD 3.0416 %, drop/VSS 3.0886 % (at most 3)
   FAIL  clocks  port_skew/func/SS/clk_core 0.18964 ns (at most 0.046875); slew/func/TT 327.01 ps (at most 60)
   FAIL  crossings reset/rst_core_n: stage 1 of 2 must feed one flip-flop of its own clock
   PASS  gatesim (final netlist, every run from four starts), bench, coverage, mutants, goals

The flow's own extraction gave setup -422.9 ps and hold -203.7 ps. The
setup misses start at ``wr_ready`` and end at the write port's clock gate,
as after the tree; the hold misses are scan shift paths between gated trees
whose skew grew with the routed clock wires. Trial 23 (the write-port,
reset-copy and scan-chain changes of cts 17 and 19 with the count macros of
probe 23, four threads) reached setup -183.5 ps and hold +6.2 ps after the
tree with 9,435 hold cells, but its global routing ended with 9,633 tracks
of overflow at 54.7% usage against 40.2%, so those changes need their wire
demand read before they join the flow. The ``make checks`` step of
``make signoff`` did not run (its target test failed under pipefail). Run
by hand on the final database, the reset check, Vt mix (SLVT 8.7% of
139,230 cells), grid share (M6 34.1%, M7 34.5%) and the GDS layer check (no
shape above M7) pass, and utilization fails (59.9% at the floorplan, 68.7%
routed). The scan shift simulation of the final netlist passes on all eight
chains, the clock slew check fails at both corners in both modes, and the
skew check reports its figures:

.. code-block:: text

   scan_shift: chain 6, 3280 flops, pattern intact, walking one after 3280 shifts
   check_scan_shift: PASS
   check_clock_slew: slow func: worst slew 462.4 ps at clkbuf_leaf_29__107460_/A, 61 pins over their limit
   check_clock_slew: fast func: worst slew 469.5 ps at clkbuf_leaf_29__107460_/A, 66 pins over their limit
   check_skew: slow func: clk_core skew 336.6 ps over 22960 flops (late arrivals 677.0 to 1013.6 ps)
   check_skew: slow func: clk_cfg skew 19.8 ps over 181 flops

The SDC sets no clock-path slew limit, so the clock slew check applies
Liberty's 320 ps at cells and 227 ps at macros. The shift results equal the
func ones at each corner.

The crossings check's reason was taken into the RTL (commit ``c6a9910``):
the clock-gate reset copy is now a library AND gate on the second stage's
output, active in exactly the reset's cycles, so the first stage feeds the
second alone and the gates' enables still avoid the reset's buffer tree. The
RTL bench (17 of 17), coverage and the reset check pass on it. The mutants
check passes, with one new survivor, the copy's ``scan_mode`` input stuck
at 1, which no bench run could see. Final 22 predates the change, so the
crossings row stays pending until the next final database is checked.

The count macros of probe 23 joined the flow (commit ``266f9d1``, review
row 18). The floorplan check's new rules fail on the floorplan of place 22,
as they must:

.. code-block:: text

   u_lane1_count.macro is MY, R0 expected
   u_lane1_count.macro is west of lane 1 slot 3
   u_lane2_count.macro is east of lane 2 slot 0
   u_lane3_count.macro is MY, R0 expected

Sign-off run of the unrouted state
----------------------------------

With no routed database, ``signoff run signoff/plover_rsu.toml`` was run
whole on commit ``4a12330`` (six threads) to list what fails. Every check
that reads the final database stopped on its absence. Of the rest, lock,
design, bench (17 of 17), coverage (99.8% of lines, 99.6% of branches),
mutants, size (figure synth_cells 1.1667e+05) and goals (``bench_pass_mbps`` 34,128) pass.
The gate-level simulation of the synthesized netlist fails, which had not
been run before:

.. code-block:: text

   FAIL  gatesim      0 of 13 items passed, 891 s
         fail synth/test=directed: fails from seed1, seed2, seed3, ones:
              BENCH FAIL at 3919.453 ns: result index 1 repeats row ID 0
         fail synth/test=overflow: fails from seed1, seed2, seed3, ones:
              job of 13772 rows on 2 columns ended with END 1, expected 2

Twelve of the thirteen runs fail from every start, from the first small
job on, while the same runs pass on the RTL. A comparison of every
register that survives synthesis, at each clock edge of ``test=directed``
in both simulations, found the first difference at 3,604 ns in
``u_element_input.lane_element``: the lanes whose source element was 2 or
3 received zeros. The steering index ``int'(2'(lane - int'(lfsr[1:0])))``
is signed, so elements 2 and 3 gave -2 and -1; Verilator wrapped the
part-select and Yosys read the out-of-range select as undefined, which
``setundef -zero`` made zero. The unit's own Yosys netlist in place of its
RTL reproduced the failing lines exactly, and with an unsigned 2-bit source
index every run passed. With that fix (commit ``b71b2e9``), the RTL bench
gives the same figures, and the gate-level runs of the new synthesized
netlist (113,263 cells) pass from all four starts:

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 498 s
         error final/build: files.odb: there is no file .../6_final.odb

Trials for the next pass
------------------------

A reading of the cts 14 database (placement parasitics, both corners) found
three causes behind its timing:

- The write port gate's enable logic and the three flops that it reads
  (``wr_valid``, ``spare_valid``, ``address_valid``) were placed at x = 56 um
  beside the scheduler, while the gate stood at the east edge, so the
  enable crossed the die twice. Only about 60 ps of the 354 ps from the port
  to the gate was logic. Its 324 flops include 30 that drive no port and
  were placed at x = 20 to 80 um, so the gate's subtree spanned the die and
  the gate was clocked 347 ps ahead of its flops.
- ``u_queue_gate``'s enable is launched by the core reset copy, which the
  tree builder balanced with the gated registers at 837 ps behind 27 delay
  buffers.
- 12,498 of the 17,278 hold buffers stood on scan shift hops, and 10,915 of
  the 23,133 hops joined flops under different clock gates, whose clock
  paths share little. Chains were ordered by place only.

Place 17 and cts 17 tried all three fixes on a branch of the flow: the
write port gate, the flops that its enable and data selects read, the logic
between them and the 30 gated flops that drive no port are held in the east
column at mid-height during global placement; the reset copies are taken
off the tree for its build and hung on it at the mean clock of the gates
that they open; and each chain visits the flops of one clock net after
another, each group ordered by place. Place 19 and cts 19 added a copy of
the abort flop's inverter for the write port enable, since in cts 17 the
placer had pulled the shared inverter east and the lane gates' enables
crossed the die.

.. list-table::
   :header-rows: 1

   * - After the tree, SS
     - cts 14
     - cts 17
     - cts 19
   * - setup WNS (ps)
     - -375.8
     - -104.9
     - -137.4
   * - setup TNS (ns)
     - -2.0
     - -0.43
     - -0.56
   * - hold WNS (ps)
     - -135.3
     - +1.3
     - +2.1
   * - hold buffers
     - 17,278
     - 7,479
     - 9,388
   * - mean clk_core arrival before repair (ps)
     - 752.9
     - 613.4
     - 605.4
   * - scan hops across clock nets
     - 10,915
     - 113
     - 
   * - scan wire at global placement (mm)
     - 47.8
     - 111.8
     - 

The write port gate's enable went from -375.8 ps to -70.6 ps (cts 17), and
``u_queue_gate`` from -203.3 ps to +50.3 ps. What remains is the lane gates'
enables from the scheduler's abort flop (cts 19: -137.4 ps at
``u_lane0_gate``), which the unit gates receive about 390 ps after the
gates are clocked, over 150 um of buffered wire. Cts 19 also shows slew
over the 320 ps limit on the scan enable at clock gate test pins
(``clone_1__204383_/SE`` 596 ps).

Grt 17 routed cts 17 with the old rule settings: four sets of rounds, 64
minutes, and 1,170 tracks of overflow (M6 743, M4 385) at the same places
as grt 16, over the lane 1 and lane 3 count macros, against 277 and 354 in
grt 16 and grt 18. Timing with global-route parasitics was -221.0 ps of
setup and -80.0 ps of hold, against -476.1 ps and -231.7 ps in grt 16. The
longer scan wire may account for the extra overflow, which was not
measured. The stage was stopped in its repair to free the cores.

These changes are not in the flow yet. The next pass takes them with a fix
for the count macros' blockage, which is what every run's overflow comes
back to.

Probe 21 tried lying count macros (R90 in the north, MYR90 in the south),
each still against its staging macro at the channel's mouth, with every pin
on an M4 and an M5 track and the macro grid joined from M4 to M6. A global
routing of the globally placed database, without a tree and with the
flow's layers and adjustments, was compared with the same probe on place
19's upright floorplan:

.. list-table::
   :header-rows: 1

   * - Probe, overflow (tracks)
     - M2
     - M4
     - M5
     - M6
     - total
   * - upright (place 19)
     - 5
     - 49
     - 4
     - 105
     - 163
   * - lying (probe 21)
     - 0
     - 0
     - 0
     - 0
     - 0

Global placement's wire length grew 3.9% and the routed length fell 3%.
The lying macros cannot be used as they are: on 52 of each macro's 210
signal pins the router finds no access point (DRT-0073, ``rdata_out[0]``
first), because the kit's M4 supply bars start 0.024 um from those pins,
which a lying macro puts across the M5 access. Upright, every pin has an
access point. A change of the macro's abstract is not an option, so the
next pass needs another way to open the band at the count macros.

Probe 23 looked for the cause of the overflow over the upright count
macros on the netlist of place 22, with global routings of the globally
placed and the placed databases and no clock tree. Only M6 crosses a
count macro from west to east, since M1 to M4 are its obstruction, so a
macro in the middle band takes M2 and M4 out of a third of the band's
height at its x. The band's east-west nets mostly cross between x 95 and
245 um, where lanes 1, 2 and 3 stood:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - macro there
     - north third
     - middle third
     - south third
     - nets crossing
   * - 85
     - lane 0
     - 189
     - 1,086
     - 955
     - 2,230
   * - 130
     - lane 2
     - 1,203
     - 1,311
     - 238
     - 2,752
   * - 150
     - none
     - 1,038
     - 1,088
     - 1,144
     - 3,270
   * - 175
     - lane 1
     - 223
     - 1,336
     - 1,326
     - 2,885
   * - 220
     - lane 3
     - 1,175
     - 1,351
     - 218
     - 2,744

The overflow lay over the macro bodies and their back edges (205 of 260
tracks in the stress probe), not at the pin edges, where cell density was
0.29 to 0.38 against 0.52 in the band, so blockages at the pin edge would
add no track. The pins of lanes 1 and 3 faced away from most of their
logic (lane 3: 266 of 418 connected cells on the back side, its nets routed
1.55 times their bounding length). On this netlist the flow's adjustments
leave only a track or two, so a stress probe with M4 to M7 at 0.2 was used
as well:

.. list-table::
   :header-rows: 1

   * - Probe 23, overflow (tracks)
     - flow adjustments
     - stress (M4 to M7 at 0.2)
     - routed length (um)
   * - upright, as the flow (globally placed)
     - 1
     - 260 (M6 152, M4 92)
     - 1,603,744
   * - lanes 1 and 3 turned to face their logic
     - 2
     - 610
     - 1,590,432
   * - lanes 1 and 3 at the east end of the band, lane 2 beside the
       stack macro at x 63, each pin edge towards its logic
     - 2
     - 2 (x 20 to 40, y 0 to 20)
     - 1,473,326
   * - as the flow, placed (``3_place.odb``)
     - 0
     - 467
     - 1,621,990
   * - the new arrangement, placed
     - 0
     - 0
     - 1,482,980

In the new arrangement every count-macro pin has an access point
(``pin_access`` on the whole placed database: no DRT-0073), the macros stay
upright, and placed WNS is -42.0 ps against -47.2 ps. The power grid drops
62 M2 to M5 via stacks beside lane 2's pin edge (PDN-0195), where straps
5.4 um away still join the rails. The arrangement and a floorplan check for
it are not in the flow yet; they have had no clock tree or clocked global
routing.

Own checks on the clocked database
----------------------------------

With no routed database yet, ``make checks`` was run on the database of
cts 14 (``CHECKS_DB`` set to ``4_cts.odb``, parasitics estimated from
placement), all but the GDS-layer check:

.. code-block:: text

   check_reset_x: PASS
   check_utilization: floorplan 60.8% (synthesised cells 15496.7 um2), planned 56%
   check_utilization: this stage 69.3% (cells 19818.2 um2), +8.6 points since the floorplan
   check_utilization: FAIL, floorplan utilization 60.8%, 56% planned
   check_vt_mix: PASS, SLVT 10.4% of 142391 cells, at most 35%
   check_grid_share: M6 34.1%, M7 34.5%, PASS
   check_clock_slew: slow func: worst slew 202.6 ps at u_core_clock_mux.mux/B1, 0 pins over their limit
   check_skew: slow func: clk_core skew 279.5 ps over 22960 flops (late arrivals 685.2 to 964.7 ps)
   check_skew: fast func: clk_core skew 257.1 ps over 22960 flops (late arrivals 427.1 to 684.2 ps)
   scan_shift: chain 7, 181 flops, pattern intact, walking one after 181 shifts
   check_scan_shift: PASS  (8 chains of the netlist written from the cts 14 database)

The utilization check fails: the outline was fixed from the frozen netlist,
and the netlist has grown since, by the spill store left ungated and by ABC's mapping. The latest
flops are the write port register's, 212 ps after the mean arrival, behind
the gate that was fixed at the port. The clock slew check first stopped on
STA-2204 on this database: the tree builder's dummy loads have no output
net, and the walk queued the empty result; it now skips it, and passes at
both corners in both modes (worst 202.6 ps against Liberty's 320 ps).
