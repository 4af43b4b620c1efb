clean-2: make signoff from a clean checkout of commit 8f2a4bf
=============================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 8f2a4bf, with an
empty ``build/``, from 00:34 UTC. The commit carries the bank's budgets per
port group, the top's buffers on slow clock gate enables, the regrouped gated
clock leaves and the wider repair margins (20% slew after global route, 20%
and 25 ps in the routed round).

The bank
--------

The bank was built from its RTL to GDS and its views in 27 minutes and gave
SIGNOFF PASS (28 checks passed; lock, frozen, antenna, rebuilt, levels and
faults not applicable). With the new budgets its tree stage added 2,509 hold
buffers (route-4: 1,802), most of them on the read data and symbol word
outputs, which now hold until 50 ps after the mean clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-4
     - clean-2
   * - verdict
     - PASS
     - PASS
   * - setup at SS
     - +50.9 ps
     - +34.9 ps (the path to ``scan_out[1]``, whose functional budget is now 650 ps)
   * - hold at FF
     - +14.4 ps
     - +10.7 ps
   * - placed cells
     - 19,114
     - 19,781
   * - static drop
     - 0.32%
     - 0.32%
   * - power
     - 85.4 mW
     - 85.4 mW

``signoff run signoff/sdiv_bank.toml --release`` on this bank in the clone
also gave SIGNOFF PASS (11 min 32 s).

The top
-------

The top's tree buffered 15 of 16 clock gate enables slower than 100 ps (one
buffer was taken out again because it lost slack), moved 63 far registers to
nearer leaf buffers and copied 4 leaf buffers. After global route and repair
the flow read +6.1 ps of setup and +7.1 ps of hold (route-4: +15.4 and +8.5);
the worst path was ``tx_ready`` into the transmit skid buffer. Detailed
routing took 50 minutes and ended clean; the routed round began at +2.5 ps of
setup and -1.0 ps of hold.

The round added 161 buffers for 141 slew violations, resized 19 cells for
setup, and added 145 hold buffers; 588 nets changed. Its detailed route then
stopped on DRT-1231 at ``u_egress_reader/u_fifo/g_entry[5].beat[244]/SE``, a
scan enable pin of the egress FIFO, as route-5's did on a neighbouring flop.
The flow of this commit moved that cell (it did not move: detailed placement
left the padded cell where it stood), routed its nine nets again and ran the
detailed route once more in the same session. That route passed the pin but
began with 15,521 violations and ended, after 64 passes, with 1,274 (822
shorts, most of them on the round's new nets in the spine's middle column).
The stage did not check the router's violations, so it went on, and the run
was stopped by hand during the top's views, before the top's sign-off.

So this build is not signed off. Two changes followed (commits bcd94bb and
cffc6c1): a stop on DRT-1231 now ends the stage with the cell's name in
``eco_avoid.txt``, and ``flow/lib/eco_loop.sh`` runs the round again with a
placement blockage around each such cell while the round's cells are placed;
and the stage fails if the router leaves any violation.

The repair round again, in the same clone
-----------------------------------------

The clone was brought to those commits and only the top's repair round and the
stages after it were made again (``make gds views report BLOCK=sdiv_engine``),
on the routed database of the build above. The round is deterministic: each try
repaired the same cells, changed the same 588 nets and stopped at the same pin.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - try (commit)
     - outcome
   * - 1 (bcd94bb)
     - DRT-1231 at the start of the first pass; the cell was written to
       ``eco_avoid.txt``
   * - 2 (bcd94bb), blockage around the flop
     - stopped in the placement check, which counted the cells under the
       blockage (fixed in cffc6c1)
   * - 2 (cffc6c1), blockage around the flop
     - DRT-1231 on the same pin, 30% into the first pass
   * - 2 (1e43102), blockage and the flop kept as routed
     - DRT-1231 on the same pin, 40% into the first pass; the loop was
       stopped, since a third try would repeat the second

The round with route-4's margins (10% slew, 10 ps setup) was also run by hand
on the same routed database: it changed 431 nets and stopped on the same pin,
40% into the first pass. So the wider margins are not the cause either.

In the database of the first run the flop stood two sites east of its routed
place with its master unchanged, although the round holds unchanged cells in
place; where it stood in the later tries was not read. Keeping new cells
clear of it and keeping it out of repair did not help, so a new neighbour is
not the cause, and its move is not shown to be.
The scan enable net of the flop (25 pins, driven by a BUFx2 that placement
repair inserted) is one lead left: the round's slew repair may rebuild it, and
the incremental global route then gives it new guides. The other is to route
every signal net again on the kept guides, as a last try of the loop.

Every net routed again (eco-2)
------------------------------

Commit a661ea9 makes every try after such a stop route all signal nets again
on the kept guides. That try was run by hand on the same routed database
(``run_eco.tcl`` with the flop named in ``eco_avoid.txt``, 8 threads), not
through ``make``: the round repaired as before, 29,038 routed nets lost their
wires, and the detailed route passed the pin and ended clean after seven passes
(13,916, 2,683, 2,079, 42, 9, 9 and 0 violations) in 47 minutes. After the
final stage, sign-off ran only ``slack``, ``clocks``, ``electrical`` and
``routing`` on it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - eco-2
   * - setup at SS
     - +10.1 ps
   * - hold
     - +4.1 ps (FF)
   * - clock pin slew
     - 50.4 ps (limit 60)
   * - port register skew
     - 40.5 ps (limit 50)
   * - routing
     - passed, no marker
   * - signal slew
     - 1 pin over: 322.1 ps at ``place4929/A`` against 320 ps (both modes
       at SS)

So the top built on the clean-2 bank meets timing and the clock limits, and
misses by one slew of 2.1 ps. The rest of its sign-off, flat timing, the bank
budget check and the other own checks were not run on it, and ``make
signoff`` at commit a661ea9 has not been run: its top's repair round would
stop once on the pin and then take this path.
