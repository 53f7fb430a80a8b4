run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_adder_cells (FAx1 allowed),synthesis estimate,-59,,,,,65505
synth_adder_cells (FAx1 barred),synthesis estimate,2,,,,,66232
place_repair_order (repair then legalize),placement,-130.9,-2074.6,,,,69888
place_repair_order (legalize then repair),placement,2.8,0.0,,,,69837
place_full (density 0.70),placement,-1.2,-2.7,,39417,,69758
cts_first (RVT tree),clock tree,-221.1,-2635.5,2.9,,,71367
cts_first (SLVT tree),clock tree,-66.1,-1784.7,1.9,,,70542
cts_first (SRAM clock buffers),clock tree,-69.2,-2575.5,1.9,,,70338
route_probe (density 0.55),placement,-21.9,-93.9,,24083,,69809
route_probe (density 0.60),placement,14.2,0.0,,24219,,69835
route_probe (density 0.60; M6 5.4 um),placement,9.7,0.0,,13573,,69800
flow (density 0.60; M6 5.4 um),clock tree,-70.8,-1958.7,1.5,,,70481
flow (density 0.60; M6 5.4 um),placement,9.7,0.0,,,,69800
route_first (global-route estimate),detailed route,-103.9,-1639.2,8.3,7997,0,71203
route_first (extracted),detailed route,18.4,0.0,-38.4,,0,71203
route_first (hold ECO; extracted),ECO and fill,-95.9,-1497.2,5.8,,0,71229
signoff_first (route database; sign-off extraction),sign-off,-53.1,,-24.6,,0,71203
closure_modes (route_first eco; both corners; SPEF),ECO and fill,-68.0,-499.5,,,0,71229
closure_modes (route_first eco; SS alone; SPEF),ECO and fill,-50.9,-433.0,,,0,71229
closure_modes (first RTL; SRAM chains; every mode),clock tree,-72.5,-2859.5,10.0,,,70562
closure_modes (first RTL; SRAM chains; every mode),ECO and fill,-32.9,-86.3,7.5,,0,71630
closure_modes (second RTL),placement,20.8,0.0,,,,70737
closure_modes (second RTL),clock tree,10.3,0.0,9.5,,,71926
closure_modes (second RTL),detailed route,-40.1,-425.4,4.9,,160,72929
closure_modes (second RTL),ECO and fill,-40.2,-428.5,9.3,,50,73040
final_rtl_freeze (commit 9ebbdd8),placement,16.5,0.0,,,,70796
final_rtl_freeze (commit 9ebbdd8),clock tree,11.6,0.0,10.0,,,72008
final_rtl_freeze (commit 9ebbdd8),detailed route,-8.7,-12.0,6.6,,373,73209
final_rtl_freeze (commit 9ebbdd8; extracted per corner),ECO and fill,-8.6,-44.5,7.8,,46,73307
signoff_second (ECO database of 9ebbdd8; partial),sign-off,,,,,46,73307
test_scan_polarity (full3 ECO; trace before the fix; chain 5 96 of 96 bits wrong),scan check,,,,,,
test_scan_polarity (ECO of the RTL of d17189e; fixed trace; 16 of 16 chains as described),scan check,,,,,,
test_bist (ECO of the RTL of d17189e; 24 of 24 macros pass),BIST check,,,,,,
closure_base (RTL of d17189e; extracted per corner),ECO and fill,-31.3,-62.7,9.9,,0,71833
views_handoff (ECO of the RTL of d17189e; SS and FF models within 0.89 ps of the block),hand-off views,,,,,,
power_handoff (ECO database of 94f22da; typical and SS),power figures,,,,,,71833
docs_cell_count (synthesis of commit 9ebbdd8; 90691 cells),synthesis estimate,0,,,,,66921
docs_cell_count (synthesis of commit d17189e; 89812 cells),synthesis estimate,1,,,,,66509
docs_picture (GDS of final_rtl_freeze),picture,,,,,,
fifo_params (d17189e),synthesis estimate,1,,,,,66509
fifo_params (unit FIFO removed),synthesis estimate,2,,,,,66200
grid_upper_straps (old grid; commit d17189e; ir VDD 2.35% VSS 2.43%),ECO and fill,-31.3,-62.7,9.9,,0,71833
grid_upper_straps (M8 and M9 2.0 um at 6.25 um; ir VDD 0.98% VSS 0.96%),ECO and fill,-5.7,-5.7,10.2,,0,72501
mutants_survivors (commit d17189e; function checks),function,,,,,,
mutants_gatesim (synthesized netlist of d17189e; 2 threads),synthesis estimate,1,,,,,66509
clock_read_lead (read repeaters; gate copies),placement,22.6,0.0,,,,70312
clock_read_lead (read repeaters; gate copies),clock tree,11.9,0.0,10.0,,,71019
clock_read_lead (read repeaters; gate copies),detailed route,3.1,0.0,2.2,,0,71959
clock_read_lead (read repeaters; gate copies; extracted per corner),ECO and fill,2.9,0.0,8.1,,0,72038
clock_read_lead (ECO database; sign-off slack),sign-off,3.8,,9.6,,,72038
clock_slew (a: gates 48 ps; clusters 50 um),ECO and fill,-6.6,-16.2,8.0,,0,72031
clock_slew (b: gates 48 ps; clusters 80 um),ECO and fill,-7.8,-37.5,9.8,,0,71951
clock_slew (c: as b; setup margin 10),ECO and fill,-2.4,-2.6,9.1,,0,71890
clock_slew (c; sign-off slack),sign-off,-3.1,,9.3,,,71890
closure_integration (commit 0bf6391),placement,13.4,0.0,,,,69994
closure_integration (commit 0bf6391),clock tree,8.6,0.0,10.0,,,70657
closure_integration (commit 0bf6391),detailed route,-3.2,-3.2,5.4,,0,71476
closure_integration (commit 0bf6391; extracted per corner; SLVT swap),ECO and fill,0.2,0.0,9.0,,0,71571
signoff_third (commit 0bf6391; whole run),sign-off,7.8,,9.2,,0,71571
closure_final (gate split in the ECO; extracted per corner),ECO and fill,0.3,0.0,0.4,,0,
closure_final (split gates and second hold round; commit 2b66e6e; extracted per corner),ECO and fill,0.3,0.0,9.0,,0,
signoff_closing (make signoff at commit 50e16c0; whole run),sign-off,7.8,,9.2,,0,
signoff_release (signoff --release on the build of 50e16c0),sign-off,7.8,,9.2,,0,
lead_repair_first (setup repair before the macro clocks; from the placement of bf6a782; extracted per corner),ECO and fill,5.3,0.0,9.3,,0,
lead_margin_10 (as lead_repair_first with a 10 ps gate-copy margin; extracted per corner),ECO and fill,-8.6,-16.5,8.9,,0,
ci_release (CI of fe278a2; flow failed in the ECO stage after 574 s; most likely a full disk),CI,,,,,,
ci_release_clone (.ci/run on a clean clone of fe278a2 with an empty HOME; 6 of 6 steps passed in 13 min),CI,0.3,0.0,9.0,,0,
signoff_clean (make signoff on a clean checkout of bf6a782; whole run from an empty build),sign-off,7.8,,9.2,,0,
signoff_clean_release (signoff --release on the build of signoff_clean),sign-off,7.8,,9.2,,0,
lead_late_copies (root-gate copy at the end of each macro chain; from the placement of bf6a782; extracted per corner),ECO and fill,-32.1,-780.6,8.9,,0,
macro_clock_rule (make check-clocks by the release 1.1 rule on the build of release 1.0; per-macro lead and slack at SS and FF),own check,0.3,,21.1,,,
signoff_release11 (make signoff on a clean checkout of 813a3ed; release 1.1; whole run from an empty build),sign-off,7.8,,9.2,,0,
ci_release11_clone (.ci/run on a clean clone of 813a3ed with an empty HOME; 6 of 6 steps passed in 13 min 53 s),CI,0.3,0.0,9.0,,0,
cells_by_unit (cells by unit of the R = 4 and R = 2 netlists of commit 494d982; 88,101 and 76,201 cells),synthesis,,,,,,
r2_function (sign-off function checks of dbf_r2 at commit 494d982; bench 16 of 16, coverage, mutants 28 of 30 and 16 of 20),function,,,,,,
bench_latency (testbench figures by R and the CTU latency bound at R = 4; mutants 27 of 30 and 16 of 20),function,,,,,,
mutants_r2 (each survivor at R = 4 and R = 2 applied by hand, twelve runs each; function checks: 27 of 30 and 16 of 20 at R = 4, 28 of 30 and 16 of 20 at R = 2),function,,,,,,
r2_signoff_first (signoff run of dbf_r2 on a clean clone of 55def61 with --record; 27 passed, clocks failed on one port register's skew),sign-off,14.5,,8.8,,0,
r2_first_pass (derivative from floorplan to GDS on its own outline; flow -1.32 ps at SS before the ECO's setup repair),layout,-1.32,-1.32,8.4,14949,0,69953
r2_floorplan (derivative outline at its RTL freeze and the macro arrangement by channel width),layout,18.1,0,,16720,,68150
r2_config_flow (product rebuilt with the scripts for both configurations; every DEF equal to release 1.1),layout,0.26,0,9.02,,0,
ci_both (.ci/run on clean clones of 55def61 and 1acbd29 with both configurations; 12 of 12 steps in 20 min 34 s),CI,8.47,0.0,8.42,,0,
r2_signoff_clocks (clocks check alone on the dbf_r2 build of 55def61 with the pending row; open, 22 of 24),sign-off,,,,,,
r2_chain_ends (dbf_r2 from the floorplan with the chain-end rule; sign-off 28 passed, failed only on the stale pending row; product layout unchanged),sign-off,16.0,0,8.8,,0,
bench_speed (testbench scoreboard by lookups and the ctu64 figure; R = 2 bench 36.3 to 38.5 s against a target of 32 s, limited by the SRAM wrappers' per-bit loops; coverage and mutants unchanged at both R),function,,,,,,
r2_quarter_power (derivative with the decision and filter gates waking only for a segment in flight at R = 2; quarter rate 38.0% from 39.3%; flow of e77a01d; not released, setup missed),layout,-195.46,-986.22,9.33,,1,69527
r2_quarter_power ECO again (chain-end fix a9b5cde on the same routed database; scan_out passes, working-store write data -33.32 ps),layout,-33.32,,9.44,,,
release12 dbf_r2 (make signoff on a clean checkout of 4f8493b; derivative SIGNOFF PASS 29 passed; own checks pass),sign-off,16.0,,8.8,,0,
release12 dbf (same build; product sign-off killed for memory beside the derivative's and run again alone: SIGNOFF PASS 29 passed; layout byte for byte release 1.1's),sign-off,7.8,,9.2,,0,
ci_release12 (.ci/run on a clean clone of 28af5db with an empty HOME; 12 of 12 steps in 21 min 33 s),CI,,,,,0,
r2_wake_closure A (per-segment wake at R = 2 and gate copies for far registers; on the placement of r2_quarter_power; commit 0c1a8d0),layout,5.48,0,6.82,,0,69705
r2_wake_closure B (A with 25 ps more setup uncertainty at the macros in the tree and route stages; not taken),layout,0.45,0,7.76,,0,
r2_wake_closure first release run (clean clone of 0dff21f; derivative SIGNOFF FAIL: electrical on moved chain-end SI pins and clock slew at TT below tree buffers),sign-off,9.7,,5.2,,0,
r2_wake_closure first release run product (same build; SIGNOFF PASS dbf 29 passed; layout byte for byte release 1.1's),sign-off,7.8,,9.2,,0,
r2_wake_closure final ECO (A with the ECO's slew check on the last extraction and tree-buffer splits judged at TT; commit 66ffd8b),layout,5.11,0,6.70,,0,
release13 dbf_r2 (clone of 66ffd8b built then moved to 4680061; --record run killed for memory; --release run SIGNOFF FAIL on record only: excepted_endpoints 4284 against 4282; own checks pass),sign-off,9.7,,4.9,,0,
ci13 (.ci/run on a clean clone of 0dff21f with an empty HOME beside the first release attempt; 12 of 12 in 38 min 20 s),CI,,,,,0,
release13 dbf_r2 record (signoff --record alone on the release build; SIGNOFF PASS dbf_r2 29 passed; renewed runs/signoff.csv),sign-off,9.7,,4.9,,0,
ci13b (.ci/run on a clean clone of 4680061 with an empty HOME beside two sign-off runs; 12 of 12 in 42 min 3 s),CI,,,,,0,
release13 dbf_r2 release (signoff --release alone on the release build after the record run; SIGNOFF PASS dbf_r2 30 passed; record 23 of 23),sign-off,9.7,,4.9,,0,
spares_base first (spare groups and banks on the flow of release 1.3; ECO-stage timing; write_second_q far from its gate),layout,-5.11,-5.11,6.88,,0,
spares_base (release 1.4 base: spares and the far-register gate copy for the product; ECO-stage timing),layout,5.08,0,8.80,,0,
spares_base sign-off (signoff --record on the base build of 6e9e1aa's flow; SIGNOFF PASS dbf 29 passed; renewed the product's rows of runs/signoff.csv),sign-off,6.6,,8.6,,0,
eco1_metal A (two-corner session; RTL end from smp_out_ready; two-bit pending; on the first base),metal ECO,-597.27,,1.31,,0,
eco1_metal B (two-corner session; A placed by domain and buffered on core wires only),metal ECO,-289.96,,2.44,,0,
eco1_metal C (two-corner session; end read from the output register in the same cycle; one-bit pending),metal ECO,-97.03,,1.49,,0,
eco1_metal D (two-corner session; last word registered twice beside the bank),metal ECO,104.94,,1.26,,0,
eco1_metal E (on the release base; 19 buffers; revision paths +131.6 ps; 222 slew misses at SS up to 1.2 ns),metal ECO,5.08,0,8.80,,0,
eco1_metal (release 1.4 revision: fanout limits and buffer trees, 89 buffers; revision paths +113.5 ps; 100 slew misses at SS up to 791 ps, open),metal ECO,5.08,0,8.80,,0,
release14 dbf_eco1 record (clean clone of b5aaad0 built to 2a253d5's inputs; SIGNOFF OPEN dbf_eco1 29 passed, open electrical: 67 slew misses at SS; frozen 8 of 8; cells added moved removed 0; 1718 nets rerouted),sign-off,6.6,,8.5,,0,
release14 dbf release (same build; SIGNOFF PASS dbf 30 passed; record 23 of 23),sign-off,6.6,,8.6,,0,
ci14 (.ci/run on a clean clone of 2a253d5 with an empty HOME beside the revision's sign-off; 18 of 18 in 46 min 18 s),CI,,,,,0,
release14 dbf_r2 release (same build; ECO DEF release 1.3's; SIGNOFF PASS dbf_r2 30 passed; record 23 of 23),sign-off,9.7,,4.9,,0,
eco1 rect1 (rectification of the six changed registers; 66 gates 30 buffers; metal stage: 10 slew misses at SS up to 412.8 ps),metal ECO,5.08,0,8.80,,0,
eco1 rect2 (stand-ins and placement rounds; 63 gates 22 buffers; 4 slew misses up to 341.5 ps on base net _043483_),metal ECO,5.08,0,8.80,,0,
eco1 rect3 (cells exchange spares; 63 gates 13 buffers; 5 slew misses up to 341.2 ps on one AO21x1 net),metal ECO,5.08,0,8.80,,0,
eco1 rect4 (buffer wire counted and direct loads moved to the buffer; core reset through seven buffers out and back),metal ECO,-0.52,-0.52,8.80,,0,
eco1 rect5 (buffers on the way or beside the driver; 13 slew misses up to 331.8 ps on two nets),metal ECO,5.08,0,8.80,,0,
eco1 rect6 (longest nets take buffers first; no slew miss; one NOR2 spare wired as a NAND2 by the bookkeeping; not signed off),metal ECO,5.08,0,8.80,,0,
eco1 rect7 (master read from the base layout; ECO DEF 07471e1c; no slew miss; EQUIVALENT),metal ECO,5.08,0,8.80,,0,
eco1 dev signoff-config (development build of 7a1f861 with --record; SIGNOFF PASS dbf_eco1 30 passed; own checks pass),sign-off,6.6,,8.6,,0,
ci15 beside (.ci/run on a clean clone of c98300c with an empty HOME beside the revision's sign-off; derivative through the clock tree; 18 of 18 in 24 min 30 s),CI,,,,,0,
release14 dbf_eco1 release (release build with the revision rebuilt from 7a1f861 and signed off at 2b4dd02; SIGNOFF PASS dbf_eco1 31 passed; frozen 8 of 8; 256 nets rerouted; record 23 of 23; own checks pass),sign-off,6.6,,8.6,,0,
ci15 alone (.ci/run on a clean clone of 2b4dd02 with an empty HOME alone; 18 of 18 in 19 min 22 s),CI,,,,,0,
eco2 shared first (metal change of eco2 with the first shared-net mapping; 20 gates and 8 buffers; stand-in inverter and two buffers in series on the load of u_bist's result flops),metal ECO,-86.86,-1760.87,8.79,,0,
eco2 metal (final mapping; 19 gates 12 buffers 3 flops; ECO DEF b4af482ce7d24988665928f78531e93e),metal ECO,5.08,0,8.80,,0,
eco2 dev signoff (development build with --record; SIGNOFF PASS dbf_eco2 30 passed; frozen 8 of 8; 109 nets rerouted; own checks pass),sign-off,6.6,,8.6,,0,
r2 patched layout (new layout of the derivative from the patched RTL; stopped in its ECO stage and not kept),route,-132.95,-66464.57,2.78,,2,
eco2_r2 metal first (bank on the leaf of the nearest ungated register; used flops beside the nearest chained flop),metal ECO,5.08,0,-21.75,,0,
eco2_r2 metal (bank on the leaf of the nearest ungated scan flop; used flops beside a flop of that leaf; 22 gates 5 buffers 3 flops; ECO DEF a0e381bbaa3b7f800396e9b37ac7452d),metal ECO,5.08,0,6.71,,0,
ci16 (.ci/run on a clean clone of 5381701 with an empty HOME; five configurations with coverage and mutants on eco2 and eco2_r2; 26 of 26 in 23 min 12 s; the last 12 minutes beside a sign-off run),CI,,,,,0,
eco2_r2 dev signoff (development build with --record after a first run failed only frozen on an unused fill exception; SIGNOFF PASS dbf_eco2_r2 30 passed; frozen 8 of 8; 124 cells added; 135 nets rerouted; own checks pass),sign-off,9.7,,4.9,,0,
