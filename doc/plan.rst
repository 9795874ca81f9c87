Pilotfish-BDEC design plan
==========================

Pilotfish-BDEC is the host BAR decoder and register-window dispatcher on the
DPU's emulated-device path. It sits between the PCIe Gen5 x16 controller to the
south and the emulation cluster to the north. The controller hands over one
memory request per cycle. We find the BAR range that the address falls in among
2,048 programmable ranges, check it against the range's limit, class the offset
by the range's window profile, and then send the request on as a doorbell on a
credit link, as an access to an 8 KB register shadow pool, or as a trap to
firmware. Shadow reads, trapped reads and unsupported non-posted requests
complete back to the controller.

Firmware writes every table through a register-ring node on its own clock. A
table write borrows one lookup slot, so lookups never see a half-written entry.

The block is one flat level in ASAP7, closed at 1.0 GHz at SS, 0.63 V, 100 C. It
holds about 50,000 cells and 13 SRAMs. What is seen at the ports and registers
is in the interface specification. This document gives the design behind it,
the floorplan and clocking, and the derivation of the main sizes and margins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``core_clk``
     - 1.0 ns
     - the controller's 512-bit interface clock
     - everything but the ring node
   * - ``ring_clk``
     - 4.0 ns, asynchronous
     - the register ring
     - ring node, command register, its synchronizers

In shift mode (``scan_en`` = 1) both clocks run at 10 ns. The only crossings are
the table-write handshake, the command and result buses it guards, and the
core reset that the ring node watches through its own synchronizer (see
`Configuration`_).

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other control flop has a synchronous
reset, because the ASAP7 scan flops have no reset pin. Payload flops that are
only read behind a reset valid bit have none. The synchronizer output clears
the flops at the first edge after the pin falls. Until that edge a flop-driven
ready or valid would still show its old value, so every ready and valid output
(``req_ready``, ``fwr_ready``, ``cpl_valid``, ``db_valid``, ``trap_valid``) and
``ring_out`` is ANDed with the inverse of its domain's synchronizer output. No
port then takes a transfer while the logic behind it is in reset, from the
moment the pin falls until the first edge after release.

A core reset alone empties the pipeline, the tracker, the wait queue, the trap
and completion queues and the shadow write-back buffers. It returns the
doorbell credits to 8, clears the control registers and counters, and returns
the core side of the ring handshake to idle. The tables (the SRAMs and the L0
and L1 key flops) keep their contents. The doorbell receiver and the controller
must be reset with the core, because credits and payload handles held across
the reset are lost. The ring node drops the command in hand while it sees the
core in reset, so every response comes within a bounded time of its command and
the master's repeat is never answered twice.

A ring reset alone returns the ring node to idle and drops any packet in
progress. It lowers the handshake request but leaves the command register
alone, so the core either completes the command from its own copy or never sees
it. The response to that command is lost, and the ring master repeats the
command after its time-out. A table entry is therefore written whole or not at
all.

Lookup pipeline
---------------

The pipeline never stalls. A request, or a table-write slot in its place, enters
at S0 and moves one stage per cycle. A request taken at edge 0 is loaded into the
S0 flops at that edge, and the flops of stage k load at edge k.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - place
   * - S0
     - input flops, header parse
     - west
   * - S1
     - aperture check, page, eight L0 compares (keys in flops)
     - west
   * - S2
     - L0 child selects one L1 node (keys in flops), eight compares, 6-bit L2
       address to the L2 macro, which reads at edge 2
     - west
   * - S3
     - eight 32-bit compares on the L2 word, 9-bit L3 node address registered
     - beside L2
   * - S4
     - transport to the two L3 banks, read at edge 4
     - L3 pair
   * - S5
     - four 32-bit compares on the selected bank's word, 11-bit range index and
       the range base registered
     - L3 channel
   * - S6
     - transport to both range-check macros, read at edge 6, offset in the
       range
     - range pair
   * - S7
     - SEC-DED correction of both 39-bit words
     - range channel
   * - S8
     - limit and BAR check, outcome so far, 6-bit profile to the classifier,
       read at edge 8
     - range channel
   * - S9
     - eight sub-window compares on the offset, class, shadow word
     - classifier
   * - S10
     - ordering check, tracker allocation, wait-queue push, dispatch decision
     - classifier
   * - S11
     - doorbell flit (``db_valid``), trap-queue write, shadow-bank access
     - east
   * - S12
     - descriptor register through the empty-queue bypass (``trap_valid``),
       shadow read data
     - east
   * - S13
     - completion header and data, ``cpl_valid``
     - east

The aperture is a BAR and therefore aligned to its size. The page is a bit slice
of the address, and the aperture check is a masked compare of the bits above it,
with no subtraction.

Latency with no contention, counted from the edge at which the request is taken
to the edge at which its output's valid rises:

.. list-table::
   :header-rows: 1

   * - output
     - latency
     - bound
   * - doorbell flit
     - 11
     - 14
   * - trap descriptor, empty trap queue
     - 12
     - 14
   * - shadow-read completion
     - 13
     - 16

The trap queue is written at edge 11 and could be read at edge 12 at the
earliest, which would put ``trap_valid`` at edge 13. A trap whose index is
appended at edge 11 while the index FIFO holds no index that is still unread
is therefore also copied into a bypass register at that edge, and the
descriptor register loads from there at edge 12.
The spare cycles allow exactly one extra transport flop ahead of S10, added only
where placement shows the need. It moves every latency up by one and the credit
round trip to 13 cycles, which the wait queue still covers.

Range tree
~~~~~~~~~~

The tree is 8 x 8 x 8 x 4, which gives the 2,048 ranges one key each at the
bottom level. The fan-outs follow the macro word widths, since a 64x256 word
holds one node of eight 32-bit keys and a 256x128 word one node of four.

* L0 is one node of eight keys and L1 eight nodes of eight keys, all in flops
  (72 keys, about 2,300 flops). A macro level costs a read cycle and a transport
  cycle, and two more of them would push the doorbell past its 14-cycle bound.
* L2 is the 64x256 macro, 64 nodes of eight keys.
* L3 is 512 nodes of four keys in the two 256x128 macros, used as two banks
  selected by the low node bit. The request reads only the bank it needs.

Every level takes the last key that is not greater than the page, so the search
returns the range with the largest base at or below the page. At L0 no such key
is a miss. The range check then tests the page against that range's limit, so
gaps between ranges are misses too. The key layout and index arithmetic are in
the interface specification, section Range tree.

Range check
~~~~~~~~~~~

The two 2048x39 macros are read at the range index. One holds the limit page.
The other holds the function (12 bits), BAR (3), window profile (6), shadow base
(10) and a valid bit. Each word is 32 data bits and seven SEC-DED check bits.
S7 corrects a single-bit error and registers the error flags of both words. A
double-bit error makes the request a miss. S8 sums the flags into the error
counts, so that the adder and the wire toward the counters at the west end do
not sit behind a macro read. While ``RAW_CHECK`` is set, firmware writes the
check bits itself, so the testbench can plant errors through the ring. The code
is given bit by bit in the interface specification, section Range check.

Window classifier
~~~~~~~~~~~~~~~~~

The classifier macro (64x256) holds 64 profiles of eight sub-windows. S9
compares the 30-bit offset against all eight end offsets in parallel and takes
the class of the lowest sub-window whose end is above the offset: hole,
doorbell, shadow or trap. The outcome order (unsupported, trap, doorbell or
shadow) is in the interface specification, section Outcome of a request.

Ordering and dispatch
---------------------

Tracker
~~~~~~~

The tracker has ``TRACKER_DEPTH`` entries (68 in this build), and every entry
is free, parked or pending. A trapped request takes an entry and becomes
pending once its descriptor is queued for firmware. A doorbell or shadow access
that the ordering rule holds back also takes an entry, but stays parked with
its payload in the trap queue's storage until the requests ahead of it are out
of the way (see `Parked requests`_). Each entry holds valid, parked, write,
class, function and an 8-bit generation beside the completion fields of a read.

The descriptor carries the entry and its generation, and the firmware response
echoes both. A write's entry stays pending until firmware retires it, and a
read's until its data is queued as a completion. A response is taken only for
an entry that is pending, whose descriptor firmware has already taken, and whose
generation and kind match. Any other response is dropped and counted. The
"taken" condition matters because a response for a descriptor still in the
queue would free the entry while its index waits in the firmware order, and
the next use of the entry would then overwrite the queued descriptor.

Free entries are reused longest-free first, by trapped and parked requests
alike, so firmware sees the entries it is given skip those that parked requests
hold. A retirement and a parked access that leaves can both free an entry at
one edge, and the free list takes both. The generation counts up at each
trapped use. A parked use never reaches firmware and leaves the generation
alone, and a response for a parked entry is dropped because its descriptor was
never taken. The generation of the next use is read at S10 from the entry at the
free-list head and registered with the allocation, so the descriptor written
at S11 does not wait for a 68-way read. A late response can therefore only hit a reused entry if the
entry has been used 256 times since, which is why firmware must deliver a
response within 255 further uses of its entry. After a core
reset every generation is 0 again, so firmware discards every response it still
holds before it sets ``ENABLE``.

The free list takes an allocation one edge after it is decided, from the
allocation register, so the late S10 decision never has to cross it. Its head
lags by that allocation, as its count does. At S10 the free entry is then the
slot at the head, or the slot after it when the last cycle allocated, and the
full flag is chosen the same way from two registered flags (no entry free, one
entry free). Both reads use registered selects.

S10 decision
~~~~~~~~~~~~

At S10 a request for function F has four possible fates: it goes to its output,
it parks in a tracker entry, it goes to the wait queue, or, as an unsupported
request, it completes or is dropped. The check reads two hit flags from the
tracker, both from one compare of F against every entry:

* ``write_hit``, some entry of F holds a pending trapped write,
* ``park_hit``, some entry of F is parked.

It also reads ``function_hit`` (an earlier request of F is in the wait queue)
and the registered flags of the outputs and of a full tracker. Then:

* An earlier waiting request of F always wins. With ``function_hit`` the
  request goes to the wait queue, so that the requests of F leave it in order.
* A doorbell or shadow access with ``write_hit`` or ``park_hit`` parks. A
  trapped request with ``park_hit`` parks too, because it must not pass a
  parked doorbell of its function on the way to firmware.
* A trapped request without ``park_hit`` takes an entry and is queued for
  firmware.
* A request that should park or trap but finds the tracker full, and a request
  whose output cannot take it now, goes to the wait queue.

Parking a request needs no output, only a free entry, so a function whose
trapped write is slow holds up its own later requests and nothing else.
Unsupported requests take no part in the order (interface specification,
section Ordering), so an unsupported request is never held behind an earlier
request of its function, whether that one is parked or waiting.

The check reads the tracker as registered at the previous edge. An allocation
decided at S10 is written into its entry one edge later, and until then the
check matches it from the allocation registers, so allocations are seen by the
very next request. A retirement or a release at the decision's own edge is
left out of the hit flags (``write_hit_after`` and ``park_hit_after``), and a
parked trapped write released at that edge counts as pending, so a request
parks only behind what is still ahead of it at that edge. The allocation itself
depends on the hit flags only through the final select of the allocation
registers. Neither the free list nor any per-entry write enable waits for the
decision, so the 68-way match stays off the wide allocation path. This loop is
the critical path of the block (see `Timing budget`_).

The compare of F with each entry's function is made a cycle ahead: F is the
lookup's S9 register, loaded every cycle from its S8 register, so each
tracker entry and each wait-queue entry keeps in a flop whether its function
after the edge equals the S8 function (an entry written at that edge compares
the function that it takes). The check then starts from those flops and not
from F's fan-out to every comparator. The allocation's index is kept decoded
beside it (one flop for each entry), and so are the allocation's trap and
doorbell flags beside its class, so that the entries' write enables and
clock-gate enables start from a register.

Parked requests
~~~~~~~~~~~~~~~

A parked request keeps its fields in the trap queue's storage word of its
entry (see `Trap queue`_), written at S11 through the same write port as a
descriptor. Its entry keeps the ordering state:

* ``pred``, the youngest parked entry of F when it parked, with a valid bit,
* ``last``, set while it is the youngest parked entry of F,
* ``blocked``, set while a trapped write of F ahead of it is pending.

At S10 the tracker finds the parked entry of F whose ``last`` is set and hands
its index over as the new entry's ``pred``. A parked entry is ready when its
``pred`` is clear and, for a doorbell or shadow access, ``blocked`` is clear.
A parked trap does not wait for pending writes, because traps of one function
reach firmware in order and firmware keeps their order itself.

Parked requests leave one per cycle at most, in order within F because each
one waits for its ``pred``. We call this a release.

* A parked trap is released by appending its index to the firmware order. Its
  descriptor is already in storage, so nothing is read or copied.
* A parked doorbell or shadow access is read from storage into one of four
  release slots (one read cycle, then one load cycle). The slots leave at S10
  in the order they were read, and the head slot competes with the new request
  and the waiting candidate for its output. It leaves in an S10 cycle in which
  the new request does not take that output, or that completion reservation,
  and no waiting candidate wants it. The candidate counts even when it does
  not leave, so that the release does not wait for the candidate's decision.
  If it loses to the new request, it stays at the head and asks the ingress
  for an empty cycle, as a waiting request does.

Both releases take the lowest ready entry through a binary tree of seven
levels. The trap pick is made from registered state and registered one edge
ahead of its release, and it leaves out the trap released at that edge. A
parked trap is therefore released two edges after it becomes ready, and a chain
of parked traps of one function leaves at one per two cycles. A picked trap
stays ready until it is released, because only its own release clears its
parked bit and only an allocation sets ``pred``, so the pick is not checked
again (an assertion covers it). The release edge itself is unchanged, so the
S10 check still sees every release one cycle later.

A parked access whose ``pred`` is an access already read into the release path
is ready to be read too (the tracker marks such an entry when its ``pred`` is
read), because the slots keep the read order. A chain of accesses of F
therefore leaves at one per cycle, as fast as new requests of F can park
behind it, so a function that keeps sending after its write retires holds a
constant number of entries instead of filling the tracker. A read is decided
from a registered count of slots in use, and an access holds its slot from
that decision until it leaves S10 four edges later, which is why there are
four slots. A parked trap behind an access waits until the access
has left, and in the cycle after an access has left a waiting parked trap gets
the release edge, so a stream of accesses cannot hold traps back.

An access is read out only while its output could take it, that is with a free
doorbell credit or, for a shadow read, with room in the completion queue. The
slots therefore seldom hold an access that waits for its output. When the
credits run out after doorbells were read, the slots behind them wait until
the receiver returns credits for those doorbells, which is contention on the
doorbell output.

An access leaves S10 at one edge, and its release event happens at the next
one. At that edge its entry is freed and leaves the parked state (so its
``last`` no longer counts), and its followers clear ``pred``. The free and the
event are one edge, so no new request can take the entry as ``pred`` after its
event.

Every release is reported to all entries at the edge at which it takes
effect, with its index, whether it is a trapped write, and its ``blocked``
bit. Each
entry compares the index with its own ``pred``:

* A follower whose ``pred`` is released clears ``pred``. The reuse of an entry
  cannot then confuse its followers, because the pointer is gone before the
  entry can be taken again, and no two entries can wait for each other.
* If the released entry is a trapped write, it is pending from now on, and the
  follower sets ``blocked``. The follower also takes over the released entry's
  own ``blocked``, because a parked trap may leave while a write ahead of it is
  still pending.

``blocked`` is set at parking from ``write_hit`` and clears when a trapped
write of F retires and no other trapped write of F is pending (the tracker's
``retire_others``, from registered state; each entry compares its function
with the retiring one a cycle ahead, as the response port reads the entry
out, and keeps the result in a flop). When a retirement and a release
meet at one edge, the follower's new ``blocked`` is the released entry being a
trapped write, or the released entry's ``blocked`` after that edge's clear, or
its own ``blocked`` after the clear. A write released at the edge at which the
last other write of F retires therefore still blocks its follower, and a read
released at that edge passes on no ``blocked``. Only the follower needs the
set, because every later entry of F waits for it through ``pred``. An entry
is written one edge after its S10 decision, so it could miss the release of
the edge in between. The tracker keeps that release for one cycle, and the
entry applies it when it is written, together with the release and the
retirement of that edge. The retirement clears everything the entry takes
over, or the entry would wait for a write that is gone (the pipeline model
found this case).

A parked request leaves before any younger request of F. Younger requests of F
park behind it (``park_hit``), or wait in the wait queue behind an older
waiting request of F, and a waiting request that finds a parked entry of F
ahead of it also parks when it leaves, as described next. An older request of
F is never still in the wait queue, because a request of F goes to the wait
queue while F has a waiting request, and the wait queue lets F's requests leave
in order.

Wait queue
~~~~~~~~~~

The wait queue has 16 entries in arrival order and holds only requests in
flight that cannot leave yet: those whose output is busy, those that need a
tracker entry while none is free, and the later requests of a function that
has one of those waiting. Within a function, waiting requests leave in order.
Across functions, the oldest one that is free leaves first. A waiting request
leaves in an S10 cycle with no new request for the same output (parking counts
as an allocation, which the new request may use too), and when none comes the
wait queue asks the ingress for an empty cycle.

The candidate is picked one edge ahead, from registered state, and checked
again in the S10 cycle against the valid bit, the order and the output state
of that cycle, so the credits, the completion room and the S10 loop do not sit
behind the age compare. A request that enters the wait queue can therefore
leave two edges later at the earliest, one edge later than an immediate pick.
When the candidate leaves, the pick for the next cycle treats it as gone, so
the waiting requests of one function still leave at one per cycle. The pick
leaves a busy bank out, because a bank is busy for one cycle after a partial
write, and a pick that saw it busy would come one cycle late for the free one.
A waiting partial write to a busy bank can therefore hold the candidate for a
cycle in which a younger request of another function could have left.

Each waiting entry keeps ``blocked`` (a pending trapped write of F is ahead of
it), maintained as before, and ``pred``, the youngest parked entry of F when it
entered, with the same release events as in the tracker. When an older waiting
request of F leaves to park, its new entry becomes ``pred`` of the younger
ones, and of a request of F that enters the wait queue in that cycle, which
takes the new entry instead of the registered youngest parked entry. A waiting doorbell or shadow access with ``blocked`` or ``pred`` set
leaves by parking, and so does a waiting trap with ``pred`` set. Parking needs
only a free tracker entry, and the parked entry takes the waiting entry's
``pred`` and ``blocked``.

Back-pressure works at the ingress, not through a stall wire. Any request in
flight may still end up waiting, so ``req_ready`` is a flop that is set only
while the wait queue has a free entry for every request already taken. A held
request parks instead of waiting whenever an entry is free, so the wait queue
fills only while an output stays blocked or the tracker is full. Ingress then
stops for every function. A blocked output is contention on that output. A
parked request is a pending request that holds a tracker entry, so a tracker
full of pending and parked entries is the case in which the requirements let
trapped traffic stall (all entries pending), and ingress stops only when no
entry is free. A function can hold every entry that the other functions'
pending and parked requests leave free. With 68 entries and nothing else in
use, a function whose trapped write stays pending can park 67 requests behind
it. Its next request then waits, and so does every trapped or held request of
the other functions, until an entry is freed.

For example, a slow trapped write for F followed by 16 doorbells for F parks
the doorbells in 16 tracker entries, and a trapped write for G that follows is
queued for firmware at once. Once firmware retires the write, the doorbells
leave in order, the first four cycles after the retirement (select, read,
load, S10) and the others one per cycle behind it.

Shadow pool
~~~~~~~~~~~

The pool is four banks of 256 x 64 bits, interleaved on the 8-byte word (bank
``word[1:0]``). The banks have one port and no write mask.

* A write that covers all eight bytes of its word is one macro access.
* A partial write reads its word at S11 and merges it into the bank's one-entry
  write-back buffer, which is written in the bank's next idle cycle. A later
  partial write to the same word merges into the buffer, and reads forward from
  it.
* A full write to a word that is in the buffer, or whose merge is in progress,
  replaces the buffer's data or cancels its write-back. Otherwise the buffer
  would later write the older value over the new one.
* An 8-byte access at a 4-byte-aligned address straddles two words, which lie
  in neighbouring banks. Both banks are accessed in the same cycle, each half
  with its own byte enables, and both write-back buffers are checked. The
  access waits if either bank is busy.

Only a partial write can find its bank busy: when the buffer, or the write in
the merge stage, holds another word of that bank. Reads, full writes and ring
slots never wait for a bank, and a full write to the buffered word goes through
the buffer. A bank writes its buffer back at any edge with no access on its
port. A stream of partial writes to one bank therefore runs at half rate.

The wait queue orders requests only within a function. A later access of
another function, or a ring write's slot, can therefore pass a waiting shadow
write to the same word. The interface specification (section Ordering) states
that order as free and makes it safe by a configuration rule: ranges of
different functions never share shadow words, and firmware writes a shadow word
through the ring only while its function is quiet (design review, row R1).

The protocol models (see the models document) settled three more details. The
tracker-full flag that S10 reads counts the allocation decided in the cycle
before, at most one waiting request leaves per cycle, and the request in S10
blocks its output for the wait queue even when it goes to the wait queue
itself.

Unsupported requests
~~~~~~~~~~~~~~~~~~~~

A non-posted unsupported request gets an unsupported-request completion, and a
posted one (a memory write or a message) is dropped and counted. A request with
data longer than two DWs left its payload in the controller, so we send a handle
release record (0xFF) for it on the completion port. A non-posted one, such as a
long CAS, needs both. Its single completion-queue record has kind 3, which
leaves as the release and parks its completion in a side register of the queue
for the next beat, so it takes one reservation like any other record. Without it the controller would run out of its 1,024
handles after that many misses, double-bit errors or writes before ``ENABLE``.
The release takes a completion-queue entry at S10 and waits like a read when
the queue is full.

Configuration
-------------

The ring node sits at the west end on ``ring_clk``. It forwards 34-bit flits and
takes the packets addressed to it. A table write is assembled on the ring side
into a command register, which has no reset and loads only while both the
request and the synchronized acknowledge are low. It is handed to the core by a
four-phase request and acknowledge, each through a two-flop synchronizer.

When the synchronized request is high and the acknowledge low, the core copies
the command into its own register. This copy is a qualified crossing, because
the command register has been stable since before the request rose and the
request needs two core edges to pass its synchronizer. The command bits are
bounded by ``set_max_delay`` of one core period, which fits inside that
interval. The read result crosses back the same way. It is loaded one core
cycle before the acknowledge rises, and the ring node captures it two ring
cycles or more after that rise, at the edge that drops its request. The core
loads it again only with its next copy of a command, which needs a new request,
so the result is held until the node has taken it.

Two cycles after the copy loads, the core asks for a slot. The slot enters S0 in
place of a request and writes each table as it passes that table's stage, so
lookups ahead of it see the old contents and those behind it the new. The
acknowledge rises once the slot has left S11 and falls after the request falls.
The core raises the acknowledge only if its synchronized request has stayed
high since the copy. A command that a ring reset withdraws is still done from
the copy, but never acknowledged, so a new command may follow a ring reset at
once.

The ring node also watches the core reset, through a two-flop synchronizer on
``ring_clk`` fed by the core's reset synchronizer. While it sees the core in
reset, the node takes no head and drops the request of the command in hand
without a response, and the ring master repeats that command after its
time-out. We drop it because a command held over the reset would be done only
after the release, which can come long after the master's time-out. The
master's repeat would then find the node idle again and be answered a second
time. With the drop, every response leaves within 14 ring cycles of its
command's last flit (interface specification, section Register ring). Since
``core_rst_n`` stays low for three ring periods at least, the node has dropped
its request before the core leaves reset, so the core never finds a request
from before the reset and never loads a read result twice for one request.

The slot request rises two edges or more after the copy loads, and the slot
enters S0 at the next edge. The copy then stays unchanged until the
acknowledge rises or the table port returns to idle, which both come after the
slot has left S11. Its paths to the table write ports are therefore a
multicycle path of 2 within ``core_clk`` (setup 2, hold 1). The gap between the
load and the slot request is what makes this safe. If the slot entered S0 at
the edge after the copy loaded, the L0 keys would capture one cycle after the
copy changed, and the exception would hide a real 1.8 ns path. Two RTL
assertions in the table port check these two properties, the distance of the
slot request from the load and the stability of the copy, and they are the
proof of the exception. The bench compiles them, and a violation stops the run
with an error. The exception never crosses between the two clocks.

Clock gating and scan
---------------------

Every register bank wider than eight bits with a load enable is clocked through
``bdec_clock_gate``, a wrapper around ICGx1 whose test enable is ``scan_en``.
In shift mode every gate is therefore open. Macros, clock gates and
synchronizers sit behind wrappers, so the flow finds them by module.

A gate's enable has about 200 ps less than a flop's data input: the gate is
clocked one leaf stage (about 100 ps) ahead of its registers, and its setup
is about 75 ps at SS. An input port, whose budget leaves 450 to 500 ps inside
the block, therefore does not drive a gate enable across the strip. The
response port's two read-data slots are gated by registered state alone
(the slot that is next to be written, while the skid is not full), since a
free slot's data is read by nobody; their 17-bit entry fields, which the
tracker read port sees while the skid is empty, load with an accepted
response as enable flops. The head slot's fields are kept in a register of
their own as well, so that the tracker read and the entry check start from a
register and not from the read pointer's select, and the head's entry index
is kept decoded beside them (one flop for each tracker entry), as is the
retiring entry's, so that the tracker's read port and retirement select the
entry from a register. The first clock tree of the
parked-request RTL
missed setup by 170 ps at SS from ``fwr_valid`` to those gates' copies, 140 um
away (record "Build of the parked-request RTL").

All flops except those of the synchronizers are scanned. Synthesis maps to a
flop that has a scan twin, and our own odb script swaps the scan flops in after
placement and stitches the chains by location. There are 15 chains on
``core_clk`` and one on ``ring_clk`` (chain 15), from ``scan_in`` on the west
edge to ``scan_out`` on the east edge, so each chain runs along the strip.
Clock domains never share a chain. With about 18,000 flops a core chain holds
about 1,200 flops, which shifts in 12 us at 100 MHz. Timing is judged with the
scan flops from the first placement on.

The stitching stage ends with a slew repair (LVT only), then a setup repair
with SLVT allowed that removes no buffers, and a legalization. Without the
setup repair the slew repair's wire buffers cost up to 80 ps on the worst
paths (record "Setup lost in scan stitching").

Shift enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches 15,593 test enables: 15,315 scan flops and 278 clock gates.
Both modes hold it constant by case analysis, so timing repair never buffers
it, and the stitching script builds its tree on purpose once the chains are
stitched. It first removes whatever buffers hang below the port buffer
(``scan_en_root``) and moves every clock gate to the middle of its registers,
which is where the clock tree stage puts the gates anyway. The enables are then
clustered by location, and each level of the tree is clustered again from the
buffers of the level below. A spine along the middle of the strip runs east
from the port buffer, with one buffer every 25 um, and each spine buffer drives
the trunks in its own 25 um and the next spine buffer.

.. list-table::
   :header-rows: 1

   * - level
     - cell (LVT)
     - fanout at most
     - buffers
   * - leaf
     - BUFx12
     - 20 enables
     - 793
   * - branch
     - BUFx16f
     - 10 leaves
     - 80
   * - trunk
     - BUFx24
     - 4 branches
     - 20
   * - spine
     - BUFx24
     - 5 (the trunks in its 25 um and the next spine buffer)
     - 19

The wire estimate charges about 32 ohm/um, so the spans are set by wire
resistance more than by load. A 50 um spine step and trunks of six branches
gave 67 and 72 ps at the far loads, which leaves too little room below the
75 ps that B0 holds at every net. We keep the tree under 65 ps at SS with
placement parasitics, and the stitching stage fails if any level's load sees
more than 75 ps. The enables see at most 47 ps at SS and the tree's buffer
inputs at most 60 ps.

The insertion delay is 0.23 to 0.88 ns at SS and 0.14 to 0.53 ns at FF, with
the east end latest. Shift paths do not see it, since ``scan_en`` is constant
in both modes. Between shift and capture, ``scan_en`` needs that long to settle
before the next clock edge, which is well inside one 10 ns shift period.

Clock tree
----------

Both clocks enter at their ports, ``core_clk`` in the gap in the middle of the
south edge and ``ring_clk`` on the west edge. Each tree has two parts. At the
bottom, every register hangs on a leaf buffer that drives a small cluster, and
every leaf buffer is driven by a leaf driver: a clock gate, or a match buffer
that stands in for one where the cluster is not gated. Above that, an H-tree
runs from the port to the leaf drivers and to one buffer beside each SRAM. We
call these inputs the taps. The clock-tree script builds the leaf level itself
and has the tree builder build the H-tree over the taps.

.. list-table::
   :header-rows: 1

   * - sinks
     - ``core_clk``
     - ``ring_clk``
   * - register clock pins
     - 14,968
     - 355
   * - clock gates in the netlist
     - 268
     - 10
   * - SRAM clock pins
     - 16, on 13 macros
     - none

Leaf clusters
~~~~~~~~~~~~~

A leaf cluster holds at most 24 clock pins within a box whose width plus
height is at most 48 um. The registers of each gate, and the ungated registers
of each clock, are split by place: the set is halved across its longer side
until every part fits. A scan flop's clock pin is 0.45 fF. Clock wire is
0.17 fF/um, and global routing gives a leaf net about three times its
cluster's half perimeter, since every pin climbs to M4. A full cluster of 24
pins over 48 um therefore comes to about 35 fF. The span was 60 um (41 fF)
until the routed head RTL showed the leaf wire of a full cluster taking its
far pin from 38 ps at the buffer to 69 ps at SS and 62.6 ps at TT, over the
60 ps that sign-off allows there; wire delay and its transition grow with the
square of the length, so 48 um takes about a third of that off. Each cluster gets the smallest
leaf buffer that its load allows:

.. list-table::
   :header-rows: 1

   * - load (fF)
     - leaf buffer (LVT)
     - delay and transition at SS at the largest load (ps)
   * - up to 8
     - BUFx3
     - 38 and 37
   * - 8 to 16
     - BUFx6f
     - 37 and 37
   * - over 16 (at most 35 at 48 um)
     - BUFx12
     - 51 and 51 at 41 fF

The figures are from the Liberty tables at 40 ps input transition. A leaf
transition under 60 ps at SS leaves room under the 75 ps clock limit for the
routed wire, and for the 60 ps that sign-off allows at TT.

The ICGx1 (RVT) that the gate wrapper names drives 5.8 fF with 86 ps of output
transition at SS, so a gate cannot drive a cluster itself. Each gate drives one
leaf buffer placed beside it instead, which costs it about 31 ps. A gate whose
registers fall into more than one cluster is copied once for every further
cluster. Every copy has the same clock, enable and test enable as the original
and drives a leaf buffer of its own, so the netlist changes only in structure
and stays equivalent. For example, the payload gate of one wait-queue entry
clocks 158 registers between x = 286 and 470 um, which become nine clusters and
so nine gates. In all, the 278 gates become 795 after copying. The copies
lengthen the enable and test-enable nets, so these are repaired once the
copies are placed, before the H-tree is built.

An ungated cluster gets a match buffer (BUFx3, LVT) ahead of its leaf buffer.
Its delay into a leaf buffer is about that of a gate (26 ps against 31 ps), so
gated and ungated registers side by side are clocked within a few
picoseconds, and the H-tree sees every cluster at the same depth.

Late leaves behind trap_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trap_ready`` arrives at half the cycle and reaches the trap queue's read
decision (``port_read``, ``read_want`` and the entry count) through about 15
levels of logic, so those registers are the one place where the tree's
spread between leaves decides setup: their leaves came out 35 to 50 ps ahead
of the registers' mean, and they missed by 11 to 39 ps from the clock tree
on, while the paths they launch had 120 ps or more. Once the tree is built,
every register behind ``trap_ready`` that fails setup gets a leaf of its
own: two BUFx3 (LVT) fed from its old leaf net, about 40 ps later at SS,
provided the paths it launches keep 100 ps of slack. Hold at these registers
is repaired with the rest. The registers that move are listed in the clock
tree stage's report; in the first build with this step they were
``port_read``, ``read_want`` and count bits 3 to 7 (record "Useful skew
behind trap_ready").

S10's shadow-bank flags (``bank_busy``) get the same treatment by name. Their
path runs from the wait queue's pick through the shadow pool's compare at the
east end and back to S10, about 240 um each way, while the paths they
launch keep about 160 ps. With the smaller gates of release 1.1's mapping
they missed by 61 to 111 ps after the tree. If they still fail once the
tree is built, they get a leaf of their own behind six BUFx3, about 95 ps
later at SS (record "Release 1.1 trial").

A register on either list whose launched paths keep less than the 100 ps
gets only the first buffers of its chain, taking about 16 ps for each, as
many as fit into half the difference between its launched paths' slack and
its own, so that both sides end near the same slack; with none it stays on
its leaf. In the head RTL's first A0 trial ``bank_busy[0]`` missed by
58.8 ps with 66.1 ps on the paths it launches, stayed on its leaf and was
the timing ECO's worst endpoint, while its three neighbours on the full chain
ended within 20 ps of zero on both sides after routing (record "Completion
repairs, A0 trial").

Port balance
~~~~~~~~~~~~

The port registers must sit within 30 ps of their mean arrival, and their
spread after routing came out about 1.25 times the clock tree stage's: the
ingress's ``entry0`` leaf, on a short tap of the H-tree at the west end,
arrived 29.7 ps before the port registers' mean at the clock tree stage and
36.8 ps before it after routing. After the late leaves above, the port
registers of any leaf that arrive on average more than 20 ps before their
mean at SS get a leaf of their own behind their leaf net, with a leaf buffer
sized by their load, if the paths they launch keep 50 ps of slack. The
leaf's other registers and any late chain on it stay where they are. In the
first run the step moved four groups, 35 registers of the ingress and the
trap queue, and the port registers' spread at the stage went from 30.3 to
20.7 ps at SS (record "Port register balance").

H-tree
~~~~~~

The tree builder is given the two port nets only, so it builds from the port
down to the taps and leaves the leaf level alone. Its insertion-delay handling
is off, since it would put the gates and SRAM buffers on a separate tree.
The tree builder groups the taps by four within 20 um, which gives about 240
groups for ``core_clk``, and the H-tree over them first splits along the
strip. Groups of eight within 40 um left the H-tree's last level driving
groups up to 170 um apart, with 80 to 90 ps of transition after global
routing. Clock wires longer than 80 um still get a buffer after the tree is
built, and the root buffer moves beside its port, because the tree builder
puts it at the middle of the tree, up to 70 um from the port. Its buffers
are LVT BUFx12 and BUFx8, and the upper half of its levels, the trunk, is
routed with double spacing. Clock nets use M4 to M7 and are estimated as M5
wire (19 ohm and 0.17 fF per um), since M5 to M7 carry them over the macros.

SRAM clocks
~~~~~~~~~~~

An SRAM clock pin is 25 fF. Each SRAM gets a BUFx12 (LVT) beside its clock pins
(both pins of a register file), tapped from the H-tree like a leaf driver. The
buffer drives its pin in about 45 ps at SS, against about 70 ps for a leaf
driver and leaf buffer, and the longer wire to the pin takes up part of the
difference. At SS the SRAM clock pins' late arrivals fall between 22 ps before
and 47 ps after the registers' mean (a late arrival is about 20 ps above the
mean of early and late at this latency). This is the place that suits them:

* Every SRAM input needs 50 ps of hold. With the SRAM at the registers'
  latency, a flop's 35 to 45 ps from clock to output at FF leaves each input
  about 15 ps short, one delay cell, as the hold budget below assumes. The
  stock tree clocked the SRAMs 150 ps ahead of their registers, and a later
  hookup from the nearest register leaf 40 to 130 ps after them, which cost
  inputs and read paths alike.
* Read data comes 218 ps after the clock (240 ps with sign-off's 10%), and
  every picosecond that an SRAM is clocked after its registers comes off a
  read-and-compare stage.
* Every input also needs 50 ps of setup. The tightest are the trap-queue read
  addresses, which start at the ``trap_ready`` port.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - limit
   * - clock transition, gate inputs included
     - 75 ps at SS, 60 ps at TT
     - 75 ps (specification), 60 ps at TT (sign-off)
   * - port registers, from the registers' mean arrival
     - 30 ps
     - 50 ps (5% of the period)
   * - hold buffers
     - under 4% of cell area
     - under 8% (specification)

The figures that the tree reaches at each stage are in the run records.

Floorplan
---------

The outline is a 5:1 strip, about 500 x 100 um, with the long side east-west.
The controller to the south and the cluster to the north fix it. Data flows from
west to east. The large macros sit in pairs against the north and south edges
with their pins toward the middle channel, and each stage's logic sits in the
channel between its pair. Signals route on M1 to M7 and may cross the macros on
M5 to M7, since the macros block only M1 to M4.

.. list-table::
   :header-rows: 1

   * - x (um, about)
     - contents
     - cell area (um2, about)
   * - 0 to 60
     - ring node and crossing, ingress, L0 and L1 key flops and compares
     - 2,000
   * - 60 to 95
     - L2 against the north edge, S3 compares
     - 300
   * - 100 to 185
     - L3 banks, one on each long edge, S5 compares
     - 300
   * - 190 to 360
     - range-check pair, one on each long edge, S6 to S8, the tracker's
       completion fields, the wait queue's payload, the completion queue
     - 4,200
   * - 360 to 400
     - classifier against the south edge, S9 compares, S10 loop state
     - 1,100
   * - 400 to 500
     - shadow banks near the south completion pins, trap queue near the north
       trap pins, output registers
     - 1,500

The pipeline flops that carry a request along the strip (about 2,800, some
1,000 um2) are spread over every slice. The range-check channel is long and
otherwise nearly empty, so it takes the bulky storage of the ordering logic.
Only the state that the S10 loop reads sits beside the classifier: valid, write,
generation and function of every tracker entry and the function tags of the
wait queue.

Macros
~~~~~~

All five macro types have their pins on the west edge of their own frame, with
address and control at the top and read data at the bottom. We orient each one
so that its pin edge faces the logic that drives and reads it, and never the
block boundary.

.. list-table::
   :header-rows: 1

   * - macro
     - placed as (um)
     - orientation
     - pins
   * - L2 (64x256)
     - 33.3 x 46.8
     - MY
     - east, read data toward the channel
   * - L3, north bank (256x128)
     - 84.0 x 16.7
     - R90
     - south, address at the west end
   * - L3, south bank
     - 84.0 x 16.7
     - MYR90
     - north, address at the west end
   * - range limit, north (2048x39)
     - 166.6 x 20.3
     - R90
     - south, address at the west end
   * - range attributes, south
     - 166.6 x 20.3
     - MYR90
     - north, address at the west end
   * - classifier (64x256)
     - 33.3 x 46.8
     - MX
     - west, read data toward the channel
   * - shadow banks (256x64)
     - 16.7 x 42.0
     - R0 and MY
     - in facing pairs along the south edge
   * - trap queue (128x64 two-port)
     - 8.4 x 33.6
     - R0 and MY
     - toward the output registers, along the north edge

With the address pins at the west end, the S4 and S6 transport lands right at
the macros, and the read data leaves at the east end toward the next stage.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - outside budget
   * - request (``req_*``)
     - south, west part
     - 204
     - 450 ps in, 450 ps out
   * - completion (``cpl_*``)
     - south, east part
     - 162
     - 450 ps in, 450 ps out
   * - ``core_clk``, ``core_rst_n``
     - south, middle
     - 2
     -
   * - doorbell (``db_*``)
     - north, east part
     - 66
     - 500 ps in, 550 ps out
   * - trap (``trap_*``)
     - north, east part
     - 194
     - 500 ps in, 550 ps out
   * - firmware response (``fwr_*``)
     - north, east part
     - 98
     - 500 ps in, 550 ps out
   * - ``ring_in``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``
     - west
     - 53
     - ring 2.0 ns of 4.0 ns
   * - ``ring_out``, ``scan_out``
     - east
     - 50
     - ring 2.0 ns of 4.0 ns

Pins on the long edges are on M5 and those on the short edges on M4. The north
edge carries 358 pins in its east part. Even in its last 100 um that is one pin
per 0.28 um, against an M5 pitch of 0.048 um. Budgets count from the mean clock arrival at the port
registers. In shift mode every port has 5.0 ns of the 10 ns period outside.
Every port is registered at the boundary with no logic before its flop beyond a
buffer. The exceptions are the reset gating of ready and valid outputs, and the
ready input of each output interface (``cpl_ready``, ``trap_ready``), which
drives its output register's load enable directly because a registered ready
would either repeat a transfer or halve the rate. Our own ready outputs come
from flops, and the inputs behind them have a two-entry skid register.

Power grid
~~~~~~~~~~

The cell rows have M1 and M2 rails. Straps run on M5 to M7 over the whole core,
macros included, and a mesh on M8 and M9 forms the block's supply pins. Each
macro's own supply pins are M4 stripes, and a macro grid joins them to the
straps above. On the unrotated macros the stripes run east-west and M5 straps
cross them. On the rotated ones they run north-south, parallel to M5, so they
join M6 through stacked vias. Pin access and grid connection of the rotated
macros are checked at the first placement and global route.

Timing budget
-------------

The macro views are typical only. An SRAM gives its data 218 ps after the clock,
and sign-off adds 10% for the missing corners, so we budget 240 ps. The stage
figures below rest on that view and are estimates until the first placed
timing. A read-and-compare stage (S3, S5) then spends:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - macro clock to data, 218 ps typical plus 10%
     - 240
   * - 32-bit magnitude compare
     - 180
   * - child select and next address
     - 60
   * - flop setup
     - 30
   * - setup uncertainty
     - 30
   * - OCV, 5% of the path
     - 30
   * - total without wire
     - 570
   * - left for wire in 1,000 ps
     - about 400

A transport stage (S4, S6) carries a few bits up to about 170 um and has most of
the cycle for it. The paths that need care are these:

* the S10 loop (function fan-out to 84 comparators, 68 in the tracker and 16
  in the wait queue, beside the allocation registers, then a wide OR and the
  hold decision), about 890 ps in RVT by hand, so it is built from LVT cells, the
  working flavour, with SLVT for repair within the 28% limit,
* the S2 node select ahead of eight compares and the L2 address, which also
  meets the macro's 50 ps input setup,
* the S7 correction after a macro read.

The ordering logic around the S10 loop is kept off it. The parked-trap pick,
the wait-queue candidate and the generation of the next tracker use are made
from registered state one edge ahead, and the allocation select is one AND-OR
of the hit flags. The first placement of the parked-request RTL, with 68-entry
priority loops in the release picks, missed setup by 955 ps on a 34-stage
ripple through the trap pick. With the changes above, global placement misses
by about 105 ps (104.8 ps, TNS 11,512 ps, 4 threads), on the S10 decision into
the completion reservations, the free-list head and the wait queue's free
count. The hit flags arrive about 550 ps into the cycle, behind the fan-out of
the S9 function register to 84 compares. Registering the counters' two
outcomes and the release slot's entry ahead of the decision did not help (135
ps), because synthesis rebuilt the adders behind the late select. Comparing
against the function one stage earlier, in S9, is the next step, and this is
open.

Timing is judged at SS with scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty from the first placement on.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The macro views ask for 50 ps of hold on every input. A flop's clock to output
at FF is about 40 ps, so with 5 ps of hold uncertainty (10 ps for B0) each
flop-driven macro input needs about 15 to 20 ps more, one or two hold buffers.
The 13 macros have about 1,440 such inputs, which comes to roughly 170 um2 of
buffers, under 2% of the cell area against the 8% limit. These figures rest on
the typical-only views and are estimates.

Sizes and margins
-----------------

Wait queue
~~~~~~~~~~

A request taken at edge 0 has its S10 decision registered at edge 10. The wait
queue's free count then passes a return register (edge 11) and sets the
``req_ready`` flop (edge 12). That flop governs the transfer at edge 13, and
the free count it saw includes requests taken up to edge 0, so the requests
taken at edges 1 to 13 are not yet accounted for. To sustain one header per
cycle with every output ready, 13 entries must be free at all times. Sixteen
entries cover that with three to spare, and with two if a transport flop is
added. The ingress counts every request in flight, including those in its
two-entry skid register, so a request held there costs a spare entry too. With
k requests waiting the rate stays at one per cycle up to three waiting
requests (two with the transport flop).

Tracker depth
~~~~~~~~~~~~~

The requirements accept 64 to 128 tracker entries, with 96 planned. We expect
about 18,000 flops (pipeline 2,800, keys 2,300, tracker 6,000, wait queue 3,400,
completion queue and skids 1,500, ring node and crossing 700, the rest control)
and 25,000 to 30,000 logic cells, roughly 45,000 to 50,000 cells after
synthesis. One tracker entry is about 60 flops and, with its function compare,
roughly 100 cells, so a step of 32 entries moves the total by about 3,000
cells. ``TRACKER_DEPTH`` is set within 64 to 128 to bring the first synthesis's
cell count nearest 50,000. That count is recorded in the runs table, and it set
the depth to 68. These figures are for 96 entries. At 68 entries the tracker
holds about 4,100 flops before parking and about 5,200 with it. The rule was
applied once, at the first synthesis, and the count with parking is given in
`Parking state`_.

Trap queue
~~~~~~~~~~

Three 128x64 two-port macros side by side give 128 words of 192 bits. The
first ``TRACKER_DEPTH`` words are indexed by tracker entry, and every entry
owns its word while it is in use, so the storage can never fill. A trapped
request's word holds its descriptor. A parked request's word holds the fields
it needs to leave later (outcome, write, function, BAR, offset, length, byte
enables, requester, tag, data, handle and shadow word, 174 bits). It uses the
descriptor layout with the shadow word and the class in bits 14:0, which are 0
in a descriptor.

The order in which firmware sees descriptors is kept apart, in a FIFO of entry
indices in flops (68 x 7 bits). An index is appended at S11 when a trap is
queued, and when a parked trap is released, both in one cycle if need be (the
released one first). The FIFO cannot overflow, because an entry is appended
once per use and is only freed after firmware has taken its descriptor.

The write port has one user. At most one entry is allocated per cycle, and its
descriptor or parked fields are written at S11. The read port has two. The
release of a parked doorbell or shadow access reads its word, and in that cycle
the descriptor read-ahead (below) issues nothing. In the cycle after such a
read, the read-ahead has the port if it has an unread index and a free spare,
so a stream of released accesses costs every second descriptor slot at most.
The cost is a one-cycle gap in ``trap_valid`` when firmware keeps
``trap_ready`` high, and nothing when the output stage is full. Both reads are
decided at the edge before, from registered state.

``trap_ready`` arrives with its whole 500 ps outside budget used, at 0 ps at the
minimum, so it must not reach a macro pin. The register files' clock arrives
late (about 130 ps after the mean) and asks for 50 ps of hold, which a
combinational path from the port cannot give. We therefore read ahead from
registered state into a two-entry output stage, the descriptor register and
one spare, and ``trap_ready`` only drives flop inputs and clock-gate enables.

* The read address and read enable are flops. One read is issued per cycle
  while the FIFO holds an index whose descriptor is neither in the output stage
  nor already being read, and its data arrives in the next cycle.
  The next read address is formed for both values of ``trap_ready``, and the
  port only selects between the two at the address flops.
* When the descriptor register is empty or being taken, it loads the spare if
  the spare is full, and the arrival goes to the spare. Otherwise it loads the
  arrival. With the descriptor register held, an arrival goes to the spare if
  that is empty. If both are full it is dropped, the read behind it is
  cancelled, and the head is read again in the next cycle.
* A trap's descriptor whose index is appended at S11 while the FIFO holds no
  unread index (every index is in the output stage or being read) and no
  release is appended is the next one in order, so it arrives from the bypass
  register instead of a read. A parked trap's descriptor is written without an
  index and never takes the bypass. Its index is appended once, at release.

With ``trap_ready`` held high the spare stays empty and one descriptor leaves
per cycle. When ``trap_ready`` falls the spare takes the arrival in flight.
After it rises again the spare covers the two cycles of the repeated read, so
the rate is one per cycle again at once. The cost is 192 flops for the spare
and a macro read repeated for every cycle that ``trap_ready`` stays low with
both entries full.

Parking state
~~~~~~~~~~~~~

Parking adds to each tracker entry the parked, class, ``blocked``, ``last``,
``pred`` and taken bits and three bits for the release path (17 flops), to
each waiting entry a ``pred`` (8 flops), and four 188-bit release slots, the
476-bit index FIFO and the 192-bit spare of the descriptor output stage. The
bits that the S10 loop reads (parked and ``last`` with valid, write and
function) sit beside the classifier. The rest sits with the completion fields
in the range-check channel.

We expected about 1,750 flops and 3,000 cells more. Synthesis of the parking
RTL at ``TRACKER_DEPTH`` 68, with a single 171-bit release register, gave
60,503 cells and 17,239 flops, against 49,612 and 15,323 before, so the flops
came as expected but the logic grew by about 9,000 cells. Synthesized alone,
the tracker grew by 6,200 cells (per-entry compares of ``pred`` and of the
released, taken and freed indices, two 68-way priority selects and the free
list's second port) and the trap queue by 3,700 (the index FIFO's 68-way read
and its two write ports, and the output stage). At depth 64, the smallest the
requirements accept, the block has 58,920 cells, so no depth brings it near
50,000 cells.

The design as built is therefore about 24% above the 50,000-cell estimate.
At depth 68 with the four release slots (release 1.0) synthesis gives 65,765
standard cells and 18,012 flops. Of these, 5,623 are ABC's fanout buffers,
which the floorplan stage now removes, so 61,774 cells (8,996 um2, 18,012
flops and 283 clock gates) reach placement in release 1.1. Parking accounts
for about 2,700 flops (the 17 bits per tracker entry, the waiting entries'
``pred``, the four release slots, the index FIFO and the descriptor spare) and
about 9,000 gates of compare and select logic. Placement repair then adds
about 21,600 cells, mostly buffers for slew and long wires, and the clock
tree, the hold repair and the routed-database stages add the rest. The area
by unit is in record "Area by unit".

Outline
~~~~~~~

The macro area comes from the LEF sizes:

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_64x256``
     - L2, classifier
     - 2
     - 33.25 x 46.8
     - 2 x 1,556.1 = 3,112.2
   * - ``fakeram_256x128``
     - L3 banks
     - 2
     - 16.72 x 84.0
     - 2 x 1,404.5 = 2,809.0
   * - ``fakeram7_2048x39``
     - range check
     - 2
     - 20.33 x 166.6
     - 2 x 3,387.0 = 6,774.0
   * - ``fakeram_256x64``
     - shadow banks
     - 4
     - 16.72 x 42.0
     - 4 x 702.2 = 2,809.0
   * - ``fakeregfile_128x64``
     - trap queue
     - 3
     - 8.36 x 33.6
     - 3 x 280.9 = 842.7
   * - total
     -
     - 13
     -
     - 16,346.8

The flops, most of them scan flops of 0.36 um2, come to about 6,500 um2 and the
logic cells to about 3,500 um2, so we start from about 10,000 um2 of cells.
Utilization counts cells, taps and macros over the core area. At 52%:

* core area = (10,000 + 16,347) / 0.52 = 50,700 um2,
* at 5:1 the height is sqrt(50,700 / 5) = 100.7 um and the width 503 um.

We round to about 500 x 100 um. Every macro fits across the strip: the two
range-check macros take 2 x 20.3 um of the 100 um height and leave a 59 um
channel, and the L3 pair leaves 66 um.

The outline was fixed at RTL freeze by this rule on the synthesis of that
RTL (9,060 um2 of cells with scan flops counted, 236 um2 of taps): a core of
496.314 x 99.36 um, which is 9,191 sites by 368 rows, inside a 2.16 um margin.
The die is 500.634 x 103.68 um, 51,905.7 um2, and the specification holds it
to at most 51,906 um2. Later netlists keep this outline, and the floorplan
stage prints their starting utilization against the 52% of the freeze.

IR drop
~~~~~~~

The limit is 2% per rail, 12.6 mV on VDD and on VSS at 0.63 V, counted from the
block's M8 and M9 supply pins down. Each SRAM draws 3 mW when accessed every
cycle, 4.8 mA, or 62 mA for all 13. The lookup macros are read by every request,
so five of them run at full rate under a sustained workload. The logic's share
comes from the workload run's activity. The chip's own grid drop down to our
pins adds to ours, so the chip budgets it separately.

Doorbell credits
~~~~~~~~~~~~~~~~

The block holds 8 doorbell credits after a core reset and sends a flit only
while it holds one. The S10 decision takes a credit one edge before
``db_valid`` rises, and a returned credit passes the ``db_credit`` register and
the ``credit_ok`` register before the next decision can use it. Let V be the
first rising edge at which a flit's ``db_valid`` is high and C the edge at which
its credit is sampled high on ``db_credit``. One credit then goes round in
C - V + 4 cycles, so eight credits sustain one doorbell per cycle while C - V is
at most 4. A slower receiver lowers the rate, and doorbells then wait at S10.
For example, 200 doorbells take 200 cycles with C - V up to 4, and 237, 272 and
296 cycles with C - V of 5, 6 and 7.

Repair margins for B0
~~~~~~~~~~~~~~~~~~~~~

B0 is an ECO on A0's routed database that may change at most 4% of its
instances, about 3,000, and it holds every net to 75 ps and hold to 10 ps of
uncertainty at SS and FF. A trial of the B0 script on the clean build, whose
repair had aimed at the 100 ps limit, found about 1,240 signal nets over 75 ps
and 334 hold misses at FF, and its repairs came to 3,000 to 3,300 instances,
at the limit. So A0 repairs slew with a margin of 25% (to 75 ps) at every
stage that runs ``repair_design``, and hold with 5 ps over its own 5 ps
uncertainty. On the routed database the ECO stage holds the same 75 ps
without ``repair_design``, whose chains of wire buffers on long nets cost
setup there: it gives each slow net's driver the smallest stronger cell of
its kind that brings it under 75 ps, and otherwise one strong buffer (record
"Routed-database ECO with timing-driven routing"). Routing every net again
after that repair moves wires and takes back part of its setup gain, and it
made a few long nets far longer than their estimates, mostly on the lower
layers, so that they broke the 100 ps limit. A slew stage then gives the nets
over 90 ps at SS a small buffer tree from their places (clusters of 15 um,
repeaters at most 50 um apart) and routes only the changed nets again
(record "Slew stage after the ECO's route"). A last stage on the routed
database swaps LVT cells on the paths still short at SS
for their SLVT twins, which have the same abstract: no wire changes, the
ECO's extraction still holds, and a swap that takes a hold endpoint under its
limit is undone (record "Threshold swaps after the ECO's route"). A0 is still
signed off on its own figures. The slew margin costs
some buffers and upsizing, and the hold margin about 1.7% of cell area in hold
buffers on the designed clock tree (3,611 against 1,687 delay cells at the
clock tree stage of the build at commit ``8b558ce``, with and without it).
On the release run's A0 (record "Release 1.0 run"), B0's figures caught 199
nets between 75 and 100 ps at SS (6 at FF), none over 100 ps, and 113 hold
endpoints under 0 at FF (worst -4.2 ps, none at SS), and B0's stages
changed 1,761 of 90,989 instances (1.94%), about half of the 4%.

Risks
-----

These are checked first, at the first placement and global route:

1. Pin access and grid connection of the rotated macros.
2. Density where the tracker and wait-queue state meet the classifier, and at
   the east end with its seven macros. Each slice's density is read at the
   first placement.
3. The S10 one-cycle loop at SS.
4. Hold on macro inputs, and hold buffers under 8% of cell area with B0's
   10 ps hold uncertainty in view.
