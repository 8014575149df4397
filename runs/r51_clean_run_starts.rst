r51: the clean run of release 1.1, five starts stopped by faults of the flow and a sixth begun
============================================================================================

Each start is ``make -j 3 signoff`` from a fresh clone of the commit named, with an empty build folder and an empty HOME, as the release asks. Every start before the sixth stopped on a fault that no scratch run had reached, and was stopped so that the next could begin from the fixed commit; none of their databases is a release database.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Where it stopped
     - Answered by
   * - d7664aa
     - stopped by hand after 9 min: the first ECO round's retry of legalisation freed every old cell (scratch, r50)
     - a18ca29: the retry keeps the cells that drive a clock net locked
   * - a18ca29
     - both partitions' tree stages: no chain of 7 hops across the slice or the limiter (FLW-0803), since most of their bins are over half full and the crowding rule left them out
     - 47814c2: the partitions leave no bin out (``PORT_TREE_CROWD_LIMIT none``); a chain that finds no way is planned again with every bin open
   * - 47814c2
     - the limiter's tree stage stopped on its leaf spread, 15.1 ps at SS (FLW-0802): the 22 chains with a clock gate copy in their last hop came about 10 ps later at SS and 3 ps at FF
     - 9c5d5e3: the trim runs at the tree stage too, and swapped nets are estimated again
   * - 9c5d5e3
     - the slice's tree-stage repair stopped on EST-0104 (inconsistent parasitics state) after the trim; reproduced in scratch on that run's placement with the commit's flow, gone with a full estimate after the trim
     - 3100d06, with the north bias of the top's trim and the pixel inputs' own hold margin from scratch (r50)
   * - 3100d06
     - stopped by hand after 18 min: in scratch its second ECO round counted 14,861 cells as new and routed 10,088 nets again, since the pixel inputs' chain search overwrote the round's record of cells
     - e40795a
   * - e40795a
     - ran 1 h 27 min. Both tree stages passed (slice spread 4.2/3.0 ps at SS/FF, limiter 4.8/3.8 ps). The limiter routed, trimmed (spread 64.4 to 20.7 ps at SS, 50.3 to 23.4 ps at FF), passed its ECO round and sign-off: SIGNOFF PASS, 28 checks, setup +44.7 ps and hold +0.3 ps (FF), IR 0.72%, 25.0 mW. The slice's first ECO round stopped in its setup repair (RSZ-0074: a net whose global routes reached one of its 38 pins); its routed port registers spread 104.5 ps at SS before the trim and 28.9 ps after it, one chain (``port_clock_3``) +83.6/+65.3 ps late, whose hops across state bank 3 were routed over 134.7, 70.1 and 83.9 um for their 45, 37 and 45
     - c6e4b16: each partition hop keeps to a way along the free area no longer than its straight wire (in scratch on that placement the slice's global route has no leaf later than +8.4 ps); the setup repair goes on without buffering where buffering stops
   * - c6e4b16
     - started 12:23 UTC; running when the session ended
     - to be resumed at the same commit from its saved stages
