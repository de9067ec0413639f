Design review
=============

The design was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Rows 1 to 9 are the findings of the
design review. Rows 10 to 14 are those of the second review, held on the
fixed design before the RTL. Rows 15 to 17 are those of the review of the
floorplan change after the RTL freeze (the south lanes' count macros at their
second channel), worked from the plan's budgets and the placed databases
before and after the change. Rows 19 to 25 are those of the review of the
registered-port change (``54347b5``), worked from the specification and the
change with the bench and directed simulations. Rows 26 to 30 are those of
the review of the wake change (``fca27a7``), worked from the specification,
the change and its proofs, with proofs run on copies of them. The last column names the
bench run (by its plusargs), model run, run record or sign-off check that
covers each finding. Where that run does not exist yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 24-row job on two columns with rows 20 to 23 in digit 0x0B. The
       prefix sum pushes the child {start 20, count 4}, and a free sorter can
       fetch it before the scatter or the flush has written indices 20 to 22.
       A sorter's runs can likewise be fetched from the result buffer while
       its beats still wait for the port. Stale elements are sorted and rows
       are lost.
     - high
     - A group is popped only when every write into its range has been
       accepted. Pass watermarks, a flush in pop order, and runs pushed after
       the sorter's last beat is accepted.
     - ``+test=stalls`` (``wr_ready`` low for long stretches, small
       children), ``+test=directed``; the model's 24-row case and early-pop
       check (``model/run_all.py``)
   * - 2
     - Consecutive groups of 4,096 uniform keys. Each scatter leaves about 750
       open lines, and flushing them from the pointer words before the next
       histogram pass made a group take about 2,930 cycles for 2,048 stream
       beats (about 24 GB/s).
     - high
     - A 128-cycle walk moves the open-line state into slot 3 and clears the
       counts. The flush runs during the next histogram pass in pop order,
       and the next scatter waits for it.
     - ``+test=workload`` (``FIGURE pass_mbps``, ``FIGURE pass_gap_cycles``),
       ``+test=groups`` (four consecutive groups of 4,096); the queue model's
       flush figures
   * - 3
     - Completed lines parked in slot 3 behind an 8-entry queue stalled 2.4 to
       2.6% of the cycles of a 64K-element pass against a 0.1% allowance, and
       a parked beat had no address without a pointer read.
     - high
     - A spill store in the four slot-3 macros behind a 16-entry flop FIFO,
       spilling above 4 and refilling below 3, 176 rows, with each spilled
       beat's address and mask in flops.
     - the queue model on 4,096, 64K and 1M elements (``model/run_all.py``);
       ``+test=workload`` against 34,100 MB/s; ``+test=abort`` (scatter with
       spilled beats)
   * - 4
     - With ``DEPTH`` = 12 a fixed rule of 2 to 16 elements sends a
       14-element child to a sorter, which overflows. A one-row job matches no
       rule and never writes its result.
     - medium
     - Groups of 1 to ``DEPTH`` go to a sorter and larger ones take two
       passes. A one-element group is written without a run, and a job of no
       rows ends at once.
     - ``+test=directed`` (0, 1, 2, ``DEPTH``, ``DEPTH`` + 1 and 17 rows);
       the model's row-count cases at ``DEPTH`` 12, 16 and 24; mutants and
       coverage at the chosen ``DEPTH``
   * - 5
     - With synchronous resets and clock gates throughout, a gate whose enable
       starts low is closed on the first reset edge, its flops never reset,
       and a stale valid bit later drives ``wr_valid`` or merges into a
       sorter group.
     - high
     - Every clock gate is open while its domain's synchronized reset is
       active, and each reset's minimum length counts those edges.
     - ``+test=reset`` and ``+test=reset_sweep`` on the RTL, and the
       four-state reset simulation (``make check-reset-x``), which shows every
       control output known after each reset alone and both together. The
       sign-off's ``gatesim`` runs the bench on the netlist from random and
       all-ones states. It passed from all four starts on the final netlist of
       final 22 and, in 24 runs, on that of final 32 (sign-off run of final
       32); the run of final 24 left it out. A lane gate whose own
       synchronizer is inverted leaves stale lane state after a reset from a
       random start, which drains with no effect at the ports, and is proved
       equivalent from a start of zeros (Mutant check, Survivor 8)
   * - 6
     - An abort or a stack overflow during a 64K-element scatter with
       ``wr_ready`` low. Queued, spilled and open beats and sorter output
       still wait, a descriptor on ``desc_valid`` cannot be withdrawn, old
       beats later land in the next job's buffers, and the next job starts
       with stale counts.
     - high
     - The error end counts a presented descriptor as issued, drops the
       issued fetches' beats, completes the write on ``wr_valid``, discards
       the rest, clears the counts, and raises END and ``irq`` only when both
       ports are idle.
     - ``+test=abort`` (in the histogram, in the scatter with spilled beats,
       in the flush, with sorters busy) and ``+test=overflow``, each followed
       by a job checked in full
   * - 7
     - ``rst_core_n`` low alone: a START is accepted by ``config_regs`` and
       never seen by the core, and the host waits forever. ``rst_cfg_n`` low
       alone in a scatter: the base addresses return to 0 and later writes go
       near address 0.
     - high
     - The AXI4-Lite readies stay low while either reset is active, the core
       copies every job field at START, and a control reset alone leaves a
       running job and its status as they were.
     - ``+test=reset`` (each reset alone and both in mid-traffic, a request
       in the first cycle after each), ``+test=reset_sweep``
   * - 8
     - The grid at 25% of the M6 and M7 tracks, fed from an array starting at
       (20, 20), drops 21 to 22 mV on M6 and M7 alone, over the 21 mV limit.
     - medium
     - The starting share is 35%, and the feed arrays are centred so that no
       point of the core is more than 28 um from a feed point of either
       supply.
     - the grid-share check (``make check-grid-share``, M6 34.1% and M7
       34.5% on final 24) and the sign-off IR check with the feed points of
       ``make feed-points`` (final 24 VDD 2.84% and VSS 2.90%, final 22
       3.04% and 3.09%, over the limit)
   * - 9
     - During a scatter the write port is full, so a 16-element sorter group
       (about 5 beats) costs 0.5% of a 4,096 pass. Sorter groups are not
       line-aligned, so the four sorters are bounded by the port at about 3.4
       elements a cycle.
     - medium
     - Scatter and flush beats have priority on the port and a sorter holds
       its output while it waits. The sorters' rate is stated as bounded by
       the port.
     - ``+test=workload`` (``FIGURE pass_mbps``); ``+test=sorters``
       (``wr_ready`` held high on jobs of 234 to 744 sorter groups, each
       group's beats held to one element a cycle plus the other beats on the
       port, ``FIGURE sorter_retire_per_cycle`` and
       ``FIGURE sorter_beats_per_cycle``, and two sorter groups that write
       during a scatter of 4,096, which must still stall under 0.1%)
   * - 10
     - Keys that repeat every 256 indices, scattered on digit 3, put the
       same bucket phase in every lane, so all four lanes complete lines on
       the same beats. The beat queue overflows and a pass runs at about
       28 GB/s.
     - high
     - Lane steering: element e of a beat goes to lane (e + r) mod 4, with r
       from an LFSR reloaded at the start of every histogram and scatter
       pass.
     - the queue model, periodic keys with and without steering;
       ``+test=groups`` (key = index mod 256). Keys of the form (index / 4)
       mod 256 still stall 36.20% of a scatter pass on 1M elements (pass stall
       run), a miss that the pending list holds
   * - 11
     - A histogram pass whose scatter is skipped leaves its counts. The walk
       would clear them but overwrites the slot-3 records of open lines that
       still wait for their flush, and without a clear the next histogram
       counts on top of stale counts.
     - high
     - A count-only clear of the four 128x64 macros at the start of every
       job and after every skipped scatter. Slot 3 is left alone.
     - ``+test=random`` and ``+test=stalls`` (equal keys and one-bucket
       digits); ``+test=groups`` (after a scatter of 4,096 the first child
       ends its histogram pass while the flush still runs, then skips two
       scatters or is copied on equal keys of the last column. Each job is
       checked in full, and the child's scatter must be fetched after the
       last flush write)
   * - 12
     - A core reset in mid-traffic. The slice forgets its fetches, but the
       column reader goes on sending beats of an old fetch, which are taken
       as the next job's data.
     - high
     - Integration requirement: the column reader and the writer reset with
       ``rst_core_n``.
     - ``+test=reset`` (core reset in mid-traffic, with the bench's reader
       and writer reset by ``rst_core_n``)
   * - 13
     - Nothing limits the skew between the ``clk_core`` and ``clk_cfg``
       ports, while paths between them are timed as synchronous paths with
       8 ps of hold uncertainty.
     - medium
     - Integration limit of 20 ps either way at the block boundary, added as
       inter-clock setup and hold uncertainty in both directions in the
       ``func`` constraints.
     - the inter-clock uncertainty in the ``func`` constraints, held by the
       early sign-off run in CI, and the slack check of final 24 at SS and
       FF, which applies it. That check still fails, at the write port's
       clock gate and on hold paths (Runs, Pass 24)
   * - 14
     - A fetch whose start is not a multiple of four: the element positions
       within the stream beats were not defined, so reader and slice could
       disagree on which index each element holds.
     - high
     - The stream is packed. Element 0 of a fetch's first beat is its start
       index, a fetch has exactly ceil(count / 4) beats, and only the last
       beat has unused elements, at its top.
     - ``+test=directed`` (sorter groups at unaligned starts, the children
       of its jobs of ``DEPTH`` + 1 to 300 rows), ``+test=random``
   * - 15
     - The four 128x64 count macros stood in north and south pairs at the
       same x, leaving 32 um of the 99 um middle band between each pair, and
       global routing overflowed across them (grt 10: 18,508 of 21,327 tracks
       of overflow over the count macros). The change moves the south lanes'
       macros to the mouth of their second channel. Worked through it: the
       count loop of lanes 2 and 3 (+106.9 and +113.7 ps at placement, lane 0
       unchanged at +66.0 ps), the loop's branch to the staging enables, the
       prefix sum's reads (+584 ps) and writes (lane 3 down from +246 to
       +124 ps, now the prefix sum's smallest margin), the channel mouths,
       pin groups, feed points, straps, taps and halos: no fault shown.
     - low
     - The south lanes' count macros stand at their second channel
       (specification, Floorplan).
     - the short global routing of the placed databases (6,032 tracks of
       overflow before, 1,127 after); global routing of the next clocked
       database; the prefix sum's write to lane 3 in the timing of the
       routed database
   * - 16
     - The plan counts 55 ps of SRAM write setup (50 ps and the 10% derate),
       but the constraints derate only the macros' cell delays, so every
       macro input is timed with 50 ps, 5 ps optimistic (for example
       ``u_lane3_count.macro/wdata_in[20]``).
     - low
     - Both modes' constraints derate the checks of the two macro cells by
       10%, setup by the late factor and hold by the early one, so every
       macro input is timed with 55 ps of setup and of hold.
     - the path into ``u_lane3_count.macro/wdata_in[20]`` on final 24 at SS
       before and after the change (run record, SRAM setup and hold
       derate)
   * - 17
     - The specification puts the four sorters in the centre of the middle
       band; placement puts them in its west half (centroid x 64.5 um
       against a centre of 139.8 um) on both floorplans.
     - low
     - The specification now puts the sorters in the west half, between
       ``element_input`` and ``beat_queue``, which keeps the band's west to
       east data order. A region for the sorters' flops was tried: global
       placement treats it as a fence both ways, keeps every other cell out
       and left the flops at its west edge, with 52% more wire (1.00 to
       1.53 m; Runs, probe 25).
     - probe 25; the placement picture of pass 25 (``runs/placed.png``)
   * - 18
     - Every clocked global routing from grt 14 to grt 22 overflowed over
       the count macros of lanes 1 to 3 (grt 22: 27 tracks, M4 18, M6 7).
       Only M6 crosses an upright 128x64 macro from west to east, and the
       band's east-west nets mostly cross between x 95 and 245 um, where
       those macros stood; the pins of lanes 1 and 3 faced away from most
       of their logic. The change puts lanes 0 and 2 at the west end of
       their staging macros and lanes 1 and 3 at the east end, upright,
       each pin edge towards its logic. Worked through it: pin access on
       every count-macro pin (no DRT-0073 on the placed database), the
       grid's via stacks beside lane 2 (62 M2 to M5 stacks dropped,
       PDN-0195, straps 5.4 um away still join the rails), the count loop
       at placement (placed WNS -42.0 ps against -47.2 ps): no fault
       shown beyond the dropped via stacks, which the IR check of the
       routed database must show.
     - medium
     - The count macros stand at the ends of their staging macros
       (specification, Floorplan); ``scripts/check_floorplan.tcl`` holds
       the arrangement.
     - probe 23 (global routing of the globally placed and placed
       databases: 0 tracks of overflow with the flow's adjustments and
       under the stress setting, routed length 1.48 against 1.62 m); grt 24
       (no overflow, clocked) and the IR check of final 24 (VDD 2.84%, VSS
       2.90%)
   * - 19
     - A 32-row job on one or two columns, rows 0 to 15 in digit 0x00 and
       16 to 31 in 0x01, with ``wr_ready`` low from START for 1,500 cycles.
       Every lane's region in both buckets is one aligned line, so the
       scatter's eight beats are full lines and the walk finds no open
       line. The flush ended with its count of outstanding beats at zero
       while the eight lines still waited in the queue and the port ring,
       and the child {A, start 0, count 16} was fetched before the first
       write into A was accepted. The fault predates the change.
     - high
     - The flush ends only when no beat of the pass is left in the FIFO,
       the spill store, the pick register or the port ring.
     - ``+test=full_lines`` (fails on the RTL before the fix with 102
       errors, passes after)
   * - 20
     - The spill store's 176 rows are gated again. Each row's 31 flops lie
       along the refill read's bit columns (half-perimeter 92 to 177 um on
       pass 25's placement), and in grt 8 the stock tree gave each gated
       row its own tree from one spot and global routing overflowed.
     - high
     - The clock tree places each gate at the centroid of its registers and
       clones gates whose registers span the die; the clock nets go on the
       default rule first.
     - grt 25 overflowed by 72 tracks where the rows' gate copies cross the
       store, so the rows are ungated again in synthesis; grt 32 on that
       netlist has no overflow (Runs, Pass 32)
   * - 21
     - The new port paths were not timed. Pass 25's first placement missed
       by 78.5 ps at ``wr_data`` through 16 gates from the shown-beat
       register, and the ready also reached the run push, the fetch record
       enables and the watermark enable through several gates.
     - medium
     - Each ``wr_*`` and ``desc_*`` output is a 2:1 mux of two registered
       candidates, selected by registered copies of the ready of bounded
       fanout; the other paths take the registered ready through one mux.
     - place 25 on the fixed RTL (+0.8 ps); on final 32a, with extracted
       parasitics, the worst setup paths end in sorter 3's entries and no
       port path is among them (Runs, Pass 32); the sign-off slack check has
       not completed on a routed database of the fixed RTL
   * - 22
     - The interface gave the AXI4-Lite readies in the third cycle after
       the valids. A request held behind a write response with
       ``s_axil_bready`` low is taken in the second cycle after
       ``s_axil_bvalid`` falls.
     - low
     - The interface states both cases and the rate of one transfer every
       four ``clk_cfg`` cycles.
     - ``+test=axil``: four writes and four reads back to back, then a
       request presented while the previous response is held for four
       cycles, each ready checked against its due cycle. It fails on a
       slave that takes a request in the cycle in which the response falls
       (``ready 6 cycles after the valids rose, expected 7``).
   * - 23
     - The core reset chain was given as 8 edges in the text and 11 in the
       table, and a 16-cycle minimum is not one and a half times 11.
     - low
     - One figure, 8 ``clk_core`` edges, and a minimum of twice the chain.
     - ``+test=reset_sweep +seed=6`` with ``+sweep_edges=8`` passes and with
       ``+sweep_edges=7`` fails (run by hand, Runs, pass 25); the bench runs
       the sweep at 16
   * - 24
     - Each clock gate's own synchronizer and the domain's synchronizer
       sample one reset pin independently and can resolve one edge apart,
       so a gate can close one edge before the domain's reset ends or stay
       open one edge after. The documents said every copy is active with
       the domain's reset.
     - low
     - The documents state the one-edge skew. The last reset edge is
       redundant and the extra edge falls in an idle state, so it does no
       harm.
     - the sign-off crossings check passes on final 32a, the routed
       database of the fixed RTL (Runs, Pass 32)
   * - 25
     - The documents said every input pin goes to one register and nothing
       else and every output comes from a register, that the registered
       ready reaches no register enable, and that a control reset alone
       clears the command toggles.
     - low
     - The text follows the RTL: reset pins drive synchronizers,
       ``scan_mode`` and ``scan_en`` drive the clock muxes, scan flops and
       gate test enables, outputs pass through at most a 2:1 mux, and the
       toggles clear with the core reset only.
     - the documents (no test needed)
   * - 26
     - The lane proof asserted lane 3 quiet wherever ``lane3_rtl_enable !=
       lane3_exact_wake_seen || reset_held`` was true. The inequality binds
       first, so quiet was asserted in every reset cycle, where a count clear
       runs, and the proof and its first control failed for that reason
       alone.
     - high
     - The enable is bracketed.
     - ``make mutant-proofs`` (``lane3_gate_exact_wake``)
   * - 27
     - In a cycle that only the near wake opens, the beat queue's facts bound
       slot 3 reads and flush reads only where the gate's wake register is
       low, which it is not, so the cut queue's slot 3 enable was free and the
       lane proof was undecided after 600 s.
     - high
     - The queue's facts are proved once more with the exact wake's shadow
       register in place of the gate's and assumed in the lane proof.
     - ``make mutant-proofs`` (``lane3_gate_exact_queue_facts``, then
       ``lane3_gate_exact_wake``)
   * - 28
     - A control searched to 200 steps (100 core cycles) never reaches a
       radix pass, which starts only after the job's 128-cycle count clear.
       A control without the dispatch term found nothing at that depth and
       gave a counterexample at step 289 when searched to 420 steps. The
       prefix proof had no control.
     - medium
     - The lanes' control leaves the pass states out of the exact wake, which
       fails in the count clear. The prefix control leaves the prefix state
       out and is searched to 700 steps.
     - ``make mutant-proofs``
       (``lane3_gate_exact_wake_without_pass_states``,
       ``prefix_gate_exact_wake_without_prefix_state``)
   * - 29
     - The sorters' wakes keep ``dispatch_sorter`` and ``error_event``, so
       the path from ``u_sorter3.run_valid`` through the push request into
       ``u_sorterN_gate.wake_seen`` is unchanged.
     - medium
     - Timing of the four sorter wake registers is read at global routing
       before the sorters' wakes are changed. On grt 41 none of them is
       among the worst endpoints after repair, which end at -1.3 ps in the
       beat queue, and a placement estimate of that database puts them at
       +91 to +184 ps, so they are left as they are.
     - Runs, Pass 41 (grt 41)
   * - 30
     - The quiet assertion named lane 3's busy flag and flush read only, and
       the text said the stack is within two entries of full and that the
       wakes read one compare.
     - low
     - The assertion covers all four lanes' busy flags, lines, beats,
       takes and flush reads. The documents and the comment in
       ``rtl/scheduler.sv`` say 1,023 or 1,024 entries and short compares.
     - ``make mutant-proofs`` (``lane3_gate_exact_wake``); the documents
