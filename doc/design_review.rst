Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and the budgets. Rows 1 to 8
are the findings of that review. Rows A to F come from a second review of the
revised plan. Rows R1 to R3 were found later by reading the plan against the
interface specification, not by running anything. Rows P1 to P11 come from a
review of the parked-request plan, whose cases were then checked against the
RTL.

No run named in the last column exists yet. The testbench, the protocol models
and the first placement are being written now, so every row waits for its run,
and none is shown fixed by a result. Row C is fixed in the plan by parking held
requests in tracker entries. That change has not had its own review yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The ingress reserved an 8-entry hold queue and a tracker entry for every
       request in flight. A credit is out for about 12 cycles, so doorbells to
       different functions ran at 8 per 12 cycles, and every class stopped with
       about 85 of 96 tracker entries pending.
     - high
     - One 16-entry wait queue covers the round trip and is the only thing
       counted at the ingress. A trapped request that finds no free entry
       waits there.
     - bench run "workload" (1,000 headers per 1,000 cycles with outputs
       ready), and a bench run that fills the tracker
   * - 2
     - The tracker and hold queue (about 3,400 um2) did not fit the 2,100 um2
       beside the classifier, and the east end reached about 83% density while
       the range-check channel stayed nearly empty.
     - high
     - Only the S10 loop state sits beside the classifier. Completion fields,
       wait-queue payload and completion queue move to the range-check
       channel. The outline grows to about 500 x 100 um.
     - first placement, density and cell area per slice and the S10 loop's
       placed slack, in the runs table
   * - 3
     - The shadow banks have one port and no write mask. A 4-byte write to
       0x000 and then a read of 0x020 both need bank 0 at edge 12, and one of
       them was lost.
     - high
     - A one-entry write-back buffer per bank merges partial writes and
       forwards to reads. A request that finds its bank busy waits. Partial
       writes to one bank run at half rate, as the interface specification
       states.
     - bench run "shadow"
   * - 4
     - A reset of one domain alone broke the table-write handshake. A ring reset
       after an odd number of writes flipped a toggle and the core wrote a
       command nobody sent. A core reset replayed the last command. A ring
       reset under a slot in flight changed its data. The multicycle path
       crossed between asynchronous clocks.
     - high
     - Four-phase handshake, a command register without reset loaded only
       while idle, and a core copy taken as a qualified crossing. The
       multicycle path lies within ``core_clk``. A command repeated after a
       core reset writes the same entry again.
     - bench runs with each reset alone, in mid-traffic and mid-handshake,
       and an access in the first cycle after it ends, tables read back by
       lookups, and the sign-off crossing and exception checks
   * - 5
     - With ``cpl_ready`` and ``trap_ready`` registered, back-to-back records
       were sent twice, or the rate halved and shadow reads stopped the
       ingress.
     - medium
     - The ready input of an output interface drives its output register's
       load enable directly.
     - bench run with ``cpl_ready`` and ``trap_ready`` toggling every cycle
       under back-to-back traffic, and the sign-off port budgets
   * - 6
     - Firmware responses were matched by tracker entry alone. After a core
       reset, or with a repeated response, a read for G completed with F's
       data and a second completion followed.
     - medium
     - Each entry has a generation, carried in the descriptor and echoed in the
       response. A response for an entry that is not pending, or with another
       generation or kind, is dropped and counted. Row F widens it.
     - message model, bench run "responses"
   * - 7
     - The trap queue is written at edge 11 and read at edge 12 at the
       earliest, so ``trap_valid`` came at edge 13 and left one spare cycle
       of the 14.
     - medium
     - An empty trap queue is bypassed into the descriptor register (edge 12).
       At most one transport flop may be added ahead of S10.
     - bench run "workload", dispatch latency at most 14 for doorbells and
       traps
   * - 8
     - S1 held a 32-bit subtraction and 72 parallel 32-bit compares on one
       fanned-out page, about 970 ps at RVT SS by hand.
     - medium
     - The aperture is aligned to its size, so the page is a bit slice. S1
       compares the eight L0 keys and S2 the selected L1 node. The S10
       allocation no longer waits for the 96-way match.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       in the runs table
   * - A
     - A 4-byte shadow write leaves a merged word in the bank's write-back
       buffer. An 8-byte write to the same word follows as one macro access,
       and the buffer later writes the old value over it.
     - high
     - A full write to a buffered word, or to one whose merge is in progress,
       replaces the buffer's data or cancels its write-back.
     - bench run "shadow"
   * - B
     - An 8-byte shadow access at a 4-byte-aligned address covers two words in
       two banks. The plan's one-word access corrupted word 0 and missed
       word 1.
     - high
     - Both neighbouring banks are accessed in the same cycle, each half with
       its own byte enables. The access waits if either bank is busy, and both
       write-back buffers are checked.
     - bench run "shadow"
   * - C
     - One function's held requests stop every function while the tracker is
       nearly empty. A slow trapped write for F and then 16 doorbells for F
       fill the wait queue, ``req_ready`` falls, and a trapped write for G
       cannot enter with 95 of 96 entries free. With eight waiting, the rate
       falls to 8 per 12 cycles.
     - high
     - A request held by the ordering rule parks in a tracker entry of its
       own, with its fields in that entry's trap-queue word, and is released
       in order within its function once the writes ahead of it retire. The
       wait queue keeps only requests in flight, so ingress stops only for a
       blocked output or a full tracker (plan, sections Parked requests and
       Wait queue).
     - pipeline model (``make model``), and a bench run of this case, which
       is not written yet
   * - D
     - Dropped writes longer than two DWs (misses, double-bit errors, writes
       before ``ENABLE``) never released their payload handle, and after
       1,024 of them the controller had none left.
     - high
     - A handle release record (0xFF) on the completion port for every such
       write, with completion-queue space taken at S10.
     - bench run "unsupported"
   * - E
     - The slot entered S0 at the edge after the core copy loaded, so the L0
       keys captured one cycle after the copy changed, and the 2-cycle
       multicycle path accepted a 1.8 ns path.
     - medium
     - The slot enters S0 two cycles after the copy loads. An RTL assertion
       checks that the copy is stable from two cycles before the slot until
       the acknowledge.
     - the RTL assertion in every bench run that writes tables, and the
       sign-off exception check
   * - F
     - A late or repeated firmware response completed another function's
       request once a two-bit generation wrapped (entry used four times) or a
       core reset cleared the generations.
     - medium
     - 8-bit generations, entries reused longest-free first, a maximum response
       age of 255 further uses of the entry, and firmware discards held
       responses before it sets ``ENABLE`` after a core reset.
     - bench run "responses", message model
   * - R1
     - Shadow accesses of different functions can meet on one word, since
       each range has its own shadow base. F's 4-byte write to word 0 finds
       bank 0's write-back buffer still holding word 4 and waits. One cycle
       later G's read of word 0 needs only the bank's port, goes first and
       returns the old value. The
       same happens when F's write is held behind F's trapped write, and when
       a ring write's slot to that word passes the held write. The interface
       specification promises program order on one word in both cases.
     - medium
     - The interface specification now states program order on one word
       within a function only, and makes the other cases safe by a
       configuration rule: ranges of different functions share no shadow word,
       and firmware writes a shadow word through the ring only while its
       function is quiet.
     - bench run "shadow", with two ranges of one function on the same words
   * - R2
     - A reset pin falls between edges while ``req_ready`` is high. The flop
       and the synchronous reset act only at the next edge, so the controller
       sees a transfer there while the ingress is being cleared. A read taken
       this way is never completed.
     - medium
     - Every ready and valid output, and ``ring_out``, is ANDed with the
       inverse of its domain's reset synchronizer output, which asserts
       asynchronously. In the RTL at the top level.
     - bench runs with each reset alone in mid-traffic
   * - R3
     - A ring reset lowers the request while the core's slot for command X is
       in flight. The ring node leaves reset with its acknowledge synchronizer
       cleared, takes command Y and raises the request. The core's
       acknowledge for X then rises, and the ring node reads it as Y's. Y is
       answered with X's result and may never be done. Whether the ring node
       catches the acknowledge depends on the phase of the two clocks.
     - medium
     - The core raises the acknowledge only if its synchronized request has
       stayed high since the copy. A withdrawn command is still done from the
       copy, without acknowledge, and the ring master repeats it. In the RTL
       of the table port.
     - bench run with a ring reset during a slot and a ring command right
       after it ends
   * - P1
     - After its trapped write retires, a function that keeps sending
       doorbells at one per cycle parks each new one behind a chain that was
       released at one per five cycles, with one access in the release path
       for all functions. The chain grows until the tracker fills, and then
       ingress runs at the release rate for every function. In the RTL, 400
       doorbells of F offered from 30 cycles before the retirement were taken
       302 in 1,227 cycles.
     - high
     - Four release slots that leave at S10 in read order. A parked access
       whose ``pred`` is an access already in the release path is read
       behind it, so a chain of accesses leaves at one per cycle. After an
       access leaves, a waiting parked trap gets the next release edge, and
       the descriptor read-ahead gets the read port in the cycle after a
       parked read (plan, sections Parked requests and Trap queue).
     - bench run "held": 400 doorbells of F offered from 60 cycles before the
       retirement are taken in 400 cycles, each flit within the interface
       specification's 7 + k cycles of the response (fails on a scratch
       mutant that drops the read behind a released access: 400 in 1,647)
   * - P2
     - A request of F enters the wait queue in the cycle in which an older
       waiting request of F leaves to park. If it took F's registered
       youngest parked entry as ``pred``, the two would follow one entry and
       could leave in either order.
     - high
     - No fault in the RTL, where the entering request takes the new entry
       as ``pred``, as the entries already waiting do. The plan now says so
       (section Wait queue). RTL assertions check that every parked entry of
       a function but one has a ``pred`` and that no two follow one entry.
     - the two assertions, seen to fail on scratch mutants of the tail
       select, and bench run "held", which sweeps another function's
       retirement over 20 cycles around B and fails on a scratch mutant that
       drops the hand-over
   * - P3
     - A retirement that clears ``blocked`` and a release that sets it meet
       at one edge. If the clear won, a doorbell behind a write released at
       that edge would leave while the write is pending. If the set won, a
       follower of a released read would stay blocked for ever.
     - high
     - No fault in the RTL, where the follower is blocked exactly when the
       released entry is a trapped write or stays blocked after the clear.
       The plan now states that rule (section Parked requests). An RTL
       assertion checks that no parked access leaves while a trapped write
       of its function is pending.
     - the assertion, seen to fail on a scratch mutant that ignores
       ``blocked``, and bench run "held", which sweeps Wa's retirement over
       28 cycles around Wb's release (both cases fail on scratch mutants in
       which the clear or the set wins)
   * - P4
     - A function whose trapped write stays pending parks 67 requests and
       fills the tracker with one entry pending, so another function's
       trapped write waits although the requirements let trapped traffic
       stall only when all entries are pending.
     - high
     - A parked request is a pending request that holds an entry, so the
       requirement is met: ingress stops only when no entry is free. The plan
       states this reading and that a function can hold every entry the
       others leave free (section Wait queue).
     - none needed beyond bench run "held"
   * - P5
     - The plan's bypass rule (a descriptor written with no read issued)
       passes an unread descriptor, and sends a parked trap's descriptor to
       firmware before its release.
     - high
     - No fault in the RTL, where only a trap whose index is appended at S11
       with no unread index in the FIFO takes the bypass. The plan now says
       so (sections Lookup pipeline and Trap queue).
     - bench runs "held" and "workload"
   * - P6
     - The wait-queue margin was counted as 12 entries in the round trip
       with four to spare, but 13 requests are not yet accounted for.
     - medium
     - The plan gives 13, three to spare and two with a transport flop. The
       ingress counts every request in flight, the skid register included,
       so the RTL was right.
     - bench run "workload" (1,000 headers per 1,000 cycles)
   * - P7
     - A released doorbell that waits for credits in the single release
       register holds a shadow release of another function.
     - medium
     - An access is read out only while its output could take it (a free
       credit, or completion room for a shadow read). Doorbells read before
       the credits ran out still hold the slots behind them until the
       receiver returns credits, which is left open.
     - bench runs "held" and "ordering". "held" measures G's delay while F's
       released doorbells wait for credits (10 to 21 cycles with credits
       returned at once, up to 310 with none returned for 300 cycles). The
       interface specification states no bound for it, so the run checks
       data and completion only
   * - P8
     - The plan's output-stage rule put a new arrival into the descriptor
       register ahead of the descriptor in the spare.
     - low
     - No fault in the RTL, where the descriptor register loads the spare
       first. The plan now says so (section Trap queue).
     - bench run "backpressure"
   * - P9
     - The plan did not tie the free of a released access to its release
       event, so a new request could take a freed entry's index as ``pred``.
     - low
     - No fault in the RTL, where both happen at one edge. The plan now says
       so (section Parked requests).
     - bench run "held"
   * - P10
     - Whether an unsupported read waits behind a held request of its
       function seemed to depend on whether that request parked or waited.
     - low
     - No fault. Unsupported requests take no part in the order in either
       case (interface specification, section Ordering), and the plan now
       says so.
     - bench run "unsupported"
   * - P11
     - The S10 loop's comparator count and the tracker's flop figures were
       out of date.
     - low
     - Figures for 68 entries with parking, and the depth rule stated as
       applied once at the first synthesis (plan, sections Timing budget and
       Tracker depth). The cell count itself waits for the next synthesis.
     - next synthesis
