Verification
============

The block is verified at three levels: two protocol models written before the
ordering RTL, a self-checking top-level testbench written from the interface
specification, and the sign-off command's function checks (bench, coverage and
mutants), which CI runs on every change.

Testbench
---------

The testbench (``tb/``) drives only the ports. A host driver offers requests,
a ring master programs every table it uses through the register ring, and a
firmware model answers descriptors, with delays, repeats and stale responses
where a run asks for them. A transaction-level reference model, written from
the interface specification, predicts every doorbell flit, descriptor,
completion and handle release, and the counters read back through the ring.
Each port has its own scoreboard, and a run stops at the first mismatch with the
time, the port, the expected and the observed record. Every run has a
watchdog.

The bench keeps its own copy of ``TRACKER_DEPTH`` (68), because a bench may not
read the design's parameters. It must follow the top level's default.

A held request parks in a tracker entry, and no port shows which entry or when.
It parks at S10, or later from the wait queue while the tracker is full. The
entry and generation in a later descriptor depend on those parked uses, so the
model checks them only as far as the ports allow. It counts every request that
may park (a doorbell or shadow access behind a pending trapped write of its
function, and any request behind one that may still be parked) and takes a
request as gone once an output of a later request of its function is seen. The
longest-free rule is then checked among the entries freed after the last such
request has left, and a generation may run ahead of the descriptors seen by at
most the number of such requests since the entry's last descriptor. Where no
request can park, both checks are exact as before.

.. list-table::
   :header-rows: 1

   * - run (and the runs called at its end)
     - what it checks
   * - ``workload``
     - sustained mixed traffic with every output ready; prints the throughput
       and the worst doorbell, descriptor and shadow-read latencies
   * - ``ordering``
     - holds behind a pending trapped write and their release, other
       functions passing, reads not blocking, a doorbell output without
       credits filling the wait queue and stopping ingress for every function,
       and a parked shadow access of one function released behind another
       function's doorbells while no credits return (prints the delay); then
       ``retire_edge``: the response that retires a trapped write swept from
       5 to 12 cycles after a doorbell or shadow read of its function, exact
       output edges, and the same across a chain of parked requests
   * - ``held``
     - 20 doorbells of one function parked behind its trapped write for 2 us
       while another function's trapped writes and doorbells are taken at one
       per cycle (prints the rate and that function's latencies), a second
       trapped write parked behind the first, parked single-DW partial shadow
       writes released while another function's partial writes merge, a
       trapped read parked between two trapped writes in each tracker entry in
       turn, parked requests filling the tracker until ingress stops, 400
       doorbells of one function offered back to back across the retirement
       of its trapped write, the wait-queue hand-over with every entry in use,
       retirements that meet a release (see below), then every tracker entry
       pending with trapped writes and two trapped requests with one entry
       free
   * - ``backpressure``
     - no doorbell credits, ``cpl_ready`` and ``trap_ready`` low for stretches
       and toggling every cycle under back-to-back traffic
   * - ``ecc``
     - single check-bit errors at all 39 positions of both range words, double
       errors, the counters
   * - ``table_writes``
     - every table written during traffic, old contents before the write and
       new after
   * - ``core_reset_ring``
     - ``core_reset``: core reset alone in mid-traffic, mid-handshake, with
       every output held off and with parked doorbells waiting in the release
       path for a credit, and a request in the first cycle after it; then a
       ring master with a time-out of 100 cycles repeats a table write over a
       core reset of about 185 ring cycles, its release swept over 14 slots
       around the third copy, and every command must get exactly one answer
   * - ``ring_reset``
     - ring reset alone in mid-packet and mid-handshake, and a command right
       after it
   * - ``shadow``
     - partial writes and reads to one word, one bank and several banks, a full
       write 0 to 2 cycles after a partial write, straddling accesses
   * - ``responses``
     - repeated, stale and unknown responses, a response held across a core
       reset, a stale response replayed at the 1st, 254th and 255th reuse of its
       entry; then ``completion_fields``: the completion header field by field
       (status, traffic class, attributes, byte count from length and byte
       enables) for shadow reads that go at once, wait or park, trapped reads
       answered as successful or unsupported, and unsupported reads; byte
       count and lower address of the unsupported-request completions of I/O
       reads and writes, a configuration write, FetchAdd, Swap and CAS
   * - ``unsupported``
     - every kind of miss, a clear ``ENABLE``, non-memory types, long reads,
       handle releases; then ``non_posted``: I/O, configuration and AtomicOp
       requests with data get an unsupported-request completion (after their
       handle release when long), messages with and without data get none,
       and ``UNSUPPORTED`` and ``DROPPED`` after each group
   * - ``range_tree``
     - a range under every L0 and L1 key across the 32-bit page space

The sign-off command takes at most 12 bench runs, so the three later runs are
called at the end of an existing one. Each can also run alone with
``+test=NAME``.

Some ordering cases hinge on two internal events meeting at one clock edge,
for example a retirement and the release of a parked request. The bench sees
neither edge, so it sweeps the cycle of a firmware response, or of a request,
over a window of about 20 cycles and checks the order in every round. The
window is wide enough that some round meets the edge, and a scratch mutant of
each case (below) shows that it does.

.. list-table::
   :header-rows: 1

   * - case in ``held``
     - setup and sweep
     - check
   * - release rate
     - trapped write W of F pending, 400 doorbells of F offered back to back
       from 60 cycles before W retires
     - all 400 taken in 400 cycles, and flit k rises at most 7 + k cycles
       after the edge at which W's response is taken
   * - wait-queue hand-over
     - every tracker entry in use, W of F pending, doorbell A of F in the wait
       queue, then doorbell B of F; the response that retires one of H's
       writes is swept over 20 cycles around B's S10 cycle
     - A's flit before B's
   * - retirement meets the release of a write
     - D1, Wa, reads T1 to T10, Wb and D5 of F parked behind W0; after W0
       retires, Wa's response is swept over 28 cycles
     - D5 waits for Wb's retirement
   * - retirement meets the release of a read
     - as above without Wb
     - D5 leaves once T10 has gone to firmware

Each finding of the design review names the run that covers it (see the design
review). The protocol models' counterexamples are directed checks in the
``responses``, ``shadow`` and ``held`` runs.

Results
-------

From sign-off's design, bench, coverage and mutant checks on this testbench
with the RTL of commit ``616696f`` (release slots and the review's fixes):

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - bench runs passing
     - 12 of 12, 7.5 s of simulation
   * - ``headers_per_kcycle``
     - 1000
   * - ``dispatch_cycles`` (worst doorbell or descriptor)
     - 12
   * - ``completion_cycles`` (worst shadow read)
     - 15
   * - ``held``: requests taken behind a pending trapped write
     - 60 in 60 cycles, 20 of them parked
   * - ``held``: worst latency of the other function
     - 11 (24 doorbells), 12 (8 descriptors)
   * - ``held``: 400 doorbells across the retirement
     - taken in 400 cycles, flits 7 to 406 cycles after the retirement
   * - line and branch coverage
     - 99.49% and 99.34%
   * - mutants caught, all modules
     - 29 of 30
   * - mutants caught, control logic
     - 19 of 20

Each of the four cases in ``held`` above was also run on a scratch copy of the
RTL with one change, which was never committed. Each change is one that the
design review's fixes guard against.

.. list-table::
   :header-rows: 1

   * - change in the scratch copy
     - failure in ``held``
   * - a parked access is read only once its ``pred`` has left, not when
       ``pred`` is already in the release path
     - 400 doorbells taken in 1,647 cycles, 399 flits late by up to 1,596
       cycles
   * - a request entering the wait queue as an older one of its function
       leaves to park keeps the registered youngest parked entry as ``pred``
     - hand-over: B's flit where A's was expected
   * - the clear wins when a retirement meets the release of a trapped write
     - D5 sent before Wb retired (the doorbell scoreboard with the RTL
       assertion on a pending write removed, that assertion otherwise)
   * - the follower takes the released entry's ``blocked`` from before that
       edge's clear
     - D5 behind the reads never sent

With six parked reads instead of ten, the last of them was released a cycle
before the earliest retirement that the sweep could give, and the fourth change
passed. Ten reads put the edge inside the sweep.

On the RTL before parked requests (commit ``15feb07``) the same testbench
passes 11 of 12 runs. ``held`` fails there at its rate check, with 16 of the
60 requests taken in 100 cycles, because 16 held requests fill the wait queue
and stop the ingress.

The worst shadow-read latency in the workload run is 15 cycles, against 13
without contention, because the stretch mixes trapped reads and unsupported
completions on the same completion port.

Equivalence of the ready-port selects
-------------------------------------

The trap queue forms its count, read want and port read for both values of
``trap_ready``, and the completion queue its count for both values of
``cpl_ready``, and each port selects at the end. ``make select-equiv``
proves each module equal to its form at commit ``3a9e08a`` with Yosys's
equivalence passes (registers matched by name; 2,811 equivalence cells in
the trap queue at ``TRACKER_DEPTH`` 68 and 3,661 in the completion queue,
all proven) and checks that each proof fails on a copy whose select is
turned round. The RTL's assertions compare the selected values with the
earlier expressions in every cycle of the bench.

Known gaps
----------

* Surviving mutant: the core reset cut from the S10 doorbell flag in the
  dispatch. The flag then takes the S9 decision at the first edge in reset, so
  a doorbell that the reset drops is loaded into the flit register at the
  second edge. ``db_data`` shows that flit with ``db_valid`` low until the
  next flit is sent. We built the mutation in a scratch copy of the RTL and
  traced every output in every cycle of the ``core_reset`` run. It differed
  from the RTL only in ``db_data``, after two of the nine resets that follow
  power-on, for 1,160 and 1,120 cycles, always with ``db_valid`` low. The RTL
  itself also loads a dropped doorbell's flit at the first edge in reset, so
  even a hold of ``db_data`` while idle is not a property of the design. The
  interface specification defines ``db_data`` only while ``db_valid`` is high,
  so no check written from it can tell this mutant apart, and it stays a
  survivor.
  The draw on commit ``616696f`` places the same stuck synchronizer output in
  the reset of release slot 0's full bit in the dispatch instead. The
  ``core_reset`` run now holds parked doorbells in the release slots across a
  core reset, in four rounds that spend 0 to 3 credits first so that they
  wait in different slots, and slot 0 is full at three of the four resets.
  The mutant still passes, because slot 0 is the head slot after reset and
  empties itself inside the reset. After the first edge in reset the credit
  count is 8, the completion queue has room, no bank is busy and nothing is
  at S9 or in the wait queue, so a doorbell or shadow access in slot 0 is
  released at the second edge, which clears its full bit. Every register
  that this release drives is still in reset at that edge. Only a slot whose
  class is neither doorbell nor shadow would stay full, and no read-out
  loads such a class. Sign-off's proof cuts out the register files, whose
  read data can then carry any class, so it cannot replace this mutant, and
  it stays a survivor. The same cut in slot 1 or 2 now fails ``core_reset``
  at the doorbell scoreboard, and in slot 3 at the dispatch assertion that
  no release slot is loaded while full. Before this case none of the four
  failed any run.
* The interface specification gives no bound for a parked shadow access of
  one function that is released behind another function's doorbells while no
  credits return. The plan says that such an access waits until the receiver
  returns credits. In ``ordering``, G's shadow read behind its own parked
  write completes 10 to 21 cycles after G's write retires with credits
  returned at once, and 13 to 310 cycles with none returned for 300 cycles,
  over 16 release offsets. The run prints these figures and checks only the
  data and that every request completes.
* While requests may be parked, a descriptor's tracker entry and generation
  are checked within bounds only (see Testbench), because the interface
  specification makes them depend on parked uses that no port shows.
* Surviving control mutant on the parked-request RTL: the two-index append of
  the firmware order stuck on for one slot of the index FIFO. It writes the
  slot after the tail, which holds a queued index only with 67 or more indices
  queued, and no reachable state has that many. Each queued index and each
  full output-stage register holds its own tracker entry whose descriptor
  firmware has not taken, so they add up to 68 at most. While more than a few
  indices are queued, the output stage is short of full only in the cycles
  just after a descriptor is taken or after a parked access's read has held
  the read port, since the read-ahead claims the port in the cycle after such
  a read. Each of these events keeps one more entry out of the queue for
  longer. A taken entry retires at the third edge after it was taken at the
  earliest, and a read-out access is freed at the fifth edge after its read. A
  one-register stage therefore leaves at most 66 queued, and an empty stage
  follows both a take and a port held by an access read, which also leaves 66.
  A scratch run that fills every tracker entry with traps while ``trap_ready``
  is low reached 66 queued indices, and passed on a scratch copy of the RTL
  with this mutation. Its branch for a read-ahead of the second of two indices
  appended in one cycle is the one trap-queue branch left uncovered.
* With another draw, a write enable of the trap queue's first bank stuck at 1
  survives: the queue has 128 words behind a 68-entry tracker, so the extra
  writes only land in free words.
* ``FLIGHT_CYCLES`` in the table port is not checked against the slot's way
  through the pipeline. The two assertions behind the table-write multicycle
  exception hold the copy only until the acknowledge rises, which that
  counter decides, and a scratch copy with ``FLIGHT_CYCLES`` at 7 passed every
  run. A SETTLE timer of 0 fails ``table_writes`` at the first assertion.
* Uncovered: the table port's wait for a slot grant (the ingress always grants
  at once) and the default state of its handshake machine.
* Not exercised: wrap of the 16-bit counters, and ring shadow writes racing
  host accesses to the same word, which the specification forbids.
* Gate-level simulation passed in the full sign-off of the clean build, with
  the RTL and runs before parked requests. It has not been run with the
  parked-request RTL and the ``held`` run.
