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

The picture is the GDS of final 32a, route 32 before its ECO stage
(macros dark grey, standard-cell rows light blue; `runs/routed.png` adds
the M6 and M7 supply straps in green and red). **The block is not signed
off.** No release run has been made. Pass 32 ran the current RTL from
synthesis to GDS: global routing with no overflow, detailed routing with 30
markers, and the ECO stage, which completed on the block for the first
time with no marker left and hold met (+4.6 ps) but setup worse, -254.9 ps
against -142.7 ps before it, at the enables of copied clock gates. No
sign-off run of a routed database has completed since final 24: the
command takes about 25 GB on this design and was ended twice for memory
beside a routing run.

## Targets and results

Figures name their run of `runs/runs.rst` in the last column. Pass 32
(RTL of `2388b05`, flow scripts of `1cae428`) ran from synthesis in a
worktree of this repository: place 32, cts 32, grt 32 and route 32, then
final 32a (`make signoff PLOVER_ECO=0`, whose sign-off run was ended for
memory), eco 32 and final 32. Final 24 (RTL of `c6a9910`, flow scripts of `e72c88c`)
had the last sign-off run of selected checks (`runs/final24_signoff.txt`).
The bench, coverage and mutant figures are from the CI rehearsal on
commit `0658697` and, for the mutants, the run on the RTL of `9bc16b6`
with the abort case added (`runs/mutants.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 937.5 ps at SS, 0.63 V, 100 C, 5% OCV | pass 32 in the flow's own timing at SS: +2.1 ps placed, -25.3 ps after the tree's repair, -146.4 ps after global routing, -142.7 ps routed and extracted (TNS -84.2 ns; sorter 3's entries from its new-element register, whose broadcast nets carry 1.5 to 2.6 times the capacitance that placement estimates), -254.9 ps after the ECO stage (TNS -179.4 ns; copied clock gates' enables at 401 ps slew). Final 24 sign-off: -390.6 ps | place 32 to final 32; final 24 sign-off |
| Hold | met at every corner | pass 32: -15.3 ps after the tree's repair with 4,758 hold cells, -55.0 ps routed and extracted, +4.6 ps after the ECO stage, in the flow's own report. Final 24 sign-off: -128.6 ps | cts 32, final 32a, final 32; final 24 sign-off |
| Pass rate | 34,100 MB/s | 34,128 MB/s (`bench_pass_mbps`) | CI rehearsal `0658697` |
| Gate-level simulation | every bench run on the final netlist | passes from all four starts on final 22; the run on final 32a was ended for memory | final 22 sign-off |
| Cells | about 50,000 (estimate); 100,000 planned in the limits | 117,596 after synthesis, 129,857 on final 32a | place 32, final 32a |
| Outline | fixed at freeze, 52,465 to 52,475 um2 | die 279.612 x 187.650 um (52,469 um2), held by `make check-util` | final 32a |
| Utilization | 56% at freeze, on the fixed outline | 61.2% at the floorplan, +5.2 points since the freeze; 69.0% routed with taps | final 32a |
| Routing | no overflow at global routing, no marker | pass 32: no overflow (35.97% usage, 1.55 m); 30 markers after detailed routing, none after the ECO stage's routing | grt 32, route 32, eco 32 |
| DRC | the kit's deck, no class beyond a stock block's | not completed on a routed database (the run on final 32a was ended for memory) | |
| LVS | clean | passes (the kit has no LVS deck: the check traces the GDS's metal and vias to the cells' pins) | final 32, sign-off run without a verdict |
| Static IR drop | at most 3% | VDD 2.84%, VSS 2.90% | final 24 sign-off |
| Power | none given | 188.4 mW in the workload | final 24 sign-off |
| Slew | 320 ps | 141 pins over at SS, worst 568 ps | final 24 sign-off |
| Clock slew | 60 ps at TT | final 24 sign-off: 97.5 ps, 25 pins over. Estimated at the tree stage: cts 32 94.2 ps (33 pins over), cts 33 50.8 ps (none over) | final 24 sign-off; cts 32, cts 33 |
| Port register skew | 46.9 ps from the mean | final 24 sign-off: 67.0 ps at SS. Estimated at the tree stage: 29.8 / 20.5 / 16.8 ps at SS / TT / FF (cts 32) | final 24 sign-off; cts 32 |
| Clock skew | 40 ps at SS, 25 ps at FF; 20 and 10 ps within a gated branch | 171.3 ps at SS, 134.6 ps at FF; 26 of 368 branches over 20 ps (`make check-skew`) | cts 32 |
| SLVT share | at most 35% of cells | 10.0% of 129,857 cells (`make check-vt`) | final 32a |
| No shape above M7 | none | none in the final GDS (`make check-gds-layers`) | final 24 |
| M6 and M7 grid share | at most 40% | M6 34.9%, M7 34.9% | place 32 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.2% of branches | CI rehearsal `0658697` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; every survivor is killed by a case or proved equivalent (`make mutant-proofs`) | mutant run on `9bc16b6` with the abort case |

## Status

Closed:
- Every input port lands on a register before any logic (`54347b5`, with
  final 24's worst path as its reason), and each clock gate takes its enable
  from a wake register and a reset synchronizer of its own. The change was
  reviewed from the specification (design review rows 19 to 25). The review
  found a write-ordering fault older than the change, a pass with no open
  line that released its children before its full lines were accepted; it
  is fixed (`2388b05`) and `+test=directed` now fails on the RTL before the
  fix. The ports' outputs are 2:1 muxes of registered candidates. On the
  routed pass 32 no port path is among the worst.
- Global routing has no overflow with the spill store ungated (grt 32,
  33 and 34), where the gated rows' gate copies overflowed grt 25 by 72 tracks.
- The clock tree is built to targets derived in the specification (Clocks,
  Clock tree) by `flow/clock_tree.tcl`, `flow/scan_order.tcl` and
  `flow/branch_balance.tcl`. On cts 32 the port registers are within
  29.8 ps of their mean at SS (target 46.9), the SRAM clock pins within
  55.4 ps of their registers, and hold repair added 4,758 cells (17,308 at
  cts 24). Tree nets whose slowest load sees over 55 ps at SS are now split
  or their driver moved (cts 33): the clock slew at TT is 50.8 ps at worst
  at the tree stage, against 94.2 ps on cts 32.
- Scan chains take the flops of one clock gate after another, with the
  synchronizers inside and off the chain ends, every port has a buffer
  after stitching, and the scan shift simulation of all eight chains
  passes on the netlist of final 32a, written after the tree and routing.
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
- Hand-off views (`make views`, `runs/views24.rst`) of final 24: the
  abstract matches the GDS outline and pins, every port arc of the SS, TT
  and FF models matches the routed block's own timing with its SPEF within
  0.01 ps (`runs/views24_port_arcs.txt`), each model is written in a
  session of its own from an SDC without driving cells, and the SDC by mode
  stands alone with plain budgets. The views are from a database that is
  not closed, and not yet from pass 32.
- The path between `clk_core` and `clk_cfg` is timed with the edges and
  uncertainty that the integration notes give (`runs/clock_crossing24.rst`).
- CI runs the function checks beside the flow through global placement
  (19.7 minutes in the last CI run).

Open:
- The design is not signed off. The last completed sign-off run of a
  routed database (final 24, selected checks) fails on setup, hold, slew,
  routing markers, clock slew and port register skew; its misses stand in
  `signoff/pending`. Pass 32 carries the fixes for most of them but has no
  completed sign-off run: the command took 19 to 25 GB and was ended for
  memory twice beside the ECO stage's router, and the run of final 32,
  alone on the machine, had passed size, design, placement, structure,
  bench, coverage, grid, macros, crossings and LVS when its session ended. Its own timing routed and
  extracted is -142.7 ps (setup) and -55.0 ps (hold) before the ECO stage
  and -254.9 ps and +4.6 ps after it.
- The ECO stage completed on the block (eco 32, on route 32): 3,313 cells
  added, 407 resized and 1,948 moved, 9,830 nets routed again, no marker
  left. Hold is met after it (+4.6 ps), but setup fell from -142.7 ps to
  -254.9 ps (TNS -84.2 to -179.4 ns), where its repair had estimated
  +0.4 ps from placement parasitics for the changed nets. The worst paths
  end on the enables of copied clock gates, driven by one AND cell over
  51.7 fF with 401 ps of slew at the far copy. The worst endpoint had
  -43.8 ps before the stage: the nets that the stage routed again among
  the kept wires came out heavier (one from 16.3 to 32.7 fF), which the
  repair's estimate could not see.
- The worst setup paths after routing are sorter 3's entries from its
  new-element register: placement under-estimates their broadcast nets'
  capacitance by 1.5 to 2.6 times, so they pass the tree's repair and miss
  once wires exist; the global routing stage repairs no timing.
- Clock skew misses its targets: `clk_core` 171.3 ps at SS against 40 ps
  on cts 32 (`make check-skew`), 160.7 ps on cts 34. Insertion is
  469 to 653 ps at SS against 375 ps for the latest register (the
  `clk_core` pin stands at x 48.8 um on the south edge). Hold cells are in
  thousands rather than hundreds. These targets have been missed by cts 25,
  27, 29, 32, 33 and 34; moving the clock pins to the middle of the south edge has
  not been tried.
- The current tree flow (cts 34: tree nets split for slew, branches
  balanced both ways) gives +5.1 ps setup and +6.7 ps hold after the
  tree's repair, and grt 34 on it has no overflow with -91.5 ps and
  -42.7 ps after global routing. It has not been routed, and `make
  check-skew` still fails on it (160.7 ps at SS). The check estimates clock
  wires with the platform's resistance, where the flow uses M5's.
- The DRC deck has not completed on a routed database.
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
- The bench runs take 78 to 83 s of Verilator time together, over the 40 s
  that `signoff` aims at.
- The hand-off views have not been built from pass 32.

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
the content of its inputs changes. On a clean checkout of `0658697`,
`.ci/run` took 21 minutes with six threads on a machine loaded by other
runs: the function checks 14 minutes on four threads, the flow to global
placement 16 minutes on two, then the early sign-off run 5 minutes beside
the flow checks (4 minutes). Run one after the other, the same checks took
27 to 33 minutes.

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
