eco-1: route-4's routed top with the wider repair round
=======================================================

The routed repair round of commit 4300224 (slew and capacitance at 20%
margin, setup at 25 ps, then hold; ``flow/sdiv_engine/eco.tcl``) ran on
route-4's routed top (``5_route.odb`` and its SPEF, with route-4's bank views),
at 6 threads, by hand from ``flow/lib/run_eco.tcl`` and
``flow/lib/run_final.tcl``. The tree and placement are route-4's, so the
buffers that later commits put on slow clock gate enables are not in it. It
was run to see whether the round that stopped in route-5 routes on route-4's
placement, and what its margins give at sign-off.

The round found 173 slew violations and fixed them with 212 buffers on 150
nets and 46 resized cells. Setup repair could not buffer the enable of the
egress FIFO's output clock gate (RSZ-0075 on its drivers) and left that
endpoint at +3.5 ps by its own estimate. Hold repair added 39 buffers at SS
and 182 at FF, and 843 nets changed. The incremental detailed route needed
seven passes (6,798, 571, 378, 8, 2, 2 and 0 violations) and did not stop on
DRT-1231, so the new retry in ``run_eco.tcl`` was not exercised. The round
took 50 minutes while other runs shared the machine.

Sign-off ran only the checks ``slack``, ``clocks`` and ``electrical`` on the
result (``signoff run --only``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-4
     - eco-1
   * - setup at SS
     - -3.8 ps
     - +0.5 ps (``egr_ready`` into the same clock gate)
   * - hold
     - +9.8 ps (FF)
     - +7.4 ps (FF)
   * - signal slew
     - 3 pins over 320 ps
     - none over
   * - clock pin slew
     - 64.6 ps at TT
     - 55.3 ps
   * - port register skew
     - 27.0 ps
     - 29.7 ps

All three items of route-4 pass here, but setup passes by half a picosecond
on the clock gating check whose enable the round could not buffer. That is
why the flow of commit 4300224 also buffers slow clock gate enables after the
tree, where the estimate on route-4's tree gave this check 23 ps more.

A whole sign-off run on the same result (``signoff run``, 23 minutes, with
route-4's bank and its whole run) passed 25 checks. ``size``, ``equiv`` and
``gatesim`` could not run at first, because the hand-made folder lacked the
synthesized netlist; with route-4's ``1_synth.v`` copied in, all three passed
(``--only size,equiv,gatesim``). ``record`` failed: the cell area of 4,415.2
um2 is 2.06% over the 4,326.2 um2 in ``runs/signoff.csv`` (the bound is 2%),
from the round's new buffers. So with its figures recorded, this top would be
signed off; it was not recorded, because it was made by hand and its flow does
not rebuild it from the current commit (``runs/clean-2.rst``).
