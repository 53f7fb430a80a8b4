# Bradingo-DBF

Bradingo-DBF is the screen-content deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
It takes reconstructed 4x8 sample segments and 64-bit mode records CTU by CTU, filters the vertical and then the horizontal edges by the VVC or HEVC-SCC rules, and sends the final samples to the SAO stage.
It is one flat block (top module `dbf`) in ASAP7 with 24 SRAM macros, at 1.41 GHz at SS 0.63 V 100 C, and handles 8K at 144 Hz in 4:4:4 or 4:2:0 with 128x128 or 64x64 CTUs.

![Routed layout: above-line store and above mode row in the north band, working store, mode maps and left columns in the south band, logic in the middle band](doc/images/layout.png)

The picture is generated from the GDS by `make picture` (flow/picture.py).

**The design is not signed off.** The whole sign-off runs so far ended in SIGNOFF FAIL; what is open is listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the flow of commit 9ebbdd8 on a clean clone (runs/final_rtl_freeze.rst) and the project's own checks on its ECO database, unless the row names another run.
The sign-off figures are from the first whole run (runs/signoff_first.rst), on the layout before the last RTL and flow changes.
A second whole run on the layout of commit 9ebbdd8 had passed power, electrical, parasitics and corners among others, and read setup -8.2 ps and VSS drop 2.56%, when the session ended (runs/signoff_second.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 3,761 x 4 = 15,044 | testbench workload through sign-off (CI function step) |
| R (rows per cycle) | 2 to 4 | 4 | ID register, same run |
| placed setup slack, SS | at least -35 ps | +16.5 ps | runs/final_rtl_freeze.rst |
| setup slack after the ECO, SS, func and bist | at least 0 | -8.6 ps (extracted by the flow) | runs/final_rtl_freeze.rst |
| hold slack after the ECO, FF, every mode | at least 0 | +7.8 ps (extracted by the flow) | runs/final_rtl_freeze.rst |
| setup slack in sign-off, SS, func and bist | at least 0 | -8.2 ps on 3 endpoints | runs/signoff_second.rst |
| hold slack in sign-off, every mode and corner | at least 0 | met | runs/signoff_second.rst |
| starting utilization | 66% | 66.3% with taps | doc/floorplan.rst |
| SLVT cells | at most 35% | 20.0% | `make check-slvt` |
| flops behind clock gates | at least 95% | 99.6% | `make check-gating` |
| idle standard-cell power | at most 15% of full load | 1.4% | `make check-power` |
| quarter-rate standard-cell power | at most 40% of full load | 35.3% | `make check-power` |
| SRAM selected without a read or write | never | never | `make check-sram-select` |
| static IR drop per rail | at most 2.4% at the workload's power | VSS 2.56% in sign-off, VDD within the limit (1.47% and 1.60% estimated on the floorplan) | runs/signoff_second.rst |
| router DRC markers | none | 46 after the ECO | runs/final_rtl_freeze.rst |
| DRC deck, LVS, equivalence, RTL match | pass | pass on the earlier layout | runs/signoff_first.rst |
| line and branch coverage | at least 90% | 98.5% and 97.5% | runs/signoff_first.rst |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | doc/verification.rst |
| scan shift through every chain | all 16 | 15 of 16; chain 11 shifts every bit inverted against its traced polarity | `make check-scan` |
| SRAM clock lead at FF | 40 to 60 ps | 4 of 24 macros inside; -43.5 to +30.1 ps for the other 20 | `make check-clocks` |

The power figures use the testbench's activity on the ECO netlist with extracted wires, at the typical corner.
The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

## Status

RTL freeze is declared at commit e6082c2.
At that RTL the outline at 66% starting utilization is a core of 410.40 x 257.04 um inside a die of 414.72 x 261.36 um (108,391 um2), from the synthesis of runs/final_rtl_freeze.rst.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the reference model, the RTL of all units at full size, and a testbench whose twelve runs pass on the RTL in both simulators and on the synthesized and routed netlists from random starts;
- the flow from synthesis to GDS in 25 minutes at four threads, with repair in every mode and extracted timing per mode and corner;
- throughput, coverage, mutants, SLVT share, clock gating, idle and quarter-rate power, SRAM selects and the IR estimate on the floorplan.

Open (each stands in `signoff/pending` with its figure):

- setup misses by 8.2 ps at SS on three endpoints in sign-off, and the static drop on VSS is 2.56% against 2.4%;
- 46 router markers after the ECO, in one area where a south-band channel meets the middle band, which also give 16 LVS shorts;
- the clock tree: clock-pin slew at the typical corner, and the SRAM clock lead, which is met only for the macros nearest their root gate;
- chain 11 of the scan check, whose bits all arrive inverted against the polarity that the trace counts;
- R = 2 is not built: the store and decision units are written for four lanes, so the cell count (90,691 synthesized at R = 4, against the estimate of 74,000) was taken at R = 4 only.

The design is flat, so there is no hierarchy to time flat.

## Building

The project needs the installed tools named in tools/README.rst and the sign-off command `signoff`.
`build/` is the output folder and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench and mutants through sign-off, the flow at full size through the hold ECO and its gate, the early sign-off run on the placed layout, the floorplan check and equivalence |
| `make bench`, `make mutants` | the testbench runs, and the mutants with them, through sign-off |
| `make synth floorplan scan place cts route eco gds` | the flow stage by stage, each from the database of the stage before and only when an input's content changed |
| `make checks` | the project's own checks (doc/own_checks.rst) |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the own checks |

## Documents

The specification starts at doc/specification.rst, and the ports, formats and registers are in doc/interface.rst.
The run records are in runs/, with one row each in runs/runs.csv.
