Model checking of the slice pipeline and the job credits
=========================================================

Two Murphi models check the parts of the slice whose faults a simulation is least likely to reach.
The first follows the slice pipeline cycle by cycle, from the job FIFO through the peel lanes, their slots, the peel map, the crossbar and the write staging to the queues, and checks per-port order, copy conservation, room at every grant and progress.
The second follows the credit-based job port between the top and one slice, with reset of both sides.
Both are checked with rumur, and ``model/murphi/run.sh`` builds and runs every case.
The script is not part of CI.

Slice pipeline model
--------------------

What is modelled
~~~~~~~~~~~~~~~~

``model/murphi/slice_pipeline.m`` follows the slice's micro-architecture, in which order rests on dependency masks in the slots, and room at a port is kept when its copy is peeled rather than when it is granted (design plan, section Peel map).
Every decision in a cycle reads the registers as they stand at the start of the cycle, and every update lands at the edge that ends it.

* The job FIFO pops at most one job per cycle.
  A zero quarter is dropped at the head and needs no lane.
  Any other head loads the lowest free lane.
  A lane whose bitmap empties in this cycle counts as free, even while its slot entries still wait (same-edge refill).
* The age matrix makes a loaded lane younger than every busy lane.
* A lane's eligible bits are its bitmap less the bitmaps of all older lanes and less the ports outside the peel map.
  A port outside the map stays in the bitmap, and the lane peels the rest of its job past it.
  The lane peels its two highest eligible bits into its two slot entries only when its slot is empty or draining (every valid entry granted in this cycle).
* A new slot entry records in its dependency mask every other entry that holds the same port and is not granted in this cycle.
  An entry with a dependency bit set does not request, and the bits of granted entries are cleared at the edge.
* Each port keeps a reserved count of its queued and staged copies, raised at a grant and lowered at a pull.
* A bank's ``tight_waiting`` is set while a valid slot entry, granted in this cycle or not, holds a port of the bank that is not ample.
  Its ``tight_allowed`` is set when neither ``tight_waiting`` nor ``tight_allowed_q`` is set.
  The registers of the peel map are these.

  ===================  ======================================================  ===========
  register             next value                                              after reset
  ===================  ======================================================  ===========
  ``port_room``        reserved below the queue depth                          set
  ``port_ample``       reserved at most the queue depth less twice the lanes   set
  ``tight_allowed_q``  ``tight_allowed`` of its bank                           clear
  peel map bit         ``port_ample``, or ``port_room`` and ``tight_allowed``  set
                       of the port's bank
  ===================  ======================================================  ===========

* A bank grants up to two requesting entries per cycle, and no more than its staging FIFO has room for (depth less occupancy at the start of the cycle).
  A request needs no room at its port, since the copy had its room kept when it was peeled.
* Each staging FIFO writes one copy per cycle into its queue.
* The egress side may pull any set of ports in any cycle.

The queue bank registers ``port_room`` and ``port_ample`` from the next reserved count, so in every cycle they follow reserved as it stands at the start of the cycle.
The model forms them from reserved in that way instead of holding them as registers.
The RTL sets ``port_ample`` at reset, which agrees with reserved at zero only when the ample limit is not below zero.
At depth 1 the model's flag is clear from reset on, as its limit demands, and at depth 4 the two agree.

The crossbar is modelled more freely than its round-robin arbiter.
In every cycle each bank may start its scan at any requesting entry and then grants as many requests as it can take.
This covers round robin, the RTL's "first and last in round-robin order", and any other arbiter that grants as much as it can, and it drops the pointer state, which alone multiplied the state count by nine.

Size
~~~~

==================  =====  ==================================================
item                value  why
==================  =====  ==================================================
lanes               2      a younger lane can meet a port an older lane holds
banks               2      two banks, one of them with two ports
ports               3      ports 0 and 2 share bank 0, port 1 has bank 1
slot entries        4      two per lane
job FIFO            1      a job waits while both lanes are busy
queue depth         1      a port is full after one copy, and no port is
                           ever ample
staging depth       2      a bank can take two grants in one cycle
grants per bank     2      as in the RTL
==================  =====  ==================================================

At this size two lanes can hold the same port, a bank can receive requests from both lanes for two of its ports in one cycle, a copy peeled from the registered map is not yet in the slot entries, a copy granted in a cycle is not yet in ``port_room``, and a full port holds back its own jobs while other ports go on.
A bitmap over three ports holds two bits that one peel takes, and a third bit that must wait a cycle.

The ample limit, the queue depth less twice the lanes, is below zero at depth 1.
No port is ever ample, and the model reaches only the branch of the peel map that takes a port with room under ``tight_allowed``.
That branch lets at most one copy of a port be in flight, so no two slot entries ever hold one port and no dependency mask is ever set.

Ample size
~~~~~~~~~~

The ample branch and the dependency masks are checked at a second size.
Depth 4 is the smallest at which a port is ample with two lanes.
With every job offered, a progress run at depth 4 passed more than 4 million states in its 300 s without finishing, and one at depth 5 passed more than 11.6 million states in 15 minutes without finishing (trial runs of 2026-12-26 on commit cbff1b3 with the model of this change, four threads).
The model's constant ``JOB_MAPS``, a set of job bitmaps, therefore restricts the job source at this size to the jobs {0} and {0, 2} (``JOB_MAPS`` = 34).
Everything else is as in the table above, and ``AMPLE_LIMIT`` is the same expression.

==================  ==============  ==========================================
item                value           why
==================  ==============  ==========================================
queue depth         4               ample limit 0, so a port is ample while
                                    it is empty
jobs offered        {0}, {0, 2}     two lanes can hold copies of port 0 at
                                    once, which needs no other job shape
watched ports       0, 2            port 1 is in no job
==================  ==============  ==========================================

At this size a port is in the peel map while it is ample, while it has room under ``tight_allowed``, and not while it is full, so all three cases of the map are reached.
A lane can peel port 0 or port 2 while the other lane's copy for it still waits behind a full staging FIFO, and the new slot entry then holds a dependency bit.
The variant without dependency masks shows this, since its trace runs as the good model's up to that peel.
The good model passes its order runs at ports 0 and 2 and its progress run at this size.

The ample size leaves out the following, which only the first size or neither size covers.

* Port 1 and bank 1, and with them requests in two banks in one cycle.
* A bitmap with three bits, which one peel cannot take whole.
* Jobs on port 2 alone, and the zero quarter.
* A port that is ample with copies already reserved, which needs depth 5 or more.
* More than two copies of one port in the slots, and a mask with more than one bit, which need three lanes.

Sequence tags
~~~~~~~~~~~~~

A job carries a small sequence tag instead of its descriptor.
The slice never looks at the descriptor, so the check can follow one watched job at a time, which the job source picks on arrival, at one port, ``WATCH_PORT``.
The watched job's copy for that port carries tag 1, and the copies of later jobs for the same port carry tag 2 until the watched copy has left.
All other copies carry 0.
An order fault at port p between jobs A and B then shows on the path that watches A at p, and a lost or duplicated copy shows on the path that watches it.

Checks
~~~~~~

The checks are split over runs of the same model, an order run for each watched port and a progress run that tags no job, four at the first size and three at the ample size.
The slice's control never reads a tag, so every run sees every control state.

=============================================  ==================  ======================================================
check                                          runs                how it is stated
=============================================  ==================  ======================================================
per-port order                                 order, per port     a tag-2 copy leaving is an error
no copy lost or duplicated                     order, per port     exactly one tag-1 copy is in the slice while watched
no copy granted without room (reserved at      all                 assertion in the crossbar
the queue depth)
a staged copy always has room                  all                 assertion when staging writes a copy
reserved equals queued plus staged, at most    progress            rule guard checked in every state
the queue depth
one port never granted twice in a cycle        progress            assertion in the crossbar
two lanes never peel one port in one cycle     progress            assertion in the peel
no deadlock                                    progress            invariant on progress, see below
a port never pulled holds back no other port   progress            invariant on progress, see below
=============================================  ==================  ======================================================

The room check at the grant is the property that lets the crossbar drop its own room check.

Progress is stated as an invariant, not with rumur's ``liveness`` property.
From every reachable state the model runs the pipeline on with no further job and every port pulled in every cycle, and the slice must be empty within 24 cycles.
This is stronger than the existence of some draining path.
The same drain runs once more for each port with that port never pulled.
Within 24 cycles every copy for another port must have left the lanes, the slots, staging and the queues, every busy lane may hold only the port never pulled, and the FIFO may hold a job only while both lanes are busy.
A job that lacks the full port can thus still wait in the FIFO while both lanes hold jobs with it, which the two lanes cannot avoid.
The drains use a fixed scan start in every bank, and other arbiters are not tried in them.
The state checks stand in rule guards rather than invariants, because the verifier evaluates an invariant for every successor before it looks the successor up, and a guard once per state.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The egress read pipeline and its latency, the non-empty flags and the counters.
  A pull takes effect at the edge after its request, as a registered count would.
* The macro and the row and half of an entry.
  A queue is a list of tags.
* Descriptors, beyond the sequence tag, and the slot's own copy of the descriptor.
* Reset, which the credit model covers at the job port.
* Rates.
  The model shows neither two copies per lane per cycle nor eight per slice.
* Sizes above those in the tables.
  Ample ports and the dependency masks are checked only at the ample size, with the limits its section lists.

Job credit model
----------------

``model/murphi/job_credit.m`` models the job port as registers between the top and one slice, with these parts:

* the top's credit counter, its issue pipeline of two registers up to the quarter register, and its pin register for ``job_credit``,
* the slice's pin register, its job FIFO of ``JOB_CREDITS`` entries with zero quarters dropped at the head, one pop per cycle, and the ``job_credit`` register,
* the reset pipeline from ``rst_n``.
  The top is in reset from one cycle after ``rst_n`` falls, the slice from three cycles after, and each leaves reset the same number of cycles after ``rst_n`` rises.

``JOB_CREDITS`` is 3.
The inputs of each cycle are ``rst_n``, the job the top may offer (none, a zero quarter or another), and whether a lane is free for the FIFO head.
Once ``rst_n`` falls it stays low for at least four cycles, the minimum that the specification derives.
The pin register for ``job_credit`` powers up either way and has no reset.

A message that no state expects is an error: a credit pulse arriving at a full counter, a job arriving at a full FIFO, and a job reaching a slice in reset while the top runs.
Two invariants hold while the top is out of reset.
First, the free credits, the jobs in the issue pipeline, the slice's pin register and FIFO, and the credit pulses in flight add up to ``JOB_CREDITS``.
Second, whenever nothing is in flight, the counter is full.

The model leaves out the slice's lanes (a free lane is an input), the top's initialisation length (one cycle stands in for 256, which only delays the first job) and the issue rules of the other three slices.

Variants that must fail
-----------------------

Each model keeps a constant ``BROKEN`` that selects a faulty variant, and the script runs each expecting the error named below.

================================  ==============  ===========================================================
variant                           run             error found
================================  ==============  ===========================================================
slice ``BROKEN = 1``, no          ample order,    a copy delivered ahead of an older job's copy for its port
dependency mask                   port 0
slice ``BROKEN = 2``, no          order, port 0   a staged copy finds its queue full
older-lane term
slice ``BROKEN = 3``, room flags  progress        a copy granted without room at its port
from the queue alone
slice ``BROKEN = 4``, no          progress        a copy granted without room at its port
``tight_allowed_q``
slice ``BROKEN = 5``, no          progress        a copy granted without room at its port
``tight_waiting``
credit ``BROKEN = 1``, zero       --              credits in flight no longer add up to ``JOB_CREDITS``
quarter dropped at the pin
credit ``BROKEN = 2``, ``rst_n``  --              credits in flight add up to more than ``JOB_CREDITS``
low for three cycles
================================  ==============  ===========================================================

Without the dependency mask the variant runs at the ample size, since at depth 1 no two slot entries ever hold one port and leaving the mask out changes nothing.
The trace has five jobs, J1 and J2 {0, 2}, J3 {0}, J4 {0, 2} watched at port 0, and J5 {0}.
J1 and J2 put two copies in port 0, and J3 waits for room in lane 0 while J4 loads lane 1, the younger.
Two pulls empty port 0 again, so it is ample.
Lane 0 peels J3's port 0 while lane 1 peels J4's port 2, and J5 then loads lane 0, now the younger.
Both copies are granted and fill the staging FIFO of bank 0, and in that cycle lane 1 peels J4's port 0, which is still ample.
J4's copy cannot be granted in the next cycle, and lane 0 peels J5's port 0 from the map registered while port 0 was still empty.
With one place free in staging, the bank grants J5's copy ahead of J4's, with the scan starting at entry 0, and J5's copy leaves port 0 first.

Without the older-lane term, J1 {0, 1, 2} loads lane 0, which peels ports 2 and 1, and J2 {0} loads lane 1.
Both lanes then peel port 0 in the same cycle, since nothing hides it from lane 1.
The bank grants both copies in one cycle, and the second meets a full queue, which the hardware would overwrite.
An order fault lies further on and is not reached, since the search stops at the first error.

With the room flags taken from the queue alone, J1 {0} loads lane 0 and J2 {0, 1} waits in the FIFO, with port 0 never pulled.
J1's copy is granted, and in the cycle after it is staged but not yet queued, so the map shows room at port 0.
Lane 1 peels J2's copy for port 0, and the crossbar grants it while reserved stands at the queue depth.

Without ``tight_waiting``, the same two jobs suffice.
J1's copy for port 0 is granted in a cycle in which no other copy of the port is in flight, but the grant does not show in ``port_room`` until the next cycle.
The map takes port 0 again in that cycle, and J2's copy for port 0 is granted while reserved stands at the queue depth.

Without ``tight_allowed_q``, the trace has three jobs on port 0 alone.
A copy peeled from the registered map shows in the slot entries only a cycle later.
The map takes the port again in that cycle, and a second copy of the port is peeled while the first is still in flight.
The second copy is granted while reserved stands at the queue depth.
The error shows in the drain check with every port pulled, since the pull of the first copy comes too late for the second grant.

The credit faults are those the specification guards against.
With a zero quarter dropped at the slice's pin, a dispatch pop and a drop fall in one cycle after two jobs, and one credit is lost for good (J1 other, J2 zero, lane free in the cycle J2 reaches the pin).
With three cycles of ``rst_n`` low, the pulse of a pop in the slice's last cycle before its reset reaches the top's counter after the top has left reset, on top of a full counter.

Decisions the specification should state
----------------------------------------

Writing the models needed these rules, which the specification does not state today.
Each was chosen as the RTL has it where the RTL already existed.

#. A bank's staging room is its depth less its occupancy at the start of the cycle, so a copy that leaves staging in a cycle makes no room for a grant in the same cycle.
#. The peel map is formed from ``port_room`` and ``port_ample`` as they stand in the cycle, which follow the reserved count at the start of the cycle.
   A pull makes room for a peel two cycles after the pull's cycle at the earliest.
#. A slot entry granted in a cycle still counts in ``tight_waiting`` in that cycle.
#. A zero quarter at the FIFO head takes the cycle's one pop, and no job is dispatched in that cycle.
#. A lane whose bitmap empties in a cycle counts as free in that cycle, even while its slot entries still wait, and a job loads only the lowest free lane.
#. Eligibility reads the older lanes' bitmaps as they stand at the start of the cycle, before their own peel, and the peel map registered at the edge before.
#. A lane's slot is draining when every valid entry of the slot is granted in this cycle, and a lane peels only then or when its slot is empty.
#. A dependency mask covers the entries valid at the start of the cycle and not granted in it.
   Entries loaded in the same cycle are left out, since they never share a port.
#. A blocked entry does not request, so it takes none of the bank's two grants.
   A copy whose predecessor is granted in a cycle can be granted in the next cycle at the earliest.
#. The crossbar may grant in any order that grants as much as the bank can take.
   The order of copies relies on the dependency masks alone, never on the arbiter.
#. Two copies of one port are never granted in one cycle, so the reserved count of a port changes by at most one per grant cycle.
#. The slice enters reset two cycles after the top and leaves it two cycles after the top.
   The specification also says the slices leave reset in the cycle in which ``job_ready`` first rises, which only holds if the top keeps the slices in reset through initialisation.
   One of the two must go.
   The RTL keeps the slices in reset through initialisation, which the model does not follow.
   No job can reach a slice in that time, so the credit checks are not weakened by it.
#. Whether the top's pin register for ``job_credit`` is reset.
   The model leaves it unreset, which needs four cycles of ``rst_n`` low, the stated minimum.
   The RTL resets it with the top, and a variant of the model with that reset passes with three cycles and fails with two.
#. A credit pulse and an issue in the same cycle both change the counter, and an issue needs a credit held at the start of the cycle.

Results
-------

These are the figures of the run of 2026-12-26 on commit cbff1b3 with the model of this change.
The good variants ran on four threads and the broken ones on one, on a machine shared with other jobs, each verifier under the script's limits of 300 s and 6 GB.

=====================================  ===========================  ==========  ========
case                                   result                       states      time (s)
=====================================  ===========================  ==========  ========
slice order, port 0                    no error                     532,259     15
slice order, port 1                    no error                     525,509     16
slice order, port 2                    no error                     528,439     16
slice progress                         no error                     176,017     27
slice ``BROKEN = 2``                   staged copy, queue full      116,746     8
slice ``BROKEN = 3``                   granted without room         155         below 1
slice ``BROKEN = 4``                   granted without room         769         below 1
slice ``BROKEN = 5``                   granted without room         155         below 1
slice ample order, port 0              no error                     385,528     11
slice ample order, port 2              no error                     330,460     9
slice ample progress                   no error                     81,410      7
slice ``BROKEN = 1``, ample            copy ahead of an older copy  109,890     9
credit                                 no error                     405         below 1
credit ``BROKEN = 1``                  credits do not add up        234         below 1
credit ``BROKEN = 2``                  credits do not add up        261         below 1
=====================================  ===========================  ==========  ========

The whole script took 3 minutes 13 seconds, and it ends with 15 passed and 0 failed.
No process of the run, compilers included, used more than 115 MB of memory.
The good variants found no error, so at both sizes the peel map keeps every port's copies in job order, loses and duplicates no copy, never grants a copy without room and always drains, and a port that is never pulled holds back no other port.
At the ample size this holds with two copies of one port in the slots, where order rests on the dependency mask, and the variant without the mask breaks it.

Proposed bench tests
--------------------

Each counterexample above suggests a directed test for the top-level bench, named here.

* ``ample_port_two_lanes``: jobs on one port alone and on that port and another of its bank, with the egress side emptying the port between them, so that two lanes peel copies of the port while the bank's staging is full.
  The scoreboard must see the port's copies in job order.
* ``older_lane_shares_port``: a job on three ports, two of them in one bank, followed at once by a job on the port that the first job peels last.
  The scoreboard must see the port's copies in job order, with none lost.
* ``peel_after_grant``: a job on one port, followed at once by a job on the same port and one more, with the shared port unpulled.
  The shared port must take one copy, and the second job's copy for it must wait in its lane's bitmap while the other copy leaves.
* ``peel_after_peel``: three consecutive jobs on one port, pulled in every cycle.
  No copy may be lost, and the copies must leave in job order.
* ``staged_copies_fill_port``: a port pulled slowly while jobs keep addressing it, so that staged copies and queued copies together reach the queue depth.
  No copy may be lost.
* ``zero_quarter_after_dispatch``: a job for one slice followed at once by a job whose quarter for that slice is zero, repeated.
  Every credit counter must return to ``JOB_CREDITS`` when the block is idle.
* ``reset_minimum_length``: ``rst_n`` held low for exactly ``RESET_CYCLES`` while the slices pop jobs, then the ``CREDITS`` register read after initialisation.

Running
-------

``model/murphi/run.sh`` (or ``make -C model/murphi``) needs rumur (the Debian package ``rumur``) and a C compiler.
It writes each case's model, verifier and log under ``build/murphi``, or under ``MURPHI_OUT`` when set, runs each verifier with a time limit of 300 s and a memory limit of 6 GB, and ends with a count of passed and failed cases.
rumur has no memory option, so the script sets the limit with ``ulimit -v``, and a verifier that reaches it fails as a crash.
A good variant passes when it finds no error, and a broken one when it reports the expected error.
A time-out, a crash or a build failure counts as failed.
``MURPHI_THREADS``, ``MURPHI_LIMIT`` and ``MURPHI_MEMORY`` (in MB) change the thread count, the time limit and the memory limit.
