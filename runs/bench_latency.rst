Testbench: figures by R and the CTU latency bound
=================================================

The testbench had one figure fitted to R = 4, the quarter-rate interval of 15,044 cycles, which at R = 2 would have given half the rate instead of a quarter.
Its watchdog and quiet limit were fixed cycle counts as well, and nothing bounded the latency, so mutants 13 and 101, which delay a picture's first CTU by 279 cycles, survived.

We changed the testbench so that every run reads ``ID`` and takes each figure that depends on R from its rows field.
The workload's ``ctu_cycles`` and longest CTU latency stand in a table by R, the workload fails when either leaves its entry by more than 1%, and any run fails at an R without an entry.
The quarter-rate interval is four times the table's ``ctu_cycles``, the latency bound is the table's latency plus 10%, and the watchdog and quiet limit are 4,000,000 / R and 160,000 / R cycles.
Every CTU of every complete picture is now checked against the bound (Interface, section Latency).

The bound alone did not catch 13 and 101.
The longest latency belongs to CTUs that queue behind the CTU before them, and their records are already in, so the mutants only raise the first CTU of a picture, from 2,660 to 2,938 cycles, well under 3,257.
We added a picture to the end of the ``stalls`` run whose records come at one every 16 / R cycles behind full-rate samples.
There the block filters the first rows while the last records arrive, and a block that waits for the whole record set needs the full CTU time after the last one.

Commands, from the project root at commit 4191660 (RTL of commit 494d982, at R = 4):

.. code-block:: text

   signoff run signoff/dbf.toml -j 4 --only lock,design,bench --out build/s-tb-bench
   signoff run signoff/dbf.toml -j 4 --only lock,design,bench,coverage,mutants --out build/s-tb-mut4

and in a copy of the repository with mutant 101 applied by hand (the row increment of ``write_row`` removed in ``dbf_bs_record_input.sv``):

.. code-block:: text

   signoff run signoff/dbf.toml -j 4 --only design,bench --out build/s-tb-m101

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 99 s
   figures: bench_ctu_cycles=3761 bench_rows_per_cycle=4 bench_window_from_ns=1165.2 bench_window_to_ns=21584 bench_ctu_latency=3257 bench_quarter_interval=15044

   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 680 s
   pass all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The R = 4 figures are those of release 1.1:

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Release 1.1
     - Now
   * - ``workload``
     - ``ctu_cycles``, ``rows_per_cycle``
     - 3,761, 4
     - 3,761, 4
   * - ``workload``
     - ``window_from_ns``, ``window_to_ns``
     - 1,165.2, 21,584.4
     - 1,165.2, 21,584.4
   * - ``quarter``
     - ``quarter_interval``
     - 15,044
     - 15,044
   * - ``quarter``
     - ``window_from_ns``, ``window_to_ns``
     - 10,804.1, 32,136.5
     - 10,804.1, 32,136.5
   * - ``idle``
     - ``window_from_ns``, ``window_to_ns``
     - 299.6, 3,135.6
     - 299.6, 3,135.6
   * - every run with a CTU
     - ``ctu_latency``
     -
     - 3,257 at most (workload), bound 3,582
   * - mutant check
     - caught, all and control
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - coverage
     - lines, branches
     - 98.8%, 97.6%
     - 98.8%, 97.6%

The longest latency of each run, in cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - CTUs
     - Longest latency
   * - ``workload``
     - 8
     - 3,257
   * - ``quarter``
     - 3
     - 2,966
   * - ``format420``
     - 8
     - 1,885
   * - ``partial``
     - 265
     - 3,244
   * - ``ctu64``
     - 20
     - 910
   * - ``scc``
     - 6
     - 3,249
   * - ``hevc``
     - 24
     - 3,235
   * - ``stalls``
     - 12
     - 3,152 (records-behind picture); 2,813 on the stalled pictures less held cycles, 5,741 with them
   * - ``bist``
     - 2
     - 592
   * - ``resets``
     - 123
     - 3,235
   * - ``pictures``
     - 20
     - 3,235

The latency does not depend on the samples: seeds 2 to 5 gave the same figures in every run, and the twelve runs passed again from an unknown start state in the four-state simulator with the same figures.

Bad input
---------

With mutant 101 in the copy, the bench check failed the ``stalls`` run and passed the other eleven:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 79 s
         fail run/test=stalls: BENCH FAIL: CTU 0 of records behind left its last window word 4123 cycles after its last input word, the bound is 3582

The workload with the mutant still gave ``ctu_latency`` 3,257 and moved its first output word to 1,363.1 ns, as before.
In the mutant check, mutants 13 and 101 were both caught by the ``stalls`` run with the same line.
Without a mutant the records-behind picture gives 2,858 and 3,152 cycles for its two CTUs, and with mutant 101 4,123 and 3,752.

The table check was seen to fail too, in a clone of commit 0c9be28 with the R = 4 entry of ``ctu_cycles`` changed from 3,761 to 3,700 (``signoff run signoff/dbf.toml -j 6 --only design,bench``):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 84 s
         fail run/test=workload: BENCH FAIL: ctu_cycles is 3761 at 4 rows per cycle, the table gives 3700 within 1%

The quarter run passed there with an interval of four times 3,700, because the interval is checked against the workload's figure by the power check (``make check-power``), not by the bench.
A run at an R without an entry was seen to fail at R = 2 before its entries were added, in every one of the twelve runs.

Mutant 31
---------

Mutant 31 (``u_filter.res_valid`` held at 0) still survives, and no port can show it.
``res_valid`` reaches the ports only through the filter's busy term in ``loop_enable``, and the store's busy flag covers every cycle in which it is high (Verification, section Mutants).
A probe in a copy of the release 1.1 RTL counted, over the twelve runs:

.. code-block:: text

   res_valid high                               298,430 cycles
   res_valid the filter's only busy term         12,422 cycles
   res_valid high with the store not busy             0 cycles
   picture ends with a step in the loop               0 of 149

Not checked
-----------

* R = 2: the tables have no entry for it, so every run of the derivative fails at its read of ``ID`` until its ``ctu_cycles`` and latency are measured.
* Gate-level simulation was not run with the new testbench.
* The latency of the stalled pictures is checked less the held cycles, which leaves room for a slower restart after each stall.
* The other survivors of the draw (10, 30, 96, 99, 106, 108) are unchanged and answered in Verification, section Mutants.

The product's record had no row for the new figure, so the bench was run once more with ``--record`` on the commit that lands the derivative's sign-off record:

.. code-block:: text

   signoff run signoff/dbf.toml -j 4 --only lock,design,bench --record --out build/s-r4-bench-record
   PASS  bench        16 of 16 items passed, 116 s
   N/A   record       6 figures were written to runs/signoff.csv, not compared

It added ``dbf,bench_ctu_latency,3257`` and wrote the other five bench figures with the values they had.
