# Plover-RSU

Plover-RSU is one slice of a columnar most-significant-digit radix sorter. It
sorts the row IDs of a table on one to four 32-bit key columns, eight bits a
pass, fetching `{key, row ID}` elements from a column reader over a 256-bit
AXI4-Stream and writing 32-byte lines to a writer. Four radix lanes count and
scatter four elements a cycle through 24 SRAM macros, and four insertion
sorters finish groups of up to `DEPTH` elements. The block is `plover_rsu`,
one flat level in ASAP7 at 1.066 GHz, with signals and the power grid on M1
to M7 only.

![routed layout](runs/routed_small.png)

The picture is the GDS of final 42 (macros dark grey, standard-cell rows
light blue; `runs/routed.png` adds the M6 and M7 supply straps in green and
red). **The block is not signed off.** No release run has been made. The
last whole sign-off run is that of final 42 (`make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` at `046b02d`, in the clean clone in which pass 42
had built the RTL of `b4deb62` and the flow of `8a83ee1` to the GDS, with
content stamps equal to that commit's): SIGNOFF OPEN, with 25 checks
passing and slack, clocks and electrical open, every miss under a row of
`signoff/pending` (`runs/signoff42.txt`). Setup misses by 48.1 ps over 24
of 51,515 endpoints (TNS -0.39 ns), slew by 56 pins at SS, and the port
register skew of `clk_core` by 4.3 ps at 2 registers. Hold (+4.3 ps),
routing, DRC, LVS, IR drop, gate-level simulation and equivalence pass. Of
`make checks` in the same make, check-skew fails (113.4 ps at SS on cts 42)
and the other seven pass. The rtl, constraints and flow of this README's
commit are those of that run.

## Targets and results

Figures name their run of `runs/runs.rst` in the last column. The sign-off
figures are from the whole sign-off run of final 42 (`runs/signoff42.txt`;
`runs/signoff.csv` holds its recorded figures). Pass 42 took the flow from
an empty build to the GDS in 3 h 28 min at twelve threads, and the sign-off
run took 59 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 937.5 ps at SS, 0.63 V, 100 C, 5% OCV | -48.1 ps at SS over 24 of 51,515 endpoints (TNS -0.391 ns), from the core reset synchronizer into `u_beat_queue.watermark` through two long-wire buffers that the ECO stage added; +149.3 ps at TT, +220.6 ps at FF; shift mode +731.5 ps at SS. The best whole run is final 39's, -38.3 ps over 7 of 50,971 endpoints (TNS -0.098 ns) | final 42 sign-off; final 39 sign-off |
| Hold | met at every corner | met in both modes at SS, TT and FF, +4.3 ps at worst (shift mode at SS, a scan input of lane 0); func mode +6.0 ps at FF | final 42 sign-off |
| Pass rate | 34,100 MB/s | 34,128 MB/s (`bench_pass_mbps`) | final 42 sign-off |
| Pass rate on keys (index / 4) mod 256 | 34,100 MB/s, at most 0.1% of a pass stalled | missed: the scatter pass stalls 36.20% of its cycles on 1M elements (21.8 GB/s), 36.09% on 32,768 and 35.35% on 4,096, because all four elements of every beat fall in one bucket, so every lane completes its lines on the same beats and the backlog of 768 beats outgrows the 176-row spill store | pass stall run on `b4deb62` (`runs/pass_stall.rst`) |
| Gate-level simulation | every bench run on the final netlist | 24 of 24 runs pass on the final netlist | final 42 sign-off |
| Equivalence | RTL to final netlist | passes, with `scan_en` = 0 | final 42 sign-off |
| Cells | about 50,000 (estimate); 100,000 planned in the limits | 119,611 after synthesis, 133,695 placed on final 42 | final 42 sign-off |
| Outline | fixed at freeze, 52,465 to 52,475 um2 | die 279.612 x 187.650 um (52,469 um2), held by `make check-util` | final 42 sign-off |
| Utilization | 56% at freeze, on the fixed outline | 61.6% at the floorplan, +5.6 points since the freeze; 69.7% routed with taps | final 42 sign-off (`make check-util`) |
| Routing | no overflow at global routing, no marker | no overflow (grt 42); no marker from the detailed router after the ECO stage (eco 42); sign-off's routing check passes (7 of 7 items) | grt 42; eco 42; final 42 sign-off |
| DRC | the kit's deck, no class beyond a stock block's | passes (3 of 3 items) in the 107 of 532 windows that the command draws; 84,435 markers in 15 rules that stock blocks break too are not judged | final 42 sign-off |
| LVS | clean | 7 of 7 items pass (the kit has no LVS deck: the check traces the GDS's metal and vias to the cells' pins) | final 42 sign-off |
| Static IR drop | at most 3% | 2.88% (20.2 mV) on VDD, 2.87% on VSS | final 42 sign-off |
| Power | none given | 191.7 mW in the workload (163.4 mW of it in the SRAM macros' typical views) | final 42 sign-off |
| Slew | 320 ps | 56 pins over at SS, worst 449.7 ps (`_197708_/B`); 44 at TT and FF. Final 39: 54 at SS, worst 489.4 ps | final 42 sign-off |
| Clock slew | 60 ps at TT | 54.3 ps at `u_lane1.beat_flush/CLK`, 0 of 24,530 clock pins over; `make check-clock-slew` on the run's SPEF finds no clock pin over its Liberty limit (worst 131.5 ps at SS, 78.5 ps at FF) | final 42 sign-off |
| Port register skew | 46.9 ps from the mean | `clk_core` 51.2 ps at SS at `u_stack.depth[4]`, 2 of 1,010 port registers over; met at TT and FF and for `clk_cfg`. Final 39 met it at every corner | final 42 sign-off |
| Clock skew | 40 ps at SS, 25 ps at FF; 20 and 10 ps within a gated branch | 113.4 ps at SS, 98.3 ps at FF within `clk_core` on cts 42 (`make check-skew` in `make signoff` of final 42); 15 of 376 gated branches over 20 ps at SS, worst 66.1 ps at `_207866__copy_2`; 64 over 10 ps at FF | cts 42 (final 42) |
| SLVT share | at most 35% of cells | 10.8% of 133,695 cells (`make check-vt`) | final 42 |
| No shape above M7 | none | none in the final GDS (`make check-gds-layers`) | final 42 |
| M6 and M7 grid share | at most 40% | M6 34.1%, M7 34.5% (`make check-grid-share`) | final 42 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | final 42 sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; every survivor is killed by a case or proved equivalent (`make mutant-proofs`, 26 of 26 on `b4deb62`) | final 42 sign-off; mutant proofs on `b4deb62` |

## Status

Closed:
- Every input port lands on a register before any logic (`54347b5`, with
  final 24's worst path as its reason), and each clock gate takes its enable
  from a wake register and a reset synchronizer of its own. The change was
  reviewed from the specification (design review rows 19 to 25). The review
  found a write-ordering fault older than the change, a pass with no open
  line that released its children before its full lines were accepted; it
  is fixed (`2388b05`) and `+test=directed` now fails on the RTL before the
  fix. The ports' outputs are 2:1 muxes of registered candidates. No port
  path is among the worst on final 39.
- Hold: met at every corner in both modes in the whole sign-off runs of
  final 42 (+4.3 ps at worst), final 39 (+0.4 ps) and final 32 (+7.3 ps),
  where final 24 missed by 128.6 ps. Scan chains take the flops of one clock gate after another,
  with the synchronizers inside and off the chain ends, and every port has
  a buffer after stitching.
- The equivalence of the RTL and the final netlist, gate-level simulation
  of every bench run on the final netlist (24 of 24), static IR drop
  (2.88%), the mutant check, LVS (7 of 7), DRC (3 of 3) and sign-off's
  routing check (7 of 7) pass in the whole run of final 42.
- Routing, DRC and LVS, which failed in the whole run of final 39, pass in
  the whole run of final 42. On final 39 the router's patch shapes were in
  the ECO's routed database and gone from the threshold round's, which
  extracted the database in the session that wrote it, and 26 M2 wire ends
  of the database were missing from its GDS, where KLayout's DEF reader
  joins a run that ends in a 3 nm stub of extension 0 into one path and
  streams only its two end extensions. Since `1444ea4` every extraction of
  the ECO stage runs in a session that writes only the SPEF, and since
  `0c5ab33` the final stage writes each such end as the point where the
  metal ends (`scripts/def_wire_ends.py`).
- Global routing has no overflow with the spill store ungated (grt 32 to
  42), where the gated rows' gate copies overflowed grt 25 by 72 tracks.
- The global routing stage repairs setup and hold on global-route
  parasitics (grt 41: -1.3 ps, TNS -3.8 ps, hold +2.1 ps; grt 38:
  -22.6 ps, TNS -1.0 ns).
- The tree stage repairs the slew of the enable and scan enable nets after
  it has moved the gates and added the SRAM branches' gate copies (cts 38:
  3 pins over 320 ps after the stage, where 40 clock gate test enables
  stood at up to 937 ps before).
- The ECO stage's threshold round reads the committed constraints (its
  first run on eco 35 read the global-route SDC alone, whose port budgets
  have lost their reference pins).
- The clock tree is built to targets derived in the specification (Clocks,
  Clock tree) by `flow/clock_tree.tcl`, `flow/scan_order.tcl` and
  `flow/branch_balance.tcl`. Hold repair adds about 5,200 cells (17,308 at
  cts 24); the SRAM clock pins are within 24.6 ps of their registers; tree
  nets whose slowest load sees over 55 ps at SS are split (cts 33), and
  branches are balanced both ways (cts 34).
- The count macros stand two halos off their rows; the floorplan check
  holds the gap.
- Design review rows 16, 17, 20, 21 and 24 have their runs
  (`doc/design_review.rst`).
- Every mutant that survives the mutant check is killed by a bench case or
  proved equivalent: the abort term of lane 2's sweep by a case in
  `+test=abort`, and the scheduler's wake without its tracking term, the
  child fields' inverted load condition and the lane 3 gate's own
  synchronizer by `make mutant-proofs` (17 proofs, PASS in 13.5 minutes).
  Two proofs were added since with the sorters' registered `beat_valid`
  (`a9f60fc`), its equality with the beat condition and a control that must
  fail, and seven with the lanes' and the prefix sum's near wakes
  (`fca27a7`): each exact wake implies its near wake, and the units are
  quiet in the cycles that only the near wakes add, each with a control
  that fails. The whole set of 26 passes on the RTL of `fca27a7` (29.8
  minutes, `runs/mutants.rst`). The wake change was reviewed from the
  specification (design review rows 26 to 30).
- `make check-skew` judges the specification's skew targets.
- A read and a write of one register taken together across a core reset
  return the value from before the write: a take needs the synchronized
  core reset low as well, so every take is followed by a visible ready
  pulse (`b4deb62`, `+test=reset_race`, 42 pairs around the reset's fall).
- The open-line flush writes one beat a cycle: the next word's records are
  read ahead into a second register (`+test=flush_rate`: 770 beats in 770
  cycles, and 128 in 128 with one open line a word, where `fca27a7` took
  897 and 255).
- The prefix sum overlaps the previous pass's flush, because the lanes'
  busy leaves out flush lines (`+test=prefix_overlap`: the scatter
  descriptor within 12 cycles of the later of the histogram end plus 128
  and the flush end, and a grandchild popped during the flush fetched only
  after the child's pass has written its lines). On `b4deb62` the bench
  passes 17 of 17 with the pass rate unchanged (34,128 MB/s) and the
  bench's cycles down from 689,211 to 655,689; coverage (99.8% of lines,
  99.1% of branches), the mutant check (29 of 30, 18 of 20, the same three
  survivors) and the 26 proofs of `make mutant-proofs` pass. The three
  mends were laid out by a new run of the whole flow (pass 42) rather than
  by an ECO or a metal patch, so no such script exists, and the whole
  sign-off run of final 42 reads the result (`runs/signoff42.txt`).
- Interface states that a START of no rows or of more than 2^28 rows never
  sets BUSY, when PASSES and SORTER_GROUPS count, that every buffer ends at
  or below 2^40, and that the writer must not wait for the element stream.
- Hand-off views (`make views`, `runs/views42.rst`) of final 42, the
  database of the last whole sign-off run: `make check-views` passes; the
  abstract matches the GDS outline and its 757 signal pins, no shape lies
  above M7, and every port arc of the SS, TT and FF models matches the
  routed block's own timing with its SPEF within 0.01 ps
  (`runs/views42_port_arcs.txt`). Each model is written in a session of
  its own from an SDC without driving cells, and the SDC by mode stands
  alone with plain budgets.
- The path between `clk_core` and `clk_cfg` is timed with the edges and
  uncertainty that the integration notes give (`runs/clock_crossing24.rst`).
- CI runs the function checks beside the flow through global placement
  (16.8 minutes in a rehearsal of `.ci/run` on a clean clone of `e9bc1bc`
  at six threads; 29.5 minutes, PASS, on a clean clone of `e8d82e2` at
  three threads beside a twelve-thread run of the tree stage and global
  routing; 17.2 minutes, PASS, on a clean clone of `682ca20` at twelve
  threads; 15.8 minutes, PASS, on a clean clone of `8b65988` at six threads
  beside an eight-thread `make views`: function checks 571 s beside the
  flow to global placement 557 s, then the flow checks 112 s beside the
  early sign-off run 388 s).

Open (each row of `signoff/pending` is among them):
- The design is not signed off, and no release run has been made. A
  release run begins from an empty build and takes the whole flow and the
  sign-off run, about 4 h 30 min at twelve threads on this machine (pass 42:
  3 h 28 min to the GDS, then 59 minutes of sign-off).
- Setup at SS (`slack:setup/func/SS`): -38.3 ps over 7 endpoints (TNS
  -0.098 ns) on final 39, at the enables of clock gates that synthesis
  infers in the sorters from their read enables (`_204053_` in
  `u_sorter3`, enable `u_sorter3.read`; `_204055_` in `u_sorter0`): the
  enable is a cone of 16 cells from `u_sorter1.out_slot[1]`, all in the
  fastest flavour already, and the gate is clocked 182 ps before the
  launching register. Two `held_data` registers of the queue (-13.4 and
  -6.6 ps) share the cone. Since `a9f60fc` each sorter's `beat_valid` is
  a register, so the queue's pick and the ready that it returns start at a
  register (proved equal to the beat condition in every cycle by `make
  mutant-proofs`; bench figures unchanged). Pass 40 on that RTL ended
  global routing at -56.7 ps, at the wake registers beside two clock gates
  (`u_lane1_gate.wake_seen`, from `u_sorter3.run_valid` through the
  scheduler's push request, and `u_prefix_gate.wake_seen`). Since `fca27a7`
  those wakes read only registers and short compares, proved to cover the
  exact wakes with the units quiet in the added cycles. Pass 41 ends
  global routing at -1.3 ps (TNS -3.8 ps) at data registers of the beat
  queue, with hold +2.1 ps. Extracted after detailed routing (a probe,
  before any ECO repair) route 41 is at -67.3 ps (TNS -14.1 ns), as route
  38 was at -67.1 ps after grt 38's -22.6 ps: the block loses 45 to 66 ps
  between global routing's parasitics and extraction, and the global
  routing stage repairs to zero slack on its own estimate. Since `8a83ee1`
  that repair aims 50 ps above zero: grt 42 ends at -7.2 ps (TNS -78.6 ps),
  and route 42 extracted is at -42.2 ps, a loss of 35.0 ps against 66.0 ps
  on pass 41. The ECO stage then takes final 42 to -90.8 ps (TNS -5.8 ns):
  its rounds' routing of the changed nets reads -133.9 and -194.7 ps
  extracted, and the worst path runs from the core reset synchronizer into
  `u_beat_queue.watermark` through two long-wire buffers that the stage's
  repair added. Before the ECO stage the worst endpoints are the enables
  of clock gates that synthesis infers, whose paths run from the lanes'
  busy flags through `lanes_idle` and the push request (grt 42, route 42).
  The whole sign-off run of final 42 reads -48.1 ps over 24 endpoints
  (TNS -0.39 ns) on that path. Setup has now been missed by many different,
  reasoned attempts (the sorters' registered `beat_valid`, the near wakes,
  the threshold-only ECO repair, the repair margin at global routing); it
  stays listed with its best figure, final 39's -38.3 ps in the whole
  sign-off run.
- The tree stage stopped on pass 40's netlist (cts 40) at a load-only cell
  of the tree builder (`clkload*`), a buffer without an output net; since
  `f42379d` the stage removes those cells before the branch balance. Its
  comment still says that their origin has not been traced.
- The ECO stage loses setup in its routing. Its setup repair swaps
  threshold flavours only, and a flavour swap keeps its cell's wires and
  locks its neighbours (`e717bec`). On route 38 (eco 39) the stage took
  setup from -67.1 ps to -56.5 ps in the flow's view (-56.4 ps estimated,
  -161.0 ps extracted after its routing, recovered by the threshold round).
  On route 42 it took setup from -42.2 ps to -90.8 ps: its rounds' routing
  read -133.9 and -194.7 ps extracted. A stage that repairs hold, slew and
  markers alone on route 42 has not been tried. The worst routed path runs through
  `wire37125`, a buffer that its slew repair added on a placement
  estimate, whose new net came out at 49.0 fF with 416.5 ps of slew at
  its far load.
- Slew (`electrical:slew/*`): 56 pins over 320 ps at SS on final 42,
  worst 449.7 ps at `_197708_/B`, 44 at TT and FF, after the ECO stage's
  round 2 repaired 28 nets (final 39: 54 at SS, worst 489.4 ps; final 32:
  168), in the whole sign-off run of final 42. The nets were read (runs, eco 41): the router took them round the
  macros and through congestion, up to 2.6 times the capacitance that the
  repair estimated; some are the ECO's own long-wire buffers and resized
  drivers, and some were rerouted after the ECO's legaliser moved a cell by
  two sites. A per-net repair with the wire RC scaled by each net's routed
  detour, in the ECO's first round (eco 41), left 58 pins over against 59.
  The ECO stage now has a round 2 that repairs slew on round 1's
  routed and extracted wires, each violator with its own routed detour
  (`PLOVER_ECO_ROUND2=0` leaves it out). On route 38 (eco 41) it repaired
  14 nets with 19 cells, and the flow's extracted view after the threshold
  round lists no pin over 320 ps, where round 1 alone left 58; setup
  -62.3 ps (the old RTL's sorter gate) and hold -0.9 ps at the fast
  corner, on three sorter entries whose paths its routing moved
  (`runs/eco41_timing.txt`). Since `16511cd`
  round 2 repairs hold too, with round 1's 10 ps margin; on eco 41's round
  1 database that repair alone added 66 buffers at 57 endpoints with setup
  unchanged (a probe without routing). Sign-off has not read eco 41's
  database, and no whole run has used round 2.
- Port register skew (`clocks:port_skew/func/SS/clk_core`): 51.2 ps
  against 46.9 ps from the mean at `u_stack.depth[4]`, 2 of 1,010 port
  registers, in the whole sign-off run of final 42 (the tree of cts 42);
  it is met at TT and FF, and final 39 met it at every corner. Clock slew,
  67.5 ps at one pin on final 39, is met on final 42 (54.3 ps).
- Clock skew (`check-skew`): `clk_core` 113.4 ps at SS against 40 ps
  and 98.3 ps at FF against 25 ps on cts 42 (the check in `make signoff`
  of final 42), 15 of 376 gated branches over 20 ps at SS; late arrivals
  552.4 to 665.7 ps at SS; hold cells in thousands rather than hundreds
  (5,438 at cts 42). Missed by cts 25, 27, 29, 32, 33, 34, 36, 38 and 42
  (cts 38: 162.0 ps at SS); moving the clock pins to the middle of the south edge
  has not been tried. The check estimates clock wires with the platform's
  resistance, where the flow uses M5's.
- The floorplan utilization is 61.6% on the outline fixed at freeze
  (final 42), 5.6 points over the 56% of the frozen netlist, with the spill store
  ungated (its gated rows overflowed global routing). The port slices and
  the gates' own registers add 1,123 flops, and the rest of the growth
  since freeze is ABC's mapping, which has not been read.
- The cell count is 119,611 after synthesis (final 42), 2.4 times the estimate, with
  `DEPTH` at its smallest accepted value.
- The SDC drives the clock pins through `BUFx4_ASAP7_75t_L` like every
  input, and the heavier `clk_core` pin net makes that driver 32 to 37 ps
  slower than `clk_cfg`'s at SS, so the paths between the two clocks are
  timed for `clk_core` 12 to 57 ps after `clk_cfg` at the pins rather than
  within 20 ps either way (`runs/clock_crossing24.rst`). The integration
  notes state the requirement at the drivers' inputs.
- The child fields' equivalence proof assumes that a fetch is issued only
  while at most four are outstanding, which rests on the sorters and is
  not proved. All mutant proofs start from zeros with `scan_en` low.
- Pass rate (`pass-rate-index4`): on keys whose scattered digit is the same
  for all four elements of every beat and changes every beat (key =
  (index / 4) mod 256) the RTL stalls the scatter pass for 36.20% of its
  cycles on 1M elements (21.8 GB/s), 36.09% on 32,768 and 35.35% on 4,096
  (pass stall run on `b4deb62`). Every lane completes its line of the beat's
  bucket on the same beats, so all 1,024 open lines complete within 256
  beats and leave a backlog of 768 beats, over four times the 176-row spill
  store.
- Pass rate (`pass-rate-mod257`): key = (index mod 257) mod 256 stalls the
  scatter pass for 0.26% of its cycles on 1M elements, against at most 0.1%
  (pass stall run on `b4deb62`). The queue model fills its 176-row spill
  store on these keys; the RTL's spill occupancy was not read.
- A core reset shorter than the 8 `clk_core` edges of the reset chain can
  leave a job unwritten (a 7-edge reset fails the reset sweep); the
  specified minimum is 16 cycles.
- The bench runs take 48 s of Verilator time together in the whole run of
  final 42, over the 40 s that `signoff` aims at (final 39: 80 s).
- The hand-off views are built from final 42, which is not closed; they
  are to be built again from a closed database.

## RTL freeze and changes since

The RTL was frozen at commit `c380d4f`. Later RTL changes need a reason
from a report, a review or a failing test. 56% utilization of the frozen
netlist at 1.5 : 1 gives a core of 275.292 x 183.330 um and a die of
**279.612 x 187.650 um (52,469 um2)**, fixed in `flow/floorplan.mk` and held
by `scripts/check_utilization.tcl` and `scripts/check_floorplan.tcl`.

| Commit | Change | Reason |
|---|---|---|
| `5a3ef36` | lowest open flush word by a tree of seven levels | place 10: a 64-level chain, -68.2 ps at placement |
| `b71b2e9` | lane steering by an unsigned source index | gate-level simulation failed 12 of 13 runs |
| `c6a9910` | the gates' reset copy a library AND gate on the synchronizer's second stage | the crossings check of final 22 |
| `54347b5` | every input port registered; each gate's own wake register and synchronizer; spill rows gated | final 24's worst setup path, wr_ready into the write port's gate |
| `2388b05` | flush waits for every beat of the pass; 2:1 port outputs | the review of `54347b5` (row 19) and place 25a (-78.5 ps) |
| `a9f60fc` | each sorter's `beat_valid` a register, taken on the next values of the registers that its condition reads | final 39's seven setup misses (-38.3 ps) from `u_sorter1.out_slot[1]` |
| `fca27a7` | the lanes' and the prefix sum's clock-gate wakes without the push request (`dispatch_radix_near`, `error_near`) | grt 40: -56.7 ps into `u_lane1_gate.wake_seen` from `u_sorter3.run_valid` |
| `b4deb62` | a configuration take needs the synchronized core reset low; the flush reads the next word's records ahead; the lanes' busy leaves out flush lines | `+test=reset_race`, `flush_rate` and `prefix_overlap`, which fail on `fca27a7` (Interface, AXI4-Lite behaviour; Specification, Walk, flush and count clear, and Write ordering) |

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants beside
the flow through global placement, on two thirds and one third of
`NUM_CORES`. Once the block is placed, the flow's own checks (`make ci-flow`)
and `signoff run --early` on the placed database run side by side. Each
line of the log carries its part's name, and each part's exit status and
time go to `build/ci/times.txt`. Other targets: `make place`
(the flow to a placed database), `make final` (to the GDS), `make signoff`
(the whole flow, the whole sign-off run and `make checks`, outside CI),
`make model` (the reference model), `make mutant-proofs` (the formal proofs
of surviving mutants, `runs/mutants.rst`), `make feed-points` (the supply feed
points for the drop analysis, which `signoff/plover_rsu.toml` carries),
`make views` (the hand-off views, after `make signoff` or with `VIEWS_DB`,
`VIEWS_GDS` and `VIEWS_SPEF_SS`, `_TT`, `_FF` given) and `make check-views`
(the views against the layout and the routed block's timing).

Build results go to `build/`, which is not committed. A stage is rebuilt when
the content of its inputs changes. On a clean clone of `e9bc1bc`, `.ci/run`
took 1,005 s (16.8 minutes) with six threads on a machine loaded by other
runs: the function checks 679 s beside the flow to global placement
(747 s), then the flow checks (191 s) beside the early sign-off run (258 s).
Run one after the other, the same checks took 27 to 33 minutes. On a
clean clone of `f009196`, with three threads at low priority beside a
twelve-thread detailed routing run, `.ci/run` passed in 1,923 s (function
checks 1,475 s, flow to global placement 1,008 s, flow checks 372 s,
early sign-off run 915 s). On a clean clone of `e717bec`, with three
threads at low priority beside the twelve-thread sign-off run of final 39,
it passed in 2,422 s (function checks 1,717 s, flow to global placement
1,276 s, flow checks 467 s, early sign-off run 1,146 s). On a clean clone of
`3812f67`, at three threads beside sign-off's LVS, DRC and routing checks
of final 39b, it passed in 1,929 s (function checks 1,565 s, flow to
global placement 1,245 s, flow checks 226 s, early sign-off run 684 s).

## Tools

The project needs these tools, installed on the machine:
- `signoff`, the sign-off command, configured in `signoff/plover_rsu.toml`
  with the specification's limits in `signoff/plover_rsu.limits.toml`
- Verilator, Icarus Verilog (for the reset check), Yosys with its built-in
  `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
  KLayout with its Python module
- Python 3, Tcl, GNU make

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, the reset and scan shift benches |
| `model/` | reference model and queue model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | flow settings and Tcl scripts by stage, and the own checks |
| `scripts/` | technology set-up generator and the project's own checks |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |
