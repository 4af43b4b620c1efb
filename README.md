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

![routed engine with its four banks](runs/route-4_sdiv_engine.png)

The design is **not signed off**, and release 1.0 is not made. The bank gives
SIGNOFF PASS, also with `signoff run --release`, in the clean build clean-2
(commit 8f2a4bf), now built to port budgets per port group that were drawn
from the routed top (`constraints/sdiv_bank.budgets.csv`). The top of the
same build did not finish: its routed repair round stops with DRT-1231 on a
scan enable pin of the egress FIFO, and neither routing again in the same
session, nor keeping new cells clear of that flop, nor keeping the flop as
routed got past it (`runs/clean-2.rst`). Routing every net again on the kept
guides did: run by hand on that database (eco-2), the round routed clean, and
sign-off's `slack`, `clocks` and `routing` passed (setup +10.1 ps, hold +4.1
ps, clock slew 50.4 ps, port skew 40.5 ps), with one signal pin at 322.1 ps
against 320. The flow now takes that path on the try after such a stop
(commit a661ea9), but `make signoff` has not been run at that commit, and the
top's whole sign-off, flat timing and the own checks on a top built on the new
bank have not run.

The last top signed off whole is route-4 (flow of commit b698f65): it misses
setup by 3.8 ps on one clock gating check, slew by up to 10 ps on 3 signal
pins, and clock slew at TT by 4.6 ps on one clock pin, and passes everything
else, including the static drop (0.57% against the top's 1.4%), the
port-register skew (27 ps against 50) and routing and DRC. The wider routed
repair round run on route-4's routed database (`runs/eco-1.rst`) routes clean
and passes those three items at sign-off, setup by 0.5 ps; a whole sign-off
run of that hand-made top passed every check but `record`, which its new
buffers moved by 2.06% of cell area. Flat timing of
route-4 misses the same 3.9 ps of setup and meets hold in both modes at SS and
FF. The bank's new budgets are met on every pin of the route-4 top
(`runs/bank_budgets.txt`). Each open item stands with its figure and cause in
`signoff/pending`.

The RTL is frozen, and later RTL changes need a reason from a report, a
review or a failing test. The die is 206.604 x 402.840 um (83,228 um2), and
the bank outline is 78.300 x 197.100 um (core 77.220 x 196.020 um at 56%
starting utilization).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 1.0 GHz at SS, 0.63 V, 100 C | bank +34.9 ps worst setup slack at sign-off; top on the clean-2 bank +10.1 ps (sign-off `slack` only); top -3.8 ps in route-4, the last whole top sign-off; flat -3.9 ps (route-4) | bank clean-2, 8f2a4bf; top eco-2, a661ea9; route-4, b698f65 |
| hold at SS and FF | no negative slack | bank +34.9 ps (SS), +10.7 ps (FF); top +21.0 ps (SS), +9.8 ps (FF); flat +11.0 ps (SS), +6.2 ps (func, FF), +2.6 ps (shift, FF) | bank clean-2, 8f2a4bf; top and flat route-4, b698f65 |
| sustained throughput | 8 bins per cycle | 8.000 | bench `workload`, b698f65 |
| egress read latency | at most 8 cycles, equal for all banks | 7 for each of the four banks | bench `workload`, b698f65 |
| bank size | about 22,000 cells as placed | 19,781 routed (planned size corrected to 17,000 before the trees) | clean-2, 8f2a4bf |
| spine size | about 16,000 cells as placed | 28,481 routed (planned size corrected to 23,000 before the trees) | route-4, b698f65 |
| engine size | about 104,000 cells and 40 SRAMs | 104,937 cells and 40 SRAMs | route-4, b698f65 |
| bank utilization | 56% starting | 55.98% | floorplan check, route-4 |
| partition channels | at most 10 um | 6.2 um between rows, 0 to the die edge | floorplan check, route-4 |
| port budgets | written for every partition port | per port group in `constraints/sdiv_bank.budgets.csv`; met on every pin of the route-4 top, 17.0 ps left at SS and 0.6 ps at FF; not yet read on a top built on the clean-2 bank | `scripts/check_bank_budgets.sh`, route-4 top, 4300224 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT only) | `scripts/check_slvt.py` on the routed netlists, route-4 |
| routing layers | bank M1 to M6, top to M7, M8 and M9 power only | bank M2 to M6; top M2 to M7, with M8 and M9 carrying only the grid | route-4 |
| static IR drop | 2% per rail, shared 0.6% bank and 1.4% top | bank 0.32% (clean-2); top 0.57% (VDD), 0.56% (VSS), fed at 32 modelled bumps a rail; 0.89% for both levels (estimates: SRAM power from the specification's figures and their typical views) | route-4, b698f65 |
| clock pin slew | 60 ps at TT | 64.6 ps on 1 of 6,713 pins; own measure at register clock pins 78.6 (SS), 64.6 (TT), 58.3 ps (FF), and 83.7, 77.1 and 74.6 ps at the banks' `clk` pins | route-4, `reports/clock_slew.rpt` |
| port register skew | 50 ps from the mean at SS | 27.0 ps; north group 470 to 498 ps and south group 474 to 521 ps around a mean of 497 ps | route-4, b698f65 |
| RTL coverage | 90% lines and branches | 100% and 100%, in CI | sign-off coverage, 5d93f9b |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20; bank 28 of 30 and 16 of 20 with the bench alone, 29 of 30 and 20 of 20 with the bank's SRAM checks | sign-off mutants, route-4 and 5d93f9b |
| scan | full scan, chains per clock | 14,077 scan flops on 12 chains (8 through the banks), all shifted in simulation | `scripts/check_scan_shift.sh`, route-4 |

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
share, the IR-drop split and the floorplan check. It takes about three and a
half hours on 8 threads and fails unless both levels give SIGNOFF PASS and
every own check passes. Its last run from a clean checkout is recorded in
`runs/clean-2.rst`, whose top stopped in its routed repair round (see above).

The flow runs by stage and level, for example `make place BLOCK=sdiv_bank`
(stages `synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`,
`final`, `gds`, `views`), with each stage saved in `build/<level>/` and
redone only when the content of its inputs changes. The integration notes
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
