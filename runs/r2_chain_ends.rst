Scan chain ends on the routed clock
===================================

The derivative's first sign-off run failed the port skew on one register, ``u_store.u_move.write_data[169]``, 45.7 ps after the mean of the 934 ``clk_core`` port registers against 35.45 ps (runs/r2_signoff_first.rst).
It is a port register only because ``scan_in[11]`` feeds it: it was the first flop of chain 11.

Cause
-----

Stitching orders each chain by location after the first placement, before the tree exists, so it cannot see clock arrivals.
The flop sits below the inferred gate ``clockgate$_635`` (ICGx4DC at RVT), which drives two leaf buffers.
On the tree's placement estimate the flop arrived 7.5 ps after the mean, and on the routed wires 45.7 ps after it:

.. list-table::
   :header-rows: 1

   * - ``clockgate$_635`` at SS, capture path
     - After the tree (placement estimate)
     - Routed (ECO SPEF)
   * - load on GCLK (fF)
     - 16.05
     - 27.18
   * - slew at GCLK (ps)
     - 66.5
     - 114.0
   * - gate delay (ps)
     - 49.4
     - 63.7
   * - wire to the leaf buffer (ps)
     - 3.5
     - 17.1
   * - clock at the flop (ps)
     - 318.0
     - 385.4

The gate's output net came out 70% heavier than estimated, and the slow edge also slowed the leaf buffer.
From the sign-off run's clock-pin arrivals, 17 ``clk_core`` registers of the derivative lie more than 35.45 ps after the mean, 16 of them below this gate, and 10 of the product's do.
Any of them becomes a port register when a chain starts or ends on it.

Fix
---

The ECO now checks every chain's ends on extracted wires, after the first routing of its repairs (``flow/scan_chains.tcl``, called from ``flow/eco.tcl``).
An end whose clock arrives more than 25 ps from its domain's mean changes place with the nearest flop along the chain that lies inside 25 ps, which leaves 10.45 ps of the limit for the repair and routing that follow.
Only SI pins and the scan output's own path move between nets, so no flop moves, and the shift-mode hold repair that follows covers the new links.
The ECO writes the chain description that test hand-off and the scan check read to ``reports/scan_chains_eco.txt``.

The logic was first run on copies of the routed databases with the band at 6 ps, which moved 14 ends of the derivative (7 heads and 7 tails, one tail through the inverted-net case), and the chains traced from the netlist matched the new description, all 16 of them.

Runs
----

.. code-block:: text

   make DBF_CONFIG=dbf eco          (build/dbf, from the place stage, 4 threads)
   SCAN moved 0 chain ends
   md5 build/dbf/synth/dbf.v  f16a58b88cb2668755d50c1a603a5cc9
   md5 build/dbf/eco.def      490f3322d5e62217988a6574a1e0713e

   make DBF_CONFIG=dbf_r2 eco       (build/dbf_r2, from the floorplan, 4 threads)
   SCAN chain 11 head u_store.u_move.write_data\[52\]$_DFFE_PP_ (-8.0 ps) for
        u_store.u_move.write_data\[169\]$_DFFE_PP_ (+48.5 ps), position 1
   SCAN moved 1 chain ends

   make DBF_CONFIG=dbf_r2 all views
   signoff run signoff/dbf_r2.toml -j 6 --out build/s-r2-ends      (58 min, with other runs beside it)
   FAIL  clocks       24 of 25 items passed, 3227 s
           fail pending/port_skew/*/SS/clk_core: nothing fails under the pending row
                dbf_r2:clocks:port_skew/*/SS/clk_core: remove the row
   SIGNOFF FAIL dbf_r2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
        rebuilt, levels, faults

The product's layout is byte for byte that of release 1.1, since none of its ends lay outside the band.
The derivative's only failure is the pending row that nothing fails under any more, which was then removed, so the pending list is empty again.
Its figures otherwise move little:

.. list-table::
   :header-rows: 1

   * - Figure (dbf_r2)
     - First sign-off (run ``r2_signoff_first``)
     - This run
   * - port skew, worst of 934 port registers (ps)
     - 45.7
     - 28.6
   * - setup slack at SS (ps)
     - +14.5
     - +16.0
   * - hold slack at FF (ps)
     - +8.8
     - +8.8
   * - clock slew at TT (ps)
     - 
     - 58.0
   * - IR drop
     - 
     - 0.95%
   * - verdict
     - 27 passed, failed clocks (port skew)
     - 28 passed, failed clocks (stale pending row)

Chain ends at sign-off
----------------------

``scripts/chain_end_skew.py`` reads the clock-pin arrivals that a sign-off run writes for ``func`` at SS and a chain description, and gives each chain's first and last flop against the mean of its clock's registers.
For the derivative it read this run and ``reports/scan_chains_eco.txt``; for the product, the release 1.1 sign-off run and its place-stage description, which the ECO leaves as it is.

.. list-table::
   :header-rows: 1

   * - Chain
     - dbf_r2 first, last (ps)
     - dbf first, last (ps)
   * - 0
     - +2.1, -2.2
     - -11.7, -16.1
   * - 1
     - -0.3, +1.0
     - -8.2, -9.0
   * - 2
     - +2.6, +5.1
     - +11.0, -5.2
   * - 3
     - -4.6, +0.3
     - -4.2, +2.4
   * - 4
     - -7.7, -0.9
     - +9.1, +4.1
   * - 5
     - -0.2, -2.1
     - +4.9, -4.8
   * - 6
     - -9.8, +8.6
     - +3.5, +0.4
   * - 7
     - -1.4, +2.0
     - +11.4, +4.0
   * - 8
     - +20.6, +20.1
     - +6.7, +10.8
   * - 9
     - -7.9, -9.9
     - +15.8, +13.4
   * - 10
     - +4.4, +5.6
     - +8.0, +2.9
   * - 11
     - -8.5, -7.7
     - +11.7, +13.6
   * - 12
     - +6.3, -7.7
     - +15.8, +12.9
   * - 13
     - +5.1, -3.5
     - +11.9, +11.4
   * - 14 (``clk_reg``)
     - +0.5, +0.3
     - +1.3, +0.4
   * - 15 (``clk_reg``)
     - +0.3, -0.1
     - +0.2, +0.1
   * - worst
     - 20.6 (chain 8)
     - 16.1 (chain 0)

Chain 8's ends arrived 21.6 ps and 20.9 ps after the mean at the ECO's check, inside the band, and 20.6 and 20.1 ps at sign-off.

A moved last flop
-----------------

No last flop moved in either release layout, so that half of the rule was first exercised on a trial layout of the derivative with a changed clock-gate enable in its RTL (the quarter-rate power trial, runs/r2_quarter_power.rst).
There the ECO moved the heads of chains 8 and 12 and the tail of chain 5, whose old end reached ``scan_out[5]`` through a net that it shared, inverted, with its function.
The first form of the rule hung the scan output's path on the SI link behind the new end, with its hold cells and a weak inverter, and the flow's timer read -201.36 ps on ``u_store.u_read.far_q[89]`` to ``scan_out[5]`` in ``func`` against the output budget.
The rule now hangs that path on the new last flop's own QN net, through an SLVT inverter of its own where the old path saw an inverted net, and removes the SI link's cells that drive nothing any more.
Run again on a copy of the same routed database (``flow/eco.tcl`` alone, 4 threads), the ECO moved the same three ends, no scan output path was among the failing paths, and ``make check-scan`` on its netlist traced all 16 chains as the ECO described them and shifted them (``SCAN PASS``).
That layout still missed setup by 33.32 ps in the flow's timer, on the working store's write data from ``u_store.write_second_q``, which is a matter of that trial's placement and not of the chains.

Not done
--------

* The late gate branches themselves are left as they are. No register below them is a port register now, and the tree's balance below inferred gates is a matter of hold and setup, which pass.
* The own checks were not run on this build; the release run runs them on the final one.
