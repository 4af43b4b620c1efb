clean-6: make signoff from a clean checkout of commit 63cb494 (release 1.2)
===========================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 63cb494 with an
empty ``build/`` from 22:48 to 02:40 UTC, 3 hours 52 minutes of wall time,
and ended SIGNED OFF. Commit 63cb494 holds the RTL with the transmit mapper's
frame switch repaired and the top's touch-up stage in two rounds (1e0e654);
the commits after 1e0e654 change records and the sign-off record only. This
is the first build of that RTL from a clean checkout.

.. code-block:: text

    SIGNOFF PASS sdiv_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdiv_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    budgets SS setup: 2024 pins, 2016 timed, 0 negative, worst margin 5.2 at u_bank0/rd_data[6]: PASS
    budgets FF hold: 2024 pins, 2016 timed, 0 negative, worst margin 0.8 at u_bank2/tbl_wdata[14]: PASS
    make signoff: SIGNED OFF, SIGNOFF PASS at both levels and every own check passed

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - UTC
     - time
   * - bank layout, RTL to GDS and views
     - 22:48 to 23:21
     - 33 min (detailed route 15, routed repair round 12)
   * - bank sign-off
     - 23:21 to 23:28
     - 7 min
   * - top, synthesis to global route
     - 23:28 to 23:42
     - 14 min
   * - top detailed route
     - 23:42 to 00:19
     - 37 min
   * - top routed repair round
     - 00:19 to 00:53
     - 34 min
   * - top touch-up rounds 1 and 2
     - 00:53 to 02:01
     - 33 and 36 min
   * - top final database, reports, GDS, views
     - 02:01 to 02:06
     - 5 min
   * - top sign-off
     - 02:06 to 02:27
     - 21 min
   * - own checks
     - 02:27 to 02:40
     - 13 min

The touch-up rounds read as in frame-4: the first resized 118 cells and the
second 43, and both detailed routes ended with 0 violations.

Every database and netlist of both levels (``1_synth.v`` to ``6_final.odb``
and ``6_final.v``) has the checksum of the file of the same name in frame-4's
build, and so do the bank's LEF, Liberty and clock views. The SPEF files
differ from frame-4's only in their ``*DATE`` line, and the GDS files only in
their library and structure date records (compared record by record with
those left out). The build is therefore deterministic at 8 threads, and every
figure of frame-4 and frame-5 holds for it. The layout picture
``runs/clean-6_sdiv_engine.png`` has the pixels of frame-4's.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - clean-6
   * - setup at SS, sign-off
     - 0
     - bank +34.9 ps; top +30.1 ps (``tx_ready`` into the transmit skid)
   * - hold, sign-off
     - 0
     - bank +10.7 ps (FF); top +3.0 ps (FF)
   * - flat timing, func
     - 0
     - setup +30.1 ps (SS); hold +17.5 ps (SS), +3.0 ps (FF)
   * - flat timing, shift
     - 0
     - setup +784.6 ps (SS); hold +17.5 ps (SS), +3.0 ps (FF)
   * - clock pin slew
     - 60 ps at TT
     - 53.4 ps
   * - port register skew
     - 50 ps at SS
     - 20.8 ps
   * - static drop
     - 0.6% bank, 1.4% top
     - 0.321% and 0.571% (estimates)
   * - power at TT, workload
     - none
     - bank 85.4 mW, top 347.6 mW (estimates)
   * - placed cells
     - none
     - bank 19,781; top 28,371
   * - top wire length
     - within 2% of the record
     - 406,358 um
   * - mutants
     - 26 of 30, 14 of 20
     - top 28 of 30 and 17 of 20
   * - record
     - within the bounds of ``runs/signoff.csv``
     - passed, 21 of 21 (bank) and 23 of 23 (top)

The own checks passed: the pin order (13 items), flat timing in four
sessions, the bank budgets and their five failing cases, the scan shift of
both levels (2 chains of 921 flops in the bank; 12 chains and 14,068 scan
flops at the top, in Icarus), the reset X simulation on both routed netlists,
the SLVT share (0 cells at both levels), the IR split (0.892% for both
levels) and the floorplan check (23 and 19 items).

Release runs
------------

``signoff run --release`` ran in the same clone at both levels, each with
its own output folder and 4 threads, alongside ``make signoff``: the bank's
once the bank's sign-off had finished (14 min 58 s), the top's once its
final database was written (36 min 20 s). Both gave SIGNOFF PASS, the top
with goals 4 of 4 and record 23 of 23 (``runs/release-1.2.txt``).

Records of this build
---------------------

``doc/floorplan_generated.rst`` was written by ``make floorplan-record
RUN=clean-6`` in the same clone, and differs from frame-4's only in the run
name. ``runs/bank_budgets.txt`` is an excerpt of this build's budget report,
whose rows are frame-4's. ``runs/signoff.csv`` was not written again, since
its figures are this build's.

``signoff lock`` is not applicable in the clone, which holds no locked files,
and passes in the project. Nothing else was skipped.

The margins at the partition boundary stay small: +5.2 ps at SS on the north
read data into the egress reader's north data station, and +0.8 ps at FF on
``tbl_wdata[14]`` of ``u_bank2``.
