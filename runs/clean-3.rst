clean-3: make signoff from a clean checkout of commit 0596898 (release 1.0)
============================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 0596898, with an
empty ``build/``, from 05:50 UTC. The commit carries the top's touch-up round
(``make touch``, ``runs/touch-1.rst``) and top timing views written without
the input driver. While the build ran, the checkout was moved on to the
commits that record touch-1 and its figures (``runs/``) and that mend the flat
timing script (it failed on an unset variable when every session passed);
none of them changes an input of a stage, and the own checks, which run from
the checkout when their step comes, ran with the mended script.
After the build, the clone was brought to commit 2583230 and ``make gds
views report`` was run for each level there (``THREADS=8``): every stage of
both levels, 29 in all, reported up to date, so the build is that of the flow
of the release.

The bank
--------

The bank was built from its RTL to GDS and its views in 29 minutes (05:50 to
06:19). Its abstract, its three timing views and its pin order file are
byte for byte those of clean-2.
Its whole sign-off gave SIGNOFF PASS (28 checks passed; lock, frozen,
antenna, rebuilt, levels and faults not applicable): setup +34.9 ps (SS),
hold +10.7 ps (FF), 19,781 placed cells, cell area 2,579.3 um2, static drop
0.32%, power 85.4 mW (estimate: the SRAMs' power comes from their typical
views and the specification's figures), clock pin slew 47.1 ps, port skew
20.4 ps. ``signoff run signoff/sdiv_bank.toml --release`` on the same build
gave SIGNOFF PASS as well (12 min 33 s).

The top
-------

The top's stages up to detailed routing gave the same databases as clean-2
(``5_route.odb`` is the same file). Global route read -14.7 ps of setup and
-3.4 ps of hold before its repair and +6.1 and +7.1 ps after it; detailed routing took 56 minutes (06:34 to
07:30) and ended clean. The routed repair round began at +2.5 ps of setup and
-1.0 ps of hold; it found 141 slew violations (161 buffers in 118 nets, 43
cells resized), resized 19 cells for setup and added 145 hold buffers, and
changed 588 nets. Its detailed route stopped with DRT-1231 on
``u_egress_reader/u_fifo/g_entry[5].beat[244]/SE``, as in clean-2; the second
try routed all 29,038 nets again on the kept guides and ended clean after
seven passes (13,916, 2,683, 2,079, 42, 9, 9 and 0 violations), as eco-2 did
by hand. The round ended at 08:28.
The touch-up round (08:28 to 09:03) read one pin over the slew limit on the
round's own extraction, as touch-1 did on eco-2: it inserted 6 buffers in
the 4 nets over 288 ps. Its first try stopped with DRT-1231 on
``u_egress_reader/u_fifo/g_entry[7].beat[74]/SE``; the second routed the
five nets of that flop again as well (15 nets) and ended clean after four
passes (469, 274, 267 and 0 violations), as in touch-1. The final database,
its reports, the GDS, the views and the pin order file followed by 09:09.

Its whole sign-off gave SIGNOFF PASS (29 checks passed; lock, frozen,
antenna, rebuilt and faults not applicable), in 29 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - clean-3
   * - setup at SS
     - 0
     - +10.0 ps (func)
   * - hold
     - 0
     - +4.4 ps (FF, both modes)
   * - clock pin slew
     - 60 ps at TT
     - 50.4 ps
   * - port register skew
     - 50 ps at SS
     - 40.6 ps
   * - static drop
     - 1.4% (the top's share)
     - 0.57% (estimate)
   * - power
     - none
     - 347.5 mW, 341.5 of it in the SRAMs (estimate)
   * - placed cells, cell area
     - none
     - 27,971; 4,384.6 um2 (with the banks, 80.0% of the core)
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
   * - record
     - within 2% of ``runs/signoff.csv``
     - passed (the top's figures were recorded from touch-1)

``signoff run signoff/sdiv_engine.toml --release`` on the same build, run
after ``make signoff`` had finished the top's sign-off, gave SIGNOFF PASS
(29 checks passed, goals 4 of 4 with the release bars, record 23 of 23;
25 min 15 s). Both release runs are excerpted in ``runs/release-1.0.txt``.

Flat timing and the own checks
------------------------------

Every own check ran on the routed netlists of the build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - pin order (``scripts/check_pin_order.py``)
     - passed: one order on the spine-facing edge of the four copies, 506 of
       506 pins of each reached by their routed net
   * - flat timing (``scripts/flat_timing.sh``)
     - passed in all four sessions: func SS setup +9.5 ps, hold +17.4 ps;
       func FF hold +4.4 ps (inside the banks +8.7 ps, across their boundary
       +4.9 ps); shift SS setup +776.4 ps, hold +17.4 ps; shift FF hold
       +4.4 ps. The func hold at FF was +1.3 ps in route-3 and +6.2 ps in
       route-4; its thinnest part is now the top's own paths (+4.4 ps, as at
       sign-off)
   * - bank budgets (``scripts/check_bank_budgets.sh``)
     - **failed**: the table agrees with both bank SDCs, but 12 pins miss at
       SS (worst ``sym_addr[1]`` of ``u_bank3``, -34.4 ps) and 97 at FF
       (worst ``tbl_done`` of ``u_bank2``, -41.9 ps); the copy with the least
       margin in each group is in ``runs/bank_budgets.txt``. The paths of
       the two worst pins, read in a flat session of the same build, show
       the top's station registers clocked 122 ps (SS) and 68 ps (FF) after
       the bank registers across the pin
   * - bank budgets bad cases (``tests/cases/bank_budgets_bad``)
     - passed: the check failed on each bad input, as it must
   * - scan shift (``scripts/check_scan_shift.sh``)
     - passed: bank 2 chains of 921 flops (21 s); top 12 chains, 14,077 scan
       flops, 8 chains through the banks (407 s), in Icarus
   * - reset X (``scripts/check_reset_x.sh``)
     - passed: 15 checks on both routed netlists (86 s)
   * - SLVT share (``scripts/check_slvt.py``)
     - passed: 0 of 19,781 bank cells and 0 of 27,971 top cells
   * - IR split (``scripts/check_ir_split.py``)
     - passed: bank 0.321% (share 0.6%), top 0.571% (share 1.4%), 0.892%
       for both (2% a rail); estimates
   * - floorplan (``scripts/check_floorplan.sh``)
     - passed at both levels (bank 23 items, top 19): starting utilization
       55.98%, channels 6.168 um between the bank rows

The verdict and the time
------------------------

``make signoff`` ended at 09:57 UTC, after 4 hours 6 minutes (246 min 24 s
wall, 8 threads), with ``make signoff: NOT SIGNED OFF, failed: bank
budgets``. Both levels gave SIGNOFF PASS, so the bank budgets are the one
item that keeps the design from being signed off by its own definition; they
stay in ``signoff/pending``. The records of this build are the layout
pictures ``runs/clean-3_sdiv_engine.png`` and ``runs/clean-3_sdiv_bank.png``,
the generated tables of the floorplan record (``make floorplan-record
RUN=clean-3`` in the same clone), ``runs/bank_budgets.txt`` and the release
runs above.
