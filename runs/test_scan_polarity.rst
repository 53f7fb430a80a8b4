Scan check: chain polarity and the clock inverters
==================================================

The pending list records that the scan check failed chain 11 on the ECO database of commit 9ebbdd8, with every bit arriving inverted against the polarity that the trace counts.
The check as it stood at commit d17189e passed all 16 chains on that ECO netlist, and on the routed netlist of the flow run on the RTL of d17189e, so the failure did not reproduce on either.
We then listed the cells on every chain link of 27 netlists of earlier stages and runs.
Seven have a clock inverter (``CKINVDCx16`` or ``CKINVDCx20``) on a chain link, and five of those have an odd number of them on some chain.
On the ECO netlist of the closure run ``full3`` the check failed chain 5 with 96 of 96 bits wrong, which is the reported symptom.

Cause
-----

The check's simulation reads every flop's QN pin after every shift.
On ``full3`` it followed a single 1 (``SCAN_OPTIONS=+single_one``) through flops 0 to 1333 of chain 5 with the polarity that the trace counts, and from flop 1334 on every flop held the inverse:

.. code-block:: text

   chain 5: length 1575, 96 of 96 bits wrong, first after shift 1575
   chain 5: flops wrong after 336 shifts, first at position 1334 after shift 1335

The link in front of flop 1334 is a pair of inverters that repair had inserted, followed by a hold buffer:

.. code-block:: text

   u_decision.dec_tc_cut[0]$_DFFE_PP_ QN -> rebuffer27505 CKINVDCx20 -> rebuffer27507 INVx1
     -> hold48290 BUFx2 -> SI of u_filter.g_lane[2].u_lane.s5_low_q[32]$_DFFE_PP_

The pair does not invert, so the chain is as the stitching built it.
The trace counted a cell as an inverter only when its name began with ``INV``, so it counted one inversion on this link and expected the rest of the chain inverted.
The trace was wrong and the chain was right.

Fix
---

The trace now counts ``INV`` and ``CKINV`` cells as inverters and ``BUF`` and ``HB`` cells as buffers, and stops with an error on any other cell with one input and one output.
The check also compares the traced chains flop by flop with the description that the place stage now writes, and its simulation checks every flop after every shift, so a wrong count shows at the flop where it starts.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain
     - Trace before
     - Trace after
     - Simulation
   * - ``full3`` ECO
     - 5 (one ``CKINVDCx20``)
     - not inverting, 96 of 96 bits wrong
     - inverting, all bits right
     - inverting
   * - ECO of commit 9ebbdd8
     - all 16
     - 16 of 16 pass
     - 16 of 16 pass, every flop checked
     - as traced
   * - ECO of the RTL of d17189e
     - all 16
     - 16 of 16 pass
     - 16 of 16 pass, as described
     - as traced

On the routed netlist of the RTL of d17189e no clock inverter lies on a chain link, and the fixed check passed every chain in 5.9 s, cell models included.

What stays unchecked
--------------------

The netlist on which chain 11 first failed was not found, so its cause is inferred from the same symptom on chain 5 of ``full3``, not seen on chain 11 itself.
The new error for an unknown one-input cell was not exercised, because the kit has no other such cell family.
The chain descriptions for ``full3`` and for the ECO of commit 9ebbdd8 do not exist, because their place stages did not yet write one.
For ``full3`` one was made for this run from the netlist's chain order and the stitching's polarity rule, and the ECO of 9ebbdd8 was checked with the comparison left out.
