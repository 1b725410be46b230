Model checking of the slice pipeline and the job credits
=========================================================

Two Murphi models check the parts of the slice whose faults a simulation is least likely to reach.
The first follows the slice pipeline cycle by cycle, from the job FIFO through the peel lanes, their slots, the crossbar and the write staging to the queues, and checks per-port order, copy conservation and progress.
The second follows the credit-based job port between the top and one slice, with reset of both sides.
Both are checked with rumur, and ``model/murphi/run.sh`` builds and runs every case.
The script is not part of CI.

Slice pipeline model
--------------------

What is modelled
~~~~~~~~~~~~~~~~

``model/murphi/slice_pipeline.m`` follows the slice's micro-architecture, in which order rests on dependency masks in the slots rather than on a slot term in eligibility.
Every decision in a cycle reads the registers as they stand at the start of the cycle, and every update lands at the edge that ends it.

* The job FIFO pops at most one job per cycle.
  A zero quarter is dropped at the head and needs no lane.
  Any other head loads the lowest free lane, where a lane whose bitmap empties in this cycle counts as free (same-edge refill).
* The age matrix makes a loaded lane younger than every busy lane.
* A lane's eligible bits are its bitmap less the bitmaps of all older lanes.
  The lane peels its two highest eligible bits into its two slot entries only when its slot is empty or draining (every valid entry granted in this cycle).
* A new slot entry records in its dependency mask every other entry that holds the same port and is not granted in this cycle.
  An entry with a dependency bit set does not request, and the bits of granted entries are cleared at the edge.
* A bank grants up to two requesting entries per cycle, and no more than its staging FIFO has room for (depth less occupancy at the start of the cycle).
  A request needs room at its port, where reserved (queued plus staged) is below the queue depth.
* Each staging FIFO writes one copy per cycle into its queue.
* The egress side may pull any set of ports in any cycle.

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
queue depth         1      a port is full after one copy
staging depth       2      a bank can take two grants in one cycle
grants per bank     2      as in the RTL
==================  =====  ==================================================

This is the smallest size at which every collision of the scheme can occur.
Two lanes can hold the same port, two copies of one port can wait in the slots of two lanes, a bank can receive requests from both lanes for two of its ports in one cycle, and a full port holds back its copies while other ports go on.
A bitmap over three ports holds two bits that one peel takes, and a third bit that must wait a cycle.

Sequence tags
~~~~~~~~~~~~~

A job carries a small sequence tag instead of its descriptor.
The slice never looks at the descriptor, so the check can follow one watched job at a time, which the job source picks on arrival, at one port, ``WATCH_PORT``.
The watched job's copy for that port carries tag 1, and the copies of later jobs for the same port carry tag 2 until the watched copy has left.
All other copies carry 0.
An order fault at port p between jobs A and B then shows on the path that watches A at p, and a lost or duplicated copy shows on the path that watches it.
With full job numbers in place of tags, the same size passed 19 million states in four minutes without finishing.

Checks
~~~~~~

The checks are split over four runs of the same model, because no single run finished within five minutes.
The slice's control never reads a tag, so every run sees every control state.

=============================================  ==================  ======================================================
check                                          runs                how it is stated
=============================================  ==================  ======================================================
per-port order                                 order, per port     a tag-2 copy leaving is an error
no copy lost or duplicated                     order, per port     exactly one tag-1 copy is in the slice while watched
a staged copy always has room                  all                 assertion when staging writes a copy
reserved equals queued plus staged, at most    progress            rule guard checked in every state
the queue depth
one port never granted twice in a cycle        progress            assertion in the crossbar
two lanes never peel one port in one cycle     progress            assertion in the peel
no deadlock                                    progress            invariant on progress, see below
=============================================  ==================  ======================================================

Progress is stated as an invariant, not with rumur's ``liveness`` property.
From every reachable state the model runs the pipeline on with no further job and every port pulled in every cycle, and the slice must be empty within 24 cycles.
This is stronger than the existence of some draining path.
The drain uses a fixed scan start in every bank, and other arbiters are not tried in the drain.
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
* Sizes above those in the table.
  In particular the queue depth of 1 and the FIFO of 1 are below the two that we first set out to model, since neither the full-numbered nor the tagged model finished at depth 2 within five minutes.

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
slice ``BROKEN = 1``, no          order, port 0   a staged copy finds its queue full
dependency mask
slice ``BROKEN = 2``, no          order, port 0   a copy delivered ahead of an older job's copy for its port
older-lane term
slice ``BROKEN = 3``, room        progress        a staged copy finds its queue full
checked against the queue alone
credit ``BROKEN = 1``, zero       --              credits in flight no longer add up to ``JOB_CREDITS``
quarter dropped at the pin
credit ``BROKEN = 2``, ``rst_n``  --              credits in flight add up to more than ``JOB_CREDITS``
low for three cycles
================================  ==============  ===========================================================

Without the dependency mask, two slot entries of one port can both request.
In the shortest trace the bank grants both in one cycle while the port has room for one, and the second copy meets a full queue, which the hardware would overwrite.
Without the older-lane term, the trace is four jobs long.
J1 {1} and J2 {0, 1, 2} are loaded in turn into lane 0, with J2 watched at port 0.
Lane 0 peels ports 2 and 1 of J2, and J2's copy for port 1 waits behind J1's copy in the full queue of port 1, so lane 0 holds port 0 and does not peel again.
J3 {0} loads lane 1 and peels port 0 at once, since nothing hides it, and J3's copy reaches port 0 ahead of J2's.

The credit faults are those the specification guards against.
With a zero quarter dropped at the slice's pin, a dispatch pop and a drop fall in one cycle after two jobs, and one credit is lost for good (J1 other, J2 zero, lane free in the cycle J2 reaches the pin).
With three cycles of ``rst_n`` low, the pulse of a pop in the slice's last cycle before its reset reaches the top's counter after the top has left reset, on top of a full counter.

Decisions the specification should state
----------------------------------------

Writing the models needed these rules, which the specification does not state today.
Each was chosen as the RTL has it where the RTL already existed.

#. A bank's staging room is its depth less its occupancy at the start of the cycle, so a copy that leaves staging in a cycle makes no room for a grant in the same cycle.
#. A port's room is checked against the reserved count at the start of the cycle, so a pull in the same cycle makes no room until the next.
#. A zero quarter at the FIFO head takes the cycle's one pop, and no job is dispatched in that cycle.
#. A lane whose bitmap empties in a cycle counts as free in that cycle, and a job loads only the lowest free lane.
#. Eligibility reads the older lanes' bitmaps as they stand at the start of the cycle, before their own peel.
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

The good variants ran on four threads and the broken ones on one, on a machine shared with other jobs.
Each order run takes about 210 s of its limit of 300 s, so a much busier machine can push it over.

=====================================  ===========================  ==========  ========
case                                   result                       states      time (s)
=====================================  ===========================  ==========  ========
slice order, port 0                    no error                     6,112,416   213
slice order, port 1                    no error                     5,971,764   212
slice order, port 2                    no error                     5,702,969   205
slice progress                         no error                     1,509,139   93
slice ``BROKEN = 1``                   staged copy, queue full      242,634     16
slice ``BROKEN = 2``                   copy ahead of older copy     136,550     7
slice ``BROKEN = 3``                   staged copy, queue full      2,915       below 1
credit                                 no error                     405         below 1
credit ``BROKEN = 1``                  credits do not add up        234         below 1
credit ``BROKEN = 2``                  credits do not add up        261         below 1
=====================================  ===========================  ==========  ========

The whole script takes about 13 minutes.
The good variants found no error, so the scheme with dependency masks keeps every port's copies in job order, loses and duplicates no copy, never overruns a port and always drains at this size.

Proposed bench tests
--------------------

Each counterexample above becomes a directed test for the top-level bench, named here.

* ``order_older_lane_holds_port``: a job on one port fills it, a job on all ports follows, then a job on one of the ports the second job still holds, with the first port unpulled until the third job has loaded.
  The scoreboard must see the ports' copies in job order.
* ``one_port_two_slots``: two consecutive jobs on the same port with the port's queue one short of full, so that both copies wait in the slots of two lanes at once.
  No copy may be lost, and the second copy must leave after the first.
* ``staged_copies_fill_port``: a port pulled slowly while jobs keep addressing it, so that staged copies and queued copies together reach the queue depth.
  No copy may be lost.
* ``zero_quarter_after_dispatch``: a job for one slice followed at once by a job whose quarter for that slice is zero, repeated.
  Every credit counter must return to ``JOB_CREDITS`` when the block is idle.
* ``reset_minimum_length``: ``rst_n`` held low for exactly ``RESET_CYCLES`` while the slices pop jobs, then the ``CREDITS`` register read after initialisation.

Running
-------

``model/murphi/run.sh`` (or ``make -C model/murphi``) needs rumur (the Debian package ``rumur``) and a C compiler.
It writes each case's model, verifier and log under ``build/murphi``, runs each verifier with a time limit of 300 s, and ends with a count of passed and failed cases.
A good variant passes when it finds no error, and a broken one when it reports the expected error.
A time-out, a crash or a build failure counts as failed.
``MURPHI_THREADS`` and ``MURPHI_LIMIT`` change the thread count and the limit.
