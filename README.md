# Spectral division engine

`sdiv_engine` is the banked spectral-division and subcarrier-mapping engine of an
automotive OFDM MIMO radar waveform controller. It streams the symbols of four
transmit antennas to their IFFTs, divides the received FFT bins of eight
channels by the reciprocal of the symbol that owns each subcarrier, keeps the
quotients in ping-pong SRAM pages and returns every transmit-receive pair in
ascending frequency. It is built in ASAP7 at 1.0 GHz as a top level (a
vertical spine of crossbars, stations, index generator, egress reader,
transmit mapper and AHB-Lite slave) with four copies of the hardened bank
partition `sdiv_bank`, each with two division lanes and ten SRAMs.

![routed engine with its four banks, run clean-6](runs/clean-6_sdiv_engine.png)

**Status.** The current RTL, release 1.2, is signed off. `make signoff` in a
fresh clone of commit 63cb494 with an empty `build/` (clean-6,
`runs/clean-6.rst`) built both levels from their RTL to GDS and the hand-off
views in 3 hours 52 minutes and ended SIGNED OFF: SIGNOFF PASS at both levels
(bank 28 checks passed, top 29), flat timing in both modes at SS and FF, the
bank port budgets and every own check. `signoff run --release` gives SIGNOFF
PASS at both levels on that build (`runs/release-1.2.txt`). Release 1.1
(clean-5, commit 9ee64c7) is the RTL before the transmit mapper took a new
frame only at the edge that transfers the last beat before it. There a second
strobe in the last 16 beats before the transmit boundary did not replace the
waiting set (`doc/interface.rst`, Frames).

The RTL is frozen, and later RTL changes need a reason from a report, a
review or a failing test. The die is 206.604 x 402.840 um (83,228 um2), and
the bank outline is 78.300 x 197.100 um (core 77.220 x 196.020 um at 56%
starting utilization).

## Targets and results

The figures are those of clean-6 (commit 63cb494; `runs/clean-6.rst`).
Figures on paths through the SRAMs, and power and IR drop, rest on the SRAMs'
typical-only views and the specification's SRAM power, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 1.0 GHz at SS, 0.63 V, 100 C | worst setup slack at sign-off: bank +34.9 ps, top +30.1 ps; flat +30.1 ps | clean-6 |
| hold at SS and FF | no negative slack | bank +10.7 ps (FF); top +3.0 ps (FF); flat +17.5 ps (SS), +3.0 ps (FF, both modes; +12.3 ps on paths inside the banks and +15.1 ps on paths across their boundary) | clean-6 |
| sustained throughput | 8 bins per cycle | 8.000 | sign-off bench `workload`, clean-6 |
| egress read latency | at most 8 cycles, equal for all banks | 7 for each of the four banks | sign-off bench `workload`, clean-6 |
| bank size | about 22,000 cells as placed | 19,781 routed (planned size corrected to 17,000 before the trees) | clean-6 |
| spine size | about 16,000 cells as placed | 28,371 routed (planned size corrected to 23,000 before the trees) | clean-6 |
| engine size | about 104,000 cells and 40 SRAMs | 107,495 cells (28,371 and 4 x 19,781) and 40 SRAMs | clean-6 |
| bank utilization | 56% starting | 55.98% | floorplan check, clean-6 |
| partition channels | at most 10 um | 6.2 um between rows, 0 to the die edge | floorplan check, clean-6 |
| port budgets | written for every partition port | per port group in `constraints/sdiv_bank.budgets.csv`; met at SS (worst +5.2 ps, `rd_data[6]` of `u_bank0`) and at FF (worst +0.8 ps, `tbl_wdata[14]` of `u_bank2`; `runs/bank_budgets.txt`) | `scripts/check_bank_budgets.sh`, clean-6 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT only) | `scripts/check_slvt.py` on the routed netlists, clean-6 |
| routing layers | bank M1 to M6, top to M7, M8 and M9 power only | bank M2 to M6; top M2 to M7, with M8 and M9 carrying only the grid | clean-6 |
| static IR drop | 2% per rail, shared 0.6% bank and 1.4% top | bank 0.32%; top 0.57%, fed at 32 modelled bumps a rail (estimates) | clean-6 |
| clock pin slew | 60 ps at TT | 53.4 ps at sign-off; own measure at register clock pins 58.6 (SS), 53.4 (TT), 52.5 ps (FF), and 36.2, 25.4 and 19.9 ps at the banks' `clk` pins | clean-6, `reports/clock_slew.rpt` |
| port register skew | 50 ps from the mean at SS | 20.8 ps at sign-off; own measure of the clock arrival at SS: north group 523.9 to 544.4 ps, south group 519.3 to 547.5 ps, around the registers' mean of 540.1 ps | clean-6, floorplan record |
| RTL coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage, clean-6 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20; bank 29 of 30 (3 more proved equivalent) and 20 of 20 | sign-off mutants, clean-6 |
| scan | full scan, chains per clock | 14,068 scan flops on 12 chains (8 through the banks), all shifted in simulation of the routed netlists | `scripts/check_scan_shift.sh`, clean-6 |

## Using the repository

The test command, which CI runs on every change, is

    make test

It runs `signoff` on the RTL (lock, design, bench, coverage and mutants at the
top, bench at the bank), takes the bank through placement with the flow's own
checks, runs `signoff run --early` on the placed bank and the synthesized top,
holds the placed bank to the floorplan and scan targets, shifts the placed
bank's scan chains in simulation, and runs every own check on the case that
it must fail (`tests/cases`).

The verdict comes from

    make signoff

which builds both levels from the RTL to GDS and the hand-off views, runs the
whole `signoff` on the bank and then on the top, and then the project's own
checks on the routed netlists: the pin order of the bank copies, flat timing
(`scripts/flat_timing.sh`), the bank port budgets
(`scripts/check_bank_budgets.sh`), the scan shift simulation
(`scripts/check_scan_shift.sh`), the four-state reset simulation, the SLVT
share, the IR-drop split and the floorplan check. It takes about four hours
on 8 threads and fails unless both levels give SIGNOFF PASS and every own
check passes. Its last run, clean-6 (63cb494), took 3 hours 52 minutes and
ended SIGNED OFF (`runs/clean-6.rst`).

The flow runs by stage and level, for example `make place BLOCK=sdiv_bank`
(stages `synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`,
`touch` at the top, `final`, `gds`, `views`), with each stage saved in
`build/<level>/` and redone only when the content of its inputs changes. The integration notes
(`doc/integration.rst`) list the hand-off views and the partition budgets,
and the floorplan record (`doc/floorplan.rst`) gives the outline, macros,
channels, pins, grids and clock figures of both levels; its tables are
written by `make floorplan-record RUN=<run>` from the routed databases.

The project needs these tools on the PATH: `signoff` (the sign-off command,
configured in `signoff/`), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top, the spine (`rtl/spine`), the bank (`rtl/bank`), wrappers (`rtl/common`) and the SRAM models (`rtl/macros`) |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | the Tcl flow: shared stages in `flow/lib`, one folder per level |
| `signoff/` | sign-off configuration and locked limits for each level |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the run table and the records of the runs |
| `scripts/`, `tests/` | the project's own checks and the cases on which each must fail |
