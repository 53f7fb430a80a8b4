Clock tree: first trees on the full RTL
========================================

The first tree was built on the first placement of the full RTL, with RVT buffers of x4 to x12.
It came out 12 levels deep, with an insertion delay of 485 to 559 ps at SS and 238 ps of slew at some registers.
Two things dominated what followed:

* Every path into a root gate's enable starts at a register (or an input port, whose budget counts from the mean register arrival) and ends at a gate that sits near the top of the tree, so it loses most of the insertion delay.
* Inferred clock gates of up to 256 flops drove their flops alone. An ICGx2 took 112 ps at FF where its neighbours took 32, and the skew between them put hold misses on about 6,500 scan links.

We changed three things, one run each:

* Inferred gates drive at most 16 flops (synthesis), so that every gate carries about the same load.
* The tree is built of SLVT buffers (x12f, x16f, x24), which took about 140 ps off the insertion delay for about 1% of the cells.
* Each macro clock pin gets a buffer in the channel beside it. The pin sits at the top of the pin edge, which in the north band is the die edge, and the north macros' clock pins had 290 to 313 ps of slew against the macros' own limit of 227 ps.

Two other settings were tried and dropped:

* Moving each macro clock pin one buffer up the tree, for a lead over its interface registers that would cover the macro's input hold. The pins ended on long wires and arrived later than before, with 18 ns of TNS against 1.8 ns.
* Giving the macros an insertion delay in a run-time copy of their Liberty view. The tree hung them on long unbuffered wires with up to 389 ps of slew.

So the macros stay balanced with their registers, and hold repair puts buffers on their inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps, SS)
     - Skew (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps, FF)
     - Hold buffers
   * - RVT tree (x12f to x24), gates of any size
     - 459 to 598
     - 139
     - -221 / -2,636
     - +2.9
     - 14,345
   * - SLVT tree, gates of 16
     - 307 to 436
     - 130
     - -66 / -1,785
     - +1.9
     - 8,516
   * - same, with a buffer at each macro clock pin
     - 307 to 436
     - 130
     - -69 / -2,576
     - +1.9
     - 6,033

The last row is ``build/dbf/cts.odb``.
The figures are on placement wire estimates at SS and FF with 5% derates, so they are not sign-off figures.
The worst setup paths are RTL paths, reported separately: the input ``smp_in_valid`` into the store's root gate enable (-66 ps) and the filter lanes' S3 to S4 candidate sums (-69 ps).
The tree's own skew of 130 ps and the slew of 168 ps at the north macros' clock pins were not worked further.
