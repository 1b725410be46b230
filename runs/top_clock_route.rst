Clock tree and first route of the top
=====================================

We took the top through the clock-tree and routing stages on the views of the routed slice (``slice_clock_route.rst``).
It routes clean in a few seconds, and its misses are all on the egress pass-throughs, which the slices' FF offset makes worse.

Clock tree
----------

The top builds three trees from the west clock pin: the register tree, a branch to the four slice clock pins and a branch to the sixteen table macros.
The register tree is delayed behind its root by eleven buffers, so that the slice pins lead the top's registers by the slice's own insertion at SS (278.1 ps, the mean at its registers after routing), and the table macros' branch is padded to lead by 100 ps.
The tree builder reports these latencies:

=================  ================  ========  ====================  ========
tree               latency (ps)      skew      slew at a register    wire
=================  ================  ========  ====================  ========
registers          443.9 to 454.7    10.8 ps   59.8 ps               8,970 um
slice branch       325.8 to 326.0    0.2 ps    46.2 ps               1,280 um
table branch       342.8 to 343.2    0.4 ps    39.0 ps               1,542 um
=================  ================  ========  ====================  ========

The padding stage reports::

   clock pad registers: 11 buffers, mean arrival 650.8 ps at SS against 643.2

The register tree alone takes 444 to 455 ps, since the 340 um trunk and the band's 660 um are long, and the slice branch needs 326 ps to reach pins 630 um of wire from the clock pin.
A slice branch built on the placed slice's view had slews of 1.7 ns, because that view gives the slice's clock pin about 2 pF, the sum of its registers' pins.

After routing, with extracted wires:

===================================  ================  ================
figure                               SS                FF
===================================  ================  ================
top registers (mean)                 575.8 ps          348.3 ps
top register spread                  31.2 ps           19.5 ps
slice clock pins                     315.1 to 315.8    213.1 to 218.3
slice insertion (slice's report)     278.1 ps          171.9 ps
slice registers against the top's    17 to 18 late     37 to 42 late
table macro lead                     93.6 to 101.1     46.7 to 51.0
===================================  ================  ================

The offset is built from cells, but the slice branch carries 1,280 um of wire and the slice's own tree 18,580 um, which do not speed up at FF.
The branch takes 0.68 of its SS time at FF and the top's register tree 0.60, so the slices' registers fall 20 ps further behind at FF than at SS.
That is twice the 20 ps hold allowance that the slice's band-side budgets carry.
A trial with the slice pins led by 20 ps more than the slice's insertion brought the slices to 2 to 4 ps early at SS and 23 to 30 ps late at FF.
Setup then failed by 22.8 ps with -15,387 ps in all, since every path from the top's registers into the slices lost those 20 ps, hold still failed by 24.0 ps (both with SS and FF loaded together), and hold repair added 7,068 buffers against 5,124, so we kept the lead at the slice's insertion.
Each picosecond of lead at SS buys only about 0.65 ps at FF.

Extracted wires took about 65 ps off both the register tree and the slice branch, against the estimate on M5, so the offset at SS moved from the 265 ps built to 260 ps.

Routing
-------

The global route leaves 36 gcell edges over the adjusted capacity, all with free tracks, and the detailed route ends clean in 8 s.
Every row is filled, which takes 383,231 fillers and decaps in the band's empty rows, so the routed database is 173 MB and the final DEF 100 MB.
A no-op run of the ECO stage on the routed top rewrites the same design in 9 s, with no net touched and no marker.

Timing
------

Figures are from the routed gate, one corner a session, with the mode's constraints.

===========  ==========  ==========  =========  ========  ========  ===========
state        WNS (ps)    TNS (ps)    hold (ps)  DRC       cells     hold bufs
===========  ==========  ==========  =========  ========  ========  ===========
placed       +76.4       0           +41.7      --        24,223    --
routed, SS   -2.1        -25.5       +12.8      0         29,434    5,124
routed, FF   +86.8       0           -31.1      0         --        --
===========  ==========  ==========  =========  ========  ========  ===========

All of it sits on the egress pass-throughs, which have one buffer at the top and no register.
Setup misses run from the slices' descriptor outputs to the ``egr*_desc`` ports (27 endpoints at SS), and hold misses from the ``egr*_req_*`` ports into the slices at FF (130 endpoints).
The slices' own egress request inputs miss hold at FF by 16 ps inside the slice, and the slices' 40 ps lag at FF adds to that at the top.
Hold buffers on these paths then take the setup that the pass-through's share of the cycle leaves, as in the slice.

The sign-off command's slack, electrical and routing checks on the final DEF (11 min 47 s at four jobs) pass routing and setup, and fail elsewhere:

* hold at FF by 41.1 ps on 128 endpoints and at TT by 10.4 ps on 71, in both modes, all from ``egr*_req_*`` ports into the slices,
* the minimum period at ``u_slice0/clk`` by 1.1 ps, which is the slice's own setup miss seen through its view,
* slew in every mode and corner on eight pins, ``reg_rdata[9]`` of each slice and the buffer it drives, worst 369 ps at SS against 320 ps.

Its setup at SS passes, where the gate reads -2.1 ps on 27 endpoints with the router's own extraction.

The slew comes from inside the slice, whose constraints set no slew limit on its outputs, so its repair leaves them slow.
The slice's repair reports 316 output ports with no buffer and no slew limit, the slowest ``reg_rdata[30]`` at 409 ps.

A fifth of each slew limit kept in hand by the top's repair left the eight pins as they were, so we took it out again.

The gate also fails on one constraint message, which the routed slice's view brings and the placed one did not.
The timer warns that the slice's model cannot know that ``u_slice0/reg_addr[0]`` and ``u_slice0/scan_in[0]`` switch as one.

The two pins are driven by two copies of one register: ``u_slice0/reg_addr[0]`` from ``slice_reg_addr_q[0][0]`` and ``u_slice0/scan_in[0]``, the end of the top's chain 0, from ``slice_reg_addr_q[2][0]``, which loads the same data.
The placement gate meets the same warning after the constraints are read and does not count it, while the routed gate, with the tree built, meets it while they are read.

Not run
-------

IR, power, DRC and LVS on the GDS have not run, nor flat timing across the levels.
The GDS is streamed with the routed slice's GDS as the slice cell, and the table macros stay empty cells.
