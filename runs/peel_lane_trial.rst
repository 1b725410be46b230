Peel lane trial synthesis
=========================

We synthesized ``mcr_peel_lane`` on its own to check that the find, the clear
and the loop back into the bitmap register fit one cycle with room to spare.
The lane holds a 64-bit bitmap, the job descriptor, a two-entry slot with its
descriptor and ports, and the order dependencies of both slot entries.

Set-up
------

* ASAP7 at the SS corner, NLDM libraries of the LVT, RVT and SLVT cells
  (simple, AO, OA, inverter-buffer and sequential groups), mixed freely.
* The flow's usual cells left out: the fractional drive strengths, the scan
  flops and the clock gates (the two instantiated gates are kept).
* One clock ``clk`` with 27 ps of setup uncertainty. All inputs arrive at
  the clock edge, so ``older_map`` and ``slot_granted`` are treated as
  register outputs here. In the slice they come through the age AND-OR and
  the crossbar, which the whole-slice run covers.
* Two builds: one against the 909 ps clock, and one with the period left
  free to find the shortest loop.

Results
-------

=========================  ===========  ===========  =========
build                      cells        registers    period
=========================  ===========  ===========  =========
clock of 909 ps            2,904        196          met
period left free           3,265        196          438 ps
=========================  ===========  ===========  =========

With the period free, the bitmap loop takes 410 ps from clock to the bitmap
register's D pin, in 14 cells, without wires. It runs through the eligibility
AND, the saturating prefix counts of the leading-one tree, the take decode, the
clear and the load mux::

   bitmap[18] CLK->QN   DFFHQNx2_SL     55.8
   INVx5_SL                             66.5
   ...  eligibility and prefix levels
   AND4x2_SL                           275.1
   ...  take, clear and load mux
   AND2x2_SL  -> bitmap[13]/D          409.6   required 872.1

The longest path of the lane, and the one that sets the 438 ps estimate with
wires, ends at the ``slot_blocked`` register: it adds the one-hot port
match of the dependency mask and its OR after the find. It is not part of the
loop and ends in a register.

The loop therefore uses less than half of the 909 ps period, well inside the
roughly 800 ps that setup, uncertainty and OCV leave. We had expected about 19
gate levels; the mapped loop is shorter because several prefix levels map into
complex AND-OR cells.

Not covered
-----------

No layout was run, so wire load is the synthesis estimate only. Hold was not
timed.
