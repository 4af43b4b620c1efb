frame-2: frame-1 with the clock leaf swap of the touch-up round
===============================================================

frame-2 took frame-1's ``build/`` up to its routed repair round, which the
stage hashes found up to date, and ran the top's touch-up round again with
the flow of commit 782a912 in a fresh clone, at 8 threads (14:45 to
15:37 UTC, with the final database, its reports, GDS and views). The round is
frame-1's plus one step: a clock leaf buffer with a register clock pin over
66 ps at SS is swapped for a BUFx16f and its nets are routed again.

.. code-block:: text

    Touch-up: clock leaf clkbuf_leaf_9_u_egress_reader/u_fifo/out_clk from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    Touch-up: 17 nets changed, 0 of them on cells named in build/sdiv_engine/eco_avoid.txt

The detailed route ended with 0 violations on its first try (106, 1 and 0 in
its last passes).

Sign-off and the own checks
---------------------------

The steps of ``make signoff`` that follow the layout ran side by side in the
same clone, at commit 4820fa6, rather than one after another: the top's
sign-off at 8 threads next to the own checks. The bank's sign-off, its scan
shift and the failing case of the budget check were not run again, because
the bank is frame-1's, whose sign-off passed on the same files. So frame-2
has no ``make signoff`` verdict of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - frame-1
     - frame-2
   * - top sign-off
     - SIGNOFF PASS
     - FAIL (clocks, record)
     - SIGNOFF PASS (29 passed)
   * - clock pin slew at TT
     - 60 ps
     - 65.0 ps (12 pins over)
     - 53.4 ps
   * - setup at SS (sign-off)
     - 0
     - +28.1 ps
     - +28.8 ps
   * - hold at FF (sign-off)
     - 0
     - +2.5 ps
     - +2.5 ps
   * - port register skew at SS
     - 50 ps
     - 19.2 ps
     - 20.8 ps
   * - flat timing
     - no negative slack
     - passed (setup +28.1 ps, hold +2.5 ps)
     - passed (setup +28.8 ps, hold +2.5 ps)
   * - bank budgets, SS setup
     - no pin negative
     - 23 pins, worst -22.9 ps
     - 23 pins, worst -22.9 ps
   * - bank budgets, FF hold
     - no pin negative
     - none, worst +1.5 ps
     - none, worst +1.5 ps

The top's sign-off gave SIGNOFF PASS with 29 checks passed (lock, frozen,
antenna, rebuilt and faults not applicable), record 23 of 23 against the
renewed wire length, and mutants 28 of 30 and 17 of 20, in 31 minutes. The
pin order (13 items), flat timing (all four sessions), the scan shift of the
top (12 chains, 14,068 scan flops, 405 s), the reset X simulation (15
checks), the SLVT share (0 of 28,370 top cells), the IR split (0.892% for
both levels) and the floorplan check (bank 23 items, top 19) passed.

What is open
------------

The bank budgets are missed on the same 23 pins as on frame-1: the north
banks' ``rd_data`` into the egress reader's north data station (21 pins,
worst -22.9 ps on ``rd_data[32]`` of ``u_bank0``) and ``tbl_done`` of banks 1
and 3 (-22.5 and -5.6 ps). The top meets timing on these paths with the
banks' own views, so the miss is the top's share of the boundary, which the
flow holds by path constraints of its own. frame-1's record gives the path.
The row stands in ``signoff/pending`` with its figure, and no build of the
current RTL is signed off. Release 1.1 (clean-5) stays the last signed-off
build.
