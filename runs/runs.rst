Runs
====

One row for every run that reached a stage and decided something. Slacks are
at SS (setup) and SS or FF (hold, whichever is worse) in ps, from the flow's own
reports unless the row names sign-off. Area is the core of the level in um2.
The record of each run is the ``.rst`` file of its name.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 9 10 12 8 11

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC / area
   * - placement-1
     - sdiv_bank
     - 638bfda
     - placement (global-route parasitics)
     - +112.6
     - 0
     - -13.6 (before the tree)
     - 0
     - n/a / 15,137
   * - placement-1
     - sdiv_engine
     - 638bfda
     - placement (global-route parasitics)
     - +59.8
     - 0
     - -1.9 (before the tree)
     - 0
     - n/a / 83,228
   * - route-1
     - sdiv_bank
     - 0b6dd91
     - GDS, whole sign-off (OPEN on scan ports)
     - +116.8
     - 0
     - +12.0 (FF)
     - 0
     - 0 / 15,137
   * - route-2
     - sdiv_bank
     - ad6a7d1
     - GDS, whole sign-off (PASS)
     - +89.0
     - 0
     - +11.2 (FF)
     - 0
     - 0 / 15,137
   * - route-3
     - sdiv_engine
     - 59ba893
     - GDS, whole sign-off (OPEN, misses in signoff/pending)
     - +9.4
     - 0
     - +9.4 (FF)
     - 0
     - 68 router markers, 0 DRC / 82,782
   * - route-3 flat
     - both levels
     - 59ba893
     - flat timing of the routed netlists
     - +21.3
     - 0
     - -0.4 (shift, FF)
     - n/a
     - n/a
   * - grid-1
     - sdiv_engine
     - 59ba893
     - placed top of route-3, grid variants solved for static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 4.20% to 0.57% / 82,782
   * - route-4
     - sdiv_bank
     - b698f65
     - GDS, whole sign-off (PASS)
     - +50.9
     - 0
     - +14.4 (FF)
     - 0
     - 0 / 15,137
   * - route-4
     - sdiv_engine
     - b698f65
     - GDS, whole sign-off (FAIL: setup, 3 slew pins, 1 clock pin)
     - -3.8
     - -3.8
     - +9.8 (FF)
     - 0
     - 0 router markers, 0 DRC / 82,782
   * - route-4 flat
     - both levels
     - b698f65
     - flat timing of the routed netlists
     - -3.9
     - -3.9
     - +2.6 (shift, FF)
     - n/a
     - n/a
   * - route-5
     - sdiv_engine
     - 5550e8c
     - routed, repair round stopped on DRT-1231 (three tries)
     - +7.6 (before the round)
     - 0
     - +5.1 (before the round)
     - 0
     - n/a / 82,782
   * - clean-1
     - both levels
     - 5d93f9b
     - make signoff from a clean checkout: bank PASS, top FAIL (route-4 repeated)
     - -3.8
     - -3.8
     - +9.8 (FF)
     - 0
     - 0 / 82,782
   * - eco-1
     - sdiv_engine
     - 4300224
     - route-4's routed top, repair round at 20% and 25 ps, routed clean (sign-off slack, clocks and electrical only)
     - +0.5 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - n/a / 82,782
   * - clean-2
     - both levels
     - 8f2a4bf
     - make signoff from a clean checkout: bank PASS (and PASS with --release); the top's routed repair round stopped on DRT-1231 in every try, no top sign-off
     - bank +34.9 (sign-off); top +2.5 (routed, before the round)
     - 0
     - bank +10.7 (FF, sign-off); top -1.0 (routed, before the round)
     - 0
     - bank 0 / 15,137; top n/a / 82,782
   * - eco-2
     - sdiv_engine
     - a661ea9
     - clean-2's routed top, repair round with every net routed again, routed clean (sign-off slack, clocks, electrical and routing only): 1 slew pin at 322.1 ps
     - +10.1 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 / 82,782
   * - touch-1
     - sdiv_engine
     - 0596898
     - eco-2's routed top, touch-up round on its own extraction, routed clean on the second try (sign-off slack, clocks, electrical, routing and placement only): no slew pin over
     - +10.0 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 / 82,782
   * - clean-3
     - both levels
     - 0596898
     - make signoff from a clean checkout (release 1.0): SIGNOFF PASS at both levels, also with --release; flat timing and every own check pass but the bank budgets (12 pins at SS, 97 at FF); 4 h 6 min
     - bank +34.9, top +10.0, flat +9.5 (sign-off)
     - 0
     - bank +10.7, top +4.4, flat +4.4 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - budget-1
     - sdiv_engine
     - 19d7cf4
     - top on clean-3's bank with its stations brought to the banks' mean clock and the bank budgets as flow constraints: bank budgets met at SS, 1 pin at FF (-3.5 ps); SIGNOFF FAIL on setup
     - -91.1 (sign-off)
     - -4.0 ns
     - passed (sign-off); flat +6.9 (FF)
     - 0
     - 0 / 82,782
   * - budget-2
     - sdiv_engine
     - 8c0c4ae
     - budget-1's routed repair round, touch-up round again with setup repair and no fanout limit: bank budgets met at SS, 1 pin at FF (-3.3 ps); sign-off slack only: FAIL on setup
     - -37.6 (sign-off)
     - -0.7 ns (flat)
     - +6.9 (FF, sign-off)
     - 0
     - 0 / 82,782
   * - clean-4
     - both levels
     - 8039a4c
     - make signoff from a clean checkout: bank SIGNOFF PASS (byte for byte clean-3's bank); top stopped in its touch-up round after 3 h 17 min, once its preview (the same files through the routed repair round) read -7.9 ps at SS on tx_ready in the flow's final report; bank budgets pass on the preview
     - -7.9 (flow, preview)
     - -60.4 (preview)
     - +8.3 (FF, preview)
     - 0
     - 0 / 82,782
   * - touch-2
     - sdiv_engine
     - d7c4bcb
     - clean-4's routed repair round, touch-up round reading its constraints after its SPEF, at three corners; then make signoff's steps by hand: SIGNOFF PASS at both levels, flat timing, the bank budgets and every own check pass
     - bank +34.9, top +9.7, flat +9.7 (sign-off)
     - 0
     - bank +10.7, top +8.3, flat +8.3 (FF, sign-off)
     - 0
     - 0 / 82,782
   * - clean-5
     - both levels
     - 9ee64c7
     - make signoff from a clean checkout (release 1.1): SIGNED OFF, SIGNOFF PASS at both levels, also with --release; flat timing, the bank budgets and every own check pass; every database of both levels is the file of touch-2 and clean-4's bank; 5 h 14 min
     - bank +34.9, top +9.7, flat +9.7 (sign-off)
     - 0
     - bank +10.7, top +8.3, flat +8.3 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - frame-1
     - both levels
     - a458fd8 (make signoff at 1a71287)
     - the top laid out again for the frame switch at the port boundary, the bank rebuilt from release 1.1's files: bank SIGNOFF PASS; top SIGNOFF FAIL on clock pin slew (65.0 ps at TT, 12 pins, one leaf of the egress FIFO's output clock) and record (wire length +5.4%); flat timing passes; bank budgets missed at SS (23 pins)
     - bank +34.9, top +28.1, flat +28.1 (sign-off)
     - 0
     - bank +10.7, top +2.5, flat +2.5 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - frame-2
     - top
     - 782a912 (checks at 4820fa6)
     - frame-1's routed repair round with the touch-up round's clock leaf swap: top SIGNOFF PASS (29 passed); clock pin slew 53.4 ps at TT; flat timing passes; bank budgets missed at SS on the same 23 pins (worst -22.9 ps), met at FF
     - top +28.8, flat +28.8 (sign-off)
     - 0
     - top +2.5, flat +2.5 (FF, sign-off)
     - 0
     - top 0 / 82,782
   * - frame-3
     - both levels
     - eb965e2
     - frame-2's routed repair round, touch-up round on the flat budget check's margins at the bank outputs; make signoff: SIGNOFF PASS at both levels, flat timing and every own check but the bank budgets, missed at SS on 7 pins (worst -12.5 ps, north read data moved by the round's own routes)
     - bank +34.9, top +28.1, flat +28.1 (sign-off)
     - 0
     - bank +10.7, top +2.5, flat +2.5 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - frame-4
     - both levels
     - 1e0e654
     - frame-2's routed repair round, two touch-up rounds on the flat budget check's margins with 10 ps more at the bank outputs; make signoff: bank SIGNOFF PASS, top SIGNOFF FAIL on the record alone (setup +30.1 ps against +10.0 ps recorded), flat timing, the bank budgets (worst +5.2 ps at SS, +0.8 ps at FF) and every own check pass
     - bank +34.9, top +30.1, flat +30.1 (sign-off)
     - 0
     - bank +10.7, top +3.0, flat +3.0 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - frame-5
     - both levels
     - 0645f0b
     - make signoff on frame-4's layout (every layout stage up to date) with the record's slack renewed: SIGNED OFF
     - bank +34.9, top +30.1, flat +30.1 (sign-off)
     - 0
     - bank +10.7, top +3.0, flat +3.0 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
   * - clean-6
     - both levels
     - 63cb494
     - make signoff from a clean checkout (release 1.2): SIGNED OFF, SIGNOFF PASS at both levels, also with --release; flat timing, the bank budgets (worst +5.2 ps at SS, +0.8 ps at FF) and every own check pass; every database of both levels is the file of frame-4's build; 3 h 52 min
     - bank +34.9, top +30.1, flat +30.1 (sign-off)
     - 0
     - bank +10.7, top +3.0, flat +3.0 (FF, sign-off)
     - 0
     - bank 0 / 15,137; top 0 / 82,782
