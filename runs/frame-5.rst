frame-5: make signoff on frame-4's layout with the record renewed
=================================================================

frame-4's ``make signoff`` (1e0e654, 18:46 to 21:37 UTC) failed on the top's
record alone, whose setup slack of +10.0 ps dated from clean-3. Commit 0645f0b
renews the record's slack figures from frame-4's final database:

.. code-block:: text

    $ signoff run signoff/sdiv_engine.toml --record --only slack -j 4 --out build/signoff/record_slack
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=1 setup_slack_ns=0.03006 hold_slack_ns=0.00295

frame-5 copied frame-4's ``build/`` into a fresh clone of 0645f0b and ran
``make signoff`` at 8 threads (21:16 to 22:11 UTC, 55 min). Every one of the
30 layout stages of both levels was up to date, so the run is frame-4's layout with
both sign-off runs and every own check done again.

It ended SIGNED OFF:

.. code-block:: text

    SIGNOFF PASS sdiv_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdiv_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat func SS: setup WNS 30.1 TNS 0.0, hold WNS 17.5 TNS 0.0, ... : PASS
    flat func FF: setup WNS - TNS -, hold WNS 3.0 TNS 0.0, ... : PASS
    budgets SS setup: 2024 pins, 2016 timed, 0 negative, worst margin 5.2 at u_bank0/rd_data[6]: PASS
    budgets FF hold: 2024 pins, 2016 timed, 0 negative, worst margin 0.8 at u_bank2/tbl_wdata[14]: PASS
    make signoff: SIGNED OFF, SIGNOFF PASS at both levels and every own check passed

The top's figures are frame-4's but for the time of the RTL simulation, and
the record now passes 23 of 23. The pin order (13 items), flat timing in both
modes at SS and FF, the bank budgets and their five failing cases, the scan
shift of both levels (2 and 12 chains, 14,068 scan flops at the top), the
reset X simulation (15 checks), the SLVT share (0 cells at both levels), the
IR split (0.321% and 0.571%, 0.892% in all) and the floorplan check (23 and
19 items) passed. ``signoff lock`` passes in the project.

``signoff run --release`` gives SIGNOFF PASS at both levels on frame-4's
layout, the bank at 1e0e654 and the top at 0645f0b (``runs/release-frame-4.txt``).

What is left
------------

The layout stages of frame-5 were made in frame-1 (the bank, and the top up to
its routed repair round) and in frame-4 (the top's touch-up rounds and what
follows), and found up to date by content since. No clean checkout
of the current RTL has been built from RTL to GDS in one ``make signoff``,
which takes about six hours now that the top has two touch-up rounds. The
worst margins at the partition boundary are small: +5.2 ps at SS on the north
read data and +0.8 ps at FF on ``tbl_wdata[14]`` of ``u_bank2``.
