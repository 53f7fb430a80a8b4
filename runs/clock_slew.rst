Clock tree: clock-pin slew at the typical corner
================================================

Run ``clock_read_lead`` met setup, but 11 flop clock pins stayed over 60 ps at the typical corner (worst 79.9 ps), against 41 in the flow of 94f22da and 104 in sign-off's second run.
The pins were read from the ECO database's SPEF at the typical corner in a session of our own, over every flop and macro clock pin:

.. code-block:: text

   79.9  u_store.u_move.write_data[15]    <- BUFx24 clkbuf_0__026943_, 17 pins over 86 x 48 um, below clockgate$_529
   64.2  u_store.u_output.above_data[326] <- ICGx4_ASAP7_75t_SL clockgate$_71, 17 flops
   63.5  u_store.u_output.above_data[418] <- ICGx5_ASAP7_75t_SL clockgate$_77, 16 flops

Cause
-----

* The flow sized an inferred gate by the slew at its own output, which hides the wire to its farthest flop. On the 9ebbdd8 layout ``clockgate$_129`` read well at its output but put 116.6 ps on ``above_data[427]`` at the typical corner.
* One sink cluster below an inferred gate spanned 86 x 48 um under a single buffer.
* The north band's pin buffers had been pushed 84 to 90 um from their pins (runs/clock_read_lead.rst), which ``clock_read_lead`` already fixed.

Fix
---

* The inferred gates are sized, and at ICGx8DC moved to SLVT, until their flops' clock pins see at most 48 ps at SS on the placement estimates.
* The tree builder keeps a sink cluster within a span of 80 um (``-sink_clustering_max_diameter``).
* The repair after the clock tree and on the global routes aims at 10 ps of setup slack, for the extraction still to come.
* A macro's chain may take up to three buffers more than its length needs, because the taps lie some 40 ps apart at FF.

Three runs, each the flow from the floorplan at four threads, judged these settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Clock pins over 60 ps at the typical corner
     - Time (min)
   * - ``clock_read_lead``
     - gates at 60 ps on their flops, no span limit
     - +2.9 / 0
     - +8.1
     - 11 (worst 79.9 ps)
     - 9.8
   * - ``clock_slew`` (a)
     - gates at 48 ps, clusters within 50 um
     - -6.6 / -16.2
     - +8.0
     - none
     - 15.1
   * - ``clock_slew`` (b)
     - gates at 48 ps, clusters within 80 um
     - -7.8 / -37.5
     - +9.8
     - none (worst 49.8 ps)
     - 8.5
   * - ``clock_slew`` (c)
     - as (b), repair aiming at +10 ps of setup
     - -2.4 / -2.6
     - +9.1
     - none (worst 47.6 ps)
     - 10.1

All figures are from ``make timing`` on the extracted ECO database, in ``func`` and ``bist`` alike, and every run ended with no router markers after the ECO.
The misses of (a) to (c) are logic paths between the store's read registers, the decision and the filter, not macro paths:

.. code-block:: text

   (a) -6.63  u_store.u_read.far_q[33] -> u_decision.g_lane[0].u_lane.bend_q[8], launch clock 425.7 ps, capture 347.1 ps
   (b) -7.80  u_filter.g_lane[1].u_lane.s4_length_p[0] -> s5_long_p[20]
   (c) -2.43  u_decision.dec_tc[2] -> u_filter.g_lane[0].u_lane.s5_weak_p1[8]
       -0.18  u_filter.g_lane[1].u_lane.s4_diff_q[6] -> s5_long_q[7]

A tree with smaller clusters is deeper under the store's gate, and the skew it spends moves these paths by up to 10 ps from run to run.
The setup margin of run (c) took the miss from -7.8 to -2.4 ps on two endpoints.

In run (c) the clock check (``scripts/checks/clocks.tcl`` in ``func`` at FF) found 17 of 24 macros inside the lead window, from 11.5 to 66.2 ps, and a skew of 65.9 ps below the store's gate (95.8 ps in ``clock_read_lead``).
The write paths into the working store are the tightest macro paths (4.3 ps into ``g_work[0]``), and its reads have 25.6 ps.

Sign-off's ``slack`` check on the layout of run (c) (``signoff run --only slack``, 14 minutes on the loaded machine) read the same path at -3.1 ps and hold at +9.3 ps:

.. code-block:: text

   figures: period_ns=0.709 setup_slack_ns=-0.003145 hold_slack_ns=0.009267
   -0.0031  u_decision.dec_tc[2] -> u_filter.g_lane[0].u_lane.s5_weak_p1[8]

Decision
--------

The settings of runs (a) to (c) are not kept, because setup comes first.
The work tree holds the settings of ``clock_read_lead``, whose placement and clock tree logs the flow reproduced line for line after the change back.
A larger setup margin in the repair, or the gate limit alone without the span limit, is the next thing to try.
Sign-off's ``clocks`` check was not completed on any of these layouts.
