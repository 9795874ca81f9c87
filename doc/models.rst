Protocol models
===============

The trap path and the dispatch pipeline each have a Murphi model, checked by
rumur (``apt-get install rumur``). ``make model`` generates each checker,
compiles it with ``cc -O2 -mcx16 -pthread`` into ``build/model/`` and runs it
with three threads and a limit of five minutes. It then runs eleven variants,
each with one rule of the design removed, and requires every one of them to
stop on its own assertion, so that we know each rule is needed and the checks
can see its loss. The models run outside CI.

Both models are at the smallest size at which requests collide: two functions,
two tracker entries and a wait queue of two. The pipeline model treats the two
functions as a symmetric set. Every field that holds no value is
undefined, so idle entries do not multiply the states.

Message model
-------------

``model/bdec_messages.m`` follows trapped requests as messages. The host issues
doorbell or shadow requests (one kind, called direct, since both are held in the
same way), trapped reads and trapped writes for two functions. The block applies
the hold rule of the interface specification (section Ordering), allocates the
longest-free tracker entry, counts its generation up and queues the descriptor.
Firmware takes descriptors in order and holds up to two responses, which it
sends in any order, after any delay and as often as it likes. Each response is
taken by the block as soon as it is sent. A core reset may come at any time,
once per run, and clears the tracker, the generations, the queues and
``ENABLE``, after which firmware sets ``ENABLE`` again.

The block checks a response as the interface specification says (entry pending,
generation and kind equal) and drops any other. The model asserts:

* ownership: a response that is taken belongs to the allocation that created
  the entry's current use, in the current reset epoch;
* data: a trapped read completes with the data that firmware gave for that read
  (a read's data is its function and tag);
* a dropped response is never the first response to a pending request;
* order: requests of one function are dispatched in the order taken, and no
  direct request is dispatched while an earlier trapped write of its function
  is pending;
* no completion arrives for a read the host is not waiting for, and no
  descriptor arrives for an entry firmware still owes a response;
* deadlock: no state is stuck, and from every state after the reset all taken
  requests can complete (a rumur liveness property).

The model uses one generation bit where the design has eight. A held response
may reach the block until its entry has been allocated ``GENERATIONS`` more
times, which is one use more than the interface specification allows (255 of
the 256 values of an 8-bit generation). The model passes with this looser rule,
so the specification's rule is safe with one use to spare.

Pipeline model
--------------

``model/bdec_pipeline.m`` steps the S10 and S11 stages, the release path of
parked requests and the shadow merge stage cycle by cycle, one rule firing per
clock edge. Each edge takes one request from S9 (or none), at most one
firmware response and, in the cycle after a parked read, possibly a claim of
the descriptor read-ahead on the trap queue's read port. The model holds:

* the tracker with its free list, the registered tracker-full flag, the
  allocation registers of S10 (written into the entry one edge later) and,
  per entry, the parking state of the plan (parked, ``last``, ``blocked``,
  ``pred``) and the stored request;
* the release of the last edge, which an allocation written now applies;
* the release path of parked accesses in read order, each one reading,
  arriving or loaded in its slot, and the done register of the access that
  left S10 at the last edge, whose entry is freed at this one;
* the wait queue, kept in arrival order, with ``blocked`` and ``pred`` per
  entry;
* one shadow bank of two words, each word made of two halves (a half stands
  for a DW), with its write-back buffer and merge stage.

S10 works as the plan says. A new request goes to its output, parks or waits.
Its check sees the tracker as it stands after the edge of the decision. A
trapped write that firmware retires at that edge no longer counts, and neither
does a parked entry released at that edge, but a parked trapped write released
then counts as pending.
The oldest waiting request that is free leaves, by parking if it has to,
unless the new request takes its output or the allocation. The head slot
leaves when neither of them wants its output and no parked trap has its turn.
At most one parked entry is released per edge, the access that left S10 at
the last edge first, otherwise the lowest parked trap that waits for nothing.
In a cycle in which the done register holds an access and a parked trap waits,
the head slot stays, so the trap is released at the next edge. The S11 flops drive
the bank port at the next edge, and the merge stage loads the buffer, or the
read data, one edge later. A bank writes its buffer back at an edge that has no
access on its port.

The lowest parked access that is ready is read when a slot is free and the
read-ahead does not claim the port. An access is ready when ``blocked`` is
clear and its ``pred`` is clear or names an access already in the release path
(the done register counts). It is read at the next edge, arrives one edge
later, is loaded into its slot the edge after that, and can leave S10 in the
cycle that follows. The slot count is taken from the registered path, so a
slot is held from the read decision until the access leaves S10.

Shadow data is checked against a reference memory updated in S10 order. Every
write stores either 0 or, once per run, 1 in its halves, which by data
independence finds every read that returns any write other than the latest.
Order is checked the same way: once per run one request is marked when it is
taken, and every earlier request of its function must take effect before it,
every later one after it. A trap takes effect when its descriptor joins the
firmware order, an access when it leaves S10. The retirement and the release of
an edge take effect ahead of the S10 decisions of that edge, which already
count them. The model asserts:

* data: every enabled half of a read equals the latest write to it;
* ownership: every tracker entry is free, in use or being allocated, exactly
  once; an entry is only allocated while free and only when one is free; a
  release finds its entry parked, and a response retires only an entry
  pending at firmware;
* order: the marked request's rule above, no waiting request leaves ahead of
  an earlier waiting request of its function, and no shadow access leaves
  while a trapped write of its function is pending;
* the trap queue's read port serves one read per cycle;
* the write-back buffer is never loaded over a dirty word of another row;
* deadlock: in a cycle with no new request, in which firmware retires the
  lowest entry pending at firmware, a ranking must fall until all is empty.
  Its terms, most significant first, are the waiting requests, the allocation
  in flight, the parked entries outside the release path, the steps left in
  the release path (four for an access being read, down to one for the done
  register, summed over the slots), the entries pending at firmware, the
  merges and the dirty buffers. The read-ahead may claim the port in these
  cycles. This stands in for a liveness search, which rumur could not finish
  on this model.

Decisions
---------

The plan and the interface specification leave these points open. The models
take the choices below, and the design must take the same ones.

.. list-table::
   :header-rows: 1

   * - point
     - choice in the models
   * - shadow accesses of different functions to one word
     - the interface specification leaves their order free and forbids the
       sharing; the model still lets both functions use every word and checks
       reads against the order in which requests leave S10, which for one
       function is the order taken
   * - full write to the word that the buffer holds, or that the merge stage
       is about to load into it
     - merged into the buffer like a partial write, never written straight to
       the bank
   * - bank busy
     - only a partial write can find its bank busy: the buffer holds a dirty
       word of another row, or the merge stage holds a write to another row;
       reads and full writes never wait for a bank
   * - write-back
     - at any edge with no access on the bank port, and not in an edge at which
       the merge stage loads the buffer
   * - tracker-full flag
     - loaded from the tracker's next state, after this edge's allocation and
       retirement
   * - wait queue against a new request
     - at most one waiting request leaves per cycle; the request in S9 takes
       its output or the allocation first, and a waiting request that has to
       park needs the allocation, not its output
   * - head slot against the others
     - it leaves only when the new request does not take its output and no
       waiting candidate wants that output, even one that does not leave;
       a slot behind the head never leaves first
   * - releases per edge
     - one: a parked access that left S10 at the last edge first, otherwise
       the lowest parked trap whose ``pred`` is clear
   * - head slot against a waiting parked trap
     - the head stays in a cycle in which an access left S10 at the last edge
       and a parked trap with ``pred`` clear waits, judged from registered
       state, so the trap is released at the next edge
   * - parked read against the read-ahead
     - the read-ahead may claim the port in the cycle after a parked read, and
       no parked read is decided in that cycle
   * - which parked access is read
     - the lowest ready entry, one per cycle, decided from the registered slot
       count and tracker state
   * - allocation written after a release
     - an entry written one edge after its S10 decision applies the release of
       the edge between (clears ``pred``, takes over ``blocked``) and any
       retirement of the edge at which it is written, on everything it took
       over
   * - message delivery
     - the response port takes every response at once outside reset; responses
       carry the function and tag of their read as data

Results
-------

The figures are from one ``make model`` run with three threads. The message
model's variant of the specification's firmware rule is not part of
``make model`` and was measured earlier with four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 4,358,330
     - 31,529,719
     - 62 s
     - no error, liveness proved
   * - messages, firmware rule of the specification (``AGE_LIMIT`` one less)
     - 464,106
     - 2,769,155
     - 8 s
     - no error, liveness proved
   * - pipeline
     - 3,323,925
     - 27,933,609
     - 180 s
     - no error

The pipeline model with the single release register of the earlier plan had
2,134,400 states (87 s with three threads). Every pipeline variant stops on
its own assertion. The states explored before a variant stops differ from run
to run with three threads, most of all for the variants that stop within a
second.

.. list-table::
   :header-rows: 1

   * - variant
     - assertion
     - states
     - time
   * - ``full-write-direct``
     - read missed the latest write to a half
     - 23,821
     - 0 s
   * - ``busy-buffer-only``
     - write-back buffer overwritten while dirty
     - 3,105
     - 0 s
   * - ``full-flag-late``
     - allocation with no free entry
     - 34
     - 0 s
   * - ``prior-release-unseen``
     - no progress with the inputs quiet
     - 2,536,623
     - 95 s
   * - ``no-inherit``
     - shadow access passed a pending trapped write
     - 3,185,028
     - 151 s
   * - ``inherited-not-cleared``
     - no progress with the inputs quiet
     - 3,087,032
     - 134 s
   * - ``slots-out-of-order``
     - request of a function took effect out of order
     - 2,290,566
     - 76 s
   * - ``read-ahead-late``
     - two reads on the register-file port in a cycle
     - 299,607
     - 6 s
   * - ``released-write-unseen``
     - shadow access passed a pending trapped write
     - 2,529,704
     - 88 s

The message variants stop within two seconds. Removing the kind comparison
from the response check changes nothing in the message model (the same
4,358,330 states, no error), so with the generation check and the firmware
rule it is a second line of defence only.

No counterexample was found against the plan's rules for the release slots,
chained reads, the trap's release turn or the read-ahead's claim on the port.

Counterexamples
---------------

Each of these is a variant in ``make model`` and a directed case for the
testbench.

Late repeated response
~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_messages-late-response`` lets a response arrive after its entry
has been allocated twice more (one generation bit). Function 1 reads through
entry 0 at generation 1, and firmware answers and keeps a copy. Entry 0 is
allocated again at generation 0 and retired, then once more at generation 1 for
another read of function 1. The copy arrives, matches entry and generation,
and completes the new read with the old read's data. The same copy could as
well retire a write of the other function.

Bench case: with 8-bit generations, send a trapped read R1, answer it, and save
the response. Run 254 further trapped requests through R1's entry, then send a
read R2 that takes the entry once more (its 255th further use, generation one
below R1's) and replay the saved response. The response must be dropped and
counted in ``BAD_RESPONSE``, and R2 must complete only with its own data. At
the 256th further use the generation would equal R1's and the replay would be
taken, which is why firmware is bound to the 255-use rule.

Held response across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_messages-no-discard`` lets firmware keep its held responses when
it sets ``ENABLE``. Before the reset a trapped read of function 1 takes entry 0
at generation 1 and firmware takes the descriptor. After the core reset and
``ENABLE``, a trapped read of function 0 takes entry 0 at generation 1 again.
The held response matches and completes it.

Bench case: trap a read and hold its response, apply a core reset in
mid-traffic, let the testbench firmware discard the held response, set
``ENABLE`` and trap a read of the other function that takes the same entry. The
new read must complete with its own response only. The block cannot tell the
old response from the new one (same entry and generation), so the testbench
firmware must follow the discard rule of the interface specification.

Full write after a partial write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-full-write-direct`` writes a full write straight to the
bank even when the buffer holds its word. A partial write to word 1 is followed
in the next cycle by a full write of new data to word 1. The full write reaches
the bank while the partial write is still in the merge stage, then the merge
loads the buffer with the partial write's half and the old SRAM data. A read of
word 1 forwards from the buffer and returns the old data.

Bench case: shadow write of the low DW of a word (byte enables 0xF), then in the
next cycle a full 8-byte write of new data to the same word, then a read of the
word. The read returns the full write's data, also after the buffer is written
back. Repeat with one and two idle cycles between the writes.

Back-to-back partial writes to one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-busy-buffer-only`` finds the bank busy only from the
buffer's dirty bit. A partial write to word 0 is followed in the next cycle by a
partial write to word 2, in the same bank. The second one leaves S10 while the
first is still in the merge stage, and its merge overwrites the dirty buffer,
so the first write is lost.

Bench case: partial writes to two different words of one bank in consecutive
cycles, then reads of both words. Both reads return the written data, and the
second write leaves one cycle late (half rate).

Tracker-full flag one cycle late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-full-flag-late`` loads the tracker-full flag from the
tracker before this edge's allocation. Trapped writes in three consecutive
cycles find the flag clear in the third cycle, after the second has taken the
last entry, and the third is allocated an entry that is still pending.

Bench case: with every tracker entry but one pending, send two trapped requests
in consecutive cycles. The second waits until firmware retires an entry and then
takes that entry, and every response completes only its own request.

Release between decision and write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-prior-release-unseen`` writes an allocation without
the release of the edge between its S10 decision and its write. A shadow read D
of function 1 parks behind a pending trapped write W1. A trapped write W2 of
function 1 finds the tracker full and waits with D as ``pred``. W1 is retired,
and D leaves S10. In the cycle in which D's entry is freed, W2 leaves the wait
queue by parking with D as ``pred``. D's release has passed when W2's entry is
written, so nothing clears that ``pred``, and W2 never reaches firmware.

Bench case: hold a trapped write of F with every other tracker entry in use,
send a doorbell of F (it parks) and a trapped write of F (it waits), retire the
held write, and free an entry in each of the cycles around the doorbell's
release (4 to 8 cycles after the response is taken). Every descriptor must
come out, after the doorbell's flit.

Blocked bit of a released trap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-no-inherit`` does not pass a released entry's
``blocked`` on to its follower. A shadow read D of function 1 parks behind a
pending trapped write W1, and a second trapped write W2 parks behind D. W1 is
retired and D leaves. A trapped read T parks behind W2, and a shadow read A
finds the tracker full and waits with T as ``pred``. W2 is released and is
pending from then on, so T's ``blocked`` is set, but T is released at once,
because a trap waits for no write. A's ``pred`` clears, and without T's
``blocked`` bit A leaves while W2 is still pending.

Bench case: hold a trapped write W1 of F, then send a doorbell of F, a trapped
write W2 of F, a trapped read of F and a shadow read of F. Retire W1 and hold
W2. The trapped read's descriptor comes out after W2's, and the shadow read
must stay back until W2 is retired, however the trapped read is answered.

Release slots out of read order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-slots-out-of-order`` lets a later slot leave S10 when
the head slot cannot. A trapped write W of function 0 is pending. A low write
of word 0 for function 0 parks in the cycle in which W retires, so it is not
blocked, and a shadow read of word 0 for function 0 parks behind it. Both are
read into the release path one behind the other. Function 1 then sends a low
write of word 1, which goes straight to the bank and leaves the merge stage
holding another row. The head slot (the partial write) finds its bank busy,
the read in the second slot leaves ahead of it and returns a value the write
has not reached yet.

Bench case: hold a trapped write of F and park a partial write and then a read
of one shadow word of F behind it. Retire the write, and send a partial write
of another function to another word of the same bank, timed to leave S10 one
or two cycles before the parked write reaches the head slot. The read must
complete with the parked write's data, and the write must leave first.

Parked read against the read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-read-ahead-late`` decides a parked read in the cycle in
which the descriptor read-ahead claims the port. It stops within seconds
with two reads on the trap queue's read port in one cycle. The RTL has the same
check as an assertion in the trap queue.

Bench case: with a descriptor waiting for firmware and ``trap_ready`` low, so
that the read-ahead wants the port, release a chain of parked doorbells of one
function. Every descriptor and every doorbell must come out, and in order
within its function.

Retirement at the edge of an inheriting write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-inherited-not-cleared`` lets a retirement clear only
the ``blocked`` bit that an allocation brought from S10, not what it took over
from the release of the edge before. A parked trapped write W2 of function 1
is released and is pending from then on. In that cycle a shadow read of
function 1 parks with W2 as ``pred``, and firmware retires W2 at the edge at
which the read's entry is written. The read keeps ``blocked`` set for a write
that is gone and never leaves. The model found this case in the first RTL of
the tracker, which had the same fault. The RTL now applies the retirement to
the whole bit. In the RTL a descriptor needs more than two cycles to reach
firmware and come back, so the case arises there through a parked trap that
is released late (one release per cycle over all functions, lowest entry
first) while a trapped write ahead of it in its function is retired.

Bench case: with many parked traps of other functions on lower entries, park
a doorbell, a trapped write W and a trapped read of F behind a held trapped
write of F, retire the held write, and retire W in each of the cycles around
the trapped read's release while another doorbell of F reaches S10 in the
cycle of that release. Every doorbell must leave once W is retired.

Trapped write released at the decision's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``bdec_pipeline-released-write-unseen`` does not count a parked
trapped write released at the edge of an S10 decision as pending for that
decision. A low write S of word 1 for function 1 parks behind a trapped write
W1 of function 1, which is retired at the edge at which S's entry is written,
so S is not blocked. In the cycle in which S leaves S10, a trapped write W2 of
function 1 parks behind it. S's release clears W2's ``pred``, and W2 is
released at the next edge. A shadow read of function 1 decided at that edge
finds no other parked entry and no pending write of its function, and it
leaves while W2 is pending.

Bench case: hold a trapped write of F, park a doorbell of F behind it, retire
the write and park a trapped write W of F behind the doorbell. Hold W, and
send a shadow read of F timed to reach S10 in each of the cycles around W's
release. The read must stay back until W is retired.

What the models leave out
-------------------------

The lookup stages S0 to S9, the ingress credit loop and ``bubble_request`` are
not modelled. S9 brings a request only while the wait queue has a free entry,
and the input may go quiet at any cycle. A waiting request kept from its output
by a run of new requests for that output is therefore not checked; the plan's
bubble request is meant to end that run.

The message model has no shadow banks, no doorbell credits and no completion
port, and a core reset comes at most once per run. It has no parked requests
either: a held request waits in its queue, which gives the same order, and the
parked uses of entries, which firmware never sees and which leave the
generation alone, are not modelled. The liveness property is
checked only after the reset, because the reset itself would empty every state.
States before the reset have the same block state as states after it.

The pipeline model has no doorbells or credits, no trap storage or descriptor
queue (a trap's effect is its place in the firmware order, which has room for
every entry), no completion queue and no core reset. Firmware takes every
descriptor at once, and its responses are always correct and may come in any
cycle after that. The read-ahead is an input that may claim the read port in
any cycle after a parked read. Shadow accesses use one bank of two words:
reads, low-DW and full writes of word 0, and a low-DW write of word 1 that only
makes the bank busy. Straddling accesses and the second bank were checked by
the earlier model of this pipeline, before parking, and are left out here,
because with them the state count passes five minutes of checking.

Because every output is always ready, the rule that a parked doorbell or
shadow read is read out only while a credit or completion room is free always
holds in the model, and a slot that waits for its output is not modelled. A
version with doorbells and one input for credit and completion room ran past
five minutes (4.4 million states after 267 s, with the queue still growing),
and so did the same version without doorbells (2 million states after 120 s,
queue growing), so both were cut.

The release path has two slots where the design has four. With two tracker
entries no more than two accesses can be in the path, so the stall on full
slots is never reached, and two slots already let a chain leave one per cycle
in read order. A probe assertion that no access is read while its ``pred`` is
still in the path failed after two seconds, so chained reads are reached. The
rule that a follower is read only once its ``pred`` is in the path has no
variant, though. With two entries a ``pred`` is always ready, and read at
once, before its follower is written, so a variant that ignores the rule
cannot fail at this size. The trap's release turn is modelled but never taken.
It needs the done register, a waiting parked trap and a loaded slot at once,
which is three entries. A probe assertion that the turn never holds a loaded
head passed over the whole state space (3,323,925 states).

The ranking argument is only made for cycles without a new request, so a
parked access kept from its output by a run of new requests for that output is
not checked, and neither is a parked trap kept back by a stream of accesses.
The bubble request is meant to end the first, and the trap's release turn the
second.
