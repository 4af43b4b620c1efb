Interface of the spectral division engine
=========================================

The engine ``sdiv_engine`` takes the received FFT bins of eight channels on a
256-bit ingress link, divides each bin by the stored reciprocal of the symbol
that its transmit antenna sent, and returns the quotients of every
transmit-receive pair in ascending frequency on a 256-bit egress link. It also
streams the symbols of the four transmit antennas on a 128-bit transmit link.
Configuration and the symbol and reciprocal tables are reached over a 32-bit
AHB-Lite slave on the fabric clock.

This document gives everything that can be seen at the ports and registers.
The internal pipeline and the floorplan are in the specification
(``doc/spec.rst``).

Conventions
-----------

Every data port is synchronous to the rising edge of ``clk`` except the AHB-Lite
ports, which are synchronous to ``hclk``. A valid/ready transfer happens at a
rising edge at which both signals are high. Edges are numbered by the clock
they belong to, and a signal "at edge n" is its value sampled at that edge.
Once a valid is asserted it stays high, with its data unchanged, until the
transfer happens.

A bin is a 32-bit complex value with I in bits [31:16] and Q in bits [15:0],
both two's complement. Received bins and symbols are Q1.15, reciprocals are
Q2.14.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous to ``hclk``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs
   * - ``ing_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - clk
     - ingress ready
   * - ``ing_data``
     - in
     - 256
     - clk
     - eight bins of one channel, bin k = 8j + i in bits [32i+31:32i]
   * - ``ing_last``
     - in
     - 1
     - clk
     - high on the last beat (beat 1023) of every symbol
   * - ``frame_strobe``
     - in
     - 1
     - clk
     - a rising edge requests a new frame
   * - ``egr_valid``
     - out
     - 1
     - clk
     - egress beat valid
   * - ``egr_ready``
     - in
     - 1
     - clk
     - egress ready
   * - ``egr_data``
     - out
     - 256
     - clk
     - eight quotients, position 8t + i in bits [32i+31:32i]
   * - ``egr_last``
     - out
     - 1
     - clk
     - high on the last beat (t = 31) of every pair
   * - ``egr_pair``
     - out
     - 5
     - clk
     - pair n = 4c + a of the beat (channel c, antenna a)
   * - ``tx_valid``
     - out
     - 1
     - clk
     - transmit beat valid
   * - ``tx_ready``
     - in
     - 1
     - clk
     - transmit ready
   * - ``tx_data``
     - out
     - 128
     - clk
     - subcarrier k of antenna a in bits [32a+31:32a]
   * - ``tx_last``
     - out
     - 1
     - clk
     - high on subcarrier 1023 of every symbol
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``,
       ``hrdata[31:0]`` out

Subcarriers, antennas and banks
-------------------------------

A symbol has 1,024 subcarriers k. Each symbol of a frame has a cyclic offset o
(0 to 1023). Antenna a (0 to 3) owns every subcarrier with (k - o) mod 4 = a
and sends on it the entry S_a[m] of its symbol table, with
m = ((k - o) mod 1024) >> 2. A received bin Y_c[k] of channel c therefore
belongs to pair (a, c) with a = (k - o) mod 4, at position p = k >> 2
(0 to 255), and its quotient is Y_c[k] x R_a[m], where R_a is antenna a's
reciprocal table. For example, with o = 5, subcarrier k = 1 belongs to
antenna 0 (m = 255, p = 0) and subcarrier k = 6 to antenna 1 (m = 0, p = 1).

The offsets come from a 16-bit Galois LFSR. Its state x starts at the frame's
seed and steps once per symbol::

    x' = (x >> 1) ^ (x[0] ? 16'hB400 : 16'h0000)

Symbol n of a frame (n = 0 for the first) has the offset o = x_n[9:0], where
x_0 is the seed and x_(n+1) = x_n'. A seed of 0 gives o = 0 for every symbol.
Transmit and receive use the same sequence.

Division
--------

For a bin y = (yi, yq) and a reciprocal r = (ri, rq) the engine forms the exact
products and rounds each part once::

    re = yi*ri - yq*rq
    im = yi*rq + yq*ri
    q  = (sat16((re + 2**13) >>> 14), sat16((im + 2**13) >>> 14))

where sat16 clamps to [-32768, 32767]. For example, y = (0x4000, 0) (0.5) and
r = (0x2000, 0) (0.5) give q = (0x2000, 0) (0.25), and y = r = (0x8000,
0x8000) give re = 0 and im = 2^31, so q = (0, 0x7FFF).

Ingress
-------

A symbol arrives channel by channel: beats 0 to 127 carry channel 0, beats 128
to 255 channel 1, and so on to channel 7 (1,024 beats). Beat j of a channel
carries the bins k = 8j to 8j + 7. ``ing_last`` must be high on beat 1023 and
low on the others. The engine counts the beats itself. When ``ing_last``
disagrees with its count on a beat of an active frame, it sets
STATUS.LAST_ERROR and goes on by its count. Discarded beats are not checked.

While a receive frame is active, ``ing_ready`` is high except in these cycles:

* It is low for exactly one cycle after every accepted last beat of a symbol,
  the last symbol of a frame included, and stays low beyond that while the
  page that the next symbol needs is not free.
* It is low for one cycle when a frame is applied to the receive side while
  the receive side is idle, and beyond that while the page of the frame's
  first symbol is not free.
* It is low while the ``clk`` domain is in reset.

When it waits for a page, ``ing_ready`` is high again from the fourth edge
after the one at which the egress reader's address register takes that page's
last read. With ``egr_ready`` high and the egress FIFO empty, that is 4 edges
before the beat of that read is first valid.

Within a symbol, ingress never stalls. With the egress link always ready and
symbols 1,280 cycles apart, ingress never stalls at all (8 bins per cycle
sustained). A symbol uses the page of the symbol two before it. With the
egress link always ready and every pair enabled, that page is free for a
first beat 2,065 cycles after that symbol's first beat, so symbols sent back
to back stall at every other first beat and come 1,032.5 cycles apart on
average. No bin is ever lost or overwritten.

While no receive frame is active, ``ing_ready`` is high and every beat is
accepted and discarded. This lets the engine drop the rest of a symbol that
was cut by a reset. The receive side of a frame starts at the first beat
accepted after it has been applied, which is taken as beat 0 of symbol 0. The
sender must therefore start a frame's first symbol no earlier than 8 cycles
after the strobe that starts it and, while the receive side is idle, offer no
beat in those 8 cycles. After a reset it must strobe only once the old symbols
have drained. Because a received symbol is the echo of a transmitted
one, the last beat of receive symbol n of a frame must come after the last
beat of transmit symbol n on the transmit port. The engine counts a frame's
symbols on both sides and relies on this order when a strobe cuts a frame.

Egress
------

The quotients of a symbol are kept in one of two pages. Once every bin of a
symbol has been written, its page is full, and the egress reader returns it as
32 pairs n = 4c + a in ascending n, skipping the pairs whose bit in the frame's
pair mask is 0. A pair is 32 beats t = 0 to 31. Beat t carries positions
8t to 8t + 7, position 8t + i in bits [32i+31:32i], and ``egr_last`` is high on
t = 31. Position p of pair (a, c) is the quotient of subcarrier
k = 4p + ((a + o) mod 4) of channel c.

The reader starts a full page as soon as it has finished the previous one, and
never waits for ``egr_ready``. It frees the page after its last read, or at
once when the page's pair mask is 0. The pair mask is taken from the frame of
the symbol, so a mask change takes effect with the next frame.

Fixed read latency. With the egress reader idle and its output empty, and
``egr_ready`` high, the first beat of a page is seen at a fixed time after the
last ingress beat of its symbol. If that beat is accepted at edge T, then
``egr_valid`` is first high at edge T + W + L, with

* W = 16, the write pipeline and page hand-over, and
* L = 7, the read latency from the reader's address register to ``egr_data``,
  equal for all four banks.

With the pair mask enabling only the pairs of antenna b, the first beat comes
from bank b, so the testbench measures the read latency of bank b as the edge
of the first ``egr_valid`` minus T minus W.

Transmit
--------

A transmit frame is FRAME_LEN + 1 symbols. A symbol is 1,024 beats in
ascending subcarrier k. On beat k, the lane of antenna a = (k - o) mod 4
carries S_a[((k - o) mod 1024) >> 2] and the other three lanes carry 0.
``tx_last`` is high on k = 1023. The symbols of a frame follow one another
with no gap other than what ``tx_ready`` imposes. After the last symbol of a
frame, ``tx_valid`` stays low until the next frame starts.

The words of a new frame's first symbol are read only once the symbol before
it has left the port. If the last beat before a new frame is transferred at
edge X and a set was already waiting before X, ``tx_valid`` is low at edges
X + 1 to X + 10 and the new frame's first beat is valid from edge X + 11. When
no set waited then, the frame starts as from idle once its strobe is taken,
with its first beat valid from the 12th edge after that.

Frames
------

The AHB registers SEED, FRAME_LEN and PAIR_MASK are moved to the ``clk`` domain
together, as one set, by a write to COMMIT. A rising edge of ``frame_strobe``
while CTRL.ENABLE is 1 takes the committed set as the next frame. A strobe is
taken at the edge after the first edge at which ``frame_strobe`` is sampled
high. A COMMIT during a frame changes nothing until the next strobe.

* With the transmit side idle, the new frame starts at once: ``tx_valid``
  rises within 16 cycles. The frame is then running, so a later strobe, even
  before its first beat, ends it after its first symbol.
* During a frame, the transmit side ends the running frame at its next symbol
  boundary and starts the new one there. The running frame ends after the
  symbol in progress on the transmit port when the strobe is taken. A strobe
  taken while 16 or fewer beats of that symbol remain to be sent may also
  end it after the following symbol. The transmitted offsets tell the two apart.
* Until the new frame starts, its set waits (STATUS.STROBE_WAITING). A
  second strobe taken at or before the edge that transfers the last beat of
  the symbol before the new frame replaces the waiting set with the newly
  committed one. Only one new frame starts, and the first symbol after that
  beat carries the offset of the newer set.
* The receive side runs behind the transmit side. When the transmit side
  starts a frame, it passes the frame's set to the receive side through a
  queue of two entries, together with the number of symbols that the running
  frame really sent. It does so at the edge after the one that transfers the
  last beat before the new frame when a set was already waiting before that
  edge, and otherwise two edges after the strobe is taken. The receive side
  finishes its running frame after that many symbols and then applies the
  next set (LFSR reseeded, symbol counter cleared). When the receive side is idle, it applies the set at once.
* A strobe that finds the queue full and no set waiting is ignored and sets
  STATUS.STROBE_LOST. The transmit side does not start a frame for it.
* A receive frame ends after its FRAME_LEN + 1 symbols when no further set is
  queued. The receive side is then idle and discards ingress beats.
* Strobes are ignored while CTRL.ENABLE is 0, and running frames go on to
  their end. A set that is already waiting for the transmit boundary still
  starts there. A strobe that is held high while ENABLE rises is not a
  rising edge and does not count.

Registers
---------

The slave decodes ``haddr[15:0]``. Registers marked "bridge" live in the
``clk`` domain or act on it, and every access to them waits for the clock
domain crossing (a few ``hclk`` cycles of ``hreadyout`` low). The others
answer with no wait state.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - RO
     - 0x5D1E0001
     - block identifier
   * - 0x0004
     - CTRL
     - RW bridge
     - 0
     - bit 0 ENABLE
   * - 0x0008
     - STATUS
     - RO/W1C bridge
     - 0x2
     - bit 0 ENABLED, bit 1 IDLE, bit 2 TX_ACTIVE, bit 3 RX_ACTIVE,
       bits 5:4 QUEUE (entries), bit 6 STROBE_WAITING, bit 8 STROBE_LOST
       (sticky, write 1 to clear), bit 9 LAST_ERROR (sticky, write 1 to clear)
   * - 0x000C
     - SEED
     - RW
     - 0x0001
     - bits 15:0 LFSR seed
   * - 0x0010
     - FRAME_LEN
     - RW
     - 0
     - bits 11:0 symbols per frame minus one
   * - 0x0014
     - PAIR_MASK
     - RW
     - 0xFFFFFFFF
     - bit n enables pair n = 4c + a on egress
   * - 0x0018
     - COMMIT
     - WO bridge
     -
     - a write moves SEED, FRAME_LEN and PAIR_MASK to the ``clk`` domain; reads
       give 0
   * - 0x2000 to 0x3FFC
     - tables
     - RW bridge
     -
     - entry m of table t of bank a at 0x2000 + a x 0x800 + t x 0x400 + 4m;
       t = 0 is the symbol table S_a, t = 1 the reciprocal table R_a

STATUS shows the ``clk`` domain at one edge during the access. A bit may
change up to 20 ``clk`` cycles after the port event behind it, and which cycle
is free. QUEUE counts a set from its hand-over to the receive side until the
receive side applies it, and STROBE_WAITING is 1 from the strobe that takes a
set until that hand-over.

Unused bits read as 0 and ignore writes. A write to ID is ignored. The
committed set in the ``clk`` domain has the same reset values as SEED,
FRAME_LEN and PAIR_MASK. IDLE means that no frame is active or waiting on
either side, the queue is empty, both pages are free and no beat is in flight
on ingress, egress or transmit.

Tables are kept in the banks' SRAMs. A table write replaces one 32-bit entry
(the bank reads, merges and writes its 64-bit word), and a table read returns
one entry. Tables can be read and written only while CTRL.ENABLE is 0 and
STATUS.IDLE is 1, so a table access never meets a beat, a prefetch or a symbol
read. Table contents survive both resets and are unknown after power-up.

AHB-Lite responses
------------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Every
burst type is accepted, and each beat is handled as a single transfer at its
own address. ``ahb_hprot`` is not used. The slave answers ERROR, with the usual
two-cycle response, and changes nothing in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``hsize`` other than 32 bits
     - ERROR, at any address
   * - ``haddr[1:0]`` not 0
     - ERROR
   * - address not in the table above
     - ERROR
   * - table access while CTRL.ENABLE is 1 or the engine is not idle
     - ERROR, decided in the ``clk`` domain at the time of the access
   * - bridge access while the ``clk`` domain is in reset
     - ERROR
   * - bridge access during which the ``clk`` domain enters reset
     - ERROR, unless the access took effect before the ``clk`` domain entered
       reset. It can then end with OKAY up to 3 ``hclk`` cycles after edge
       n + 2 (see Resets). Whether an interrupted write took effect is free.

The ERROR for ``hsize``, ``haddr[1:0]`` and an unmapped address comes with no
wait state. A bridge access that ends with OKAY took effect exactly once. Accesses are
handled one at a time in the order of the bus, so a read after a write to the
same register or table entry returns the written value.

Resets
------

``rst_n`` resets the ``clk`` domain. It passes through a two-flop synchronizer
on both edges. If edge n is the first ``clk`` edge at which ``rst_n`` is low,
the logic is in reset from edge n + 2. If edge m is the first edge at which it
is high again, edge m + 2 is the first at which the logic runs.
``hresetn`` resets the ``hclk`` domain directly and reaches the ``clk`` side of
the clock domain crossing through a similar synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears the transmit and receive sides, the queue, the pages (both free,
       write page 0), every beat in flight, the egress output, the committed
       set (reset values), CTRL.ENABLE and the sticky STATUS bits.
       ``ing_ready``, ``egr_valid`` and ``tx_valid`` are low at every edge
       from n + 2 up to and including m + 2. Beats taken at edges n and
       n + 1 are lost with the rest. The AHB registers SEED, FRAME_LEN and PAIR_MASK keep
       their values. Bridge accesses give ERROR while the ``clk`` domain is in
       reset and for at most 4 ``hclk`` cycles after it leaves reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears the AHB slave, SEED, FRAME_LEN, PAIR_MASK and both sides of the
       clock domain crossing. Running frames, the committed set, CTRL.ENABLE
       and the ``clk`` domain's data go on unchanged. A bridge access in
       flight when ``hresetn`` falls is either done once or not at all. The
       first AHB transfer after ``hresetn`` rises is taken.
   * - both
     - both of the above
     - Both effects. Tables keep their contents.

Scan
----

In shift mode (``scan_en`` high) every flip-flop except the reset
synchronizers shifts at 100 MHz on both clocks. Chains 0 to 7 run through the
banks (bank b holds chains 2b and 2b + 1), chains 8 to 10 through the spine's
``clk`` registers and chain 11 through the ``hclk`` registers. No chain mixes
clocks.
