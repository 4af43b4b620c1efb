Floorplan
=========

The engine is one block of 206.604 x 402.840 um. Four copies of the hardened
bank ``sdiv_bank`` stand at its west and east edges in two rows, and the spine
fills the 50 um between the two bank columns. Every copy turns its pin edge
towards the spine, so ``u_bank0`` (north-west) is placed as drawn (R0),
``u_bank1`` (north-east) is mirrored about its vertical axis (MY), ``u_bank2``
(south-west) about its horizontal axis (MX) and ``u_bank3`` (south-east) is
turned by 180 degrees. The spine holds the ingress port, index generator and
AHB slave at its north end, the egress reader, FIFO and transmit assembly at
its south end, and a row of stations beside each bank row.

The bank
--------

The bank is drawn as the west copy, with the spine to its east. Its ten SRAMs
stand in two columns of five, with their pin faces towards a logic channel
between them. The outer column (mirrored, so that its pins face east) holds
page 0 with the reciprocal SRAM in the middle, and the inner column holds page
1 with the symbol SRAM in the middle. The division lanes and the write and
read logic sit in the channel. The port registers and the read data
multiplexer sit in a 14 um strip between the inner column and the pin edge,
which the logic reaches over the inner column on M5 and M6.

The outline comes from the first synthesis at a starting utilization of 56%
(cells and macros over the core):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - cells of the first synthesis
     - 2,134 um2
   * - SRAMs (8 x 16.72 x 42.0 and 2 x 16.72 x 21.6 um)
     - 6,340 um2
   * - core area at 56%
     - (2,134 + 6,340) / 0.56 = 15,132 um2
   * - core height, 726 rows of 0.27 um
     - 196.02 um
   * - core width, 15,132 / 196.02 rounded up to whole 0.054 um sites
     - 1,430 sites = 77.22 um
   * - die, with a 0.54 um margin on every side
     - 78.30 x 197.10 um

The height is set by a column of SRAMs rather than by the area. Four 256x64
and one 128x64 SRAM make 189.6 um, and four gaps of about 1.6 um bring the
column to 726 whole rows. Every SRAM stands on a multiple of the M4 pitch
(0.048 um), so that its pins lie on the M4 tracks, which is why the gaps come
out at 1.584 and 1.632 um. The 0.54 um margin keeps the outer rails and their
vias inside the die. The core measured 55.98% at the floorplan. The clock
tree, port buffers and hold repair then add cells (18,825 placed in route-2),
and the routed fill is given in the outline table below.

Across the bank the core is shared as follows: the outer column (16.72 um),
the logic channel (29.77 um), the inner column (16.72 um) and the port strip
(14.01 um). The inner column stands as far east as a 14 um port strip allows,
on the site grid. Each SRAM keeps a halo of 1.5 um at its sides, and a soft
placement blockage of 3 um beyond it along each pin face holds logic back from
the SRAM pins. The blockages are soft because a partial one breaks the
detailed placer's row check on every tap and endcap in its rows.

All 506 signal pins are on the east edge, on M4 and M6 in turn, spread evenly
between points 2 um from either corner. From north to south they run in the
groups ``wr_``, ``rd_``, ``sym_``, ``tbl_`` and ``scan_``, with ``clk`` and
``rst_n`` in the middle. That gives every layer a pin every 0.76 um (about 16
M4 or 12 M6 tracks), against the two tracks that the pin placer keeps at
least, so the edge has room to spare. A pin moves on to the next free track
where a supply strap is near, keeping the spacing that the layer's table asks
beside a wire of the strap's width. The supply pins are the M6 straps, which
run to the east and west edges.

The top
-------

Across the die the top is bank, channel, spine, channel and bank:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - two bank columns
     - 2 x 78.30 um
   * - two side channels
     - 2 x 5.0 um
   * - spine cell rows
     - 40.0 um
   * - die width, 206.60 um rounded up to whole sites
     - 3,826 sites = 206.604 um
   * - spine between the bank columns
     - 50.004 um, with 39.96 um of rows (740 sites)

Down the die, the north and south edges have a pin zone of four rows (1.08 um)
each, outside the core, which the supply straps stop short of. The south row
stands at the first height above the pin zone at which a copy mirrored about
its horizontal axis keeps its pins on the tracks. Its top edge must then lie
at twice the track offset of each layer (0.012 um on M4 and 0.020 um on M6),
modulo the pitch, which happens first at y = 1.212 um. The north row, placed
as drawn, needs a multiple of both pitches (0.192 um), and the first one past
the south row and a 6 um row channel is 204.480 um. So the row channel comes
out at 6.168 um, a plain channel without cells beside the banks (the limit is
10 um). The core ends at whole rows at 401.76 um and the die at 402.84 um,
which leaves 1.26 um between the north row and the north edge.

The spine width is set by the wires that run down its middle rather than by
its cells. About 780 signals must pass the row channel: the ingress beat on
its way to the south stations, the north row's read data on its way to the
egress reader, the north banks' symbols, the table bus and control. The
vertical layers of the top give these tracks for every micron of width:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layer
     - pitch
     - tracks per um
   * - M3
     - 0.036 um
     - 27.8
   * - M5
     - 0.048 um
     - 20.8
   * - M7
     - 0.064 um
     - 15.6
   * - together
     -
     - 64.2

At full use the signals would need 12 um. The cells take much of M3 for their
own wiring and the supply straps take part of M5 and M7, so we count on about
half of the tracks, which gives about 24 um. The spine is 10 um wider than
planned, because the banks came out narrower than planned and the die width
was kept. In route-3, 689 nets crossed the middle of the row channel, on about
a fifth of the tracks between the bank columns, and the spine's rows were 28%
full. Neither wires nor cells are short of room at this width.

The top's signal pins are on the north and south edges, inside the spine's
span (1 um in from each side channel, so from 84.30 to 122.30 um), on M5 and
M7 in turn. The north edge carries the ingress port, frame strobe, scan, the
resets and the AHB-Lite port, with ``clk`` and ``rst_n`` in the middle, and
the south edge carries egress and then transmit. With about 195 pins on each
layer of a 38 um edge, a pin comes every 0.195 um, which is four M5 tracks or
three M7 tracks, against the least spacing of three and two tracks. This edge
is therefore nearly full, and the supply straps push the last pins of each
edge up to 2.6 um past the span's east end (route-3), still inside the side
channel.

Every bank copy must show the spine the same pin order. Reading the north row
from north to south and the south row from south to north (from the die edge
towards the row channel) must give one sequence of names for all four copies.
``scripts/check_pin_order.py`` checks this on the top's routed DEF, together
with the edge, the equal heights of the two copies of a row and the landing of
the top's wires on every pin. Route-4 passes all 13 items.

Stations and fences
-------------------

A spine path to a bank pin starts or ends at a station register at that bank's
row, and the bank registers the signal again at its pin. Left to the placer,
the stations of the south row stayed up to 300 um north of the row, beside the
logic that loads them, and the bank inputs arrived up to 350 ps after the
clock against a budget of 200 ps. So the write station and the table request
station of the south row are fenced beside the pins that they drive on the
south banks. The two flops of the ``clk`` reset synchronizer are fenced at the
middle of the spine, in the row channel, because its output gates
``ing_ready`` at the north edge and ``egr_valid`` and ``tx_valid`` at the
south edge within the cycle. Beside the clock pin at the north edge it missed
the transmit budget by 17 ps.

Power grid and bumps
--------------------

The bank has M1 and M2 rails, M5 straps every 2.16 um and M6 straps every 4.32
um for each net, with an M5 grid over each SRAM's M4 supply rails. The M6
straps run to the bank's edges and are its supply pins.

The top's grid in route-3 had M7 straps every 8.64 um landing on the banks' M6
pins, M8 pairs every 21.6 um and M9 pairs every 25 um. It read 4.21% of static
drop on VDD against the top's 1.4% share, worst in the middle of the banks, so
the flow now builds a denser grid (``flow/sdiv_engine/pdn.tcl``, from
route-4 on):

* M7 pairs every 2.16 um over the banks (half of the layer there), where the
  top routes no signal.
* M8 straps of 1.6 um with 1.0 um spaces over the whole die, so each net
  repeats every 5.2 um and the layer is 62% metal.
* M9 in groups of six straps of one net under each bump column, at 2, 6 and 10
  um either side of the column. The straps stand 4 um apart because pdngen
  drops, without a message, a strap that comes within about 2 um of another
  one of its net.

On the placed database of route-3 this grid read 0.57% on VDD and 0.56% on VSS
(``runs/grid-1.rst``), and sign-off of the routed route-4 read the same.
Sign-off of clean-6, the signed-off build, reads 0.57%, and the IR-split check
adds the bank's 0.32% for 0.89%. These are estimates, since the SRAMs' power
is the specification's figure.

The SoC's flip-chip bumps are on a 50 um array, with one VDD and one VSS bump
in every 50 um cell, staggered by half a cell. Each is a 16 um pad, and a bump
is kept only where its whole pad lies on the die:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14

   * - net
     - columns (x, um)
     - rows (y, um)
     - bumps
   * - VDD
     - 12.5 + 50i, i = 0 to 3
     - 12.5 + 50j, j = 0 to 7
     - 32
   * - VSS
     - 37.5 + 50i, i = 0 to 3
     - 37.5 + 50j, j = 0 to 7
     - 32

A pad covers the four middle straps of its column's group, those whose whole
width lies within 8 um of the column. ``scripts/bump_sources.py`` writes three
feed points on each of them (at the pad's centre and 7 um either side) into
``signoff/sdiv_engine.bumps.toml``, which gives 12 points a bump and 384 a
rail. A different bump plan changes the top's drop and must be checked again.

Clock entry
-----------

``clk`` enters at the middle of the north edge on M5, and a pin buffer
(``BUFx16f``) 2.5 um from the pin drives the trunk down the spine. ``hclk``,
the last pin of the north list, enters on M7 near the east end of the span.
Each bank's ``clk`` pin is at the middle of its spine-facing edge, 98.75 um
from the bank's own south edge, so the two copies of a row take the clock at
the same height. The top's tree is balanced against the bank's insertion delay
from its timing views. For example, in route-3 the bank clock pins were
reached 237.5 ps after the port at SS on average, and the bank's own tree adds
264 ps (route-2), which puts the bank registers at about 502 ps against 509.0
ps for the spine's registers. The tree figures of each level are in the tables
below, taken from the level's own reports.

Layout pictures
---------------

.. figure:: ../runs/clean-6_sdiv_engine.png
   :width: 250

   The top, run clean-6, metal M2 to M7: the four bank copies at the west and
   east edges under their dense M7 straps, and the spine between them.

.. figure:: ../runs/clean-3_sdiv_bank.png
   :width: 250

   The bank, run clean-3: the two SRAM columns, the logic channel between
   them and the port strip along the east edge. The bank of clean-6 is
   built from the same files and gives the same tables.

Measured figures
----------------

The tables below are written by ``scripts/floorplan_record.sh`` from the
routed databases of clean-6, the signed-off build
(``make floorplan-record RUN=clean-6`` in that build). The bank of clean-6 is
built from the files of clean-3's bank and gives its tables and sign-off
figures. It has the outline of route-2, with 22 of its M6 pins moved by up to
0.9 um to clear the M6 straps.

.. include:: floorplan_generated.rst
