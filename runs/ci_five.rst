CI with five configurations
===========================

CI builds and checks the base ``dbf``, its revisions ``dbf_eco1`` and ``dbf_eco2``, the derivative ``dbf_r2`` and its revision ``dbf_eco2_r2`` side by side (doc/own_checks.rst, section CI).
The two delivered revisions now run coverage and mutants on their patched RTL, where eco1 had run the bench alone, and eco2's metal change waits for eco1's.
eco2_r2 rests on the derivative's routed layout, which CI does not build, so CI runs its synthesis and function steps only.

Run
---

``HOME= .ci/run`` on a clean clone of 5381701 with an empty build folder, while the last 12 minutes of it shared the machine with the start of eco2_r2's sign-off run: ``ci: 26 passed, 0 failed``, whole run 1,391 s (23 min 12 s).
A run of the same script with ``CI_CONFIGS=dbf_eco2_r2`` alone on bf48d9f passed its 2 steps in 6 min 50 s.

.. list-table::
   :header-rows: 1

   * - Step
     - ``dbf``
     - ``dbf_eco1``
     - ``dbf_eco2``
     - ``dbf_r2``
     - ``dbf_eco2_r2``
   * - function
     - 808
     - 632 (bench)
     - 1,180
     - 821
     - 820
   * - synthesis
     - in the flow
     - 53
     - 52
     - in the flow
     - 45
   * - flow
     - 986
     - 173
     - 109
     - 276
     - none
   * - flow gate
     - 3
     - 3
     - 2
     - 7
     - none
   * - floorplan check
     - 2
     - 5
     - 5
     - 3
     - none
   * - early sign-off
     - 225
     - none
     - none
     - 195
     - none
   * - equivalence
     - 77
     - 105
     - 102
     - 59
     - none

The longest path is the product's flow, then eco1's and eco2's metal changes and eco2's gate, floorplan check and equivalence, about 1,380 s.
The function steps read on the patched RTL: eco2 98.8% of lines and 97.6% of branches, 27 of 30 mutants and 16 of 20 control mutants; eco2_r2 98.8% and 97.5%, 28 of 30 and 16 of 20.

The layouts that CI built equal the development build's stage by stage: the base's ECO DEF 1ff1b75dec33e4eb894dcac80b745671, eco1's 07471e1cdd852cfe0c026fdcc60a72a3, eco2's b4af482ce7d24988665928f78531e93e and the derivative's clock-tree DEF 7999aa0b52a5ca70891ebab58e931f44, the first, second and fourth also release 1.4's.
