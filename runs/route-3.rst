route-3: the top routed to GDS, its first whole sign-off run and flat timing
===========================================================================

The top was taken from synthesis to GDS at commit 59ba893 on the routed views
of the bank of route-2, and signed off whole (``signoff run
signoff/sdiv_engine.toml --record``). The flat timing script, the scan shift
simulation, the four-state reset check and the SLVT check then ran on the two
routed netlists. The engine now holds 102,422 cells (27,122 in the spine and
18,825 in each bank) and 40 SRAMs.

Two earlier top runs and a third try at global route decided the changes that
went into this one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (SS, ps)
     - first try
     - second try
     - route-3
   * - worst setup at the tree
     - -297.7
     - -16.4
     - +35.7
   * - worst setup at global route
     - -260.7
     - -17.2
     - +25.8
   * - worst hold at global route
     - +6.6
     - +9.8
     - +5.7
   * - worst path
     - ``tx_ready`` into the gate of the transmit skid register
     - ``u_reset_sync`` to ``tx_valid``
     - 

The first try missed a clock-gating check by 260.7 ps::

    Startpoint: tx_ready (input port clocked by clk)
    Endpoint: u_tx_mapper/u_skid/u_out_gate (rising clock gating-check end-point clocked by clk)
                               -260.7   slack (VIOLATED)

The gate is clocked about 300 ps before the port registers, and ``tx_ready``
arrives 550 ps after their mean clock, so no placement could close it. The
gate now opens on any held or arriving beat, and ``tx_ready`` selects between
loading and holding at the register (commit e4dd1e7). Setup repair in that run
also chased 5,361 paths from ``scan_en`` to the SE pins, timed at 1 ns from
its 400 ps input delay, although no timed mode lets ``scan_en`` switch. The
flow now leaves setup from ``scan_en`` out, and keeps its hold.

The second try missed the transmit budget on ``tx_valid`` by 17.2 ps. The
synchronized reset gates it, and the synchronizer sat beside the clock pin at
the north edge, 400 um from the transmit port. Its two flops are now fenced at
the middle of the spine, which gave +2.7 ps of worst setup at global route in
a third try and +25.8 ps in this run. The scan shift check on the second try's
netlist found that the tie-low net of the spare scan outputs kept the name ``scan_out[8]`` after stitching and also fed
the valid flops of the two reset stations, which only ever held a constant.
The reset relays became plain registers of their own (commit 245aa6f), and
the routed repair round renames any net left under a port's name.

Detailed routing converged to 68 markers at the fourth pass, every one an M6
spacing between a bank pin and the bank's own supply strap::

    [INFO DRT-0199]   Number of violations = 68.
    Metal Spacing       68

A bank M6 pin 32 nm wide lies 64 nm from a 288 nm strap, where the M6 spacing
table asks 72 nm from a wide wire. Inside the bank the pin is reached from
below, but at the top the wire lands on it along the track. The bank's pin
placer (``flow/lib/pins.tcl``) keeps a pin centre only 0.08 um from a strap,
where 0.088 um is needed. The router now stops after eight passes, since the
earlier top run repeated these markers for over an hour.

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - sign-off, route-3
   * - setup slack at SS, func
     - +9.4 ps
   * - hold slack at SS, TT, FF
     - +28.4, +17.1, +9.4 ps
   * - clock insertion at SS (mean), port skew
     - 509 ps, 54.2 ps against 50 (fails)
   * - clock slew at TT
     - 134.9 ps against 60 on 16 of 6,713 clock pins (fails)
   * - signal slew at SS
     - 555 pins over 320 ps, worst 484 ps (fails)
   * - router markers
     - 68 (fails)
   * - DRC
     - 0 on 173 of the 861 windows (140,543 markers in the 18 rules that stock blocks also break)
   * - LVS, equivalence, crossings, gate-level simulation
     - pass
   * - power at TT on the workload
     - 347.3 mW, of which 341.3 mW in the four banks at their own runs' 85.3 mW (an estimate)
   * - static IR drop at the modelled bumps
     - 4.21% on VDD, 3.62% on VSS against 1.4% (fails, an estimate)

The first whole run gave SIGNOFF FAIL with 22 checks passed. Besides the
misses above it failed ``structure`` (eight AHB-Lite inputs that the slave
never reads: HBURST, HPROT and the sequential bit of HTRANS), ``crossings``
(the top had no ``[[crossing]]`` entries yet) and ``levels`` (the bank's run
was older than the reset-station change in ``rtl/sdiv_engine.sv``, which the
bank's own bench reads). The inputs are now listed under ``[[allow]]`` with
their reason, the crossings of ``cdc_bridge`` have their entries, and the bank
was signed off again (SIGNOFF PASS). A second whole run of the top on the same
layout then gave SIGNOFF OPEN: every failing item is in ``signoff/pending``.

The IR drop is worst in the middle of the banks. The grid feeds each bank from
M9 through M8 straps every 21.6 um and M7 straps every 8.64 um onto the
bank's M6 pins, and at about 5 W/mm2 that path is too thin. The signal slew
misses sit on select nets of the write crossbar, which the routed repair
round does not repair. Both wait for the next top run.

Flat timing
-----------

``scripts/flat_timing.sh build/sdiv_engine build/sdiv_bank build/flat_timing``
linked both routed netlists and read the bank's SPEF once for each copy. Every
net was annotated and every register clock pin had a clock.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 14 18 18

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold inside a bank
     - hold across a boundary
   * - func
     - SS
     - +21.3
     - +18.4
     - +37.4
     - +18.5
   * - func
     - FF
     -
     - +1.3
     - +11.2
     - +1.3
   * - shift
     - SS
     - +775.0
     - +11.4
     - +37.4
     - +18.5
   * - shift
     - FF
     -
     - -0.4
     - +11.2
     - +1.3

Hold inside the banks is the same as the bank alone (+11.2 ps at FF), so the
bank's margin holds. The one miss is on ``ing_data`` into the ingress port
registers in the shift mode at FF (-0.4 ps, TNS -2.3 ps). Flat timing sets the
port budgets against the mean clock arrival of the whole engine, banks
included, which is later than the spine's mean that the top's sign-off uses.

Own checks on the routed netlists
---------------------------------

* Scan shift: 12 chains, 14,077 scan flops, every one on a chain, all shifted
  correctly (chains 0 to 7 of 921 flops through the banks, 8 to 10 of 2,177 or
  2,178, 11 of 177 on ``hclk``). The four plain flops are the two reset
  synchronizers.
* Four-state reset simulation on both netlists: 15 checks, none failed.
* SLVT share: 0% at both levels.
* Floorplan check of the top: 19 items, none failed.

Next work, not run yet: the bank with its pins moved off the strap tracks
(a margin of 0.12 um in ``place_edge_pins``), a top grid that carries the
banks' current (wider and denser M7 to M9), a routed repair round with slew
repair, and clock leaf nets that stay within their cluster (the worst clock
slew is on a leaf net that runs 160 um, from y = 43 to 203 um). On the routed
top, ``repair_design`` alone inserted 139 buffers on 112 nets and left one pin
over the slew limit, but it took the worst hold slack to -16.5 ps, so the round needs
its hold repair and an incremental route after it. This was a trial in a
scratch session, not part of the run.

.. image:: route-3_sdiv_engine.png
   :width: 250
