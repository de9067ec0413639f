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

The picture is the GDS of final 24, the latest routed database (macros dark
grey, standard-cell rows light blue; `runs/routed.png` adds the M6 and M7
supply straps in green and red). **The block is not signed off.** No
release run has been made. The last sign-off run of a routed database
(final 24, a run of selected checks) fails on timing, routing markers,
clock slew and port register skew, and pass 25, which carries the fixes
for those misses, stopped at global routing with 72 tracks of overflow.
Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures name their run of `runs/runs.rst` in the last column. Final 24 (RTL
of `c6a9910`, flow scripts of commit `e72c88c`, `make final PLOVER_ECO=0`)
had a sign-off run of selected checks (`signoff run --only
crossings,structure,placement,macros,grid,routing,antenna,lvs,power,ir,slack,clocks,electrical,equiv`,
`runs/final24_signoff.txt`); final 22 (flow scripts of `3eda3eb`) had the
last whole sign-off run (`make signoff PLOVER_ECO=0 SIGNOFF_ARGS=--record`,
`runs/signoff.csv`). Pass 25 (RTL of `2388b05`, flow scripts of `a7a07d0`)
has run to global routing in a worktree of this repository and has no
sign-off run. The bench, coverage and mutant figures are from the CI
rehearsal on commit `0658697`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 937.5 ps at SS, 0.63 V, 100 C, 5% OCV | final 24: setup -390.6 ps at SS (wr_ready to the write port's clock gate, a path the registered ports of pass 25 remove; worst paths in `runs/final24_timing.txt`), 1,841 endpoints, TNS -63.3 ns; -214.0 ps at TT, -115.4 ps at FF. Pass 25: placed +0.8 ps, -6.0 ps after the clock tree's repair, -203.5 ps after global routing and -384.0 ps after that stage's repair (the write port's candidates, in the congested strip) | final 24 sign-off; place 25, cts 25, grt 25 |
| Hold | met at every corner | final 24: -128.6 ps at SS in `shift` (scan_in[0] into the core reset synchronizer's first stage), -82.5 ps at FF, 17,308 hold cells. Pass 25: -22.7 ps after the tree's repair with 11,945 hold cells, -87.4 ps after global routing and -243.8 ps after its repair | final 24 sign-off; cts 25, grt 25 |
| Pass rate | 34,100 MB/s | 34,128 MB/s (`bench_pass_mbps`) | CI rehearsal `0658697` |
| Gate-level simulation | every bench run on the final netlist | passes from all four starts on final 22; not run since | final 22 sign-off |
| Cells | about 50,000 (estimate); 100,000 planned in the limits | 105,620 after synthesis (pass 25) | place 25 |
| Outline | fixed at freeze, 52,465 to 52,475 um2 | die 279.612 x 187.650 um (52,469 um2), held by `make check-util` | place 25 |
| Utilization | 56% at freeze, on the fixed outline | 59.3% at the floorplan, +3.3 points since the freeze, 63.8% placed | place 25 |
| Routing | no overflow at global routing, no marker | final 24: no overflow, 10 markers after 11 router iterations, no short. Pass 25: 72 tracks of overflow (M4 53, M6 15, M5 4) at 1.60 m and 36.9% usage, in one strip north of the south macro row where the gated spill rows' gate copies cross | grt 24, final 24 sign-off; grt 25 |
| DRC | the kit's deck, no class beyond a stock block's | not run on a routed database | |
| LVS | clean | passes (the kit has no LVS deck: the check traces the GDS's metal and vias to the cells' pins) | final 24 sign-off |
| Static IR drop | at most 3% | VDD 2.84%, VSS 2.90% | final 24 sign-off |
| Power | none given | 188.4 mW in the workload | final 24 sign-off |
| Slew | 320 ps | 141 pins over at SS, worst 568 ps | final 24 sign-off |
| Clock slew | 60 ps at TT | 97.5 ps, 25 pins over | final 24 sign-off |
| Port register skew | 46.9 ps from the mean | 67.0 ps at SS (184 of 895 registers) | final 24 sign-off |
| SLVT share | at most 35% of cells | 8.3% of 136,601 cells (`make check-vt`) | final 24 |
| No shape above M7 | none | none in the final GDS (`make check-gds-layers`) | final 24 |
| M6 and M7 grid share | at most 40% | M6 34.1%, M7 34.5% (`make check-grid-share`) | place 25 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.2% of branches | CI rehearsal `0658697` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | CI rehearsal `0658697` |

## Status

Closed:
- Every input port lands on a register before any logic (`54347b5`, with
  final 24's worst path as its reason), and each clock gate takes its enable
  from a wake register and a reset synchronizer of its own. The change was
  reviewed from the specification (design review rows 19 to 25). The review
  found a write-ordering fault older than the change, a pass with no open
  line that released its children before its full lines were accepted; it
  is fixed (`2388b05`) and `+test=directed` now fails on the RTL before the
  fix. The ports' outputs are 2:1 muxes of registered candidates, which
  took placement from -78.5 ps (place 25a) to +0.8 ps (place 25).
- The clock tree is built to targets derived in the specification
  (Clocks, Clock tree) by `flow/clock_tree.tcl`, `flow/scan_order.tcl`
  and `flow/branch_balance.tcl`: port register skew is met at every corner
  on cts 29, and setup after the tree's repair went from -419.0 ps (cts 24)
  to -6.0 ps (cts 25) and -17.4 ps (cts 29).
- Scan chains take the flops of one clock gate after another, with the
  synchronizers inside and off the chain ends, and every port has a buffer
  after stitching (place 25: 303 hops between gates, 17 ports buffered; the
  scan shift simulation of all eight chains passes on place 25a).
- The count macros stand two halos off their rows, away from the row
  macros' blockage that the M4 spacing marker of final 24 touched; the
  floorplan check holds the gap and fails final 24's database.
- Design review row 16: both modes' constraints derate the SRAM setup and
  hold checks by 10% (`runs/sram_check_derate24.rst`). Row 17: the
  sorters stand in the band's west half, as the specification now says; a
  region was tried and rejected (probe 25).
- Hand-off views (`make views`, `runs/views24.rst`) of final 24: the
  abstract matches the GDS outline and pins, every port arc of the SS, TT
  and FF models matches the routed block's own timing with its SPEF within
  0.01 ps (`runs/views24_port_arcs.txt`), and the SDC by mode stands alone
  with plain budgets. The earlier models' clock-to-output arcs were up to
  36 ps short because the timer wrote them without the routed wire's
  resistance to the pin. The views are from a database that is not closed.
- The path between `clk_core` and `clk_cfg` is timed with the edges and
  uncertainty that the integration notes give (`runs/clock_crossing24.rst`).
- CI runs the function checks beside the flow through global placement:
  21 minutes on a clean clone at six threads (`0658697`, PASS) and 20.3
  minutes at eight (`295602a`, PASS).
- The interface states the outcome wherever two requests meet on one
  register, port or resource.

Open:
- The design is not signed off. The last sign-off run of a routed
  database (final 24) fails on setup (-390.6 ps), hold (-128.6 ps), slew
  (141 pins), 10 routing markers, clock slew at TT (97.5 ps against 60 ps)
  and port register skew at SS (67.0 ps against 46.9 ps); every miss is in
  `signoff/pending`. Pass 25 stopped at global routing: 72 tracks of
  overflow in one strip north of the south macro row, where the gated
  spill rows' gates and their copies (379 of the 690 gates and copies)
  take their enable and clock nets across the store; setup -384.0 ps and
  hold -243.8 ps after the stage's repair (grt 25). The next pass leaves
  the spill store ungated again (`flow/synth.tcl`), as through pass 24,
  whose global routing had no overflow; it has not been run. Final 24 had no
  whole sign-off run, no gate-level simulation and no DRC run.
- The clock tree misses most of its own targets. Its second iteration on
  pass 25's placement (cts 29, estimated parasitics) re-orders the chains
  branch by branch after the tree, gives each SRAM clock pin a gate copy
  of its own and pads early branches: hold cells fell from 11,945 (cts 25)
  to 6,400, the SRAM clock pins came within 48.2 ps of their registers,
  and the port registers within 46.0 ps of their mean at SS (45.9 TT,
  45.5 FF, against 46.9). Still missed: insertion 459 to 683 ps at SS
  against 375 ps for the latest register (the `clk_core` pin stands at
  x 48.8 um on the south edge and 203 ps go before the tree starts),
  `clk_core` skew 267.2 ps at SS (`make check-skew`), clock slew 153.8 ps
  at TT with 136 pins over 60 ps, hold cells in thousands rather than
  hundreds, and setup -17.4 ps after repair. These are three attempts
  (cts 25, cts 27, cts 29) at the same targets; moving the clock pins to
  the middle of the south edge has not been tried.
- `make check-skew` judges the tree's skew targets at SS and FF on the
  clock tree stage's database, within each clock without its enable
  launchers and within each gated branch. The tree of cts 32 misses both at
  both corners: `clk_core` 171.3 ps at SS and 134.6 ps at FF, and 26 of 368
  gated branches over 20 ps at SS (worst 65.1 ps).
- The post-route ECO stage (`make eco`) repairs the routed database and
  routes only the nets it changed; it works on the flow's gcd example
  (0 markers, hold -11.6 to +10.1 ps). On route 24 (eco 24) detailed
  routing stopped after 94 minutes on a pin without an access point
  (DRT-1231): route 24 had cut a kept wire at a work-area edge across the
  pin, 9 nm from its only access point. The stage now takes such nets'
  wires off (51 nets) and honours the flow's don't-use list (eco 24's hold
  repair had used barred HB4xp67 cells). Eco 24b passed the point of the
  stop and was ended at 80% of its first iteration for time, so the stage
  has not completed on the block; final 22 and final 24 were made with
  `PLOVER_ECO=0`.
- Scan wire is 115.7 mm on pass 25 against 62.5 mm in the stitching trial,
  because each gated spill row's flops lie along the store's bit columns.
- The floorplan utilization is 59.3% on the outline fixed at freeze in
  pass 25, 3.3 points over the 56% of the frozen netlist. Gating the spill
  store's rows took 951 um2 (11,450 cells) out of pass 24's netlist, but
  its gate copies overflowed global routing (grt 25), so the next pass
  leaves the store ungated again: its synthesis has 117,596 cells and 111
  clock gates, and the CI run of `295602a` placed it at 61.2% on the
  floorplan, with 67.6 mm of scan wire and 127 hops between clock gates. The port slices
  and the gates' own registers add 1,123 flops (24,262 against 23,139),
  and the rest of the growth since freeze is ABC's mapping, which has not
  been read.
- The cell count is 105,620, 2.1 times the estimate, with `DEPTH` at its
  smallest accepted value.
- The SDC drives the clock pins through `BUFx4_ASAP7_75t_L` like every
  input, and the heavier `clk_core` pin net makes that driver 32 to 37 ps
  slower than `clk_cfg`'s at SS, so the paths between the two clocks are
  timed for `clk_core` 12 to 57 ps after `clk_cfg` at the pins rather than
  within 20 ps either way (`runs/clock_crossing24.rst`). The integration
  notes state the requirement at the drivers' inputs.
- Design review row 22 (no bench case measures the AXI4-Lite latency
  behind a held response) is open, and rows 20, 21 and 24 wait for pass
  25's routed database.
- Four mutants survive the mutant check on the RTL of `9bc16b6`
  (`runs/mutants.rst`). The abort term of lane 2's sweep is caught by a
  case added to `+test=abort`. The other three are proved equivalent by
  `make mutant-proofs`: the scheduler's wake without its tracking term, the
  inverted load condition of the child fields and the lane 3 gate's own
  synchronizer inverted. The child fields' proof assumes that a fetch is
  issued only while at most four are outstanding, which rests on the
  sorters and is not proved.
- Keys whose scattered digit is the same for all four elements of every beat
  and changes every beat (key = (index / 4) mod 256) stall a pass 35.6% in
  the reference model; the interface states this limit.
- A core reset shorter than the 8 `clk_core` edges of the reset chain can
  leave a job unwritten (a 7-edge reset fails the reset sweep); the
  specified minimum is 16 cycles.
- The bench runs take 55 to 83 s of Verilator time together, over the 40 s
  that `signoff` aims at.
- CI takes 20 to 21 minutes, just over the 20-minute aim.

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
