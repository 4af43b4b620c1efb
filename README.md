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

![routed engine with its four banks](runs/route-3_sdiv_engine.png)

The design is **not signed off**. Both levels are routed to GDS and have had a
whole sign-off run. The bank passes (SIGNOFF PASS, run route-2). The top's
run (route-3) leaves open routing (68 M6 spacing markers at bank pins),
slew on 555 signal pins, port-register skew (54 ps against 50), clock slew
on 16 clock pins and static IR drop (4.2% against the top's 1.4%), each listed
with its figure and cause in `signoff/pending`. Flat timing across both levels
passes in the functional mode and misses hold by 0.4 ps at FF in the shift
mode.

The RTL is frozen, and later RTL changes need a reason from a report, a
review or a failing test. The die is 206.604 x 402.840 um (83,228 um2), and
the bank outline is 78.300 x 197.100 um (core 77.220 x 196.020 um at 56%
starting utilization).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 1.0 GHz at SS, 0.63 V, 100 C | bank +89.0 ps worst setup slack at sign-off; top +9.4 ps at sign-off (banks by their timing views); flat +21.3 ps | route-2, ad6a7d1; route-3, 59ba893 |
| hold at SS and FF | no negative slack | bank +35.6 ps (SS), +11.2 ps (FF) at sign-off; top +28.4 ps (SS), +9.4 ps (FF) at sign-off; flat +1.3 ps (func, FF), -0.4 ps (shift, FF) | route-2; route-3 |
| sustained throughput | 8 bins per cycle | 8.000 | bench `workload`, 59ba893 |
| egress read latency | at most 8 cycles, equal for all banks | 7 for each of the four banks | bench `workload`, 59ba893 |
| bank size | about 22,000 cells as placed | 18,825 routed (planned size corrected to 17,000 before the trees) | route-2, ad6a7d1 |
| spine size | about 16,000 cells as placed | 27,122 routed (planned size corrected to 23,000 before the trees) | route-3, 59ba893 |
| engine size | about 104,000 cells and 40 SRAMs | 102,422 cells and 40 SRAMs | route-3, 59ba893 |
| bank utilization | 56% starting | 55.98% | floorplan check, route-2 |
| partition channels | at most 10 um | 6.2 um between rows, 0 to the die edge | floorplan check, route-3 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT only) | `scripts/check_slvt.py` on the routed netlists, route-3 |
| routing layers | bank M1 to M6, top to M7, M8 and M9 power only | bank M2 to M6; top M2 to M7, with M8 and M9 carrying only the grid | route-2; route-3 |
| static IR drop | 2% per rail, shared 0.6% bank and 1.4% top | bank 0.32%; top 4.21% (VDD), 3.62% (VSS), fed at 32 modelled bumps a rail (estimates: SRAM power from the specification's figures and their typical views) | route-2; route-3 |
| RTL coverage | 90% lines and branches | 100% and 100%, in CI | sign-off coverage, 59ba893 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20; bank 28 of 30 and 16 of 20 | sign-off mutants, 59ba893 and ad6a7d1 |
| scan | full scan, chains per clock | 14,077 scan flops on 12 chains (8 through the banks), all shifted in simulation | `scripts/check_scan_shift.sh`, route-3 |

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
checks on the routed netlists: flat timing (`scripts/flat_timing.sh`), the
scan shift simulation (`scripts/check_scan_shift.sh`), the four-state reset
simulation, the SLVT share, the IR-drop split and the floorplan check. It
takes about three hours on 8 threads and fails unless both levels give SIGNOFF
PASS and every own check passes.

The flow runs by stage and level, for example `make place BLOCK=sdiv_bank`
(stages `synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`,
`final`, `gds`, `views`), with each stage saved in `build/<level>/` and
redone only when the content of its inputs changes. The integration notes
(`doc/integration.rst`) list the hand-off views.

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
