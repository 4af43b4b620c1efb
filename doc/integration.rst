Integration notes
=================

The engine is handed over as one hardened block, ``sdiv_engine``, built from
this repository by ``make signoff``. It holds four copies of the bank
partition ``sdiv_bank``, whose GDS is merged into the top's. This note gives
what the SoC needs to place, feed, clock and time the block.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file (under ``build/``)
   * - layout
     - ``sdiv_engine/6_final.gds`` (banks merged), ``sdiv_engine/6_final.def``
   * - abstract
     - ``sdiv_engine/views/sdiv_engine.lef``
   * - timing views
     - ``sdiv_engine/views/sdiv_engine_{SS,TT,FF}.lib``, one corner a session
   * - netlist, parasitics
     - ``sdiv_engine/6_final.v``, ``sdiv_engine/6_final.spef``
   * - constraints
     - ``constraints/sdiv_engine.func.sdc``, ``constraints/sdiv_engine.shift.sdc``
   * - pin order
     - ``sdiv_engine/views/sdiv_engine_pins.csv``
   * - bank partition
     - ``sdiv_bank/views/sdiv_bank.lef``, ``sdiv_bank_{SS,TT,FF}.lib``,
       ``sdiv_bank/6_final.{gds,v,spef}``, ``sdiv_bank/views/sdiv_bank_pins.csv``,
       and the mean register clock arrival from the ``clk`` pin per corner,
       ``sdiv_bank/views/sdiv_bank_{SS,TT,FF}_clock.csv``

The timing views are written from the routed database with its extracted
parasitics, each corner in a session of its own and without a driving cell on
the inputs, so the fast view keeps the fast clock-to-output delays.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - value
     - note
   * - die of ``sdiv_engine``
     - 206.604 x 402.840 um
     - 83,228 um2, origin at the south-west corner
   * - outline of ``sdiv_bank``
     - 78.300 x 197.100 um
     - core 77.22 x 196.02 um at 56% starting utilization
   * - bank places
     - west x = 0, east x = 128.304 um; south y = 1.212, north y = 204.480 um
     - ``u_bank0`` R0, ``u_bank1`` MY, ``u_bank2`` MX, ``u_bank3`` R180
   * - signal pins of the top
     - north and south edges, on M5 and M7
     - ingress, AHB-Lite, frame strobe, clocks, resets and scan at the north;
       egress and transmit at the south
   * - signal pins of a bank
     - spine-facing edge, on M4 and M6
     - one order for every copy

The pin order files list every signal pin with its edge, its place along the
edge, its layer and its centre. They are written from the routed databases.

Supply
------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and ground VSS.
The top grid has M1 and M2 rails and M5 to M7 straps over the spine. Over the
banks, M7 pairs every 2.16 um land on the banks' M6 supply pins. M8 pairs
(1.6 um straps 1.0 um apart) cover 62% of the die, and M9 has six 1.6 um
straps of one net under each bump column, 4 um apart. The supply pins are the
M9 straps.

The IR-drop figures assume the SoC's flip-chip bumps on a 50 um array, with
one VDD and one VSS bump in every 50 um cell: VDD bumps at (12.5 + 50i,
12.5 + 50j) um and VSS bumps at (37.5 + 50i, 37.5 + 50j) um from the die's
south-west corner, 32 of each, each a pad of 16 um. The M9 groups are centred
on the bump columns (VDD at x = 12.5 + 50i, VSS at x = 37.5 + 50i), so a pad
lands on the middle four straps of its own net and on no strap of the other. A different bump plan changes the top's
drop and must be checked again. The 2% per rail is shared as 0.6% inside a
bank and 1.4% at the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - clock
     - period (func, shift)
     - registers
     - insertion SS
     - insertion TT
     - insertion FF
   * - ``clk``
     - 1.0 ns, 10 ns
     - 6,536 in the spine
     - 540 ps
     - 413 ps
     - 340 ps
   * - ``hclk``
     - 2.5 ns, 10 ns
     - 177 in the AHB slave and its side of the crossing
     - 134 ps
     - 101 ps
     - 82 ps

The insertion delays are the mean arrival at the spine's register clock pins,
from the clock port, on the routed top with extracted parasitics (run
clean-6, the signed-off build). The banks' registers are balanced to them
through the banks' own trees. The two clocks are asynchronous and every
crossing is inside the block. ``rst_n`` is asynchronous and must be held
low for at least 16 ``clk`` cycles, ``hresetn`` is synchronous to ``hclk``
and must be held low for at least 4 ``hclk`` cycles (``doc/interface.rst``).

Port budgets
------------

The SDC of each mode states the budgets as input and output delays that count
from the mean clock arrival at the port registers, so the top's insertion
delay above is not part of them. The SoC's paths to and from the block must
fit in the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - budget outside
     - note
   * - ingress (``ing_*``)
     - 400 ps
     - receive FFTs adjacent
   * - egress (``egr_*``)
     - 450 ps
     -
   * - transmit (``tx_*``)
     - 550 ps
     - transmit IFFTs across the die
   * - ``frame_strobe``
     - 500 ps
     -
   * - AHB-Lite (``ahb_*``, ``hresetn``)
     - 1.1 ns of ``hclk``
     -
   * - scan (``scan_*``)
     - 4.0 ns in shift
     - ``scan_en`` is held low in functional mode

The bank partition's budgets are set per port group in its own SDC and listed
in the next section. Every bank port is registered next to its pin, and every
spine path to a bank pin starts or ends at a station register or at a scan port.

Partition budgets
-----------------

Each copy of ``sdiv_bank`` is signed off against the port budgets of its own
SDC, so the top must leave every bank pin at least that much of the period.
``constraints/sdiv_bank.budgets.csv`` lists the budgets by port group, as the
functional and shift SDC of the bank set them, together with the top's units
at the far end of each path. A budget is the delay outside the bank, counted
from the mean clock arrival at the registers of the bank copy, so the skew
between the spine's tree and the bank's tree is part of it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - column
     - meaning
   * - ``ports``
     - bank port pattern, as ``get_ports`` takes it
   * - ``direction``
     - ``input`` or ``output``
   * - ``func_max_ps``, ``func_min_ps``
     - ``-max`` and ``-min`` of the port's input or output delay in
       functional mode (``-`` where none is set)
   * - ``shift_max_ps``, ``shift_min_ps``
     - the same in scan shift
   * - ``top_unit``
     - the top's stations or ports that launch the inputs or capture the
       outputs, as the netlist connects them
   * - ``note``
     - what the pins carry

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - bank ports
     - max (ps)
     - min (ps)
     - far end at the top
   * - ``rst_n``
     - 260
     - 0
     - reset station of the bank row
   * - ``wr_*``
     - 260
     - -10
     - write crossbar station of the bank row
   * - ``rd_valid``, ``rd_page``, ``rd_addr``
     - 260
     - 0
     - the bank's own read request station
   * - ``sym_valid``, ``sym_addr``
     - 200
     - 0
     - the bank's own symbol request station
   * - ``tbl_*`` requests
     - 300
     - 0
     - table bus station of the bank row
   * - ``rd_data``
     - 360
     - -50
     - data station of the bank row, after the west or east select
   * - ``sym_data``
     - 200
     - -50
     - the bank's own word station
   * - ``tbl_rdata``
     - 300
     - -20
     - response station of the bank row, after the west or east select
   * - ``tbl_done``
     - 300
     - 0
     - the same
   * - ``scan_in``, ``scan_out``
     - 650 (func), 4000 (shift)
     - -10 (in), 0 (out)
     - the top's scan ports, with no station
   * - ``scan_en``
     - 200
     - 0
     - the top's ``scan_en`` port; held constant in both modes

The groups were drawn from the routed top of route-4: each max is the latest
outside time of the group there plus about 30 ps, and each min the earliest
less about 10 ps. A negative min on an output means that the top's capture
station is clocked after the bank's registers, so the bank holds the output
until that long after its mean clock arrival; on ``wr_*`` and ``scan_in`` it
means that the data may reach the pin before the bank's mean clock.

An input meets its budget when its data reaches the pin no later than the max
budget and no earlier than the min budget after the mean clock arrival of its
copy. An output meets its budget when the required time that the top's capture
registers set at the pin is at least the period less the max budget after
that arrival, and when their hold requirement at the pin lies at least the min
budget before it.

The check is run on the routed databases of both levels, each directory
holding ``6_final.v`` and ``6_final.spef``::

   scripts/check_bank_budgets.sh build/sdiv_engine build/sdiv_bank build/bank_budgets

It compares the table with both bank SDCs port by port, as OpenSTA reads them.
It then reads the top flat with its four banks, as the flat timing does, and
times every pin of every copy in functional mode, setup at SS and hold at FF.
OpenSTA has no timing node at a hierarchical pin, so setup is read on the
bank's side of the boundary net and hold on the top's side, which errs on the
safe side by the wire between them. Note that a required time at a pin carries
none of the clock reconvergence credit that the timer gives a whole path.
``func_SS.rpt`` and ``func_FF.rpt`` give one line per port group and copy,
``func_SS.pins.csv`` and ``func_FF.pins.csv`` give every pin, and the last line
of ``summary.rpt`` is the verdict. The check fails on a negative margin, a pin
in no row, a top unit that its row does not name, a table that disagrees with
the SDC, a missing input, or a session that stops before its report is
complete. ``tests/cases/bank_budgets_bad/run.sh`` shows it failing on four bad
tables and on a bank without parasitics.

The uniform 200 ps budgets of the first bank SDC were not met on the route-4
top (607 pins at SS and 770 at FF), while flat timing met those paths, so the
budgets per group above were drawn from that top.

How the top meets the budgets
-----------------------------

The bank's views stage writes the mean clock arrival at the bank's registers
from its ``clk`` pin at each corner
(``sdiv_bank/views/sdiv_bank_{SS,TT,FF}_clock.csv``; 229.1, 170.0 and 136.1
ps), from which the budgets count. After the top's tree, each bank's ``clk``
pin and the early station leaves are delayed, so that the 1,302 station
registers that face a bank come no more than 15 ps before its mean at SS and,
but for the leaves that a cap leaves late, no more than 15 ps after it. A
bank's mean is kept within 20 ps of the top's, for the scan pins.

Every budgeted bank pin gets a flow constraint with the budget's required
time, which repair then meets. The hold bound of each input also carries the
delay of its boundary net at FF, since the check reads hold at the net's
driver. That delay is measured on the tree's estimates when the constraints
are written and again on the extracted wires by the routed repair round.

The flow counts an output from the arrival at the pin in the bank's timing
view, while the check counts from the mean of the bank's registers timed flat,
about 9 ps later, and reads the required time at the bank's output buffer, so
the bank's own wire to its pin counts against the top. The top's touch-up
stage therefore writes the netlist and extraction of its input, runs the
check's SS session on them, moves each output constraint to the check's margin
with 10 ps more, and repairs on those constraints. It runs two rounds, because
the nets that one round routes again add coupled wire to the read data nets
beside them.

On clean-6 (63cb494) every pin of every copy meets its budget: worst +5.2 ps
at SS on ``rd_data[6]`` of ``u_bank0`` and +0.8 ps at FF on ``tbl_wdata[14]``
of ``u_bank2`` (``runs/clean-6.rst``, ``runs/bank_budgets.txt``).
