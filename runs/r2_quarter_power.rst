Derivative at a quarter rate: power by unit and the filter's wake
=================================================================

The derivative read 39.3% of its own full load at a quarter rate, 0.7 points inside the 40% limit, on its first routed layout (the ECO DEF of runs ``ci_both`` and ``r2_signoff_first``, md5 50365d60624df704906703d79e63ce87).
We ran the power check on that layout again into a folder of our own and split its three runs cell by cell with ``make power-by-unit`` (Own checks, section Power figures):

.. code-block:: text

   make DBF_CONFIG=dbf_r2 DBF_BUILD=<ci_both build>/dbf_r2 CHECKS_BUILD=<own folder> check-power power-by-unit

.. code-block:: text

   run         cells mW     seq mW    comb mW   clock mW   macro mW   of full   limit
   workload      51.425     17.815     17.337     16.273     95.948    100.0%
   quarter       20.219      6.574      4.930      8.715     61.240     39.3%   40.0%
   idle           1.222      0.196      0.332      0.695      3.094      2.4%   15.0%

Cause
-----

The quarter run's window holds two CTU intervals, 59,761 cycles, and a segment is in the store's S2 in 13,260 of them, so a block whose power followed its work would read about 25%.
The registers and logic of the filter halves, the lanes and the decision unit do follow it, at 26 to 27% of their full-load power.
The hold, first-half and result registers of ``dbf_filter_halves`` load only with a valid segment, and synthesis gates them on exactly those loads, so they were not clocked between CTUs.

What does not follow the work is the clock trunk (6.53 mW at a quarter rate, 66% of its full-load figure) and the 2,966 registers that sit behind a root gate alone (3.02 mW, 61%).
The store's control stays in its run state from a picture's start to its last output word, and the store's busy opened the gates of the store, the boundary-strength unit, the decision unit and the filter for 37,870 cycles of the window.
Those counts come from a probe module on the RTL in the simulator, which is not committed.

.. code-block:: text

   quarter        reg fine  reg root  reg none     logic    branch     trunk     total
   u_store           1.028     2.223     0.000     2.935     0.761     3.888    10.834
   u_bs              0.263     0.777     0.000     0.416     0.190     1.155     2.801
   u_decision        0.180     0.001     0.000     0.207     0.192     0.363     0.944
   u_filter_halves   0.460     0.012     0.000     0.298     0.225     0.143     1.138
   u_filter          1.472     0.004     0.000     1.068     0.823     0.551     3.917

Fix
---

At R = 2 the filter's root gate, which clocks the lanes and the halves, now opens on the store's S2 valid and on the busy of the halves and the lanes, and the decision unit's gate on its own busy (rtl/dbf.sv).
R = 4 keeps the store's busy in both enables, and its synthesized netlist stays byte for byte release 1.1's (md5 f16a58b88cb2668755d50c1a603a5cc9).
In the quarter window the filter gate is now open for 14,760 cycles and the decision gate for 13,728, and in the workload window for 56,577 and 52,743 of 57,205.
The gates of the store and the boundary-strength unit are left as they are, because their enables and the store's control are shared with the product.

We recorded every change of every output port, with its time, in all twelve bench runs in the simulator, with the RTL before and after the change.
The two records are the same in every run.

Results
-------

The derivative was synthesized again and run through the flow into an empty build folder (``make DBF_CONFIG=dbf_r2 eco``, 46 min at four threads), and then through the power check and the split.
The first build used the flow scripts of 3b5ffe2.
We then took in commit e77a01d, which moves scan chain ends in the ECO, and ran the build again (37 min). Synthesis and placement gave the same netlist and database as before, so the clock tree and routing were kept and only the ECO ran anew.
Both layouts read the same power within 0.02 mW, and the table gives the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells, flops
     - 76,201, 19,338
     - 76,020, 19,338
   * - full load, standard cells (mW, typical)
     - 51.425
     - 49.871
   * - quarter rate (mW), share of full load
     - 20.219, 39.3%
     - 18.953, 38.0%
   * - idle (mW), share of full load
     - 1.222, 2.4%
     - 1.105, 2.2%
   * - margin of the quarter rate to 40%
     - 0.7 points (0.35 mW)
     - 2.0 points (1.00 mW)
   * - quarter rate, clock trunk of the decision unit, halves and lanes (mW)
     - 1.057
     - 0.412
   * - quarter rate, decision unit, halves and lanes with their clock cells (mW)
     - 6.00
     - 4.97
   * - quarter rate, store and boundary-strength unit with their clock cells (mW)
     - 13.64
     - 13.49
   * - bench, coverage (lines, branches), mutants (all, control)
     - pass, 98.8% and 97.5%, 28 of 30 and 16 of 20
     - pass, 98.84% and 97.51%, 28 of 30 and 16 of 20
   * - setup at SS (func), hold at FF (ps)
     - +8.47, +8.42
     - -195.46, +9.33
   * - router markers after the ECO
     - 0
     - 1
   * - slack at the enables of the decision and filter root gates, SS (ps)
     - +141.4, +126.8
     - +204.5, +113.0
   * - flops behind clock gates, SLVT cells
     - 99.49%, 22.1%
     - 99.49%, 19.27%

Full load fell by 1.55 mW as well.
The decision unit, halves and lanes account for 0.70 mW of it, 0.29 mW in their trunk, whose gates now also shut in the workload's bubbles.
The store and the boundary-strength unit, which the change does not touch, account for 0.77 mW, and idle, where every gate is shut in both versions, fell by 0.12 mW.
Those differences come from the new placement and clock tree.
At a quarter rate the excess over 25% of full load is now 6.5 mW, and most of it is the store's trunk (3.91 mW) and root-gated registers (2.20 mW) and the boundary-strength unit's (1.11 and 0.77 mW).

Function: ``signoff run signoff/dbf_r2.toml --only lock,design,bench,coverage,mutants --out build/s-func-r2 -j 2`` passed with the same six survivors as before (all: 10 and 31, control: 95, 98, 106 and 107), ``ctu_cycles`` 7,470 and CTU latency 6,966.

Failed and not run
------------------

* Neither layout closes, and neither is fit for sign-off. The first build missed setup by -31.59 ps at SS on the working store's write data (``u_store.write_second_q`` to ``g_work[1]``) and left 42 router markers after the ECO, all within 11 by 5 um around (205, 88) um. The second missed by -195.46 ps at SS on ``scan_out[5]``, from ``u_store.u_read.far_q[89]`` through ``scan_end_inverter_5``, the chain end that the ECO of e77a01d moved, and by -72.15 ps on the working store's write data, with one short on M5 at (203.09, 86.25) um. The routing stage, which ran once for both builds, had left a short on the same net there. None of these paths passes the root gates that the change touches. The power figures do not depend on slack, because the power runs simulate the netlist with the cells' timing off.
* Equivalence, gate-level simulation of the function runs, sign-off and the other own checks (scan, BIST, four-state reset, SRAM selects, clocks, timing model) were not run on the new layouts. ``make check-gating`` and ``make check-slvt`` were.
* The product's power was not measured again, because its netlist is unchanged.

Not in release 1.2
------------------

The RTL change is not in release 1.2, because no layout built from it closed in the time that the release left.
After the chain-end rule was fixed for a moved last flop (runs/r2_chain_ends.rst), the ECO alone was run once more on a copy of the second build's routed database: ``scan_out[5]`` passed, and the flow's timer still read -33.32 ps at SS on the working store's write data from ``u_store.write_second_q``.
That flop sits below an inferred gate whose branch arrives about 45 ps after the mean in these layouts, and its write paths to the working store are the derivative's tightest (+14.5 to +16.0 ps in the released layout), so a new placement can lose them.
Closing them needs a fix of its own (the gate's branch or the path) and a full sign-off run, which is the next job for the derivative.
The released derivative therefore keeps the shared wake term, and its quarter rate is that of release 1.2's own check (README, section Derivative at R = 2), with the reading above as its cause.

The change, for the next attempt, replaces the shared wake term of the two root gates in ``rtl/dbf.sv``:

.. code-block:: systemverilog

   if (ROWS == 2) begin : g_two_rows_wake
     assign decision_enable = decision_busy;
     assign filter_enable   = seg_valid || halves_busy || filter_busy;
   end else begin : g_four_rows_wake
     assign decision_enable = loop_enable;
     assign filter_enable   = loop_enable;
   end

with ``u_decision_clock_gate`` enabled by ``decision_enable || core_reset`` and ``u_filter_clock_gate`` by ``filter_enable || core_reset``, in place of ``loop_enable || core_reset`` for both.
