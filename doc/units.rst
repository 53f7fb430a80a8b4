Units and their connections
===========================

The block is one flat level, top module ``dbf`` with the parameter ``ROWS`` (R, rows per cycle), 2 or 4.
The loop below is that of R = 4, and Specification, section Two rows per cycle, gives how R = 2 differs.
Shared types are in the package ``dbf_pkg``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Role
   * - ``u_bs``
     - ``dbf_bs``
     - gated ``clk_core``
     - mode-record input, CTU mode maps, above mode row, edge parameters in request order
   * - ``u_decision``
     - ``dbf_decision``
     - gated ``clk_core``
     - beta and tC, filter choice per lane, tC per position
   * - ``u_filter``
     - ``dbf_filter``
     - gated ``clk_core``
     - sample pipeline, filter candidates, final select and clip, in ``ROWS`` lanes
   * - ``g_two_rows.u_filter_halves`` (R = 2 only)
     - ``dbf_filter_halves``
     - gated ``clk_core``, the filter's gate
     - segment hold, one half a beat to the two lanes, decision select by beat, result assembly
   * - ``u_store``
     - ``dbf_store``
     - gated ``clk_core``
     - sample input and output, working, above-line and left-column stores, schedule, loop control, read-data register, bypass
   * - ``u_csr``
     - ``dbf_csr``
     - gated ``clk_reg``
     - register file, configuration and status crossings
   * - ``u_bist``
     - ``dbf_bist``
     - gated ``clk_core``
     - March test of the 24 macros

Each unit has its own root clock gate (``dbf_clock_gate``) in the top.
SRAM wrappers are instantiated inside the unit whose registers address them, so that the macro's clock comes from the same root gate.

Edge loop
---------

The store issues one edge segment a cycle.
Successive edges of one strip issue at least six cycles apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work, registered at the end of the stage
   * - S0
     - store
     - schedule, SRAM address and parameter pop
   * - S1
     - store
     - SRAM read, bank and transpose muxes, read-data register
   * - S2
     - store, decision, filter
     - near-side select into lanes (store); gradient sums, beta and tC (decision); lane samples (filter)
   * - S3
     - decision
     - filter choice per lane, tC per position, side enables and lossless masks per lane
   * - S4
     - filter
     - filter candidate sums
   * - S5
     - filter
     - final select, clip, side enable and lossless mask merge, result register
   * - S6
     - store
     - near-word register of the strip's slot, write-back, transpose, output

Every loop register loads only while ``loop_advance`` is high, so an output stall freezes the whole loop.
The read-data register is the one exception: it loads in the cycle after every read, and a skid register holds the word while the loop is frozen.

Lanes
-----

The store presents an edge segment as four lanes of 16 samples (``SEGMENT_ROWS`` in ``dbf_pkg``) at every R.
``lanes_p[l][i]`` is the sample at distance i from the edge on the P side (left or above) of lane l, ``lanes_q[l][i]`` the same on the Q side, for i from 0 to 7.
For a vertical edge lane l is row l of the segment.
For a horizontal edge lane l is column l of the 4-column group.
The result has the same layout.

A VVC luma 4-sample grid edge inside the P word lies between ``lanes_p[l][4]`` and ``lanes_p[l][3]``.
Its Q side is ``lanes_p[l][3]`` down to ``lanes_p[l][0]`` and its P side ``lanes_p[l][4]`` up to ``lanes_p[l][7]``.
It is filtered in the same segment as the 8-sample grid edge to its right (or below), from the same input samples.

Lanes 0 and 1 form half 0 and lanes 2 and 3 half 1.
Every parameter is given per half, because a 4:2:0 chroma segment covers two 4x4 luma blocks across the edge.
For luma and 4:4:4 chroma the two halves carry equal values.

Loop ports
----------

Store to decision and filter, during S2:

.. list-table::
   :header-rows: 1

   * - Signal
     - Type
     - Meaning
   * - ``loop_advance``
     - logic
     - every loop register loads
   * - ``beat_advance``, ``beat``
     - logic
     - R = 2 only: the filter lanes move on, and the second beat of a step
   * - ``seg_valid``
     - logic
     - a segment is in S2 (0 for a bubble)
   * - ``seg_lanes_p``, ``seg_lanes_q``
     - ``logic [3:0][7:0][7:0]``
     - lane, distance, sample bits
   * - ``seg_params``
     - ``dbf_segment_params_t``
     - edge parameters popped from the boundary-strength unit
   * - ``seg_tag``
     - ``logic [31:0]``
     - the store's own segment tag, carried unchanged to the result

Both units also read the latched configuration ``cfg``.
Decision to filter, registered at the end of S3, is internal to those two units (doc/filter_array.rst).

Filter to store, registered at the end of S5: ``res_valid``, ``res_lanes_p``, ``res_lanes_q`` and ``res_tag``, in the same types.
At R = 2 the lanes' results go to ``u_filter_halves``, whose segment result register gives the store the same signals at S6.

Segment requests
----------------

The store's schedule runs ahead of its issue and sends one request for every segment that it will issue, in issue order, to the boundary-strength unit (``dbf_segment_request_t``, with ``req_valid`` and ``req_ready``).
The unit answers each request in order with a ``dbf_segment_params_t`` (``prm_valid``) into the store's parameter FIFO, which the store pops at S0.
The store sends no more requests ahead than the FIFO has entries, so every answer finds room and the answers need no ready.
A request gives the segment's component, direction and the picture position of its first sample on the Q side, in component samples.
For a vertical edge x is the edge column and y the first row of the segment.
For a horizontal edge y is the edge row and x the first column of the group.
Bubbles send no request.
The unit holds ``req_ready`` low until the records that the segment needs have arrived.

Configuration
-------------

The core latches the configuration (``dbf_config_t``) from the register unit at picture start, after the previous picture's last output word has left.
Every core unit reads the latched copy, which is static for the whole picture.
