placement-1: first synthesis and placement of both levels
=========================================================

Both levels were synthesized from the full RTL at commit 638bfda and placed on
the floorplans of the specification, with scan flops and clock gates in, at SS
with 5% OCV and 30 ps of setup uncertainty. The clock was ideal, and
parasitics were estimated from placement and then from the global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sdiv_bank
     - sdiv_engine
   * - cells after synthesis
     - 16,263 (2,134 um2)
     - 21,569 (3,248 um2)
   * - flops, clock gates
     - 1,842, 15
     - 6,715, 31
   * - Vt mix
     - LVT only (15 RVT clock gates)
     - LVT only (31 RVT clock gates)
   * - placed cells, taps
     - 16,882, 3,268
     - 22,861, 3,711
   * - outline
     - core 77.22 x 196.02 um
     - die 206.60 x 402.84 um
   * - utilization
     - 56.0% at floorplan, 58% placed
     - 79% placed (banks as macros)
   * - worst setup slack, placement / global route
     - +131.0 / +112.6 ps
     - +21.8 / +59.8 ps
   * - hold before the clock tree
     - -13.6 ps
     - -1.9 ps
   * - global-route overflow
     - 0 (M3 34.6% used)
     - 0 (M3 40%, M5 29%)

Both levels are more than 15% off their planned sizes as placed (bank 16,882
against 22,000, spine 22,861 against 16,000), so the specification now plans
17,000 and 23,000 cells. No logic was added or removed for that.

The bank's ten worst paths all lie in the lanes, in the reduction and final
add stages, 16 to 17 cells deep with 665 to 721 ps in cells and under 10 ps in
wires, so the lane's depth and not its placement sets the bank's margin::

    140.0   17 cells  707 ps  u_lane1.product_iq[5] -> u_lane1.imag_part[17]
    162.9   17 cells  694 ps  u_lane0.rows_qi[7]    -> u_lane0.product_qi[30]

The top's worst path at placement ran from the reset synchronizer at the north
end to ``tx_valid`` at the south edge, where the synchronized reset gates the
handshake output (8 cells, 94 ps of wire over about 400 um, +21.8 ps). With
global-route parasitics it closed at +59.8 ps. It stays on the watch list for
the clock tree, because it is the one combinational path that spans the
spine.

Two faults of the first attempt were fixed before this run. The south write
station was placed about 300 um from its row, so bank inputs arrived up to
440 ps after the clock against their 200 ps budget. Fences put the south
write and table stations beside the pins that they drive, and 72 of the 76
bank-input groups now arrive within 200 ps (the worst is ``tbl_index`` of
``u_bank3`` at 238 ps). The scan-enable net had reached a 25 ns slew, because
case analysis made buffering skip it, and the netlist stages now leave it
free.

Not checked in this run: the clock trees, hold repair, routing and every
sign-off check beyond ``--early``, which passed at both levels (lock, taps,
sdc, constrained, exceptions).

.. image:: placement-1_sdiv_engine.png
   :width: 300
