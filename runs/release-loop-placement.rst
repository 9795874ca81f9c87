Release loop placement
======================

This record follows record "Head RTL with S10 compares a cycle ahead, A0
layout" on the same RTL (commit ``3a9e08a``). It runs run i's timing ECO
again with the delay-cell mend, reads where the worst paths run on run i's
routed database, and tries placement changes, each judged at placement, the
clock tree stage or the global route; the best of them (run n8) is routed.
Every run is ``make`` at 8 threads in a worktree of its own, with the
synthesis, floorplan, power grid and scan stages copied from run i's build,
whose inputs they share, and later stages copied where a run starts from
another's database (runs n7 and n8). Nothing here was signed off.

Run i's timing ECO with the delay-cell mend
-------------------------------------------

``make eco`` on run i's detailed route, flow of commit ``f6850fc`` (the
kit's SLVT delay cells stay out of the setup repair), 88 minutes, peak
45.0 GB:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed, extracted, before the ECO
     - setup -81.5 / -12,737.8 ps at SS, hold -15.5 / -17.3 ps at SS / FF
   * - slew
     - 1,568 drivers upsized, 638 nets given one buffer
   * - setup repair (worst 55 of 554 endpoints)
     - -88.8 ps before, -69.7 / -2,190.0 ps on its own view at its end
       (1,336 resized, 1,125 of them threshold swaps, 42 buffers)
   * - hold repair
     - 698 endpoints under the margin, 1 buffer; one endpoint given a delay
       cell of its own
   * - route of every signal net along its guides
     - 6,700 nets changed, 0 markers
   * - after the ECO, extracted
     - setup **-103.3 / -5,413.9 ps** at SS, hold +5.6 / +0.7 ps at SS /
       FF, 4,881 hold buffers (3.16% of cell area), 4.1% SLVT, 65.4%
       utilization

The ECO took the total from -12,737.8 to -5,413.9 ps and the worst endpoint
from -81.5 to -103.3 ps. Every endpoint of its worst twenty is a register of
the release event and the S10 decision: ``bank_busy``, ``s10_release_shadow``,
``release_used``, ``s10_wait_alloc``, ``s10_wait_shadow``, ``s10_alloc_valid``,
the wait queue's ``valid``, the release slots' ``full_bit`` and ``head_slot``.
The worst path starts at ``s10_release_slot[0]`` (x 323 um), runs east to the
release slots' compares at x 404 to 461 um and back west to ``bank_busy[3]``
at x 214 um; its last wire, from a BUFx24 at x 402 um to a BUFx12f at x 220
um (48.7 fF), takes 113.7 ps. The slew stage, threshold swaps, views and
sign-off were not run on this database: a threshold swap does not shorten a
wire of 180 um.

The release loop on run i's routed database
-------------------------------------------

Read on run i's detailed route with its extraction (before the ECO), at SS:

* ``bank_busy[3]`` (x 217 um, on its late leaf) to ``release_used[0]`` (x 308
  um), -81.2 ps: nine wire buffers east to x 311 um (230 ps), back west to
  x 212 and 141 um, and east again to x 311 um. 19 of the path's 35 cells are
  repair buffers.
* Before the tree (placement and its repair), the loop's registers sat at: the
  wait queue's control registers (``valid``, ``pick``, ``left``,
  ``inserted``, ``insert_slot``) x 108 to 127 um, ``bank_busy`` x 182 to 220
  um, the tracker's ``trap_pick`` x 250 to 256 um, ``release_used`` and
  ``head_slot`` x 312 to 317 um, the release slots x 280 to 466 um, and the
  S10 registers x 146 to 468 um (5th to 95th percentile).
* For each of the 454 registers under 0, its own slack and the worst slack
  of the paths that it launches: 393 could meet on both sides with a later
  clock (half their sum is 0 or more). The 59 that could not are the loop's
  own registers: ``bank_busy`` (-73.3 ps at best), ``head_slot`` (-60.8),
  ``s10_wait_shadow`` (-47.3), ``s10_alloc_valid`` (-47.0), the completion
  queue's ``dispatch_room`` (-40.6), ``s10_wait_alloc`` (-35.7) and others
  within 20 ps. Useful skew alone does not close the loop.

Run l: heavier timing weights in global placement
-------------------------------------------------

Flow of run i with ``-timing_driven_net_weight_max 4`` (the placer's default
1.9) over the worst 10% of the nets, and later leaves for the release-slot
count and the tracker entries' fetched, pred-fetched, blocked and completion
bits (below). At placement: setup -369.0 / -58,096.1 ps (run i -326.1 /
-56,633.0); after the placement repair -120.2 / -10,413.8 ps (run i -102.3 /
-3,511.8). Stopped at scan stitching: worse on both figures at placement.

Run m: heavier placement wire estimates
---------------------------------------

Flow of run i with the placement estimate's signal wire resistance and
capacitance at 1.2 times the platform's (as the ECO's estimate is), in
placement, repair and the clock tree stage, and the same later leaves as run
n; its floorplan, power grid and scan stages ran again, since the scale is
one of their inputs. The stage figures before the global route are on the
heavier estimate
and are not comparable with run i's: placement -535.2 / -153,852.5 ps,
placement repair -231.0 / -58,542.0 ps, clock tree -148.8 / -14,933.3 ps
(hold -29.6 / -26.6 ps at SS / FF).

At the global route, whose estimate is the same as run i's: setup **-107.2 /
-5,229.5 ps** at SS (run i -38.3 / -2,048.3), hold -33.4 / -32.5 ps at SS /
FF, 0 overflow, 110,318 cells and 66.8% utilization (run i 102,763 and
64.9%). The heavier estimate made the repairs size and buffer more and left
the global route worse; it is not taken further.

Run n: a slice for the loop's registers
---------------------------------------

Global placement gets a second region besides the west slice (``LOOP_CELLS``,
``LOOP_X0`` and ``LOOP_X1`` in ``flow/config.mk``): the registers that the
S10 decision and the release event write (decision flags, release slots'
head, count, state and bank bits, the shadow-bank flags, the wait queue's
pick, valid and insert registers, the tracker's trap pick, the doorbell
credits and the completion queue's count), less the S10 payload, function
and one-hot allocation, with the logic that drives only them: 1,592 cells,
179 um2, in x 297 to 309 um over the full core height (706 um2 free of
macros). A first start with x 287 to 317 um (1,762 um2 free, 10% filled) was
stopped in its first minute of global placement and narrowed, so that the
region takes less room from the other cells. Run k's slice, 23,021 cells in
x 332 to 452 um, could not be legalized; this one held 1,592.

The clock tree stage moves, as in run m, the release-slot count and the
tracker entries' fetched, pred-fetched, blocked and completion bits to late
leaves when they miss at the tree and the paths that they launch keep the
slack (``CTS_LATE_REGISTERS``).

.. list-table::
   :header-rows: 1

   * - stage
     - run n
     - run i
   * - placement
     - -169.5 / -33,747.0 ps
     - -326.1 / -56,633.0 ps
   * - placement repair
     - +7.6 / 0 ps, 92,608 cells, 61.9% utilization
     - -102.3 / -3,511.8 ps, 91,853 cells, 61.8%
   * - detailed placement
     - -1.5 / -1.5 ps
     - -97.0 / -2,790.6 ps
   * - clock tree
     - -2.2 / -6.6 ps, hold -26.2 / -28.1 ps at SS / FF, 292 registers on
       late leaves, 2.72% hold buffers, worst clock transition 64.5 ps
     - -51.7 / -578.5 ps, hold +10.4 / +4.5 ps, 198 registers on late
       leaves, 2.75%, 90.1 ps
   * - global route
     - did not converge: 618 overflow after 50 extra iterations (M4 273,
       M6 257, M2 85), every overflowing cell at x 280 to 300 um
     - -38.3 / -2,048.3 ps, hold +0.1 / -11.2 ps, 0 overflow

After detailed placement the loop's registers sit within x 297 to 307 um:
``bank_busy`` x 303 to 307 um, ``release_used`` and ``head_slot`` x 301 to
304 um, ``trap_pick`` x 297 to 302 um, the wait queue's control registers x
300 to 305 um.

The clock tree stage's hold repair found 4,046 endpoints under its margin
(-126.2 ps at worst, at the scan input of the tracker's
``entry[16].blocked_bit``, on a late leaf) and ended at -28.1 ps at FF (``entry[30].pred_fetched_bit``). It put
delay cells at the D pins of such registers: ``hold72276`` (HB4xp67, 81 ps)
is the last cell of the worst setup path into ``entry[10].blocked_bit``.

The global route's overflow lies in the 20 um west of the slice, over the
height of the channel between the range-check SRAMs, where the nets into
the slice cross; the cell density there is not higher than elsewhere (47.2%
at x 252 to 302 um after placement). Most of the nets through the
overflowing cells join repair buffers (``place`` and ``wire`` instances).

The place stage's comment in ``flow/global_place.tcl`` was reworded after
run n's place stage had run. The stage was run again on the new text in a
worktree of its own at 8 threads: its database is byte for byte the same,
and run n's place stamp was replaced by the new one.

Runs n3 to n6: the slice's width, place and logic
-------------------------------------------------

Each changes one thing of run n's flow, was judged at placement and its
repair, and was stopped once detailed placement had written its report:

.. list-table::
   :header-rows: 1

   * - run
     - slice
     - placement
     - placement repair
     - detailed placement
   * - n
     - x 297 to 309 um, registers and all their logic (1,592 cells, 179 um2)
     - -169.5 / -33,747.0 ps
     - +7.6 / 0 ps
     - -1.5 / -1.5 ps
   * - n3
     - x 287 to 317 um, the same cells
     - -315.2 / -100,278.4 ps
     - -57.1 / -14,333.3 ps
     - -98.1 / -13,599.7 ps
   * - n4
     - x 237 to 267 um, the same cells
     - -310.7 / -91,690.0 ps
     - -79.8 / -15,947.5 ps
     - -74.7 / -15,307.3 ps
   * - n5
     - x 297 to 309 um, registers only (``LOOP_LOGIC_PASSES`` 0, 160
       cells, 58 um2; commit ``e4589f3``)
     - -506.2 / -108,197.3 ps
     - -205.0 / -11,608.2 ps
     - -201.9 / -10,591.2 ps
   * - n6
     - x 297 to 309 um, registers and two passes of their logic (418
       cells, 78 um2)
     - -357.9 / -73,675.0 ps
     - -87.6 / -15,120.1 ps
     - -84.7 / -14,684.8 ps
   * - i
     - none
     - -326.1 / -56,633.0 ps
     - -102.3 / -3,511.8 ps
     - -97.0 / -2,790.6 ps

Only run n's slice, narrow and with all the logic that drives only its
registers, improved on run i; every other form was worse in total negative
slack at placement and after the repair. The figures show how sensitive the
timing-driven placement is to the slice: the same 1,592 cells in a slice
2.5 times as wide gave -315.2 ps where run n gave -169.5 ps. Run n's
placement itself repeats: run again in a worktree of its own at 8 threads
(above) it gave the same database byte for byte.

Runs n7 and n8: the global route's layer adjustment and the tracker's late leaves
---------------------------------------------------------------------------------

Run n7 is run n's clock tree database routed by the global route again with
0.05 of M4 and M6 held back instead of 0.15 (``ROUTE_ADJUSTMENT`` M2 0.65,
M3 0.5, M4 0.05, M5 0.15, M6 0.05, M7 0.15), the horizontal layers that
overflowed. Run n8 is run n's scan-stitched database with the same
adjustment and without the later leaves for the release-slot count and the
tracker bits, from its clock tree stage on. Flow of run n8: commit
``c7b091f``, whose place stage gives run n's database byte for byte (run in
a worktree of its own at 8 threads); every stamp of run n8's build matches
that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - run n7
     - run n8
     - run i
   * - clock tree
     - run n's: -2.2 / -6.6 ps, hold -26.2 / -28.1 ps at SS / FF
     - -2.2 / -4.6 ps, hold +0.7 / -9.8 ps, 186 registers on late leaves,
       2.48% hold buffers, port registers 37.8 ps from their mean at SS
     - -51.7 / -578.5 ps, hold +10.4 / +4.5 ps, port registers 47.8 ps
   * - global route
     - -32.7 / -2,098.3 ps, hold -25.0 / -29.3 ps, 0 overflow
     - **-29.1 / -1,613.8 ps**, hold +3.0 / -8.8 ps, 0 overflow, 103,702
       cells, 65.1% utilization
     - -38.3 / -2,048.3 ps, hold +0.1 / -11.2 ps, 0 overflow

At the global route the worst endpoints are no longer the release loop's:
run n8's worst twenty run into the tracker's ``next_generation``, the trap
queue's ``port_address``, the S11 record, the completion queue's count and
the shadow banks' write data, each within -20 to -29 ps. Run n7's detailed
route was started and stopped after 10 minutes, so that run n8, better on
every figure, could be routed in its place.

Run n8's detailed route (``make droute`` in its worktree, 8 threads): 0
markers, 74.0 minutes, peak 40.8 GB. Its extraction (``flow/extract.tcl``
through ``make run-script``, read at SS only): setup **-82.0 / -9,264.6 ps**,
451 endpoints under 0 (run i: -81.5 / -12,737.8 ps, 466). The global
route's estimate was 53 ps optimistic on the worst endpoint, as run i's was
43 ps. Worst families on the extraction:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
   * - tracker ``trap_pick_valid``, trap queue ``port_address``
     - 7
     - -82.0
   * - lookup ``s9_valid``, wait-queue entries' payload clock-gate enables
     - 19
     - -65.9
   * - response port head one-hot, tracker ``retire_match``
     - 43
     - -65.0
   * - completion queue ``dispatch_room``, tracker ``pred_fetched_bit``
     - 59
     - -57.7
   * - tracker ``trap_pick``, wait queue ``pick``
     - 12
     - -54.0

The release loop's registers are no longer among the worst families. The
timing ECO and the stages after it were not run on this database.

.. image:: bdec_loop_slice_droute.png

Run n8 after its detailed route, drawn by ``flow/picture.tcl`` and
``flow/render_layout.py`` as the README's picture is.

Run n8 made again, and its timing ECO
-------------------------------------

Run n8's build folder was lost with its machine, so the run was made again
from an empty build folder at commit ``8cda912`` (flow of commit
``c7b091f``, 8 threads): ``make droute``, then ``make a0-views``, which
runs the timing ECO, the slew passes, the threshold swaps, the route stage
and the views. Every figure up to the extraction of the detailed route is
run n8's: placement repair +7.6 ps, clock tree -2.2 / -4.6 ps with hold +0.7
/ -9.8 ps at SS / FF, global route -29.1 / -1,613.8 ps, detailed route 0
markers at a peak of 40.8 GB, and the extraction -82.0 / -9,264.6 ps. The
run repeats exactly at a fixed thread count, so the figures below are run
n8's.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak GB
   * - synthesis
     - 1.8
     - 0.4
   * - floorplan, power grid, scan swap
     - 2.5
     - 1.6
   * - global placement
     - 7.4
     - 1.9
   * - placement repair
     - 5.3
     - 1.0
   * - detailed placement
     - 2.4
     - 2.2
   * - scan stitching
     - 1.8
     - 1.3
   * - clock tree
     - 13.8
     - 2.5
   * - global route
     - 14.7
     - 4.1
   * - detailed route (with its pin access and checks)
     - 91.0
     - 40.8

``make eco`` on its detailed route:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed, extracted, before the ECO
     - setup -82.0 / -9,264.6 ps at SS, hold -4.9 / -11.0 ps at SS / FF
       (TNS -98.1 ps at FF)
   * - slew
     - 2,051 drivers upsized, 806 nets given one buffer, none left over
       the target
   * - setup repair (worst 64 of 647 endpoints)
     - -58.3 / -8,020.2 ps before, -7.1 / -12.8 ps on its own view at its
       end: 1,271 cells resized (992 threshold swaps), 97 buffers, 6 clones,
       235 pin swaps
   * - hold repair
     - 581 endpoints, 567 buffers, +5.0 ps on its own view
   * - route of every signal net along its guides
     - 7,999 nets changed, 0 markers; 146.9 minutes for the stage, peak
       46.0 GB of the machine's 47
   * - after the ECO, extracted
     - setup **-54.0 / -2,883.8 ps** at SS, hold +11.3 / +1.7 ps at SS /
       FF, 4,358 hold buffers (2.80% of cell area), 3.5% SLVT, 65.7%
       utilization

Run i's ECO ended at -103.3 / -5,413.9 ps. The repair's own view (-7.1 ps)
was again about 50 ps better than the extraction after its route. The worst
endpoints after the ECO are the completion queue's ``used`` and
``dispatch_room`` and the trap queue's ``port_address`` (-40.8 to -54.0 ps),
then the S10 registers, the tracker's ``trap_pick`` and ``next_generation``
and the wait queue's ``pred`` and ``left`` (-34 to -40 ps). The worst path
starts at the tracker's ``trap_pick[3]`` in the loop slice (x 299 um), runs
west through nine wire buffers to the trap queue's selection logic at x 207
to 230 um, which is outside the slice because it also drives registers
that are not the loop's, and back east to ``used[2]`` at x 305 um. Its
twelve buffers after the launching register take 241 ps.

The ECO's peak of 46.0 GB leaves about 1 GB of the machine free: nothing
may run beside it.

On the ECO's extraction 125 nets are over the 100 ps transition limit at
SS (241 over the slew stage's selection of 90 ps) and 40 at FF, where
release 1.0's ECO left 14 over 90 ps. The worst are the test enables of
the tracker entries' clock gates on the scan-enable tree (``SE`` of
``u_completion_gate.u_icg`` of entries 55, 56 and 19 at 356 to 358 ps),
although the ECO's slew step, on the routed database's extraction and the
estimates of the nets it changed, left no net over 75 ps. The first slew pass upsized 121
drivers, placed 349 cells and changed 583 nets. Its route of those nets
over the others' wires ended its first iteration with 12,356 violations
after 15.9 minutes (peak 44.1 GB) and had not finished 40 minutes after
the stage began. That route, the second slew pass, the threshold swaps, the route stage, the views and A0's
sign-off have not finished on this database, and B0 was not started.

.. image:: bdec_loop_slice_eco.png

Run n8 after its timing ECO, drawn as above.

The whole run of commit ae31bcf
-------------------------------

``make signoff`` from a clean checkout of commit ``ae31bcf`` (the RTL of
commit ``3a9e08a`` and the flow of commit ``c7b091f``, as in run n8) went
through A0's slew passes, threshold swaps, route stage and views to A0's
sign-off. Its A0 sign-off failed on these items, which the pending list did
not then hold (the tool's own lines):

.. code-block:: text

   bdec:electrical:slew/func/SS: 21 pins over; worst _080920_/A2 0.1246 ns (at most 0.1), u_dispatch.u_tracker.entry[29].completion_bits[17]$_DFF_P_/SI 0.1242 ns (at most 0.1)
   bdec:electrical:slew/shift/SS: 21 pins over; worst _080920_/A2 0.1246 ns (at most 0.1), u_dispatch.u_tracker.entry[29].completion_bits[17]$_DFF_P_/SI 0.1242 ns (at most 0.1)
   bdec:record:bench_completion_cycles: 14, recorded as 15 (within 0.3)
   bdec:record:cell_area_um2: 15952, recorded as 14734 (within 295)
   bdec:record:excepted_endpoints: 13124, recorded as 13132 (within 0.02)
   bdec:slack:setup/func/SS: -0.049565 ns (at least 0), u_dispatch.u_tracker.trap_pick[3]$_DFF_P_/QN to u_dispatch.u_completion_queue.used[2]$_SDFF_PN0_/D; 41 of 41944 endpoints miss, by 0.7602 ns in all
   bdec:clocks:port_skew/func/SS/core_clk: 0.052647 ns (at most 0.05), u_dispatch.u_trap_queue.count[5]$_SDFF_PN0_/CLK at 0.4611, mean 0.4084; 5 of 1074 port registers over

Only these lines of that run are recorded here. Its other A0 figures and
its B0 were not read.

.. list-table::
   :header-rows: 1

   * - figure
     - run n8 made again, after the timing ECO
     - whole run of ``ae31bcf``, A0's sign-off
   * - setup at SS
     - -54.0 / -2,883.8 ps (flow's extraction)
     - -49.6 / -760.2 ps, 41 endpoints
   * - transition at SS over 100 ps
     - 125 nets, worst 358 ps
     - 21 pins, worst 124.6 ps
   * - port registers from their mean at SS
     - 37.8 ps (clock tree estimate)
     - 52.6 ps, 5 of 1,074 over 50 ps
   * - cell area
     - 15,898 um2
     - 15,952 um2

The worst setup path is the one that the timing ECO left (section above).
Sign-off's total is about a quarter of the flow's after the timing ECO. The
slew passes, the threshold swaps and sign-off's own extraction lie between
the two figures and were not told apart.

The port registers over the limit are the five that the clock tree stage
put on one late leaf behind ``trap_ready``. Its report, from run n8 built
again from an empty build folder at commit ``ae31bcf``, gives them
with their setup before the leaf and the spread at SS on its estimate:

.. code-block:: text

   u_dispatch.u_trap_queue.port_read$_SDFF_PN0_ (setup -50.3 ps, launched paths 531.9 ps, 2 of 2 buffers)
   u_dispatch.u_trap_queue.read_want$_SDFF_PN0_ (setup -43.9 ps, launched paths 218.5 ps, 2 of 2 buffers)
   u_dispatch.u_trap_queue.count[7]$_SDFF_PN0_ (setup -39.1 ps, launched paths 235.1 ps, 2 of 2 buffers)
   u_dispatch.u_trap_queue.count[5]$_SDFF_PN0_ (setup -25.0 ps, launched paths 210.3 ps, 2 of 2 buffers)
   u_dispatch.u_trap_queue.count[6]$_SDFF_PN0_ (setup -13.9 ps, launched paths 236.5 ps, 2 of 2 buffers)
   core_clk ss port registers: 390.2 to 446.2 ps, at most 37.8 ps from the mean (u_dispatch.u_trap_queue.count[5]$_SDFF_PN0_/CLK), over 1096

The leaf is useful skew for ``trap_ready``'s budget (record "Useful skew
behind trap_ready"), and the stage's port balance moves only registers that
arrive early. On the flow's extraction of the first route (run n8 built
again), read midway between early and late arrival as the flow's reports
take it, the five arrive 38.6 to 38.7 ps after the port registers' mean,
and the next port registers 23.3 ps after it. Sign-off reads 52.6 ps on the
final layout. Without the leaf these registers missed setup by 13.9 to
50.3 ps on the estimate, so the port-skew limit and ``trap_ready``'s budget
pull them apart.

Both worst transitions are on one net, the output of tracker entry 42's
``completion_bits[17]`` (an SDFHx1 at x 317.6, y 60.8 um). On the clock
tree stage's database its loads are the next flop of its scan chain
(entry 29's ``completion_bits[17]``) and ``_080920_``, whose instances are
placed 0.4 and 8.3 um from the flop's. On the flow's extraction of the
first route (run n8 built again) the net has 2.19 fF of wire and 53.6 ps
at all three pins. After the timing ECO, which upsized ``_080920_`` to
OAI22x1 and moved it 2.4 um further east, the net has 7.72 fF of wire and
126.3 ps at ``_080920_/A2``. Of the 125 nets over 100 ps after the ECO,
five are driven by scan flops (SDFHx1, two loads each, 100.1 to 126.3 ps).
A0's slew stage upsizes no flop and buffers a net only by splitting
its loads into clusters. The databases of that run's slew passes and route
stage were not read, so the other pins of the 21 are not named here.

``bench_completion_cycles`` is a figure of the head RTL's bench, which the
record still held at release 1.0's 15. ``signoff run --only bench
--record`` renewed it to 14 for both configurations (bench 16 of 16 each).
The cell area and the excepted endpoints can be renewed only by a whole run
with ``--record``. Sign-off's early run (``--early``) on the stitched
database of run n8, built again, also gives 13,124 excepted endpoints. Every other item is a row of the pending list with its
figure and cause. No change to the flow followed, and none of these misses
has been mended.
