Head RTL with S10 compares a cycle ahead, A0 layout
===================================================

The head RTL of commit ``ced73eb`` was routed in the previous record
("Head RTL with registered response checks, A0 layout", run 5). This record
starts with that route's extraction, then lays out three RTL changes that
take the S10 check's compares and the tracker's entry decodes off its worst
paths, each the same function cycle by cycle. All runs are ``make`` at 8
threads from empty build folders in worktrees of their own; each stage is
redone only when its inputs' content changes. Nothing here was signed off.

Run 5 routed and extracted
--------------------------

``make eco`` on run 5's detailed route (RTL ``ced73eb``, flow ``2dd797f``,
with ``ECO_WIRE_RC_SCALE`` 1.2 from commit ``b860c4d`` in its first run):

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed, extracted, before the ECO
     - setup -121.3 / -34,391.1 ps at SS (1,031 endpoints under 0), hold
       -9.7 / -8.1 ps at SS / FF; at its global route the same layout read
       -55.2 / -5,957.7 ps
   * - slew
     - 1,435 drivers upsized, 786 nets given one buffer
   * - setup repair (worst 88 of 883 endpoints)
     - -91.8 ps before, -42.0 ps at its 1,900th move on its own view; its
       last line read -215.6 ps (``u_table_port.cmd_result[17]``) after 1,139
       more resizes, 1,543 of all 1,726 of them threshold swaps
   * - hold repair
     - 680 buffers, +5.0 ps on its own view
   * - route of every signal net along its guides
     - stopped after its first pass (34,814 violations), 60 minutes into
       the stage, when the machine's free memory fell to 4 GB with two
       placement and clock tree runs of this record beside it (the route
       held 41.5 GB)

The ECO's result on this layout is therefore not known; its last repair
line is explained under run i's ECO below. The worst families on the extraction, with the
clock arrival of the worst path's launching and capturing registers:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
     - launch, capture (ps)
   * - response port ``head_fields``, tracker ``retire_match``
     - 68
     - -121.3
     - 429, 425
   * - lookup ``s9_function``, dispatch ``release_used``
     - 3
     - -108.1
     - 429, 415
   * - dispatch ``s10_alloc_index``, tracker completion-field gate enables
     - 29
     - -102.7
     - 429, 337
   * - lookup ``s9_function``, wait queue ``pick``
     - 16
     - -94.4
     - 429, 508
   * - dispatch ``s10_release_slot``, tracker ``blocked_bit``
     - 38
     - -92.0
     - 436, 402
   * - dispatch ``s10_alloc_class``, tracker ``generation_bits``
     - 354
     - -75.0
     - 425, 425

On the worst path the read of the head entry's function (a decode of the
index, a 96-way AND-OR) and each entry's 12-bit compare take 1,010 ps from
the launching clock pin to the capturing flop's input. The capturing registers are not early
here: the loss is in the logic and its wires. The layout's global route
estimate read the same path at -52.2 ps; the stages were about 7% slower on
the extraction, and the launching register 11 ps later.

As a rough judge of a global route, the global route's estimate with every
layer's resistance and capacitance taken 1.2 times the platform's read
-107.5 / -58,057.3 ps (1,369 endpoints) on run 5, against -121.3 /
-34,391.1 ps (1,031) extracted: close on the worst endpoint, pessimistic on
the total. Below it is called the scaled estimate.

RTL changes
-----------

* Commit ``9cebd91``: each tracker entry and each wait-queue entry keeps its
  compare with the function that the S10 check sees at the next edge (the
  lookup's S8 function) in a flop; the response port keeps the head's and
  the retiring entry's indices decoded beside them; the dispatch keeps the
  allocation's index decoded and its trap and doorbell flags registered.
* Commit ``3a9e08a``: the S11 record's gate enable reads registered
  shadow-read flags of the waiting and released accesses instead of their
  write bits through the 16-way and 4-way reads.
* Commit ``194d541``: the released access's entry index is registered from
  the head slot with its S10 decision and kept decoded, and the picked
  trap's index is kept decoded beside it. Reverted after its layout (run j,
  below).

Each commit adds assertions that the new flops equal what they replace (11
in all, 8 of them in the RTL that stays). Each was seen to fail once on a
scratch copy with its update rule broken (the compare made against the S9
function, the one-hot loaded from the register it should precede or rotated
by one entry, the class flag taken from another class, the shadow-read flag
without its read bit, the released entry taken one edge late), and every
such copy failed the bench. The bench passes 16 of 16 at each commit. On
``3a9e08a``, ``make function`` gave lines 99.46%, branches 99.45%, mutants
30 of 30 and 19 of 20 (the trap queue's order slot 58 survives, as before),
and ``make xreset`` passed.

Layouts
-------

Run h: RTL ``9cebd91``, flow ``2dd797f``. Run i: RTL ``3a9e08a``, flow
``bed09a9``, whose placement repair works to 60 ps above the limit
(``PLACE_SETUP_MARGIN``). Run j: RTL ``194d541``, flow ``bed09a9``.
Setup at SS, worst / total; hold at SS / FF, worst.

.. list-table::
   :header-rows: 1

   * - stage
     - run 5 (previous record)
     - run h
     - run i
   * - synthesis
     - 70,533 cells, 19,162 flops, 9,782.9 um2
     - 71,633 cells, 19,452 flops, 9,877.4 um2
     - 71,972 cells, 19,454 flops, 9,904.3 um2
   * - starting utilization
     - 52.7%
     - 52.8%
     - 52.9%
   * - placement repair
     - -106.1 / -352.5 ps
     - -51.1 / -1,412.3 ps
     - -102.3 / -3,511.8 ps
   * - clock tree
     - -7.8 / -36.3 ps, hold +11.0 / +3.8 ps, 2.51% hold buffers
     - -51.9 / -904.8 ps, hold +9.9 / +4.8 ps, 2.34% hold buffers,
       clock transition 65.4 ps, port registers within 50.4 ps of their
       mean
     - -51.7 / -578.5 ps, hold +10.4 / +4.5 ps, 2.75% hold buffers,
       clock transition 90.1 ps, port registers within 47.8 ps of their
       mean
   * - global route
     - -55.2 / -5,957.7 ps, hold +3.2 / -1.3 ps
     - -59.9 / -2,093.9 ps (177 endpoints), hold +7.8 / -0.6 ps
     - -38.3 / -2,048.3 ps, hold +0.1 / -11.2 ps
   * - global route, scaled estimate
     - -107.5 / -58,057.3 ps (1,369 endpoints)
     - -108.6 / -26,512.2 ps (853)
     - -95.2 / -24,952.1 ps (799)

The placement margin of run i did not show at its own stage (the repair
stops after its passes with the worst endpoint at -102 ps, where run h's
stopped at -51 ps) and cost 0.4 points of hold-buffer area; at the global
route run i was 21.6 ps better on the worst endpoint and equal on the total,
which is within what one global route can judge. Both runs' clock tree
stages put port registers up to 48 to 50 ps from their mean on the
estimate, against the specification's 30 ps: the head index's one-hot
flops, loaded from ``fwr_valid`` and ``fwr_data``, are port registers, and
the trap queue's ``read_want`` on its late leaf is the farthest.

Worst families at run h's global route: ``s10_release_slot`` into the wait
queue's ``inserted`` flag and ``release_used`` (-59.9 and -37.7 ps, the
released entry's index read through the slot select and decoded in every
entry for the release's select), the head one-hot into ``retire_match``
(-35.5 ps, 32 endpoints), ``fwr_valid`` into the head one-hot (-29.0 ps, 27
endpoints), the free-list head into ``next_generation`` (-29.0 ps) and
``s10_wait_pick`` into ``bank_busy`` (-27.8 ps). On run i's scaled estimate
the worst start at the picked trap (``trap_pick`` into ``release_used``,
-95.2 ps) and ``credit_ok`` (into the tracker's ``pred_fetched_bit``,
-88.4 ps). Commit ``194d541`` (run j) was made for the first of these.

Run j (RTL ``194d541``: 72,746 cells, 19,597 flops, 10,003.3 um2 at
synthesis, starting utilization 53.1%) reached -43.5 / -584.6 ps after the
placement repair and -82.8 / -1,369.0 ps at its clock tree stage (hold
+8.8 / -9.7 ps, 2.26% hold buffers; ``s9_outcome`` into ``release_used``,
and ``fwr_valid`` into the head one-hot at -70.9 ps, whose flops are
clocked at 349 ps against the input's 425 ps), and its global route did not
converge: 750 overflow, 403 on M4 and 258 on M6, all of it at x 175 to
225 um, where the range-check pair begins and the channel between the
macros carries the lookup pipeline and the tracker. Runs h and i, with the
same floorplan and about 145 fewer flops, routed with none.

Run k (RTL ``194d541``, flow ``71609bf``) added a second region to global
placement, as the west slice is built: the state that the S10 loop reads
(tracker, wait queue, response port, S10 registers, release-slot and
completion-queue counters, doorbell credits, less the completion fields and
payloads) with the logic that drives only it, in x 332 to 452 um over the
full height, as the design plan's floorplan has it beside the classifier.
Global placement put 23,021 cells, 3,382 um2, in it (7,867 um2 free of
macros), and pushed the trap queue's and the completion queue's logic west
to x 161 to 297 um, away from the trap queue's register files at the east
end. After the placement repair (1,243 buffers) the detailed placement could
not legalize 2,016 cells within its 27 um reach (DPL-0036), so run k was not
judged at the clock tree or the global route.

Commits ``bb4a131``, ``492e6e8`` and ``f316529`` revert the loop slice and
commit ``194d541`` with its plan paragraph: the RTL is that of ``3a9e08a``
again and the flow that of ``bed09a9``, which is run i's.

Run i, detailed route
---------------------

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - detailed route
     - 0 markers, 72.0 minutes, peak 41.0 GB
   * - routed, extracted
     - setup -81.5 / -12,737.8 ps at SS (466 endpoints under 0); run 5:
       -121.3 / -34,391.1 ps (1,031)

The scaled estimate of its global route (-95.2 / -24,952.1 ps) was 14 ps
pessimistic on the worst endpoint, and the plain estimate (-38.3 ps) 43 ps
optimistic. Worst families on the extraction:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
     - launch, capture (ps)
   * - tracker ``trap_pick``, dispatch ``release_used``
     - 3
     - -81.5
     - 463, 427
   * - response port head one-hot, tracker ``retire_match``
     - 58
     - -80.2
     - 412, 443
   * - completion queue ``dispatch_room``, tracker ``pred_fetched_bit``
     - 51
     - -65.8
     - 452, 421
   * - dispatch ``s10_alloc_valid``, tracker ``blocked_bit``
     - 56
     - -64.9
     - 420, 423
   * - doorbell ``credit_ok``, tracker ``pred_fetched_bit`` and
       ``fetched_bit``
     - 57
     - -58.6
     - 430, 430

Run i, timing ECO
-----------------

``make eco`` on run i's detailed route (flow ``bed09a9``, the first ECO
with ``ECO_WIRE_RC_SCALE`` 1.2 to reach its end):

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - slew
     - 1,568 drivers upsized, 638 nets given one buffer
   * - setup repair (worst 55 of 554 endpoints)
     - -88.8 ps before, -69.9 ps at its 1,202nd move on its own view; its
       last pass of 950 more resizes took that view to -299.5 / -28,360.3
       ps (``u_dispatch.u_trap_queue.bank[1]`` write data)
   * - hold repair
     - 697 endpoints, +5.0 ps on its own view
   * - route of every signal net along its guides
     - 6,926 nets changed, 0 markers, 94.4 minutes for the stage, peak
       45.4 GB
   * - after the ECO, extracted
     - setup -389.2 / -42,688.0 ps at SS, hold +8.4 / +2.7 ps at SS / FF,
       4,887 hold buffers (3.16% of cell area), 4.1% SLVT, 65.4%
       utilization

The worst path after the ECO runs from the head one-hot through seven delay
cells (HB3xp67 and HB2xp67 in SLVT, 52 to 144 ps each) into
``retire_match``. The database holds 188 such cells that are not hold
buffers, all of them former placement and wire buffers; the stages up to
the detailed route hold none. The ECO frees every SLVT cell before its setup
repair (``unset_dont_use *_SL``), which also freed the SLVT delay cells that
``DONT_USE`` lists with the other xp cells, and its last pass swapped
buffers to them. Run 5's ECO showed the same last pass (-42.0 to -215.6 ps
on its own view) before it was stopped. Commit ``f6850fc`` sets them
dont_use again after the SLVT cells are freed; the ECO has not been run
with it.

Picture
-------

.. image:: bdec_head_ahead_droute.png

Run i after its detailed route (``build/droute/bdec.odb``), drawn by
``flow/picture.tcl`` and ``flow/render_layout.py`` as the README's picture
is.

