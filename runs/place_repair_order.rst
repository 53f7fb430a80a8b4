Placement: timing repair before or after legalization
=====================================================

The first placement of the full RTL repaired timing on the global placement and legalized afterwards.
The repair itself ended 0.6 ps short of the clock, but legalizing its 1,800 new buffers and 25,000 resized cells moved them far enough to lose 130 ps.
The worst paths were long wires that the legalizer had stretched, with weak cells left driving them:

.. code-block:: text

   u_store.u_output.above_data[77]/QN (SDFHx1)          104.5
   rebuffer28677/Y (INVx1, 31.4 fF, slew 494)            364.0
   rebuffer28678/Y (INVx2, 25.6 fF, slew 258)            564.2
   u_store.g_above_line[6].u_sram.u_macro/wd_in[77]       763.9   required 633.0   slack -130.9

   u_store.g_work[0].u_sram.u_macro/rd_out[2]             239.8
   _122700_/Y (AO32x1, 22.6 fF, slew 212)                 533.9
   u_store.u_read.far_q[2]/D                              773.2   required 664.3   slack -109.0

The same placement also left 18 slew violations, two of them over 490 ps.

We now repair on a legal placement: the design rules first, then legalization, then setup repair, then a second legalization, which moves only the cells that repair changed, and a last design-rule pass.
The run started from the same scan database.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Slew violations
     - Cell and macro area (um2)
   * - repair, then legalize
     - -130.9
     - -2,074.6
     - 18
     - 69,888
   * - legalize, repair, legalize
     - +2.8
     - 0
     - 0
     - 69,837

A third setting, with copies of late registers shared out by place, gave the same result to the picosecond and was dropped.

The slacks are at the slow corner on placement wire estimates with ideal clocks and 5% derates.
Hold, the clock tree and extracted wires were not judged in these runs.
