Derivative: the per-segment wake closed, with copies of far inferred gates
=========================================================================

Release 1.2 left the derivative's quarter-rate fix out (runs/r2_quarter_power.rst).
The fix opens the decision and filter root gates at R = 2 only while a segment is in flight, and it read 38.0% of full load against 39.3%, but each layout built from it missed setup on the working store's write data.
This record finds why, gives the flow change that closes it, and names the layouts that decided it.

Cause
-----

We read the trial layout of run ``r2_quarter_power`` (its second placement, with the ECO run again after the chain-end fix), the released derivative and the released product, each on its ECO database and SPEF at SS in ``func``, in a session of our own.
The trial's paths within 20 ps of failing, by start and end:

.. code-block:: text

   worst ps  ends  from                                   to
    -33.32    115  u_store.write_second_q                 u_store.g_work[0] (write data)
    -28.80     43  u_store.u_input.order_state            u_store.g_work[4] (write data)
    -27.20     91  u_store.write_second_q                 u_store.g_work[1] (write data)
    -23.58     10  u_store.u_input.read_pointer           u_store.g_work[5] (address)
    -17.56     47  u_store.u_input.order_state            u_store.g_work[5] (write data)
    -17.28      7  u_store.u_input.read_pointer           u_store.g_work[4] (address)
     -6.50      4  u_store.write_second_q                 u_store.g_work[2] (write data)

``write_second_q`` is one flop that selects the working store's 256-bit loop write word.
It shares the inferred gate ``clockgate$_145`` with the loop's read and write addresses, and its data pulls it to the write-data multiplexers, 190 to 207 um from that gate, in every placement at R = 2 that we read.
The tree then builds the gate's branch for the address registers, about 140 to 165 um west, and gives ``write_second_q`` a leaf buffer of its own at the end of a 150 um wire:

.. code-block:: text

   layout                               clock at write_second_q (SS)   slack of its paths
   release 1.2 derivative               436.6 ps                       +21.6 ps
   trial of r2_quarter_power            429.0 ps                       -33.3 ps
   mean of the clk_core registers       about 380 ps

The flop thus launches 45 to 55 ps late, and its paths, which end at the macros' inputs, are the tightest of the block at both R: the product's worst path in the flow's timer is the same flop into ``g_work[1]`` at +0.26 ps.
In the released derivative the rest of its path happened to be fast enough, and in the trial it was not.

Fix
---

Before the tree is built (flow/cts.tcl, section FAR GATED REGISTERS; flow/clock_tree.tcl, procedure ``copy_far_gates``), every register more than 120 um from its inferred gate that launches a path with less than 80 ps of setup slack on the placement estimates moves to a copy of that gate, placed at the centre of such registers, on the gate's clock, enable and test enable nets.
The tree then balances the copy's clock pin with the other sinks of the root gate above.
The choice is made while the macros are still on their clock nets, because the paths that make such a register critical end at a macro: the first build chose after the macros had left their nets, did not see those paths and left ``write_second_q`` out, so it was stopped in the route stage and run again.
On the trial's placement the rule copied four gates for nine registers, ``write_second_q`` and eight S3 and S4 registers of the filter's first lane (``GATE COPY`` lines of the tree stage's log).
The enable of ``clockgate$_145`` had 278.6 ps of slack in the released layout, which leaves room for the copy's longer enable wire.

The product keeps the rule off (``gate_copy_reach`` 0 in flow/settings.tcl), so that its layout stays release 1.1's.
It would copy gates there too: on release 1.1's placement the same rule picks 35 registers of 9 gates, ``write_second_q`` among them.

Builds
------

Both builds started from the same placement, that of the trial, whose synthesized netlist (76,020 cells, 19,338 flops) and placed DEF (md5 e7b5a79b1479fc023b1e75624ae73a83) this RTL gives again.
Each ran at four threads in a clean clone of its commit, with its own build folder:

* A, commit 0c1a8d0: the per-segment wake and the gate copies.
* B: A, and 25 ps more setup uncertainty at the macros' clock pins in the tree and route stages, for the channel wires that their estimates read short. The ECO timed the macros on extracted wires without it.

.. list-table::
   :header-rows: 1

   * - Flow timer, SS setup and FF hold (ps)
     - Trial (no copies)
     - A
     - B
   * - tree stage, placement estimates
     - +13.12, +10.00
     - +15.76, +9.95
     - +13.04 (with the added uncertainty), +9.54
   * - route stage, extracted
     - -55.15, +6.88
     - -10.25, +2.63
     - -41.92, +4.73
   * - router markers after the route stage
     - 1
     - 55, all within 5 um around (207, 89) um, at the mouth of the working store's channel between macros 2 and 3
     - 0
   * - ECO, extracted
     - -33.32, +9.44
     - +5.48, +6.82
     - +0.45, +7.76
   * - router markers after the ECO
     - 45
     - 0
     - 0

B was no better than A, and its route stage read worse, so the added uncertainty is not taken.
A's ECO cleared the route stage's 55 markers; the same channel mouth held the trial's markers and shorts too, and it is the most crowded place of the derivative's floorplan (run ``r2_floorplan``).

In layout A, on the ECO's extraction, ``write_second_q`` takes its clock at 397.9 ps and its worst path has +19.1 ps.
The worst path of the flow's timer is the input's read pointer into ``g_work[4]``'s address at +5.48 ps, as in the released derivative (+8.47 ps), where the ECO's threshold swap stops at its margin of 5 ps.
The least hold at FF is +6.82 ps on a scan path inside the input buffer (``entry[116]`` to ``entry[373]``), above the ECO's hold margin of 5 ps, where the release 1.2 layout read +8.42 ps.
Both figures are below the first pass's sign-off margins (setup +14.5 ps, hold +8.8 ps): the flow repairs every layout to its 5 ps margins, and what is left above them follows the placement, which a new netlist changes.

Own checks on A
---------------

``make DBF_CONFIG=dbf_r2 -k checks`` in A's clone passed every check:

.. code-block:: text

   SCAN PASS
   BIST PASS                  (within 5,317 cycles)
   XPROP PASS                 (netlist and RTL)
   SLVT 18265 of 101694 standard cells, 17.96% (limit 35.0%)
   flops 19338, behind a working gate 19239, 99.49% (limit 95.0%)
   run         cells mW     seq mW    comb mW   clock mW   macro mW   of full   limit
   workload      49.734     17.651     16.523     15.560     96.066    100.0%
   quarter       18.792      6.525      4.533      7.735     61.269     37.8%   40.0%
   idle           1.027      0.204      0.260      0.563      3.094      2.1%   15.0%
   PASS: 24 macros, every select a write or a captured read, none selected while idle
   model dbf_SS.lib at SS: 1478 port checks compared, worst difference -1.00 ps, tolerance 2.0 ps
   model dbf_FF.lib at FF: 1478 port checks compared, worst difference -0.74 ps, tolerance 2.0 ps

The quarter rate is 37.8% of full load, 2.2 points (1.10 mW) inside the limit, against 39.3% in release 1.2.

First release run
-----------------

A clean clone of 0dff21f (layout A with its views committed), with an empty build folder, ran ``make signoff SIGNOFF_CONFIGS="dbf_r2 dbf"`` from 15:49.
Both builds equalled the working ones: the derivative's ECO DEF md5 de92321531b918c3a9408f0f7d6b4d66 as in A, and the product's synthesized netlist and ECO DEF those of release 1.1 (f16a58b88cb2668755d50c1a603a5cc9, 490f3322d5e62217988a6574a1e0713e).
The derivative's sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 4 pins over; worst u_store.u_read.far_q[89]$_DFFE_PP_/SI 0.4364 ns (at most 0.32),
                              u_store.u_move.write_data[85]$_DFFE_PP_/SI 0.4172 ns (at most 0.32)
           (the same pins in shift and bist, and 2 pins at TT)
   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 83.123 ps (at most 60), u_store.u_move.write_data[198]$_DFFE_PP_/CLK; 10 of 19338 pins over
           (the same in shift and bist)
   SIGNOFF FAIL dbf_r2 (not signed off): 27 passed; failed: clocks, electrical

Every other check passed, slack, routing, DRC, LVS, equivalence, bench, gate simulation and mutants among them.

* Electrical: the ECO moved three chain ends (chain 5's tail, the heads of chains 8 and 12). The SI pins of the moved flops hang on new wires from their new neighbours, and two of them are long. The ECO repaired hold on them, but its timer had no wire for them until the last extraction, which nothing read for slew. The ECO now reads slew and capacitance on its last extraction with every mode's constants lifted, and repairs a miss in a round of its own (commit 21c9e9e). On A's routed database it found 11 misses at SS and FF and left none.
* Clock slew: the flow's timer at TT on that layout puts the same ten pins over 60 ps, below three buffers of the tree: three move-unit registers on a leaf buffer at (295.8, 88.6) um, two of them 40 um down a working-store channel (84.1 ps), one move-unit register on a second leaf (75.5 ps), and six output-unit registers on a buffer that drives its 15 registers alone (62.8 to 65.6 ps). The ECO split only inferred gates, judged at SS, where 72 ps stands for about 56 ps at TT. Below a tree buffer the slew is mostly wire and the typical corner keeps more of it: 93.0 ps at SS read 83.1 ps at TT, and 70.7 ps read 65.7 ps. The ECO now splits tree buffers too, on their input net and by their flops alone, and they are judged at TT on the routed wires by ``flow/clock_leaves.tcl`` against 57 ps, which lists three buffers of A and none of the product (55.9 ps at most).

Both changes leave the product's ECO DEF at 490f3322d5e62217988a6574a1e0713e, rebuilt from the release run's product route database with each in turn.
The first release run's product sign-off ran on after the derivative's, on the same build (section Product below).

Weakness of the buffer split
----------------------------

In the final layout the split of ``clkbuf_0__024563_``, which clocks 15 registers of the output unit below one inferred gate, left all 15 at 525 to 546 ps at SS on the ECO's extraction, against a ``clk_core`` mean of 380.8 ps; before the split they arrived at 446 ps or earlier.
The copy takes its input from the gate's output net, as the gate split does from the tree net above the gate, and that net's new long branch slows the gate's edge for both halves.
Setup from those registers holds (+5.8 ps at worst in the flow's timer), none is a port register or a scan chain end, and hold was repaired on their inputs, so sign-off passes; but copying the gate with the buffer, so that each copy drives a short net of its own, would cost less skew.
This was read from the flow's timer after the release build and is not fixed in release 1.3.

Not run
-------

* B's own checks and sign-off were not run.
* The product was not built with the rule on.
