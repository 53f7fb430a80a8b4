Parameter FIFO of the boundary-strength unit
============================================

At commit d17189e the boundary-strength unit answered the store's segment requests into an 8-entry FIFO of its own, with a credit counter that let a read issue only with an entry reserved.
The store pushed those answers into its own 16-entry parameter FIFO.
Its count of outstanding requests rises when a request enters the request register and falls at each pop, so it already covers every answer in the unit, and ``prm_ready`` could never fall while the unit had an answer.
The unit's FIFO therefore passed each answer on one cycle after it arrived.

We measured this with counters added to a copy of the RTL (not committed) in all 12 testbench runs of the sign-off set, seed 1:

.. code-block:: text

   PROBE bs max_count 1 min_credit 3 blocked 0                          (every run but idle)
   PROBE store max_outstanding 16 request_held_by_credit 3840           (workload)
   PROBE loop param_starve 406 output_full 22 max_param_count 16        (workload)

The answers now go from the stage F registers straight into the store's FIFO with no ready, and the store's count is the only credit.
The loop counts an answer for its freeze from the cycle after the push, as it did when the answer came through the unit's FIFO, so every cycle of every run is unchanged.
The unit's ``busy`` now comes from the valid flags of stages R to F.
A check in the store's FIFO fails on a push into a full FIFO.
It was seen to fail once, in the workload run with the FIFO built at half the depth that the count allows (``store: parameter FIFO pushed while full``).

A first version counted an answer in the cycle of its push.
It gave ``ctu_cycles`` 3,760, one cycle less, but moved the completion cycles of most runs, and it put ``prm_valid`` from the unit on the path to ``loop_advance``, so we did not keep it.

.. list-table::
   :header-rows: 1

   * - Figure
     - d17189e
     - Change
   * - flops of ``u_bs``, unit synthesized alone (8 x 104 FIFO bits, 10 pointer and count bits, 4 credit bits)
     - 3,069
     - 2,223
   * - cells of ``u_bs``, unit synthesized alone
     - 16,375
     - 14,078
   * - whole block synthesis: cells, registers
     - 89,812, 21,288
     - 88,101, 20,602
   * - whole block synthesis: area (um2), estimated slack (ps)
     - 66,509, +1
     - 66,200, +2
   * - ``bench_ctu_cycles`` (workload)
     - 3,761
     - 3,761
   * - stalls run: pictures complete at cycle, output stalled cycles
     - 24,883 and 30,258, 15,739
     - 24,883 and 30,258, 15,739
   * - coverage: lines, branches
     - 98.807% (2,401 of 2,430), 97.612% (1,022 of 1,047)
     - 98.805% (2,397 of 2,426), 97.61% (1,021 of 1,046)
   * - mutants caught: all modules, control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

In the whole block the unit's FIFO held 682 registers, because synthesis keeps 84 of the 104 bits of each entry there, as it does in the store's FIFO (1,344 registers for 16 entries).
The mutant draw and every verdict are the same in both runs, and no survivor lies in the changed logic.
Every picture of the 12 runs completed in the same cycle in both versions.

The store's depth of 16 is needed.
With 8 entries the workload gave ``ctu_cycles`` 5,653, over the limit of 3,840, and with 32 entries 3,744, 17 cycles less for 1,664 more flops.
The stalls run with 32 entries was unchanged.

The bench and function figures are from ``signoff run --only lock,design,bench,coverage,mutants``, at d17189e from a clean export and on the change from the work tree.
The unit alone was synthesized at the slow corner with only its 709 ps clock constrained, and the whole block with the project's synthesis script at 2 threads.
Equivalence, gate-level simulation and the layout flow were not run.
