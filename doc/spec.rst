Spectral division engine: specification
========================================

The engine sits between the receive FFTs and the range transform of an
automotive OFDM MIMO radar. Four transmit antennas share each 1,024-subcarrier
symbol on interleaved subcarriers, with a cyclic offset that a seeded LFSR sets
anew for every symbol. The engine streams each antenna's symbols to its IFFT,
takes the received FFT bins of eight channels, divides every bin by the
transmitted symbol of the antenna that owns its subcarrier (a multiply by the
stored reciprocal), keeps the quotients in ping-pong storage and returns them
one transmit-receive pair at a time, in ascending frequency. The radar SoC
holds three engines.

The ports, registers, formats, sequences and reset outcomes are given in
``doc/interface.rst``, which is the part of this specification that the
testbench checks. This document explains how the engine does it, and sizes the
implementation: ASAP7 at 1.0 GHz, about 104,000 cells and 40 SRAMs as placed.

Structure
---------

The top level ``sdiv_engine`` is a vertical spine with four copies of one
hardened bank partition ``sdiv_bank`` beside it, two on each side.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 18

   * - unit
     - level
     - function
     - planned cells
   * - ``control_port``: ``ahb_slave``, ``cdc_bridge``
     - spine
     - AHB-Lite protocol, registers, configuration and table requests across
       the clock domains
     - 2,700
   * - ``offset_gen``
     - spine
     - transmit and receive LFSRs, symbol and frame counters, strobe,
       receive queue
     - 300
   * - ``ingress_port``
     - spine
     - port registers, beat counters, page states, ``ing_ready``
     - 1,200
   * - ``index_gen``, ``write_xbar``
     - spine
     - position, channel, page and reciprocal address for each bank, bin
       rotation, write stations
     - 1,300 + 2,500
   * - ``egress_reader``
     - spine
     - pair order, addresses, credits, read stations, 4-to-1 read selection,
       egress FIFO
     - 5,000
   * - ``tx_mapper``
     - spine
     - symbol word requests, per-bank word buffers, zero insertion, transmit
       skid buffer
     - 2,000
   * - ``table_bus``
     - spine
     - routes table accesses to the banks
     - 300
   * - ``div_lane`` x 2
     - bank
     - complex multiply by the reciprocal, rounding, saturation, 4 stages
     - 2 x 6,500
   * - ``recip_fetch``
     - bank
     - reciprocal read, held word, half selection
     - 400
   * - ``quot_writer``
     - bank
     - word assembly, page, SRAM and address, SRAM write
     - 600
   * - ``quot_reader``
     - bank
     - four SRAMs of the read page in parallel, page multiplexer, 256-bit
       output register
     - 1,200
   * - ``symbol_reader``, ``table_port``
     - bank
     - transmit symbol reads, table reads and read-modify-writes
     - 500

The unit figures were the plan's estimates, and the first synthesis and
placement replaced them (``runs/placement-1.rst``). A bank synthesizes to
16,263 cells (2,134 um2) and places as 16,882 cells, 23% under the 22,000 of
the plan, because the hand-built carry-save multipliers came out smaller than
estimated. The spine synthesizes to 21,569 cells (3,248 um2) and places as
22,861, 43% over the 16,000 of the plan. Most of the excess is the 256-bit
paths, whose station, select and FIFO registers the fixed latency and the
credit loop need (6,715 flops). Both levels are more than 15% off, so the
planned sizes are now 17,000 cells per bank and 23,000 in the spine as
placed, about 91,000 for the engine before the clock trees. No logic was added
or removed to move these counts, and the lane count stays at the two that the
mapping needs.

Bank mapping
------------

Bank a serves antenna a. Its two table SRAMs hold S_a and R_a, and its eight
quotient SRAMs hold the quotients of the eight pairs (a, c). The mapping of
``doc/interface.rst`` gives every received bin Y_c[k] to bank
a = (k - o) mod 4 at position p = k >> 2, with reciprocal index
m = ((k - o) mod 1024) >> 2.

Ingress beat j of channel c carries k = 8j to 8j + 7. With o = 4q + r, the
bins for bank a are i0 = (a + r) mod 4 and i0 + 4 of the beat, at positions 2j
and 2j + 1, so every beat brings exactly two bins to every bank at every
offset. The write crossbar only rotates 2-bin groups by r, and never stalls.
Two division lanes per bank are therefore exactly what the mapping needs: a
third would have nothing to divide.

The reciprocal index of the first bin is m0 = (2j - q - c_a) mod 256, with
c_a = 1 when a + r >= 4. Reciprocal entry m lies in word m >> 1 (even m in the
low half). When m0 is even, both reciprocals are in one word. When it is odd,
the first is the high half of word m0 >> 1 and the second the low half of the
next word. Because m0 rises by two per beat, across channel boundaries too,
each beat reads one new word and takes the other half from the word that the
previous beat read. Every bank keeps that held word. Only the first beat of a
symbol lacks it, so one reciprocal-only prefetch goes to every bank before it,
in the cycle in which ``ing_ready`` is low after the previous symbol. For
example, with o = 5 (q = 1, r = 1), bank 3 has c_a = 1, so m0 = 254 at beat 0,
which needs R_3[254] and R_3[255]: one word, read by the prefetch and again by
beat 0. Bank 0 has m0 = 255 at beat 0 and needs R_0[255] (word 127, held) and
R_0[0] (word 0, read by beat 0).

Arithmetic
----------

Bins are Q1.15 and reciprocals Q2.14. Each lane forms the exact products
(16 x 16 bits, 33-bit sums), adds 2^13, shifts right arithmetically by 14 and
saturates each part to 16 bits. The result is Q1.15. Saturation happens only
when the quotient's magnitude reaches 1.0, which a reciprocal of up to 2.0
allows.

The lane has four stages so that each fits in one period at the slow corner.
The first forms the Baugh-Wooley partial products of the four multiplies and
reduces them in carry-save trees, the second finishes the four products, the
third forms the two sums with the rounding constant (the shift is wiring), and
the fourth saturates.

Memories
--------

Each bank has ten SRAMs behind the wrappers ``sram_256x64`` (kit macro
``fakeram_256x64``, 16.72 x 42.0 um, 218 ps access) and ``sram_128x64``
(``fakeram7_128x64``, 16.72 x 21.6 um). Both have a typical view only, so
their timing is an estimate with 10% derate. Neither has a write mask, so
every write is a whole word.

The eight quotient SRAMs form two pages of four. In a page, SRAM s holds word
w = p >> 1 of every channel with w mod 4 = s, at address c x 32 + (w >> 2).
Beat j of channel c writes word w = j, so one SRAM of the write page is written
per cycle and bank. An egress beat reads one address from all four SRAMs of
the read page, which gives the eight consecutive positions 8t to 8t + 7 of one
pair. Writes and reads never meet in one SRAM, because a page is never written
and read at once.

Neither kit model serves simulation. The 256x64 model ORs each write into the
old word, and the 128x64 ships an empty stub. The project therefore has its
own models of both macros (``rtl/macros``): the same ports, a write replaces
the word, and the read data is unknown after a cycle without ``ce_in``. The
kit's Verilog is never compiled. The held reciprocal word and the bank output
register load only in read cycles, so unknown read data never reaches a
register.

Page states
-----------

Each page is free, filling, full or draining. The write page bit toggles on
every symbol, is cleared only by ``rst_n`` and travels with the symbol to the
egress reader, so frames never restart the page sequence. A symbol starts only
on a free page: ingress holds ``ing_ready`` low at the symbol's first beat
until its page is free. The page becomes full when all four banks have written
its last word. The write pipeline latency is fixed, so the spine counts it
rather than asking the banks. The reader starts a full page as soon as it is
idle and the egress FIFO has credit, and frees it after its last read, or at
once when the page's pair mask is zero.

Pipelines
---------

Write path, counted in ``clk`` edges from the edge T at which an ingress beat
is accepted:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - register
     - place
   * - T
     - ingress port register
     - spine, north end
   * - T + 1
     - index and rotation register
     - spine, north end
   * - T + 2
     - write station
     - spine, at the bank's row
   * - T + 3
     - bank input register
     - bank, spine-facing edge
   * - T + 4
     - reciprocal SRAM address capture
     - bank
   * - T + 5
     - reciprocal selection register
     - bank channel
   * - T + 6 to T + 9
     - four lane stages
     - bank channel
   * - T + 10
     - quotient word register
     - bank channel
   * - T + 11
     - quotient SRAM write
     - bank
   * - T + 13
     - page full, seen by the egress reader
     - spine, south end

Read path, counted from the edge A at which the egress reader's address
register loads. The first read of a page loads at A = T + 15 when the reader is
idle, so with W = 16 the first ``egr_valid`` is seen at T + W + 7.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - register
     - place
   * - A
     - reader address register
     - spine, south end
   * - A + 1
     - read station
     - spine, at the bank's row
   * - A + 2
     - bank input register
     - bank, spine-facing edge
   * - A + 3
     - SRAM address capture (data 218 ps later)
     - bank
   * - A + 4
     - bank output register, after the page multiplexer
     - bank, spine-facing edge
   * - A + 5
     - read station, west or east select
     - spine, at the bank's row
   * - A + 6
     - north or south select
     - spine, south end
   * - A + 7
     - egress FIFO output register, drives ``egr_data``
     - spine, south edge

The read latency L is 7 for every bank, one under the bound of 8. The spare
cycle is kept for a relay station on the 300 um run from the north row if it
does not close. The south banks have the same registers in the same order, so
the latency is equal by construction.

Port timing and buffering
-------------------------

Every top input is registered before it is used, with three exceptions that
the handshakes need. ``egr_ready`` and ``tx_ready`` reach the output stages
of their links through three or four gates, because a port register on a
ready would let a beat repeat. ``tx_ready`` also reaches the transmit
mapper's take register, so that a new frame is taken at the edge that
transfers the last beat before it. ``ing_valid`` reaches the ready and symbol-end
registers through two gates, so that ``ing_ready`` can fall in the cycle
after a symbol's last beat. Ingress has no skid buffer: ``ing_ready`` is exact,
so a buffer would never hold a beat.

The egress FIFO holds 8 beats behind its output register, which gives the
reader 9 credits. A credit comes back when a beat leaves the output register.
With 7 cycles between the address register and the output, 9 credits let the
reader issue a read every cycle with ``egr_ready`` high, and stop it without
losing a beat when ``egr_ready`` is low. The transmit mapper keeps three words
for each bank, because two left gaps at symbol boundaries. It takes the next
symbol of a frame once 16 or fewer beats of the current one remain
untransferred, so a frame's symbols follow with no gap. It takes the first
symbol of a new frame only at the edge that transfers the last beat before
it, because a strobe up to that edge may still replace the set, so the port
is idle for 10 cycles between two frames. It reads 129 words in a symbol
whose first entry for that antenna is odd, because the first word is read
again at the end for its other half.

A page is freed when the address register takes its last read. That read
reaches the SRAM three edges later, and the next write to the page comes at
least 11 edges after its first beat, so the page is never written before it
has been read.

Frames and configuration
------------------------

Configuration is written to AHB registers and moved to the ``clk`` domain as
one set by COMMIT, so a strobe never takes half of a configuration. A frame
strobe takes the committed set. The transmit side starts the new frame at its
next symbol boundary, or at once when idle, and reseeds its LFSR there.

The receive side runs up to two symbols behind the transmit side, so the set
cannot be applied to it at the strobe. When the transmit side starts the new
frame, it pushes the set into a two-entry queue together with the number of
symbols that the old frame really sent. The receive side finishes its running
frame after that many symbols and then applies the set (LFSR reseeded, counters
cleared). For example, with frames of 16 symbols, a strobe during transmit
symbol 5 of frame A ends A after 6 symbols. The queue entry for B carries 6,
so the receive side divides A's symbols 0 to 5 with A's offsets and B's first
symbol with B's seed. A second strobe before the transmit boundary only
replaces the waiting set, so one strobe-in-flight makes one frame.

The set therefore waits in the offset generator until the transmit mapper
takes the new frame's first symbol at the boundary, and the push into the
queue, STROBE_WAITING and QUEUE all follow that take. The take says whether it
was a frame's next symbol or a new frame, because a strobe can arrive between
the mapper's decision and the edge at which the generator sees it. Such a
strobe then waits for the following boundary, which the 16-beat allowance of
the interface covers.

A set applied while the receive side is idle needs a reciprocal prefetch with
its own first offset, so ``ing_ready`` is low for that cycle. While no receive
frame is active, beats are accepted and discarded. After ``rst_n`` in
mid-symbol this drops the rest of the cut symbol, and the next frame starts at
beat 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - spine and every bank
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (func), 10 ns (shift)
     - AHB slave and its side of the crossing

The two clocks are asynchronous. Every crossing goes through ``cdc_bridge``: a
four-phase request and acknowledge, each through a two-flop synchronizer
wrapper (``sync_2ff``), with the payload held stable until the acknowledge.

``rst_n`` enters through ``reset_sync``, two flops that synchronize both edges.
No ASAP7 scan flop has a reset pin, so every reset is synchronous to its clock
and acts on control state only. Asserting the reset synchronously avoids a
handshake output that falls inside the sink's setup window, and a table write
that goes on with part of its address cleared. The synchronized reset gates
``ing_ready``, ``egr_valid``, ``tx_valid`` and the crossing's ``clk``-side
acknowledge, and forces every clock gate's enable on, so registers behind a
gate reset too. The banks get the reset through a station register at their
row and register it again at their pin, like every other input. It reaches
them a few cycles later than the spine, which is safe because no frame, beat
or table access can reach a bank in the first cycles after reset.

``hresetn`` is synchronous to ``hclk``, as AHB requires, and is used directly
there, so the first transfer after its release is taken. It reaches the
``clk`` side of the crossing through another ``reset_sync``. The request
payload registers of the crossing have no reset, so a request that the ``clk``
side has already seen keeps a stable payload while that side resets.

The minimum lengths of ``doc/interface.rst`` follow from what each reset must
clear. ``rst_n`` must be seen by the two synchronizer flops and then be held
long enough for the ``hclk`` side to see that the ``clk`` domain is in reset
(two ``hclk`` synchronizer stages, 5 ns, plus one ``hclk`` period for the
flag), which 16 ``clk`` cycles covers with margin. ``hresetn`` must reach the
``clk`` side through its two synchronizer flops (2 ns) and hold it for a cycle,
which 4 ``hclk`` cycles (10 ns) cover.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``shift`` every chain shifts at 10 ns
on both clock ports with ``scan_en`` high. Every flop is a scan flop except
the reset synchronizers. Chains never mix clocks and never end on a
synchronizer's first stage. Clock gates are ICG cells behind the wrapper
``clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The bank is drawn as the west copy, with the spine to its east. Two columns of
five SRAMs (four 256x64 and one 128x64 each) face a logic channel between
them with their pin edges. The outer column holds page 0 and the reciprocal
SRAM, and the inner column page 1 and the symbol SRAM, which feeds the
transmit pins. The lanes and the write and read logic sit in the channel, and
the port registers in a strip along the spine-facing edge, reached over the
inner column on M5 and M6. Every signal pin is on the spine-facing edge, on M4
and M6, in one order for every copy. Stacked SRAMs in a column are nearly
abutted (189.6 um of macros).

The ten SRAMs cover 8 x 702.2 + 2 x 361.2 = 6,340 um2. The outline is set at
56% starting utilization (cells and macros over the core) from the cell area
of the first synthesis: (2,134 + 6,340) / 0.56 = 15,132 um2. The height is
fixed by the SRAM columns (189.6 um of macros and their keep-outs), so the core
is 77.22 x 196.02 um, and the floorplan check measures 55.98%. The plan's
estimate of 2,500 um2 of cells would have given 81 x 196 um.

The top places ``u_bank0`` (NW, R0), ``u_bank1`` (NE, MY), ``u_bank2``
(SW, MX) and ``u_bank3`` (SE, R180) at the die's west and east edges, with a
plain channel of 6.2 um between the north and south rows (at most 10 um). The
die is 206.60 x 402.84 um, so the spine between the bank columns is 50.0 um
wide, 10 um more than the plan's 40 um because the banks came out narrower
than planned and the die width was kept. It carries about 780 vertical signals
through its middle (ingress beat, north read data, symbols, table bus and
control), about 23 um of M3, M5 and M7 at the usable share of tracks. Its
north and south edges carry 386 and 395 pins on M5 and M7. The spine holds the station rows at the two bank rows,
the ingress port, index generator and AHB slave at the north end, and the
egress reader, FIFO and transmit assembly at the south end. The clock enters
at the north edge and its trunk runs down the spine. Each bank's ``clk`` pin
is at the middle of its spine-facing edge, and the top's tree is balanced
against the bank's insertion delay from its timing views.

Partitions route on M1 to M6 and the top on M7. M8 and M9 carry only power.
The bank grid has M1 and M2 rails, M5 and M6 straps, a macro grid on M5 over
each SRAM's M4 rails, and supply pins on M6. The top grid has M7 straps that
land on the banks' M6 pins and wide M8 and M9 straps, fed at the SoC's
flip-chip bumps, a VDD and a VSS bump on each 50 um grid.

Budgets
-------

Timing is signed off at SS (0.63 V, 100 C) for setup at 1.0 ns, with hold at
SS and FF, 30 ps of setup and 10 ps of hold uncertainty, 5% OCV, and 10% on
the SRAMs, which have only a typical view. An SRAM read cycle is 218 ps plus
10%, plus the page multiplexer and the wire to the output register. Cells are
LVT, with SLVT on at most 25% of the cells at each level.

Port budgets count from the mean clock arrival at the level's own registers,
as sign-off times them, so the top's insertion delay is not part of them. The
top's tree gives a delay buffer to each port leaf whose registers arrive more
than 25 ps before that mean at SS, and leaves the late ones as they are. In
clean-6, the signed-off build, every port register lies within -20.8 to +7.4 ps
of the mean at SS and -13.8 to +11.5 ps at FF, inside sign-off's 50 ps. Every
bank port is registered next to its pin, and every spine path to a bank pin
has a station register, so each side of the boundary gets a share of one
period.

The IR-drop limit of 2% per rail is shared out as 0.6% inside a bank and 1.4%
at the top, because the drops of the two levels add. The SRAMs count 6 mW per
256x64 and 3 mW per 128x64, so a bank draws 54 mW in its SRAMs alone, and the
engine is near 3.5 W/mm2. The top grid is the harder half.

RTL freeze and outline
----------------------

The RTL is frozen from the commit that records the first routed pass of both
levels (``runs/route-3.rst``). Every later RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO on the frozen
design. The last changes before the freeze came from the top's first routed
pass: the transmit ready now selects at the output register of the transmit
skid buffer instead of gating its clock (a gating check missed by 261 ps at
global route), and the two reset relays of the bank rows became plain
registers of their own (their station's valid flop only ever held a constant).

The outline that the 56% starting utilization gave is:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - level
     - width
     - height
     - area
   * - ``sdiv_engine`` (die)
     - 206.604 um
     - 402.840 um
     - 83,228 um2
   * - ``sdiv_bank`` (die)
     - 78.300 um
     - 197.100 um
     - 15,433 um2
   * - ``sdiv_bank`` (core)
     - 77.220 um
     - 196.020 um
     - 15,137 um2

Sign-off levels
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - level
     - configuration
     - limits
   * - ``sdiv_bank``
     - ``signoff/sdiv_bank.toml``, ``designs/sdiv_bank.json``
     - ``signoff/sdiv_bank.limits.toml``
   * - ``sdiv_engine``
     - ``signoff/sdiv_engine.toml``, ``design.json``
     - ``signoff/sdiv_engine.limits.toml``

The bench is the top's, and the bank is tested where it stands
(``dut.u_bank0``). The workload run prints the sustained throughput and the
read latency of each bank, which the top's goals read.

No memory or link protocol of this engine has ordering or replay rules as its
main job, so no protocol model is written.
