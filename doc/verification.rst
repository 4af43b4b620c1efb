Verification
============

The engine is verified by one self-checking testbench at the top
(``tb/sdiv_engine_tb.sv``) with a bit-exact reference model in
``tb/sdiv_model_pkg.sv``. Both were written from ``doc/interface.rst`` and the
specification, without the RTL. The phases added later for surviving mutants
were aimed at the mutated RTL lines, but they too check only the ports against
the model. The bank is tested where it stands, as the four
instances ``dut.u_bank0`` to ``dut.u_bank3``. Sign-off runs the bench on the
RTL, on the synthesized netlist and on the final netlist, measures coverage and
draws mutants.

Runs
----

Every run checks every egress and transmit beat against the model, the
valid/ready rules on the egress and transmit links, the AHB response shapes
and the ``ing_ready`` rules. A watchdog ends a run that hangs.

The bench takes a strobe at the edge after the one that first samples
``frame_strobe`` high, as the engine does, and follows the transmit side
symbol by symbol. Let X be the edge that transfers a symbol's last beat. A
strobe taken at or before X replaces a set that waits for that boundary, and a
later one belongs to the new frame. A strobe that finds no set waiting ends the
running frame after the symbol in progress, or, when 16 or fewer beats of it
are left (the beat at that edge included), possibly after the next one. Where
the waiting set may start at X, a low ``tx_valid`` at X + 1 shows that it did.
The new frame's first beat must then be valid at exactly X + 11 and
``tx_valid`` low from X + 1 to X + 10. A high ``tx_valid`` at X + 1 is an error
where the set must start at X, and so is any low ``tx_valid`` inside a frame.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it adds
   * - ``workload``
     - read latency of each bank (a one-symbol frame with one antenna's pairs
       enabled), then frames of 3, 1, 3 and 1 symbols at the 1,280-cycle period
       with all pairs enabled; prints the throughput and latency figures
   * - ``offsets``
     - every offset class with symbols back to back, both reciprocal start
       parities in every bank, seed 0
   * - ``backpressure``
     - random ready on egress and transmit, a sink that waits for valid,
       ``egr_ready`` low over three symbols, ingress gaps before a last beat
   * - ``pair_mask``
     - mask 0, mask changes while a page drains, every position of the lowest
       enabled pair, random masks
   * - ``frames``
     - strobes in each phase of a symbol and while receive lags, two strobes
       before a boundary, a full queue, COMMIT between strobes and while a set
       waits, strobes while disabled, then the ``strobe_late`` sweep below
   * - ``ahb``
     - registers, W1C, tables with read-modify-write and read-back, every
       ERROR case, bursts, ``hready`` from another slave
   * - ``reset_clk``
     - ``rst_n`` at its minimum length in mid-symbol, during egress, transmit,
       bridge and table accesses; the first beat and access after it
   * - ``reset_ahb``
     - ``hresetn`` in traffic and at every ``hclk`` offset of a bridge access;
       the first transfer after it
   * - ``reset_both``
     - both resets together from a random state and in each cycle of a
       crossing
   * - ``gap``
     - a frame applied after an idle gap with odd reciprocal starts, and
       strobes around the last beat of the previous frame
   * - ``last_error``
     - wrong ``ing_last``, discarded beats, long frames cut by strobes
   * - ``soak``
     - sixteen random frames with random ready, lags and masks

Sign-off allows at most twelve runs, so the late second strobe sweep
(``strobe_late``) runs at the end of ``frames``, and ``+test=strobe_late``
runs it alone. The sweep puts a second strobe at each edge from 16 beats
before a transmit boundary up to the last beat, with a set already waiting,
without and with a set queued, also with ``tx_ready`` low inside that window,
and ends with a second strobe before the first beat of a frame started from
idle. All twelve runs take about 10 s together in sign-off's build. The
figures of the workload run are 8.000 bins per cycle and a read latency of 7
cycles for each of the four banks. In all 142 frame switches of the twelve
runs, the new frame's first beat is valid at exactly X + 11.

In ``strobe_late`` a frame runs, set B (pair mask 0x0000FFFF) is strobed about
200 beats into one of its symbols, and set C (pair mask 0xFFFF0000) is
committed 8 cycles later and strobed so that ``frame_strobe`` is first sampled
high at edge X - n, with n from 16 down to 0. For n of 1 or more the strobe is
taken by X, so the symbol after the boundary must carry C's offset and B never
starts. For n = 0 it is taken at X + 1, so B starts and runs one symbol before
C. With one set queued, the strobe at n = 0 finds the queue full instead and
must set STROBE_LOST. STATUS is read with B waiting and again 21 edges after X
(QUEUE, STROBE_WAITING and STROBE_LOST), and the egress scoreboard divides
with the pair mask of the set that really started. Each part starts with
n = 11. Then every n is run once with ``tx_ready`` high and once with
``tx_ready`` low for 1 to 5 cycles from a random beat among the last 17. Without a queued set the frames run two
symbols, with the receive side 32 cycles behind, so the running frame's set
has been applied by the time B is strobed. With one queued, they run one
symbol and the receive side is 180 cycles behind, so the running frame's own
set stays queued until about 170 cycles after X. ``+case=1`` and ``+case=2``
run one of the two parts alone.

``+test=strobe_late +seed=41`` fails on the RTL of release 1.1 (``offset_gen.sv``,
``tx_mapper.sv`` and ``sdiv_engine.sv`` of commit b4d4c7d), where the transmit
mapper took the waiting set once 16 or fewer beats were left. Apart from the
missing gap between frames, the first run of each part (n = 11, seed 41)
reports this without a queued set::

    [53375] MISMATCH transmit symbol 0 of frame 2: first beat does not carry offset 719 (new frame)
    [53417] MISMATCH ahb: STATUS after the boundary at 0008 reads 0000005d, expected 0000001d
    [55493] MISMATCH egress of frame 2 symbol 0 (offset 719, mask ffff0000) pair 16: egr_pair 0

B started for one symbol ahead of C. C's offset is missing, STROBE_WAITING
is still set after the boundary because C waits behind B, and egress returns
pair 0, which only B's mask enables. With one set queued, B was handed over
early and filled the queue, so C's strobe was lost::

    [53375] MISMATCH transmit symbol 0 of frame 3: first beat does not carry offset 875 (new frame)
    [53417] MISMATCH ahb: STATUS after the boundary at 0008 reads 0000012d, expected 0000002d

Run alone with ``+case``, each part stops at the bench's limit of 25
mismatches, and the full run stops in the first part. To see that the
transmit checks can fail on the current design too, two changes were made to a
scratch copy of its ``tx_mapper.sv``. Taking a frame's next symbol only after
the last beat (a gap inside every frame) fails ``frames`` with "gap in the
transmit stream", and taking a new frame one edge early fails ``strobe_late``
with "tx_valid high 10 edges after the last beat".

Coverage and mutants
--------------------

Coverage over all runs is 100% of the RTL's lines (741) and branches (259),
with no exclusion. The mutants that sign-off draws at the top (default draw,
on the RTL of commit a458fd8) are caught 28 of 30 and 17 of 20 in control
logic. Three more draws were run once on the RTL before the transmit mapper
took a new frame only at the boundary (``--seed 1`` to ``3``) and gave 28, 27
and 30 of 30. The survivors of the default draw at the top, and the reason
that no test was added for them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no port shows it
   * - 19
     - lost reset of the station valid of bank 2's transmit read request
     - the one extra SRAM read that it lets through is never tagged, so its
       data never reaches ``tx_data``
   * - 20
     - bank 2's read data gate not forced on in reset
     - the output register keeps stale data instead of unknown data, which
       reaches ``egr_data`` only while ``egr_valid`` is low
   * - 94
     - the table access in flight is not marked busy
     - the same access repeats with the same payload before the acknowledge,
       so a read returns the same entry and a write writes it again
   * - 103
     - the ``clk`` side accepts a request without first seeing it low after
       reset
     - a stale request survives only an ``rst_n`` of 8 cycles or less,
       against the specified minimum of 16
   * - 106
     - a transmit read is never left pending at a symbol change
     - a frame's next symbol is taken with at most 16 beats left and a new
       frame's first symbol with none, when every read of the current symbol
       has been issued

These rest on reading the RTL and on scratch runs in which the port traces,
qualified by valid, were the same with and without the mutant. None is a
proof.

With the bench alone, the bank's own draw (``signoff/sdiv_bank.toml``, full
sign-off run) caught 28 of 30 and 16 of 20 and left six survivors (7, 17, 105,
111, 112 and 114). Four of them change how the bank uses its SRAMs, which no
port shows. The bank's configuration therefore has an extra bench, which is
the top's testbench with the checks of ``tb/bank_checks.sv`` bound into every
bank and every SRAM macro. A run fails when:

* an SRAM is enabled while its bank has seen ``rst_n`` low at the last two
  edges,
* the S SRAM is enabled without a symbol read or an S table access in the last
  three edges, or the R SRAM without a beat, a prefetch or an R table access,
* a beat, a prefetch or a symbol read reaches a bank within three edges of a
  table request.

The extra bench runs ``ahb``, ``reset_clk`` and ``soak``. With it, the draw of
``signoff run signoff/sdiv_bank.toml --only lock,design,bench,mutants`` catches
29 of 30 and 20 of 20. The idle reads of the quotient SRAMs (95, 97, 99 and
101), which sign-off had set aside, are now caught by the reset check, so fewer
mutants are redrawn and 111, 112 and 114 are not in this draw. A release
counts the design's own bench alone, which gives 28 of 30 and 15 of 20 on the
same draw.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - test and result
   * - 7
     - the symbol data gate not forced on in reset
     - Scratch comparison, equal in all twelve runs. ``sym_data`` has no reset
       value and keeps stale data instead of unknown data, and the spine takes
       it only in the cycle after a read. Still a survivor.
   * - 17, 111, 112
     - the S SRAM also enabled during an R table access
     - The S SRAM check. It catches 17 in ``reset_clk`` of the extra bench,
       and 111 and 112, which this draw leaves out, in every run of a scratch
       build of the previous draw's mutated bank with the same checks.
   * - 105
     - the bank's registered reset held inactive
     - The reset check, caught in ``reset_clk``. From sign-off's start of all
       ones it fails at the first reset, and from a start of zeros (scratch
       run) at the reset in mid-traffic. The scratch traces differ too, but
       only where the interface leaves the outcome free, because a table write
       cut by ``rst_n`` still takes effect.
   * - 114
     - the S SRAM's write enable no longer gives way to a symbol read
     - Scratch comparison, equal in all twelve runs, and the check that no
       symbol read meets a table access never fails in them. The two never
       meet, because tables are reached only while the engine is idle, so we
       take 114 as equivalent. It is not in this draw.

For a scratch comparison the mutant was applied by hand to a copy of the RTL,
and the twelve runs were traced with and without it, using sign-off's
Verilator options. The traces hold, at every edge, the top's ``ing_ready``,
``egr_valid``, ``tx_valid`` and ``scan_out``, the egress and transmit beats
while valid, the AHB response and read data, and at each bank ``tbl_done``,
``tbl_rdata`` with it, and ``rd_data`` and ``sym_data`` three edges after
their valid. A caught mutant of the table port's write data was used to see
that the comparison finds a difference. Equal traces are no proof. The extra
bench does not count at a release. Its checks find the S and R SRAMs by
instance name, and a run fails when a bank does not show exactly eight
quotient SRAMs, one S and one R SRAM.

Own checks
----------

The project's own scripts cover what sign-off does not measure, and each has a
case in ``tests/cases`` on which it must fail:

* ``scripts/check_floorplan.sh``: outline, starting utilization, macros,
  keep-outs, pin sides, layers and order, routing layers and scan flops.
* ``scripts/check_reset_x.sh``: a four-state simulation in Icarus, from X,
  in which no control output is unknown after the resets of minimum length,
  on the RTL or on netlists. Icarus cannot elaborate the part selects indexed
  by loop variables in ``index_gen``, so the script simulates Yosys's
  translation of that one file.
* ``scripts/check_slvt.py``: the SLVT share of each level's netlist.
* ``scripts/check_ir_split.py``: the static drops of both levels' sign-off
  runs against their shares (0.6% and 1.4%) and the 2% per rail.
* ``scripts/check_scan_shift.sh``: traces every scan chain of a netlist from
  its scan output back to its scan input (at the top through the banks' own
  chains), fails if a scan flop is on no chain, then shifts a pseudo-random
  pattern 64 bits longer than the longest chain through all chains at once in
  Icarus, with cell models written from the kit's Liberty, and checks every
  scan output for the pattern, delayed by the chain's flop count and inverted
  when that count is odd. Its failing cases break one flop of a bank chain in
  four ways (scan input tied, a flop skipped, scan enable low, clock stuck)
  and also give it a missing file and a time-out.
* ``scripts/flat_timing.sh``: links the top's and the bank's final netlists,
  reads the top's SPEF and the bank's SPEF once for each copy
  (``read_spef -path u_bankN``), and times setup at SS and hold at SS and FF
  in both modes, with the SRAM derate on the SRAMs inside the banks. The top's
  port budgets count from the mean clock arrival at the top's own registers,
  as sign-off of the top counts them, so the bank registers are left out of
  that mean (read flat, the constraints would take the whole engine's). It also
  gives the clock arrival at every register of the engine and the largest
  clock slew, which sign-off cannot measure across the levels. It fails on an
  unannotated net, a register without a clock, or a negative slack. Its
  failing cases give it a missing, an empty and a cut bank SPEF.
* ``scripts/check_bank_budgets.sh``: holds ``constraints/sdiv_bank.budgets.csv``
  to both bank SDCs and times every pin of the four bank copies on the routed
  top against its budget (doc/integration.rst, Partition budgets). Its failing
  cases give it a bank without SPEF, a missing row, a budget that disagrees
  with the SDC, a budget that the top cannot meet and a wrong station.
* ``scripts/check_pin_order.py``: holds the four bank copies to one pin order
  on their spine-facing edge and to the top's wiring. Its failing cases swap
  two pins, mirror a copy, move a copy off its edge, cut a line and leave out
  a file.
* ``scripts/verdict.py``: passes only a sign-off report whose verdict is PASS
  with every check run. ``make signoff`` uses it for each level.

OpenSTA 3.1.0 passes no rising edge through the kit's clock gates while their
test enable is held at 1, so in the shift mode the registers behind a gate
would go untimed. The flat timing script holds the scan enable at 1 on the
scan flops alone in that mode and leaves the gates' test enables free. The
flow's own shift reports (``report_final.tcl``) do not do this and count only
the ungated registers of that mode, so only sign-off and the flat timing
script give shift-mode figures.

The SDC sets no clock-path transition limit, so no clock-tree slew check of
the project's own is needed beyond sign-off's. The flat timing script reports
the largest clock slew across both levels all the same.
