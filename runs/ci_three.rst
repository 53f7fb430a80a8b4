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
   * - 2b4dd02 (the same steps)
     - nothing
     - 18 passed, 0 failed
     - 19 min 22 s

Steps in seconds, alone on 2b4dd02 (beside the sign-off run on c98300c in parentheses):

.. list-table::
   :header-rows: 1

   * - Step
     - ``dbf``
     - ``dbf_eco1``
     - ``dbf_r2``
   * - function
     - 618 (1,012)
     - 477 (806)
     - 625 (1,009)
   * - synthesis
     - in the flow
     - 54 (54)
     - in the flow
   * - flow
     - 934 (1,153)
     - 132 (181)
     - 317 (304)
   * - flow gate
     - 3 (4)
     - 2 (4)
     - 8 (10)
   * - floorplan check
     - 2 (3)
     - 5 (5)
     - 2 (3)
   * - early sign-off
     - 181 (251)
     - none
     - 209 (291)
   * - equivalence
     - 50 (71)
     - 87 (123)
     - 62 (98)

The longest path is the product's flow, then the revision's metal change, gate, floorplan check and equivalence: 934 + 132 + 2 + 5 + 87 = 1,160 s of the 1,161 s alone, and 1,466 s of 1,469 s beside the sign-off run.
In both runs the layouts that CI built equal the release build's stage by stage: the product's ECO DEF is 1ff1b75dec33e4eb894dcac80b745671, the derivative's clock-tree DEF 7999aa0b52a5ca70891ebab58e931f44, as in the release 1.4 build, and the revision's ECO DEF 07471e1cdd852cfe0c026fdcc60a72a3, as in the development build of the same commit.
