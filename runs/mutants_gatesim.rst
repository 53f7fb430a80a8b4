Function: netlist simulation of the synthesized netlist
=======================================================

Sign-off's gatesim check failed in an earlier whole run through two testbench races, a register request driven at the clock edge and input words offered before the reset had acted.
Both were fixed in the testbench before this run.
We synthesized commit d17189e with 2 threads and ran the check alone, also pinned to 2 cores:

.. code-block:: text

   make synth FLOW_THREADS=2
   signoff run signoff/dbf.toml -j 2 --only gatesim --out build/s-gatesim

Synthesis took 52 s and gave 89,812 cells, 21,288 of them registers.
Every run passed on the synthesized netlist from all four starts, and the final netlist was missing, so the check stays open:

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 428 s
   error final/build files.def: there is no file build/dbf/final/dbf.def
   pass synth/test=workload passes from seed1, seed2, seed3, ones
   pass synth/test=resets passes from seed1, seed2, seed3, ones
   pass synth/test=pictures passes from seed1, seed2, seed3, ones

.. list-table::
   :header-rows: 1

   * - Run
     - Processor time per start on the netlist (s)
     - On the RTL (s)
   * - ``partial``
     - 29.0 to 31.3
     - 6.3
   * - ``resets``
     - 16.8 to 18.2
     - 4.2
   * - ``workload``
     - 7.5 to 7.9
     - 1.5
   * - the other nine
     - 0.2 to 6.5 each
     - 0.1 to 1.7 each

We repeated the check with the high-QP HEVC picture added to the testbench, together with the last mutant check (run ``mutants_survivors``), and it gave the same verdict:

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 691 s

All 48 runs passed there too, with the ``hevc`` run at 6.8 to 7.4 s from each start instead of 4.8 to 5.5 s.

The same twelve runs also passed on the RTL from a random start state, with the bench check's build and ``+verilator+rand+reset+2``, because the block's assertions are now held off until both resets have acted.

The final netlist was not simulated, because this run had no routed database.
The pending row for gatesim should keep the final netlist as its open part until a whole run on the closed layout judges it.
