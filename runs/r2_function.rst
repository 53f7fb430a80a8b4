Function of the R = 2 derivative
================================

We ran sign-off's function checks on the derivative, configuration ``dbf_r2``, with the RTL of commit 494d982 and the testbench that takes its figures by R from the ID register (commit of this record):

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/s-r2-function

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 664 s
   figures: bench_ctu_cycles=7470 bench_rows_per_cycle=2 bench_window_from_ns=1454.5 bench_window_to_ns=42012 bench_ctu_latency=6966 bench_quarter_interval=29880

.. list-table::
   :header-rows: 1

   * - Figure
     - R = 4 (runs/bench_latency.rst)
     - R = 2
   * - ``ctu_cycles`` x R
     - 3,761 x 4 = 15,044
     - 7,470 x 2 = 14,940
   * - longest CTU latency, bound
     - 3,257, 3,582
     - 6,966, 7,662
   * - quarter-rate interval
     - 15,044
     - 29,880
   * - line and branch coverage
     - 98.8%, 97.6%
     - 98.8%, 97.5%
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20

The table entries of the testbench for R = 2 (``ctu_cycles`` 7,470, latency 6,966) are the figures of this run's workload, first measured from a copy of the testbench without the R = 2 entries.
The workload run checks its own figures against them within 1%.

The draw at R = 2 left survivors 10 (``u_bs.u_copy.above_write_data`` bit 35 inverted) and 31 (``u_decision.g_table[1].u_table.tc_entry[3]`` stuck at 1) over all modules, and 95, 98, 106 and 107 in control logic.
Each is listed with its reading in Verification, section Mutants.

The twelve runs took 38.9 s together in the scratch copy, near the 40 s that sign-off asks for, because every run has twice the cycles of R = 4.
Gate-level simulation of the R = 2 netlists was not run here.
