CI with three configurations
============================

CI builds the product's base ``dbf``, its metal revision ``dbf_eco1`` and the derivative ``dbf_r2`` side by side (doc/own_checks.rst, section CI).
At release 1.4's first landing it took 46 min 18 s beside a sign-off run, and the derivative's flow, through routing and its ECO, was the longest path at 43 min.
At the pinned thread count of four the derivative's routing and ECO took 1,101 s and 871 s in the clean release build, beside the product's flow (build logs of release 1.4), and its stages that change the database took about 37 minutes in all, so no ordering of the steps brings a run that includes them under 30 minutes.
The derivative's flow step now stops after the clock tree, and its gate holds that stage; its routing and ECO run the product's stage scripts with the derivative's settings, and ``make signoff`` rebuilds them.

The revision's bench and synthesis had started together and both made the patched copy of the frozen sources; on one run the bench's copy removed the folder while the synthesis patched it, and both steps failed in a second.
Synthesis now runs first, and the bench starts when it ends.

Runs
----

Each run is ``HOME= .ci/run`` on a clean clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Commit
     - Beside
     - Result
     - Time
   * - 2a253d5 (derivative through its ECO)
     - a sign-off run
     - 18 passed, 0 failed
     - 46 min 18 s
   * - c98300c (derivative through the clock tree)
     - the revision's sign-off run with ``-j 8``
     - 18 passed, 0 failed
     - 24 min 30 s

Steps of the run on c98300c, in seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - ``dbf``
     - ``dbf_eco1``
     - ``dbf_r2``
   * - function
     - 1,012
     - 806
     - 1,009
   * - synthesis
     - (in flow)
     - 54
     - (in flow)
   * - flow
     - 1,153
     - 181
     - 304
   * - flow gate
     - 4
     - 4
     - 10
   * - floorplan check
     - 3
     - 5
     - 3
   * - early sign-off
     - 251
     - none
     - 291
   * - equivalence
     - 71
     - 123
     - 98

The longest path is the product's flow, then the revision's metal change, gate, floorplan check and equivalence: 1,153 + 181 + 4 + 5 + 123 = 1,466 s of the 1,469 s.
The layouts that CI built equal the release build's stage by stage: the product's ECO DEF is 1ff1b75dec33e4eb894dcac80b745671, the derivative's clock-tree DEF 7999aa0b52a5ca70891ebab58e931f44, as in the release 1.4 build, and the revision's ECO DEF 07471e1cdd852cfe0c026fdcc60a72a3, as in the development build of the same commit.
