clean-5: make signoff from a clean checkout of commit 9ee64c7 (release 1.1)
============================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 9ee64c7 with an
empty ``build/``, an empty ``HOME`` and a ``PATH`` of the system folders only,
from 22:39 UTC. The commit carries the flow of touch-2 (d7c4bcb), and the
commits after d7c4bcb change records only. This is the first clean build in
which every sign-off item of the design passes.

The bank
--------

The bank was built from its RTL to GDS and its views in 30 minutes (22:39 to
23:10). Its netlist and its tree, routed and final databases are the files of
clean-4's bank, which was that of clean-3; its GDS and SPEF differ from
clean-4's only in their date stamps. Its whole sign-off gave SIGNOFF PASS
(28 checks passed; lock, frozen, antenna, rebuilt, levels and faults not
applicable) in 7 minutes, with the figures of clean-3: setup +34.9 ps (SS),
hold +10.7 ps (FF), 19,781 placed cells, power 85.4 mW (an estimate).

The top
-------

The top's stages ran from 23:17 to 02:59 UTC: synthesis to global route in
16 minutes, detailed route in 68 (to 00:41), the routed repair round in 80
(to 02:01) and the touch-up round in 51 (to 02:52), then the final database,
its reports, the GDS, the views and the pin order file. Each of
``1_synth.v``, ``2_floorplan.odb``, ``3_1_place_gp.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``5_eco.odb``,
``5_touch.odb``, ``6_final.odb`` and ``6_final.v`` has the checksum of
touch-2's file, so the flow's own figures are those given for the preview of
clean-4 and for touch-2 in ``runs/clean-4.rst``. The touch-up round stopped
once with DRT-1231, as there, and routed clean on its second try.

The tree's log names the endpoint that hold repair left under its 10 ps
margin (RSZ-0064): ``scan_in[0]`` of ``u_bank3``, at +2.8 ps after the first
hold round and unchanged by the second, against the bound that carries the
pin's boundary wire (104.5 ps at FF on the tree's estimates). On the routed
netlists the same pin meets its hold budget by 18.4 ps. Why repair stopped
there was not traced.

Its whole sign-off gave SIGNOFF PASS (29 checks passed; lock, frozen,
antenna, rebuilt and faults not applicable) in 28 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - clean-5
   * - setup at SS
     - 0
     - +9.7 ps (func)
   * - hold
     - 0
     - +8.3 ps (FF)
   * - clock pin slew
     - 60 ps at TT
     - 49.3 ps
   * - port register skew
     - 50 ps at SS
     - 39.5 ps
   * - static drop
     - 1.4% (the top's share)
     - 0.57% (estimate)
   * - power
     - none
     - 347.6 mW (estimate)
   * - placed cells, cell area
     - none
     - 28,467; 4,421.9 um2
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
   * - record
     - within 2% of ``runs/signoff.csv``
     - passed, 23 of 23 (the figures there are those of clean-3)

Flat timing and the own checks
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - pin order (``scripts/check_pin_order.py``)
     - passed, 13 items: one order on the spine-facing edge of the four
       copies, 506 of 506 pins of each at the same height as its pair and
       reached by its routed net
   * - flat timing (``scripts/flat_timing.sh``)
     - passed in all four sessions: func SS setup +9.7 ps, hold +24.4 ps;
       func FF hold +8.3 ps (inside the banks +12.4 ps, across their boundary
       +21.0 ps); shift SS setup +774.6 ps, hold +24.4 ps; shift FF hold
       +8.3 ps
   * - bank budgets (``scripts/check_bank_budgets.sh``)
     - passed: the table agrees with both bank SDCs (506 ports), 2,016 of
       2,024 pins timed at each corner, none negative; worst margin +3.8 ps
       at SS and +3.2 ps at FF, both ``tbl_done`` of ``u_bank3``
   * - bank budgets bad cases (``tests/cases/bank_budgets_bad``)
     - passed: the check failed on each of its four bad inputs, as it must
   * - scan shift (``scripts/check_scan_shift.sh``)
     - passed: bank 2 chains of 921 flops (25 s); top 12 chains, 14,077 scan
       flops, 8 chains through the banks (473 s), in Icarus
   * - reset X (``scripts/check_reset_x.sh``)
     - passed: 15 checks on both routed netlists (87 s)
   * - SLVT share (``scripts/check_slvt.py``)
     - passed: 0 of 19,781 bank cells and 0 of 28,467 top cells
   * - IR split (``scripts/check_ir_split.py``)
     - passed: bank 0.321% (share 0.6%), top 0.571% (share 1.4%), 0.892%
       for both (2% a rail); estimates
   * - floorplan (``scripts/check_floorplan.sh``)
     - passed at both levels (bank 23 items, top 19): starting utilization
       55.98%, channels 6.168 um between the bank rows

Release runs
------------

``signoff run --release`` ran in the same clone at both levels, each with an
output folder of its own and 4 threads, alongside ``make signoff``: the
bank's once the bank's sign-off had finished (13 min 27 s), the top's once
its final database was written. Both gave SIGNOFF PASS: the bank with 28
checks passed, the top with 29 (goals 4 of 4 with the release bars, record 23
of 23) in 52 min 32 s, as it shared the machine with the top's own sign-off
and the own checks. Both are excerpted in ``runs/release-1.1.txt``.

The verdict and the time
------------------------

``make signoff`` ended at 03:53 UTC, after 5 hours 14 minutes (314 min
11 s wall, 8 threads), with ``make signoff: SIGNED OFF, SIGNOFF PASS at both
levels and every own check passed``. It took 68 minutes longer than clean-3,
mostly in the top's routed repair round (80 minutes against 58) and its
touch-up round (51 against 35), which were not traced further; the bank's
release run shared the machine with the touch-up round.

The records of this build are the layout picture
``runs/clean-5_sdiv_engine.png`` (the same file as touch-2's), the generated
tables of the floorplan record (``make floorplan-record RUN=clean-5`` in the
same clone, written to ``doc/floorplan_generated.rst``), and the release runs
above, and the excerpt of the bank budget report in ``runs/bank_budgets.txt``
(the rows of touch-2's report, which differs from this one only in the path
of the table and the date). ``runs/signoff.csv`` still holds the
figures of clean-3, against which ``record`` passed; it was not written again
from this build.
