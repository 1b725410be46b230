Reference model
===============

The reference model is a transaction-level Python model of the whole replicator, written from the Rothesay-MCR interface specification.
It takes the beats accepted on the job stream in order and gives what the specification fixes: copy counts in job order, the descriptor sequence of every egress port, response beats in order, table contents, register values at idle and the decoder's drop counters.
It has no notion of pipeline timing, so it says nothing about the cycle in which a copy reaches its queue or a count leaves.
It uses the standard library only and runs on Python 3.11.

Structure
---------

=================  ================================================================================
class              holds
=================  ================================================================================
``Decoder``        framing state (the table write in progress and its data beats)
``Table``          4,096 rows of 256 bits, zero after reset
``Counter``        a 48-bit counter with the holding register of its high word
``Slice``          per-port queues of ``QUEUE_DEPTH``, copies held back by a full port, counters
``Replicator``     the top: decoder, table, top counters, four slices, owed counts and responses
=================  ================================================================================

``Replicator.beat(sop, data)`` takes one accepted beat.
The decoder turns beats into packets (``Job``, ``TableWrite``, ``TableRead``, ``RegisterWrite``, ``RegisterRead``) and drop counts, and the top carries the packets out at once, in stream order.
In release 1.2, whose model comes with its RTL as a patch in ``eco/``, a register write to target 5 to 7 becomes no packet and is counted as a drop, as an unknown opcode is.
A job appends its count to the owed counts and one copy of its descriptor to every port whose row bit is set, in all four slices.
A copy for a port that already holds ``QUEUE_DEPTH`` descriptors waits in the slice and enters the queue when the port is pulled, so ``COPIES`` counts copies written and ``OCC`` never exceeds ``QUEUE_DEPTH``.
``take_count``, ``take_response``, ``head`` and ``pull`` give what the block owes, and ``idle`` marks the point at which no job is in flight.

Values left free
----------------

Registers are read through the stream, but jobs ahead of a read may still be in the lookup or in a slice, so the specification leaves counters and occupancies free until the block is idle.
Each expected response beat therefore carries a mask of the bits that are fixed at its place in the stream.

* A read of a counter, ``OCC`` or ``CREDITS`` is exact after an idle point (or a reset) with no job since.
  Otherwise only the format is checked: bits 63:32 zero for every register, bits 31:16 zero for a high word and ``CREDITS``, bits 31:6 zero for ``OCC``.
* A clear issued while jobs are in flight leaves that counter free until the next reset or the next clear at idle, because events of earlier jobs may land on either side of it.
* ``PULLS``, ``EMPTY`` and ``OCC`` also move with egress traffic, whose order against a register access the specification does not fix.
  Such a read is exact only if no egress answer of its slice falls between the read beat and its response, and a clear of ``PULLS`` or ``EMPTY`` is exact only if none falls between the clear and the next read of that slice.
* Table reads, ``CONFIG`` and unmapped addresses are always exact.

The high word returns the value captured by the last low-word read, so it is exact only when that low-word read was.

Replaying a testbench log
-------------------------

The testbench prints one line per transaction with ``+log``.
The replay checker reads such a log and holds it against the model.

==============================================  ===============================================================
line                                            check
==============================================  ===============================================================
``LOG BEAT <cycle> <sop> <data>``               fed to the model
``LOG CNT <cycle> <count> <desc>``              equal to the next owed count, at most one per cycle
``LOG RSP <cycle> <data>``                      equal to the next owed response beat under its mask
``LOG DESC <cycle> <slice> <port> <desc>``      equal to the head of that port's queue
``LOG EMPTY <cycle> <slice> <port>``            a mismatch only if the request followed an idle point with no job since and the queue holds a descriptor
``LOG RESET <cycle>``                           first cycle of a reset
``LOG IDLE <cycle>``                            no count and no response beat may still be owed
==============================================  ===============================================================

Cycles are decimal and data is hexadecimal with exactly 16 digits (8 for descriptors).
Other lines are ignored, but a line that starts with ``LOG`` and does not parse is a mismatch.
Lines are replayed in cycle order, with the outputs of a cycle ahead of its inputs, because an output never depends on an input of the same cycle.

A reset at cycle ``a`` follows the reset table of the specification:

* a beat accepted in cycle ``a`` is discarded, and a beat accepted from ``a + 1`` to ``a + 263`` is a mismatch, because ``job_ready`` stays low for at least ``RESET_CYCLES - 1 + INIT_CYCLES`` cycles after ``a``
* counts and response beats in cycles ``a`` and ``a + 1`` are checked against what was owed before the reset, and later ones against the new state
* egress answers up to ``a + 3`` are checked against the queues before the reset, and any answer from ``a + 4`` to ``a + 266`` is a mismatch, because its request was presented during reset or initialisation
* everything else owed before the reset is dropped, and the summary notes how much

The log must contain at least one ``LOG`` line, and a count or response still owed at the end of the log is a mismatch.
Copies still queued at an idle point or at the end are only noted, since a testbench may leave them to check ``OCC``.

Running
-------

The model's own tests are hand-worked cases from the specification::

    python3 -m pytest tests/model

The replay checker takes a log file, or reads standard input::

    python3 model/replay.py build/tb/RUN.log
    python3 model/replay.py --lanes 3 < build/tb/RUN.log

It prints each mismatch (the first 20 in full), a summary of what was checked, and exits with 1 on any mismatch.
``--lanes`` must match the ``LANES`` of the design under test, since both ``CONFIG`` registers show it.
The model of release 1.2 also expects both ``CONFIG`` registers to show the layout revision (``TOP_REVISION`` and ``SLICE_REVISION``), so a log of an earlier release fails on them there.
The hand-written logs in ``tests/cases`` include one that passes and three that must fail: a descriptor swapped between two jobs of one port, a wrong count and an unparsed line.
