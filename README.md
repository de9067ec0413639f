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

The picture is the GDS of final 35a, route 35 without the ECO stage
(`make routed-image PLOVER_ECO=0` in pass 35's worktree; macros dark grey, standard-cell rows light blue; `runs/routed.png` adds
the M6 and M7 supply straps in green and red). **The block is not signed
off.** No release run has been made. The last whole sign-off run is that
of final 32 (pass 32 after its ECO stage): SIGNOFF FAIL, with setup at SS
(-216.8 ps), slew (168 pins) and the clock targets missed, and LVS, DRC,
hold at every corner, gate-level simulation, equivalence and mutants
passing (`runs/final32_signoff.txt`). Sign-off's slack, electrical and
clocks checks on final 35 (pass 35 after its ECO stage) meet the clock
slew and port skew targets and leave setup at -198.2 ps, hold at -2.4 ps
on one endpoint and 70 slew pins (`runs/final35_signoff.txt`).

## Targets and results

Figures name their run of `runs/runs.rst` in the last column. The sign-off
figures are from the whole sign-off run of final 32 (`signoff run` on the
database of pass 32: RTL of `2388b05`, flow scripts of `1cae428`, run in
a worktree of this repository, the lock not compared there). The flow has
changed since (global-route repair `2b49487`, the ECO stage's threshold
round `a5fb719`, the enable ANDs of gate copies `7108250`, slew repair
after the tree's gates move and the threshold round's constraints
`8634264`). Pass 35 (flow of `a5fb719` with the threshold round's
constraints of `8634264`) ran sign-off's slack, electrical and clocks
checks without and with its ECO stage (final 35a, final 35); pass 38 is
the current flow in the main build. The bench, coverage and mutant figures are from the CI
rehearsal on commit `0658697` and the mutant run on the RTL of `9bc16b6`,
and the sign-off run of final 32 repeats them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 937.5 ps at SS, 0.63 V, 100 C, 5% OCV | sign-off: -216.8 ps at SS over 2,025 of 50,971 endpoints (TNS -109.1 ns), worst at the enables of copied clock gates; +53.7 ps at TT, +194.6 ps at FF. Pass 35 (repair at global routing), sign-off's slack check: -84.4 ps at SS over 479 endpoints (TNS -8.6 ns) without the ECO stage, -198.2 ps over 1,499 endpoints (TNS -30.1 ns) after it, at the same copied gates' enables. Grt 38 (current flow): -22.6 ps estimated after repair at global routing (TNS -1.0 ns); final 38a (routed, no ECO stage, flow's final report): -67.1 ps, TNS -20.7 ns | final 32 sign-off; final 35a; final 35; grt 38; final 38a |
| Hold | met at every corner | met in both modes at SS, TT and FF, +7.3 ps at worst (FF), after the ECO stage. Final 35a without it: -9.4 ps at FF over 71 endpoints, all into SRAM pins; final 35 with it: +6.5 ps at SS, +1.9 ps at TT, -2.4 ps at FF on one scan input | final 32 sign-off; final 35a; final 35 |
| Pass rate | 34,100 MB/s | 34,128 MB/s (`bench_pass_mbps`) | final 32 sign-off |
| Gate-level simulation | every bench run on the final netlist | 24 of 24 runs pass on the final netlist | final 32 sign-off |
| Equivalence | RTL to final netlist | passes, with `scan_en` = 0 | final 32 sign-off |
| Cells | about 50,000 (estimate); 100,000 planned in the limits | 117,596 after synthesis, 129,857 on final 32a | place 32, final 32a |
| Outline | fixed at freeze, 52,465 to 52,475 um2 | die 279.612 x 187.650 um (52,469 um2), held by `make check-util` | final 32 sign-off |
| Utilization | 56% at freeze, on the fixed outline | 61.2% at the floorplan, +5.2 points since the freeze; 69.0% routed with taps | final 32a |
| Routing | no overflow at global routing, no marker | no overflow (grt 32, 35, 38); 8 markers after detailed routing on route 35, 21 on route 38, 30 on route 32; none after the ECO stage (eco 32, eco 35) | grt 38, route 35, route 38, eco 35, final 32 sign-off |
| DRC | the kit's deck, no class beyond a stock block's | passes on the 107 of 532 windows that the command draws; 83,541 markers in 15 rules that stock blocks break too | final 32 sign-off |
| LVS | clean | passes (the kit has no LVS deck: the check traces the GDS's metal and vias to the cells' pins) | final 32 sign-off |
| Static IR drop | at most 3% | 2.89% (20.2 mV) on the worse rail | final 32 sign-off |
| Power | none given | 192.2 mW in the workload (163.4 mW of it in the SRAM macros' typical views) | final 32 sign-off |
| Slew | 320 ps | 168 pins over at SS, worst 621.7 ps (`place27846/A`); final 35: 70 pins, worst 652.1 ps (`_111318_/A`), on nets that the ECO stage routed again | final 32 sign-off; final 35 |
| Clock slew | 60 ps at TT | 112.5 ps, 44 pins over, on the tree of cts 32; on the tree of cts 34 (sign-off's clocks check alone) 61.7 ps at 1 pin without the ECO stage, 59.8 ps and none over after it | final 32 sign-off; final 35a; final 35 |
| Port register skew | 46.9 ps from the mean | 48.6 ps at SS, 5 of 1,010 port registers over (cts 32 tree); on the tree of cts 34 (sign-off's clocks check alone) met, 32.9 ps at SS after the ECO stage | final 32 sign-off; final 35a; final 35 |
| Clock skew | 40 ps at SS, 25 ps at FF; 20 and 10 ps within a gated branch | 171.3 ps at SS, 134.6 ps at FF (cts 32), 160.7 ps at SS on cts 34 (`make check-skew`) | cts 32, cts 34 |
| SLVT share | at most 35% of cells | 10.0% of 129,857 cells (`make check-vt`) | final 32a |
| No shape above M7 | none | none in the final GDS (`make check-gds-layers`) | final 24 |
| M6 and M7 grid share | at most 40% | M6 34.9%, M7 34.9% | place 32 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.2% of branches | CI rehearsal `0658697` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; every survivor is killed by a case or proved equivalent (`make mutant-proofs`) | mutant run on `9bc16b6` with the abort case; final 32 sign-off |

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
  path is among the worst on final 32.
- Hold: met at every corner in both modes in the sign-off run of final 32
  (+7.3 ps at worst), where final 24 missed by 128.6 ps. Scan chains take
  the flops of one clock gate after another, with the synchronizers inside
  and off the chain ends, and every port has a buffer after stitching.
- Routing and DRC: no marker after the ECO stage, and the kit's deck passes
  on the windows that the sign-off command draws (final 32). LVS, the
  equivalence of the RTL and the final netlist, and gate-level simulation of
  every bench run on the final netlist pass.
- Global routing has no overflow with the spill store ungated (grt 32 to
  35), where the gated rows' gate copies overflowed grt 25 by 72 tracks.
- The ECO stage runs on the block: repair on extracted parasitics,
  incremental global and detailed routing of the changed nets (eco 32: no
  marker left, hold met), and now a threshold round on the routed wires
  with a hold guard (`flow/eco_vt.tcl`; on final 32 alone: -254.9 to
  -210.1 ps, TNS -179.4 to -102.1 ns).
- The global routing stage repairs setup and hold on global-route
  parasitics (grt 35: -63.6 ps, TNS -0.25 ns, hold met, against -146.4 ps
  and -40.0 ns on grt 32 with no such repair).
- The tree stage repairs the slew of the enable and scan enable nets after
  it has moved the gates and added the SRAM branches' gate copies (cts 38:
  3 pins over 320 ps after the stage, where 40 clock gate test enables
  stood at up to 937 ps before), and the global routing stage's slew
  repair then has 16 nets to mend and leaves hold where routing had it
  (grt 38: -35.4 ps, against -84.1 ps on grt 36).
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
- `make check-skew` judges the specification's skew targets.
- Hand-off views (`make views`, `runs/views32.rst`) of final 32, the best
  routed database so far: `make check-views` passes; the abstract matches
  the GDS outline and its 757 signal pins, no shape lies above M7, and every
  port arc of the SS, TT and FF models matches the routed block's own
  timing with its SPEF within 0.01 ps (`runs/views32_port_arcs.txt`). Each
  model is written in a session of its own from an SDC without driving
  cells, and the SDC by mode stands alone with plain budgets.
- The path between `clk_core` and `clk_cfg` is timed with the edges and
  uncertainty that the integration notes give (`runs/clock_crossing24.rst`).
- CI runs the function checks beside the flow through global placement
  (16.8 minutes in a rehearsal of `.ci/run` on a clean clone of `e9bc1bc`
  at six threads).

Open (each row of `signoff/pending` is among them):
- The design is not signed off, and no release run has been made. A
  release run begins from an empty build and takes the whole flow, about
  six and a half hours on this machine (synthesis to the ECO stage and the
  sign-off run); it has not been started. The main build holds pass 38
  of the current flow from synthesis on, with content stamps that a later
  `make signoff` resumes from.
- Setup at SS (`slack:setup/func/SS`): -216.8 ps on final 32 (the last
  whole run), at the enables of copied stacked clock gates, where one AND
  cell drove five copies over 51.7 fF with 401 ps of slew. Each copy gets
  an AND of its own from cts 36 on. Pass 35 (the tree of cts 34, repair at
  global routing) misses by 84.4 ps over 479 endpoints without its ECO
  stage (final 35a) and by 198.2 ps over 1,499 endpoints after it (final
  35), in sign-off's slack check: the ECO stage's repair estimated +0.1 ps,
  but the nets that it buffers and 795 kept nets that the router took up
  again came out far heavier than their placement estimate (-373.7 ps
  extracted), and its threshold round recovered part (-243.6 ps in the
  flow's view). The ECO stage therefore costs setup on this block (eco 32
  too, -142.7 to -254.9 ps); its repair on estimated wires is the cause
  still to be worked. Pass 38, the current flow in the main build: grt 38
  at -22.6 ps (TNS -1.0 ns) and hold +9.0 ps after repair at global
  routing, with no overflow; route 38 (detailed routing of grt 38) ended with 21 markers, which the ECO stage routes again, and final 38a, its final stage without the ECO stage, reads -67.1 ps (TNS -20.7 ns) and hold -8.5 ps in the flow's final report (final 35a: -116.4 ps), at the queue's registers rather than the gate copies' enables. No sign-off check and no ECO stage has run on it.
- Grt 36's hold loss (-34.4 to -84.1 ps) came in the legalization and
  incremental routing after the stage's slew repair (grt 37, a probe on
  cts 37's database); which clock paths moved was not read. It did not
  recur on cts 38's tree (grt 38).
- Slew (`electrical:slew/*`): 168 pins over 320 ps at SS on final 32, worst
  621.7 ps at one of 17 loads of a placement BUFx2 net about 90 um long,
  which the ECO stage's routing lengthened; it was not over before the
  stage. The ECO stage's slew repair estimates the nets it changes from
  placement, so it cannot see this; final 35 has 70 pins over after its
  ECO stage, worst 652.1 ps, on such nets. Final 35a, without the ECO
  stage, has 229 pins over, worst 883.6 ps at the test enable of an SRAM
  clock gate copy (`macro_clock_5_1/SE`): the tree stage stretched those
  nets after its own slew repair, which cts 38 now repairs.
- Clock slew (`clocks:slew/*/TT`): 112.5 ps against 60 ps on final 32's
  tree (cts 32), the last whole run. On the tree of cts 34, sign-off's
  clocks check found 61.7 ps at one pin (`u_beat_queue.port_data[364]`) on
  final 35a and 59.8 ps with none over on final 35; the row stays until a
  whole run shows it met.
- Port register skew (`clocks:port_skew/func/SS/clk_core`): 48.6 ps
  against 46.9 ps, 5 of 1,010 port registers over (final 32); met on
  final 35a and final 35 (32.9 ps at SS). The pending rows follow the last whole sign-off run (final
  32), so a whole run of the current flow may find this row and others
  with nothing under them.
- Clock skew (`check-skew`): `clk_core` 171.3 ps at SS against 40 ps on
  cts 32, 160.7 ps on cts 34; insertion 469 to 653 ps at SS against 375 ps
  for the latest register; hold cells in thousands rather than hundreds.
  Missed by cts 25, 27, 29, 32, 33, 34, 36 and 38; moving the clock pins to the
  middle of the south edge has not been tried. The check estimates clock
  wires with the platform's resistance, where the flow uses M5's.
- `record` fails in the sign-off run: `runs/signoff.csv` holds final 22's
  figures, and only a whole run with `--record` renews it.
- The floorplan utilization is 61.2% on the outline fixed at freeze,
  5.2 points over the 56% of the frozen netlist, with the spill store
  ungated (its gated rows overflowed global routing). The port slices and
  the gates' own registers add 1,123 flops, and the rest of the growth
  since freeze is ABC's mapping, which has not been read.
- The cell count is 117,596 after synthesis, 2.4 times the estimate, with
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
- Keys whose scattered digit is the same for all four elements of every beat
  and changes every beat (key = (index / 4) mod 256) stall a pass 35.6% in
  the reference model; the interface states this limit.
- A core reset shorter than the 8 `clk_core` edges of the reset chain can
  leave a job unwritten (a 7-edge reset fails the reset sweep); the
  specified minimum is 16 cycles.
- The bench runs take 65 to 83 s of Verilator time together, over the 40 s
  that `signoff` aims at.
- The hand-off views are built from final 32, which is not closed
  (setup and slew above); they are to be built again from a closed
  database.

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
early sign-off run 915 s).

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
