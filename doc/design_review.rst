Design review
=============

Before any design work the plan was reviewed by working concrete cases
through it. A second review of the plan and the requirements followed. Every
finding that held is listed here with the fix that the specification took and
the bench run, sign-off check or script that covers it. Bench runs are named
by their ``+test`` argument, with the group of the run in parentheses where
one group holds the case, and sign-off checks by their name in the sign-off
report. Where part of a fix has no test, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The reader started a page only after it saw ``egr_ready`` high. A sink
       that raises ready only after valid waits for ever, the other page
       fills and ingress hangs.
     - high
     - The reader starts a full page when idle and its FIFO has credit, never
       on ``egr_ready``. The first read of a page is fixed at W cycles after
       the last beat.
     - ``backpressure`` (ready only after valid); ``workload`` (read
       latency), which holds every bank to the specified latency
   * - R2
     - Ingress stalled only while its target page was read. With
       ``egr_ready`` low for three symbols, symbol 2 overwrote symbol 0's
       unread page. A zero pair mask or a mask change left a page never
       freed.
     - high
     - Page states free, filling, full and draining. Ingress writes only a
       free page. The mask travels with the page, and a page with mask 0 is
       freed at once.
     - ``backpressure`` (egress held for three symbol periods);
       ``pair_mask`` (mask 0, mask change while a page drains)
   * - R3
     - Page parity came from the symbol index, so odd-length frames back to
       back aimed the next frame at the page still draining (about 780 stall
       cycles).
     - medium
     - One write page bit toggles on every symbol and is cleared only by
       ``rst_n``.
     - ``workload`` (sustained stretch), which fails on any ingress stall
       in frames of 3, 1, 3 and 1 symbols back to back
   * - R4
     - One strobe switched transmit and receive at once although receive
       runs two symbols behind. Registers moved one at a time, so a strobe
       between two writes took half a configuration.
     - high
     - COMMIT moves the set as one. Transmit switches at its next symbol
       boundary and queues the set for receive (two entries). A strobe with a
       full queue is ignored and flagged.
     - ``frames``
   * - R5
     - The kit model of the 256x64 SRAM ORs writes into the old word and the
       128x64 has an empty stub. Every run failed from the second symbol on a
       page.
     - medium
     - Own overwrite models of both macros behind the wrappers. The held
       reciprocal word and the bank output register load only in read
       cycles.
     - ``workload`` (sustained stretch, eight symbols through the two
       pages); ``ahb`` (table neighbours)
   * - R6
     - The reciprocal SRAM is read by every beat, so with symbols back to
       back there was no cycle for the prefetch, and table accesses had no
       free cycle either.
     - high
     - ``ing_ready`` is low for one cycle after every last beat. Tables are
       reached only while the engine is disabled and idle.
     - ``offsets`` (offset classes); ``ahb`` (table access while enabled
       or busy). Every run checks ``ing_ready`` after each last beat.
   * - R7
     - Reset synchronizers shifted every reset window. The first AHB access
       after ``hresetn`` was lost, beats were accepted and dropped as
       ``rst_n`` asserted, and registers behind a closed clock gate never
       reset.
     - medium
     - ``hresetn`` is used directly. Handshake outputs are gated with the
       synchronized reset, and clock-gate enables are forced on in reset.
       The outcome of every port in reset is specified.
     - ``reset_clk``, ``reset_ahb``, ``reset_both``;
       ``scripts/check_reset_x.sh``. A data register's clock gate that is
       not forced on in reset shows at no port and has no test (mutant 20 at
       the top, 7 in the bank).
   * - R8
     - With the tree balanced to the banks, the transmit registers launch 290
       to 380 ps late against a 550 ps output budget.
     - high as reported
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so insertion delay is outside them. The integration notes
       give the insertion delay.
     - sign-off ``slack`` and ``clocks`` (port skew) at the top. In
       clean-6, the signed-off build, both pass (setup +30.1 ps, port
       skew 20.8 ps at SS against 50 ps).
   * - R9
     - The bank's unit estimates add up to 15,700 cells, 29% under the
       planned 22,000, so an outline from the plan's area would start below
       56%.
     - medium
     - The outline is derived from the first synthesis. Planned sizes are
       corrected when a level is more than 15% off.
     - ``runs/placement-1.rst``; ``scripts/check_floorplan.sh``
       (starting utilization). No test checks the 15% rule.
   * - R10
     - The spine's south edge needs 395 pins in 40 um, 33 more than M5 alone
       gives.
     - low
     - Edge pins on M5 and M7, with straps and the clock trunk kept out of
       the pin spans.
     - ``scripts/check_floorplan.sh`` (north edge pins, south edge pins,
       pin layers). No test checks that the straps and the clock trunk stay
       out of the pin spans.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A strobe during transmit symbol 5 of a 16-symbol frame ends the frame
       after six symbols, but receive waited for its own count of 16 and
       divided the new frame's first ten symbols with the old offsets. Two
       strobes in one transmit symbol queued two receive frames.
     - high
     - The set is queued when transmit really starts the frame, with the
       number of symbols that the old frame sent, and receive switches after
       that count. A second strobe before the boundary replaces the waiting
       set.
     - ``frames`` (strobe early in a symbol with the receive side
       lagging, two strobes before one boundary)
   * - S2
     - An asynchronously asserted reset drove synchronous logic and live
       handshakes, so ``egr_valid`` could fall inside the sink's setup window
       and a table write could proceed with half-cleared address bits.
     - high
     - Both edges of each reset are synchronized before any logic or port
       gate uses it. The request payload registers of the crossing have no
       reset, so they stay stable until the ``clk`` side has reset.
     - ``reset_clk``, ``reset_ahb``, ``reset_both``; sign-off
       ``crossings``
   * - S3
     - After ``rst_n`` alone in mid-symbol, ingress took the rest of the cut
       symbol as a new symbol, and every later symbol straddled two pages.
     - medium
     - While no receive frame is active, beats are accepted and discarded,
       and every frame starts at beat 0. After a reset, the sender strobes
       only once the old symbols have drained.
     - ``reset_clk`` (rst_n in mid-traffic)
   * - S4
     - After a gap between frames the reciprocal prefetch had used the old
       frame's next offset, so the first bin per bank of the new frame was
       divided by a wrong reciprocal when its start was odd.
     - medium
     - Applying a set while receive is idle issues a prefetch with the new
       offset, with ``ing_ready`` low for that cycle.
     - ``gap`` (frame after an idle receive side)

Review of the frame switch at the port boundary
-----------------------------------------------

The transmit mapper used to take the next symbol, and with it a waiting set,
once 16 or fewer beats of the current symbol were left. A strobe in those
beats found the set already consumed: the stale set went on air for one
symbol, or with one set queued the strobe was lost. The mapper now takes a
new frame only at the edge that transfers the last beat before it. This
change was reviewed in the same way, by working strobes, takes, resets and
the receive side's queue through the new RTL edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A frame that ends on its own at edge X, followed by a strobe taken at
       X or later, starts one edge later than the interface said (first
       beat from X + 12, hand-over at X + 2).
     - low
     - The interface gives X + 11 and the hand-over at X + 1 only when a set
       waits before X. Otherwise the frame starts as from idle.
     - ``strobe_late``, ``frames``, ``gap`` (the gap check follows both
       rules)
   * - F2
     - ``tx_ready`` now reaches the take register through a few gates, on a
       port that has missed setup in earlier rounds.
     - medium
     - The count of untransferred beats adds a symbol one edge after its
       take, so ``tx_ready`` reaches only the take registers. The
       specification lists the path.
     - sign-off ``slack`` at the top: on clean-6 the take registers are
       off the worst paths, and the worst setup path, +30.1 ps at SS, is
       ``tx_ready`` into the transmit skid, as before
