Slice size against the number of peel lanes
===========================================

The slice's size is set by ``LANES`` in the package (2 to 6, planned 5), and the plan asks for the value whose placed slice comes nearest 67,000 cells, with the synthesized slice under 110,000.
We synthesized and placed the whole slice at 4, 5 and 6 lanes, from the RTL at ``0bf6c84``, with the flow of the first slice placement.
The package was changed in a copy in the build folder for 4 and 6 lanes, and the checkout keeps its own value.

Counts
------

Synthesized cells include the eight queue macros. Placed cells exclude taps and end caps, and include the scan flops, the clock gates and the repair buffers. No clock tree is built yet.

=====  ===========  =========  ======  ============  ===========  ========  =====  ==============
LANES  synthesized  registers  placed  outline (um)  utilization  WNS (ps)  SLVT   die over cap.
=====  ===========  =========  ======  ============  ===========  ========  =====  ==============
4      30,676       5,776      32,562  335 x 39.96   52.1%        +45.9     12.7%  8%
5      35,141       6,008      37,711  335 x 39.96   58.7%        +42.8     18.7%  16%
6      39,460       6,249      43,166  335 x 42.12   61.1%        +19.3     19.1%  23%
=====  ===========  =========  ======  ============  ===========  ========  =====  ==============

Each lane adds about 4,400 synthesized and 5,000 to 5,500 placed cells.
Six lanes, the top of the range, come nearest the 67,000 of the plan, at 43,166 placed cells, and the synthesized slice stays far under 110,000 at every value.
The plan's estimate was high: at the planned five lanes the slice is 56% of it.

At four and five lanes the outline is set by the queue macro column, not by utilization, so utilization stays under 62%.
At six lanes the cells set the height, and the slice comes within a point of 62%.
Every lane count meets timing after placement. The last column is the share of the die that the global route after placement finds over capacity, which grows with the cells packed beside the macro column (see the record of the first slice placement).

Not run
-------

Lane counts 2 and 3 were not placed, since they only move further from the estimate.
No clock tree, routing or sign-off check ran on the four- and six-lane slices.
