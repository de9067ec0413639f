Integration notes
=================

Plover-RSU is one sort slice for one memory channel. It sits between the
channel's column reader, which answers its fetch descriptors with a stream of
``{key, row ID}`` elements, and the channel's writer, which stores its 32-byte
lines. A host programs it over AXI4-Lite and takes its interrupt. The ports
and registers are specified in Interface, and the design in Plover-RSU
specification. The slice is delivered as a hard macro on M1 to M7 for a
seven-layer chip.

Outline and pins
----------------

The block is 279.612 um wide and 187.650 um tall (52,469 um2), with its
origin at the lower left corner. The abstract obstructs M1 to M7 over the
whole block but for a 1.2 um strip along the north edge, which holds no
shape, so the chip routes nothing across the block. Pins are 0.2 um deep from
the edge, in bit order along it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Edge
     - Layers
     - Position along the edge (um)
   * - ``wr_ready``, ``wr_valid``, ``wr_mask[3:0]``, ``wr_addr[39:0]``,
       ``wr_data[255:0]``
     - east
     - M4, M6
     - y 3.5 to 184.2, in that order from the south
   * - ``desc_ready``, ``desc_valid``, ``desc_data[63:0]``,
       ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tdata[255:0]``
     - west
     - M4, M6
     - y 3.4 to 184.2, in that order from the south
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``, ``irq``
     - south
     - M5, M7
     - x 3.3 to 48.2, in that order from the west
   * - ``rst_cfg_n``, ``clk_cfg``, ``clk_core``, ``rst_core_n``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - south
     - M5, M7
     - x 48.4 to 53.8, in that order from the west
   * - ``VDD``, ``VSS``
     - over the block
     - M7
     - straps 0.544 um wide from y 2.151 to 185.499, one of each supply
       every 4.032 um

The LEF abstract gives the exact shape of every pin.

Clocks
------

``clk_core`` runs at 1.066 GHz (937.5 ps). ``clk_cfg`` is ``clk_core``
divided by 2 in the chip, with rising edges aligned, and is brought in on its
own port. The slice times every path between the two as a synchronous path,
without synchronizers, and allows 20 ps of skew between them in either
direction, which its constraints carry as extra setup and hold uncertainty
between the two clocks (48 ps and 28 ps in all). A larger skew voids the
block's timing. The timer warns (STA-1062) that ``clk_cfg`` has no path from
``clk_core`` inside the block. The warning is expected, because the divider
is outside, and it means that the generated clock starts at its own pin with
no source latency.

The constraints drive each clock pin, like every input, through a
``BUFx4_ASAP7_75t_L``. The ``clk_core`` pin net is the heavier (20.8 fF), so
its driver is 32 to 37 ps slower than ``clk_cfg``'s at SS, and the block's
timing covers ``clk_core`` arriving 12 to 57 ps after ``clk_cfg`` at the
pins. The 20 ps therefore apply at the inputs of two such drivers. The chip
must deliver the two clocks to drivers of that strength at the pins within
20 ps of each other, or keep its own skew at the pins within the range that
the block's timing covers, which was read at SS only.

``scan_clk`` (200 MHz) is asynchronous and runs only while ``scan_mode`` is 1.
In functional operation ``scan_mode`` and ``scan_en`` are tied to 0, and no
clock mux selects ``scan_clk``.

Each clock pin drives its own tree inside the block. The port budgets count
from the mean arrival of the port's clock at the block's registers, given
below from the clock's edge at the input of the pin's driver, midway between
the early and late arrival with the block's derates. The hand-off SDC names
the register nearest that mean at all three corners as the budgets'
reference pin.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - ``u_beat_queue.spill_meta[0][1020]$_DFFE_PP_``
     - 723.7
     - 537.2
     - 432.6
   * - ``clk_cfg``
     - ``u_config_regs.result_base[10]$_SDFFE_PP0P_``
     - 709.6
     - 519.0
     - 408.1
   * - ``scan_clk`` (``shift``)
     - ``u_config_reset_sync.first_stage$_DFF_P_``
     - 836.9
     - 612.4
     - 484.2

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each is
synchronized inside the block in its own domain. Each must be held low for at
least its minimum length with both clocks running (Interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Clock
   * - ``rst_core_n``
     - 16 cycles, 15 ns
     - ``clk_core``
   * - ``rst_cfg_n``
     - 8 cycles, 15 ns
     - ``clk_cfg``

The column reader and the writer must be reset with ``rst_core_n`` and must
finish their own reset within the same pulse. A core reset makes the slice
forget every fetch it has issued and every write it still owes. A reader that
went on returning beats of an old fetch would have them taken as data of the
next job, and a writer that held an old write would store it into the next
job's buffers.

Each reset pin is bounded by one ``clk_core`` period (937.5 ps) from the pin
to the synchronizer's first stage, clock latency not counted, and has no hold
check.

Ordering between the writer and the reader
------------------------------------------

The slice reads back what it has written. A work buffer range written by one
pass is fetched by the next, and a sorter's runs are fetched from the result
buffer that it has just written. The slice issues a fetch only after every
write into the fetched range has been accepted on the write port, and it
relies on one property of the memory path: a write accepted on the write port
before a descriptor is accepted on the descriptor port is seen by that fetch.
Where the reader and the writer reach memory by different routes, the chip
must order them, for example by holding ``desc_ready`` low until the writer
has committed every write it has accepted.

Element stream
--------------

The reader answers fetches in the order in which it accepted them, and packs
each answer: exactly ``ceil(count / 4)`` beats, element 0 of the first beat
at the start index, element j of beat k at index start + 4k + j, unused
elements only at the top of the last beat, and ``s_axis_tlast`` on the last
beat of each fetch. The start index need not be a multiple of four. The slice
counts beats itself and reports a ``s_axis_tlast`` that disagrees with its
count in STATUS.TLAST_ERROR, so a reader that pads a fetch to whole lines, or
aligns it to a line, breaks the slice. Interface, Element stream, gives the
rule in full.

A histogram or scatter pass moves four elements a cycle, 34.1 GB/s, the
channel's rate, so the reader must sustain one beat a cycle and the writer
one write a cycle to keep it. The scatter pass stalls beyond the
specification's 0.1% on keys whose scattered digit is the same for all four
elements of a beat and changes every beat, such as (index / 4) mod 256:
36.20% of its cycles on 1M elements (21.8 GB/s), because every lane
completes its line of that bucket on the same beats and the backlog
outgrows the spill store. Keys (index mod 257) mod 256 stall it 0.26%.
Both figures are from the pass stall run on ``b4deb62``, and the slice does
not meet its pass rate on such keys.

Port budgets
------------

Each functional input lands on a register before any logic, and each
output comes from registers through at most a 2:1 mux or one small gate
(the AXI4-Lite readies and responses). The reset pins drive synchronizers,
and ``scan_mode`` and ``scan_en`` drive the clock muxes, scan flops and gate
test enables. The budgets below are the external delays that the chip may
use, each way, counted from the mean arrival of the
port's clock at the block's registers (the table under Clocks). The
remainder of each period, less 28 ps of uncertainty, is used inside the
slice. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and
10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Clock
     - Budget
     - Mode
   * - ``s_axis_*``
     - ``clk_core``
     - 375 ps
     - ``func``
   * - ``desc_*``
     - ``clk_core``
     - 420 ps
     - ``func``
   * - ``wr_*``
     - ``clk_core``
     - 470 ps
     - ``func``
   * - ``s_axil_*``, ``irq``
     - ``clk_cfg``
     - 940 ps
     - ``func``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 470 ps
     - ``func``, where the chain ends still switch
   * - every signal port
     - ``scan_clk``
     - 2000 ps
     - ``shift``

``scan_mode`` and ``scan_en`` are held by case analysis in each mode and
carry no budget.

Power
-----

The slice has one supply pair, VDD and VSS, at 0.70 V nominal. The workload
draws 191.7 mW at the typical corner in the whole sign-off run of final 42,
163.4 mW of it in the 24 macros, so each rail carries about 274 mA. The
macros' share rests on their typical views alone and is an estimate.

The grid is built on M1 to M7 and nothing is drawn above M7. The chip feeds
each supply at a square array of points on the block's M7 straps of that
supply, 40 um apart. The block's static drop is measured from these points.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Supply
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 20.992, 61.312, 101.632, 137.920, 178.240, 218.560, 258.880
     - 13.825, 53.825, 93.825, 133.825, 173.825
   * - VSS
     - 2.848, 39.136, 79.456, 119.776, 160.096, 200.416, 240.736,
       277.024
     - 2.151, 33.825, 73.825, 113.825, 153.825, 185.499

Each point lies on the M7 strap of its supply nearest to the array's grid
position. The limit of 3% of 0.70 V (21 mV) on each rail holds at the
cells, and the block itself drops 2.88% (20.2 mV) on VDD and 2.87%
(20.1 mV) on VSS at the typical corner (whole sign-off run of final 42;
final 32 gave 2.89% and 2.85%). The chip's grid and package up to the feed
points therefore have 0.12% (0.8 mV) on VDD and 0.13% (0.9 mV) on VSS left,
since the two drops add.

Scan
----

Every flop is a scan flop on one of eight chains from ``scan_in[k]`` to
``scan_out[k]``. ``scan_mode`` 1 puts every clock tree on ``scan_clk`` and
holds the synchronized resets inactive, and ``scan_en`` 1 shifts the chains
and opens every clock gate. Shift runs at 200 MHz. The scan flops have only an
inverted output, so each chain inverts its data once per flop.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Tree
     - Flops
   * - 0 to 6
     - ``clk_core``
     - 3,464 to 3,479 each
   * - 7
     - ``clk_cfg``
     - 248

The chain lengths are those of final 42. A load takes 3,479 shift cycles,
17.4 us. Capture (``scan_mode`` 1,
``scan_en`` 0) runs the slice's own logic on ``scan_clk`` with the clock gates
under their functional enables and the synchronized resets inactive. Capture
is not a timed mode: its paths are the functional ones at a 5 ns period, but
hold between the two trees on ``scan_clk`` has not been checked.

Hand-off views
--------------

``make views`` builds every view from the final routed database into
``build/views``, and ``make check-views`` holds them to the layout. The
delivered set was built from final 42, the database of the last whole
sign-off run: no routing marker, routing, DRC and LVS passing and hold met
at every corner. It is not closed: it misses setup by 48.1 ps at SS, 56
pins are over the slew limit and the port register skew of ``clk_core``
misses by 4.3 ps at SS (README, Targets and results). The views' figures
are from that database (run record, Hand-off views of final 42) unless a
limit below names another.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the block layout, M1 to M7, with the macros' own views merged; no shape
       above M7
   * - LEF
     - abstract with the outline, every pin on its edge and layer,
       obstructions on M1 to M7, and the VDD and VSS pins as the M7 straps
       that the chip grid joins
   * - Liberty
     - timing models of the block's ports in ``func``, two at each of SS, TT
       and FF, each corner written in a session with its libraries alone
   * - netlist
     - the routed netlist, with scan, without filler and tap cells
   * - SPEF
     - parasitics of the routed block at each corner, from the sign-off
       extraction
   * - SDC
     - the block's constraints for ``func`` and for ``shift``, with every
       budget written out against its clock and reference register

Each corner has two models: ``plover_rsu_<corner>.lib``, for setup and as
the default, and ``plover_rsu_<corner>_min.lib``, the same model with each
clock-to-output arc at the earliest arrival, for the top's min analysis
(``read_liberty -min``). The arcs count from the block's clock pins and hold
the block's clock insertion, and each clock pin carries the tree's
insertion as clock tree arcs, so the top must time the models with
propagated clocks; with an ideal clock the timer takes the insertion off the
arcs. Every port arc of each model matches the routed block's own timing
with its SPEF at that corner within 0.01 ps at the budgets' 10 fF (run
record, Hand-off views of final 42).

Limits of the views:

* The default model alone overstates the earliest clock-to-output arrival
  by up to 277.7 ps at SS (``s_axil_awready``) and 129.4 ps at FF
  (``s_axil_bvalid``) on final 32's views, not measured again on final
  42's. Hold at the top on paths from this block's outputs
  needs the min model.
* The clock-to-output and transition tables hold the routed block's own
  arrivals and transitions at the port with 0, 5, 10, 20, 40 and 80 fF of
  external load. Between those loads the top interpolates, within 0.3 ps of the block at
  15 fF and 1.2 ps at 30 fF at SS on final 24's views (not measured again
  on later views), and beyond 80 fF it extrapolates from the last two.
* The models carry no on-chip-variation derate. A top that derates the
  models' delay arcs by 5% late and early, as it does its cells, gets
  exactly the block's own derated clock-to-output arrivals (38 to 55 ps at
  SS). The block's derates also widen its setup margins at the inputs by 30
  to 61 ps and its hold margins by 35 to 48 ps at SS, which no derate of the
  models' check arcs reproduces, because such a derate scales the margin as
  a whole. The top must add those figures to the models' setup and hold
  arcs. These derate figures were measured on final 24's views and not
  again on later views.
* The models do not contain the input drivers. The top's own driver meets the
  model's pin capacitance.
* The hand-off SDC names registers of the final 42 netlist as reference pins,
  so it applies to that netlist and its SPEF only.
* The kit has a typical view only of the SRAM macros, so every timing figure
  that passes through a macro rests on that view with a 10% derate and is an
  estimate. No port path passes through a macro.
