Pilotfish-BDEC design plan
==========================

Pilotfish-BDEC is the host BAR decoder and register-window dispatcher on the
DPU's emulated-device path. It sits between the PCIe Gen5 x16 controller to the
south and the emulation cluster to the north. The controller hands over one
memory request per cycle. We find the BAR range that the address falls in among
2,048 programmable ranges, check it against the range's limit, class the offset
by the range's window profile, and then send the request on as a doorbell on a
credit link, as an access to an 8 KB register shadow pool, or as a trap to
firmware. Shadow reads, trapped reads and unsupported reads complete back to the
controller.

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
the table-write handshake and the command and result buses it guards (see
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
the reset are lost. If the ring side still presents a command when the core
leaves reset, the core does it again, which writes the same contents.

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
earliest, which would put ``trap_valid`` at edge 13. When the queue is empty the
descriptor register loads straight from the S11 flops instead, at edge 12. The
spare cycles allow exactly one extra transport flop ahead of S10, added only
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
S7 corrects a single-bit error and counts it. A double-bit error is counted and
makes the request a miss. While ``RAW_CHECK`` is set, firmware writes the check
bits itself, so the testbench can plant errors through the ring. The code is
given bit by bit in the interface specification, section Range check.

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

Every trapped request takes a tracker entry holding valid, write, function, an
8-bit generation and the completion fields a read needs. The descriptor carries
the entry and its generation, and the firmware response echoes both. A write's
entry stays pending until firmware retires it, and a read's until its data is
queued as a completion. A response whose entry is not pending, or whose
generation or kind does not match, is dropped and counted.

Free entries are reused longest-free first, and the generation counts up at
each use. A late response can therefore only hit a reused entry if the entry
has been used 256 times since, which is why firmware must deliver a response
within 255 further uses of its entry. After a core reset every generation is 0
again, so firmware discards every response it still holds before it sets
``ENABLE``.

S10 decision
~~~~~~~~~~~~

At S10 a request for function F goes to the wait queue instead of its output
when any of these holds:

* it is a doorbell or shadow access and a trapped write for F is pending,
* an earlier request for F is already waiting,
* it is trapped and no tracker entry is free,
* its output cannot take it now (no doorbell credit, completion queue full, or,
  for a partial shadow write, its shadow bank busy).

The trap queue (128 entries) is as deep as the largest tracker, so it never
holds a request back on its own.

The check compares the S9 function with every tracker entry and every waiting
entry, and reads the tracker as registered at the previous edge. An allocation
or retirement therefore takes effect one cycle later, and no bypass is needed
because the next request's check uses the registered state. The trapped-write
allocation depends only on the wait-queue match and a registered tracker-full
flag, which keeps the 96-way function match off the allocation path. This loop
is the critical path of the block (see `Timing budget`_).

Wait queue
~~~~~~~~~~

The wait queue has 16 entries in arrival order. Within a function, waiting
requests leave in order. Across functions, the oldest one that is free leaves
first. A waiting request is dispatched in an S10 cycle with no new request for
the same output, and when none comes the wait queue asks the ingress for an
empty cycle. While F has a waiting request no later request for F can allocate
a trapped write, so a request that has become free stays free.

Back-pressure works at the ingress, not through a stall wire. Any request in
flight may end up waiting, so ``req_ready`` is a flop that is set only while the
wait queue has a free entry for every request already taken. The tracker is not
counted there, so trapped traffic stalls only when all tracker entries are
pending.

This has one known weakness, which is open. A wait queue filled by one function
stops every function. For example, a slow trapped write for F followed by 16
doorbells for F fills the queue, ``req_ready`` falls, and a trapped write for G
cannot enter although 95 of 96 tracker entries are free. With eight requests
waiting, the rate also falls to 8 headers per 12 cycles. The interface
specification, section Ordering, states this behaviour as it stands.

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
registered tracker-full flag is loaded from the tracker's next state, at most
one waiting request leaves per cycle, and the request in S10 blocks its output
for the wait queue even when it goes to the wait queue itself.

Unsupported requests
~~~~~~~~~~~~~~~~~~~~

A non-posted unsupported request gets an unsupported-request completion, and a
posted one is dropped and counted. A dropped write longer than two DWs left its
payload in the controller, so we send a handle release record (0xFF) for it on
the completion port. Without it the controller would run out of its 1,024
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
interval. The read result crosses back the same way, loaded before the
acknowledge rises and held while it is high.

Two cycles after the copy loads, the core asks for a slot. The slot enters S0 in
place of a request and writes each table as it passes that table's stage, so
lookups ahead of it see the old contents and those behind it the new. The
acknowledge rises once the slot has left S11 and falls after the request falls.
A ring reset during a slot can leave an acknowledge that the ring node, once
out of reset, takes for its next command. This is open (design review, row R3).

The core copy does not change from two cycles before the slot enters S0 until
the acknowledge rises, so its paths to the table write ports are a multicycle
path of 2 within ``core_clk`` (setup 2, hold 1). The two-cycle gap is what makes
this safe. If the slot entered S0 at the edge after the copy loaded, the L0 keys
would capture one cycle after the copy changed, and the exception would hide a
real 1.8 ns path. An RTL assertion checks that the copy is stable from two
cycles before the slot until the acknowledge, and that assertion is the proof
of the exception. The exception never crosses between the two clocks.

Clock gating and scan
---------------------

Every register bank wider than eight bits with a load enable is clocked through
``bdec_clock_gate``, a wrapper around ICGx1 whose test enable is ``scan_en``.
In shift mode every gate is therefore open. Macros, clock gates and
synchronizers sit behind wrappers, so the flow finds them by module.

All flops except those of the synchronizers are scanned. Synthesis maps to a
flop that has a scan twin, and our own odb script swaps the scan flops in after
placement and stitches the chains by location. There are 15 chains on
``core_clk`` and one on ``ring_clk`` (chain 15), from ``scan_in`` on the west
edge to ``scan_out`` on the east edge, so each chain runs along the strip.
Clock domains never share a chain. With about 18,000 flops a core chain holds
about 1,200 flops, which shifts in 12 us at 100 MHz. Timing is judged with the
scan flops from the first placement on.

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
height is at most 60 um. The registers of each gate, and the ungated registers
of each clock, are split by place: the set is halved across its longer side
until every part fits. A scan flop's clock pin is 0.45 fF. Clock wire is
0.17 fF/um, and global routing gives a leaf net about three times its
cluster's half perimeter, since every pin climbs to M4. A full cluster of 24
pins over 60 um therefore comes to about 41 fF. Each cluster gets the smallest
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
   * - over 16, at most 41
     - BUFx12
     - 51 and 51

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

* the S10 loop (function fan-out to 112 comparators, a wide OR and the hold
  decision), about 890 ps in RVT by hand, so it is built from LVT cells, the
  working flavour, with SLVT for repair within the 28% limit,
* the S2 node select ahead of eight compares and the L2 address, which also
  meets the macro's 50 ps input setup,
* the S7 correction after a macro read.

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
``req_ready`` flop (edge 12), so an entry reserved at the ingress is out for
about 12 cycles. To sustain one header per cycle with every output ready, 12
entries must be free at all times. Sixteen entries cover that with four to
spare, and still cover 13 cycles if a transport flop is added. With k requests
waiting the ingress takes 16 - k requests per round trip, so the rate stays at
one per cycle up to four waiting requests.

Tracker depth
~~~~~~~~~~~~~

The requirements accept 64 to 128 tracker entries, with 96 planned. We expect
about 18,000 flops (pipeline 2,800, keys 2,300, tracker 6,000, wait queue 3,400,
completion queue and skids 1,500, ring node and crossing 700, the rest control)
and 25,000 to 30,000 logic cells, roughly 45,000 to 50,000 cells after
synthesis. One tracker entry is about 60 flops and, with its function compare,
roughly 100 cells, so a step of 32 entries moves the total by about 3,000
cells. ``TRACKER_DEPTH`` is set within 64 to 128 to bring the first synthesis's
cell count nearest 50,000. That count is recorded in the runs table.

Trap queue
~~~~~~~~~~

Three 128x64 two-port macros side by side give 128 descriptors of 192 bits.
Every descriptor in the queue has a pending tracker entry, and the tracker has
at most 128, so the queue cannot fill first.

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
channel, and the L3 pair leaves 66 um. The first synthesis gives the real cell
area, and the outline is recomputed from it by the same rule.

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
while it holds one. Eight credits sustain one doorbell per cycle as long as the
receiver returns each credit within 8 cycles of its flit, counted at our
boundary registers. A slower receiver lowers the doorbell rate to 8 per credit
loop, and doorbells then wait at S10.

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
