route-1: the bank from placement to GDS, and its first whole sign-off run
=========================================================================

The bank was taken from placement through the clock tree, timing repair,
global and detailed routing, a routed ECO stage, fill and the GDS stream at
commit 0b6dd91, and then signed off whole (``signoff run
signoff/sdiv_bank.toml --record``). The verdict is SIGNOFF OPEN, with 26
checks passed and only ``structure`` open: ``scan_in`` is unread and
``scan_out`` is tied low, because the bank's chains are not stitched yet
(``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - flow's own report
     - sign-off
   * - setup slack at SS, func
     - +116.8 ps
     - +116.8 ps
   * - hold slack at SS, TT, FF
     - +33.5, +22.2, +12.2 ps
     - +33.5, +21.9, +12.0 ps
   * - clock insertion at SS (mean, registers)
     - 264 ps
     - 264 ps
   * - clock skew, port skew
     - 43 ps spread at SS
     - 43 ps, 16 ps
   * - router violations, DRC
     - 0
     - 0 (20,764 markers in the rules that stock blocks also break)
   * - placed cells, utilization
     - 19,062
     - 59.2%
   * - power at TT on the workload
     -
     - 85.3 mW, of which 82.2 mW in the SRAMs (an estimate)
   * - static IR drop
     -
     - 0.32% (2.2 mV), against the bank's share of 0.6% (an estimate)

The tree runs from the clock pin at the middle of the spine-facing edge with
the SRAM clock pins on the register tree. At SS the SRAMs are clocked at
232 ps and the registers at 245 to 288 ps. Detailed routing converged to 0
violations in its own passes, and the ECO stage left it at 0::

    [INFO DRT-0199]   Number of violations = 0.

The worst setup path is still in the lanes (``u_lane0.product_iq[6]`` to
``u_lane0.imag_part[17]``), now with the gated clock of the lane's second
stage at both ends.

The first attempt of the final stage stopped on ``DPL-0050 No fillers found
for RVTN``, because the fill list named only LVT fillers, and the filler
placer matches the threshold implant of each gap, which is RVT beside the RVT
clock gates and taps. Both flavours are now offered. The grid had left 24 nm M5 pin
slivers at the north and south edges, which the floorplan check caught; the
M5 straps no longer reach the boundary, and the supply pins are on M6 only.

Not run yet: the top on the routed bank views, flat timing across both
levels, and the scan stitching that closes ``structure``. The figures that
rest on the SRAMs' typical-only views (their paths, power and IR drop) are
estimates.

.. image:: route-1_sdiv_bank.png
   :width: 250
