Integration notes
=================

Pilotfish-BDEC is one hard block, ``pilotfish_bdec``, placed as a 5:1 strip of
about 500 x 100 um between the PCIe controller to the south and the emulation
cluster to the north. The port behaviour is in the interface specification.
These notes give what the chip must provide and what it gets. The B0 stepping
keeps A0's pins, clock tree and power grid, so everything here holds for both.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - connects to
   * - south, west part
     - ``req_*``
     - controller, request out
   * - south, middle
     - ``core_clk``, ``core_rst_n``
     - controller clock, core reset
   * - south, east part
     - ``cpl_*``
     - controller, completion in
   * - north, east part
     - ``db_*``, ``trap_*``, ``fwr_*``
     - emulation cluster
   * - west
     - ``ring_in``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``
     - register ring from the west neighbour, test controller
   * - east
     - ``ring_out``, ``scan_out``
     - register ring to the east neighbour, test controller

Signal pins are on M5 on the long edges and on M4 on the short ones. Signals
inside the block use M1 to M7. M8 and M9 over the block carry its supply mesh.

Clocks
------

``core_clk`` is the controller's 1.0 GHz interface clock and ``ring_clk`` the
250 MHz register-ring clock. They are asynchronous to each other, and the block
makes its own crossings. Both run at 10 ns in shift mode. The block builds its
own clock trees, and the Liberty view gives the insertion delay that the chip
balances against.

Resets
------

Both resets are active low, may be asserted at any time and are released
through synchronizers inside the block, so the chip needs no synchronous
release. While a domain is in reset its ports take no transfer.

* The doorbell receiver and the controller must be reset with the core. A core
  reset returns the doorbell credits to 8 and drops every request, payload
  handle and pending read that the block holds.
* ``core_rst_n`` must stay low for at least three ``ring_clk`` periods.
* The ring master sends one command at a time and waits for its response. A
  command that arrives while another is in progress is dropped.
* A ring reset, or a core reset, can lose the response to a command in
  progress. The master repeats the command after its time-out, which writes
  the same contents. The time-out must be longer than the command latency in
  the interface specification (section Register ring) plus the ring's own
  delay. A new command may follow a ring reset at once. One sent within three
  ``ring_clk`` cycles of a core reset's release may be dropped and repeated.

Firmware rules
--------------

* A firmware response must reach the block before its tracker entry has been
  used 255 more times. Entries are reused longest-free first.
* After a core reset every generation is 0 again, so firmware discards every
  response it still holds before it sets ``ENABLE``.
* ``RAW_CHECK`` is for planting check-bit errors in test only.
* Until row R1 of the design review is settled, ranges of different functions
  are given disjoint shadow words, because the block keeps program order on
  one shadow word only within a function.

Controller
----------

The controller must take completions (``cpl_ready``) without waiting for the
block to take requests. A read that waits for completion space holds its
function's later requests, posted writes included, and with 16 requests
waiting it holds every request.

Doorbell credit link
--------------------

The block holds 8 credits after a core reset and sends a flit only while it
holds one. The receiver returns one credit per cycle with ``db_credit`` high.
Doorbells run at one per cycle as long as ``db_credit`` for each flit is high
at a rising edge at most 4 cycles after the first edge at which that flit's
``db_valid`` is high.

Timing at the boundary
----------------------

The outside budgets are the specification's limits. They count from the mean
clock arrival at the block's port registers, with a BUFx4 driving each input
and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay outside
     - output delay outside
   * - ``req_*``, ``cpl_*`` (south)
     - 450 ps
     - 450 ps
   * - ``db_*``, ``trap_*``, ``fwr_*`` (north)
     - 500 ps
     - 550 ps
   * - ``ring_in``, ``ring_out``
     - 2.0 ns of 4.0 ns
     - 2.0 ns of 4.0 ns
   * - every port in shift mode
     - 5.0 ns of 10 ns
     - 5.0 ns of 10 ns

Every port is registered inside the block except ``cpl_ready`` and
``trap_ready``, which drive an output register's load enable directly.

Test
----

``scan_in`` and ``scan_out`` carry 16 chains, 15 on ``core_clk`` and chain 15 on
``ring_clk``. With ``scan_en`` high the chains shift and every clock gate is
open. The chains are stitched after placement, so the RTL ties ``scan_out``
low.

In functional mode the scan ports keep the north edge's budgets (chain 15 the
ring's) for hold only. Their setup is timed in shift mode, since with
``scan_en`` low no scan flop selects its scan input and ``scan_out`` carries no
functional data. The chip must not use ``scan_out`` outside shift mode.

Power
-----

The supply pins are the VDD and VSS straps of the M8 and M9 mesh. The block's
static IR-drop limit is 2% per rail (12.6 mV at 0.63 V), counted from those pins
down, with each of the 13 SRAMs drawing 3 mW. The chip's own grid drop to the
pins adds to this and must be budgeted out of the chip's limit.

Hand-off views
--------------

The views are build outputs, written from the routed database with the
installed tools. They are not kept in the repository, so chip integration
rebuilds them from a checkout with ``make views`` (A0) and ``make b0-views``
(B0), which run every stage before them that is not up to date. Each Liberty
corner is written in an OpenROAD session of its own, since with both corners
loaded the fast view would take the slow clock-to-output and hide hold misses
at the top. The port drivers of the block's SDC are left out of the Liberty
views, because the top brings its own drivers.

.. list-table::
   :header-rows: 1

   * - view
     - A0 file
     - B0 file
     - how to read it
   * - GDS
     - ``build/gds/bdec.gds``
     - ``build/b0/gds/bdec.gds``
     - the kit's cells as instances, top cell ``pilotfish_bdec``
   * - LEF
     - ``build/views/bdec.lef``
     - ``build/b0/views/bdec.lef``
     - abstract with pins, blockages on M1 to M7 and the M8/M9 supply pins
   * - Liberty
     - ``build/views/bdec_ss.lib``, ``bdec_ff.lib``
     - ``build/b0/views/bdec_ss.lib``, ``bdec_ff.lib``
     - timing model at SS and FF, one corner a file; load both, one for each
       corner of the top
   * - netlist
     - ``build/views/bdec.v``
     - ``build/b0/views/bdec.v``
     - routed Verilog netlist with scan chains, clock tree, taps and fill cells
   * - SPEF
     - ``build/views/bdec_ss.spef``, ``bdec_ff.spef``
     - ``build/b0/views/bdec_ss.spef``, ``bdec_ff.spef``
     - extracted parasitics (ASAP7 has one extraction rule set, so the two
       files differ only in the corner they were written for); read with
       ``read_spef -corner`` for flat timing
   * - SDC
     - ``build/views/bdec.sdc``
     - ``build/b0/views/bdec.sdc``
     - functional-mode constraints as the timer holds them; the shift mode's
       are ``constraints/shift.sdc`` (B0: ``constraints/shift_b0.sdc``)

For flat timing of the top, read both netlists and the block's SPEF for each
corner. Hold inside a block read 4 to 6 ps worse in flat timing than alone in
earlier work with this kit, which is one reason the block keeps 5 ps of hold
margin over its own SDC.

Estimates from the SRAM models
------------------------------

The SRAM and register-file views of the kit are typical only, with no slow or
fast corner. Sign-off derates them by 10% at every corner, and the flow reads
the same tables at SS and FF. Every figure that runs through an SRAM is
therefore an estimate: the read paths of the lookup stages (S2 to S9), the
trap queue's descriptor read-ahead, the shadow pool's read data, the 50 ps of
setup and hold at every SRAM input, and the Liberty arcs of the views that
pass through an SRAM. The SRAM clock pins sit on the clock tree at about the
registers' mean latency (plan, section Clock tree), so a change of their
clock-to-output in real models moves the read paths one for one.

Open misses
-----------

The block is not signed off. Release 1.0 (README, section Release; record
"Release 1.0 run") gives SIGNOFF OPEN for A0 and for B0 with one open item,
listed in ``signoff/pending``. What chip integration should know of:

* The turned SRAMs' edge vias break the M4 minimum width (M4.W.5, 412
  markers in sign-off's sampled windows, in A0 and B0 alike). Only a
  floorplan without turned SRAMs removes them.
* Margins are thin: A0's hold at
  FF is +0.8 ps and its setup at SS +6.8 ps (``trap_ready`` to the trap
  queue's ``port_read``); B0's hold at FF is +2.0 ps with its 10 ps
  uncertainty, its setup at SS +5.8 ps and its worst transition 74.95 ps
  against 75 ps. These are the block's figures alone; the top's flat timing
  of the block has not been run.
* Port registers arrive within 27.2 ps of their mean at SS (30 ps target,
  50 ps limit), after the clock tree stage gives early port registers a
  leaf of their own (plan, section Port balance).
* The threshold-swap stage swaps the useful-skew chain behind
  ``trap_ready`` (``clklate_1_1``, ``clklate_1_2``) to RVT twins of the
  same footprint, so the routed block holds two RVT buffers in its clock
  tree, beside the RVT clock gates.
* Paths through the SRAMs rest on their typical-only views (section Estimates from the SRAM models).

B0 stepping
-----------

B0 is A0's routed database with one ECO on top, for the aging margins of the
reliability group: 10 ps of hold uncertainty instead of 5 ps, and a 75 ps
transition limit on every net instead of 100 ps, both at SS and FF. The RTL,
pins, clock tree, macros and power grid are A0's, so the sections above hold
for B0 as they stand. Only the hold and transition figures and the cells that
fix them differ.

``make b0`` runs B0's stages on A0's routed database (``B0_FROM``, by
default ``build/route``), each in a folder of its own under ``build/b0``:
``eco`` (``eco/b0.tcl``: repair and route), ``slew`` and ``final`` (A0's
slew stage and threshold swaps, ``flow/slew.tcl`` and ``flow/final.tcl``,
under B0's constraints and margins), ``route`` (A0's route stage
``flow/route.tcl``: fill, database, DEF, netlist and SPEF), and B0's report
(``eco/b0_report.tcl``, ``build/b0/route/b0.txt``), which counts the changed
instances on the finished database and stops above 4%. ``make b0-views``
adds the GDS and the same views as A0's under ``build/b0``, with B0's
constraints (``constraints/func_b0.sdc``, which reads A0's and tightens the
two figures) in the SDC view. ``signoff/bdec_b0.toml`` signs B0 off with
A0's locked limits, B0's two figures, a ``[frozen]`` table against A0's
routed database and a goal on the share of changed instances.

The stages work in this order:

1. ``eco/b0.tcl`` reads A0's extraction for every net and reports what B0's
   figures catch on A0 (hold endpoints under 0 ps, nets over 75 ps by class).
2. Each net over 74 ps at SS first tries a stronger cell of its driver's own
   kind, since that is one change where a buffer tree is often several. The
   resizer then buffers what is left, with the ``scan_en`` tree freed from its
   case analysis so that it is repaired too.
3. Hold is repaired at SS and FF with the HB delay cells, to 2 ps over B0's
   10 ps uncertainty.
4. Every cell that A0 had and that kept its master is locked, and only the
   new and resized cells are legalized, each with a free site on both sides.
5. Every signal net but the clock nets loses its wires and is routed again
   along its guides (``B0_ROUTE=every``, the default); the changed nets keep
   the incremental global route's new guides, the others A0's. The stage
   stops on any router marker and keeps its database as
   ``bdec_markers.odb``. ``B0_ROUTE=changed`` routes only the nets whose pins
   changed, over the others' wires; on A0's database of the flow of commit
   ``26e74e8`` that left 129 markers which the router did not reduce in 60
   further iterations, so it is not the default.
6. The slew stage, twice (``slew``, then ``slew2`` on the first pass's
   extraction), takes the nets over 75 ps at SS to 70 ps, by a stronger
   driver, a small buffer tree or one buffer beside the driver, gives each
   hold endpoint under 2 ps at SS or FF a delay cell of its own (unless its
   setup slack at SS is under 30 ps), and routes the changed nets alone.
   Unchanged nets keep their wires, so a net under the limit stays under it.
7. The final stage swaps LVT cells on the paths under 8 ps of setup slack at
   SS to their SLVT twins, which keeps every wire, and undoes a swap that
   takes a hold endpoint under 2 ps.
8. The route stage places fill, connects the supplies, writes the database,
   DEF and netlist, and extracts.

The clock nets and the clock buffers are dont_touch while the repair runs.
The clock gates cannot be, because a dont_touch gate also refuses a buffer at
its enable pins, so the script stops if any clock cell changed its master or
place.

The count of changed instances is against A0's instances without fill and
tap cells, macros included. An instance counts once, as added, removed,
resized (moved or not) or moved. The limit is 4%. The sign-off command's goal
counts against the placed cells less the added ones, which gives a slightly
higher share (2.06% against the script's 1.94% in the release run).

B0's views are built as A0's, under ``build/b0/views`` and
``build/b0/gds``: LEF, Liberty at SS and FF (each in its own session, from an
SDC without the port drivers), netlist, SDC and SPEF at SS and FF. They
differ from A0's only in the added and resized cells and B0's constraints;
pins, outline, clock tree and supply grid are A0's.
