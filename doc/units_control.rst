Sorter, control and clocking units
==================================

Every unit runs on its own gated clock and takes a synchronous active-high
``reset`` from a ``reset_sync``. Times are given in cycles of the unit's
clock, and cycle 0 is the cycle in which the named input is high.

Insertion sorter
----------------

``insertion_sorter`` sorts a group of 1 to ``DEPTH`` elements on the 32-bit key
of its column and writes it back at the same indices of the result buffer. The
parameter ``DEPTH`` is 12 and may be set from 12 to 24. Four instances are
used.

The sorter holds an array of ``DEPTH`` entries of 64 bits, each with a valid
bit. The group is loaded into the array in arrival order, element j in entry
j, and is then sorted in place by insertion. Entries 0 to k - 1 hold the first
k elements in ascending order, and element k is read out of entry k and
inserted. The array therefore doubles as the load buffer, and a load beat is
never refused. After the last insertion the entries are read out in order,
one a cycle, and packed into line-aligned beats. Runs of equal keys are
recorded while the elements are read out and are presented after the last beat
has been accepted.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``abort``
     - 1
     - in
     - one-cycle pulse, drops the group and returns to idle
   * - ``idle``
     - 1
     - out
     - no group held, ``start`` is taken
   * - ``start``
     - 1
     - in
     - one cycle, only while ``idle``
   * - ``start_index``
     - 28
     - in
     - index of the group's first element
   * - ``start_count``
     - clog2(DEPTH+1)
     - in
     - elements in the group, 1 to ``DEPTH``
   * - ``start_column``
     - 2
     - in
     - key column of the group
   * - ``start_last_column``
     - 1
     - in
     - 1 on the job's last column, no runs are reported
   * - ``result_base``
     - 35
     - in
     - line address of the result buffer (address bits 39:5)
   * - ``load_valid``, ``load_data``, ``load_elements``
     - 1, 256, 3
     - in
     - stream beats of the group's fetch in order, with 1 to 4 valid elements at the bottom
   * - ``beat_valid``, ``beat_ready``
     - 1, 1
     - out, in
     - output beat handshake
   * - ``beat_line``, ``beat_data``, ``beat_mask``
     - 35, 256, 4
     - out
     - line address, elements and element mask of the beat
   * - ``run_valid``, ``run_ready``
     - 1, 1
     - out, in
     - run handshake
   * - ``run_index``, ``run_count``, ``run_column``
     - 28, clog2(DEPTH+1), 2
     - out
     - first index and length of a run of equal keys, and ``start_column`` + 1

``start_index``, ``start_count``, ``start_column``, ``start_last_column`` and
``result_base`` are sampled in the ``start`` cycle. ``start_index`` and
``result_base`` feed an adder in that cycle, so both must come from registers.
Load beats are taken from the cycle after ``start``, and beats presented while
the sorter is not loading are ignored.

Pipeline
~~~~~~~~

A group of N elements whose beats arrive back to back, with ``beat_ready``
held high, passes through these cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Action
   * - 0
     - ``start``: the group fields are registered and the sorter leaves idle
   * - 1 to ceil(N/4)
     - load beats write entries 4b to 4b + 3
   * - 2 + j
     - element j is read from entry j into the incoming register
   * - 3 + j
     - element j is inserted, for j from 0 to N - 1
   * - N + 3 + j
     - entry j is read into the incoming register
   * - N + 4 + j
     - element j is written to the line buffer, or completes a beat
   * - 2N + 5
     - ``idle`` is high, when the group had no run

An element is read in the cycle after its beat arrives, so a slower stream
delays the insertions but not their order. When the group has runs, the sorter
spends one cycle entering the run phase and presents one run a cycle while
``run_ready`` is high. A group of three equal keys is idle again 13 cycles
after ``start``.

Compare and shift
~~~~~~~~~~~~~~~~~

The insertion is one of the two loops that the architecture closes in one
cycle. The key of the incoming register is compared with the key of every
valid entry, and each entry takes one of four inputs at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition for entry i
     - Next value
   * - entry i - 1 valid and greater than the new key
     - entry i - 1 (moves up)
   * - otherwise, entry i valid and greater, or entry i the first invalid entry
     - the new element
   * - otherwise, a load beat for the row of entry i
     - the beat's element i mod 4
   * - otherwise
     - unchanged

The keys greater than the new one form one block at the top of the valid
entries, so the first two rows of the table pick exactly one entry between
them, and the four selects of an entry are made one-hot before they reach its
64 bits. A load beat never writes an entry that the insertion can reach.
Entries above the first invalid one are never moved, so elements waiting to
be inserted stay where they were loaded. An equal key is not greater, so a new
element goes above every element with the same key and ties keep their
arrival order. The read of the next element happens in the same cycle as the
insertion, from an entry that the insertion does not write.

The loop runs from the incoming key register through the broadcast to
``DEPTH`` 32-bit magnitude comparators, the select of each entry, which drives
the 64 bits of its own entry and of the entry above, and the four-input select
to the entry register. Each comparator is a tree of greater and equal pairs,
five levels over 32 bits. Every key bit of the incoming register drives
``DEPTH`` comparators and ``DEPTH`` entry selects. The broadcast is left to
buffering by the flow, because synthesis would merge a second copy of the
register.

Output beats
~~~~~~~~~~~~

During the drain the incoming register holds the element being written out,
and ``taken`` counts the elements read. Element j goes to slot
(``start_index`` + j) mod 4 of its line. An element for slots 0 to 2 that is
not the group's last is written to a three-slot line buffer. The element for
slot 3, or the group's last element, is not stored. It completes the beat
directly from the incoming register, and ``beat_valid`` is high while it is
held there. ``beat_data`` takes each of slots 0 to 2 from the line buffer or
from the incoming register, and ``beat_mask`` has a bit for every slot that
holds an element of the group. The first and the last beat of a group can be
partial. ``beat_line`` is ``result_base`` + (``start_index`` >> 2) for the first
beat and counts up by one with every accepted beat.

``beat_data`` and ``beat_mask`` come from registers through the slot select.
``beat_valid`` is itself a register: it takes the beat condition on the next
values of the state, the incoming flag, the slot counter, the read counter and
the group's count, so it equals the condition on their present values in every
cycle (formal proof ``sorter_beat_valid_register``, ``make mutant-proofs``). The
beat queue's pick among the four sorters therefore starts at registers. Before
this change the condition's compare of the read counter with the count led the
pick, and the pick's ready led each sorter's read enable into the clock gates
that synthesis infers for the incoming register, which are clocked ahead of the
registers (final 39: SS setup -38.3 ps on 7 endpoints, all of this cone).
``beat_ready`` only enables registers: the line buffer mask,
the slot counter, the line counter, the incoming register and the read
counter. While ``beat_ready`` is low the beat and the read are held, and one
element a cycle is retired while it is high.

Runs
~~~~

While the entries are read out, the key of each element read is compared with
the key of the element before it, held in the incoming register. A match sets
bit p of a ``DEPTH`` - 1 bit pair mask, meaning that elements p and p + 1 have
equal keys. Nothing is recorded on the last column. Runs are the blocks of set
bits. Once the last beat has been accepted, the lowest block is taken in each
cycle in which no run is waiting or ``run_ready`` is high. Adding the lowest
set bit to the mask clears that block and sets the bit above it, which gives
the run's last element. ``run_index`` is ``start_index`` plus the run's first
position, ``run_count`` is its length, at least 2, and runs are presented in
ascending index order.

Abort and reset
~~~~~~~~~~~~~~~

``abort`` and ``reset`` clear the state, the valid bits of the array and the
incoming register, the line buffer mask and ``run_valid``. ``beat_valid`` and
``run_valid`` are low and ``idle`` is high in the next cycle. A beat or a run
accepted in the ``abort`` cycle counts as transferred. The element registers
are not reset, and every field that a group uses is loaded at ``start``.

Size
~~~~

The kit has neither a mux cell nor an enable flop, so each array bit also
carries a four-input select. One sorter synthesized alone with the flow's
recipe has these sizes.

.. list-table::
   :header-rows: 1

   * - ``DEPTH``
     - Flops
     - Cells
     - Cell area (um2)
   * - 12
     - 1,170
     - 9,691
     - 1,196
   * - 16
     - 1,438
     - 12,293
     - 1,487
   * - 24
     - 1,967
     - 17,128
     - 2,094

Control registers
-----------------

``config_regs`` is the AXI4-Lite slave on ``clk_cfg``. It holds the job
fields, ENABLE and the interrupt output, and passes commands to the core as
toggles. The register map and the host-visible rules are those of Interface,
sections Registers, AXI4-Lite behaviour and Resets. STATUS, PENDING and the
counters are read directly from core registers, and the core decodes the
commands. All paths between the two clocks are timed as synchronous paths.

Write channel
~~~~~~~~~~~~~

Every AXI4-Lite input is loaded into a register of its own on every
``clk_cfg`` edge, on the clock ahead of the unit's gate, and nothing else
reads the pin. The registered valids of a write are also registered together
once more (``write_seen``), and those of a read (``read_seen``). A write takes
effect at the first edge at which the registered ``s_axil_awvalid`` and
``s_axil_wvalid`` and ``write_seen`` are all high, no write response is
waiting and the port is open. The registered valids wake the unit's clock
gate in the cycle before, so that edge always reaches the registers.
``s_axil_awready`` and ``s_axil_wready`` are then high together for the next
cycle, and the handshake completes at its end because the source holds valid.
``s_axil_bvalid`` rises in the cycle after the handshake and stays high until
the edge at which ``s_axil_bready`` is high. The registered ``s_axil_bready``
and a register of the shown ``s_axil_bvalid`` lower it in the next cycle. A
command toggle therefore flips one ``clk_cfg`` cycle before the response
rises, and the core samples it on the ``clk_core`` edge half a cycle after the
flip. A write that can flip a toggle also wakes the scheduler's clock gate in
its take cycle, so the scheduler sees the flip at that edge.

In the two cycles after a ready pulse the registered valids can still show the
request that was just taken. The response, which is set at the handshake edge
and held at least until the edge after the next, blocks a second take there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Write
   * - 0
     - both valids high at the pins
   * - 1
     - the registered valids high
   * - 2
     - ``write_seen`` high and no response waiting, the write takes effect at the end of the cycle
   * - 3
     - ``s_axil_awready`` and ``s_axil_wready`` high
   * - 4
     - ``s_axil_bvalid`` high, and in every later cycle up to the one in which ``s_axil_bready`` is high

A write honours each strobe per byte. A write to CTRL with strobe 0 set flips
``start_toggle`` for data bit 0 and ``abort_toggle`` for bit 1, and both can
flip in one write. A write to IRQ with strobe 0 set loads ENABLE from bit 0
and flips ``pending_clear_toggle`` when bit 1 is 1. The base address fields
keep bits 39:5 of each address, with bits 31:5 in the LO register and 39:32
in the HI register.

Read channel
~~~~~~~~~~~~

The read data is registered at the first edge at which the registered
``s_axil_arvalid`` and ``read_seen`` are high and no read data is waiting.
``s_axil_arready`` is high for the next cycle, and ``s_axil_rvalid`` is high
from the cycle after the handshake up to the one in which ``s_axil_rready`` is
high, lowered by the registered ``s_axil_rready`` as on the write side. A core-held value is therefore two ``clk_cfg`` cycles old
at the first edge at which the host can take it. A read and a write accepted
in the same cycle were both taken at the same earlier edge, so on one register
the read returns the value from before the write. This includes PENDING, whose
clear reaches the core only after that edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Read
   * - 0
     - ``s_axil_arvalid`` high at the pin
   * - 1
     - the registered valid high
   * - 2
     - ``read_seen`` high and no read data waiting, the data is registered at the end of the cycle
   * - 3
     - ``s_axil_arready`` high
   * - 4
     - ``s_axil_rvalid`` high, and in every later cycle up to the one in which ``s_axil_rready`` is high

Interrupt
~~~~~~~~~

``irq`` is a ``clk_cfg`` register loaded with ENABLE and PENDING on every
edge. It follows PENDING within one ``clk_cfg`` cycle.

Core interface
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``rows``, ``columns_minus_one``
     - out
     - ROWS and COLUMNS, held
   * - ``a_base``, ``b_base``, ``result_base``
     - out
     - base addresses, bits 39:5, held
   * - ``start_toggle``, ``abort_toggle``, ``pending_clear_toggle``
     - out
     - flip once per command
   * - ``busy``, ``end_code``, ``tlast_error``, ``pending``
     - in
     - STATUS and PENDING from core registers
   * - ``cycles``, ``passes``, ``sorter_groups``, ``stack_peak``
     - in
     - counters from core registers

The core keeps its own copy of each toggle and sees a command when the two
differ. The copies are cleared by the core reset, so the toggles are cleared
by ``core_reset`` and not by the control reset. A control reset alone
therefore never issues a command, and after a core reset the toggles and the
copies agree.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - ``reset`` (control)
     - ``core_reset``
   * - ROWS, COLUMNS, base addresses, ENABLE, ``irq``
     - cleared
     - kept
   * - command toggles
     - kept
     - cleared
   * - ready pulses
     - cleared
     - cleared
   * - waiting responses
     - cleared
     - held, and hidden until the port opens

``config_regs`` registers the synchronized core reset on ``clk_cfg``
(``core_reset_seen``), on the clock ahead of its gate, and closes the port
while that copy or its own reset is high. Every ready and valid output is then
forced low and no transfer is taken, and every output comes from ``clk_cfg``
registers. A transfer is taken only when the synchronized core reset is low
as well, because its ready pulse is shown a cycle later behind
``core_reset_seen``. Every take is therefore followed by a visible ready
pulse, and a request that meets the closing port has no effect and is taken
when the port opens again. A core reset alone
does not reset the slave, so a response already owed to the master is held and
appears when the port opens again. A command toggle is cleared by the core
reset. The core reset and ``core_reset_seen``
also wake the clock gate of ``config_regs``, so the toggles are cleared at
the edge after the port closes. A control reset drops the slave's state
with the master's. The first request after the resets is taken at the first
``clk_cfg`` edge at which both copies are low.

Clock gating
~~~~~~~~~~~~

Apart from the reset, the gated registers change state only in cycles in
which a registered AXI4-Lite valid, a ready pulse, a waiting response,
PENDING or ``irq`` is high. The unit's ``wake`` is the OR of those and of the
core reset and its copy, which the gate needs because the toggles are cleared
by the core reset. The control reset opens the gate through the gate's own
synchronizer.

SRAM wrappers
-------------

Each wrapper instantiates one kit macro with both clock pins on ``clock``. The
macros have a registered read and one cycle of latency.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Wrapper
     - Macro
     - Behaviour
   * - ``sram_2p_128x64``
     - ``fakeregfile_128x64``
     - One read and one write a cycle, with read data in the next cycle. A set
       bit of ``write_mask`` writes that data bit. A read of the word written
       in the same cycle returns the old word.
   * - ``sram_1p_256x64``
     - ``fakeram_256x64``
     - One read or one write a cycle while ``enable`` is high, with read data
       in the next cycle. The read data after a write is undefined.

Read data holds its value in cycles without a read. The kit ships only a
typical timing view of these macros, so their timing is an estimate.

Behavioural models
~~~~~~~~~~~~~~~~~~

``models/fakeregfile_128x64.sv`` and ``models/fakeram_256x64.sv`` stand in
for the macros in simulation, with the pin names of the kit LEF. They write
the data given, under the mask on the register file, where the kit's own model
ORs the new data into the old word. The single-port model returns unknown data
after a write. Memory contents are unknown until written.

Clocking and reset cells
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Cell
     - Implementation
     - Behaviour
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_L``, instance ``gate``, with a ``reset_sync``
       (``u_reset_sync``) and a wake register (``wake_seen``) of its own
     - ``gated_clock`` pulses when ``test_enable``, the registered ``wake``
       or the synchronized reset pin was high while ``clock`` was low
   * - ``clock_mux``
     - ``INVx2_ASAP7_75t_L`` and ``AO22x2_ASAP7_75t_L``, instance ``mux``
     - ``clock`` is ``clock_1`` when ``select`` is 1, else ``clock_0``
   * - ``reset_sync``
     - two flops, ``first_stage`` and ``second_stage``
     - ``reset`` follows the inverted ``reset_n_async`` two edges late, and is
       low while ``scan_mode`` is 1. ``held`` is the second stage itself

The kit has no clock mux cell, so ``clock_mux`` is an and-or gate with an
inverter on the select. Its output is pin ``Y`` of instance ``mux``, which the
constraints name as the root of each clock tree. ``select`` is ``scan_mode``,
which is static, so the gate never switches between running clocks.

``test_enable`` of every ``clock_gate`` is ``scan_en``, so that every gated
flop shifts in scan mode. The ICG's enable is one OR of ``wake_seen`` and the
``held`` output of the gate's own ``reset_sync`` on its domain's reset pin, so
the enable is a gate on two flops beside the ICG and shares no logic with
another gate. The flops carry the keep attribute, because synthesis would
otherwise merge the equal copies of all gates into one. The gate's
synchronizer and the domain's reset synchronizer resolve the pin
independently, so the gate can open or close one edge away from the domain's
reset. The minimum reset length still gives every flop behind the gate its
reset edges, and an extra open edge after the reset is one that the unit
works through in the same way with its gate open. ``wake`` is registered, so a
unit names the cycles before those in which it needs an edge.

``reset_sync`` has no asynchronous reset, because no scan flop of the kit has
one. Its first stage samples the asynchronous input and must not end a scan
chain. An input that changes close to an edge can take one edge more. The
minimum reset lengths of Interface, section Resets, cover that delay and the
edges that every pipeline needs to clear.
