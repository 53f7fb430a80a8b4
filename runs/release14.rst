Release 1.4
===========

Release 1.4 gives the product's base layout spare cells, releases that base with a digest of its base layers, and makes the first metal-only revision, eco1, on it.
The derivative keeps release 1.3's layout.

Builds
------

A clean clone of b5aaad0 with an empty build folder (``/var/cache/rel14-build``) built the product and the derivative side by side to GDS and views, then the revision on the product's final database.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ECO DEF md5
     - Note
   * - ``dbf`` (base)
     - 1ff1b75dec33e4eb894dcac80b745671
     - the same as the development build whose views are committed; its digest equals handoff/dbf_base_layers.txt
   * - ``dbf_eco1``
     - fee5c84e6cc31923955c7e0624573e82
     - the same as the development build; its timing models equal the committed handoff/dbf_eco1 views
   * - ``dbf_r2``
     - 9bfd655a5db091964b3ac27a33e6ce11
     - release 1.3's, byte for byte

The base's digest::

    instances 8062c1bfe8ebd00fb27dfb6c11cfc0f1a30464e18d7600de531c9abc77b28581 313301
    below_m1 0d522b4246fbcbae142311b70932e67a91a7d0c05a989253a4f6a2acfc5de76f 65766 shapes on 12 layers
    m8_v8_m9 3f2f76334b51bc452f373d23fe074862d5fdb7f344beca0d714a49028c08b169 653 shapes on 5 layers

With one field of the committed digest changed, the revision's stage stopped before the plan was made::

    the base in build/dbf is not the released base: its digest differs from handoff/dbf_base_layers.txt
    < below_m1 0d522b4246fbcbae142311b70932e67a91a7d0c05a989253a4f6a2acfc5de76f 65766 shapes on 12 layers
    > below_m1 ffff2b4246fbcbae142311b70932e67a91a7d0c05a989253a4f6a2acfc5de76f 65766 shapes on 12 layers

Sign-off runs
-------------

Each run was made on that build, one configuration after the other except where noted, with the own checks (``make -k checks``) beside the next run.

The revision, ``signoff run signoff/dbf_eco1.toml -j 6 --record`` (01:03 to 02:20, beside CI)::

    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    SIGNOFF OPEN dbf_eco1 (not signed off): 29 passed; open: electrical; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision
     - Base (development build, the same layout byte for byte)
   * - setup at SS, func and bist
     - +6.6 ps
     - +6.6 ps
   * - hold at FF
     - +8.5 ps
     - +8.6 ps
   * - register clock-pin slew at TT
     - 56.4 ps
     - 56.4 ps
   * - port skew, ``clk_core``
     - 17.7 ps
     - 18.1 ps
   * - IR drop
     - 1.02% (7.1 mV)
     - 1.02% (7.2 mV)
   * - power at TT
     - 184.9 mW
     - 185.2 mW
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     -
   * - nets rerouted
     - 1,718
     -
   * - slew over 320 ps
     - 67 pins at SS (worst 705.5 ps), 6 at TT, 4 at FF, all on the revision's spare nets
     - none

The electrical check is the revision's one open item (signoff/pending, runs/eco1_metal.rst).
Its record run wrote the revision's 21 rows into runs/signoff.csv.
No ``--release`` run of the revision was made, because its open item would fail it.

The revision's own checks all passed: scan with the 13 stitched flops (16 chains), BIST 24 of 24, four-state reset on the netlist and the patched RTL, SLVT 14.87%, gating 99.37%, power 1.3% idle and 35.3% quarter rate, SRAM select, macro clocks, and the models within 0.62 ps at SS and 0.48 ps at FF.
The base's own checks all passed with the same figures but for the quarter rate (35.2%) and the models (0.63 and 0.49 ps).

The base, ``signoff run signoff/dbf.toml -j 8 --release`` (02:12 to 03:02; beside the revision's run for its first 8 minutes)::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the ``--record`` run on the development build (runs/spares_base.rst), which renewed the base's rows of runs/signoff.csv: setup +6.6 ps at SS, hold +8.6 ps at FF, clock slew 56.4 ps at TT, port skew 18.1 ps, IR 1.02%, power 185.2 mW.
``make signoff`` itself, with ``--record`` on the clean build, was not run: its build half was run as above, and its sign-off half as these runs.

The derivative, ``signoff run signoff/dbf_r2.toml -j 14 --release`` (03:02 to 03:37, alone)::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults

Its layout, ECO DEF 9bfd655a5db091964b3ac27a33e6ce11, is byte for byte release 1.3's, and the record check held its 23 figures against release 1.3's rows of runs/signoff.csv.
Its own checks were run on the release 1.4 build and all passed: scan, BIST, four-state reset, SLVT 17.97%, gating 99.49% with ``u_filter_halves`` now listed (1,302 flops behind the root gate of ``u_filter``), power 2.1% idle and 37.8% quarter rate of 49.73 mW, SRAM select, macro clocks, and the models within 1.00 ps at SS and 0.74 ps at FF.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of 2a253d5 (01:03 to 01:50), beside the revision's sign-off run::

    dbf-function                 passed                  953 s
    dbf-flow                     passed                 1067 s
    dbf-flow-gate                passed                    4 s
    dbf-floorplan-check          passed                    2 s
    dbf-early                    passed                  254 s
    dbf-equivalence              passed                   84 s
    dbf_eco1-function            passed                  681 s
    dbf_eco1-synthesis           passed                   64 s
    dbf_eco1-flow                passed                  277 s
    dbf_eco1-flow-gate           passed                    3 s
    dbf_eco1-floorplan-check     passed                    5 s
    dbf_eco1-equivalence         passed                   95 s
    dbf_r2-function              passed                  953 s
    dbf_r2-flow                  passed                 2594 s
    dbf_r2-flow-gate             passed                    3 s
    dbf_r2-floorplan-check       passed                    2 s
    dbf_r2-early                 passed                  179 s
    dbf_r2-equivalence           passed                   61 s
    whole run 2778 s
    ci: 18 passed, 0 failed

The whole run took 46 min 18 s beside a sign-off run, with the derivative's flow the longest path (43 min), so the aim of 30 minutes was not met on that loaded machine; CI was not run alone in this release.
A first attempt on a clean clone of b5aaad0 failed five steps: the product's equivalence, because the job file was moved onto itself, and the revision's flow and the steps after it, because its make wrote the product's GDS while the product's early sign-off updated the same stamps.
Both were fixed (a91a6db, 2a253d5) before this run.

The revision rebuilt and released
---------------------------------

The first landing left the revision open on slew (67 spare pins over 320 ps at SS).
The mapper now keeps each changed register's old data cone and takes only the difference, and places and buffers the spare cells by the rules in runs/eco1_metal.rst.
The base and the derivative were not rebuilt: none of their stage inputs changed, and CI's build of commit c98300c gave the base's ECO DEF 1ff1b75dec33e4eb894dcac80b745671 and the derivative's clock-tree DEF 7999aa0b52a5ca70891ebab58e931f44, as in the release build.

On the release build, updated to commit 7a1f861, ``make DBF_CONFIG=dbf_eco1 all views`` made the metal change again on the base's final database, with no stage of the base or the derivative run again; the build was then updated to commit 2b4dd02, which adds documents, run records and the revision's renewed rows of runs/signoff.csv, before its sign-off run.
The revision's ECO DEF is 07471e1cdd852cfe0c026fdcc60a72a3, the same as in the development build and in CI's build, and its LEF and Liberty at SS, TT and FF equal the committed handoff/dbf_eco1 views.

The development build's ``make DBF_CONFIG=dbf_eco1 signoff-config`` (05:14 to 06:38, beside CI) ran ``signoff run signoff/dbf_eco1.toml -j 8 --record``, which gave ``SIGNOFF PASS dbf_eco1: 30 passed; not applicable: antenna, levels, faults, record`` and renewed the revision's rows of runs/signoff.csv, and the own checks, which all passed.

On the release build, ``signoff run signoff/dbf_eco1.toml -j 8 --release`` (06:39 to 07:43, beside the own checks for its first 13 minutes)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dbf_eco1: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision, first landing
     - Revision, released
   * - spare cells used
     - 143 gates, 89 buffers, 13 flops
     - 63 gates, 16 buffers, 13 flops
   * - slew over 320 ps
     - 67 pins at SS (worst 705.5 ps), 6 at TT, 4 at FF
     - none (worst 290.1 ps at SS, on the base cell ``rebuffer39``)
   * - nets rerouted
     - 1,718
     - 256
   * - setup at SS, hold at FF
     - +6.6 ps, +8.5 ps
     - +6.6 ps, +8.6 ps
   * - clock slew at TT, port skew
     - 56.4 ps, 17.7 ps
     - 56.4 ps, 18.1 ps
   * - IR drop, power at TT
     - 1.02%, 184.9 mW
     - 1.02% (7.1 mV), 184.9 mW

The revision's own checks on the release build (``make DBF_CONFIG=dbf_eco1 -k checks``, 06:39 to 06:53) all passed: scan with the 13 stitched flops (16 chains), BIST 24 of 24, four-state reset on the netlist and the patched RTL, SLVT 14.87%, gating 99.37%, power 1.3% idle and 35.2% quarter rate, SRAM select, macro clocks, and the models within 0.62 ps at SS and 0.49 ps at FF.
