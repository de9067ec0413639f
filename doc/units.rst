Radix path and scheduler units
==============================

The radix path is built from ``element_input``, four ``radix_lane`` instances,
``prefix_sum`` and ``beat_queue``. The ``scheduler`` runs the job, keeps the
descriptor stack in ``descriptor_stack`` and hands groups to the radix path or
to a free insertion sorter. All of these units are in the ``clk_core`` domain,
each on its own gated clock, and take the synchronized core reset as a
synchronous active-high ``reset``. Cycle 0 is the cycle in which the named
input or register is high, and a value registered at the end of cycle n is
seen in cycle n + 1.

The top level ``plover_rsu`` contains no logic of its own beyond the clock-gate
enables. The macros of the lanes are instantiated there under names that give
the lane and the slot, so that the floorplan can find them by name.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Module
     - Use
   * - ``u_lane0`` to ``u_lane3``
     - ``radix_lane``
     - digit count, pointers, staging
   * - ``u_laneL_count``
     - ``sram_2p_128x64``
     - counts, then pointers, of lane L
   * - ``u_laneL_slotS``
     - ``sram_1p_256x64``
     - staging slot S of lane L, slot 3 also the spill store and open-line records
   * - ``u_stack/u_bank0`` to ``u_bank3``
     - ``sram_1p_256x64``
     - descriptor stack, entry i in bank i mod 4
   * - ``u_sorter0`` to ``u_sorter3``
     - ``insertion_sorter``
     - groups of 1 to ``DEPTH`` elements, ``DEPTH`` = 12
   * - ``u_element_input``, ``u_prefix_sum``, ``u_beat_queue``, ``u_scheduler``, ``u_stack``, ``u_config_regs``
     - same names
     - one each

Element input
-------------

``element_input`` loads ``s_axis_tvalid``, ``s_axis_tdata`` and
``s_axis_tlast`` into input registers on every edge, so each pin reaches one
flop and nothing else. A beat taken at an edge is seen in the next cycle from
the registered valid and a register of the ``s_axis_tready`` that was shown.
The head beat is the oldest of the two skid entries, or the input registers
when both are empty, and is steered in the cycle after the beat is taken. A
beat that does not leave at once moves into the skid entries. ``s_axis_tready``
is a register, raised only when the skid entries after this edge, the beat
that may be taken at this edge and one more beat come to at most two, so a
beat taken at every edge always finds an entry even if none leaves.

The unit keeps a record of every issued fetch in a queue of five entries, one
radix fetch and up to four sorter fetches, in the order in which the
descriptors were presented. A record holds the destination and the count less
one. The head record counts the beats of its fetch, ``ceil(count / 4)`` of
them, and the last beat carries ``((count - 1) mod 4) + 1`` elements. A beat
whose ``s_axis_tlast`` disagrees with this count raises a one-cycle
``tlast_error`` pulse, which sets STATUS.TLAST_ERROR, and is otherwise taken as
the count says.

A beat of a radix fetch is written into the four lane registers, which are
stage I of the lanes. Element e of the beat goes to lane (e + r) mod 4, where r
is bits 1:0 of a 16-bit Fibonacci LFSR (feedback from bits 0, 2, 3 and 5,
shifted in at bit 15). The LFSR is loaded with 16'hACE1 when a histogram or a
scatter pass is issued and shifts once for each beat of the pass, so both
passes of a group steer every element alike. A lane whose element lies beyond
the last valid element of a partial beat gets no element. The lane register
also holds the element's bucket, the byte of the key selected by the pass's
digit (digit 0 is key bits 31:24).

A beat of a sorter fetch goes to the shared load register with a valid bit for
its sorter and the number of valid elements. Load beats are never refused.

During a histogram pass the unit compares the key and the bucket of every
valid lane element with those of element 0 of the pass's first beat. The two
flags ``keys_equal`` and ``digits_equal`` are final once the lane registers
are empty after the pass's last beat.

While ``drop`` is high, after an error end, every beat of the recorded
fetches is accepted and discarded, and the lane registers are cleared. The
unit is idle when no record is left and the lane and load registers are
empty.

Radix lane
----------

Each lane owns one 128x64 two-port macro and four 256x64 staging macros. The
two-port macro holds two 32-bit half-words a word, bucket 2w in bits 31:0 and
bucket 2w + 1 in bits 63:32 of word w, and every write uses the write mask to
touch only its half. During a histogram pass a half-word is the bucket's count.
After the prefix sum it holds the lane's pointer for the bucket.

.. list-table:: Pointer half-word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 27:0
     - index of the next element of the lane's region of the bucket
   * - 29:28
     - first slot of the region, its start index mod 4
   * - 30
     - first line, 1 until the region's first line is completed
   * - 31
     - destination, 1 for the result buffer and 0 for the pass's work buffer

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I
     - element, bucket and valid in the lane register of ``element_input``. The
       count macro is read at word bucket / 2 when the element advances.
   * - X
     - the loop. The half-word is taken from the read data or forwarded, and
       incremented. The new value is written back. In a scatter pass the element
       is written to staging slot (pointer mod 4), or, when that slot is 3, slots
       0 to 2 of the bucket are read instead.
   * - D
     - staging read data arrive. The line's index (pointer / 4), mask and
       destination are held in registers.
   * - B
     - beat register: the completing element in element 3 and the three read
       slots below it, with line, mask and destination. ``beat_queue`` takes it
       at the end of the cycle.

The loop is the only logic after the count macro's read data. Stage X selects
the half-word, takes the forwarded value when the element in X in the
previous cycle had the same bucket, adds 1 and drives the macro's write data and
the forwarding register. A read in the cycle of the previous element's write
to the same word returns the old word, which is the only read that can miss a
write, so one forwarding register covers every write in flight. The
same-bucket compare is made one cycle earlier, from stage I against stage X,
and is held in a register, so it is not in the loop.

In a scatter pass the pointer field is incremented and the first-line flag is
cleared when the element completes a line. Elements of a histogram pass
increment the whole 32-bit count.

The lanes, the lane registers in ``element_input`` and the skid buffer's head
move only when ``advance`` from ``beat_queue`` is high (see FIFO and stall). A
stalled cycle moves nothing. The macros hold their read data while they are not
accessed, so an element stays in X with its read data and its forwarding
register and completes in the next advancing cycle as if there had been no
stall.

Staging
~~~~~~~

Staging macro S of a lane holds, at row b, the element of slot S of the open
line of bucket b. An element landing in slot 3 completes its line and is not
written. Its beat is made of slots 0 to 2 read in the same cycle and the
element itself, with mask bits first slot to 3 on the region's first line and
all four bits otherwise. Slot 3's macro holds no element, and serves as the
spill store during a scatter pass and as the store of open-line records after
it.

Walk
~~~~

After a scatter pass and its spill drain, ``walk_start`` starts a walk of 128
cycles. In cycle k the walk reads pointer word k and writes zero to it, and the
read returns the pointers because a read and a write of one word in one cycle
return the old word. The word is registered, and two cycles later the open-line
records of its two buckets are written to slot 3 at row k, bucket 2k in bits
31:0.

.. list-table:: Open-line record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 25:0
     - line, the region's last index / 4
   * - 29:26
     - mask, from the first slot (first line only) up to the pointer's slot, zero
       when the region has no open line
   * - 30
     - destination

The lane reports each written row that holds an open line, so that the flush
reads only those rows. The lane is idle again two cycles after the last word
is read.

Count clear
~~~~~~~~~~~

``clear_start`` writes zero to the 128 words of the count macro in 128 cycles
and never touches staging, so open lines still waiting for their flush are
kept. The scheduler runs it at the start of every job and after every
histogram pass whose scatter is skipped.

Flush reads
~~~~~~~~~~~

While no scatter pass runs, ``beat_queue`` reads slot 3 of the four lanes for
the records and asks one lane at a time for an open line. The lane reads slots
0 to 2 at the bucket's row and returns the line through stages D and B as a
flush beat with the record's line, mask and destination.

Prefix sum
----------

``prefix_sum`` reads the four lanes' count macros at one word a cycle, from word
127 down to word 0, and writes the pointer words back through the write ports.
It walks downward so that bucket 0 is pushed last and popped first. A running
value starts at the group's end index and falls by the word's total at every
word, which is the unit's one loop.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work for word w
   * - 0
     - read word w of the four count macros
   * - 1
     - read data registered, eight counts of 29 bits
   * - 2
     - lane prefixes inside each bucket and the two bucket totals
   * - 3
     - offsets below the end of the word's range. Bucket 2w + 1 starts at the
       word's end less its total, and bucket 2w below it.
   * - 4
     - the running end falls by the word total, and the eight region pointers
       are the running end plus the offsets
   * - 5
     - pointer words written, children pushed

A region pointer word carries the first slot, a first-line flag of 1 and the
destination. A bucket is finished when its total is 1 or when the scheduler
marks the pass as final, on digit 3 of the last column or for all-equal keys on
the last column. A finished bucket's destination is the result buffer and it is
not pushed. Every other bucket with a nonzero total is pushed with the next
digit, or with the next column and digit 0 after digit 3, in the other work
buffer. Up to two children are pushed in a cycle, bucket 2w + 1 below bucket
2w. The pass ends with ``done`` in the cycle in which word 0 is written.

Beat queue
----------

``beat_queue`` holds completed lines, spills the backlog into the slot-3
macros, flushes the open lines after a pass, computes the pass watermark and
drives the write port.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Value
     - Meaning
   * - ``ENTRIES``
     - 16
     - FIFO depth, a multiple of 4
   * - ``SPILL_ABOVE``
     - 4
     - a spill is made when the FIFO held more beats at the start of the cycle
   * - ``REFILL_BELOW``
     - 3
     - a refill is made when the FIFO held fewer beats at the start of the cycle
   * - ``SPILL_ROWS``
     - 176
     - rows 0 to 175 of the slot-3 macros, with a 31-bit register of line,
       mask and destination per row

FIFO and stall
~~~~~~~~~~~~~~

Up to four lane beats enter the FIFO in a cycle. They are compacted by lane
order into four write columns rotated to the tail, and entry k is written only
from column k mod 4, so an entry has no input multiplexer. The FIFO is read at
the head and at the entry after it, through four banks of four entries.

``advance`` is registered from the FIFO occupancy at the end of the cycle. In
a scatter pass it is low for a cycle when that occupancy is above
``ENTRIES`` - 4, so four completions in one advancing cycle always find room.
Outside a scatter pass ``advance`` is high.

Spill store
~~~~~~~~~~~

The slot-3 macros take one access a cycle. In a scatter pass a beat is
spilled when the FIFO held more than ``SPILL_ABOVE`` beats and a row is free.
The spilled beat is the FIFO head, or the entry after it when the port takes the
head in the same cycle. It is registered with its row in the cycle of the
decision and written in the next cycle, 64 bits into each lane's slot-3 macro,
because the macros are spread over the die. A refill cannot fall in that
cycle, since the FIFO still holds at least three beats. The line, mask and
destination of the beat go into the row's own register in the cycle of the
decision.

A refill reads the oldest row when the FIFO held fewer than
``REFILL_BELOW`` beats, and the row's line, mask and destination are copied
into a refill register at the same edge. The macros hold the read data, and
the port takes the refilled beat straight from them and from the refill
register, before the FIFO head. No other slot-3 access is made while a
refilled beat waits for the port.

When the scatter's input has ended and the lanes are empty, the scheduler
lowers ``scatter`` and waits until the spill store is empty before the walk
starts, because the walk writes the records over the spill rows.

Write port
~~~~~~~~~~

The sorters' beats are taken in turn into a sorter register, one beat at a
time, while it is empty or its beat goes on in the same cycle. ``beat_ready``
therefore depends only on this unit's registers and on the sorters'
``beat_valid``, which are registers too.

The port takes beats in this order of priority: a refilled beat, the FIFO
head, then the beat in the sorter register. A chosen beat is registered in a
pick register together with the base of its buffer (work buffer of the pass or
result, zero for a sorter beat, whose line is already absolute). The sum of
the two is formed on the way into the write port slice, three entries in a
ring with a live bit each, and the pick's selection stays out of that cycle.

``wr_ready`` is loaded into ``ready_seen`` and into ten copies
(``ready_copies``), and reaches nothing else. ``port_shown`` registers
``wr_valid``, so ``port_shown`` and ``ready_seen`` together say in the next
cycle that the beat at the head entry was taken. In that cycle the head moves
on and the entry's live bit is cleared. An untaken beat stays at the head,
unchanged. A beat enters the ring at its tail only while the registered live
bits leave an entry free, and the pick register moves only then. With
``wr_ready`` held high the ring holds the beat just taken and the one shown,
and a third entry is free for the next beat, so the port takes a line every
cycle.

The port outputs come from two registered views of the ring, formed from its
state after each edge. The hold view is the head entry, shown if the present
beat is not taken, and the later view is the entry after it, shown if it is.
When no beat is shown both views are the head entry. ``wr_addr``,
``wr_data``, ``wr_mask`` and ``wr_valid`` are each a 2:1 mux between the views
whose select is one of the copies, with 32 to 35 loads on each copy.

A sorter's beat has been taken by its ``beat_ready`` before it reaches the
port. ``sorter_writing`` marks each sorter with a beat still in the sorter or
pick register or live in the ring after the taking that ``ready_seen`` shows,
and the scheduler takes that sorter's runs only when its bit is clear. The
ring's part is registered for both answers of ``wr_ready`` and chosen by
``ready_seen``, so the handshake reaches the run push through one mux.

Flush
~~~~~

``flush_start`` follows the walk. The flush reads the open-line records one
slot-3 row at a time, in ascending row order and only for rows marked by the
walk. For each row it issues a read to each lane with an open line, bucket 2w
before bucket 2w + 1 and lane 0 to lane 3 within a bucket, one read a cycle.
This is the order in which the children are popped, and the flush beats'
lines never decrease. A read is issued only when the FIFO, the flush beats in
flight and one more beat fit in ``ENTRIES``. The next row's records are read
into a second register while the current row issues, so they are at hand
when its last read issues and the flush issues one read a cycle. A row is
read only when that register will be free for its data. The lowest marked row
is registered, and two answers are searched from the marks, the lowest row
and the lowest but the one being read, so rows can be read in back-to-back
cycles. The first read waits one cycle after ``flush_start``, when the walk
has marked every row. ``flush_done`` is a one-cycle pulse when every
marked row has been read, every flush beat has been accepted on the port, and
no beat of the pass is left in the FIFO, the spill store, the refill register,
the pick register or the ring. The ring's radix beats are read from the
registered live bits, so a full line accepted at an edge is counted a cycle
late. Without the last condition a pass with no open line, whose flush issues
no beat, would end its flush while its full lines still waited for the port.

Watermark
~~~~~~~~~

``watermark`` is the line of the last flush beat accepted on the write port,
and is zero from the start of the scatter pass until the first one. It and the
count of flush beats outstanding take a beat in the cycle after the edge that
accepted it. The shown beat's flush flag and line are registered ahead
(``shown_flush``, ``shown_index``), so the watermark's enable is one gate on
``ready_seen``. Every write of the pass into a line below the watermark has
then been accepted: completed lines went out before the flush, and flush beats
go out in nondecreasing line order. The scheduler pops a child of the pass
only when its last line is below the watermark, or when the flush has ended.

Abort
~~~~~

``abort`` clears the FIFO, the spill store, a spill write still to be made,
the sorter and pick registers, the flush and every ring entry but the one
presented on ``wr_valid``. That beat is kept until it is accepted, and is no
longer counted as a flush beat.

Descriptor stack
----------------

``descriptor_stack`` holds 1,024 descriptors of 64 bits in four single-port
banks. Entry i is in bank i mod 4 at row i / 4, so the two entries of a
double push always meet different banks. The top entry is kept in a register.
A push writes the bank and loads the register directly. A pop reads the new
top, whose data reach the register two cycles after the pop, unless a push
comes first. The scheduler never pushes and pops in one cycle. ``clear``
empties the stack in one cycle.

Scheduler
---------

Commands
~~~~~~~~

START, ABORT and the PENDING clear arrive as level toggles from
``config_regs``. The scheduler keeps a copy of each toggle, updated every cycle,
and a difference is a command for one cycle. The copies follow the toggles
while either synchronized reset is active, so neither reset can create a
command.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Action
   * - START while BUSY is 0
     - ROWS, COLUMNS and the bases are copied, END, TLAST_ERROR, PENDING and the
       counters are cleared. ROWS of 0 ends the job at once with SORTED, ROWS
       above 2^28 with BAD_ROWS. Otherwise BUSY is set, the group of all rows
       is pushed and a count-only clear starts.
   * - ABORT while BUSY is 1
     - error end with ABORTED
   * - PENDING clear
     - PENDING is cleared

Dispatch
~~~~~~~~

Only the top of the stack is examined. Its size, its last line and whether it
lies in the tracked pass's range are registered, so a top can be popped from
the second cycle after it was pushed or read from the stack. A top of at most
``DEPTH`` elements is popped when a sorter is free and goes to the lowest free
sorter. A larger top is popped when the radix path is idle. In both cases the
fetch descriptor is the popped descriptor and ``element_input`` gets a record
of it when it is presented on ``desc_data``. Pushes come first in a cycle, in
this order: the prefix sum's children, the push of a skipped group, the job's
first group, then one sorter run. No pop is made in a cycle with a push.

A popped descriptor enters the descriptor port slice, two entries in a ring.
``desc_ready`` is loaded into ``ready_seen`` and into three copies, and
reaches nothing else, and a register of the shown ``desc_valid`` tells in the
next cycle whether the head entry was taken. The port shows the entry at the
head after that taking. As in the write port slice, the descriptor shown if
the present one is not taken and the one shown if it is are both registered,
with their radix and sorter fields, and ``desc_valid`` and ``desc_data`` are
each a 2:1 mux between them on a copy of the registered ``desc_ready``.
``fetch_valid`` marks the first cycle in which a descriptor is shown, and it
and the fetch fields are the same mux on ``ready_seen``. A pop or a scatter
issue is made only while the registered live bits leave an entry free. A top
can be popped at most every other cycle, and two entries keep that rate with
``desc_ready`` held high.

The top is held from the start of a prefix sum until the cycle after its
scatter is issued, because the children just pushed are not written yet. It is
also held while the last scatter pass is tracked, the top starts inside that
pass's range and its last line is not below the watermark. Tracking starts when
the scatter is issued and ends with ``flush_done``.

A sorter run of two or more equal keys is pushed as a group of the result
buffer with the next column and digit 0.

Radix path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State
     - Leaves when
   * - ``RADIX_IDLE``
     - a large group is popped (histogram) or a job starts (clear)
   * - ``RADIX_CLEAR``
     - the count-only clear has ended
   * - ``RADIX_HISTOGRAM_ISSUE``
     - the histogram fetch is recorded in ``element_input``
   * - ``RADIX_HISTOGRAM``
     - the fetch's last beat has left the lane registers
   * - ``RADIX_HISTOGRAM_DRAIN``
     - the lanes hold no element of the pass. Flush beats of the previous
       pass do not count, so the prefix sum can overlap that flush. When all keys are equal on a column that is not
       the last, the group is pushed with the next column and digit 0 and a
       count-only clear follows. When the digits fall in one bucket and the
       keys differ, the group is pushed with the next digit and a count-only
       clear follows. Otherwise the prefix sum starts.
   * - ``RADIX_PREFIX``
     - ``done`` from the prefix sum
   * - ``RADIX_SCATTER_WAIT``
     - the previous pass's flush has ended. The scatter fetch is issued and
       tracking of this pass starts.
   * - ``RADIX_SCATTER_ISSUE``
     - the scatter fetch is recorded
   * - ``RADIX_SCATTER``
     - the fetch's last beat has left the lane registers
   * - ``RADIX_SCATTER_DRAIN``
     - the lanes are empty
   * - ``RADIX_SPILL_DRAIN``
     - the spill store is empty, and the walk starts
   * - ``RADIX_WALK``
     - the walk has ended, and the flush starts

PASSES counts the histogram passes and SORTER_GROUPS the sorter dispatches.
CYCLES counts every cycle with BUSY set and saturates. STACK_PEAK is the
deepest stack seen while BUSY is set.

Job end
~~~~~~~

A job ends with SORTED when the stack is empty, the radix path is idle and
untracked, every sorter is idle, no fetch is recorded or waiting on the
descriptor port and ``beat_queue`` is idle with ``wr_valid`` low. BUSY falls and
END and PENDING are set in the same cycle.

A push that finds the stack without room for it, or ABORT, causes an error end.
In that cycle the descriptor slice keeps only the entry presented on
``desc_valid``, which stays until it is accepted. In the next
cycle ``abort`` is pulsed to the lanes, the prefix sum, ``beat_queue`` and the
sorters, the stack is cleared and ``drop`` is raised in ``element_input``. The
radix path returns to ``RADIX_IDLE`` with its counts unknown, which the next
job's count-only clear covers. BUSY falls and END (OVERFLOW or ABORTED) and
PENDING are set when no fetch is recorded, ``desc_valid`` is low and
``beat_queue`` is idle with ``wr_valid`` low.

Clock gates
-----------

Each unit gets its clock from its own ``clock_gate``, with ``scan_en`` as the
test enable. A gate registers the wake condition below, so each condition
names the cycles before those that need an edge, and the gate's own reset
synchronizer holds it open while the reset pin is low, so the flops see reset
edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable
   * - ``u_scheduler_gate``
     - BUSY, a command toggle that differs from its copy, ``start_next``, the
       control reset, a radix path that is not idle, a tracked pass, or a
       control write to CTRL or IRQ in its take cycle
   * - ``u_stack_gate``, ``u_input_gate``, ``u_queue_gate``
     - BUSY, a START command or ``start_next``
   * - ``u_lane0_gate`` to ``u_lane3_gate``
     - a radix path that is not idle, a job's first push, a settled large
       stack head that the radix path could take (``dispatch_radix_near``), a
       tracked pass (the flush reads the lane macros), a near error
       (``error_near``) or ``abort``
   * - ``u_prefix_gate``
     - ``RADIX_HISTOGRAM_DRAIN``, ``RADIX_PREFIX``, a near error or ``abort``
   * - ``u_sorter0_gate`` to ``u_sorter3_gate``
     - the sorter not idle, its dispatch, its ``start``, an error end or
       ``abort``
   * - ``u_config_gate``
     - a registered AXI4-Lite valid, a ready pulse, a waiting response,
       PENDING, ``irq``, or the core reset and its registered copy

The lanes' and the prefix sum's wake registers are clocked at the top of the
tree, while the scheduler's registers sit under its gate, so these two wakes
read only registers and short compares. ``dispatch_radix_near`` is the radix
dispatch condition without its push request and stack-head block terms.
``error_near`` is true in a running job that is not failing when an abort
command is seen or the stack holds 1023 or 1024 entries, since an overflow
needs a push onto one of those depths. Each is true in every cycle in which
the exact condition is. The gates therefore pass some edges that the exact
conditions would not, in cycles in which the stack is pushed while a large
head waits and in every cycle of a job in which the stack holds 1023 or 1024
entries. The units are quiet in those cycles. ``make mutant-proofs`` proves
both facts (``scheduler_wake_near``, ``lane3_gate_exact_wake`` and
``prefix_gate_exact_wake``, the last two with a control each). The four lane
gates register one wake, so lane 3's gate stands for all four.
