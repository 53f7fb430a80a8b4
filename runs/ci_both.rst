CI with both configurations
===========================

``.ci/run`` now builds and checks the product (``dbf``) and the derivative (``dbf_r2``) side by side (doc/own_checks.rst, section Continuous integration).
We ran it twice on a clean clone with an empty build folder and an empty ``HOME``:

.. code-block:: text

   git clone /work/main CLONE; ln -s EMPTY_FOLDER CLONE/build
   env -i PATH="$PATH" HOME= FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" bash .ci/run

.. list-table::
   :header-rows: 1

   * - Step (s)
     - commit 55def61
     - commit 1acbd29
   * - ``dbf`` function, flow, flow gate, floorplan check, early, equivalence
     - 1,149, 844, 3, 3, 234, 78
     - 760, 886, 2, 1, 202, 61
   * - ``dbf_r2`` function, flow, flow gate, floorplan check, early, equivalence
     - 1,141, 1,038, 3, 2, 187, 70
     - 775, 1,045, 3, 2, 182, 53
   * - whole run
     - 20 min 31 s, ``ci: 12 passed, 0 failed``
     - 20 min 34 s, ``ci: 12 passed, 0 failed``

A sign-off run of the derivative shared the machine with the first run, and its clocks check with the second, so the function steps ran longer then.
In both clones the product's synthesized netlist was release 1.1's (md5 f16a58b88cb2668755d50c1a603a5cc9) and its ECO DEF release 1.1's (md5 490f3322d5e62217988a6574a1e0713e), and the derivative's ECO DEF was the same in both (md5 50365d60624df704906703d79e63ce87).
The commits after 1acbd29 change only the README and run records.

Release 1.2
-----------

The same command on a clean clone of 28af5db (the release 1.2 layout scripts, with the chain-end rule, the new testbench figure and the power-by-unit target), while the derivative's release sign-off run shared the machine:

.. code-block:: text

   dbf-function 1275 s, dbf-flow 909 s, dbf-flow-gate 3 s, dbf-floorplan-check 3 s, dbf-early 225 s, dbf-equivalence 76 s
   dbf_r2-function 1280 s, dbf_r2-flow 1084 s, dbf_r2-flow-gate 3 s, dbf_r2-floorplan-check 2 s, dbf_r2-early 204 s, dbf_r2-equivalence 63 s
   whole run 1293 s
   ci: 12 passed, 0 failed

The whole run took 21 min 33 s.
In that clone the product's ECO DEF was release 1.1's (md5 490f3322d5e62217988a6574a1e0713e) and the derivative's that of release 1.2 (md5 63051a4ad72b95fb4c5ffee6164f18b9).
The commits after 28af5db change only documents, run records and the README.
