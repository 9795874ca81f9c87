Protocol models
===============

The trap path and the dispatch pipeline each have a Murphi model, checked by
rumur (``apt-get install rumur``). ``make model`` generates each checker,
compiles it with ``cc -O2 -mcx16 -pthread`` into ``build/model/`` and runs it
with four threads and a limit of five minutes. It then runs five variants, each
with one rule of the design removed, and requires every one of them to stop on
its own assertion, so that we know each rule is needed and the checks can see
its loss. The models run outside CI.

Both models are at the smallest size at which requests collide: two functions,
two tracker entries and a wait queue of two. Every field that holds no value is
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

``model/bdec_pipeline.m`` steps the S10 and S11 stages and the shadow merge
stage cycle by cycle, one rule firing per clock edge. Each edge takes one
request from S9 (or none) and at most one firmware response. The model holds:

* the tracker with its free list and the registered tracker-full flag;
* the wait queue, kept in arrival order, with the hold rule of the plan;
* two shadow banks of two words, each word made of two halves (a half stands
  for a DW), with one write-back buffer per bank;
* the merge stage, in which the SRAM output of a partial write is merged into
  its bank's buffer and the data of a read is formed.

S10 evaluates the hold rule on the registered tracker and wait queue. A new
request that is free leaves at once. The oldest free waiting request also
leaves, unless the request in S9 is for the same output. The S11 flops drive
the bank port at the next edge, and the merge stage loads the buffer, or the
read data, one edge later. A bank writes its buffer back at an edge that has
no access on its port.

Shadow data is checked against a reference memory updated in S10 dispatch
order. Every write stores either 0 or, once per run, 1 in its halves, which by
data independence finds every read that returns any write other than the
latest. The model asserts:

* data: every enabled half of a read equals the latest write to it;
* ownership: an entry is only allocated while free, only when one is free, and
  a response only retires a pending entry;
* order: no waiting request leaves ahead of an earlier waiting request of its
  function, two requests of one function never leave in one cycle, and no
  shadow access leaves while a trapped write of its function is pending;
* the write-back buffer is never loaded over a dirty word of another row;
* deadlock: in a cycle with no new request, in which firmware retires the
  lowest pending entry, the sum of waiting requests, pending entries, merges
  and dirty buffers (weighted in that order) must fall until all are zero. This
  ranking stands in for a liveness search, which rumur could not finish on this
  model.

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
     - at most one waiting request leaves per cycle; the request in S9 blocks
       its output even when it goes to the wait queue itself
   * - message delivery
     - the response port takes every response at once outside reset; responses
       carry the function and tag of their read as data

Results
-------

Measured on this machine with four threads.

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
     - 72 s
     - no error, liveness proved
   * - messages, firmware rule of the specification (``AGE_LIMIT`` one less)
     - 464,106
     - 2,769,155
     - 8 s
     - no error, liveness proved
   * - pipeline
     - 920,918
     - 20,335,038
     - 43 s
     - no error

Every variant that ``make model`` runs stops within two seconds. Removing the
kind comparison from the response check changes nothing in the message model
(the same 4,358,330 states, no error), so with the generation check and the
firmware rule it is a second line of defence only.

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

What the models leave out
-------------------------

The lookup stages S0 to S9, the ingress credit loop and ``bubble_request`` are
not modelled. S9 brings a request only while the wait queue has a free entry,
and the input may go quiet at any cycle. A waiting request kept from its output
by a run of new requests for that output is therefore not checked; the plan's
bubble request is meant to end that run.

The message model has no shadow banks, no doorbell credits and no completion
port, and a core reset comes at most once per run. The liveness property is
checked only after the reset, because the reset itself would empty every state.
States before the reset have the same block state as states after it.

The pipeline model has no trapped reads, no doorbells or credits, no trap
queue (it is never full, because it has more entries than the tracker), no
completion queue and no core reset. Firmware responses are always correct and
may come in any cycle after allocation. Shadow accesses are a low-DW write, a
full write, a straddling write or read, and a full read, over three of the four
words; the fourth word (bank 1, row 1) is not used, so that the state count
stays below a minute of checking.
