Routed-database ECO with timing-driven routing
==============================================

The ECO stage of record "Routed-database ECO of the head RTL, stopped"
began with the resizer's ``repair_design`` at a 25 ps slew margin. On the
detailed route of the head RTL (flow of commit ``3f8ff16``, extracted
setup -116.6 / -10,158.8 ps at SS) it found 866 violations, put 1,050
buffers on 758 nets and took setup to -168 ps; the setup repair after it
came back to -22.4 ps on its estimates, but 6,945 nets changed and their
route ran as long as a fresh one.

Slew probes
-----------

The stage's steps were run on a copy of that database and its extraction
(``make run-script``, 4 threads, stopped before the detailed route). Each
row adds a step to the one above; the slew target is the SDC's 100 ps less
the 25 ps margin.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS, WNS (ps)
     - nets changed by the step
   * - extracted, before the ECO
     - -116.6
     -
   * - ``repair_design`` alone, as in the stopped ECO
     - -168
     - 758 nets buffered (1,050 buffers)
   * - drivers of nets over 75 ps resized to the smallest stronger cell of
       their kind that brings them under it
     - -109.3
     - 644 drivers
   * - one BUFx6f or BUFx12f beside the driver of each net still over 75 ps
     - -72.9
     - 245 nets
   * - the same, with BUFx12f halfway to the loads as a third try
     - -72.9
     - 257 nets
   * - ``repair_design`` after these
     - -90.4
     - 6 nets, 13 buffers

After the buffers, three pins were left over 75 ps by the timer on the
extraction: the ``cpl_hdr[19]`` output (123.5 ps, a net that the buffer step
then skipped because it drives a port), and two port buffers (85.0 and
77.5 ps). ``repair_design`` still buffered six nets: it judges the nets it
visits on placement estimates, which charge every wire the average layer
resistance, so a long net on M6 or M7 looks slow. On the worst path it put
a chain of four wire buffers (about 100 ps) on the long net from the
function compare's ``AO221x2`` toward the doorbell credits.

The stage now resizes, then buffers once (output-port nets included), and
does not run ``repair_design``; nets left over the target are counted in
its report. With output-port nets included the same probe buffered 258
nets, ended at -72.9 ps and left one net over 75 ps.

The build at commit ``c2aa923``
-------------------------------

The flow of this commit (stages of ``9db04ce`` through the detailed route:
late leaves behind ``trap_ready``, 48 um leaves, timing-driven global route)
routed the head RTL with no router markers in 2 h 10 min at 8 threads
(29,491 violations after the first iteration, then 4,680, 3,369, and 0
after the last). Extracted, before the ECO: setup -41.3 / -2,463.5 ps at SS
(against -116.6 / -10,158.8 ps on the flow of ``3f8ff16``), hold -9.7 ps at
SS and -14.9 ps at FF.

The ECO stage (``make eco``, 8 threads) resized 672 slow drivers and gave
248 nets one buffer; its setup repair on the worst tenth of 291 failing
endpoints ended with every endpoint above its 10 ps margin on its
estimates (741 cells resized, 667 of them threshold swaps, one buffer, one
clone, 45 pin swaps), and the hold repair put in 609 hold buffers for 624
endpoints and reached +5.0 ps. 3,545 nets changed (6,945 in the stopped
ECO); the cells that only changed threshold kept their places and wires.

Its detailed route of the changed nets over the other wires took pin access
and a first iteration over the whole block (15,420 violations after it, in
about 35 minutes), then 622 violations after the second. In the third it
stopped on a pin without an access point (DRT-1231), the scan input of
``u_lookup.l1_key[54].stored.key[2]``, a flop beside which the ECO had placed
new cells. That pin's net was one of the changed nets, so it had no wires
to remove, and the stage fell back to routing every signal net along its
guides, which begins with a first iteration over the whole block. That
route was stopped unfinished at the end of the session, so this ECO'd
database, its extracted timing and its sign-off are not in.

The B0 script already kept a free site on each side of every new and
resized cell for this reason. The A0 stage now does the same, through the
same procedure in ``flow/eco_common.tcl`` (``place_changed_cells``); this
has not been run yet.

The ECO with free sites beside new cells
----------------------------------------

``make eco`` ran again on the same detailed route with the stage of commit
``da54a78``: new and resized cells keep a free site on each side, and a
DRT-1231 stop on a changed net's pin removes the wires of every net with a
pin on a cell within 1.5 um of the pin's cell before the route runs again.
The repair gave the same figures as above (672 drivers resized, 248 nets
buffered, 741 cells resized by the setup repair, 609 hold buffers, 3,545
changed nets).

.. list-table::
   :header-rows: 1

   * - attempt
     - violations after iterations 0 and 1
     - stop in iteration 2
   * - 1, the changed nets over the others' wires
     - 16,386; 642
     - DRT-1231 on the scan input of
       ``u_lookup.l1_key[54].stored.key[2]`` again, a changed net (its
       driver is a hold buffer of the first route, ``hold52796``)
   * - 2, after removing the wires around that flop
     - 17,033; 1,283
     - DRT-1231 on the scan enables of
       ``u_dispatch.u_tracker.entry[34].completion_bits[21]`` and
       ``u_dispatch.u_completion_queue.entry[6].record[95]``

Each attempt costs about an hour before it stops, and the stop came in the
third iteration every time, on a scan flop's SI or SE pin (B0's first run
stopped the same way, on ``u_dispatch.u_completion_queue.entry[2].record[27]``
SI). The free sites did not prevent it, and clearing the neighbourhood moved
it to other pins. On the first route the same pin has one access point,
which pin access found again in every attempt (no pin without an access
point in its summary), so the stop comes from the router's later
iterations, not from a blocked pin; the cause inside the router was not
found. The third attempt was stopped at its start, and the stage now routes
every signal net again along its guides (``ECO_ROUTE = every``, and
``B0_ROUTE = every`` for B0), the way that routed the ECO of the build of
commit ``8b558ce`` to 0 markers.

The run with ``ECO_ROUTE = every`` (commit ``41665dc``) repeated the repair
with the same figures and began the route of every signal net along its
guides about 25 minutes in. After pin access, its first iteration left
32,203 violations (the first detailed route of this build: 29,491), its
second 4,316 (the first route: 4,680), and its third iteration ran past the
point where the routes of the changed nets had stopped, without a DRT-1231
stop, about 1 h 45 min into the route, and the route ended with 0
markers. The stage's report (``build/eco/eco.txt``, extracted after the
ECO): setup at SS -22.6 / -43.0 ps, hold +13.1 ps at SS and +1.5 ps at
FF, no net over 75 ps at SS, 3,406 hold buffers (2.36% of cell area),
utilization 63.3%, SLVT 1.8%. Setup still misses at SS by 22.6 ps; the
route stage, views and sign-off of this database were not run. The fresh
detailed route of the same build needed 2 h 10 min in all, so this route
would need about that again, and the ECO stage about 2 h 40 min from its
start. No ECO'd database of this build exists yet.
