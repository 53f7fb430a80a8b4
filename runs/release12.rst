Release 1.2
===========

Release 1.2 is cut from commit 4f8493b: the product ``dbf`` at R = 4, whose layout is release 1.1's, and the derivative ``dbf_r2`` at R = 2 with its chain-end rule, locked outline and hand-off views.
It was built from a clean clone of 4f8493b with an empty build folder (a link to a new cache folder), beside the locked limits.

The make run
------------

.. code-block:: text

   make signoff                      (clone of 4f8493b, 11:25 to 12:55)

At that commit ``make signoff`` built both configurations side by side and then signed both off side by side, each followed by its own checks.
Both flows rebuilt every stage, the GDS and the views (the product's GDS at 11:38, the derivative's views at 11:42).

* The product's synthesized netlist and ECO DEF are release 1.1's byte for byte (md5 f16a58b88cb2668755d50c1a603a5cc9 and 490f3322d5e62217988a6574a1e0713e), and the ECO moved no chain end.
* The derivative's ECO DEF (md5 63051a4ad72b95fb4c5ffee6164f18b9) equals that of the closing build in the working tree, and the views equal the ones committed in handoff/dbf_r2/ (sign-off's rebuilt check, 4 of 4).
* The product's sign-off process was killed by the kernel for memory 6 minutes in, after its equivalence check, at 14 GB resident beside the derivative's run at 10 GB and three other layout runs:

  .. code-block:: text

     PASS  equiv        6 of 6 items passed, 360 s
     /bin/bash: line 4: 16951 Killed                  signoff run signoff/dbf.toml -j 7 --record
     Out of memory: Killed process 16951 (python3) total-vm:19446988kB, anon-rss:13929584kB

  Its own checks ran on and all passed, and the make target failed on the killed run.
  ``make signoff`` now builds side by side and signs off one configuration after the other (commit 07e7506).
  The product's sign-off was run again alone on the same build with the same command line, as recorded below.

Derivative
----------

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 7 --record          (in make signoff, 11:50 to 12:36)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS dbf_r2: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's own checks, run by the same ``make signoff`` after its sign-off run (``make DBF_CONFIG=dbf_r2 -k checks``), all passed:

.. code-block:: text

   SCAN PASS                  (16 chains, as reports/scan_chains_eco.txt gives them)
   BIST PASS                  (24 of 24 macros within 5,317 cycles)
   XPROP PASS                 (netlist and RTL)
   SLVT 22698 of 102592 standard cells, 22.12% (limit 35.0%)
   flops 19338, behind a working gate 19239, 99.49% (limit 95.0%)
   run         cells mW     seq mW    comb mW   clock mW   macro mW   of full   limit
   workload      51.427     17.815     17.338     16.274     95.948    100.0%
   quarter       20.220      6.574      4.930      8.715     61.240     39.3%   40.0%
   idle           1.222      0.196      0.332      0.695      3.094      2.4%   15.0%
   PASS: 24 macros, every select a write or a captured read, none selected while idle
   model dbf_SS.lib at SS: 1478 port checks compared, worst difference -0.97 ps, tolerance 2.0 ps
   model dbf_FF.lib at FF: 1478 port checks compared, worst difference -0.64 ps, tolerance 2.0 ps

Its main figures: setup +16.0 ps at SS, hold +8.8 ps at FF, port skew 28.6 ps (limit 35.45 ps), register clock-pin slew 58.0 ps at TT, IR drop 0.95%, power 163.9 mW on the workload at TT, die 104,601 um2 against the locked 104,610 um2, coverage 98.8% and 97.5%, mutants 28 of 30 and 16 of 20, bench 40.7 s.
The first pass's margins are kept: setup +16.0 ps against +14.5 ps, hold +8.8 ps against +8.8 ps.
Every scan chain's ends lie within 20.6 ps of the mean (``scripts/chain_end_skew.py``).

Product
-------

.. code-block:: text

   signoff run signoff/dbf.toml -j 8 --record             (alone, same build, 12:36 to 13:24)
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every main figure equals release 1.1's: setup +7.8 ps at SS, hold +9.2 ps at FF, port skew 16.8 ps, clock slew 56.7 ps, IR drop 0.94%, power 185.8 mW, utilization 67.9%, coverage 98.8% and 97.6%, mutants 27 of 30 and 16 of 20.
The bench took 26.2 s, and the new ``ctu64_cycles`` figure is 1,030.
Its own checks, from the ``make signoff`` run, all passed with release 1.1's figures: scan (16 chains), BIST 24 of 24, four-state reset, SLVT 16.18%, gating 99.52%, idle 1.3% and quarter rate 35.1%, SRAM select, macro clocks and the models within 0.92 ps at SS and 0.54 ps at FF.
Since its layout did not change, no release run of the product was made; release 1.1's stands for it.

Release run
-----------

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 8 --release --out build/s-r2-release      (13:24 to 14:15)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       24 of 24 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults

The bench took 36.3 s in this run, against 40.7 s in the ``make signoff`` run; the figure follows the machine's load.
A clean clone of 28af5db passed ``.ci/run`` with an empty ``HOME`` beside this run (runs/ci_both.rst).

Record
------

The two ``--record`` runs renewed runs/signoff.csv.
The product's run added ``bench_ctu64_cycles`` (1,030) and left every other product row as it was.
The derivative's run added ``bench_ctu64_cycles`` (2,052) and renewed its setup slack (+14.5 to +16.0 ps), hold slack (+8.8 ps, 0.02 ps more), power (163.9 mW) and wire length, which its closing layout moved.
