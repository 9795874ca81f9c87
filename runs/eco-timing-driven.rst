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
new cells. The stage removed that net's wires and started the route again,
which begins with a first iteration over the whole block; that restart was
running when this record was written, so the ECO'd database, its extracted
timing and its sign-off are not in.

The B0 script already kept a free site on each side of every new and
resized cell for this reason. The A0 stage now does the same, through the
same procedure in ``flow/eco_common.tcl`` (``place_changed_cells``); this
has not been run yet.
