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

![routed bank partition](runs/route-1_sdiv_bank.png)

The design is **not signed off**. The bank is routed to GDS, and its whole
sign-off run is OPEN with every check passed but `structure`, which waits for
the scan chains to be stitched (`signoff/pending`). The top is placed with
positive setup slack; its clock tree, routing, GDS and sign-off run, flat
timing across both levels and the scan chains are the next work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock | 1.0 GHz at SS, 0.63 V, 100 C | bank +116.8 ps worst setup slack at sign-off (extracted); top +59.8 ps at placement (global-route parasitics, ideal clock) | route-1, 0b6dd91; placement-1, 638bfda |
| hold at SS and FF | no negative slack | bank +33.5 ps (SS), +12.0 ps (FF) at sign-off; top not yet measured | route-1, 0b6dd91 |
| sustained throughput | 8 bins per cycle | 8.000 | bench `workload`, ec476cb |
| egress read latency | at most 8 cycles, equal for all banks | 7 for each of the four banks | bench `workload`, ec476cb |
| bank size | about 22,000 cells as placed | 16,882 placed, 19,062 routed (planned size corrected to 17,000) | placement-1, route-1 |
| spine size | about 16,000 cells as placed | 22,861 placed (planned size corrected to 23,000) | placement-1, 638bfda |
| bank utilization | 56% starting | 55.98% | floorplan check, dc93b1c |
| partition channels | at most 10 um | 6.2 um between rows, 0 to the die edge | floorplan check, dc93b1c |
| SLVT share | at most 25% of cells | 0% at both levels (LVT only) | `scripts/check_slvt.py`, dc93b1c |
| routing layers | bank M1 to M6, top to M7, M8 and M9 power only | bank routed on M2 to M6; top not routed yet | route-1, 0b6dd91 |
| static IR drop | 2% per rail, shared 0.6% bank and 1.4% top | bank 0.32% (estimate: SRAM power from the specification's figures); top not measured | route-1, 0b6dd91 |
| RTL coverage | 90% lines and branches | 100% and 100% | sign-off coverage, ec476cb |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20; bank 28 of 30 and 16 of 20 | sign-off mutants, ec476cb and 0b6dd91 |

## Using the repository

The test command, which CI runs on every change, is

    make test

It runs `signoff` on the RTL (lock, design, bench, coverage and mutants at the
top, bench at the bank), takes the bank through placement with the flow's own
checks, runs `signoff run --early` on the placed bank and the synthesized top,
and holds the placed bank to the floorplan and scan targets
(`scripts/check_floorplan.sh`, which `tests/cases/floorplan_bad` shows failing
on a bad copy).

The flow runs by stage and level, for example `make place BLOCK=sdiv_bank`
(stages `synth`, `floorplan`, `gplace`, `place`, `cts`), with each stage saved
in `build/<level>/` and redone only when the content of its inputs changes.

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
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of the runs |
| `scripts/`, `tests/` | the floorplan and scan check and its bad case |
