Release 1.3
===========

Release 1.3 is cut from commit 4680061: the product ``dbf`` at R = 4, whose layout is release 1.1's, and the derivative ``dbf_r2`` at R = 2 with the per-segment wake of its decision and filter root gates and the flow rules that close it (runs/r2_wake_closure.rst).
The commits after 4680061 change only documents and run records.

Builds
------

A clean clone of 66ffd8b with an empty build folder (a link to a new cache folder) built both configurations side by side with ``make DBF_CONFIG=dbf_r2 all views`` (18:02 to 18:35) and ``make DBF_CONFIG=dbf all views`` (18:24 to 18:37), at four threads each.
The clone was then moved on to 4680061, which adds the derivative's hand-off timing models from the same layout and the layout picture and changes no build input, and the derivative was signed off there.

* The product's synthesized netlist and ECO DEF are release 1.1's byte for byte (md5 f16a58b88cb2668755d50c1a603a5cc9 and 490f3322d5e62217988a6574a1e0713e).
* The derivative's ECO DEF (md5 9bfd655a5db091964b3ac27a33e6ce11) equals that of the working build from which the hand-off views were committed, and sign-off's rebuilt check found the views equal (4 of 4).

Derivative
----------

.. code-block:: text

   make DBF_CONFIG=dbf_r2 signoff-config             (clone at 4680061, 18:42 to 19:27)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 1286 s
   PASS  slack        54 of 54 items passed, 1298 s
   PASS  power        4 of 4 items passed, 1562 s
   /bin/bash: line 4:  4545 Killed                  signoff run signoff/dbf_r2.toml -j 8 --record

Its own checks, run by the same target after the sign-off run (``make DBF_CONFIG=dbf_r2 -k checks``):

.. code-block:: text

   SCAN PASS
   BIST PASS                  (24 of 24 macros within 5,317 cycles)
   XPROP PASS                 (netlist and RTL)
   SLVT 18277 of 101703 standard cells, 17.97% (limit 35.0%)
   flops 19338, behind a working gate 19239, 99.49% (limit 95.0%)
   run         cells mW     seq mW    comb mW   clock mW   macro mW   of full   limit
   workload      49.733     17.649     16.524     15.559     96.066    100.0%
   quarter       18.792      6.524      4.534      7.734     61.269     37.8%   40.0%
   idle           1.028      0.204      0.260      0.563      3.094      2.1%   15.0%
   PASS: 24 macros, every select a write or a captured read, none selected while idle
   model dbf_SS.lib at SS: 1478 port checks compared, worst difference -1.00 ps, tolerance 2.0 ps
   model dbf_FF.lib at FF: 1478 port checks compared, worst difference -0.74 ps, tolerance 2.0 ps

The sign-off run itself was killed by the kernel for memory about 27 minutes in, after its power check, beside the release run below; a CI run that had run beside both had been stopped at 18:55, when 45 GB of 47 GB were in use. It had passed every check that it reached, electrical and slack among them, and it wrote no figures, so runs/signoff.csv keeps release 1.2's rows for the derivative.

Release run
-----------

The release run was started beside the ``--record`` run on the same build, so its record check compared the figures with runs/signoff.csv as release 1.2 left them.

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 6 --release --out build/s-r2-release      (18:44 to 19:49)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       22 of 23 items passed
           fail excepted_endpoints: 4284, recorded as 4282 (within 0.02)
   SIGNOFF FAIL dbf_r2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Its main figures: setup +9.7 ps at SS, hold +4.9 ps at FF, register clock-pin slew 58.8 ps at TT (none of 19,338 over 60 ps), port skew 24.0 ps (limit 35.45 ps), IR drop 1.01% (7.1 mV), power 162.3 mW on the workload at TT, utilization 68.5%, 75,996 cells as sign-off counts them, die 104,601 um2 against the locked 104,610 um2, coverage 98.8% and 97.5%, mutants 28 of 30 and 16 of 20, the RTL runs 35.6 s.
Every scan chain's ends lie within 17.7 ps of the mean (``scripts/chain_end_skew.py`` on this run's ``timing/func/SS/sta.tsv``).
The record check failed on the one figure that must match exactly, the count of endpoints under timing exceptions, 4,284 against release 1.2's 4,282: the new netlist has two more. The other 22 figures lie within 2% of release 1.2's.

The first pass's margins (setup +14.5 ps, hold +8.8 ps) are not kept: setup is +9.7 ps and hold +4.9 ps.
The ECO repairs setup and hold to 5 ps on its own extraction, and what a layout keeps above that follows its placement; this netlist's placement kept less than release 1.2's (runs/r2_wake_closure.rst).
Both are positive at every corner and mode.

Record run
----------

The ``--record`` run was then made alone on the same build:

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 10 --record --out build/s-r2-record      (19:51 to 20:34)
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS dbf_r2: 29 passed; not applicable: frozen, antenna, levels, faults, record

It renewed the derivative's rows of runs/signoff.csv: cell area 15,940 um2, 4,284 excepted endpoints, hold +4.9 ps, power 162.3 mW, setup +9.7 ps, 75,996 cells, 135,893 timed endpoints and 2.223 m of wire, the figures of the release run above.

Second release run
------------------

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 14 --release --out build/s-r2-release2     (alone, 20:38 to 21:11)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults

This is the derivative's release sign-off for release 1.3.

Product
-------

The product's sign-off ran on the first release attempt's build, a clean clone of 0dff21f with an empty build folder (``make signoff SIGNOFF_CONFIGS="dbf_r2 dbf"``, 15:49 to 18:23), whose product netlist and ECO DEF are the same byte for byte as above; the flow changes after 0dff21f leave them so (runs/r2_wake_closure.rst):

.. code-block:: text

   signoff run signoff/dbf.toml -j 8 --record
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every main figure equals release 1.1's: setup +7.8 ps at SS, hold +9.2 ps at FF, power 185.8 mW, 88,077 synthesized cells, ``ctu_cycles`` 3,761 and ``ctu64_cycles`` 1,030.
Its own checks, from the same run, all passed with release 1.1's figures: scan (16 chains), BIST 24 of 24, four-state reset, SLVT 16.18%, gating 99.52%, idle 1.3% and quarter rate 35.1%, SRAM select, macro clocks and the models within 0.92 ps at SS and 0.54 ps at FF.
That run's derivative part failed and is recorded in runs/r2_wake_closure.rst, section First release run.

CI
--

``.ci/run`` on a clean clone of 0dff21f with an empty ``HOME`` ran beside the first release attempt's sign-off runs: ``ci: 12 passed, 0 failed`` in 2,300 s (38 min 20 s), with the derivative's flow at 2,116 s, above the aim of 30 minutes on that loaded machine.
A second CI run on a clean clone of 4680061 was stopped in its flow steps to free memory for the sign-off runs.
A third, on a clean clone of 4680061 with an empty ``HOME``, ran beside the release run and then the record run: ``ci: 12 passed, 0 failed`` in 2,523 s (42 min 3 s), with the derivative's flow at 2,352 s.
