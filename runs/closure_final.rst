Closure: clock gates split and a second hold round in the ECO
=============================================================

The third whole sign-off run (runs/signoff_third.rst) met every target but one: eleven register clock pins over 60 ps at the typical corner, worst 61.6 ps on ``u_store.u_move.write_data[87]``.
A session of our own on that database read the pins below three inferred gates, each driving 16 flops spread over up to 86 x 48 um:

.. code-block:: text

   64.8  u_store.u_output.above_address[9]   <- clockgate$_67   ICGx5p33DC_ASAP7_75t_SL, 17 pins
   64.4  u_store.u_move.write_data[87]       <- clockgate$_534  ICGx8DC_ASAP7_75t_SL, 17 pins
   61.0  u_store.u_move.write_data[32]       <- clockgate$_531  ICGx4_ASAP7_75t_SL, 17 pins

The same pins read 77 to 86 ps at SS.
``clockgate$_534`` is already the largest gate, so the wire to its far flops sets the slew, and sizing cannot close it.

Fix
---

The ECO splits every inferred gate whose worst flop clock pin reads over 72 ps at SS on the extracted wires (about 56 ps at the typical corner).
A copy of the gate on the same clock, enable and test enable net drives the half of the flops beyond their median, from their centre.
On this layout it split 11 gates, and the worst flop clock pin fell to 55.9 ps at the typical corner in our own session.

The first run with the split (commit a34175d) was judged by a whole sign-off run that was stopped after its slack check, which read hold -0.1 ps at FF on one scan path:

.. code-block:: text

   fail hold/func/FF: -9.8e-05 ns (at least 0), u_decision.g_lane[3].u_lane.far_step_p[5]$_DFFE_PP_/QN
        to u_decision.g_lane[3].u_lane.bend_p[7]$_DFFE_PP_/SI; 1 of 47512 endpoints miss

The capture clock there comes through a tree net that took one of the copies as a new load, and the hold repair had timed that net and the copies' own nets on estimates.
The ECO now extracts the routed result, repairs hold in every mode once more and routes the changes again (208 cells in the second round).
Its equivalence jobs take a gate's copy as paired with the gate (``cloned_gates``), and both prove the netlist equal to the synthesized netlist and to the RTL.

.. list-table:: Flow extraction after the ECO, per mode and corner (ps)
   :header-rows: 1

   * - Figure
     - Integration (0bf6391)
     - Split (a34175d)
     - Split and second hold round (2b66e6e)
   * - setup SS, func
     - +0.18
     - +0.26
     - +0.26
   * - setup SS, bist
     - +6.26
     - +6.27
     - +6.27
   * - hold FF, every mode
     - +8.97
     - +0.36
     - +9.02
   * - router markers
     - 0
     - 0
     - 0
   * - worst flop clock pin at TT, own session (ps)
     - 64.8
     - 55.9
     - not read

The sign-off figures of the closing layout are in runs/signoff_closing.rst.
