Pilotfish-BDEC interface
========================

Pilotfish-BDEC takes memory requests from the PCIe controller, looks each one up
in a table of 2,048 BAR ranges and sends it on as a doorbell, a shadow-register
access or a firmware trap. This document gives what is seen at the ports and in
the tables, fully enough to build a testbench from. The pipeline, floorplan and
clocking are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed on it
   * - ``core_clk``
     - 1.0 ns
     - ``req_*``, ``cpl_*``, ``db_*``, ``trap_*``, ``fwr_*``
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - ``ring_in``, ``ring_out``

In shift mode (``scan_en`` = 1) both clocks run at 10 ns.

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released two edges of its own clock after the pin rises.
``core_rst_n`` must stay low for at least three ``ring_clk`` periods.
From the moment the pin falls until the release, the domain's ports take no
transfer:

* core reset: ``req_ready``, ``fwr_ready``, ``db_valid``, ``trap_valid`` and
  ``cpl_valid`` are low, and ``db_credit`` pulses are ignored;
* ring reset: ``ring_out`` is idle (all zeros) and ``ring_in`` is ignored.

A reset of one domain alone is described under `Resets`_.

Ports
-----

Every port is registered inside the block. All buses are little-endian
(bit 0 is the least significant).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``req_valid``
     - in
     - 1
     - core
     - request header, data and handle are valid
   * - ``req_ready``
     - out
     - 1
     - core
     - the block takes the request at this edge if ``req_valid`` is high
   * - ``req_hdr``
     - in
     - 128
     - core
     - TLP header, see `Request header`_
   * - ``req_data``
     - in
     - 64
     - core
     - first two payload DWs of a write; the DW at the request address is in
       bits 31:0
   * - ``req_handle``
     - in
     - 10
     - core
     - controller's handle of a payload longer than two DWs
   * - ``cpl_valid``
     - out
     - 1
     - core
     - completion record valid
   * - ``cpl_ready``
     - in
     - 1
     - core
     - the controller takes the record at this edge if ``cpl_valid`` is high
   * - ``cpl_hdr``
     - out
     - 96
     - core
     - completion header or handle release, see `Completion port`_
   * - ``cpl_data``
     - out
     - 64
     - core
     - read data, the DW at the request address in bits 31:0
   * - ``db_valid``
     - out
     - 1
     - core
     - one doorbell flit on the credit link
   * - ``db_data``
     - out
     - 64
     - core
     - doorbell flit, see `Doorbells`_
   * - ``db_credit``
     - in
     - 1
     - core
     - one credit returned per cycle in which it is high
   * - ``trap_valid``
     - out
     - 1
     - core
     - trap descriptor valid
   * - ``trap_ready``
     - in
     - 1
     - core
     - firmware takes the descriptor at this edge if ``trap_valid`` is high
   * - ``trap_desc``
     - out
     - 192
     - core
     - trap descriptor, see `Traps`_
   * - ``fwr_valid``
     - in
     - 1
     - core
     - firmware response valid
   * - ``fwr_ready``
     - out
     - 1
     - core
     - the block takes the response at this edge if ``fwr_valid`` is high
   * - ``fwr_data``
     - in
     - 96
     - core
     - firmware response, see `Firmware responses`_
   * - ``ring_in``
     - in
     - 34
     - ring
     - register-ring flit from the west neighbour
   * - ``ring_out``
     - out
     - 34
     - ring
     - register-ring flit to the east neighbour
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - resets, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs (15 core chains and chain 15 on the ring clock)
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; held low in the RTL and driven once the chains are
       stitched

A valid/ready transfer happens at a rising edge where both are high. A valid
output stays high with its payload unchanged until it is taken.

Request header
--------------

``req_hdr`` is the header as the controller presents it. A 32-bit address is
zero-extended by the controller, so the address is always in bits 63:2.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 127:125
     - fmt
     - bit 126 set means the request carries data
   * - 124:120
     - type
     - 0 for a memory request; any other value is unsupported
   * - 119
     - reserved
     - ignored
   * - 118:116
     - traffic class
     - returned in the completion
   * - 115
     - reserved
     - ignored
   * - 114
     - attribute bit 2
     - returned in the completion
   * - 113:110
     - LN, TH, TD, EP
     - ignored
   * - 109:108
     - attribute bits 1:0
     - returned in the completion
   * - 107:106
     - address type
     - ignored
   * - 105:96
     - length
     - payload length in DWs, 0 meaning 1024
   * - 95:80
     - requester ID
     - returned in the completion
   * - 79:72
     - tag
     - returned in the completion
   * - 71:68
     - last DW byte enables
     - must be 0 when the length is 1
   * - 67:64
     - first DW byte enables
     -
   * - 63:2
     - address
     - DW address
   * - 1:0
     - reserved
     - ignored

A request is *inline* when its length is 1 or 2. Its payload is then entirely in
``req_data``. A longer write leaves its payload in the controller, and
``req_handle`` names it.

The access covers the bytes that its byte enables select. For length 1 these are
the enabled bytes of the DW at the address. For length 2 they are the first DW's
enabled bytes and then the last DW's enabled bytes in the DW above it. An inline
access at an address with bit 2 set and length 2 straddles two 8-byte words.

Lookup
------

Aperture and page
~~~~~~~~~~~~~~~~~

The device aperture is given by the ``APERTURE_BASE`` and ``APERTURE_MASK``
registers, each holding address bits 63:12. The mask has ones in every bit above
the aperture size and zeros below it, and the aperture is at most 2^44 bytes, so
mask bits 63:44 are always one. A request is in the aperture when
``(address[63:12] ^ BASE) & MASK`` is zero. Its page is
``address[43:12] & ~MASK[43:12]``, a 32-bit number.

Range tree
~~~~~~~~~~

The 2,048 ranges are numbered 0 to 2047 in ascending order of their 32-bit base
page ``B[r]``. Unused ranges come last, with base 0xFFFFFFFF and the valid bit
clear. The tree holds copies of the bases:

.. list-table::
   :header-rows: 1

   * - level
     - storage
     - entry
     - key
   * - L0
     - 8 keys in flops
     - key i (table index i)
     - ``B[256*i]``
   * - L1
     - 8 nodes of 8 keys in flops
     - node p, key i (table index 8p + i)
     - ``B[256*p + 32*i]``
   * - L2
     - 64 words of 8 keys (``fakeram7_64x256``)
     - word m, key i in bits 32i+31:32i
     - ``B[32*m + 4*i]``
   * - L3
     - 512 nodes of 4 keys, two banks of 256 words (``fakeram_256x128``)
     - node n, key j in bits 32j+31:32j; bank ``n[0]``, word ``n[8:1]``
     - ``B[4*n + j]``

At each level the search takes the highest key index whose key is not greater
than the page. At L0 no such key means a miss. At L1, L2 and L3 it picks index
0, which in a consistent tree cannot happen. The four indices give the range
``r = {i0, i1, i2, i3}`` (3, 3, 3 and 2 bits). The L1 node is ``i0``, the L2 word
``{i0, i1}`` and the L3 node ``{i0, i1, i2}``.

Range check
~~~~~~~~~~~

Two tables of 2,048 words, each a 32-bit field with seven SEC-DED check bits
(``fakeram7_2048x39``), are read at the range index.

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - field
   * - limit
     - 31:0
     - last page of the range, inclusive
   * - attributes
     - 11:0
     - function (0 to 4095)
   * -
     - 14:12
     - BAR (0 to 5 are valid)
   * -
     - 20:15
     - window profile
   * -
     - 30:21
     - shadow base, in 8-byte words
   * -
     - 31
     - valid

The check code is an extended Hamming code. Number the codeword positions 1 to
38. Positions 1, 2, 4, 8, 16 and 32 hold check bits p0 to p5, and data bits 0 to
31 fill the other positions in ascending order (data bit 0 at position 3, bit 1 at
5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on up to bit 31 at position 38). Check
bit pk is the XOR of the data bits whose position has bit k set. Bit 38 of the
stored word is the XOR of all 38 other bits. Stored bits 31:0 are the data, 37:32
are p0 to p5 and 38 is the overall parity.

On a read the syndrome is the XOR of each recomputed check bit with the stored
one, and the parity error is the XOR of all 39 stored bits.

* Syndrome 0 and no parity error: no error.
* A parity error and syndrome 0 to 38: a single error, at that position (0
  meaning the overall bit). It is corrected and counted.
* Syndrome not 0 and no parity error, or a parity error with syndrome above 38:
  a double error. It is counted and the request is a miss.

``CORRECTED`` and ``UNCORRECTABLE`` count every request inside the aperture
whose L0 search finds a key, whatever its ``ENABLE``, type and length, and each
of the two words counts on its own.

A request hits range r when the L0 search found a key, both words have no double
error, the attributes' valid bit is set, the BAR is 0 to 5 and the page is not
above the limit.

Window classifier
~~~~~~~~~~~~~~~~~

The request's offset in its range is
``((page - B[r]) << 12 | address[11:0])``, taken to its low 30 bits. The
profile table (``fakeram7_64x256``) holds 64 profiles of eight sub-windows. Word
``p``, bits 32i+31:32i describe sub-window i:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 29:0
     - end offset, exclusive
   * - 31:30
     - class: 0 hole, 1 doorbell, 2 shadow, 3 trap

The request takes the class of the lowest-numbered sub-window whose end is above
its offset, or hole if there is none.

Outcome of a request
--------------------

Each request that the block takes has exactly one outcome, decided in this order:

1. *Unsupported*, when ``ENABLE`` is clear, the type is not 0, the request
   misses, its class is hole, or it is a read longer than two DWs.
2. *Trap*, when the class is trap, or the request is not inline, or the class is
   doorbell and the request is not a one-DW write with all four byte enables set.
3. *Doorbell* or *shadow*, as classed.

Memory writes (type 0 with data) and messages (type 0x10 to 0x17, with or
without data) are posted. Every other request is non-posted and needs a
completion. An unsupported non-posted request is answered with an
unsupported-request completion. An unsupported posted request is dropped and
counted in ``DROPPED``. When an unsupported request carried a handle (data and
a length above 2), a handle release is sent on the completion port so that the
controller can free the payload. For a non-posted request the release comes
first and its completion right after it. ``UNSUPPORTED`` counts the block's
own unsupported outcomes, and not a trapped read that firmware answers as
unsupported.

Doorbells
~~~~~~~~~

A doorbell is sent as one flit with ``db_valid`` high for one cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:52
     - function
   * - 51:32
     - DW offset in the range (offset bits 21:2)
   * - 31:0
     - written DW

The block sends a flit only while it holds a credit. It holds 8 credits after a
core reset, and ``db_credit`` returns one per cycle in which it is high. The
receiver must be reset with the core.

Shadow accesses
~~~~~~~~~~~~~~~

The shadow pool is 1,024 words of 8 bytes. The request's word is
``(shadow base + offset[12:3]) mod 1024``. An access that straddles two words
uses word w for its lower half and word w + 1 (mod 1024) for its upper half. A
write changes only its enabled bytes. A read returns the addressed bytes in
``cpl_data`` with the DW at the request address in bits 31:0, the second DW (for
length 2) in bits 63:32, and disabled bytes as 0. Bits 63:32 of a one-DW read
are 0. A shadow read is answered with a successful completion with data. A
shadow write has no response.

Traps
~~~~~

A trapped request takes a tracker entry and sends this descriptor to firmware:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 191:128
     - ``req_data``
   * - 127:118
     - payload handle (``req_handle``)
   * - 117:106
     - function
   * - 105:103
     - BAR
   * - 102:73
     - offset in the range
   * - 72:63
     - length
   * - 62:55
     - last and first DW byte enables
   * - 54:39
     - requester ID
   * - 38:31
     - tag
   * - 30
     - 1 for a write, 0 for a read
   * - 29:23
     - tracker entry
   * - 22:15
     - generation of the entry
   * - 14:0
     - 0

Descriptors of one function leave in the order in which their requests were
taken. A trap for another function may pass a trap that waits behind an earlier
request of its own function.

Firmware responses
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:32
     - read data, carried unchanged in ``cpl_data`` (the DW at the request
       address in bits 31:0)
   * - 31
     - 1 retires a write, 0 completes a read
   * - 30
     - for a read: 1 answers it with an unsupported-request completion
   * - 29:23
     - tracker entry
   * - 22:15
     - generation
   * - 14:0
     - ignored

A response is accepted when its entry is below ``TRACKER_DEPTH``, the entry is
pending, firmware has taken the entry's descriptor at least one cycle before,
and the generation and the kind match the entry's. A write's entry is
then freed. A read's entry is freed when its completion is queued. Any other
response is dropped and counted in ``BAD_RESPONSE``. ``fwr_ready`` is low while
two responses wait in the block or the completion queue is full.

Tracker entries are reused longest-free first, and after a core reset they are
used in order 0, 1, 2 and so on. Parked doorbells and shadow accesses take
entries too (see `Ordering`_), and firmware never sees those uses, so the
entries in its descriptors can skip ahead of the longest-free one it knows of.
An entry's 8-bit generation counts up at each trapped use, a parked trap's
included, and stays as it is over a parked doorbell or shadow access. A
response must therefore reach the block before its entry has been used 255 more
times. After a core reset every generation is 0 again, so the first trapped use
of an entry carries generation 1, and firmware discards every response it still
holds before it sets ``ENABLE``.

Completion port
~~~~~~~~~~~~~~~

Shadow reads, trapped reads, unsupported non-posted requests and handle
releases share the completion port.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:88
     - 0x4A: completion with data; 0x0A: completion without data; 0xFF:
       handle release
   * - 87
     - 0
   * - 86:84
     - traffic class of the request
   * - 83
     - 0
   * - 82
     - attribute bit 2 of the request
   * - 81:78
     - 0
   * - 77:76
     - attribute bits 1:0 of the request
   * - 75:74
     - 0
   * - 73:64
     - length in DWs (1 or 2; 0 without data)
   * - 63:48
     - completer ID: function in bits 59:48; 0 for a miss, and for a request
       that is unsupported for its type, its length or a clear ``ENABLE``
   * - 47:45
     - status: 0 successful, 1 unsupported request
   * - 44
     - 0
   * - 43:32
     - byte count, see below
   * - 31:16
     - requester ID
   * - 15:8
     - tag
   * - 7
     - 0
   * - 6:0
     - lower address: for a memory read, address bits 6:0 of the request with
       bits 1:0 from the first byte enables; 0 for every other request
   * - 9:0 (release)
     - for 0xFF only: the released handle; every other bit is 0

The byte count depends on the request's type. For a memory read (types 0 and 1
without data) it is the remaining byte count of the request, from its length
and byte enables as PCI Express gives it for read completions. For a length of
1 it counts the bytes from the first to the last enabled byte, and it is 1 when
no byte is enabled. For a longer request it is 4 times the length less the
disabled bytes below the first enabled byte of the first DW and above the last
enabled byte of the last DW, taken to 12 bits, so a 1,024-DW request with every
byte enabled gives 0. For example, a 2-DW read with first byte enables 0xC and
last 0xF gives 6, and a 1-DW read with first byte enables 0x1 or 0x9 gives 1
or 4. For an AtomicOp (types 0x0C to 0x0E with data) it is the operand size:
the payload for FetchAdd and Swap (4 times the length) and half of it for CAS
(2 times the length), so a CAS of 4 DWs gives 8. An AtomicOp of length 0
gives 0. For every other request it is 4. The lower address is 0 except for a
memory read.

Ordering
--------

The block keeps every request's effects in the order in which they were taken,
within one function. Between functions the order is free.

* A doorbell or a shadow access for function F is held while a trapped write
  for F is pending, that is, taken but not yet retired by firmware. For a
  request taken at edge t, a write whose retiring response is taken at edge
  t + 8 or earlier is no longer pending.
* A request for F is also held while an earlier request for F is held, so
  requests of one function take effect in order. For a trapped request the
  effect is its descriptor, so a trap for F never passes a held doorbell or
  shadow access of F.
* A request is held while its output cannot take it: no doorbell credit, the
  completion queue full, or, for a partial shadow write, its shadow bank busy
  (the bank's write-back buffer holds another word).

A request held by the first two rules takes a tracker entry of its own and is
said to be parked. A trapped request takes an entry in any case. An entry is in
use from allocation until its request is done: retired by firmware, completed,
or, for a parked doorbell or shadow access, sent to its output. Trapped
requests and held requests of every function stall only when all
``TRACKER_DEPTH`` entries are in use. A function whose trapped write is slow
therefore delays only its own later requests, until those have used up the
tracker.

Unsupported outcomes take no part in this order. A dropped write, its handle
release and an unsupported-request completion may leave ahead of earlier
requests of the same function, because they change no state that a later
request can observe.

A request that cannot take its output, or needs a tracker entry while none is
free, waits in a 16-entry wait queue, and so do the later requests of its
function. Ingress stops (``req_ready`` low) while the wait queue could not hold
every request already in flight. An output that stays blocked, or a full
tracker, therefore stops ingress for every function once 16 requests wait.
``req_ready`` can also fall for one cycle when the ingress leaves a cycle empty
for a parked or waiting request (see below).

Parked requests of one function leave in the order taken, at most one parked
request per cycle over all functions. A parked trap's descriptor joins the
firmware order when every earlier parked request of its function has left. A
parked doorbell or shadow access leaves when every earlier request of its
function has taken effect and no trapped write of its function taken before it
is pending. It then needs its output like any other request, and it yields the
output to a new request and to a waiting one. A parked or waiting request that
loses its output to a new request asks the ingress for an empty cycle, which
the ingress gives at most once in 16 cycles. The empty cycle bounds how long a
stream of another function's requests can hold it back. For example, 120
requests of G for the output that F's departing doorbells use take 126 cycles.
With its output ready and no other traffic, ``db_valid`` of a parked doorbell
rises 7 cycles after the edge at which the response that retires its trapped
write is taken, and that of each further parked doorbell of the function one
cycle after the one before. Other traffic for the same output can only make
this later.

Outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two shadow accesses of one function to one word (any sizes,
       straddling too)
     - in order: a read sees every earlier write and no later one
   * - shadow accesses of different functions to one word
     - order free; ranges of different functions must not share shadow words
   * - shadow write after a trapped write of the same function
     - held (parked) until firmware retires the trapped write
   * - doorbells of F behind a pending trapped write of F, and requests of G
     - F's doorbells park and leave in order after the write is retired. G's
       requests go on at one per cycle, but those for the same output lose at
       most one cycle in 16 while F's parked requests leave.
   * - trapped request of F after a parked doorbell of F
     - parked too; its descriptor follows the doorbell's flit
   * - shadow or doorbell after a trapped read of the same function
     - not held: reads do not block later requests
   * - trapped requests of one function
     - descriptors in order, responses in any order
   * - doorbells of one function
     - flits in order
   * - requests of different functions
     - order free
   * - two responses for one tracker entry
     - the first that matches is taken, the second is dropped and counted
   * - table write and lookup of the same entry
     - lookups taken before the write see the old contents, later ones the new
   * - shadow table write (ring) and host access to the same word
     - in the order in which the ring write's slot and the request entered the
       pipeline, unless the host access has to wait; firmware writes a shadow
       word through the ring only while its function sends no request to it

A run of partial writes to one shadow bank runs at half rate, because each one
reads its word and writes it back.

Latency and rate
----------------

Latency counts from the rising edge at which a request is taken to the rising
edge that loads its output register, after which the output's valid is high,
with no request waiting and every output ready.

.. list-table::
   :header-rows: 1

   * - output
     - latency (cycles)
     - bound
   * - doorbell flit
     - 11
     - 14
   * - trap descriptor (empty trap queue)
     - 12
     - 14
   * - shadow read completion
     - 13
     - 16

With every output ready, no waiting request, no parked request leaving and no
table write, the block takes one request per cycle.

Register ring
-------------

Flits
~~~~~

.. list-table::
   :header-rows: 1

   * - ``[33:32]``
     - flit
     - ``[31:0]``
   * - 0
     - idle
     - 0
   * - 1
     - head
     - node in 31:24, op in 23:20 (1 write, 2 read), table in 19:16, index in
       15:0
   * - 2
     - body
     - 32 bits of data, lowest word first
   * - 3
     - response
     - write: 0 in 31:24 and the head's bits 23:0; read: the value

A packet is one head and the body flits that follow it with no idle between.
The node (node number 1) takes packets with its number and passes every other
flit on with one ``ring_clk`` of delay. It answers each command it takes with one
response flit, which it sends in the first cycle whose incoming flit is idle.
The ring master sends one command at a time and waits for its response. A
command that arrives while another is in progress is dropped. Every packet for
node 1 is taken off the ring, and the slots of its flits leave as idle. A head
for node 1 with an op other than 1 or 2 is dropped without a response.

The response leaves the node at most 14 ``ring_clk`` cycles after the node takes
the command's last flit, or in the first later cycle whose incoming flit is
idle. The master's time-out must be longer than that, plus the ring's own delay
from the master to node 1 and back. A write is the slowest command. Counting
``ring_clk`` edges from the one at which the node takes its last flit:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - The node sees the end of the packet and raises its request.
   * - 7
     - The core has raised its acknowledge at most 19 ``core_clk`` cycles after
       the request (3 to synchronize the request, 1 to copy the command, 2 to
       settle, 1 for the slot and 12 until the slot has left S11), and the
       acknowledge has reached the node within 4 ns.
   * - 9
     - The acknowledge has passed the node's two-flop synchronizer. The node
       takes the read value and drops its request.
   * - 12
     - The core has dropped its acknowledge at most 4 ``core_clk`` cycles after
       the request fell, and this has reached the node within 4 ns.
   * - 14
     - The node's synchronizer shows the acknowledge low, and the response
       leaves if the incoming flit is idle.

The node takes no command while the core is in reset. It sees the core reset
through a synchronizer, from at most three ``ring_clk`` cycles after
``core_rst_n`` falls until at most three cycles after the core leaves reset. A
head for node 1 in that time is dropped. So is the command that the node holds
when it sees the reset, unless the core's acknowledge for it has already passed
the node's synchronizer. A dropped command gets no response, and the master
repeats it after its time-out. A write dropped this way may or may not have
been done, and its repeat writes the same contents. A master whose time-out is
longer than the bound above therefore never receives a second response to a
command, or the response to an earlier command in place of its own.

Tables and registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - name
     - index
     - body flits
   * - 0
     - L0 key
     - 0 to 7
     - 1
   * - 1
     - L1 key
     - 0 to 63 (8 node + key)
     - 1
   * - 2
     - L2 word
     - 0 to 63
     - 8 (key 0 first)
   * - 3
     - L3 node
     - 0 to 511
     - 4 (key 0 first)
   * - 4
     - range limit
     - 0 to 2047
     - 2 (data, then check bits in 6:0)
   * - 5
     - range attributes
     - 0 to 2047
     - 2 (data, then check bits in 6:0)
   * - 6
     - window profile
     - 0 to 63
     - 8 (sub-window 0 first)
   * - 7
     - shadow word
     - 0 to 1023
     - 2 (low DW first)
   * - 8
     - control register
     - see below
     - 1 (write), 0 (read)

The check bits of a range write are used only while ``RAW_CHECK`` is set;
otherwise the block computes them. Missing body flits read as 0, and extra ones
are ignored.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - access
     - reset
     - meaning
   * - 0
     - ``CONTROL``
     - write, read
     - 0
     - bit 0 ``ENABLE``, bit 1 ``RAW_CHECK``
   * - 1
     - ``APERTURE_BASE_HI``
     - write, read
     - 0
     - address bits 63:44 in 19:0
   * - 2
     - ``APERTURE_BASE_LO``
     - write, read
     - 0
     - address bits 43:12
   * - 3
     - ``APERTURE_MASK_HI``
     - write, read
     - 0xFFFFF
     - mask bits 63:44 in 19:0
   * - 4
     - ``APERTURE_MASK_LO``
     - write, read
     - 0
     - mask bits 43:12
   * - 8
     - ``UNSUPPORTED``
     - read
     - 0
     - unsupported outcomes, 16 bits, wrapping
   * - 9
     - ``DROPPED``
     - read
     - 0
     - dropped posted requests, 16 bits, wrapping
   * - 10
     - ``CORRECTED``
     - read
     - 0
     - single check-bit errors corrected, 16 bits, wrapping
   * - 11
     - ``UNCORRECTABLE``
     - read
     - 0
     - double check-bit errors, 16 bits, wrapping
   * - 12
     - ``BAD_RESPONSE``
     - read
     - 0
     - dropped firmware responses, 16 bits, wrapping

Reads of tables 0 to 7 and 9 to 15, of unlisted registers and of unused
register bits return 0. Writes to tables 9 to 15 and to read-only or unlisted
registers change nothing. Each of these commands is answered like any other.

The table write is done by a slot that enters the lookup pipeline in place of a
request, so requests taken before it see the old contents and those after it
the new. A command's response is sent once its slot has passed the last stage
that it writes.

Resets
------

A core reset alone empties the pipeline, the tracker, the wait queue and every
queue, returns credits to 8, clears the counters and the control registers, and
returns the core side of the ring handshake to idle. Table contents (the SRAMs
and the L0 and L1 keys) are kept. The ring node drops a command that it holds
once it sees the core in reset, and takes no head until it sees the core out of
reset, up to three ``ring_clk`` cycles after each edge of ``core_rst_n``. A
dropped command gets no response, and the ring master repeats it after its
time-out. A command that the core had already written is then written again
with the same contents.

A ring reset alone returns the ring node to idle and drops any packet in
progress. A command already handed to the core is either completed from the
core's copy or not seen at all; its response is lost, and the ring master repeats
it after a time-out. Either way a table entry is written whole or not at all.
