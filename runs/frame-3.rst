frame-3: the touch-up round on the bank budget check's own figures
=================================================================

frame-2 left 23 bank output pins under their setup budgets at SS, all of
which the top's flow read as met. On frame-2's final database, the flow's
slack at each output pin against its budget constraint was compared with the
check's margin at the same pin:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - output group
     - pins
     - flow slack less check margin
     - after refreshing the pin arrival
   * - ``rd_data[*]``
     - 1,024
     - 10.0 to 52.1 ps (median 28.2)
     - 8.9 to 46.7 ps (median 25.5)
   * - ``tbl_rdata[*]``
     - 128
     - 13.5 to 57.0 ps
     - 8.8 to 58.2 ps
   * - ``sym_data[*]``
     - 256
     - 8.7 to 24.8 ps
     - 8.7 to 15.2 ps
   * - ``tbl_done``
     - 4
     - -18.5 to 42.4 ps
     - -27.9 to 19.0 ps

The flow counts a bank output from the arrival at the pin in the bank's
timing view and from the bank's mean in its clock view. The check counts from
the mean of the bank's registers timed flat, 8.6 to 9.0 ps later in every
copy, and reads the required time at the bank's output buffer, so the bank's
own wire from that buffer to its pin counts against the top. The drift of the
pin arrival since the tree (median 2.8 ps) is a small part of it. Inputs go
the other way (the flow is 2 to 9 ps stricter), which is why only outputs
missed.

Fix
---

Commit eb965e2: the touch stage writes the repaired database's netlist with
its extraction, runs the SS session of the budget check on it, and the round
moves each bank output's constraint by the flow's slack less the check's
margin at that pin, where that is positive. On frame-2's final database this
reads the 23 misses exactly, and resize-only repair at the round's 10 ps
margin took every output to +8.1 ps or more on estimates but ``rd_data[6]``
of ``u_bank0``, which stayed at +0.4 ps behind its wires.

frame-3 took frame-2's ``build/`` up to the routed repair round (stage hashes
up to date) and ran ``make signoff`` in a fresh clone of eb965e2 at 8 threads
(17:44 to 19:40 UTC, 1 h 56 min). The bank's sign-off ran again and passed with 28 checks.

.. code-block:: text

    Touch-up: 1411 of 1412 bank output constraints moved to the flat margin, by up to 57.0 ps
    [INFO RSZ-0051] Resized 77 instances: 77 up, 0 up match, 0 down, 0 VT
    Touch-up: 33 nets changed, 0 of them on cells named in build/sdiv_engine/eco_avoid.txt

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - frame-2
     - frame-3
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
   * - setup at SS (sign-off)
     - 0
     - +28.8 ps
     - +28.1 ps
   * - hold at FF (sign-off)
     - 0
     - +2.5 ps
     - +2.5 ps
   * - flat timing
     - no negative slack
     - passed
     - passed (setup +28.1 ps, hold +2.5 ps)
   * - bank budgets, SS setup
     - no pin negative
     - 23 pins, worst -22.9 ps
     - 7 pins, worst -12.5 ps
   * - bank budgets, FF hold
     - no pin negative
     - none, worst +1.5 ps
     - none, worst +0.8 ps

The round took every pin that it repaired past its budget (``rd_data[32]`` of
``u_bank0`` from -22.9 to +8.1 ps, ``tbl_done`` of ``u_bank1`` from -22.5 to
+14.8 ps), but the 33 nets that it routed again moved read data paths that it
had left alone. ``rd_data[33]`` of ``u_bank1`` went from +21.8 ps on the
repaired database to -12.5 ps, on the same cells, as the wire on its AO21x1
grew from 9.1 to 11.0 fF and that on its BUFx3 from 30.5 to 34.8 fF (266 ps
of slew at the station flop):

.. code-block:: text

    u_bank1/rd_data[33]      372.5 outside, budget 360, margin -12.5
    u_bank0/rd_data[33]      371.0                      -11.0
    u_bank0/rd_data[12]      371.0                      -11.0
    u_bank0/rd_data[4]       368.1                       -8.1
    u_bank0/rd_data[10]      366.8                       -6.8
    u_bank1/rd_data[4]       365.6                       -5.6
    u_bank0/rd_data[7]       360.4                       -0.4

All seven run into the egress reader's north data station. ``make signoff``
ended NOT SIGNED OFF on the bank budgets alone: both levels gave SIGNOFF
PASS, and the pin order, flat timing, scan shift, reset X, SLVT, IR split and
floorplan checks passed.

Next
----

The outputs get 10 ps beyond the round's margin, and a second round on the
first one's extraction repairs what its routes moved (commit 1e0e654,
frame-4).
