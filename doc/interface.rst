Rothesay-MCR interface specification
====================================

Rothesay-MCR replicates multicast jobs for the 256 egress ports of the switch.
A job names a 12-bit group and carries a 32-bit buffer descriptor.
The block looks the group up in a table of 4,096 rows of 256 bits, returns the number of set bits with the descriptor to the buffer manager, and writes one copy of the descriptor into the queue of every port whose bit is set.
The egress schedulers pull the descriptors port by port.

The block has one clock, ``clk``, and one synchronous reset, ``rst_n``.
It is built as a top level ``mcr_top`` and four instances of the slice ``mcr_slice``.
Slice ``s`` owns ports ``64s`` to ``64s+63`` and bits ``64s+63`` down to ``64s`` of each table row.
This document states what is seen at the ports and registers of both levels.
The bench, the reference model and the RTL are written from it.

Notation
--------

Cycle ``t`` is the clock period that begins with rising edge ``t``.
An input is sampled at the end of its cycle, and an output that is "shown in cycle t" is stable through cycle ``t``.
A transfer on a valid/ready interface happens in every cycle in which both are high.
Sizes that verification needs are collected here.

==================  =====  =================================================
name                value  meaning
==================  =====  =================================================
``LANES``           6      peel lanes per slice (a package constant, 2 to 6)
``JOB_CREDITS``     12     job FIFO entries per slice, and credits per slice
``QUEUE_DEPTH``     32     descriptors held per egress port
``EGRESS_LATENCY``  3      cycles from an egress request to its response
``FLAG_LAG``        2      see `Non-empty flags`_
``RESET_CYCLES``    8      minimum number of cycles with ``rst_n`` low
``INIT_CYCLES``     256    table initialisation after reset
``RSP_DEPTH``       4      response records the top can hold
==================  =====  =================================================

Top ports
---------

===================  ===  =====  ====  ============================================
port                 dir  width  edge  use
===================  ===  =====  ====  ============================================
``clk``              in   1      west  clock, 909 ps
``rst_n``            in   1      west  synchronous reset, active low
``job_valid``        in   1      west  job stream beat valid
``job_ready``        out  1      west  job stream ready
``job_sop``          in   1      west  first beat of a packet
``job_data``         in   64     west  beat
``rsp_valid``        out  1      west  response beat valid
``rsp_ready``        in   1      west  response ready
``rsp_data``         out  64     west  response beat
``cnt_valid``        out  1      east  copy count valid, one cycle per job
``cnt_count``        out  9      east  number of copies of the job (0 to 256)
``cnt_desc``         out  32     east  the job's descriptor
``egrS_req_valid``   in   8      N/S   egress request of slice S, one bit per lane
``egrS_req_port``    in   24     N/S   port bits 5 to 3, three bits per lane
``egrS_desc_valid``  out  8      N/S   descriptor valid, one bit per lane
``egrS_desc``        out  256    N/S   descriptor, 32 bits per lane
``egrS_nonempty``    out  64     N/S   one flag per local port of slice S
``scan_en``          in   1      west  scan shift enable, 0 in functional operation
``scan_in``          in   8      west  scan chain inputs
``scan_out``         out  8      west  scan chain outputs
===================  ===  =====  ====  ============================================

``S`` is 0 to 3.
The egress ports of slices 0 and 1 are on the north edge, those of slices 2 and 3 on the south edge.
Port delays at the top, as a share of the period, are 45% for the job and response streams (input and output), 40% for the copy count, and 65% for the egress ports.

Job stream
----------

Packets
~~~~~~~

The job stream carries packets of 64-bit beats.
``job_sop`` is high on the first beat of every packet and low on the others.
``job_valid`` may fall, and ``job_sop`` and ``job_data`` may change, in a cycle without a transfer.
The opcode is bits 63 to 60 of the first beat, and it fixes the length.
Bits not named below are ignored.

======  ==============  =====  ===============================================
opcode  packet          beats  fields of the first beat
======  ==============  =====  ===============================================
0x1     job             1      group in 43:32, descriptor in 31:0
0x2     table write     5      group in 11:0, then four data beats
0x3     table read      1      group in 11:0
0x4     register write  1      target in 58:56, address in 55:48, data in 31:0
0x5     register read   1      target in 58:56, address in 55:48
other   unknown         1      none; the packet is dropped and counted
======  ==============  =====  ===============================================

Data beat ``k`` of a table write (``k`` = 0 to 3) carries bits ``64k+63`` down to ``64k`` of the row.
Target 0 is the top and target ``s+1`` is slice ``s``, and targets 5 to 7 map nowhere.
A register read of target 5 to 7, or of an address that is not in the maps below, returns 0.
A register write to an unmapped address of target 0 to 4 has no effect.
A register write to target 5 to 7 changes no register and is dropped as described in `Framing`_.

Framing
~~~~~~~

The decoder takes the beats in arrival order.

* A beat with ``job_sop`` high always starts a new packet.
  If a table write is in progress at that point (its first beat and fewer than four data beats have arrived), the incomplete table write is discarded without writing the table.
  It adds 1 to ``DROP_PKTS`` and the number of its beats so far, first beat included, to ``DROP_BEATS``.
* A beat with ``job_sop`` low is a data beat of the table write in progress, if there is one.
  Otherwise it is dropped and adds 1 to ``DROP_BEATS``.
* An unknown opcode, or a register write to target 5 to 7, adds 1 to ``DROP_PKTS`` and 1 to ``DROP_BEATS``.
  When it cuts a table write, both packets are counted.
* After reset the decoder has no packet in progress, so it drops every beat until the first beat with ``job_sop`` high.

So a packet cut by a reset of the sender, a lost first beat, a short table write and a table write with extra beats never turn data into commands.
A table write is carried out only when all five of its beats have arrived.

Order and issue
~~~~~~~~~~~~~~~

Packets take effect in stream order, one at a time.
A table write is seen by every job and table read that follows it in the stream and by none that precede it.

* A job waits until every slice has a free credit (see `Slice job port`_).
  Every job goes to all four slices, including slices whose quarter of the row is zero.
* A table read or a register read waits until the top can hold its whole response.
  The top holds ``RSP_DEPTH`` responses, counting reads in flight and not counting a response whose last beat is already shown on ``rsp_data``.
* Writes do not wait.

A packet that waits holds up every packet behind it.
``job_ready`` falls when the top's input buffer is full.

Copy counts
-----------

For every job the top shows ``cnt_valid`` high for exactly one cycle, with ``cnt_count`` equal to the number of set bits in the job's row (0 to 256) and ``cnt_desc`` equal to the job's descriptor.
A job whose row is all zero gets a count of 0.
Counts leave in job order.
A job's count leaves before any copy of the job can be pulled.
The latency from a job's acceptance to its count is not fixed, because a job can wait for credits.
The copy-count interface has no ready: the buffer manager must take one count in every cycle.

Copies and per-port order
-------------------------

Every set bit of a job's row puts exactly one copy of the job's descriptor into the queue of that port.
No copy is ever dropped, so the count that the buffer manager received always matches the copies that the egress side will pull.
For each port, copies enter its queue, and leave it, in job order.
A port's queue holds ``QUEUE_DEPTH`` descriptors.
A copy for a full port waits inside its slice.

A slice writes at most eight copies per cycle, one into each of its eight queue banks.
It sustains eight copies per cycle with ``LANES`` at 5 or more, and two copies per lane per cycle with ``LANES`` below 4, for jobs that address all 256 ports and for one group with one port in each bank repeated in every cycle.
These rates hold while the egress side keeps pulling and no queue is full.
Other jobs can keep them too, but no rate holds for every sequence of jobs with the same number of ports in each bank.
A job that shares ports with a larger job ahead of it waits for that job's copies of those ports, which a lane peels highest port first, so one job to all 256 ports followed by five jobs to ports 0 to 7 of each slice gives 3.25 copies per slice per cycle at ``LANES`` 6.

Egress pull
-----------

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

Lane ``b`` (``b`` = 0 to 7) of a slice serves queue bank ``b``, which holds the slice's local ports ``p`` with ``p mod 8 = b``.
A request on lane ``b`` is ``egr_req_valid[b]`` high with ``egr_req_port[3b+2:3b]`` equal to bits 5 to 3 of the local port, so the port is ``8 * egr_req_port[3b+2:3b] + b``.
Each lane takes one request per cycle.
Requests on different lanes are independent.

A request presented in cycle ``t`` is answered in cycle ``t + EGRESS_LATENCY`` on the same lane.

* If the port's queue holds a descriptor, ``egr_desc_valid[b]`` is high and ``egr_desc[32b+31:32b]`` is the oldest descriptor, which leaves the queue and adds 1 to the slice's ``PULLS`` counter.
* If the queue is empty, ``egr_desc_valid[b]`` is low, nothing changes, and the request adds 1 to the slice's ``EMPTY`` counter.

In cycles without a response ``egr_desc_valid[b]`` is low.
``egr_desc`` carries no meaning while its valid bit is low.
Requests to one port in consecutive cycles are served in order, each seeing the queue as the previous one left it.
A request sees a copy only once the copy has been written into the queue, and the write cycle of a copy is not visible at the ports.

Non-empty flags
~~~~~~~~~~~~~~~

``egr_nonempty[p]`` is high when the queue of local port ``p`` holds at least one descriptor.
The flag shown in cycle ``c`` takes into account every request presented up to cycle ``c - 2`` (``FLAG_LAG``) and no request presented later, and every copy written up to the start of cycle ``c``.
Hence:

* If ``egr_nonempty[p]`` is high in cycle ``c`` and no request for ``p`` was presented in cycle ``c - 1``, a request for ``p`` in cycle ``c`` returns a descriptor.
* A request for ``p`` in cycle ``c`` finds every copy that the flag shown in cycle ``c`` counts, less any taken by a request presented in cycle ``c - 1``.
* Once every copy of the jobs accepted so far has been written (when no job has been in flight for 64 cycles), the flag in cycle ``c`` is high exactly when the copies of ``p`` outnumber the requests for ``p`` presented up to cycle ``c - 2`` that returned a descriptor.

The egress scheduler therefore counts its own requests of the last cycle against the flag.

Obligation of the egress side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress side must keep pulling every port that holds descriptors, including ports whose link is down (it frees those buffers itself).
A port that is never pulled stalls the block, as described in `Stalls`_.

Responses
---------

Table reads and register reads are answered on the response stream in request order.

=============  =====  =========================================================
request        beats  beats of the response
=============  =====  =========================================================
table read     4      bits 63:0 of the row first, then 127:64, 191:128, 255:192
register read  1      bits 63:32 zero, bits 31:0 the register
=============  =====  =========================================================

``rsp_valid`` and ``rsp_data`` hold while ``rsp_valid`` is high and ``rsp_ready`` is low.
A table read returns the row as it stands at the read's place in the stream.
``rsp_ready`` may stay low for any time; the reads then stall the job stream as described in `Stalls`_, and no beat is lost or repeated.

Registers
---------

Counters are 48 bits wide and are read as two words.
Reading the low word returns bits 31:0 and captures bits 47:32 into that counter's own holding register.
Reading the high word returns the holding register in bits 15:0, with bits 31:16 zero.
Writing any value to the low word clears the counter and its holding register.
``DROP_BEATS`` and ``DROP_PKTS`` follow stream order exactly: a read or clear takes in the drops of every beat ahead of it and of none behind it.
Any other event that coincides with the clear is lost.
Writes to other addresses of targets 0 to 4 have no effect.
Bits that a register's entry below does not name read as 0.

Top registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ====  =======================================================
address  name               kind  content
=======  =================  ====  =======================================================
0x00     ``JOBS_LO``        ctr   jobs issued to the slices, bits 31:0
0x01     ``JOBS_HI``        ctr   captured bits 47:32
0x02     ``COPIES_LO``      ctr   sum of all ``cnt_count`` values sent, bits 31:0
0x03     ``COPIES_HI``      ctr   captured bits 47:32
0x04     ``DROP_BEATS_LO``  ctr   beats dropped by the decoder, bits 31:0
0x05     ``DROP_BEATS_HI``  ctr   captured bits 47:32
0x06     ``DROP_PKTS_LO``   ctr   packets dropped by the decoder, bits 31:0
0x07     ``DROP_PKTS_HI``   ctr   captured bits 47:32
0x08     ``CONFIG``         ro    7:0 ``LANES``, 15:8 ``JOB_CREDITS``, 31:24 ``REVISION``
0x09     ``CREDITS``        ro    bits ``4s+3`` to ``4s``: free credits of slice ``s``
=======  =================  ====  =======================================================

Slice registers (target s+1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =============  ====  =================================================================================
address   name           kind  content
========  =============  ====  =================================================================================
0x00      ``COPIES_LO``  ctr   copies written into the slice's queues, bits 31:0
0x01      ``COPIES_HI``  ctr   captured bits 47:32
0x02      ``PULLS_LO``   ctr   descriptors delivered on the egress ports, bits 31:0
0x03      ``PULLS_HI``   ctr   captured bits 47:32
0x04      ``EMPTY_LO``   ctr   egress requests that found an empty queue, bits 31:0
0x05      ``EMPTY_HI``   ctr   captured bits 47:32
0x08      ``CONFIG``     ro    7:0 ``LANES``, 15:8 ``JOB_CREDITS``, 23:16 ``EGRESS_LATENCY``, 31:24 ``REVISION``
0x40 + p  ``OCC[p]``     ro    5:0 descriptors in the queue of local port ``p`` (0 to 32)
========  =============  ====  =================================================================================

Layout revision
~~~~~~~~~~~~~~~

``REVISION`` in ``CONFIG`` gives the revision of its own level's layout.
A release made in metal alone raises its level's ``REVISION`` by one, and a release from a new layout starts it again at 0.
It is 0 at both levels in releases 1.0, 1.1 and 1.3, and 1 at both levels in release 1.2.

Register accesses and jobs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Register accesses take their place in the stream, but jobs ahead of them may still be in the lookup, in a slice's job FIFO or in its lanes.
So a counter or occupancy read, or a counter clear, may or may not include the events of jobs that precede it in the stream: the order between them is free.
A read includes every event that the ports showed before the read was accepted.
When no job has been in flight for 64 cycles every register is exact.
Then ``CREDITS`` shows ``JOB_CREDITS`` for every slice, and for every slice ``COPIES`` minus ``PULLS`` equals the sum of its ``OCC`` registers.

Requests that meet
------------------

======================================================  ===============================================================
case                                                    outcome
======================================================  ===============================================================
two requests for one port in consecutive cycles         served in order; with one descriptor queued the second is empty
request for an empty queue                              ``egr_desc_valid`` low at the normal latency, ``EMPTY`` + 1
request for a port whose copy is being written          empty or served, order free; the flag rule above still holds
read and write of one queue-macro row in one cycle      not visible: a request never reads the entry being written
table write, then a job, read or write of that group    the later packet sees the new row
table read or job, then a table write of that group     the earlier packet sees the old row
register read or clear, and jobs still in flight        order free (see `Register accesses and jobs`_)
counter clear and an event in the same cycle            the event is lost, except a drop (see `Registers`_)
``rsp_ready`` low                                       responses wait; packets behind a read that cannot issue wait
copy for a full port                                    the copy waits in its slice; nothing is dropped
copies of one port from several jobs                    enter and leave the queue in job order
first beat with ``job_sop`` during a table write        the table write is discarded, the new packet is decoded
register write to target 5 to 7                         dropped and counted as an unknown opcode, no register changes
register write to target 5 to 7 during a table write    both packets dropped and counted, ``DROP_PKTS`` + 2
register write to an unmapped address of target 0 to 4  no effect, not counted
egress request during reset or initialisation           no response, no change, not counted
======================================================  ===============================================================

Stalls
------

A copy for a full port waits in the slice lane that peeled it, and only that lane stops.
The other lanes go on, but every later job that includes the port stops behind it in turn.
If the port is never pulled, every lane stops, the slice's job FIFO fills, its credits run out, and the job stream stops for the whole block, since every job needs a credit in every slice.
When the port is pulled again, the block resumes with no copy lost and per-port order kept.

A response that the requester does not take fills the top's response buffer.
The next read then waits at the head of the stream, and every packet behind it waits too.

Reset and initialisation
------------------------

``rst_n`` is sampled on ``clk``; there is no asynchronous reset.
Let ``rst_n`` be low in cycles ``a`` to ``b``, with ``b - a + 1`` at least ``RESET_CYCLES``.

What reset clears
~~~~~~~~~~~~~~~~~

Reset discards every beat, packet, job, count, copy and response in flight, empties every egress queue, clears every counter and its holding register, sets every credit to ``JOB_CREDITS``, and leaves the decoder with no packet in progress.
Copies whose counts have left are discarded too, so the buffer manager and the egress schedulers must be reset with the block.
After reset the top writes zeros to every row of the table, so every group is empty until it is written again.

Ports during reset and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===============================================================================================
port                behaviour
==================  ===============================================================================================
``job_ready``       low from cycle ``a + 1`` until initialisation ends; a beat accepted in cycle ``a`` is discarded
``cnt_valid``       low from cycle ``a + 2`` until counts of new jobs leave
``rsp_valid``       low from cycle ``a + 2`` until responses to new reads leave
``egr_desc_valid``  low from cycle ``a + 4``; a request presented in cycle ``a`` is still answered
``egr_nonempty``    low from cycle ``a + 4`` until new copies are written
egress requests     presented from cycle ``a + 1`` until the cycle before ``job_ready`` first rises: ignored
==================  ===============================================================================================

Initialisation takes ``INIT_CYCLES`` cycles after the top leaves reset.
``job_ready`` first rises at most 270 cycles after cycle ``b``.
In that same cycle the slices leave reset, so an egress request presented in the cycle in which ``job_ready`` first rises, or later, is served.
A beat offered in the first cycle in which ``job_ready`` is high is accepted and processed normally.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must stay low for at least ``RESET_CYCLES`` (8) cycles.
The top enters reset one cycle after ``rst_n`` falls and the slices two cycles after the top (they leave it only when the initialisation ends), and a credit pulse or register response that leaves a slice just before it enters reset takes two more cycles to reach the top.
The top must still be in reset when the last such pulse arrives, which takes four cycles of ``rst_n`` low.
The specified eight cycles leave margin for pipeline stages added on the band.

Slice partition
---------------

The slice is hardened once and placed four times.
Its egress ports are those of the top, with the prefix ``egr_`` in place of ``egrS_`` and the same timing, since the top passes them through one buffer each with no register.

==============  ====  =====  ====================================================
port            dir   width  use
==============  ====  =====  ====================================================
``clk``         in    1      clock
``rst_n``       in    1      synchronous reset from the top, active low
``job_valid``   in    1      job valid
``job_map``     in    64     the slice's quarter of the row
``job_desc``    in    32     descriptor
``job_credit``  out   1      one pulse per job FIFO entry freed
``reg_valid``   in    1      register access valid
``reg_write``   in    1      1 for a write
``reg_addr``    in    8      register address
``reg_wdata``   in    32     write data
``reg_rvalid``  out   1      read data valid
``reg_rdata``   out   32     read data
``egr_*``       both  360    egress ports as at the top, with the prefix ``egr_``
``scan_en``     in    1      scan shift enable
``scan_in``     in    8      scan chain inputs
``scan_out``    out   8      scan chain outputs
==============  ====  =====  ====================================================

Every slice input is registered at its pin and every output comes from a register.
The slice is in reset in each cycle after a cycle in which its ``rst_n`` is low.

Slice job port
~~~~~~~~~~~~~~

The port is credit based, so no ready crosses the band.
The sender starts with ``JOB_CREDITS`` credits after reset, spends one for each job it sends, and gets one back for each cycle in which ``job_credit`` is high.
It sends at most one job per cycle and never without a credit.
The slice pulses ``job_credit`` once for each job that leaves its FIFO, including jobs whose quarter is zero, which are discarded at the head of the FIFO.

Slice register port
~~~~~~~~~~~~~~~~~~~

The port takes one access per cycle.
A read presented in cycle ``t`` is answered with ``reg_rvalid`` high and ``reg_rdata`` in cycle ``t + 2``.
A write gives no response.

Scan
----

In scan shift ``scan_en`` is high and ``clk`` runs at 100 MHz.
There are eight chains.
Chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of slices 0, 1, 2 and 3, then through the top's own scan flops, to ``scan_out[k]``.
``scan_en`` must be low in functional operation.

Revisions
---------

Release 1.2 is made in metal alone on the layouts of release 1.1 and changes two rules.

* A register write to target 5 to 7 is dropped and counted as an unknown opcode, where it had no effect before.
* ``CONFIG`` shows the layout revision in bits 31:24 at both levels (see `Layout revision`_), where it showed 0 before.
