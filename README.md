# Bradingo-DBF

Bradingo-DBF is the screen-content deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
It takes reconstructed 4x8 sample segments and 64-bit mode records CTU by CTU, filters the vertical and then the horizontal edges by the VVC or HEVC-SCC rules, and sends the final samples to the SAO stage.
It is one flat block (top module `dbf`) in ASAP7 with 24 SRAM macros, at 1.41 GHz at SS 0.63 V 100 C, and handles 8K at 144 Hz in 4:4:4 or 4:2:0 with 128x128 or 64x64 CTUs.

![Routed layout: above-line store and above mode row in the north band, working store, mode maps and left columns in the south band, logic in the middle band](doc/images/layout.png)

The picture is generated from the GDS by `make picture` (flow/picture.py).

**The design is not signed off.** The last whole sign-off run ended in SIGNOFF FAIL; what is open is listed below and in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 3,761 x 4 = 15,044 | sign-off bench, commit 1717e02 |
| R (rows per cycle) | 2 to 4 | 4 | ID register, same run |
| setup slack, SS, func | at least 0 | -53.1 ps (sign-off) | runs/signoff_first.rst |
| setup slack, SS, bist | at least 0 | -370.9 ps (sign-off) | runs/signoff_first.rst |
| hold slack, FF, every mode | at least 0 | -24.6 ps (sign-off) | runs/signoff_first.rst |
| placed setup slack, SS | at least -35 ps | +9.7 ps | runs/route_probe.rst |
| starting utilization | 66% | 66.3% with taps, 68.5% routed | doc/floorplan.rst, runs/signoff_first.rst |
| SLVT cells | at most 35% | 14.7% | `make check-slvt`, ECO database |
| flops behind clock gates | at least 95% | 99.5% | `make check-gating`, ECO database |
| idle standard-cell power | at most 15% of full load | 1.5% | `make check-power`, ECO database (see note) |
| quarter-rate standard-cell power | at most 40% of full load | 34.5% | `make check-power`, ECO database (see note) |
| SRAM selected without a read or write | never | never | `make check-sram-select`, ECO database |
| static IR drop per rail | at most 2.4% at the workload's power | 1.16% VDD, 1.69% VSS (estimate on the floorplan) | runs/ir_floorplan.rst |
| router DRC and DRC deck | none | 0 and 0 | runs/signoff_first.rst |
| LVS, equivalence, RTL match | pass | pass | runs/signoff_first.rst |
| line and branch coverage | at least 90% | 98.5% and 97.5% | runs/signoff_first.rst |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | doc/verification.rst |
| scan shift through every chain | pass | pass, 16 chains | `make check-scan`, ECO database |
| SRAM clock lead at FF | 40 to 60 ps | -47 to -1.5 ps | `make check-clocks`, ECO database |

The power figures use the testbench's activity on the ECO database's netlist with wires extracted by the flow, at the typical corner.
The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

## Status

Closed:

- the specification, the reference model, the RTL of all units at full size, and a testbench whose twelve runs pass on the RTL in both simulators;
- the flow from synthesis to GDS in about 13 minutes, with no router DRC marker, and DRC, LVS, equivalence and RTL match passing in sign-off;
- throughput, coverage, mutants, SLVT share, clock gating, idle and quarter-rate power, SRAM selects and scan shift.

Open:

- gate-level simulation: every run fails on the routed netlist in its first register cycles, and the resets run hangs on the synthesized netlist from two random starts; sign-off's power and IR checks cannot run until the workload passes there;
- setup after the clock tree (port valids into the root clock-gate enables, filter and decision paths, long wires to the north-band macros), setup and hold in the bist and shift modes, slew at SS, clock-pin slew at the typical corner, and the SRAM clock lead;
- R = 2 is not built: the store and decision units are written for four lanes, so the cell count (88,273 synthesized at R = 4, against the estimate of 74,000) was taken at R = 4 only.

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
