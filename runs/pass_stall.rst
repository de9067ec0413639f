Pass stall run
==============

The specification's table of keys that fill the spill store gave figures of
the queue model alone, taken with 192 spill rows before the slice was cut to
176 (Reference model and beat queue settings, Keys outside the rate). This run
measures the same keys on the RTL and runs the model again with the slice's
settings.

``scripts/pass_stall.py`` builds ``scripts/pass_stall.sv`` around
``plover_rsu``, the macro models and the clock cells of
``tb/asap7_clock_cells.sv`` with Verilator 5.046 (``--binary --timing``, three
threads) into ``build/pass_stall/``, then runs one job of one column for each case on
up to three processes. The table sits in buffer 0 at index 0, each fetch is
answered from the cycle after its descriptor, the stream is always valid and
``wr_ready`` is always high, as in the bench's workload run. Every radix pass
of 4,096 elements or more is printed with its stalled cycles, those in which
``s_axis_tvalid`` is high and ``s_axis_tready`` low from the pass's first beat
to its last, and the run stops after the scatter pass that is measured. The
queue model's ``run_case`` is then run on the same keys with a group at index
0 and its defaults (16 entries, spill above 4, refill below 3, 176 rows). The
RTL is that of ``fca27a7``, in a checkout of ``25f91fb``. The run was made
again on the RTL of ``b4deb62`` (the configuration take, flush read-ahead and
prefix sum overlap), in 3.4 minutes, and printed the same table.

.. code-block:: console

   $ python3 scripts/pass_stall.py
   keys        elements  RTL, stalled cycles            queue model                    RTL seconds
   index4          4096  35.354% (560 of 1584)          36.080% (578 of 1602)          0
   index4         32768  36.095% (4627 of 12819)        36.184% (4645 of 12837)        0
   index4       1048576  36.196% (148715 of 410859)     36.199% (148733 of 410877)     10
   mod257_256   1048576  0.263% (690 of 262834)         0.266% (698 of 262842)         9
   mod255       1048576  0.095% (248 of 262392)         0.098% (257 of 262401)         9
   mod256      16777216  0.018% (769 of 4195073)        0.019% (778 of 4195082)        162
   mod257       1048576  0.000% (0 of 261124)           -                              12

A line of the log of the 4,096-element run:

.. code-block:: text

   PASS 5   scatter keys index4 rows 4096 digit 3 buffer 0 start 0 elements 4096: beats 1024 cycles 1584 stalled 560 (35.35%)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 24 24

   * - Keys (digit 3)
     - elements
     - documented before
     - RTL
     - queue model, 176 rows
   * - key = (index / 4) mod 256
     - 4,096
     - 35.6%
     - 35.35% (560 of 1,584)
     - 36.08% (578 of 1,602)
   * - key = (index / 4) mod 256
     - 32,768
     - 35.6%
     - 36.09% (4,627 of 12,819)
     - 36.18% (4,645 of 12,837)
   * - key = (index / 4) mod 256
     - 1M
     - 35.6%
     - 36.20% (148,715 of 410,859)
     - 36.20% (148,733 of 410,877)
   * - key = (index mod 257) mod 256
     - 1M
     - 0.25%
     - 0.26% (690 of 262,834)
     - 0.27% (698 of 262,842)
   * - key = index mod 255
     - 1M
     - 0.09%
     - 0.095% (248 of 262,392)
     - 0.098% (257 of 262,401)
   * - key = index mod 256
     - 16M
     - 0.11%
     - 0.018% (769 of 4,195,073)
     - 0.019% (778 of 4,195,082)

The old figure of 35.6% is the model's with 192 rows and a group at index 1
(35.557%). The model's 0.25% and 0.09% are likewise its 192-row figures. The
0.11% at 16M elements has no command in the model's record, and the model
gives 0.0182% there with 192 rows and 0.0185% with 176, so it was not
reproduced. Key = index mod 256 on 16M elements and key = index mod 255 on
1M stay within the 0.1% allowance, while key = (index / 4) mod 256 and key =
(index mod 257) mod 256 miss it. The model stalls 8 to 18 cycles more than
the RTL in every case (18 at each size of key = (index / 4) mod 256), which
was not traced.

The model's keys for the row that the specification called key = index mod
257 are (index mod 257) mod 256, with digits 0 to 2 zero. Key = index mod 257
itself puts index 256 + 257k in bucket 1 of digit 2, so the slice scatters
digit 2 first, and the lanes' regions reorder the 1,044,496-element child in
buffer A. Its digit 3 scatter (the last line of the command's output, run with
``+scatters=2``) stalls no cycle of 261,124.

Cause
-----

With key = (index / 4) mod 256 every beat carries four elements of one bucket,
one to each lane whatever the rotation, and a lane visits each bucket once
every 256 beats. Each lane's region of a bucket is aligned to the line, so
for 768 of every 1,024 beats no line completes and the write port idles, and
in the other 256 beats all 1,024 open lines complete, four a beat. The port
takes one a cycle, which leaves a backlog of 768 beats against a 16-entry
FIFO and 176 spill rows, and the radix path stalls until the backlog fits in
them: about 580 cycles for every 1,024 beats, 36.2% of the pass.

Checks and what was not run
---------------------------

With ``+scatters=0`` the harness runs the job to its end and checks that the
result buffer holds every row once in key order. Jobs of 4,096 elements on
every key above, of uniform keys, and of 1M elements on key = (index / 4) mod
256 and key = (index mod 257) mod 256 end sorted (1,460,583 and 1,312,617
cycles). The check reported 2 indices out of order on a result with one
index overwritten. In the command above each run of up to 32,768 elements
took under a second, each 1M-element run 9 to 12 s and the 16M-element run
162 s, and the whole command 196 s with the build.

The testbench was not changed and has no run on these keys. The harness is
not one of the bench's runs, so sign-off does not run it. The cause column of
the specification's table (spill store full) is the model's peak of 176 rows,
and the RTL's spill occupancy was not read. No other spill setting, key
pattern or reader latency was tried on the RTL.
