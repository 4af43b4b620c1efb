frame-4: two touch-up rounds with 10 ps more on the bank outputs
================================================================

frame-3 showed that one round, however exact its targets, moves the paths
that it leaves alone: the 33 nets that it routed again added coupled wire to
read data nets next to them, and seven north read data pins fell under their
budgets. So the touch stage now runs two rounds (commit 1e0e654). Each reads
the extraction of its input and the budget check's SS session on it, and
holds every bank output 10 ps beyond the round's own 10 ps setup margin. The
second round repairs what the first one's routes moved.

frame-4 took frame-2's ``build/`` up to the routed repair round (stage hashes
up to date) and ran ``make signoff`` in a fresh clone of 1e0e654 at 8
threads, from 18:46 UTC. The bank's sign-off ran again and passed with 28
checks.

.. code-block:: text

    5_touch_1: Touch-up: 1411 of 1412 bank output constraints moved to the flat margin, by up to 57.0 ps, and all by 10 ps more
    5_touch_1: [INFO RSZ-0051] Resized 118 instances: 118 up, 0 up match, 0 down, 0 VT
    5_touch_1: Touch-up: 50 nets changed, 0 of them on cells named in build/sdiv_engine/eco_avoid.txt
    5_touch:   Touch-up: 1411 of 1412 bank output constraints moved to the flat margin, by up to 56.9 ps, and all by 10 ps more
    5_touch:   [INFO RSZ-0051] Resized 43 instances: 42 up, 1 up match, 0 down, 0 VT
    5_touch:   Touch-up: 24 nets changed, 0 of them on cells named in build/sdiv_engine/eco_avoid.txt

Both detailed routes ended with 0 violations (the second after a stubborn
tiles pass). The first round ran from 18:57 to 19:40 and the second to 20:28.

The budget check's SS session, as each round read it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - database
     - negative pins
     - worst margin
   * - repaired (5_eco), input of round 1
     - 32
     - -49.0 ps, ``rd_data[6]`` of ``u_bank0``
   * - after round 1 (5_touch_1)
     - 7
     - -10.9 ps, ``rd_data[4]`` of ``u_bank0``
   * - after round 2 (final)
     - 0
     - +5.2 ps, ``rd_data[6]`` of ``u_bank0``

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - frame-3
     - frame-4
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
     - FAIL on record alone (28 passed)
   * - setup at SS (sign-off)
     - 0
     - +28.1 ps
     - +30.1 ps
   * - hold at FF (sign-off)
     - 0
     - +2.5 ps
     - +3.0 ps
   * - clock pin slew at TT
     - 60 ps
     - 53.4 ps
     - 53.4 ps
   * - port register skew at SS
     - 50 ps
     - 20.8 ps
     - 20.8 ps
   * - flat timing
     - no negative slack
     - passed (setup +28.1 ps, hold +2.5 ps)
     - passed (setup +30.1 ps, hold +3.0 ps)
   * - bank budgets, SS setup
     - no pin negative
     - 7 pins, worst -12.5 ps
     - none, worst +5.2 ps
   * - bank budgets, FF hold
     - no pin negative
     - none, worst +0.8 ps
     - none, worst +0.8 ps
   * - placed cells at the top
     - -
     - 28,370
     - 28,371

The top's setup slack, +30.1 ps on ``tx_ready`` into the transmit skid,
lay 20.04 ps above the +10.0 ps that ``runs/signoff.csv`` held from clean-3,
just past the record's bound of 20 ps, so the top's sign-off failed on its
record and ``make signoff`` ended NOT SIGNED OFF on that alone. The record's
slack figures were renewed from this database with ``signoff run --record
--only slack`` (0645f0b), and frame-5 ran ``make signoff`` again on the same
layout (``runs/frame-5.rst``).

The worst setup budget margins are now on the north read data, which the
station's wires still limit: ``rd_data[6]`` of ``u_bank0`` has +5.2 ps behind
an AO21x2, a BUFx6f and a BUFx12f, of which 37 ps and 42 ps are the wires into
the BUFx6f and into the station flop. No other fix was tried on it. The FF
hold margin of +0.8 ps on ``tbl_wdata[14]`` of ``u_bank2`` is the same as on
frame-3 (+1.5 ps on frame-2).
