CI on the release commit
========================

The CI run on commit fe278a2 (release 1.0, documents only after 50e16c0) failed after 585 s:

.. code-block:: text

   make[2]: *** [flow/flow.mk:65: build/dbf/eco.odb] Error 1
   === flow FAILED in 574 s
   failed steps: flow flow-gate equivalence early
   ci: 2 passed, 4 failed

The flow's ECO stage exited with status 1, and the steps that read its database failed after it; the function step passed (267 s).
The ECO stage's log was not printed, so the run shows no message from the stage itself.

What was run to find the cause
------------------------------

* The flow of fe278a2 in three clean clones at three, four and five threads, the four-thread one limited to six processors: every stage's DEF, through the ECO, is byte for byte that of the closing run, and each flow gate passes (setup +0.3 ps, hold +9.0 ps, 0 router markers). The flow repeats exactly whatever the thread or processor count.
* ``.ci/run`` on a clean clone of fe278a2 at ``/check/work/main``, with an empty ``HOME`` and ``build/`` a folder of the clone: ``ci: 6 passed, 0 failed`` in 13 min 11 s.
* On that clone, the CI's build folder took 2.9 GB at the end, and the ECO stage writes its database, DEF, netlist and SPEF at its end, which fits the time of the failure: on the clean-clone run the flow step took 637 s, of which the ECO stage and its timing took the last 95 s or so, and the failing run stopped at 574 s.
* After the failing run, the root file system of the build machine had 2.2 GB free, with 117 GB taken by earlier build folders in its cache; whether the CI run used that file system was not read.

Cause and fix
-------------

The ECO stage most likely failed to write its outputs on a full disk; no stage log of the failing run survives to prove it.
Two changes follow:

* Each flow stage now prints the last 40 lines of its log when it fails (``run_stage`` in flow/flow.mk), so a CI run shows the stage's own message.
* Earlier build folders in the cache are removed before CI runs, so that the run has the disk it needs (86 GB free after the removal).

The CI of the landing at 2932d47 (documents and run records after release 1.0) passed in 873 s; its step lines were not kept.

Release 1.1
-----------

``.ci/run`` on a clean clone of 813a3ed (the release commit of 1.1) at ``/check/work/main``, with an empty ``HOME``, only ``PATH`` and ``FLOW_HOME`` passed in, and ``build/`` a folder of the clone, while ``make signoff`` of the same commit ran beside it: ``ci: 6 passed, 0 failed`` in 13 min 53 s.

.. code-block:: text

   === flow passed in 669 s
   === flow-gate passed in 2 s
   === floorplan-check passed in 1 s
   === equivalence passed in 46 s
   === early passed in 160 s
   === function passed in 296 s
   ci: 6 passed, 0 failed

The function step runs beside the flow, so the steps add up to more than the whole run.
The CI flow's ECO DEF has the md5 of the release 1.0 layout (490f3322d5e62217988a6574a1e0713e).
