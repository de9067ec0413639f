# Plover-RSU

Plover-RSU is one slice of a columnar most-significant-digit radix sorter. It
sorts the row IDs of a table on one to four 32-bit key columns, eight bits a
pass, fetching `{key, row ID}` elements from a column reader over a 256-bit
AXI4-Stream and writing 32-byte lines to a writer. Four radix lanes count and
scatter four elements a cycle through 24 SRAM macros, and four insertion
sorters finish groups of up to `DEPTH` elements. The block is `plover_rsu`,
one flat level in ASAP7 at 1.066 GHz, with signals and the power grid on M1
to M7 only.

![placed layout](runs/placed.png)

The picture is the placed database of run place 4 (`runs/runs.rst`). The
design is **not signed off**: it has been placed but not yet routed.

## Targets and results

Figures come from the commit that carries this table, and from the runs named
in its last column; `runs/runs.rst` records each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 937.5 ps at SS, 0.63 V, 100 C, 5% OCV | WNS -261.5 ps placed, ideal clocks (target at placement -47 ps) | place 4 |
| Hold | met at SS and FF | not measured (no clock tree yet) | |
| Pass rate | 34,100 MB/s | 34,128 MB/s (`bench_pass_mbps`, RTL) | bench workload run |
| Cells | about 50,000 (estimate); 100,000 planned in the limits | 137,938 after synthesis (124,400 without buffers and ties), `DEPTH` = 12 | place 4 |
| Utilization | 56% at the floorplan | 56.1% at the floorplan, 60.0% after global placement | CI flow on the place 4 RTL |
| Outline | 1.5 : 1 | core 295.9 x 197.1 um, die 300.3 x 201.6 um (not frozen) | place 4 |
| M6 and M7 grid share | at most 40% (35% planned) | M6 34.2%, M7 34.5% (`scripts/check_floorplan.tcl`) | CI flow on the place 4 RTL |
| Static IR drop | at most 3% | not measured (needs a routed database) | |
| SLVT share | at most 35% of cells | 9.5% after synthesis | place 4 |
| No shape above M7 | none | not measured (no GDS yet) | |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 19 of 20 | `signoff --only mutants` |

## Status

Closed:
- The specification, interface, integration notes, review table and the
  reference model with its queue model (`doc/`, `model/`).
- The RTL of every unit at full size with all 24 macros, `DEPTH` = 12.
- The self-checking bench: eleven runs pass on the RTL in `signoff`.
- The seven-layer technology set-up, synthesis, floorplan, power grid, global
  placement, scan stitching into eight chains and detailed placement.

Open:
- Placed setup slack at SS is -261.5 ps against the -47 ps allowed at
  placement. Every worst path ends in the write-port registers of
  `beat_queue`, which lie far from the east pins (`runs/runs.rst`).
- The cell count is 2.8 times the estimate, with `DEPTH` already at its
  smallest accepted value. Clock gating of enable flops in synthesis is not
  in the flow yet.
- Not built yet: clock trees, routing, GDS, hand-off views, the whole
  sign-off run, and the project's own checks of clock slew, skew, Vt mix,
  the GDS layers, the scan shift simulation and the four-state reset
  simulation. The RTL is not frozen and the outline is not fixed.
- Keys whose scattered digit is the same for all four elements of every beat
  and changes every beat (key = (index / 4) mod 256) stall a pass 35.6% in
  the reference model; the interface states this limit.
- The bench has no run that measures a sorter's retire rate with the port
  free, and the case of a skipped scatter right after a long scatter whose
  lines still wait for their flush is reached only by the random runs, not
  by a directed one (`doc/design_review.rst`).

Every open sign-off item stands in `signoff/pending` with its figure.

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants, then the
flow through global placement with its own checks (`make ci-flow`), and
`signoff run --early` on the placed database. Other targets: `make place`
(the flow to a placed database), `make model` (the reference model),
`make feed-points` (the supply feed points for the drop analysis).

Build results go to `build/`, which is not committed. On a clean checkout
`make ci` took 38 minutes with four threads, of which the flow through
global placement took about 19 minutes with eight. The eleven bench runs take
about 46 s of Verilator time together, over the 40 s that `signoff` aims at.

## Tools

The project needs these tools, installed on the machine:
- `signoff`, the sign-off command, configured in `signoff/plover_rsu.toml`
  with the specification's limits in `signoff/plover_rsu.limits.toml`
- Verilator, Yosys with its built-in `read_slang`, OpenROAD and
  OpenROAD-flow-scripts with the ASAP7 platform, KLayout
- Python 3, Tcl, GNU make

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | reference model and queue model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | flow settings and Tcl scripts by stage |
| `scripts/` | technology set-up generator and the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |
