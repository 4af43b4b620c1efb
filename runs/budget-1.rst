budget-1: the top closed to the bank budgets
=============================================

The third attempt at the bank budgets. On clean-3 (the build of release 1.0)
the top missed them on 12 pins at SS and 97 at FF while every path met timing,
because its station registers were clocked up to 93 ps after the banks they
face and its flow timed the banks through their own timing views, so nothing
held it to the budgets (``runs/clean-3.rst``, ``runs/bank_budgets.txt``).
budget-1 changes the top's flow in two steps, each judged on the placed tree
first:

- b5ff46a: the bank's views stage also writes the mean clock arrival at its
  registers from its clk pin, per corner (``sdiv_bank_SS_clock.csv``: 229.1 ps
  at SS, 170.0 at TT, 136.1 at FF; the bank's database and views are byte for
  byte those of clean-3). After the top's tree, each bank's clk pin is
  delayed, one BUFx4 a round, until no station register that faces the bank
  comes more than 15 ps after the bank's mean, as long as that mean stays
  within 20 ps of the mean of the top's registers; then every station leaf
  whose registers come more than 15 ps before their bank's mean gets a chain
  of BUFx2 ahead of its driver. The 1,302 facing registers are found in the
  netlist (OpenSTA's ``get_fanin`` stopped the session with a segmentation
  fault). On budget-1's tree: 8 buffers ahead of the bank clock pins, 121 ahead
  of leaves, the facing registers from 14.1 ps before to 49.1 ps after their
  banks' means, 11 leaves left late by the cap.
- 19d7cf4: each budgeted bank pin (2,008 of them; the scan outputs run to the
  top's ports and are left to their own timing) gets a ``set_max_delay`` and a
  ``set_min_delay`` whose required times are those of its budget, counted from
  the bank's mean (its clk pin midway between the early and late arrival that
  the derates give, plus the bank's own mean). They are written to
  ``4_cts.budgets.sdc`` with the tree and read by the later stages of the
  flow; sign-off reads none of them.

budget-1 is ``make gds views report`` of the top at 19d7cf4 (8 threads), in a
build folder of its own, on the bank of clean-3; then ``signoff run`` at both
levels and the project's own checks, each run by hand with the commands of
``make signoff``.

Trials on the placed tree
-------------------------

Each trial was judged by the bank budget check on the netlist and the
placement-estimated parasitics of ``4_cts.odb`` (``write_verilog`` and
``estimate_parasitics -placement -spef_file``, with the tree's clock wire
setting). On clean-3's tree this reads 35 misses at SS and 203 at FF (worst
-49.4 and -49.0 ps), against 12 and 97 after routing, so it errs on the
pessimistic side by about 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - trial
     - budget misses, SS / FF
     - what decided it
   * - the banks seen through budget views (Liberty with the budgets as arcs), with an earlier form of the balancing, not committed
     - not judged
     - after repair at the tree: setup -23.9 ps, hold -25.7 ps, 3,858 hold
       buffers (2,755 on clean-3's tree). With the derates of the SDC, the
       flow reads the bank's clock pin early for setup and late for hold,
       about 15 to 20 ps stricter than the budgets, which count from the mean.
   * - bank pins delayed to their latest facing register, no cap
     - 2 / 7
     - ``u_bank3``'s mean came 45 ps after the top's, so its scan pins, which
       run to the top's ports with no station, missed (``scan_in[1]`` -15.0
       ps at FF); ``tbl_done`` of ``u_bank3`` -48.8 ps at SS
   * - late leaves taken one buffer up the tree
     - not judged
     - moving a leaf disturbed its neighbours by up to 60 ps a round; in 8
       rounds the facing registers reached from -110.3 to +41.8 ps and did
       not settle
   * - bank delay capped 20 ps after the top's mean (b5ff46a)
     - 0 / 8
     - table responses at FF: ``tbl_done`` -19.3 ps (``u_bank3``), -18.0
       (``u_bank2``). The done pin of ``u_bank3`` drives the select of the
       response multiplexer (291 ps at SS) and a short branch to the done
       register, which missed its hold budget.
   * - with the budgets as flow constraints (19d7cf4)
     - 1 / 0
     - ``tbl_done`` of ``u_bank3`` -2.6 ps at SS; 2,043 hold buffers at the
       tree against 2,764 without the constraints

The full run of b5ff46a was stopped at detailed routing in favour of
19d7cf4; its global route read -10.1 ps of setup on ``tx_ready`` to the
transmit skid registers.

The result
----------

Flow: the routed repair round (eco) routed clean on its first try, the
touch-up round too. ``signoff run signoff/sdiv_bank.toml`` on the unchanged
bank: SIGNOFF PASS (17 minutes). ``signoff run signoff/sdiv_engine.toml``,
started alongside it (33 minutes): SIGNOFF FAIL on setup in func at SS, and
on the levels and record groups (below).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - clean-3
     - budget-1
   * - bank budgets, SS
     - 12 misses, worst -34.4 ps (``sym_addr[1]``, ``u_bank3``)
     - none; worst +0.9 ps (``rd_data[66]``, ``u_bank1``)
   * - bank budgets, FF
     - 97 misses, worst -41.9 ps (``tbl_done``, ``u_bank2``)
     - 1: ``scan_in[0]`` of ``u_bank3``, -3.5 ps read at the top's side of
       the boundary net, +48.3 ps at the bank's side; next worst +11.2 ps
       (``tbl_done``, ``u_bank3``)
   * - top setup at SS, sign-off
     - +10.0 ps
     - **-91.1 ps**, ``tx_ready`` to ``u_tx_mapper/u_skid/out_data[113]``,
       61 endpoints, -4.0 ns in all
   * - top hold, sign-off
     - +4.4 ps (FF)
     - passed
   * - flat timing
     - all four sessions pass
     - func SS fails setup (-91.1 ps, the same path); hold at FF +6.9 ps,
       +12.4 inside the banks, +19.3 across their boundary
   * - other sign-off groups of the top
     - passed
     - 27 passed; ``levels`` failed (no run of the bank had judged its GDS:
       the bank's sign-off ran alongside and had emptied its folder), and
       ``record`` failed on setup and on power, 6.1 mW against the 347.3 mW
       recorded (not traced; the same low figure came from a partial run on
       touch-1)

Why the top misses setup: ``tx_ready`` is a top port, budgeted 550 ps after
the mean clock arrival, into the skid registers of the transmit mapper, which
are port registers behind a clock gate and were clocked about 34 ps before the
mean. The repair round left the path at +16.8 ps on estimated parasitics; its
route took it to -13.6 ps on the touch-up round's extraction, and that round,
which repairs slew and capacitance, also met the placement's fanout limit of
24 loads (which sign-off does not ask) on the path's select net and put a BUFx2
ahead of 24 loads, which took it to -94.9 ps in the flow's final report.

The one FF budget miss is on a boundary net 52 ps long at FF, from the top's
port buffer of ``scan_in[0]`` to ``u_bank3``: the check reads hold on the top's
side of the boundary (safe by the wire between), the flow's constraint on the
bank pin. The flow met it there by +10 ps of margin.

budget-2: the touch-up round again
----------------------------------

Commit 8c0c4ae lets the touch-up round keep no fanout limit and repair setup
too. Run again (``make touch`` and then ``make gds views report``, 8 threads)
on budget-1's routed repair round, it found 27 setup endpoints on its own
extraction, worst -13.6 ps on ``tx_ready``, and took them to +11.2 ps with 11
resized and 2 cloned cells (16 nets changed, routed clean in the first try).
Routed and extracted again, the path came back to -38.7 ps in the flow's
final report: a BUFx4 that the round cloned to drive 5 of the select net's
loads took 99.3 ps.

``signoff run signoff/sdiv_engine.toml --only slack`` gave SIGNOFF FAIL on
setup, -37.6 ps at SS, and passed hold (+6.9 ps at FF); the whole sign-off
run was not made on budget-2. Flat timing: func SS fails setup by 37.6 ps
(TNS -718.1 ps); hold passes in both modes at SS and FF, +6.9 ps at FF,
+12.4 inside the banks and +19.3 across their boundary. Bank budgets: none
at SS (worst +0.9 ps, ``rd_data[66]`` of ``u_bank1``), one at FF,
``scan_in[0]`` of ``u_bank3`` at -3.3 ps.

What is left
------------

- ``tx_ready`` into the skid registers: the skid's leaf comes about 35 ps
  before the top's mean at SS on the routed tree, where the port window at
  the tree allowed 25 ps on placement estimates, and the port's path holds
  about 320 ps of buffers and the select net of the skid. Neither round after
  the tree keeps it.
- ``scan_in[0]`` of ``u_bank3``: the flow constrains the bank pin, the check
  reads the top's side of the 52 ps boundary net. A constraint on the driver
  of the boundary net would match the check.
