touch-1: the touch-up round on eco-2's routed top
=================================================

The routed repair round routes every signal net again on the try after a
stop on a pin without access point (eco-2, ``runs/clean-2.rst``). Slews that
the round repaired on the older wires then move: eco-2 left ``place4929/A``,
the input of a placement buffer 98 um from the AND-OR gate of the egress read
multiplexer that drives it, at 322.1 ps against 320. Commit 489a183 adds a
touch-up stage (``make touch``) after the round: the round's database is
extracted in a session of its own (``flow/lib/extract.tcl``), and
``flow/lib/run_touch.tcl`` repairs slew and capacitance on those parasitics
with the edits in ``flow/sdiv_engine/touch.tcl`` (10% margin), then routes
again only the nets that changed. Commit 0596898 runs it again in a new
session after a stop on a pin without access point, with every net of the
named cell routed again too.

The stage was run by hand (6 threads, not through ``make``) on eco-2's
routed database, at the flow of commit 0596898.

What the stage did
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - extraction of eco-2
     - 1 pin over 320 ps at SS (322.05 ps), 5 over 300 ps, 8 over 290 ps,
       67 over 256 ps; the same figure as sign-off's for the worst pin
   * - repair
     - 4 nets over the 288 ps target, 6 buffers inserted; 10 nets changed
   * - try 1
     - detailed route stopped with DRT-1231 on
       ``u_egress_reader/u_fifo/g_entry[7].beat[74]/SE``, 40% into the first
       pass (11 minutes with the extraction). The pin is on ``net6718``, a
       22-pin scan enable net; the cell was not touched by the repair
   * - try 2
     - the same repair; the five nets of that flop lost their wires too (15
       nets changed). The route passed the pin, and its passes left 469, 274,
       267 and 0 violations (36 minutes)

The result
----------

After the final stage and the GDS, ``signoff run signoff/sdiv_engine.toml
--only slack,clocks,electrical,routing,placement`` gave (SIGNOFF PARTIAL, all
five groups passed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eco-2
     - touch-1
   * - setup at SS
     - +10.1 ps
     - +10.0 ps
   * - hold
     - +4.1 ps (FF)
     - +4.4 ps (FF)
   * - signal slew
     - 1 pin at 322.1 ps
     - none over 320 ps; worst 307.9 ps at ``u_bank1/scan_in[0]`` (own
       extraction, SS)
   * - clock pin slew
     - 50.4 ps
     - 50.4 ps (limit 60)
   * - port register skew
     - 40.5 ps
     - 40.6 ps (limit 50)
   * - routing
     - passed
     - passed, no marker
   * - cell area
     - not run
     - 4,384.6 um2, 27,971 placed cells

The other checks, flat timing and the own checks were not run on this
database; the clean build that follows (``runs/clean-3.rst``) runs them.
The pin without access point came back in this round on a cell that the
round did not touch, as in the routed rounds of route-5 and clean-2, so the
stage keeps its loop.
