Plover-RSU specification
========================

Plover-RSU sorts the row IDs of a table on one to four unsigned 32-bit key
columns by most-significant-digit radix sort, eight bits a pass, column 0
first. One slice serves one memory channel. It fetches ranges of
``{key, row ID}`` elements from a column reader, counts and scatters them in
four lanes at four elements a cycle, finishes small groups in four insertion
sorters and writes 32-byte lines to a writer. The slice is one flat level,
``plover_rsu``, built in ASAP7 at 1.066 GHz with signals and the power grid on
M1 to M7.

The ports, registers, formats and the behaviour seen from outside are
specified in Interface.

Algorithm
---------

Groups and buffers
~~~~~~~~~~~~~~~~~~

A group is a range of element indices in one buffer whose elements agree on
every digit already sorted. It is held as a 64-bit descriptor in the format of
a fetch descriptor (Interface, Fetch descriptors): start, count, column, digit
and buffer. The four buffers are the table (0), work buffers A (1) and B (2)
and the result (3). A job starts with one group, all rows of the table at
column 0 and digit 0, which is pushed onto the stack like any other group. The
stack holds 1,024 descriptors and is popped from the top only.

A popped group goes one of two ways.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group size
     - Treatment
   * - 1 to ``DEPTH``
     - sent to a free insertion sorter
   * - above ``DEPTH``
     - a histogram pass and, unless skipped, a scatter pass on the radix path

``DEPTH`` is the depth of each insertion sorter, 12. The scheduler pops the top
group only when the resource that it needs is free and every write into its
range has been accepted (see Write ordering). It never looks past the top.

Radix groups
~~~~~~~~~~~~

The histogram pass fetches the group and counts its digit in four lanes. Each
lane keeps 256 counts. The pass also finds whether all keys of the group are
equal on its column (all 32 bits) and whether all its digits fall in one
bucket. When the pass ends, one of four things follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Histogram result
     - Next step
   * - all keys equal, column not the last
     - no scatter. The group is pushed again with the next column and digit 0,
       in the same buffer. The counts get a count-only clear.
   * - all keys equal on the last column
     - a scatter pass with one bucket copies the group to the result
   * - all digits in one bucket, keys not all equal
     - no scatter. The group is pushed again with the next digit. The counts
       get a count-only clear.
   * - otherwise
     - prefix sum and scatter pass

A group whose digits fall in one bucket on digit 3 has equal keys, because its
elements already agree on digits 0 to 2, so the one-bucket skip never applies on
digit 3.

The prefix sum turns the four lanes' counts into bucket totals and per-lane
region pointers. Bucket b of the group occupies a region that starts at the
group start plus the totals of the buckets below b. Inside it, lane 0's
elements come first, then lanes 1, 2 and 3, and each lane keeps the order in
which it received its elements. The scatter pass fetches the group again and
writes each element at its lane's pointer for its bucket.

Each bucket with a nonzero total is a child. Its destination and its fate
follow from its total and position.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Child
     - Destination buffer
     - Pushed
   * - total 1
     - result
     - no
   * - any child of digit 3 of the last column
     - result
     - no
   * - any child of a one-bucket copy
     - result
     - no
   * - any other child
     - the other work buffer
     - with digit + 1, or with column + 1 and digit 0 after digit 3

The other work buffer of the table and of B is A, and that of A is B. The
prefix sum pushes the children in descending bucket order, so the child of
the lowest bucket is on top and is popped first.

Sorter groups
~~~~~~~~~~~~~

An insertion sorter sorts its group on the whole 32-bit key of the group's
column. Elements with equal keys keep the order in which they were loaded.
The sorted group is written to the result buffer at the same indices. Each run
of two or more equal keys is pushed as a group with the next column, digit 0
and buffer 3, unless the column was the last. The runs of one group are pushed
in ascending index order, and only after the sorter's last beat has been
accepted on the write port. A group of one element is written to the result
and reports no run.

Job end and counters
~~~~~~~~~~~~~~~~~~~~

A job ends with END = SORTED when the stack is empty, the radix path and
every sorter are idle and every write has been accepted, including the flush
of the last pass. A job of no rows ends at once with END = SORTED and fetches
and writes nothing. A job of one row is a sorter group of one element, so it
makes one fetch and one write. A push onto a full stack ends the job with
END = OVERFLOW, and ABORT ends it with END = ABORTED. Interface, Jobs, gives
the error end in full.

PASSES counts histogram passes, including those whose scatter is skipped.
SORTER_GROUPS counts groups sent to the sorters. For a job that ends SORTED,
both counts and the whole result buffer, bits 63:32 included, depend only on
the keys, ROWS, COLUMNS and ``DEPTH``, because each group is processed the
same way whatever the timing. The order in which groups are popped, and with
it STACK_PEAK, the point at which a stack overflow occurs and CYCLES, depend
on the timing of the reader, the writer and the sorters. STACK_PEAK is at
least 1 for a job of one row or more.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Count
     - Role
   * - ``element_input``
     - 1
     - Takes stream beats through input registers and a two-entry skid
       buffer, counts beats against each
       issued fetch, flags a ``s_axis_tlast`` mismatch, steers each beat to
       the four lanes or to the load buffer of one sorter, and checks the
       equal-key and one-bucket conditions of a histogram pass.
   * - ``radix_lane``
     - 4
     - Counts digits and updates region pointers in its 128x64 macro with
       same-bucket forwarding, writes elements into its staging macros,
       completes lines and holds the open-line state of each bucket.
   * - ``prefix_sum``
     - 1
     - Walks the four lanes' counts two buckets a cycle, writes the region
       pointers back, forms bucket totals, destinations and child
       descriptors, and pushes the children.
   * - ``beat_queue``
     - 1
     - Holds completed beats in a flop FIFO and its spill store, runs the
       walk and the flush, keeps the pass watermark and drives the write port,
       scatter and flush beats first and sorter beats after them.
   * - ``insertion_sorter``
     - 4
     - Load buffer, compare-and-shift array of ``DEPTH`` entries, run
       detection and line-aligned output beats.
   * - ``scheduler``
     - 1
     - Job control, stack push and pop, dispatch to the radix path or a
       sorter, fetch descriptors, END and the core-held counters, and the
       core side of the command toggles.
   * - ``descriptor_stack``
     - 1
     - The 1,024-entry stack in four 256x64 macros, entry i in macro i
       modulo 4, so that two pushes in one cycle use different macros.
   * - ``config_regs``
     - 1
     - AXI4-Lite slave on ``clk_cfg``, the cfg-held registers, command
       toggles and ``irq``.

The wrappers ``sram_2p_128x64``, ``sram_1p_256x64``, ``clock_gate``,
``clock_mux`` and ``reset_sync`` hold every macro, clock gate, clock mux and
synchronizer. The unit pipelines, stage by stage, are given in Radix path and
scheduler units and in Sorter, control and clocking units.

Two loops close in one cycle by the architecture and cannot be pipelined. In
the lane, the count or pointer read from the 128x64 macro, the forwarding mux
and the 32-bit increment close in one cycle, so that consecutive elements of
one bucket each see the previous one's result. The macro returns the old word
when one address is read and written in the same cycle, which is why the
forwarding is needed. In the sorter, the broadcast of each new key to every
entry, the compare and the shift close in one cycle. Every other path is
pipelined. Every data, valid and ready input lands on registers and nothing
else, and each valid/ready port has a register slice with skid entries, so
none of them reaches a clock gate enable or any logic before its first
register. The reset pins go to synchronizers, and ``scan_mode`` and
``scan_en`` go to the clock muxes, the synchronizers, the scan flops' select
and the clock gates' test enables (see Modes and scan).

Radix path
----------

Lane steering
~~~~~~~~~~~~~

In a histogram pass and in a scatter pass, element e (0 to 3) of each stream
beat goes to lane (e + r) mod 4. The rotation r is bits 1:0 of a 16-bit
Fibonacci LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1, taken
before the LFSR shifts for that beat. The LFSR shifts once for every accepted
beat of the pass, the partial last beat included, as

``lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}``

and is loaded with 16'hACE1 at the start of every histogram pass and every
scatter pass, so that both passes of a group steer every element to the same
lane. The first eight rotations of a pass are 1, 0, 0, 0, 2, 3, 3, 1. Unused
elements of a partial last beat are neither counted nor written.

Without steering, keys that repeat every 256 indices (key = index mod 256,
scattered on digit 3) make all four lanes complete lines on the same beats,
and a pass stalls 19% of its cycles (about 28 GB/s). The rotation spreads
each bucket's elements over the lanes and removes that stall.

Counts, pointers and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's 128x64 macro holds two 32-bit counts a word, with the write mask
selecting the half. After the prefix sum the same half-word holds the lane's
region pointer for that bucket (28 bits), the region's first slot (2 bits), a
first-line flag and the destination bit. Staging macro S of lane L holds, at
address b, the element of slot S of the open line of bucket b, where the slot
is the pointer modulo 4. Lines are aligned to 32 bytes, so a region's first
and last lines can be partial and two lanes can write disjoint elements of one
line in two writes.

An element whose slot is 3 completes its line and is not written to staging.
Slots 0 to 2 of that bucket are read in the same cycle, which is free because
the lane writes nothing else then, and the beat goes to ``beat_queue`` with
its line address and a mask that starts at the region's first slot on the
first line. The slot-3 macros therefore hold no element and serve as the spill
store during a pass and as the open-line store after it.

Beat queue and spill store
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scatter pass completes on average one line a cycle, so it loads the write
port fully. The backlog follows the total fill of the open lines. It grows
when many lines complete together and shrinks while elements only fill open
lines. ``beat_queue`` absorbs it in a flop FIFO and a spill store.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Setting
     - Value
     - Rule
   * - completed-beat FIFO
     - 16 entries
     - flops, data, address and mask
   * - spill
     - above 4
     - FIFO occupancy at the start of the cycle, spill store not full
   * - refill
     - below 3
     - spill store not empty, the read beat goes from the slot-3 macros
       straight to the write port, ahead of the FIFO head
   * - spill rows
     - 176
     - rows 0 to 175 of the four slot-3 macros, 64 bits in each, with each
       row's address and mask in flops
   * - radix path advance
     - at most 12
     - FIFO occupancy plus a refill in flight at the end of the previous
       cycle

The spill store takes one access a cycle, a spill or a refill. In a scatter
pass the whole radix path, from the stream's skid buffer through the four
lanes, advances in a cycle only when the FIFO held at most 12 beats (its depth
less 4) at the end of the previous cycle. A stalled cycle moves nothing, so four completions in
one cycle always find room. The settings were chosen with the queue model
(see Performance).

Beats leave through a write port slice of three entries, which also adds the
buffer base to each beat's line as the beat enters. ``wr_ready`` drives the D
pins of registers and nothing else, so the slice learns that the beat
presented in one cycle was taken only in the next cycle. The port shows the
oldest entry that is still live after that taking, and a beat enters only
while an entry is free by the registered state. Both candidates for the next
cycle are registered, the beat shown if the present one is not taken and the
beat shown if it is, so each write port output is a 2:1 mux between two
registers whose select is a registered copy of ``wr_ready``. With ``wr_ready``
held high the slice holds two beats, the one just taken and the one
presented, and takes one line a cycle.

The 176 rows of spill addresses and masks are flops, each row behind a clock
gate of its own. A row's gate enable is one gate on two one-hot registers of
the spill write's row, one of eleven groups of sixteen and one of sixteen
units.

Walk, flush and count clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the scatter's input ends, the spill store drains to the port. A 128-cycle
walk then reads every pointer word, writes the open-line state of the word's
two buckets (line, mask and destination) into one word of the lane's slot-3
macro, and clears the counts. The next histogram pass can start after the
walk.

The open lines are flushed as masked beats during that next histogram pass,
one beat a cycle, walking the buckets in the order in which their children
are popped, which is ascending bucket order. The walk marks every slot-3 row
that received an open line in some lane, and the flush reads only the marked
rows. The next scatter pass starts only
after the flush has ended. After a pass of 4,096 uniform keys the flush is
about 750 beats, and about 750 whatever the group size, because each lane's
region of each bucket leaves one partial last line three times in four. A
histogram pass of 4,096 elements or more covers it.

A count-only clear writes zero to the four 128x64 macros in 128 cycles and
never touches slot 3, so open lines that still wait for their flush are kept.
It runs at the start of every job, which also covers a core reset, and after
every histogram pass whose scatter is skipped, before the next histogram
pass.

The gap between passes is not part of either pass. From the end of a scatter
pass to the next histogram pass it is the spill drain (up to about 150 cycles)
and the walk (128 cycles). From the end of a histogram pass to its scatter
pass it is the prefix sum (128 cycles), or longer when the previous flush has
not ended. The reader's latency adds to each gap unless the descriptor is
issued ahead.

Insertion sorters
-----------------

A sorter loads one element a cycle from its load buffer into the
compare-and-shift array. Each new key is compared with every entry, entries
with a greater key shift up one place and the new element takes the free
place. After the last element, the sorter emits its entries in ascending
order, one element a cycle, packed into line-aligned beats whose first and
last beats can be partial, and holds its output while the write port takes
other beats. Each sorter retires one element a cycle while the port takes its
beats.

Scatter and flush beats have priority on the write port. Sorter groups are
not line-aligned, so a full group of 12 elements needs 3.75 beats on
average, and the port bounds the four sorters together at 12 / 3.75 = 3.2
elements a cycle. Loading and draining come first, because a sorter loads a
group before it emits it: on many small groups the four sorters together
retire about one element a cycle (0.93 in the bench's sorter run).

Write ordering
--------------

The slice relies on one property of the writer: a write accepted before a
descriptor is accepted is seen by that fetch. It therefore issues a fetch
only when every write into the fetched range has been accepted, and it gets
this from the pop rule.

A pass watermark covers a scatter pass from the push of its children until
the end of its flush. It is the line of the last flush beat accepted on the
write port, and zero from the start of the scatter pass until the first one.
The slice counts a beat as written in the cycle after the edge at which
``wr_valid`` and ``wr_ready`` were both high, when the write port slice sees
its registered ``wr_ready``. The watermark, the flush's count of outstanding
beats and each sorter's ``sorter_writing`` flag take it then, never when the
beat enters the slice. The full-line beats of the pass reach the write port
ahead of every flush beat, because the flush starts after the spill store has
drained and its beats enter the FIFO behind those of the pass. Flush beats are
accepted in nondecreasing line order, so every write of the pass into a line
below the watermark has been accepted. The flush ends only when every flush
beat has been accepted and no beat of the pass is left in the FIFO, the spill
store, the pick register or the write port slice. A pass without an open line
issues no flush beat, and its children are still held until its last
full-line beat has been accepted. A popped group that starts inside the
pass's range is popped only when its last line is below the watermark, or
once the flush has ended. Because a scatter starts only after the previous flush, at most two
passes are tracked at once, one flushing and the next one between its prefix
sum and its flush.

A sorter's range is covered from dispatch until its last beat is accepted,
and its runs are pushed only then. Because a group's children lie inside its
own range, and the groups on the stack partition the unfinished indices, no
other rule is needed.

The reference model checks the rule on every fetch against the acceptance
time of every write into the fetched range, and fails when a fetch comes
first.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Macro
     - Count
     - Use
     - Ports
   * - ``fakeregfile_128x64``
     - 4
     - one a lane, counts and then pointers
     - 1R1W, ``rclk`` and ``wclk`` both on ``clk_core``, write mask
   * - ``fakeram_256x64``
     - 16
     - staging, one a lane and slot; slot 3 holds the spill store in a pass
       and the open-line state after it
     - single port
   * - ``fakeram_256x64``
     - 4
     - descriptor stack
     - single port

Both macros return read data the cycle after the read and hold it while not
read. A 128x64 read and write of one address in one cycle returns the old
word. A 256x64 write returns undefined read data. The kit has a typical view
of these macros only, so their arcs carry a 10% derate, and every figure that
rests on their timing is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 937.5 ps
     - chip clock
   * - ``clk_cfg``
     - 1875 ps
     - generated clock on its own port, ``clk_core`` divided by 2, rising
       edges aligned
   * - ``scan_clk``
     - 5 ns
     - tester, asynchronous, used only while ``scan_mode`` is 1 (shift and capture)

A ``clock_mux`` at the root of each tree selects ``scan_clk`` when
``scan_mode`` is 1. Every unit is clocked through a ``clock_gate`` (an ICG
cell) whose test enable is ``scan_en``. The SRAM clock pins hang on the
register tree.

A gate's enable is one OR gate on two flops that belong to that gate alone: a
register of the unit's wake condition, and the output of the gate's own
``reset_sync`` on its domain's reset pin. The wake condition names the cycles
before those in which the unit needs an edge, because it is registered. The
gates are clocked near the root of the tree, so their enables get the period
less the tree's insertion delay, and no enable passes shared logic or the
reset's buffer tree. The wake registers are clocked there too, ahead of the
gated registers whose state the wake reads, so a wake's cone is kept short: a
wake may be true in more cycles than those that need an edge, where the exact
condition's cone is long, provided that the unit is quiet in the added
cycles, so that an added edge changes no state that is read.

Paths between ``clk_core`` and ``clk_cfg`` are timed as synchronous paths
with no synchronizer and no exception. Commands from ``config_regs`` to the
core (START, ABORT, PENDING clear) cross as level toggles held in
``config_regs``. The core detects a change against its own registered copy of
each toggle. Status from the core is read as levels. The two clock ports may
differ by up to 20 ps in either direction at the block boundary, an
integration requirement. The ``func`` constraints add those 20 ps to the
setup and hold uncertainty of every path between the two clocks, in both
directions, on top of the 28 ps and 8 ps.

Clock tree
~~~~~~~~~~

The tree is built to the targets below. Each is judged on the database of the
clock tree stage with estimated parasitics, and the slew and port register
figures again by sign-off on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Value
     - Corners
   * - clock slew at every register and macro clock pin
     - at most 60 ps
     - TT
   * - port registers from their clock's mean arrival
     - at most 46.9 ps
     - every corner
   * - ``clk_core`` insertion delay, latest register
     - at most 375 ps
     - SS
   * - skew within one gated branch (the registers under one gate copy)
     - at most 20 ps at SS, 10 ps at FF
     - SS, FF
   * - skew within each clock, over its registers other than the enable
       launchers (below)
     - at most 40 ps at SS, 25 ps at FF
     - SS, FF

The slew and port register limits are the sign-off bars for ASAP7 (60 ps at
TT, and 5% of the period). The tree is designed for 45 ps of slew at TT with
estimated parasitics, since routing adds detours and coupling. At TT a BUFx12
drives 48 fF with a 40 ps output transition and a BUFx16f drives 60 fF. A leaf
cluster of 16 registers (0.49 fF each) within a 24 um diameter has about
80 um of M5 (0.17 fF/um), about 22 fF in all, which a BUFx12 drives in about
22 ps, plus about 10 ps for the wire's own RC. A gated branch of at most 256
registers within 60 um is 16 such clusters, whose BUFx12 inputs (20 fF) and
about 100 um of wire (17 fF) one BUFx16f drives below 40 ps. The tree
builder's buffers stand at most 80 um apart (14 fF of wire and the next
input), and the repeaters of the scan clock at most 60 um. The trunk's
BUFx16f repeaters stand at most 90 um apart, because at SS a trunk stage
costs about 30 ps, most of it the buffer's own delay, and every register's
edge passes the whole trunk. The tree uses LVT
buffers from BUFx4 to BUFx16f, with a BUFx16f at each root and a BUFx12 at
each leaf cluster.

The insertion delay counts against the enable of every clock gate and against
the 5% on-chip variation, which costs 10% of the part of two registers' clock
paths that is not shared on every check between them. A tree from the mux at
the core centre, with a gate at each region and two buffer levels below it,
has about eight stages at SS: the trunk from the south-edge port (about
95 ps), three buffer levels to the regions (about 135 ps), the gate (about
55 ps) and two leaf levels (about 80 ps), 365 ps in all. The target of
375 ps is 40% of the period, and with it the variation between two distant
registers costs at most about 30 ps.

The skew targets follow from the shortest register-to-register paths, a
scan output straight into its neighbour's scan input. At FF such a path has
28 ps of clock-to-output (after the 5% early derate) against a 5 ps hold
time and the 8 ps uncertainty, which leaves 15 ps. At SS the figures are
55 ps, 10 ps and 8 ps, which leave 37 ps. The 5% derates take 10% of the
part of the two clock paths that the registers do not share: a few
picoseconds between two leaf clusters of one gated branch, but about 20 ps
at FF and 35 ps at SS between branches that part near the root. Such a
path therefore holds without repair only between registers of one gated
branch, whose skew must stay within 10 ps at FF and 20 ps at SS. A direct
path between branches takes one hold cell when the skew within the clock
is at most 25 ps at FF and 40 ps at SS. Hold repair adds hundreds of cells,
rather than the 17,308 of the stock tree, only if the scan chains and the
short functional paths stay within gated branches. The chains are stitched
by placement before the tree, when a gate's registers are not yet split
between its copies, so each chain is ordered again once the tree is built
(Modes and scan). A chain then crosses between branches only where one
branch's flops end.

The tree is built in the following steps (``flow/clock_tree.tcl`` before the
tree builder, ``flow/cts_timing.tcl`` after it).

#. A clock gate clocked by another gate's output is moved onto its parent's
   clock, with the parent's enable ANDed into its own, so that every branch
   passes one gate. The stacked gate's latch is transparent whenever the
   parent is closed, so the gated clock is unchanged in every cycle. A pair
   whose enables have less than 100 ps of setup slack before the tree stays
   stacked.
#. Every clock gate, from the RTL and from synthesis, is placed at the
   centroid of its registers and SRAM clock pins. Where they span more than
   60 um or number more than 256, the gate is copied, one copy for each group,
   so that no gated clock crosses the die after its gate. A gate fixed by an
   earlier step (the write port's) keeps its place. The enable nets, now
   longer, are buffered. Where a gate's enable is the output of a merged
   enable's AND (step 1), each copy gets an AND of its own beside it, on the
   same two inputs, so that each enable net stays local and only the AND's
   inputs cross the die.
#. Each functional clock's mux is placed at the centroid of what it drives,
   which for ``clk_core`` is the core centre, and the wire from the clock
   port on the south edge gets BUFx16f repeaters at most 90 um apart (the
   trunk). ``scan_clk`` reaches the second input of both muxes through BUFx6f
   repeaters at most 60 um apart. The tree builder builds only the
   functional clocks, from the mux outputs, and both trees carry
   ``scan_clk`` unchanged in shift.
#. The SRAM clock pins are taken off the tree, and the tree builder builds
   each clock with the options above and balances the gated branches.
#. A gate whose tree root buffer is its only load and stands more than
   12 um away is moved beside that buffer, and every gate is sized up, from
   ICGx1 to at most ICGx5, until its output slew at SS is at most 60 ps.
#. Every tree net below the clock muxes whose slowest load sees more than
   55 ps at SS is mended, in up to three rounds. The builder clusters
   registers only from 200 sinks on, so a smaller gated tree is an H-tree
   whose inner levels are unbuffered wire, and its root buffer drives
   sixteen leaf buffers over about 40 um. Loads that lie within 20 um of each
   other but more than 40 um from their driver get the driver moved to them
   (or, where the driver's input is not a buffer's net, one BUFx12 at their
   centroid). Other loads are cut into quarters across the longer side of
   their box, at the widest gap where one exceeds 20 um, and each quarter of
   two or more loads gets a BUFx12 at its centroid. A lone load more than
   40 um away gets a BUFx12 half way. These nets are bound by their wire,
   so 55 ps at SS stands for about 50 ps at TT.
#. The branches are balanced to the mean of their clock at SS, in both
   directions and in five measured rounds. A branch is the registers of one
   gate copy, or the ungated registers below one top buffer. A branch more
   than 4 ps from the mean moves the gate's clock input (or the input of the
   ungated branch's own buffer chain) up the chain of buffers above it, past
   the builder's delay buffers, to a net whose driver stands within 40 um,
   and gets BUFx4s in front of it for the rest. Where that driver stands
   more than 10 um away, the first BUFx4 stands beside it, so that the driver
   of other branches sees one input pin and no long wire. Buffers left
   without a load are removed.
#. Each SRAM clock pin gets a branch of its own from the net whose arrival
   suits the pin's distance, so that it is clocked with its registers at
   SS. The net is one of its gate copy's tree or, with a copy of the gate
   of its own (an ICGx2 beside that net), one of the tree that clocks the
   gate. The gate's own tree lies wholly after the gate, which is too late
   for a macro 60 um or more away.
#. The registers that launch clock-gate enables (the enable launchers) are
   moved from their leaves to a buffer's net of their own branch, the one
   whose arrival is nearest, and not after, their gates' clock arrival, at
   most four to a net and within 40 um. Registers on port paths stay. The
   SRAMs' own gate copies are clocked early on purpose and do not count.
#. The ``clk_cfg`` tree is delayed by a buffer chain after its mux to the
   mean register arrival of ``clk_core``.
#. The scan chains are ordered again by the tree (Modes and scan), before
   setup and hold repair.

Results against the targets, from the run records (Runs). The tree stage
figures use estimated parasitics; the routed ones are from the whole
sign-off runs of final 39, routed on the tree of cts 38, and of final 42,
routed on the tree of cts 42, both taken through the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Tree stage, cts 34 (cts 36 and 38 alike); cts 42
     - Routed: final 39 sign-off; final 42 sign-off
     - Met
   * - clock slew, 60 ps at TT
     - 50.8 ps at worst
     - 67.5 ps at one pin (``u_lane1.sweep_walk``) of 24,262; 54.3 ps, no pin over
     - yes, in the whole run of final 42
   * - port registers, 46.9 ps from the mean
     - within 42.1 ps at SS (33.7 TT, 29.5 FF)
     - 37.1 ps at SS, 28.7 ps at TT, 23.8 ps at FF; 51.2 ps at SS, 2 of 1,010 over, 40.5 ps at TT, 35.4 ps at FF
     - no (final 42 at SS)
   * - ``clk_core`` insertion, latest register, 375 ps at SS
     - 469 to 653 ps (cts 32); 552 to 666 ps (cts 42)
     - not read
     - no
   * - skew within a gated branch, 20 / 10 ps
     - 26 of 368 branches over 20 ps at SS (cts 32); 15 of 376 (cts 42)
     - not read
     - no
   * - skew within each clock, 40 / 25 ps
     - 160.7 ps at SS, 134.3 ps at FF (``make check-skew``); 113.4 and 98.3 ps (cts 42)
     - not read
     - no
   * - hold repair of hundreds of cells
     - 5,207 (cts 34), 5,206 (cts 36), 5,207 (cts 38); 5,438 (cts 42)
     - hold met at every corner after the ECO stage (+0.4 ps at FF; +4.3 ps)
     - no (thousands)

The skew and insertion targets are missed by every tree built so far (cts
25 to 42). The spread comes from the gated branches' different depths below
a mux at the core centre, with the ``clk_core`` pin at x 48.8 um on the
south edge; moving the clock pins to the middle of the south edge has not
been tried.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each goes
through a ``reset_sync`` in its own domain, two flops whose output is a
synchronous active-high reset and is forced inactive while ``scan_mode`` is 1,
because no ASAP7 scan flop has an asynchronous reset. Every ``clock_gate``
is open while its domain's reset is active, so every flop sees the reset
edges. Each gate has a ``reset_sync`` of its own on the domain's reset pin,
whose second flop holds the gate open. A synchronizer is active from the
second or third edge after the pin falls and inactive from the second or third
edge after it rises, depending on where the pin's edge falls against the first
flop's setup. The copies on one pin resolve independently, so a gate can open
or close one edge away from the domain's reset. A gate that opens one edge
late still passes every later reset edge, and one that closes one edge early
has passed every reset edge of the minimum length, while its flops keep their
reset values as long as it is closed. A gate that stays open one edge after
the reset has ended only passes an edge that its unit would work through in
the same way with the gate open. In every synchronizer the first flop feeds
the second alone. The registers that launch the gates' enables are clocked
as early in their own branch as their gates' clock allows (Clock tree), so
each enable has close to the whole period.
Interface, Resets, gives what each reset clears, what it
leaves and when the port outputs fall and rise. The following rules hold
inside.

* A core reset alone clears every job, fetch, beat and write of the core. The
  core loads its copy of each command toggle from ``config_regs`` while the
  reset is active, so a toggle in transfer is lost and no command is seen
  after the reset. The counts are not cleared by the reset. The count-only
  clear at the start of the next job clears them.
* A control reset alone clears the job registers, ENABLE and the AXI4-Lite
  slave in ``config_regs``. The command toggles are cleared by the core reset
  only, so they keep their values. The core keeps its copies in step with the
  toggles, without acting on a change, while the synchronized control reset
  is active, so a running job goes on and is neither aborted nor restarted.
* Both together clear everything, and the next START finds a clean slice.
* The AXI4-Lite ready outputs stay low while either synchronized reset is
  active, so no transfer is accepted while the logic behind it is in reset.

Each reset's minimum length covers the longest chain of clock edges that it
must clear, counted from a random start state.

The synchronized core reset is active from the third ``clk_core`` edge after
``rst_core_n`` falls at the latest, one edge being lost when the fall misses
the first stage's setup and two more passing through the stages. The clock
gates, whose enables include the reset, open in the low phase that follows,
and every core flop takes the reset at the fourth edge. ``config_regs``
samples the synchronized core reset at its next ``clk_cfg`` edge, the fourth
or fifth ``clk_core`` edge, on its free-running clock, and closes its port
from then on. Its gate opens for the next ``clk_cfg`` edge, at which the
command toggles are cleared. A response owed to the host is held through a
core reset alone and delivered once the port opens. The chain therefore ends
by the eighth ``clk_core`` edge.

The synchronized control reset is active from the third ``clk_cfg`` edge, and
every ``clk_cfg`` flop takes it at the fourth. The core sees it at its next
``clk_core`` edge, which opens the scheduler's gate for the edge after, the
fourth ``clk_cfg`` edge, and from then holds its toggle copies in step. The
chain ends by the fourth ``clk_cfg`` edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Reset
     - Longest chain
     - Minimum length (Interface)
     - Duration
   * - ``rst_core_n``
     - 8 ``clk_core`` edges
     - 16 ``clk_core`` cycles
     - 15 ns
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` edges
     - 8 ``clk_cfg`` cycles
     - 15 ns
   * - both
     - 8 ``clk_core`` edges
     - the longer of the two
     - 15 ns

Each minimum is twice its chain. In the bench's reset sweep, a core reset
pulse that spans seven ``clk_core`` edges can lose a START written across it,
and one that spans eight does not. The column reader
and the writer are reset with ``rst_core_n`` and must finish their own reset within the same
pulse. The synchronized reset lasts two edges past the release of the port,
which is why the stream, descriptor and write outputs stay low until the
second edge after ``rst_core_n`` rises.

Modes and scan
--------------

Two modes are timed. In ``func`` both ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and every clock tree runs on ``scan_clk``. Every flop
is a scan flop on one of eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. A chain stays within one clock tree, and the chains are
divided between the ``clk_core`` and ``clk_cfg`` trees by flop count. Chains
are stitched after global placement. Each chain takes the flops of one
clock gate after another, nearest first, so that a shift hop crosses between
gates only where a group ends, and within a group the flops follow a short
path. A synchronizer's two stages stand together between two groups, never
at a chain's start or end. Once the clock tree is built, each chain is
ordered again with the same flops, tree and ports: branch by branch (a gate
copy, or the ungated registers under one top buffer), nearest first from
the scan input, within a branch leaf net by leaf net, and within a leaf net
the nearest flop first. The synchronizers again stand between two branches.
The new order is written to the chain record that the scan shift simulation
reads. In ``shift`` the synchronized resets are held inactive and
``scan_en`` opens every clock gate.

Capture (``scan_mode`` 1, ``scan_en`` 0) runs the slice's own logic on
``scan_clk``, with the synchronized resets held inactive whatever the reset
pins do and the clock gates under their functional enables. A gate is also
open while its own synchronizer holds a low reset pin, which only adds edges.
It is not a timed mode. The bench checks it in RTL simulation (``+test=axil``).

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - setup, ``clk_core``
     - 937.5 ps less 28 ps uncertainty is 909.5 ps. With the 5% late
       derate, a flop-to-flop path may have 866 ps of delay before
       derating, clock-to-output and setup included.
   * - hold
     - 8 ps uncertainty within a clock, 28 ps between ``clk_core`` and
       ``clk_cfg``, checked at FF and at SS
   * - ``clk_core`` to ``clk_cfg`` and back
     - the nearest pair of edges is one ``clk_core`` period apart, so
       937.5 ps less 48 ps is 889.5 ps
   * - lane loop
     - 218 ps macro clock-to-output and 50 ps write setup become 240 ps and
       55 ps with the 10% derate, which leaves 909.5 - 240 - 55 = 614.5 ps,
       or 585 ps of logic and wire before derating for the forwarding mux
       and the 32-bit increment
   * - sorter loop
     - 866 ps less about 80 ps of flop clock-to-output and setup leaves about
       785 ps for the broadcast across ``DEPTH`` entries, the 32-bit compare
       and the shift mux
   * - pass rate
     - 4 elements x 8 bytes x 1.066 GHz = 34.1 GB/s (34,133 MB/s at
       937.5 ps). The bound of 34,100 MB/s allows 0.098% of a pass's cycles
       to stall.

The external delays of each port are those of the requirements. Where the
requirements give only one direction of an interface, the same figure is
applied to the other. Budgets hold in ``func`` and are counted from the mean
arrival of the port's clock at the port registers. The inside share is the
period less the external delay and the 28 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 26

   * - Interface
     - Edge
     - Clock
     - Outside
     - Inside
     - Ports
   * - element stream
     - west
     - clk_core
     - 375 ps
     - 534.5 ps
     - ``s_axis_*``
   * - fetch descriptors
     - west
     - clk_core
     - 420 ps
     - 489.5 ps
     - ``desc_*``
   * - write port
     - east
     - clk_core
     - 470 ps
     - 439.5 ps
     - ``wr_*``
   * - control
     - south
     - clk_cfg
     - 940 ps
     - 907 ps
     - ``s_axil_*``, ``irq``
   * - clocks, resets, test
     - south
     -
     -
     -
     - ``clk_*``, ``rst_*``, ``scan_*``

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.
Every data, valid and ready input pin drives D pins of registers and nothing
else, through buffers at most, and those registers are clocked at the leaves
of their tree, so an input share covers the clock tree to the register, its
setup time, and the buffers and wire from the pin. ``wr_ready`` drives eleven
registers and ``desc_ready`` four, the copies that select the port's outputs
among them. ``s_axis_tready``, ``s_axil_rdata`` and ``irq`` come from
registers. Each write port and descriptor output is a 2:1 mux between two
registers, whose select is a registered copy of the port's ready with at most
35 loads. Each AXI4-Lite ready and valid output is an AND of at most five
registers (the ready pulse or the waiting response, the two reset registers
and, for ``s_axil_bvalid`` and ``s_axil_rvalid``, the registered ready and the
registered valid), which fits the 1,875 ps ``clk_cfg`` period with room. An
output share covers the clock tree, the clock-to-output time, that mux or
gate and the wire to the pin.

Performance
-----------

With ``wr_ready`` held high and a stream that is always valid, a histogram
pass takes one beat a cycle without a stall, because nothing waits on the
write port. A scatter pass stalls only when the beat queue fills. The queue
model (``model/queue_model.py``) replays the line completions of a scatter
pass cycle by cycle against the settings above, for groups starting at
indices 0, 1 and 3 and for several seeds.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 14 20

   * - Keys (digit scattered)
     - 4,096
     - 64K
     - 1M
     - peak spill rows
   * - uniform random (digit 0)
     - 0.0000%
     - 0.0000%
     - 0.0000%
     - 72
   * - key = index mod 256 (digit 3)
     - 0.0000%
     - 0.0000%
     - 0.0000%
     - 145
   * - sorted random (digit 0)
     - 0.0000%
     - 0.0000%
     - 0.0000%
     - 2
   * - key = index mod 256, no steering
     - 18.99%
     - 18.99%
     - 18.99%
     - 126

The number of spill rows is set by the testbench, not by the model, because
the model leaves out the sorter beats that share the port. In the groups run
a 4,096-element child whose scattered digit repeats every 256 indices uses
up to 162 rows, and 176 rows leave 14 over that peak.

The peak FIFO occupancy was 12 and the largest spill drain 149 cycles. After
a uniform pass of 4,096 the flush is at most 772 beats, which a following
histogram pass of 2,576 elements or more covers.

The stated pass rate holds for these keys, not for every key. The backlog of
a scatter pass is bounded by the total fill of the 1,024 open lines, at most
768 beats, while the spill store holds 176. Keys that fill every lane's line
of every bucket in step empty them together and stall the pass. The table
gives the stalled share of the scatter pass of a whole one-column table, from
the pass's first beat to its last, with every fetch answered at once. The RTL
figures are from the pass stall run (``scripts/pass_stall.py``), and the queue
model's from the same keys, the settings above and a group at index 0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 14 22

   * - Keys (digit 3)
     - elements
     - RTL, stalled cycles
     - queue model
     - cause
   * - key = (index / 4) mod 256
     - 4,096
     - 35.35% (560 of 1,584)
     - 36.08%
     - all four elements of a beat in one bucket, so steering cannot spread
       them
   * - key = (index / 4) mod 256
     - 32,768
     - 36.09% (4,627 of 12,819)
     - 36.18%
     - as above
   * - key = (index / 4) mod 256
     - 1M
     - 36.20% (148,715 of 410,859)
     - 36.20%
     - as above
   * - key = (index mod 257) mod 256
     - 1M
     - 0.26% (690 of 262,834)
     - 0.27%
     - spill store full
   * - key = index mod 255
     - 1M
     - 0.095% (248 of 262,392)
     - 0.098%
     - spill store full
   * - key = index mod 256
     - 16M
     - 0.018% (769 of 4,195,073)
     - 0.019%
     - spill store full

Key = (index / 4) mod 256 and key = (index mod 257) mod 256 miss the 0.1%
allowance, and the other two keys stay within it. At 36.20% the scatter pass
moves 21.8 GB/s. With key = (index / 4) mod 256 all 1,024 open lines complete
within 256 beats of every 1,024, and the 768 beats of backlog that this
leaves are more than four times the spill store. Key = index mod 257 itself
is scattered on digit 2 first, which reorders its large child, and that
child's digit 3 pass does not stall.

Floorplan
---------

The core area is

``core area = (cell area + 15,169 um2) / 0.56``

where 15,169 um2 is the area of the 24 macros (20 of 16.72 um by 42 um and 4
of 8.36 um by 33.6 um) and 0.56 the starting utilization. The outline is a
rectangle 1.5 times as wide as it is tall, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - macro area
     - 15,169 um2
   * - cell area at RTL freeze
     - 13,136 um2
   * - core area
     - 275.292 um by 183.330 um (50,469 um2)
   * - outline
     - 279.612 um by 187.650 um (52,469 um2), a 2.16 um margin round the core

The core is rounded down to whole rows (0.27 um) and sites (0.054 um). The
outline stays fixed when the cell area changes after freeze, so the
utilization on it moves with the netlist.

The macro rows set a lower bound on the width. Each row holds five facing
pairs of 256x64 macros, each pair two macros and a 12 um channel, 14 um in
from the west and east edges, so the row needs
2 x 14 + 5 x (2 x 16.72 + 12) = 255.2 um. At 1.5 to 1 that is 170.1 um tall,
43,400 um2, which holds up to 0.56 x 43,400 - 15,169 = 9,135 um2 of cells.
A larger cell area widens the outline by the formula and spaces the pairs
further apart. Two 42 um rows leave a middle band of about 86 um.

The 256x64 macros (pins on M4 along one long edge) stand in two rows, one on
the north and one on the south core edge. In each pair an MY macro and an R0
macro face each other with their pin edges towards the channel, and
neighbouring pairs abut back to back. The north row holds stack macros 0 and
1 at its west end, then lanes 0 and 1. The south row holds stack macros 2 and
3, then lanes 2 and 3. Each lane's slots 0 and 1 share one channel and slots
2 and 3 the next.

The middle band holds ``element_input`` and ``scheduler`` at the west beside
their pins, the four sorters in the west half between ``element_input`` and
``beat_queue``, and ``beat_queue`` with the write-port registers in the east
half. Each lane's 128x64 macro stands upright 2.016 um (two halos) off its
row at one end of the lane's staging macros, with its pin edge
towards the lane's logic. Lanes 0 and 2 use the west end and lanes 1 and 3
the east end, and lane 3 stands one step further east. No north and south
128x64 macros then stand at the same x and narrow the band from both sides,
and the band's busiest stretch, x 95 to 245 um, stays free of them. ``config_regs`` sits at the south-west, where the south-edge pins
are grouped in the 14 um gap beside the stack channel's mouth. Macros have a
1 um halo, and narrow channels get taps within 30 um of every cell.

Pins on the west and east edges use M4 and M6, and those on the south edge M5
and M7, spread along the edge in bit order. Signals route on M2 to M7, clocks
on M4 to M7, and no shape lies above M7.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 straps over the whole core that
also join the macros' M4 supply pins, and M6 and M7 straps 0.544 um wide. A
0.544 um strap takes 11 tracks of 64 nm, because a minimum-width signal
beside it must keep the wide-metal spacing, so a VDD and VSS pair takes 22
tracks.

The static drop limit is 3% of 0.70 V, 21 mV on each rail, at the typical
corner, measured from the feed points. The macros draw 80 mW at full rate (4
x 2.5 mW and 20 x 3.5 mW) and the logic is estimated at 40 mW, so each rail
carries 120 mW / 0.70 V = 171 mA, about 170 mA, in this estimate. The macro current is 7.5
uA/um2 over the macros' own area, the logic current about 2.0 uA/um2, and the
average 3.9 uA/um2. A 40 um square inside a macro row is 74% macro and draws
6.1 uA/um2, the worst density on the core.

A 0.544 um strap has 0.70 ohm/um on M6 and 0.74 ohm/um on M7 (0.38 and
0.40 ohm a square). With one strap of each rail in every pair pitch, each
rail's mesh has the strap resistance times the pair pitch in each direction,
2.5 ohm a square at 40% of the tracks and 2.9 ohm a square at 35%. Fed from
the core boundary, a 170 um tall grid drops J R H^2 / 8 at its centre, which
with the average current is 36 mV on M6 and M7 alone at 40% of the tracks, so
the grid must be fed over its area.
Each supply is fed at a square array of points on its own M7 straps, 40 um
apart. The VDD array is centred on the core and the VSS array is offset by
20 um in both directions. No point of an array's interior is more than
40 / sqrt(2) = 28 um from a feed point of its supply, and each array's rows
and columns reach half a pitch past the core edge, so that the edges and
corners keep the same bound.

The drop of an area-fed grid grows faster than the square of the feed pitch.
A periodic model of one feed cell of the strap mesh, with a node at every
strap crossing, the worst current density and the feed at a crossing, gives
the drop on M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Share of M6 and M7 tracks
     - Strap pair pitch
     - 32 um feed
     - 40 um feed
     - 48 um feed
   * - 25%
     - 5.6 um
     - 11.0 mV
     - 18.5 mV
     - 28.3 mV
   * - 30%
     - 4.7 um
     - 9.2 mV
     - 15.4 mV
     - 23.6 mV
   * - 35%
     - 4.0 um
     - 7.8 mV
     - 13.2 mV
     - 20.2 mV
   * - 40%
     - 3.5 um
     - 6.9 mV
     - 11.6 mV
     - 17.7 mV

Below M6 the vias, M5 and the rails add about 1.5 mV. At 40 um and 35% the
estimate is 14.7 mV against 21 mV. A 48 um pitch leaves no margin, and 25%
of the tracks with an array that is not centred exceeds the limit. The share
is 35%, which leaves 65% of the tracks to signals and one step of 5% below
the ceiling of 40%. These figures rest on the estimated logic power and a
uniform current in each square.

The routed block draws 188.4 mW in the workload, more than the 120 mW
estimate, and its static drop is 2.84% on VDD and 2.90% on VSS (final 24).

Reference model
---------------

``python3 model/run_all.py`` runs the checks of the model and exits non-zero
on a failure. ``model/plover_model.py`` takes key words in hex (column 0
rows first) and gives the expected result buffer, END, PASSES, SORTER_GROUPS
and the fetches and writes at the level of groups (``--result`` writes one
line a result index, key and row ID in 16 hex digits, and ``--log`` the
fetches and writes). It checks its own result against a plain sort, checks
that every pass writes each index of its range exactly once, and checks the
write-ordering rule on every fetch. ``model/run_all.py`` runs it on the
directed jobs of ``tests/cases/model_jobs.json`` and on random jobs, each at
two reader latencies, which must give the same result and counts. Its cycle
counts are estimates of its own timing model (a reader latency of 32 cycles
and one beat a cycle on the port) and are not compared with the slice.
``model/queue_model.py`` gives the beat queue figures above.
