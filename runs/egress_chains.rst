SLVT input chains, the slice's sign-off and the top on the dense grid
====================================================================

The slice of commit ``c0bd958``'s flow failed its whole sign-off run on hold alone, 3.9 ps short at FF on nine egress request inputs, while the flow read them at +0.1 ps (runs/egress_closure.rst).
Three builds on the ECO stage took the slice to SIGNOFF PASS and the top to positive slack at both corners, and the top was then rebuilt on the dense grid of runs/ir_top_own.rst.
Builds are named by their folder (``e8``, ``e10``) and the flow of the commit that made them.

The request inputs' window
--------------------------

Each of the 32 request registers takes its port straight in, through the hold buffers that repair puts there.
Its setup at SS counts from the 75% input budget and its hold at FF from the -20 ps allowance, both against the budgets' reference register, so the chain in front of it must be slow enough at FF and fast enough at SS.
On build ``e8`` before this change, the worst of them read::

   egr_req_port[14] -> g_bank[4].u_bank.request_port[2]   hold FF +0.60 ps, setup SS +13.5 ps
   chain: hold14336 BUFx2_R 14.17, hold14337 BUFx2_R 12.19, hold14338 BUFx4_R 16.68 ps at FF

An RVT buffer keeps under half of its SS delay at FF, and an SLVT buffer about 0.65 of it.
For the chain to hold 45 ps at FF, RVT cells need about 97 ps at SS and SLVT cells about 72, while setup allows 130 ps, so the window is 33 ps wide in RVT and 58 ps in SLVT.
The ECO stage now works in that order (``eco_hold_chains``, ``eco_hold_limit``):

* The request registers become SLVT flops (``SDFHx1_ASAP7_75t_SL``), which need 10 ps less setup at SS for 1 ps more hold at FF.
* Every buffer in the chain in front of their data pins becomes its SLVT twin of the same footprint (65 buffers on ``e8``), which gives back setup and takes some hold.
* Each endpoint within 5 ps of a hold miss then takes ``BUFx2_ASAP7_75t_SL`` at its data pin, up to four, while its setup slack at SS stays above 17 ps.
  The 5 ps target covers the sign-off extraction, which read these inputs 3 to 4 ps worse at FF than the flow.

A first version moved only the chains of endpoints already short of hold, which left the slice at -0.3 ps of setup on an input whose RVT chain had hold to spare, so every request input's chain now moves.
On ``e8`` the 30 endpoints that needed it took one or two buffers, and ended between +6.7 and +14.8 ps of hold with 6.2 to 26.1 ps of setup left, as the stage logged::

   eco: 65 chain buffers moved to SLVT
   eco: g_bank[4].u_bank.request_port[2]$_DFF_P_/D from -9.88 to 8.87 ps of hold with 2 buffers, 15.81 ps of setup left
   eco: g_bank[4].u_bank.request_port[1]$_DFF_P_/D from -4.92 to 13.64 ps of hold with 2 buffers, 6.23 ps of setup left
   eco: 30 hold buffers

The top's egress strips
-----------------------

At the top the same stage moves to SLVT every buffer between a slice's egress pins and the top's egress ports (``egress_buffer_*`` and the hold buffers in front of them), 1,353 buffers on ``e8`` and 1,482 on ``e10``.
Its worst path before had been a slice egress output through four hold buffers, one of them RVT, at -0.03 ps; after it the top read +3.02 ps of setup with no hold buffer added and hold at +14.3 ps.

The clock lead window
---------------------

Branch ``wip-eco-trim`` had trimmed the slices' clock offset against the top's registers to -5 ps at SS in the ECO stage, one SLVT pad at a time.
On the first top of ``e8`` the stage found the slices +1.6 ps late at SS and padded the register tree once, to -12.9 ps.
The route stage's hold buffers had been sized for the old offset, so the top ended at -0.97 ps of setup with hold at +16.3 ps.
Top and flat timing had met both corners at offsets from -17 to -2 ps at SS, and missed setup at +6 to +11, so the stage now pads only outside a window of -20 to -2 ps.
Later builds landed at -14.9 and -16.4 ps at SS (-2.3 and -2.8 ps at FF) and took no pad.

Results
-------

Slack is from each level's ECO report after routing (setup at SS over hold at FF), and flat timing from ``make flat-timing`` on both routed levels.

=================================================  ==============  ==============  ==============  ===================
build                                              slice (ps)      top (ps)        flat (ps)       slices at SS / FF
=================================================  ==============  ==============  ==============  ===================
``e5``, commit ``c0bd958``                         +0.3 / +0.1     +0.1 / +3.9     -0.4 / +2.7     -8.4 to -2.2 / +7.2 to +9.1
``e8``, chains of short endpoints, lead trimmed    -0.3 / +5.9     -1.0 / +16.3    --              -12.9 / -2.4
``e8``, SLVT input chains, lead window             +0.5 / +5.3     -0.0 / +14.4    +0.3 / +12.8    -14.9 / -2.3
``e8``, SLVT egress strips (commit ``30b1a9f``)    +0.5 / +5.3     +3.0 / +14.3    +3.1 / +12.8    -14.9 / -2.3
``e10``, dense top grid (commit ``14442fc``)       +0.5 / +5.3     +0.8 / +14.3    +0.8 / +12.8    -16.4 / -2.8
=================================================  ==============  ==============  ==============  ===================

The last column is the slices' register offset against the top's as the top's ECO stage measures it from the slice's views.
The flat run counts it from the registers themselves, and reads -12.9 to -9.3 ps at SS and -0.5 to +1.5 ps at FF on ``e10``.
``make clock-check`` passes on ``e10`` with the worst clock slew at 69.8 ps in the slice and 59.9 ps at the top (80 ps limit).

The SLVT share of the final netlists, without fill and taps, is 24.1% in the slice (11,404 of 47,324 cells) and 29.6% at the top (8,992 of 30,385), against 32%.
The floorplan check measured it after placement only, at 17.4% and 18.7%, so it now also reads the routed levels and fails either over 32%.

The slice's sign-off runs
-------------------------

The first whole run of the ``e8`` slice failed drc and lvs, because its GDS was older than its DEF::

   fail gds/wires: 2102 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 262 cells differ between the GDS and the database

The final files come from the ECO stage without a recipe of their own, and an incremental build rewrote the DEF without the GDS.
The GDS rule now also waits on the ECO stage's database.
The same run read hold at +2.1 ps and failed the two pending rows that no longer had a miss under them.

With a fresh GDS and those rows removed, the second run passed::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +0.44 ps at SS, hold +2.1 ps at FF and +12.2 ps at TT, IR drop 0.53%, 84.4 mW, die 14,110 um2.
The run wrote the slice's rows of runs/signoff.csv.
The slice of ``e10`` is the same layout (DEF and netlist identical).

The top's sign-off run
----------------------

The top of ``e10`` had its whole run on the same slice views and GDS, with the slice's run above as its block::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  ir           0 of 2 items passed
        fail drop/VDD: 5.7734 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2744 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup passed by 4.6 ps at SS and hold by 6.5 ps at FF, so the sign-off extraction reads the top's hold about 8 ps worse than the flow.
The dense M8 and M9 meshes passed DRC on the 483 windows that the deck drew.
The IR check puts each slice's 84.4 mW at one node at the slice's centre (``u_slice3`` spans x = 346.0 to 681.0 um and y = 5.4 to 47.5 um), so its figure stays a ``tool:`` row.
The project's own check on the same layout and power reads 1.73% on VDD and 1.89% on VSS, 2.26% and 2.40% with the slice's drop (runs/ir_top_own.rst).
The run wrote the top's rows of runs/signoff.csv.

What failed or was not checked
------------------------------

* Flat timing still measures the egress and band ports over the first budgets (``flat_budget`` in the pending list), and no second set was made.
* Hold inside the slice is 2.1 ps in the sign-off run, which leaves little for the 4 to 6 ps by which flat timing can read a block worse than alone.
* The ``e8`` top with SLVT egress strips was built on 4 threads and the others on 8.
