route-2: the bank with stitched scan chains, signed off
=======================================================

The bank was rebuilt from the floorplan at commit ad6a7d1 with its two scan
chains stitched at placement (921 flops each, ordered by clock net) and the
SRAM clock pins hung four levels above the leaves of the register tree. A
whole sign-off run on this layout (``signoff run signoff/sdiv_bank.toml
--record``) gives SIGNOFF PASS with 27 checks passed. ``structure`` now
passes, so its two pending rows were removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-1 (unstitched)
     - route-2 (stitched)
   * - setup slack at SS, func
     - +116.8 ps
     - +89.0 ps
   * - hold slack at SS, TT, FF
     - +33.5, +21.9, +12.0 ps
     - +35.6, +21.3, +11.2 ps
   * - clock insertion at SS (mean), skew, port skew
     - 264 ps, 43 ps, 16 ps
     - 264 ps, 46 ps, 15 ps
   * - clock slew at TT (worst clock pin)
     - 
     - 43.3 ps (limit 60)
   * - router violations, DRC
     - 0, 0
     - 0, 0 (20,742 markers in the rules that stock blocks also break)
   * - placed cells, utilization
     - 19,062, 59.2%
     - 18,825, 59.1%
   * - wire length
     - 150,200 um
     - 155,175 um
   * - power at TT on the workload
     - 85.3 mW
     - 85.3 mW (82.2 mW in the SRAMs, an estimate)
   * - static IR drop (VDD, VSS)
     - 0.32%
     - 0.31%, 0.32% against the bank's 0.6% share (an estimate)

The worst setup path is in a lane (``u_lane0.product_qi[3]`` to
``u_lane0.imag_part[17]``). The worst hold path is the scan input into the
first flop of chain 0 (``scan_in[0]`` to ``u_lane1.imag_part[17]/SI``), at
35.6 ps at SS. The tree took 11 delay buffers, and hold repair inserted 536
buffers after the tree and 1,025 in the routed repair round, most of them on
the shift paths between neighbouring flops of a chain.

The timing views for the top (``build/sdiv_bank/views``) were written from
this database, one corner a session, from the bank's SDC without a driving
cell on the inputs. The figures that rest on the SRAMs' typical-only views
(their paths, power and IR drop) are estimates. Flat timing across both
levels has not been run on this bank yet.

.. image:: route-2_sdiv_bank.png
   :width: 250
