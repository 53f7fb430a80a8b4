Testbench speed and the 64x64 CTU figure
========================================

The bench check adds up the processor time that the simulator reports for each of the twelve runs and asks for at most 40 s.
At R = 2 the runs were close to that bar, and we set out to bring them under 32 s by making the testbench's own code faster, with every stimulus, check and bound left as it was.
The bar cannot be reached that way, because the testbench does about 4% of the work.
The rest is the design's own evaluation, and most of that is six loops in the SRAM wrappers.

Where the time goes
-------------------

We counted instructions for each run under callgrind, which does not depend on the load of the machine, and sampled the runs with perf on the build that the bench check makes.
In the ``ctu64`` run at R = 2 (13.3 G instructions) the five evaluation functions of the gated store and boundary-strength clocks take 88.9%.
The store clock's function runs in 31,073 of the run's 31,304 cycles.
Over all runs the store clock is on in at least 97% of the cycles of eight runs and in 75% to 91% of ``quarter``, ``bist`` and ``resets``, and only ``idle`` leaves it off.
The cost of a run therefore follows its cycles, which the stimulus fixes.

The testbench's share in the same run is about 4%:

* picture generation and the reference model, 2.5%
* the port monitor and the scoreboard, 1.2%
* waking the waiting processes at clock edges, under 1%

Within the design the time goes to the two ``always_comb`` loops of each SRAM wrapper (``dbf_sram_256x256``, ``dbf_sram_256x128`` and ``dbf_sram_64x256``).
One builds the BIST pattern and the other the read compare, one data bit per iteration with a division by 64 or 16, and the simulator evaluates both on every edge of the wrapper's clock, 128 or 256 iterations each.
In a scratch copy we wrote the six loops as one vector expression per 64-bit or 16-bit group, with the same function.
The twelve runs then took 7.3 s against 38.7 s for the unchanged copy at R = 2, and 4.7 s against 22.9 s at R = 4, each pair under the same conditions, and all logs were identical.
This is an RTL change and was not made here.

What we changed
---------------

The scoreboard now works out the window CTU and the row shape of every sample once, when a picture's first word arrives, and keeps the expected samples and plane sizes itself.
Before, it computed the window CTU of each sample twice and called into the picture object for every sample of every output word.
Over the twelve runs at R = 2 this saves 0.2% of the instructions (353.1 G to 352.3 G), between 0.04% and 0.33% by run.

We looked at the other candidates and left them:

* Polling loops in the tasks (``wait_done``, ``send_pictures``, the end of ``quarter``) cost one process wake-up per cycle, well under 1% together. An event-driven form saves little and can move the cycle at which the next stimulus starts.
* The port monitor reads the head of its CTU-end queues once a cycle, which does not show in the profiles.
* The filter count (``count_filters``) repeats the model's vertical edges for the log and for the filter-type checks of ``format420`` and ``scc``, at about 0.6% of a run. Its log line shows what each picture contains, so it stays.
* Printing is at most about 500 lines a run and does not show in the profiles.

Every check, bound and message is unchanged.
The logs of all twelve runs at both R are identical to those before the change, every printed cycle number included, apart from the two new lines of ``ctu64``.

The 64x64 CTU figure
--------------------

The ``ctu64`` run now prints ``FIGURE ctu64_cycles``, the longest interval between the last window words of successive CTUs over its two pictures, and the longest such interval inside a CTU row.
Sign-off reads it as ``bench_ctu64_cycles``.

.. list-table::
   :header-rows: 1

   * - R
     - ``ctu64_cycles``
     - Longest in a row
     - 4:2:0 picture
     - Derivation
     - 8K in 64x64 CTUs
   * - 2
     - 2,052
     - 2,052
     - 1,232
     - 2,046
     - 84.9 Hz
   * - 4
     - 1,030
     - 1,030
     - 619
     - 1,023
     - 169.1 Hz

The derivation in Specification, section Throughput, takes about 1,023 steps for a 64x64 CTU inside a row, one step a cycle at R = 4 and one every two cycles at R = 2, and 8,100 CTUs a frame (120 across, 67.5 down).
The measured figures lie 0.3% and 0.7% above it, and the frame rates at 1.41 GHz agree with its 85 Hz and 170 Hz.
The longest interval comes from the 4:4:4 picture at both R.

Results
-------

Processor seconds by run, as the simulator reports them in the bench check's logs, from the runs before and after the change that were made within a few minutes of each other:

.. list-table::
   :header-rows: 1

   * - Run
     - R = 2 before
     - R = 2 after
     - R = 4 before
     - R = 4 after
   * - ``workload``
     - 2.80
     - 2.71
     - 1.79
     - 1.54
   * - ``quarter``
     - 3.19
     - 2.99
     - 1.93
     - 1.53
   * - ``idle``
     - 0.09
     - 0.08
     - 0.12
     - 0.11
   * - ``format420``
     - 1.45
     - 1.34
     - 0.95
     - 1.02
   * - ``partial``
     - 12.49
     - 11.74
     - 6.62
     - 6.74
   * - ``ctu64``
     - 1.42
     - 1.32
     - 1.00
     - 0.86
   * - ``scc``
     - 1.72
     - 1.61
     - 0.93
     - 0.92
   * - ``hevc``
     - 2.40
     - 2.28
     - 1.72
     - 1.56
   * - ``stalls``
     - 3.14
     - 2.90
     - 2.23
     - 2.24
   * - ``bist``
     - 0.62
     - 0.58
     - 0.65
     - 0.57
   * - ``resets``
     - 6.65
     - 6.42
     - 5.06
     - 4.18
   * - ``pictures``
     - 2.70
     - 2.28
     - 1.65
     - 1.49
   * - total (``rtl_simulation_s``)
     - 38.67
     - 36.26
     - 24.64
     - 22.76

.. code-block:: text

   PASS  bench        16 of 16 items passed, 90 s
   figures: bench_ctu_cycles=7470 bench_rows_per_cycle=2 bench_window_from_ns=1454.5 bench_window_to_ns=42012 bench_ctu_latency=6966 bench_quarter_interval=29880 bench_ctu64_cycles=2052

The figure moves by up to 10% between repeated runs of the same code on this machine, which other jobs share.
At R = 2 the bench check gave 42.42, 38.67 and 41.16 s before the change and 36.26 and 38.49 s after it, and at R = 4 22.91 and 24.64 s before and 22.76 s after.
The lower figures after the change are mostly this spread, so we go by the instruction counts, on which the bench stays where it was.
With the SRAM wrappers' loops in vector form it would be about 7 s at R = 2.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R = 4 before
     - R = 4 after
     - R = 2 before
     - R = 2 after
   * - lines
     - 98.8%
     - 98.8% (2,397 of 2,426)
     - 98.8%
     - 98.8% (2,462 of 2,491)
   * - branches
     - 97.6%
     - 97.6% (1,021 of 1,046)
     - 97.5%
     - 97.5% (1,056 of 1,083)
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
     - 16 of 20
     - 16 of 20

The survivors are those of the earlier runs: 10, 30, 31, 96, 99, 106 and 108 at R = 4, and 10, 31, 95, 98, 106 and 107 at R = 2.

Commands
--------

From the project root on branch ``bench-speed``, one at a time, each on four cores:

.. code-block:: text

   signoff run signoff/dbf_r2.toml --only lock,design,bench --out build/s-bench-r2
   signoff run signoff/dbf.toml --only lock,design,bench --out build/s-bench-r4
   signoff run signoff/dbf_r2.toml --only lock,design,bench,coverage,mutants -v --out build/s-func-r2
   signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants -v --out build/s-func-r4

The same two bench commands ran on commit 3b5ffe2 for the columns before the change.
The instruction counts and profiles come from the bench as the check builds it (its own build command, same options), run outside the check.

Not checked
-----------

* The lock check fails in this clone, because the locked limits of the derivative differ from the committed ``signoff/dbf_r2.limits.toml``. The other checks ran regardless.
* The bar of 32 s was not reached. What limits it is the design's evaluation, above.
* ``bench_ctu64_cycles`` is marked as a recorded figure, and ``runs/signoff.csv`` has no row for it yet. The record check was not run.
* Verification, section Figures, does not yet list ``ctu64_cycles``.
* The coverage and mutant figures before the change are those of the earlier runs and were not measured again.
* The bench check inside the two function runs gave 41.18 s at R = 2 and 21.60 s at R = 4, with twice the elapsed time of the bench alone, so those figures are left out of the table.
* Gate-level simulation was not run.
