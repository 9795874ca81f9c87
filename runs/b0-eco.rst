B0 ECO on A0's routed database
==============================

Runs: ``make b0 THREADS=4 B0_FROM=<A0 route folder>`` on the routed database
of the clean build of commit ``b26181d`` (the one behind record "Clean build and
full sign-off"), with the script as it stood at each trial. A new A0 database
follows, and the final B0 run is made on it.

What B0's figures catch on A0
-----------------------------

The script's first report (``build/b0/route/before.txt``) reads A0's database
with A0's extraction and B0's constraints. Hold moves by the 5 ps of extra
uncertainty, and the 75 ps limit catches about 1,300 nets that A0's 100 ps
limit let through.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst / total (ps)
     - -32.3 / -437.1
     - +177.3 / 0
   * - hold, worst / total (ps)
     - -3.6 / -10.3
     - -14.7 / -485.8
   * - hold endpoints under 0 ps
     - 5
     - 326
   * - signal nets over 75 ps (of them over 100 ps)
     - 1,240 (83)
     - 101 (13)
   * - port nets over 75 ps
     - 57 (1)
     - 0
   * - ``scan_en`` tree nets over 75 ps
     - 17 (11)
     - 14 (11)
   * - clock nets over 75 ps
     - 9 (4)
     - 8 (3)

The clock nets are frozen, so B0 cannot touch them. They break the 75 ps
clock limit in A0 too.

The sign-off command reads the same on A0's database with B0's configuration
(``signoff run signoff/bdec_b0.toml -D build=<A0 build> -D b0=<A0 build>
--only slack,electrical -j 4``, 6.5 min), and adds TT:

.. code-block:: text

   fail slew/func/SS: 5394 pins over; worst u_dispatch.u_s10_gate.u_icg/SE 0.273 ns (at most 0.075)
   fail slew/func/TT: 798 pins over
   fail slew/func/FF: 614 pins over
   fail setup/func/SS: -0.032296 ns (at least 0), u_table_port.slot_data[46]$_DFF_P_/QN to u_lookup.s9_data[46]$_DFF_P_/D; 49 of 32325 endpoints miss
   fail hold/func/SS: -0.003575 ns (at least 0), ... to u_dispatch.u_tracker.entry[58].generation_bits[1]$_DFF_P_/SI; 4 of 32032 endpoints miss
   fail hold/func/TT: -0.004353 ns (at least 0), ...; 22 of 32032 endpoints miss
   fail hold/func/FF: -0.016495 ns (at least 0), trap_ready to u_dispatch.u_trap_queue.bank[2].u_regfile.u_ram/raddr_in[1]; 334 of 32032 endpoints miss

Shift mode reads the same pins and nearly the same endpoints. The setup miss
at SS is A0's own, and B0 has to keep it from growing.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
     - change
   * - 1
     - ``[ERROR EST-0104] inconsistent parasitics state`` at the first
       ``repair_design``: fill was removed and the global router started after
       the parasitics were read
     - fill out and the incremental global route started before the
       parasitics are read
   * - 2
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads``: the clock
       gates were dont_touch, and a dont_touch gate also refuses a buffer at
       its ``SE`` pin
     - clock nets and clock buffers stay dont_touch, the gates are checked
       after the repair instead
   * - 3
     - repair and legalization ran: 3,284 instances changed (4.35%, over the
       4% limit). The incremental global route ran. The detailed route went
       over the whole block (14 min for the first iteration, 16,620
       violations, then 913) and stopped in the third iteration with
       ``[ERROR DRT-1231] Pin
       u_dispatch.u_completion_queue.entry\[2\].record\[27\]$_DFF_P_/SI does not
       have access point``, the trap that A0's ECO stage met
     - drivers are upsized first; new and resized cells keep a free site on
       each side; a stop of the incremental route falls back to routing every
       signal net
   * - 4
     - ``EST-0104`` again, after the driver upsizing
     - A0's extraction is read again over fresh estimates after it
   * - 5
     - repair and legalization ran: 2,993 instances changed (3.96%). The
       detailed route again went over the whole block, with 17,211
       violations after its first iteration, and the kernel stopped it for
       memory in the second (28 GB resident at 4 threads, on a machine shared
       with other runs)
     - open

In trial 3 the repair did this:

.. code-block:: text

   [INFO RSZ-0034] Found 1305 slew violations.
   [INFO RSZ-0039] Resized 282 instances.
   [INFO RSZ-0038] Inserted 1840 buffers in 1285 nets.
   [INFO RSZ-0046] Found 1127 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1148 hold buffers.
   nets to route again: 5755

In trial 5, with the drivers upsized first:

.. code-block:: text

   drivers upsized for slew: 892
   [INFO RSZ-0034] Found 572 slew violations.
   [INFO RSZ-0039] Resized 110 instances.
   [INFO RSZ-0038] Inserted 820 buffers in 565 nets.
   [INFO RSZ-0046] Found 1137 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1156 hold buffers.
   nets to route again: 5603

The hold repair starts from -67.3 ps at ``u_lookup.u_l2.u_ram/wd_in[14]`` in
both trials, against -14.7 ps on A0 before the slew repair. The buffered
nets are timed on placement estimates until they are routed, and those are
faster than the extraction, so part of these 1,137 endpoints may not fail
once B0 is extracted.

What is open
------------

No trial has reached a routed B0 database yet, so B0 has no sign-off figures
and no GDS or views. Two things stand in the way.

* The incremental route is not incremental in the detailed router. After
  ``global_route -end_incremental`` every net has a guide, and
  ``detailed_route`` works over the whole block for as long as A0's full
  route did, and with more memory. It stopped once on a pin without an access
  point (trial 3) and once for memory (trial 5). The fallback in the script,
  every signal net routed again with all cells in place, has not been reached
  in a trial. Since the incremental route costs as long as a full one and
  failed twice, the script's default is now to route every net but the clock
  nets again (``B0_ROUTE=every``), which is how A0's ECO stage routes. That
  is a wider re-route than the changed nets: the cells and the clock wiring
  stay, the other signal wiring is new.
* The count is close to the limit (3.96% in trial 5), and over half of it is
  hold buffers placed on estimates. A second round would be more exact: the
  slew repair and its route first, then extraction in its own session, then
  the hold repair on extracted parasitics and a second route.

Not run: the sign-off command on a B0 database (timing, equivalence with A0's
netlist, frozen, goals), ``signoff/frozen_b0.tcl`` on a B0 database (its
bad-input test passes on A0), ``make b0-gds`` and ``make b0-views``.

Run on the build of commit 8b558ce
----------------------------------

Run: ``make b0 b0-gds b0-views THREADS=8`` with ``B0_FROM`` set to the routed
database of the build of commit ``8b558ce`` (record "Build of commit
8b558ce"), the B0 files of commit ``32975f2`` laid over that commit's
checkout. That A0 was built before the 25% slew margin, so it shows what B0
meets when A0 repairs slew to the 100 ps limit only.

What B0's figures caught on that A0 (the script's first report, A0's
extraction, B0's constraints):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst / total (ps)
     - -28.6 / -445.3
     - +171.9 / 0
   * - hold, worst / total (ps)
     - -7.6 / -16.4
     - -8.6 / -435.9
   * - hold endpoints under 0 ps
     - 6
     - 283
   * - signal nets 75 to 100 ps (over 100 ps)
     - 1,116 (74)
     - 91 (7)
   * - port nets 75 to 100 ps (over 100 ps)
     - 52 (0)
     - 0 (0)
   * - ``scan_en`` nets 75 to 100 ps (over 100 ps)
     - 11 (6)
     - 4 (4)
   * - clock nets 75 to 100 ps (over 100 ps)
     - 5 (1)
     - 1 (0)

The repair then upsized 885 drivers, resized 30 cells and inserted 907
buffers in 527 nets for slew, and inserted 933 hold buffers (13 more cells
resized), about 2,770 changed instances before legalization. Against the
69,514 cells and macros of that A0 (fill and taps aside) that is 3.98%, at
the 4% limit, so the A0 flow now repairs slew to 75 ps (plan, section Repair
margins for B0). The legalization moved only the 2,755 new and resized cells.

The detailed route (every signal net again, cells and clock wiring kept)
reached 40% of its second iteration with 23,400 markers and 36 GB after 50
minutes at 8 threads, and was stopped there to keep memory for the sign-off
run of A0 beside it. So this run, too, has no routed B0 database, no count
from the script's own report, no sign-off figures and no GDS or views. The
clock nets over 75 ps are frozen with the tree and cannot be repaired by B0.

Headroom on the A0 of the build of commit 451a1c4
-------------------------------------------------

A0's route after the ECO and the threshold swaps at their first 3 ps target
(record "Threshold swaps after the ECO's route"; setup +3.0 ps at SS, hold
+13.1 / +1.5 ps at SS / FF under A0's constraints; the A0 that sign-off later
passed on timing has 62 more swaps and no other change) was read by the B0 script under B0's constraints, and
the script ran through its repair, legalization and count of changed
instances. It was stopped there, before routing, by a probe that ends the
session at that point (``make run-script`` with ``eco/b0.tcl``, 4 threads,
about 5 minutes). The figures are the script's own (``before.txt`` and its
count):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst / total (ps)
     - +3.0 / 0
     - +187.8 / 0
   * - hold with 10 ps uncertainty, worst / total (ps)
     - +8.1 / 0
     - -3.5 / -69.1
   * - hold endpoints under 0 ps
     - 0
     - 101
   * - signal nets 75 to 100 ps (over 100 ps)
     - 174 (4)
     - 10 (3)
   * - port nets 75 to 100 ps (over 100 ps)
     - 16 (2)
     - 2 (0)
   * - ``scan_en`` nets 75 to 100 ps (over 100 ps)
     - 10 (5)
     - 9 (1)
   * - clock nets 75 to 100 ps (over 100 ps)
     - 0 (0)
     - 0 (0)

The repair upsized 151 drivers and gave 63 nets one buffer for slew,
inserted 111 buffers in 81 nets (the resizer's slew repair), and 1,219 hold
buffers for 1,226 endpoints under B0's 2 ps hold margin. Changed instances:
1,393 added, 152 resized (88 of them also moved), none removed or only
moved: 1,545 of A0's 90,816 instances without fill and taps, 1.70% against
the 4% limit; 3,068 nets would be routed again. The A0 repair margins (75 ps
slew, 5 ps over the hold uncertainty) leave B0 well inside its limit, and no
clock net is over 75 ps, which B0 could not have changed. The nets over 75 ps
here were under 75 ps on the ECO's estimates before its route; the route of
every net moved them.

Run on the A0 after the slew stage
----------------------------------

Run: ``make -o build/route/bdec.odb b0`` (8 threads, ``B0_ROUTE`` changed,
script of commit ``26e74e8``) on A0's routed database of the build behind
record "Slew stage after the ECO's route" (the A0 that sign-off passed on
timing and transition). What B0's figures caught on that A0 (the script's
first report, A0's extraction, B0's constraints):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst / total (ps)
     - +2.8 / 0
     - +187.6 / 0
   * - hold with 10 ps uncertainty, worst / total (ps)
     - +8.1 / 0
     - -3.5 / -69.5
   * - hold endpoints under 0 ps
     - 0
     - 102
   * - signal nets 75 to 100 ps (over 100 ps)
     - 168 (0)
     - 5 (0)
   * - port nets 75 to 100 ps (over 100 ps)
     - 15 (0)
     - 0 (0)
   * - ``scan_en`` nets 75 to 100 ps (over 100 ps)
     - 9 (0)
     - 2 (0)
   * - clock nets 75 to 100 ps (over 100 ps)
     - 0 (0)
     - 0 (0)

The repair upsized 149 drivers and gave 48 nets one buffer for slew, the
resizer's slew repair inserted 108 buffers in 85 nets, and the hold repair
1,220 buffers for 1,227 endpoints under B0's 2 ps margin. The legalization
moved the 1,525 new and resized cells only, and 3,036 nets lost their wires.
The detailed route of those nets (over the others' wires) went over the whole
block: 5,222 violations after its first iteration (about 20 minutes, 38 GB).
In the second iteration, about 35 minutes in, it stopped with DRT-1231 on two
scan-enable pins at once
(``u_dispatch.u_completion_queue.entry[6].record[95]/SE`` and
``u_dispatch.u_wait_queue.entry[15].payload_bits[150]/SE``). The retry
cleared the first pin's net only, which would have stopped the next attempt
on the second pin, so the run was stopped, the retry now clears every pin
that the router names, and B0 was started again.

The second start (retry of commit ``cfd9675``) repeated the repair exactly
and stopped on the same two pins about 35 minutes into its route. The retry
then removed the wires of both pins' nets (``scan_en_leaf_625_net`` and
``scan_en_leaf_677_net``, unchanged leaf nets of the scan-enable tree) and
routed the changed nets again: 5,368 violations after the first iteration,
129 after the third, and the later iterations cleared none of them (the
router ends at 129: shorts on M2, M3, M4, M6 and M7, end-of-line keep-out and
spacing on M2, M4 and M6, cut spacing at V3 to V6). The script wrote its DEF,
netlist, SPEF and report and then stopped on the markers, as it should, and
make removed the database it had written (its rule deletes a target whose
recipe fails). The stage took about 80 minutes.

The script's report (``build/b0/route/b0.txt``), B0's constraints, B0's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - B0
     - limit
   * - changed instances
     - 1,525 of 90,860 (1.68%): 1,376 added, 149 resized (86 of them also
       moved), none removed or only moved
     - 4%
   * - router markers
     - 129
     - 0
   * - setup at SS, worst / total (ps)
     - -16.4 / -193.2 (19 endpoints, the wait queue's ``blocked`` bits and
       the tracker's ``trap_pick_valid`` at the worst)
     - 0
   * - hold at SS / FF with 10 ps uncertainty (ps)
     - +9.0 / +1.6, 0 endpoints under 0
     - 0
   * - nets over 75 ps at SS (over 100 ps)
     - signal 20 (1), port 2 (0), ``scan_en`` 3 (2), clock 0
     - 0
   * - nets over 75 ps at FF (over 100 ps)
     - signal 1 (1), ``scan_en`` 3 (1), clock 0
     - 0
   * - hold buffers
     - 4,626 cells, 3.17% of cell area
     - under 8%

So B0 meets hold with its 10 ps and its count, and misses setup at SS by
16.4 ps, transition on 28 nets at SS and 129 router markers. The setup loss
comes with the hold and slew buffers on the wait queue's paths, which B0's
script does not repair for setup after its route, as A0's flow does with its
final stage. What B0 needs next: the threshold swaps of A0's final stage on
B0's routed database, the slew stage's buffer trees for the nets still over
75 ps, and a route that clears the 129 markers (the markers' nets routed
again from their guides, or ``B0_ROUTE=every``). No B0 sign-off, GDS, views
or frozen check has run on it.

B0 in stages on the A0 after the slew stage
-------------------------------------------

The run above left B0 with setup -16.4 ps at SS, 28 nets over 75 ps and 129
router markers that its route of the changed nets did not reduce through 60
more iterations (each took under a second: the router found nothing to work
on). B0 is now a chain of stages, each with its own database under
``build/b0`` (commit ``2fa4ae6``):

* ``eco``: ``eco/b0.tcl``, the repair as before, then every signal net but
  the clock nets routed again along its guides (``B0_ROUTE=every``, the way
  A0's ECO stage routes, which ended with 0 markers on this A0), extraction;
* ``slew`` and ``final``: A0's slew stage and threshold swaps under B0's
  constraints and margins;
* ``route``: A0's route stage (fill, database, DEF, netlist, extraction);
* ``eco/b0_report.tcl``: the count of changed instances on the finished
  database against A0's list of instances, which the ``eco`` stage writes,
  and B0's margins by class.

A stage whose route ends with markers now keeps its database as
``bdec_markers.odb`` before it stops, out of reach of make's rule that
deletes a failed target.

Run 1: ``make -o build/route/bdec.odb b0`` (8 threads), on the same A0 as
above.

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - nets over 75 ps at SS / FF
   * - eco
     - the same repair as above (1,525 instances, 1.68%); route of every
       signal net along its guides: 37,646 violations after the first
       iteration, 0 after the sixth; 67 minutes for the stage, 56 of them
       in the route
     - -16.5 / -189.6
     - +8.5 / 0.0
     - 77 / 7 (633 over 70 ps at SS)
   * - slew (nets over 70 ps, target 65 ps, repeaters 40 um apart)
     - 417 drivers upsized, 62 nets split; 1,106 changed nets routed over
       the others' wires, 0 markers (26 minutes of route)
     - -66.1 / -661.8
     - +8.7 / -0.6
     - 32 / 2
   * - final (threshold swaps to 8 ps)
     - 123 cells to SLVT in 28 passes, none undone; 4 endpoints left
     - -13.8 / -35.8
     - +8.7 / -0.6
     - 32 / 2
   * - route, report
     - fill, extraction; 2,146 of 90,860 instances changed (2.36%: 1,489
       added, 657 resized)
     - -13.8 / -36.5
     - +8.7 / -0.6 (one endpoint under 0 at FF)
     - 32 / 2

The slew stage's selection at 70 ps took in 633 nets where 77 were over the
limit, and its repeater chains went onto nets of 70 to 75 ps on critical
paths: the worst path after the stage, ``u_dispatch.s10_alloc_valid`` to
``u_dispatch.u_doorbell_link.credits[1]``, runs through two chains of three
``BUFx6f`` each (``slew_split_61`` to ``63`` behind a ``BUFx24`` on a net of
73.1 ps, ``slew_split_86`` to ``88`` behind a ``BUFx24`` on a net of 71.9
ps), about 90 ps a chain. Unchanged nets keep their wires in that stage, so
a net under the limit stays under it and need not be selected. Of the 32
nets still over 75 ps after it, a probe on the route stage's database
(``openroad`` with the flow's procedures, 8 threads) found three kinds:
nets driven by a scan flop (``SDFHx1``; the stage keeps flops at their size,
since a larger flop loads the frozen clock tree), ``AND3x1`` drivers with
eight loads within 5 um (no larger ``AND3`` reached the 65 ps target, and
the loads are too close to split), and nets whose upsized driver moved in
legalization and was routed longer. It also found 145 hold endpoints at FF
under B0's 2 ps margin on the extraction, against 0 under the margin on the
repair's estimates.

So for run 2 the slew stage selects the nets over B0's 75 ps limit only
(target 70 ps, A0's 50 um repeater spacing), gives a net that is still over
after the stronger driver and the split one buffer beside its driver, and
gives each hold endpoint under 2 ps at SS or FF a delay cell of its own
unless its setup slack at SS is under 30 ps. These two steps are switched on
for B0 only (``SLEW_BUFFER_REST``, ``SLEW_MEND_HOLD``), so A0's slew stage
runs as before.

Run 2: the slew stage at the limit (commit ``100eed0``'s settings, one pass,
before the fix below), from run 1's ``eco`` database
(``make -o build/route/bdec.odb -o build/b0/eco/bdec.odb b0``, 8 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - nets over 75 ps at SS / FF
   * - slew (nets over 75 ps, target 70 ps, repeaters 50 um apart, one
       buffer beside the driver for the rest)
     - 77 nets selected: 53 drivers upsized, 16 nets split, 8 nets given
       one buffer; 184 changed nets routed, 0 markers; 0 hold endpoints
       mended (see below)
     - -16.0 / -179.6
     - +8.3 / +0.6
     - 8 / 0
   * - final
     - 19 cells to SLVT in 2 passes, none undone; 1 endpoint left under the
       8 ps target
     - +0.7 / 0
     - +8.3 / +0.6
     - 8 / 0
   * - route, report
     - fill, extraction; 1,636 of 90,860 instances changed (1.80%: 1,421
       added, 215 resized)
     - -3.2 / -3.2 (``fwr_ready``, an output whose budget counts from the
       register chosen when the SDC is read, which this stage does ahead of
       its extraction)
     - +8.3 / +0.4
     - 8 / 0

The eight nets left over 75 ps (75.1 to 81.5 ps at SS) are nets that this
stage built or re-routed, judged on estimates before their route, and the
``fwr_ready`` path lost its margin to the stage's one repeater on
``net13624`` (75.4 ps before). The hold step mended nothing although 132
endpoints at FF lay under 2 ps: the timer names an endpoint without the
database's escapes before brackets (``entry[11]`` for ``entry\[11\]``), so
the step found no terminal for any register in an array and passed over it
without a word. The final stage's search for a path's cells and an
endpoint's register had the same fault. Both now go from the timer's pin
object to the database terminal, and in the hold step a terminal that is
not found stops the stage. A probe of the fixed step on run 2's slew database (``openroad``
with the flow's procedures, 8 threads) mended 131 endpoints with one
``HB1xp67`` each (hold at FF from +0.6 to +1.9 ps), none left for its setup
slack. A second pass of the slew stage (``slew2``) on the first pass's
extraction now follows, for the nets that the first pass built.

Run 3: the fixed hold step and the second pass (commit of this record),
from run 2's ``slew`` database
(``make -o build/route/bdec.odb -o build/b0/eco/bdec.odb -o
build/b0/slew/bdec.odb b0``, 8 threads). The ``eco`` and ``slew`` databases
were kept, so the first pass is run 2's, without a hold step that worked; a
clean build runs it with the fixed step. The first start of ``slew2`` stopped
at its hold step on ``[ERROR STA-0116] -buffer_cell must be a single lib
cell`` (with two corners loaded, the cell's name gives two Liberty cells;
the step now passes the name), and the fix was checked by the probe above
before the stage ran again.

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - nets over 75 ps at SS / FF
   * - slew2
     - 8 nets selected: 6 drivers upsized, 2 nets split; 131 hold endpoints
       mended, none left for setup; 278 changed nets routed, 0 markers (about
       37 minutes)
     - -16.4 / -186.3
     - +9.7 / +1.9
     - 0 / 0 (558 between 70 and 75 ps at SS)
   * - final
     - 23 cells to SLVT in 2 passes, none undone; 1 endpoint left under the
       8 ps target
     - +1.7 / 0
     - +9.7 / +1.9
     - 0 / 0
   * - route, report
     - fill, extraction; 1,777 of 90,860 instances changed (1.96%: 1,554
       added, 223 resized, 115 of them also moved; none removed or only
       moved); 4,757 hold buffers, 3.22% of cell area
     - -2.8 / -2.8 (``fwr_ready``, read with the SDC ahead of the extraction)
     - +9.7 / 0.0
     - 0 / 0

Then ``make b0-gds`` (12 s), ``signoff run signoff/bdec_b0.toml -j 8
--record`` (about 25 minutes), and beside it ``make b0-views b0-frozen
b0-frozen-faults`` (same ``-o`` options): the B0 views (LEF, Liberty at SS
and FF each in its own session, netlist, SDC, SPEF at SS and FF) were
written, B0's own frozen check passed (13 macros in place, 107,418 supply
shapes in both, none missing or new) and its bad-input test rejected the
changed database.

Sign-off of B0: **SIGNOFF OPEN bdec_b0, 28 passed; open: drc** (M4.W.5, 412
markers in the sampled windows, listed under its own row with A0's cause);
not applicable: antenna, rebuilt, levels, faults, record (the first B0
figures were written to ``runs/signoff.csv``). Excerpt of its report:

.. code-block:: text

   setup/func/SS       0.000264 ns, trap_ready to u_dispatch.u_trap_queue.port_read
   setup/func/TT       0.12886 ns;  setup/func/FF 0.19701 ns
   output_setup/func/SS 0.010583 ns, u_core_reset_sync.stage2 to fwr_ready
   hold/func/SS        0.009686 ns;  hold/func/TT 0.004691 ns
   hold/func/FF        0.001861 ns, entry[66].completion_bits[18] to entry[64].completion_bits[18]/SI
   slew/func/SS        0 pins over; worst place30987/A 0.07485 ns (at most 0.075)
   slew/func/TT        0 pins over; worst 0.0695 ns;  slew/func/FF worst 0.06903 ns
   clocks slew/func/TT 43.716 ps (at most 60)
   port_skew/func/SS/core_clk 0.036334 ns (at most 0.05); TT 0.027918; FF 0.023156
   drop/VDD 0.92286 %, drop/VSS 1.7054 % (at most 2)
   frozen: clock_tree, logic, ports, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
   goal b0_changed_pct 2.0826 (at most 4)
   fail rule/M4.W.5: 412 of 'Min. horizontal width of M4 : 44nm' [open]

The shift mode gives the same hold figures and passes setup with over 0.86
ns. Sign-off counts 2.08% changed against the placed cells less the added
ones, where the script counts 1.96% against A0's instances without fill and
taps; both are under 4%. The margins are thin: setup +0.3 ps at SS on
``trap_ready``'s path (A0: +2.4 ps), output setup +10.6 ps on ``fwr_ready``,
hold +1.9 ps at FF, and a worst transition of 74.85 ps at SS against 75.

Before and after, at the sign-off command's figures where it ran:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 under B0's constraints (B0 script's first report)
     - B0 (sign-off)
   * - setup at SS (ps)
     - +2.8
     - +0.3
   * - hold at SS / FF with 10 ps uncertainty (ps)
     - +8.1 / -3.5 (102 endpoints under 0 at FF)
     - +9.7 / +1.9
   * - nets over 75 ps at SS / FF
     - 192 / 7
     - 0 / 0 (worst 74.85 ps at SS)
   * - changed instances
     - 
     - 1,777 of 90,860 (1.96%; sign-off 2.08%)

``make BUILD=build/b0 -o build/b0/route/bdec.odb scan-shift targets`` (now
``make b0-own-checks``, 3.5 minutes) on the same database: shift through all
16 chains (18,004 flops) with 0 mismatches, with the hold step's delay cells
on 131 scan inputs in the chains; targets pass: utilization 63.6%, SLVT 2.0%
(1,831 cells), hold buffers 3.22% of cell area, core_clk transition 74.1 ps
at SS (limit 75 ps), ring_clk 61.5 ps.

The route stage (and B0's report) then read the SDC after the extraction,
as the slew and final stages do, and both route stages ran again from their
final stages' databases (``make -o build/final/bdec.odb route``, then B0's
route stage and report). Each wrote a database byte for byte equal to the
one signed off (same SHA-256), so the sign-off figures above stand. The
route stages now read setup at SS +1.7 ps for B0 (was -2.8 ps on
``fwr_ready``) and +1.0 ps for A0 (was +2.8 ps), against sign-off's +0.3
and +2.4 ps; hold and transition are unchanged.

The report's stop above the limit was seen to fail on a bad input: run on a
copy of B0's routed database with ``B0_CHANGE_MAX_PCT=1``, ``eco/b0_report.tcl``
stopped with ``1.96% of instances changed, above 1%``. The sign-off command's
goal ``b0_changed_pct`` is the check that signs the count off; this stop
only ends a flow run early.

Picture of B0's routed database (run 3), without fill, drawn as A0's by
``flow/picture.tcl`` and ``flow/render_layout.py``
(``make BUILD=build/b0 -o build/b0/route/bdec.odb build/b0/route/bdec.png``,
copied to ``runs/bdec_b0_route.png``). At this size it differs from A0's
picture only in the few added cells: B0 keeps A0's macros, clock tree and
placement.

.. image:: bdec_b0_route.png
