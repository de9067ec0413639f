Interface
=========

Plover-RSU is seen through five interfaces: the element stream from the column
reader, the fetch descriptor port to the column reader, the write port to the
writer, the AXI4-Lite control port with its interrupt, and the clock, reset and
test pins. Every data, valid and ready input goes to registers inside the
slice and to nothing else. The reset pins go to synchronizers, and
``scan_mode`` and ``scan_en`` to the clock muxes, the scan flops and the clock
gates. Every output comes from registers, through at most a 2:1 mux whose
select is a register or, on the AXI4-Lite port, an AND of a few registers.
All times are in cycles of the clock named for the port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 937.5 ps
   * - ``clk_cfg``
     - 1
     - in
     - 
     - control clock, ``clk_core`` divided by 2, rising edges aligned
   * - ``scan_clk``
     - 1
     - in
     - 
     - scan shift clock, 5 ns, used only when ``scan_mode`` is 1
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - control reset, active low
   * - ``scan_mode``
     - 1
     - in
     - static
     - 1 selects ``scan_clk`` on every clock tree and holds the synchronized resets inactive
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[7:0]``
     - 8
     - in
     - scan_clk
     - scan chain inputs
   * - ``scan_out[7:0]``
     - 8
     - out
     - scan_clk
     - scan chain outputs
   * - ``s_axis_tdata[255:0]``
     - 256
     - in
     - clk_core
     - four elements, element i in bits 64i+63:64i
   * - ``s_axis_tlast``
     - 1
     - in
     - clk_core
     - last beat of a fetch
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk_core
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - clk_core
     - beat accepted when high with ``s_axis_tvalid``
   * - ``desc_data[63:0]``
     - 64
     - out
     - clk_core
     - fetch descriptor
   * - ``desc_valid``
     - 1
     - out
     - clk_core
     - descriptor valid
   * - ``desc_ready``
     - 1
     - in
     - clk_core
     - descriptor accepted when high with ``desc_valid``
   * - ``wr_addr[39:0]``
     - 40
     - out
     - clk_core
     - byte address of a 32-byte line, bits 4:0 zero
   * - ``wr_data[255:0]``
     - 256
     - out
     - clk_core
     - four elements, element i at ``wr_addr + 8i``
   * - ``wr_mask[3:0]``
     - 4
     - out
     - clk_core
     - bit i set when element i is written, never all zero
   * - ``wr_valid``
     - 1
     - out
     - clk_core
     - write valid
   * - ``wr_ready``
     - 1
     - in
     - clk_core
     - write accepted when high with ``wr_valid``
   * - ``s_axil_awaddr[11:0]``
     - 12
     - in
     - clk_cfg
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - clk_cfg
     - write address handshake
   * - ``s_axil_wdata[31:0]``
     - 32
     - in
     - clk_cfg
     - write data
   * - ``s_axil_wstrb[3:0]``
     - 4
     - in
     - clk_cfg
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - clk_cfg
     - write data handshake
   * - ``s_axil_bresp[1:0]``
     - 2
     - out
     - clk_cfg
     - write response, always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - clk_cfg
     - write response handshake
   * - ``s_axil_araddr[11:0]``
     - 12
     - in
     - clk_cfg
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - clk_cfg
     - read address handshake
   * - ``s_axil_rdata[31:0]``
     - 32
     - out
     - clk_cfg
     - read data
   * - ``s_axil_rresp[1:0]``
     - 2
     - out
     - clk_cfg
     - read response, always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - clk_cfg
     - read data handshake
   * - ``irq``
     - 1
     - out
     - clk_cfg
     - high while the interrupt is pending and enabled

Every valid/ready pair follows the AXI rules: a source that has raised valid
holds it and its data unchanged until the transfer, and a source never waits
for ready before raising valid. The slice raises ``desc_valid`` and
``wr_valid`` without looking at the ready inputs. A core reset is the one
exception, since it withdraws a descriptor or a write that has not been
accepted (see Resets).

Elements and buffers
--------------------

An element is 64 bits, with the key in bits 63:32 and the row ID in bits 31:0.
Keys are unsigned and sorted ascending, column 0 first. The order of rows that
are equal on every key column is free.

Four buffers are named by a 2-bit code.

.. list-table::
   :header-rows: 1

   * - Code
     - Buffer
     - Read by the column reader
     - Written by the slice
   * - 0
     - table
     - yes, element i has row ID i
     - never
   * - 1
     - work buffer A
     - yes
     - at ``A_BASE + 8 * index``
   * - 2
     - work buffer B
     - yes
     - at ``B_BASE + 8 * index``
   * - 3
     - result
     - yes
     - at ``R_BASE + 8 * index``

For any buffer and index, the column reader returns the key of the named column
of the row whose ID is held at that index, together with that row ID. When a
job ends with END = SORTED, index i of the result buffer, for every i below
ROWS, holds the row ID of rank i in bits 31:0. Bits 63:32 of a result element
hold the key of the column on which that element was finished, and are not
part of the result.

Fetch descriptors
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - start index
   * - 55:28
     - count minus one
   * - 57:56
     - column
   * - 59:58
     - digit, 0 for key bits 31:24 up to 3 for key bits 7:0
   * - 61:60
     - buffer
   * - 63:62
     - zero

The column reader ignores the digit field. Fetches are answered in the order in
which they were accepted on the descriptor port. The slice may have several
fetches outstanding. A descriptor is presented from the cycle after it is
issued and held with ``desc_valid`` until it is accepted, and the next one can
follow in the cycle after the acceptance.

Element stream
--------------

The stream is packed. A fetch of ``count`` elements from ``start`` is answered
by exactly ``ceil(count / 4)`` beats. Element 0 of the first beat is index
``start``, and element j of beat k is index ``start + 4k + j``. Only the last
beat can hold unused elements. They are at its top, and their contents are
ignored. ``s_axis_tlast`` is 1 on the last beat of each fetch and 0 on the
others. The slice counts beats against its own record of the fetches and does
not rely on ``s_axis_tlast``. A beat whose ``s_axis_tlast`` disagrees with that
count sets TLAST_ERROR in STATUS and is otherwise taken as the count says.

The column reader sends beats only for fetches that the slice has issued. The
slice can hold ``s_axis_tready`` low at any time. It keeps ``s_axis_tready``
high while a beat taken at every edge can leave for the lanes or a sorter in the
next cycle, so a stream that is always valid is taken one beat a cycle.

Write port
----------

A write stores the elements whose mask bits are set at ``wr_addr + 8i``. The
address is ``base[buffer] + 8 * index`` rounded down to 32 bytes, so the first
and last lines of a region can be partial. Buffers A, B and the result must
each end at or below 2^40 (base + 8 x ROWS). The slice never writes the table,
and it writes buffers A, B and the result only within indices 0 to ROWS - 1.

Scatter and flush beats have priority over sorter beats on the port, so the
sorters write in the gaps of a radix pass, and a sorter beat already on its
way to the port is not overtaken. The beats of one sorter group leave in
ascending address order, and the flush beats of a pass in nondecreasing order
of index. Beyond these rules the order of writes is free, between sorters,
within a scatter pass, and between radix and sorter beats.

A line can be written more than once in a job. Two lanes, a lane and a sorter,
or two sorters can write disjoint elements of one line, in either order. Two
writes never set the mask bit of the same element unless a fetch that covers
that element has been accepted between them, which happens when a later pass
or a later sorter group rewrites it. A writer that applies every write under
its mask, in the order of acceptance, therefore holds the data that each fetch
expects.

The slice relies on two properties of the writer. The first is that a write
accepted before a descriptor is accepted is seen by that fetch. For every
index that a fetch covers, the fetch names the buffer that holds the index's
latest data, and every write of that data has been accepted before the
descriptor is accepted. A write accepted in the same cycle as a descriptor
counts as later, and the slice never needs that fetch to see it.

The second is that the writer must accept writes without waiting for the
element stream or for a fetch to be answered. A scatter pass holds
``s_axis_tready`` low while its writes drain, so a writer that waits for the
stream stops the job for good.

A write is held with ``wr_valid`` and unchanged until it is accepted. While
``wr_ready`` stays high the slice can present a new write in every cycle, so
the port takes one line a cycle. A write counts as accepted at the edge at
which ``wr_valid`` and ``wr_ready`` are both high, and never earlier.

Registers
---------

Offsets are byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``, and
bits 1:0 of an address are ignored. Every register is 32 bits wide. A write
honours ``s_axil_wstrb`` for each byte, so a write with no strobe set changes
nothing and issues no command. Bits that the table does not name read as 0 and
ignore writes. A write to a read-only register or to an offset that the table
does not name is ignored. A read of an offset that the table does not name
returns 0. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ID
     - RO
     - cfg
     - 0x50525355
   * - 0x004
     - CTRL
     - WO
     - cfg
     - bit 0 START, bit 1 ABORT. Writing 1 issues the command, and reads
       return 0.
   * - 0x008
     - STATUS
     - RO
     - core
     - bit 0 BUSY, bits 3:1 END, bit 4 TLAST_ERROR
   * - 0x00C
     - IRQ
     - RW
     - cfg, core
     - bit 0 ENABLE (cfg), bit 1 PENDING (core, write 1 to clear)
   * - 0x010
     - ROWS
     - RW
     - cfg
     - bits 28:0 row count of the next job
   * - 0x014
     - COLUMNS
     - RW
     - cfg
     - bits 1:0 key columns of the next job, minus one
   * - 0x018
     - A_BASE_LO
     - RW
     - cfg
     - bits 31:5 of the base address of buffer A, bits 4:0 reading 0
   * - 0x01C
     - A_BASE_HI
     - RW
     - cfg
     - bits 7:0 are address bits 39:32
   * - 0x020
     - B_BASE_LO
     - RW
     - cfg
     - as A_BASE_LO, for buffer B
   * - 0x024
     - B_BASE_HI
     - RW
     - cfg
     - as A_BASE_HI, for buffer B
   * - 0x028
     - R_BASE_LO
     - RW
     - cfg
     - as A_BASE_LO, for the result buffer
   * - 0x02C
     - R_BASE_HI
     - RW
     - cfg
     - as A_BASE_HI, for the result buffer
   * - 0x030
     - CYCLES
     - RO
     - core
     - ``clk_core`` cycles from the start of the last job to its end, or so
       far, saturating
   * - 0x034
     - PASSES
     - RO
     - core
     - histogram passes of the last job, each counted when its group is
       popped from the stack
   * - 0x038
     - SORTER_GROUPS
     - RO
     - core
     - groups sent to the insertion sorters in the last job, each counted
       when it is popped from the stack
   * - 0x03C
     - STACK_PEAK
     - RO
     - core
     - bits 10:0 deepest stack of the last job

Every RW field resets to 0. The core-held fields reset with ``rst_core_n`` to
BUSY 0, END NONE, TLAST_ERROR 0, PENDING 0 and counters 0.

END takes these values.

.. list-table::
   :header-rows: 1

   * - END
     - Name
     - Meaning
   * - 0
     - NONE
     - no job has ended since the core reset, or a job is running
   * - 1
     - SORTED
     - the result buffer holds the sorted row IDs
   * - 2
     - OVERFLOW
     - a push found no room on the 1,024-entry stack, and the result buffer is
       undefined
   * - 3
     - ABORTED
     - ABORT ended the job, and the result buffer is undefined
   * - 4
     - BAD_ROWS
     - ROWS was above 2^28, and nothing was fetched or written

Jobs
----

Writing 1 to START while BUSY is 0 copies ROWS, COLUMNS and the three base
addresses into the core, clears END, TLAST_ERROR, PENDING and the counters, and
sets BUSY. A START of no rows or of more than 2^28 rows never sets BUSY. It
sets END (SORTED or BAD_ROWS) and PENDING at once and fetches and writes
nothing, so CYCLES, STACK_PEAK and the other counters read 0. The job fields
are read only at START. A write of ROWS, COLUMNS or a base address while a job
runs changes the register, which reads back the new value, and takes effect at
the next START.

Writing 1 to ABORT while BUSY is 1 ends the job with END = ABORTED.

A job ends when its result is complete, when a push finds no room on the
stack, or on ABORT. On an error end (OVERFLOW or ABORTED) the descriptor on
``desc_valid`` when the error takes effect, if there is one, stays presented
until it is accepted, and the slice accepts and drops every beat of the issued
fetches. The write on ``wr_valid`` at that point completes. No other
descriptor or write follows. At every end, BUSY falls and END, PENDING and
``irq`` are raised only when no fetch is outstanding, no beat is owed and
``wr_valid`` is low. The next START then finds the slice clean.

A command acts when it reaches the core, and BUSY in these rules is the
core's value at that moment. A host that has just read BUSY 1 can therefore
find its command meeting the end of the job.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Commands that meet
     - Outcome
   * - START while BUSY is 1, including the cycle in which BUSY falls and the
       drain of an error end
     - ignored, and the running job, END and the counters are unchanged
   * - START and ABORT in one write
     - ABORT when BUSY is 1, START when BUSY is 0
   * - ABORT while BUSY is 0
     - ignored, and END and PENDING are unchanged
   * - ABORT in the cycle in which the job would end with SORTED
     - END = ABORTED, although every write has been accepted
   * - ABORT in the cycle of a stack overflow
     - END = ABORTED
   * - ABORT during the drain of an error end
     - ignored, and END keeps the first error

A host that aborts a job close to its end must therefore accept END = SORTED
or ABORTED.

``irq`` is ENABLE and PENDING, registered on ``clk_cfg``. It rises at most 4
``clk_cfg`` cycles after BUSY falls.

PENDING is set at every job end, including the immediate end of a job of no
rows or of more than 2^28 rows, and is cleared by START or by writing 1 to IRQ
bit 1. A write to IRQ with strobe 0 set also loads ENABLE from bit 0, so a
clear must carry the wanted ENABLE. When a clear and a job end reach the core
in the same cycle, the end wins, PENDING stays set and ``irq`` stays high. A
clear that arrives earlier is applied first, and ``irq`` then stays low until
the end sets PENDING again. No job end is lost.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. It raises ``s_axil_awready``
and ``s_axil_wready`` together, for one cycle, in the third cycle after the
first one in which both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, or
in the second cycle after ``s_axil_bvalid`` of the previous write falls,
whichever is later. It raises ``s_axil_arready`` in the third cycle after the
first one in which ``s_axil_arvalid`` is high, or in the second cycle after
``s_axil_rvalid`` of the previous read falls, whichever is later. The master
must hold each valid and its payload until the ready, as AXI4-Lite requires.
``s_axil_bvalid`` and ``s_axil_rvalid`` rise in the cycle after their ready
pulse and fall in the cycle after their handshake. With ``s_axil_bready``
held high and the next write presented in the cycle after each ready, writes
are taken one every four cycles, and reads likewise with ``s_axil_rready``
held high.

A read and a write can be accepted in the same cycle. When they meet on one
register, the read returns the value from before the write. The ready outputs
are low while either synchronized reset is active.

The address and the data of a write can therefore arrive in either order or
together, and whichever comes first waits for the other. As AXI requires, the
master must not wait for ``s_axil_awready`` before raising ``s_axil_wvalid``,
nor the reverse. A second write is accepted only after the first write's
response has been taken, and a second read only after the first read's data.

A command or a clear written to the core takes effect in the core before the
write response is raised. STATUS and the core-held registers are read from
the core and are at most 2 ``clk_cfg`` cycles old.

A read presented after the write response has been raised returns the value
after the write, and after the command's effect. A read accepted in a later
cycle than the write but presented before its response returns the new value
of a control-domain register, while STATUS, PENDING and the counters can
return either value.

Resets
------

Both resets are asynchronous inputs, active low, each synchronized in its own
domain. Each must be held low for at least its minimum length, with both clocks
running, and may be released in any cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it leaves
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - every job, fetch, beat and write of the core, the stack, the lanes, the
       beat queue, the sorters, STATUS, PENDING and the counters
     - ROWS, COLUMNS, the base addresses and ENABLE
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - ROWS, COLUMNS, the base addresses, ENABLE and the AXI4-Lite slave, with
       any transfer in progress on it
     - a running job, STATUS, PENDING and the counters
   * - both
     - the longer of the two
     - everything
     - nothing

From the fourth ``clk_core`` rising edge after ``rst_core_n`` falls until the
second edge after it rises, ``s_axis_tready``, ``desc_valid`` and ``wr_valid``
are low. From the fifth ``clk_core`` rising edge after either reset falls
until the second ``clk_cfg`` rising edge after both are high, every AXI4-Lite
ready and valid output is low. A write or read response owed to the host when
``rst_core_n`` alone falls is held and delivered after that window. A request presented in the first cycle after a
reset ends is taken once the ready rises.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Transfer in progress
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
   * - AXI4-Lite write or read
     - completes. A response still owed is delivered when the port opens,
       and a request not yet accepted is accepted then. Control-domain
       registers are written in either case. A read of a core-held register
       accepted before the port closes can return a value from before the
       reset.
     - dropped without a response, and the control-domain registers return
       to 0
   * - START, ABORT or PENDING clear
     - cancelled when it reached the core before the reset ended. A command
       whose write is accepted after the port opens acts on the reset core.
     - delivered when its write response was raised before ``rst_cfg_n``
       fell, and otherwise either delivered or lost
   * - descriptor on ``desc_valid``
     - withdrawn if not yet accepted, and not presented again
     - not affected
   * - stream beat
     - not accepted during the reset, and every issued fetch is forgotten
     - not affected
   * - write on ``wr_valid``
     - withdrawn if not yet accepted, and not presented again. Accepted
       writes stand.
     - not affected
   * - ``irq``
     - falls, since PENDING is cleared
     - falls, since ENABLE is cleared. PENDING is kept, so writing ENABLE 1
       raises ``irq`` for a job that ended before or during the reset.

After a core reset STATUS reads BUSY 0 and END NONE, whatever was in
transfer. The column reader and the writer must be reset with ``rst_core_n``
(Integration notes, Resets), because a reader that went on sending beats of an
old fetch would have them taken as data of the next job. The AXI4-Lite master
must be reset with ``rst_cfg_n`` or give up a transfer in progress, because
the slave forgets it.

Scan
----

With ``scan_mode`` 1 every register is clocked by ``scan_clk``, the
synchronized resets are inactive, and ``scan_en`` 1 shifts the eight chains
from ``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` is held at 0 in
functional operation, and ``scan_out`` then carries no meaning.

Performance
-----------

With ``wr_ready`` held high and a stream that is always valid, a histogram or
scatter pass moves four elements a cycle on groups of 4,096 or more, with at
most 0.1% of its cycles stalled. A stalled cycle is one in which
``s_axis_tvalid`` is high and ``s_axis_tready`` low, counted from the pass's
first beat to its last, with every fetch answered at once. This holds for
uniform, periodic (key = index mod 256) and sorted keys. It does not hold for
keys whose scattered digit is the same for all four elements of every beat and
changes from beat to beat (key = (index / 4) mod 256). Every lane then
completes its line of a bucket on the same beats, and the RTL stalls the
scatter pass of such keys for 36.20% of its cycles on 1M elements (21.8 GB/s),
36.09% on 32,768 and 35.35% on 4,096, in the pass stall run. Specification,
Performance, gives other keys that fill the spill store, of which key =
(index mod 257) mod 256 also stalls a pass for more than 0.1% of its cycles.

Each insertion sorter retires one element a cycle while the write port takes
its beats.
