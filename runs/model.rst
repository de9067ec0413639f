Reference model and beat queue settings
=======================================

The functional model and the queue model were run to set the beat queue
(FIFO depth, spill and refill thresholds, spill rows) and to check the
algorithm of the specification before the RTL. Both run from one command,
which exits non-zero on a failure.

.. code-block:: console

   $ python3 model/run_all.py
   ok   small children, 24 rows      end SORTED passes 1 sorter_groups 10 stack_peak 10 cycles 464  (0.0 s)
   ok   stack overflow               end OVERFLOW passes 5 sorter_groups 0 stack_peak 1024 cycles 47836  (0.2 s)
   ok   uniform 65536, two columns   end SORTED passes 257 sorter_groups 17280 stack_peak 326 cycles 346446  (6.6 s)
   ok   60 random jobs
   ok   early pop caught: fetch at 173 of buffer 1 0+2 before a write into it is accepted at 347
   fifo 16, spill above 4, refill below 3, 192 spill rows
   flush after a uniform 4096 pass (worst case): 772 beats, spill drain 29, scatter end to next histogram 157, histogram end to next scatter 128, flush slack 380, smallest next group that covers the flush 2576
   PASS queue model
   PASS model

The 19 jobs of ``tests/cases/model_jobs.json`` all sort, match a plain sort,
write each index once a pass, and pass the write-ordering check. Their
expected END, PASSES and SORTER_GROUPS were worked out by hand for the
directed cases (0, 1, 2, 16 and 17 rows, ``DEPTH`` 12 and 24, equal keys,
one-bucket digits, periodic keys, the stack overflow chain). Each sorted job
was run again with a reader latency of 211 cycles instead of 32, and gave the
same result buffer and counts. Sixty random jobs (0 to 5,000 rows, one to
four columns, keys of 2 to 32 bits, ``DEPTH`` 12 to 24, reader latency 1 to
400 cycles) pass the same checks and give the same result at two latencies,
and a separate run of 300 such jobs (``--random 300 --seed 7``) passed too. A
run with the watermarks switched off is caught by the ordering check on its
first early fetch. The whole command takes about 20 seconds.

Beat queue settings
-------------------

The queue model replays the line completions of one scatter pass cycle by
cycle: four lanes with the LFSR steering, the completed-beat FIFO, the spill
store with one access a cycle, and a write port that takes one beat a cycle.
The whole radix path advances only when the FIFO held at most its depth less
4 beats at the end of the previous cycle, which is the rule that keeps the RTL
from ever dropping a completed line. Groups start at indices 0, 1 and 3, and the
random cases use two seeds.

The settings of the earlier estimate (12 entries, spill above 6, refill below
3, about 65 rows) stall under that rule, because a FIFO that idles at 6 or 7
beats is only one burst of completions away from the stall level of 8.
Lowering the spill threshold keeps the FIFO near empty, and a deeper FIFO
gives bursts room. At 12 entries one stalled cycle in a 4,096 pass (0.098%)
already uses the whole allowance, so the FIFO was made 16 deep. Keys that
repeat every 256 indices need up to 145 spill rows, twice as many as uniform
keys.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stall, worst case
     - uniform 4,096
     - uniform 1M
     - periodic 4,096
     - periodic 1M
     - spill rows used
   * - 12 entries, above 6, below 3, 65 rows
     - 0.29%
     - 0.19%
     - 5.80%
     - 0.37%
     - 65 (full)
   * - 12 entries, above 4, below 3, 192 rows
     - 0.098%
     - 0.0076%
     - 0.0000%
     - 0.0095%
     - 140
   * - 16 entries, above 4, below 3, 192 rows
     - 0.0000%
     - 0.0000%
     - 0.0000%
     - 0.0000%
     - 145

A refill threshold of 1 or 2 lets the FIFO run empty while the refill is in
flight, and stalls 0.75 to 5.9% at every depth. At 12 entries a spill
threshold of 6 or more stalls more than 0.1%. At 16 entries any spill
threshold from 3 to 8 stays under 0.01% on these keys, and 3 and 4 stall least
on the other periodic keys tried (key = index mod 8, 0.017% and 0.020%). The
chosen settings are 16 entries, spill above 4, refill below 3 and 192 rows,
4 rather than 3 so that the two thresholds keep a gap of one beat. They stall no
case of uniform, periodic (key = index mod 256, digit 3), sorted or equal
keys on 4,096, 64K or 1M elements, peak at 12 FIFO entries, and leave 47 rows
over the largest spill. Without the lane steering, periodic keys stall 18.99%
of every pass. The depth costs about 1,200 flops over 12 entries, and the 192
spill rows need 192 address and mask entries in flops.

Spill rows after the first synthesis
------------------------------------

The flop registers of 192 spill rows (5,952 flops and their read
multiplexer) were the largest single item of the first synthesis, so the
model was run again with fewer rows.

.. code-block:: console

   $ python3 model/queue_model.py --spill-rows 128
   fifo 16, spill above 4, refill below 3, 128 spill rows
   periodic     65536    on     0   16386      2  0.0122   14   128   140  554
   periodic     65536    on     3   16385      1  0.0061   13   128     1  852
   periodic   1048576    on     0  262153      9  0.0034   14   128   140  546
   periodic   1048576    on     3  262154     10  0.0038   14   128     1  851
   PASS queue model

With 128 rows the model stalls no uniform, sorted or equal case, and at most
0.0122% of a pass on periodic keys, where the store runs full. The slice
needs more than the model, however. In the testbench's groups run, a
4,096-element child whose scattered digit repeats every 256 indices took
1,046 and 1,032 cycles for 1,024 beats with 128 rows, which is over the 0.1%
allowance of a single pass. A count of the rows in use in that run gave a
peak of 162. The model sends a refill through the FIFO and has no sorter beats
on the port, while the slice sends a refill straight to the port and serves
the sorters in the same pass, which may explain the difference. The run
passes with 168 and 176 rows.

.. code-block:: console

   $ python3 model/queue_model.py --spill-rows 176
   periodic   1048576    on     3  262144      0  0.0000   10   145     1  851
   PASS queue model

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Spill rows
     - model, worst stall
     - model, peak rows
     - groups run, worst pass
     - flops for rows
   * - 192
     - 0.0000%
     - 145
     - 1,024 cycles
     - 5,952
   * - 128
     - 0.0122%
     - 128 (full)
     - 1,046 cycles
     - 3,968
   * - 176
     - 0.0000%
     - 145
     - 1,024 cycles
     - 5,456

The slice uses 176 rows, which leave 14 rows over the peak of the groups run.
Only the testbench's key patterns were tried on the slice, and the model was
not changed to send refills to the port or to carry sorter beats.

Flush and gap
-------------

After a pass of 4,096 uniform keys the flush is 724 to 772 beats. It starts
after the spill drain (at most 29 cycles for uniform keys, 149 for periodic
keys) and the 128-cycle walk, and it ends 380 cycles before a following
4,096-element histogram pass and its prefix sum, so the next scatter does not
wait. A following group of fewer than 2,576 elements would make the next
scatter wait for the flush. The gap from the end of a scatter pass to the next
histogram pass is 157 cycles for uniform keys, and the gap from a histogram
pass to its scatter is the 128-cycle prefix sum, in both cases before the
reader's latency.

Keys outside the rate
---------------------

The model was also run on key patterns beyond those of the requirements
(``python3 model/queue_model.py --reported``). Three of them stall more than
0.1% with any setting that fits one 256-row macro.

.. code-block:: text

   quads      1048576    on     1  406784 144640 35.5570   15   192     0 1024  reported
   period257  1048576    on     1  262794    650  0.2473   15   192   132 1008  reported
   period255  1048576    on     0  262385    241  0.0918   15   192   204   56  reported

With key = (index / 4) mod 256 every beat carries four elements of one
bucket, so every lane fills the same bucket's line in step, whatever the
rotation, and all 1,024 open lines complete within 256 cycles. The backlog
then reaches the bound of the open lines' total fill, 768 beats, four times
the spill store, and the pass stalls 35.6%. Keys that repeat every 255 or 257
indices fill the 192 rows and stall 0.09% and 0.25%. Keys that repeat every
256 indices on a group of 16M elements reach the same limit (0.11%). None of
these is covered by the pass rate, and the specification lists them.

These figures were taken with 192 spill rows. The record Pass stall run gives
them with the slice's 176 rows, a group at index 0 and on the RTL. There the
16M figure was not reproduced (0.0185% in the model, 0.018% on the RTL), and
keys that repeat every 255 indices stay within the 0.1% allowance.

Not run
-------

The model's figures hold for the stall rule and the spill and refill order
above. The RTL's beat queue was written in parallel and was not compared with
the model, and its pass rate is measured by the bench's workload run. The
cycle counts of the functional model come from its own simple timing and are
not compared with the slice.
