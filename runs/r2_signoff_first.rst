Derivative, first sign-off run in every mode
============================================

The derivative ``dbf_r2`` was built from a clean clone of commit 55def61 with an empty build folder by ``.ci/run`` (both configurations side by side, 12 of 12 steps passed in 20 min 31 s), and its GDS and views were then made in the same clone (``make DBF_CONFIG=dbf_r2 gds views``).
Its ECO DEF (md5 50365d60624df704906703d79e63ce87) is that of a scratch run of the same ECO script on the first pass's routed database, and the product's ECO DEF in the same clone is release 1.1's (md5 490f3322d5e62217988a6574a1e0713e).

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 8 --record --out build/s-r2-final      (45 min)

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  crossings    10 of 10 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  parasitics   3 of 3 items passed, 873 s
   PASS  electrical   19 of 19 items passed, 874 s
   PASS  slack        54 of 54 items passed, 880 s
   PASS  corners      14 of 14 items passed, 880 s
   PASS  macros       15 of 15 items passed, 886 s
   PASS  power        4 of 4 items passed, 1073 s
   PASS  equiv        6 of 6 items passed, 1331 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 1677 s
   PASS  exceptions   3 of 3 items passed, 1973 s
   PASS  constrained  26 of 26 items passed, 1974 s
   FAIL  clocks       22 of 24 items passed, 1974 s
   PASS  sdc          30 of 30 items passed, 1976 s
   PASS  routing      6 of 6 items passed, 2047 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  rtl          7 of 7 items passed, 2796 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
           fail port_skew/func/SS/clk_core: 0.045709 ns (at most 0.03545), u_store.u_move.write_data[169]$_DFFE_PP_/CLK at 0.4111, mean 0.3654; 1 of 934 port registers over
           fail port_skew/bist/SS/clk_core: 0.045709 ns (at most 0.03545), u_store.u_move.write_data[169]$_DFFE_PP_/CLK at 0.4111, mean 0.3654; 1 of 934 port registers over
   SIGNOFF FAIL dbf_r2 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the derivative's 20 main figures to runs/signoff.csv beside the product's, which it left unchanged, so later runs of ``dbf_r2`` are compared with these.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (run ``r2_first_pass``, ``--out build/s-r2-full``)
     - After the ECO's setup repair (this run)
   * - setup slack, SS (ps)
     - +12.2
     - +14.5
   * - hold slack, FF (ps)
     - +8.8
     - +8.8
   * - flow's own timer, func at SS (ps)
     - -1.32
     - +8.47
   * - port skew, worst of 934 port registers (ps)
     - 45.8
     - 45.7
   * - power on the workload, TT (mW)
     - 163.9
     - 163.9
   * - verdict
     - 27 passed; failed: clocks, record (no row for ``dbf_r2`` yet)
     - 27 passed; failed: clocks

The one miss is the port skew of ``u_store.u_move.write_data[169]``.
It is the first flop of scan chain 11, and the scan input's path makes it a port register, although in ``func`` and ``bist`` it carries the move's write data.
Its clock passes an inferred gate (``clockgate$_635``, ICGx4DC at RVT, 93.9 ps at SS) and a leaf buffer 25 um away, and arrives 45.7 ps after the mean of the port registers, against 35.45 ps.
The row ``dbf_r2:clocks:port_skew/*/SS/clk_core`` in signoff/pending holds it with its figure for the derivative's closure.
A run of the clocks check alone with the row in place is recorded below.

The project's own checks on the same build (``make DBF_CONFIG=dbf_r2 checks`` in the clone, 12 min 17 s) all passed: 16 scan chains shifted, BIST 24 of 24 within 5,317 cycles, no unknown control output after reset on the netlist or the RTL, SLVT 22.13%, 99.49% of flops behind clock gates, idle 2.4% and quarter rate 39.3% of the derivative's own full load (147.4 mW at TT with the macros estimated), no SRAM selected without an access, every macro below its unit's root gate with every pin timed, and the timing models within 0.97 ps at SS and 0.64 ps at FF.
The hand-off views were built but not committed for the derivative, and the rebuilt check has no entry for it.

With the row in place, the clocks check alone on the same build took it as open:

.. code-block:: text

   signoff run signoff/dbf_r2.toml -j 8 --only clocks --out build/s-r2-clocks
   OPEN  clocks       22 of 24 items passed, 1670 s
   SIGNOFF PARTIAL dbf_r2 (not signed off): 0 passed; open: clocks; not run: lock, design, bench, ...

The whole run was not repeated with the row, so the derivative's verdict with it (``SIGNOFF OPEN``, if nothing else moves) is inferred, not run.
