First synthesis of the slice
============================

We synthesized the whole ``mcr_slice`` once from the RTL, to check its size
against the 110,000-cell ceiling and to find the paths that the RTL must keep
short. No layout was run.

Set-up
------

* ASAP7 at the SS corner, NLDM libraries of the LVT, RVT and SLVT cells mixed
  freely, and the queue macro's own library.
* The flow's usual cells left out: the fractional drive strengths, the scan
  flops and the clock gates (the 54 instantiated gates are kept).
* The functional constraints of the slice (``constraints/mcr_slice_func.sdc``)
  with the first set of port budgets, ``scan_en`` held low.
* A second build against an 800 ps clock with no port delays, to see how much
  room the internal paths have.

Size
----

=============================  ===========
item                           count
=============================  ===========
cells, macros included         34,638
registers                      5,912
clock gates                    54
queue macros                   8
area (um2)                     6,803
of which macros (um2)          2,202
=============================  ===========

The slice stands at about a third of the 110,000-cell ceiling. The registers
are mostly the job FIFO (12 entries of 97 bits), the five lanes (196 each),
the 32 staging entries and the queue state of the 64 ports.

With ``LANES`` = 6 the same run gives 39,075 cells and 6,153 registers, so a
lane with its share of the crossbar costs about 4,400 cells. The six-lane slice
also meets the 800 ps clock by the estimate, with its worst path ending at a
slot entry's dependency register.

Timing
------

Every register-to-register path meets the 909 ps clock by the layout
estimate. In the 800 ps build they still meet, with the worst path at
743 ps against 745 ps needed, so the internal paths have about 100 ps of
room at 909 ps.

The longest internal path is the dispatch path. It starts at a slot entry's
one-hot row register, forms the bank requests with the port room, picks the
first and the last requester of each bank, ORs the grants into the lane's peel
enable, derives the lane's free flag, picks the lowest free lane and loads the
job into that lane's bitmap::

   g_lane[4].u_lane.slot_row[4]  CLK->QN         92.3
   ...  room select and request                 312.4
   ...  round-robin picks and grant             539.7
   ...  peel enable, free flag, lowest lane     624.3   (INVx3, fan-out 20)
   ...  load mux
   g_lane[4].u_lane.bitmap[40]/D                743.4   needed 745.5

The first version of the RTL missed 909 ps by 43 ps on this path, where it
ended at the enable of a lane's descriptor clock gate. Once the arbiter was
faster, the update of the reserved counts came next, at 853 ps of 855 ps
needed, because the late grant fed a chain of full adders. We changed four
things:

* the bank picks the first and the last requester in round-robin order with
  two one-hot searches, in place of a prefix count over the doubled request
  vector
* each slot entry keeps one-hot copies of its port's bank and row, taken from
  the leading-one tree, so requests need no decode
* the reserved count and the staging fill form both outcomes ahead, and the
  grant only selects
* the job FIFO uses one-hot pointers, so its head select is a plain AND-OR

====================  =====================================  ==================
build                 worst internal path                    result
====================  =====================================  ==================
first RTL, 909 ps     slot port to descriptor gate enable    missed by 43 ps
final RTL, 909 ps     slot row to bitmap                     met
final RTL, 800 ps     slot row to bitmap                     743 ps, met
====================  =====================================  ==================

Ports
-----

Every input goes straight into a register and every output comes straight
from one, so the port paths hold no logic. The estimate still reports the
egress outputs (for example ``egr_nonempty[58]``) at the edge of the first
egress output budget, because it counts the estimated clock tree of 143 ps on
the launching register. Timed with an ideal clock, the same path has 114 ps of
slack. This is a matter of the port budget and of the clock tree, not of the
RTL.

Netlist simulation
------------------

We ran the slice unit bench (``tests/unit/mcr_slice_unit_tb.sv``) on the
synthesized netlist in Verilator, from a random start state, with seeds 1 and
2. Both runs passed the data, order, latency, flag, register and credit
checks:

.. code-block:: text

   jobs 9645, copies 41690, pulls 41690, empty requests 3118
   PASS
   jobs 9747, copies 41527, pulls 41527, empty requests 3281
   PASS

The kit has simulation models of its RVT cells only, so the LVT and SLVT cells
ran on copies of those models with the names changed, made in the build
folder. The flops ran on the flow's plain flop models, because the simulator
does not run the kit's sequential UDP tables. The copy-rate and queue-fill
figures of the bench read internal signals, which the netlist does not keep,
so they were left out of this run.

Known loose ends
----------------

* The half-select register of each bank drives the 64 mask pins of its macro.
  Synthesis leaves that fan-out to layout, and the unbuffered netlist times it
  far out of reach.
* Hold was not timed, and no equivalence check of this netlist was run.
* The reset check of the netlist could not run, because the queue macro's
  library gives it no function.
