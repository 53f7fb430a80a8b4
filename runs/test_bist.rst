Memory BIST on the routed netlist
=================================

The new BIST check ran the March test through the register port on the routed netlist of the flow run on the RTL of commit d17189e, with the three macro models and the kit's cell models.
The block was reset in function mode, start was written to ``BIST_CONTROL``, and ``BIST_STATUS`` was polled until done.

.. code-block:: text

   BIST_STATUS 00000003, BIST_FAIL 00000000, done within 5317 clk_core cycles of the start
   macro 14 u_store.g_left_column[0].u_sram.u_macro  pass, 640 reads and 640 writes, 640 expected each, 0 unknown selects
   BIST PASS

.. list-table::
   :header-rows: 1

   * - Macros
     - ``BIST_FAIL`` bits
     - Result
     - Reads and writes at the macro's clock pin
   * - ``u_store.g_work[0]`` to ``[5]``
     - 5:0
     - pass
     - 2,560 and 2,560 each
   * - ``u_store.g_above_line[0]`` to ``[7]``
     - 13:6
     - pass
     - 2,560 and 2,560 each
   * - ``u_store.g_left_column[0]`` and ``[1]``
     - 15:14
     - pass
     - 640 and 640 each
   * - ``u_bs.g_mode_map[0]`` to ``[3]``
     - 19:16
     - pass
     - 2,560 and 2,560 each
   * - ``u_bs.g_above_mode[0]`` to ``[3]``
     - 23:20
     - pass
     - 2,560 and 2,560 each

Every macro saw exactly five reads and five writes an address in each of the two backgrounds, and no select was unknown.
The check took 2.8 s with two threads.

With a copy of the 64-word model that always writes data bit 17 as 0, the same run read pass 0 and ``BIST_FAIL`` 0000c000.
Both left-column macros, the only instances of that model, were reported failing and the other 22 passing, and the check failed.

The run covers the typical-only macro models without timing (``-nospecify``), so it shows the sequence, the compare and the flags, not the macros' timing at speed.
A core reset or a register reset during the test is left to the testbench's ``bist`` run.
