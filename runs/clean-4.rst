clean-4 and touch-2: the top closed to the bank budgets
=======================================================

The fourth attempt at the bank budgets, after budget-1 and budget-2
(``runs/budget-1.rst``), which met them at SS and missed one pin at FF but
missed setup at sign-off on ``tx_ready`` into the transmit skid registers.

The flow changes
----------------

- 25b3b78, the clock tree: every leaf that drives a register whose setup
  slack from an input port is under 100 ps at the tree is brought within 5 ps
  before the mean clock arrival of the top's registers, by chains of BUFx2,
  as long as its latest register stays inside the port window after the mean.
  On budget-1 the skid registers were clocked about 35 ps before the mean on
  the routed tree. At the tree of clean-4, 87 registers on 15 leaves: the
  earliest went from -25.4 ps to +0.0 ps from the mean in two rounds.
- 25b3b78 and 8039a4c, the bank hold budgets: the bank budget check reads an
  input's hold budget at the driver of its boundary net, while the flow's
  constraint stood on the bank pin. A constraint on the driver itself ends the
  paths there in OpenSTA (tried on budget-1's databases: the two bank pins
  read then had no setup or hold path left), so the hold bound at the bank pin now carries the boundary net's
  own delay at FF, measured on the tree's estimates when the constraints are
  written (up to 104.5 ps, on the scan inputs of the banks) and again on the
  extracted wires by the routed repair round (up to 51.4 ps on clean-4). Each
  input's constraints are also read back at the pin and moved onto the
  budget's bound; at the tree of clean-4 they moved by 0.1 ps at most.
- 25b3b78, hold repair keeps the setup margin of setup repair (20 ps): after
  global route on budget-1, hold repair had put a BUFx3 (24.5 ps at SS) on
  ``tx_ready`` ahead of all its loads.
- 25b3b78, the touch-up round repairs setup by sizing and pin swaps only: the
  nets that it changes are estimated, not extracted, and on budget-2 a buffer
  that it cloned on the skid's select net took 99.3 ps once routed.
- 267c478 and d7c4bcb, the touch-up round reads the constraints again once
  its extraction is in, at SS, TT and FF (below).

Judged at the tree
------------------

The tree (``4_cts.odb``, 8 threads, from budget-1's placement; the clean
build's tree report and global route came out the same) was judged as before, by the bank budget
check on ``write_verilog`` and ``estimate_parasitics -placement``, on a trial
that lacked only the read-back of the constraints (whose tree report and hold
buffer counts are those of clean-4). It
read 1 miss at SS (``tbl_done`` of ``u_bank3``, -2.6 ps, as on budget-1's
tree) and none at FF (worst +4.6 ps, ``scan_in[0]`` of ``u_bank3``). After
the tree and its repair the flow read +11.9 ps of setup and +2.8 ps of hold
(budget-1: +9.8 and +9.6), with 1,107 and 971 hold buffers in the two hold
rounds against 1,120 and 923; hold repair reported paths left under its
10 ps margin (RSZ-0064, +2.8 ps at worst), which it had not on budget-1's
tree; the setup margin that it now keeps is the likely cause, not traced. After global route and its repair:
setup +7.7 ps and hold +3.0 ps (budget-1: -19.8 and +7.8).

clean-4: make signoff from a clean checkout of 8039a4c
------------------------------------------------------

``make signoff`` (8 threads) in a fresh clone of 8039a4c with an empty
``build/``, started at 17:21 UTC. The bank was built in 32 minutes and its
views and database are byte for byte those of clean-3; its sign-off gave
SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels and faults not
applicable). The top's stages ran alongside a preview of the same flow in a
folder of its own (from the same placement, the same thread count), which was
about 50 minutes ahead; the global route, the detailed route and the routed
repair round of the two are the same files.

The preview showed where clean-4 would end:

- routed repair round: setup -10.2 ps on its extraction before the round, 153
  slew violations (187 buffers in 136 nets, 46 cells resized), setup repaired
  to +25.3 ps on the round's own estimates (9 cells resized, 3 cloned, 2 pin
  swaps), hold: 9 buffers at the shift margin (``scan_in[0]`` of ``u_bank3``
  had -0.05 ps against its bound with the boundary wire) and 139 at the
  functional margin; 661 nets changed. The detailed route stopped once with
  DRT-1231 on ``u_egress_reader/u_fifo/g_entry[5].beat[244]/SE``, as on
  clean-3, and routed clean on the second try.
- touch-up round (SS and FF): +10.5 ps of setup on its extraction, 9 buffers
  in the 7 nets over the slew margin, no setup repair needed; DRT-1231 once
  more (``g_entry[3].beat[63]/D``), clean on the second try.
- the flow's final report, timed at SS, TT and FF as sign-off is: setup
  **-7.9 ps** at SS (TNS -60.4 ps) on ``tx_ready`` to
  ``u_tx_mapper/u_skid/out_data[120]``; hold +8.3 ps at FF.
- bank budgets (``scripts/check_bank_budgets.sh``): **PASS**, none missed at
  SS (worst +3.8 ps, ``tbl_done`` of ``u_bank3``) or at FF (worst +3.2 ps,
  ``tbl_done`` of ``u_bank3``); ``scan_in[0]`` of ``u_bank3`` meets its hold
  budget.
- flat timing: func SS fails setup (-6.6 ps, TNS -44.5 ps, the same path);
  func FF, shift SS and shift FF pass; hold +8.3 ps at FF, +12.4 ps inside the
  banks and +21.0 ps across their boundary.

So clean-4 was stopped at 20:38, in its touch-up round, after 3 hours 17
minutes; its route and routed repair round had been checked to be the
preview's files. The skid's capture clock came 13 ps later than on budget-2
and no hold buffer stood on ``tx_ready``, but the path still missed: the
routed repair round took it to +25.3 ps on its estimates, its route took that
back, and the touch-up round then read the path on a view that put the launch
18.4 ps early (below), so it repaired nothing.

Why the touch-up round read the port paths 18 ps kinder than sign-off
---------------------------------------------------------------------

The input and output delays count from the register nearest the mean clock
arrival at every corner of the session (``at_mean_arrival`` of the sign-off
constraints), and that register is chosen when the constraints are read. The
touch-up round read them before its SPEF, so it chose on unextracted wires;
the final report reads the SPEF first. On the preview's final database, in a
session of SS, TT and FF: read before the SPEF, the constraints took a word
register of transmit stream 3 and gave ``tx_ready`` +10.5 ps into the skid;
read again after it (or read after it alone), they took
``u_egress_reader/u_fifo/out_beat[145]``, put the launch 18.4 ps later and
gave -7.9 ps, the final report's figure. The routed repair round already reads
the constraints again on its extraction (``flow/sdiv_engine/eco.tcl``).

Commit 267c478 timed the touch-up round at SS, TT and FF, on the guess that
the corner set chose the register; a trial of it read +10.5 ps again and
was stopped. Commit d7c4bcb makes the round read the constraints again once
its SPEF is in, and keeps the three corners, which are those of sign-off.

touch-2: the touch-up round again
---------------------------------

A fresh clone (made at 267c478 and brought to d7c4bcb after the trial above)
took clean-4's ``build/`` (bank, and the top up to its routed repair round). ``make gds views report BLOCK=sdiv_engine`` found
every stage up to the routed repair round up to date by its input hashes and
ran the touch-up round and all after it (8 threads, 20:53 to 21:47 UTC). The
steps of ``make signoff`` were then run by hand in that clone, the long ones
side by side; the bank's sign-off was run in it too, on the bank of clean-4.

- touch-up round, at SS, TT and FF: before it, 3 pins over the slew limit and
  setup -7.6 ps on its extraction (26 endpoints); 9 buffers in the 7 nets over
  the slew margin, then 3 cells sized up for setup, to +7.1 ps on its own
  estimates (short of its 10 ps margin); 19 nets changed. The detailed route
  stopped once with DRT-1231 on ``g_entry[3].beat[63]/D``, as on the
  preview, and routed clean on the second try.
- the flow's final report: setup +8.4 ps at SS (TT +119.1, FF +177.7), hold
  +8.3 ps at FF in func and +9.6 ps in shift.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - result
     - figures
   * - ``signoff run signoff/sdiv_bank.toml``
     - SIGNOFF PASS, 28 passed (8 minutes)
     - setup +34.9 ps, hold +10.7 ps, as clean-3
   * - ``signoff run signoff/sdiv_engine.toml``
     - SIGNOFF PASS, 29 passed; lock, frozen, antenna, rebuilt and faults not
       applicable (22 minutes); ``record`` passes against the figures of
       clean-3 in ``runs/signoff.csv``
     - setup +9.7 ps (SS), hold +8.3 ps (FF), clock pin slew 49.3 ps, port
       skew 39.5 ps, static drop 0.57%, power 347.6 mW (an estimate, as the
       SRAMs' power is the specification's), 28,467 placed cells, 0 DRC and
       router violations
   * - bank budgets
     - PASS
     - none missed; worst +3.8 ps at SS and +3.2 ps at FF (``tbl_done`` of
       ``u_bank3``); ``scan_in[0]`` of ``u_bank3`` +18.4 ps at FF
       (``runs/bank_budgets.txt``)
   * - flat timing
     - PASS in all four sessions
     - func SS setup +9.7 ps; hold +24.4 ps at SS and +8.3 ps at FF in both
       modes, at FF +12.4 ps inside the banks and +21.0 ps across their
       boundary
   * - the other own checks
     - all pass
     - pin order (13 items), the bank budget check failing on its bad case,
       scan shift at both levels (2 and 12 chains), four-state reset (15
       checks), SLVT share (0 of 28,467 cells), IR split (0.892% for both
       levels, an estimate) and the floorplan check (19 items)

So touch-2 meets every sign-off item of the design. It is not a clean build:
its bank and its top up to the routed repair round come from clean-4
(8039a4c), with whose files the Makefile found those stages current at
d7c4bcb. A ``make signoff`` from a clean checkout of the present flow has not
been run.
