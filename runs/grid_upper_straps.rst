Power grid: M8 and M9 under the bumps
=====================================

The second whole sign-off run read 2.56% of static drop on VSS at (176.3, 86.9) um on the layout of commit 9ebbdd8, while VDD passed.
We ran ``make gds`` at four threads on commit d17189e (the RTL with the reset synchronizer and the register copies) and then ``signoff run signoff/dbf.toml --only ir,power`` on it (run ``s-grid-base``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 605 s
   OPEN  ir           1 of 2 items passed, 972 s
           fail drop/VSS: 2.4313 % (at most 2.4), 17 mV at sram_clock_15_0 (238.572, 131.76)
           note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 60 points of power.sources
   drop/VDD: 2.3501 % (at most 2.4), 16.5 mV at clkbuf_2_1__f__026409_ (190.242, 130.41)
   figures: power_mw=186.12

Cause
-----

The grid has no cut strap or missing via at the spot.
In the DEF of the floorplan, every M5, M6 and M7 strap of both nets runs the full height or width of the core, across the macros and the channels, and the via counts are those of a full mesh (1,824 V6 arrays a net, one V7 and one V8 array at every crossing of a net's straps).
In a window of 60 x 40 um around the spot both nets have the same straps and the same V5, V6 and V7 counts (154, 42 and 18).
The V4 vias that pdngen leaves out at macro edges (438 PDN-0195 warnings where two north-band macros meet at x 134.9 um, and 281 PDN-0110 warnings where an M5 strap only touches a pin's end, at x 245.4 and 367.0 um) lie 65 um or more from the spot.

The rails differ there because of the bumps.
The spot lies 5 um from a VDD bump and 50 um from each of the four nearest VSS bumps, so VDD is fed on the spot and VSS from 50 um away in every direction.
In the checkerboard each rail's worst point lies at a bump of the other net, and which rail reads worse depends on the load at those points.
On the layout of d17189e the channel mouth reads 16.5 mV on VSS (rebuffer32103 at (170.6, 86.9)) against 14.3 mV on VDD, and the worst points of both rails have moved to clock buffers in the middle band, each beside a bump of the other net.
The worst VSS point is the group of first buffers of the 24 macro clock chains (``sram_clock_*_0``), which stand together beside their root gates.

What limits both rails is the path from a pad into the grid.
Each 16 um pad covered the centre line of one 1.6 um M9 strap of its own net, so a bump's current entered at three points on a single strap, and M8 and M9 held 26% of their layers.
Sign-off's notes on ASAP7 give the same finding: M9 is thin, and points on more straps under a pad roughly halve the drop.

Fix
---

M8 and M9 carry no signals, so we made them as wide and dense as their rules allow, and left M2 to M7 unchanged:

* straps of 2.0 um (M8's maximum width) with each net every 6.25 um, 1.125 um apart, where straps of 1.0 um or more need 1.0 um;
* offsets from the die, so that each bump's column and row centre lies midway between a VSS and a VDD strap;
* every pad then covers three straps of its own net, and sign-off gets 9 feed points a pad, 180 a net.

The first try kept the old offset. Its VDD pads covered three straps and its VSS pads two (180 and 120 feed points), which would have fed the rails unequally.
``flow/bumps.tcl`` now stops on such a grid, and it did so on that floorplan:

.. code-block:: text

   FEED VDD 180 points
   FEED VSS 120 points
   Error: bumps.tcl, 87 a VDD pad covers 3 M9 straps and a VSS pad 2

Before the full run, the new M8, M9, V7 and V8 were put into the DEF of ``s-grid-base`` in place of the old ones, with M2 to M7 untouched, and sign-off judged that DEF with the new feed points through a scratch copy of the configuration (run ``s-grid-try2``, VDD 0.97%, VSS 1.06%).
The full flow was then run again from the floorplan with the new grid (``make gds`` at four threads, 13 minutes), followed by ``make bumps`` and ``signoff run signoff/dbf.toml --only ir,power`` (run ``s-grid``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop, sign-off
     - VSS drop, sign-off
     - VDD / VSS on the floorplan
     - Setup SS / hold FF (ps)
     - Router markers after the ECO
   * - ``signoff_second``, layout of 9ebbdd8
     - old
     - passed
     - 2.56% at (176.3, 86.9)
     - 1.47% / 1.60%
     - -8.2 / met
     - 46
   * - ``s-grid-base``, layout of d17189e
     - old
     - 2.35% at (190.2, 130.4)
     - 2.43% at (238.6, 131.8)
     - 1.40% / 1.57%
     - -31.3 / +9.9
     - 0
   * - ``s-grid-try2``, same layout, new M8 and M9
     - new
     - 0.97% at (190.2, 130.4)
     - 1.06% at (98.4, 174.4)
     -
     -
     - not routed again
   * - ``s-grid``, new flow run
     - new
     - 0.98% at (260.2, 118.5)
     - 0.96% at (49.4, 86.4)
     - 0.63% / 0.62%
     - -5.7 / +10.2
     - 0

Sign-off took 186.1 mW in ``s-grid-base`` and 191.6 mW in ``s-grid``, 115.1 mW of it in the macros both times (the clock tree of the new run draws 23.0 mW against 20.3 mW).
At 1.25 times that power the worst rail of ``s-grid`` reads 1.23% against the 3% limit.
In the area of the router markers (x 160 to 200 um, y 80 to 100 um) the worst drop fell from 2.04% to 0.71% on VDD and from 2.36% to 0.92% on VSS.
The floorplan figures of the old grid come from the same synthesis with the old grid script, and those of the new grid from ``make ir-floorplan``, both at 180 mW.
The setup and hold figures of the two new runs are the flow's own extracted timing (``eco_timing.txt``), and those of the first row are sign-off's.

With three straps under every pad, the worst points no longer lie beside bumps of the other net: the VSS one of ``s-grid`` is 19 um from a VSS bump, at a buffer of a macro clock chain.
What is left is the drop from M7 down to the rails under the clock buffers.

The ir check of ``s-grid`` also failed its pending row, because nothing fails under ``dbf:ir`` any more:

.. code-block:: text

   drop/VDD pass 0.98443 % (at most 2.4), 6.89 mV at clkbuf_0__027382_ (260.226, 118.53)
   drop/VSS pass 0.95914 % (at most 2.4), 6.71 mV at sram_clock_5_1 (49.41, 86.4)
   fail pending/*: nothing fails under the pending row dbf:ir: remove the row

The run with the new grid parted from the old one at the 281st iteration of global placement (placement tns -1,941 against -1,943 ps), and every later stage differs.
The worst setup path moved from the working store's read data into ``u_store.u_read.far_q[48]`` (-31.3 ps) to the left-column BIST compare ``mismatch_q[8]`` (-5.7 ps).
Neither run was repeated, so we cannot tell the grid from run-to-run variation there, and the grid is not credited with the setup change.

Sign-off's drc and routing checks on the layout of ``s-grid`` (run ``s-grid-drc``) found nothing on the new grid:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1244 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
   routing: rules pass 0 violations; shorts pass 0 shorts; opens pass 0 of 127370 signal nets open
           fail pending/*: nothing fails under the pending row dbf:routing: remove the row

Not checked
-----------

* The deck ran on a fifth of the die's windows. The grid repeats every 6.25 um, so each window holds many of its straps and via arrays, but the other windows were not run.
* LVS, timing and the rest of sign-off on the new layout.
* Current density, for which ASAP7 gives no limits.
* The drop at 1.25 times the power was scaled, not run.
* Whether the three feed points a strap stand for the pad's real via array, which the top level draws.
