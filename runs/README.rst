Runs
====

This table lists the layout runs that decided something, with the record that describes each.
Timing is at SS (0.63 V, 100 C) with ideal clocks, 5% OCV and 27 ps of setup uncertainty, after placement and timing repair.
Hold is read before any clock tree or hold repair, so it only shows what the tree must mend.
Paths through the queue and table macros rest on their typical views, and the top's paths through the slices on a view of the placed slice, so those figures are estimates.
No run has been routed yet, so there is no routing overflow or DRC count. Overflow is the global placement's density overflow, and area is the standard cell and tap area.

========================  ======  =====  ======  ========  =========  ======  ========  ====  ==========  ======  ===========
record                    level   LANES  stage   WNS (ps)  TNS (ps)   hold    overflow  DRC   area (um2)  cells   utilization
========================  ======  =====  ======  ========  =========  ======  ========  ====  ==========  ======  ===========
First slice placement     slice   5      place   +22.9     0          -26.8   0.10      --    5,566       39,455  --
First slice placement     slice   5      place   +47.3     0          -27.3   0.10      --    5,401       37,601  59.3%
Lane trials               slice   4      place   +42.7     0          -26.8   0.10      --    4,795       32,578  52.6%
Lane trials               slice   6      place   -9.3      -32.5      -29.1   0.10      --    6,110       44,233  62.3%
First top placement       top     5      place   -270.2    -3,233.4   +21.8   0.10      --    3,858       24,759  3.3%
First top placement       top     5      place   -178.9    -1,170.4   +24.4   0.10      --    3,817       24,029  3.2%
========================  ======  =====  ======  ========  =========  ======  ========  ====  ==========  ======  ===========

Records
-------

* First placement of the slice: the first full slice netlist, the outline and its derivation, and the floorplan and grid faults met on the way.
* Slice size against the number of peel lanes: synthesized and placed cell counts at 4, 5 and 6 lanes.
* First placement of the top: the top floorplan, the scan links that cross the die, the partial count path, and the edge registers and chain order that mended two misses.

The first row of each pair is the first run of that record, and the second the run after its fixes. The first slice run came before the flow reported utilization over the rows.
The utilization of the top is over the rows that the slices and macros leave, most of which the band's spare area holds.
