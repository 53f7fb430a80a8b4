One flow for both configurations: the product rebuilt unchanged
================================================================

The flow now serves the product (``dbf``, R = 4) and the derivative (``dbf_r2``, R = 2) from one set of scripts, chosen by ``DBF_CONFIG`` alone, each in its own build folder:

* the sign-off configuration names the design description, and synthesis takes the file list and the defines from it (``DBF_ROWS=2`` for the derivative, none for the product), or the defines from ``DBF_DEFINES`` on the command line;
* the defines are written into the synthesis stamp, so a change of them alone synthesizes again;
* ``flow/settings.tcl`` holds what differs between the layouts, by configuration: the outline frozen at each RTL freeze and the macro arrangement (doc/floorplan.rst);
* ``make bumps`` writes the bumps file that the configuration includes (``signoff/bumps.toml`` or ``signoff/bumps_r2.toml``).

The product's values are unchanged. To show that its layout is unchanged too, the RTL of release 1.1 (checkout of 44cd3e0, with the new flow scripts copied in) was taken from synthesis to the ECO at four threads in a build folder of its own (``make DBF_BUILD=build/flowcheck eco``), in 11 min 36 s.
It was run again with the final scripts, after the derivative's outline had been frozen, into ``build/flowcheck2``, and gave the same files.

.. list-table::
   :header-rows: 1

   * - File
     - md5 of this run
     - md5 of release 1.1
   * - ``synth/dbf.v``
     - f16a58b88cb2668755d50c1a603a5cc9
     - f16a58b88cb2668755d50c1a603a5cc9
   * - ``floorplan.def``
     - cd3201a1892db2283f87f08bd304690a
     - cd3201a1892db2283f87f08bd304690a
   * - ``place.def``
     - 2251bbd394004bbfc614f5822f18ced6
     - 2251bbd394004bbfc614f5822f18ced6
   * - ``route.def``
     - cf9d125cf7efce8c009faf739413fd41
     - cf9d125cf7efce8c009faf739413fd41
   * - ``eco.def``
     - 490f3322d5e62217988a6574a1e0713e
     - 490f3322d5e62217988a6574a1e0713e

The scan and clock-tree databases are equal as well, and ``make timing`` printed the release's table line for line:

.. code-block:: text

   OUTLINE frozen core 410.40 x 257.04 um, starting utilization 65.0%
   MACROS back_to_back, band width 332.88 um, 7 channels of 11.07 um
   func_SS    setup      0.26 tns       0.00 hold     22.52 tns       0.00
   bist_SS    setup      6.27 tns       0.00 hold     22.52 tns       0.00
   func_FF    setup     96.22 tns       0.00 hold      9.02 tns       0.00

Not covered: the GDS, the views and sign-off were not run on this build, because every layout file up to the ECO is the released one byte for byte.
