Slice size against the number of peel lanes
===========================================

The slice's size is set by ``LANES`` in the package (2 to 6, planned 5), and the plan asks for the value whose placed slice comes nearest 67,000 cells, with the synthesized slice under 110,000.
We synthesized and placed the whole slice at 4, 5 and 6 lanes, from the RTL at ``f89d556``, with the flow and settings of the first slice placement.
The package was changed in a copy in the build folder for 4 and 6 lanes, and the checkout keeps its own value.

Counts
------

Synthesized cells include the eight queue macros. Placed cells exclude taps and end caps, and include the scan flops, the clock gates and the repair buffers. No clock tree is built yet.

=====  ===========  =========  ======  ============  ===========  ========  =====
LANES  synthesized  registers  placed  outline (um)  utilization  WNS (ps)  SLVT
=====  ===========  =========  ======  ============  ===========  ========  =====
4      30,676       5,776      32,578  335 x 39.96   52.6%        +42.7     12.0%
5      35,141       6,008      37,601  335 x 39.96   59.3%        +47.3     20.4%
6      39,460       6,249      44,233  335 x 42.12   62.3%        -9.3      17.1%
=====  ===========  =========  ======  ============  ===========  ========  =====

Each lane adds about 4,400 synthesized and 5,000 to 6,600 placed cells.
Six lanes, the top of the range, come nearest the 67,000 of the plan, at 44,233 placed cells, and the synthesized slice stays far under 110,000 at every value.
The plan's estimate was high: at the planned five lanes the slice is 56% of it.

At four and five lanes the outline is set by the queue macro column, not by utilization, so utilization stays under 62%.
At six lanes the cells set the height, and the slice meets 62%.

Timing
------

The six-lane slice misses by 9.3 ps, on the non-empty flags into their output pins (``egr_nonempty[47]``, 209.5 ps against 200.3, the 25% that the egress budget leaves inside the slice).
Every miss at six lanes is such a flag (TNS -32.5 ps), within the 45 ps that this stage allows.
At four and five lanes all paths meet.

Not run
-------

Lane counts 2 and 3 were not placed, since they only move further from the estimate.
No clock tree, routing or sign-off check ran on any of these.
