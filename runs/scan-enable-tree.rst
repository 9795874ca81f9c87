Shift enable tree
=================

Trials: ``flow/scan_stitch.tcl`` through ``make run-script`` at 4 threads on the
detailed placement of the clean build, then ``flow/scan_modes.tcl`` on the
stitched database of the clean build (before) and on the final trial (after),
in both modes at SS and at FF. ``flow/cts.tcl`` then ran at 4 threads on the
final trial. The stitch stage itself (``make stitch`` at 8 threads) was not run
here. Timing uses placement parasitics, with ideal clocks before the clock tree.

Cause
-----

Sign-off of the clean build found 320 pins over the 100 ps transition limit at
SS, the worst at a clock gate's test enable:

.. code-block:: text

   fail slew/func/SS: 320 pins over; worst u_dispatch.u_s10_gate.u_icg/SE 0.273 ns (at most 0.1)
   u_dispatch.u_wait_queue.entry[8].u_payload_gate.u_icg/SE    0.100000    0.186423   -0.086423 (VIOLATED)

Its slew report (the same list in both modes) holds 73 test enables among the
320 pins: 54 clock gates and 19 scan flops. The other 247 are functional and
clock nets up to 159 ps (``u_record_gate.u_icg/ENA``, repair buffers, port
buffers, clock leaves), which this change does not touch.

Both SDCs hold ``scan_en`` by case analysis, so ``repair_design`` in the clock
tree and ECO stages leaves every net below the port buffer alone. The only
buffering came from the repair stage, which lifts the case analysis for one
``repair_design`` call. That call built a chain rather than a tree: 670 buffers
(BUFx12f to BUFx24) up to 77 levels deep, each feeding 12 to 34 enables
besides the next buffers, with an insertion delay of 39 ps to 3.28 ns at SS.

On the stitched database that chain still met the limit (45.7 ps at the
enables, 31.6 ps at ``u_s10_gate``). The clock tree stage then moves all 278
clock gates to the middle of their registers, and nothing buffers the wires
from the old leaves to the gates' new places. We did not run the clock tree
stage on the old database to confirm that this is the whole cause.

Fix
---

The stitch stage now removes the old buffers below ``scan_en_root``, moves the
clock gates to their registers itself, and clusters the 15,593 enables by
location into 793 leaves (BUFx12, 20 enables), 80 branches (BUFx16f, 10
leaves) and 20 trunks (BUFx24, 4 branches). A spine of 19 BUFx24, one every
25 um along the middle of the strip, carries the enable east from the port
buffer. The plan gives the structure (section Clock gating and scan).

The first trials were too weak or too long for the wire resistance of the
estimate. The first stopped the stage with the new slew check, and the second
passed with too little room:

.. code-block:: text

   BUFx4 leaves, BUFx8 branches, BUFx12 spine at 50 um:
     scan_en spine slew 83.4 ps is over 75 ps
     scan_en leaf slew 106.5 ps is over 75 ps
   BUFx12 leaves, trunks of six, BUFx24 spine at 50 um (passed, too close):
     spine 67.2 ps, trunk 72.0 ps, branch 44.9 ps, leaf 47.0 ps

Final stage report:

.. code-block:: text

   scan_en level  buffers  fanout  worst slew (ps)
   spine              19       5       39.1
   trunk              20       4       60.4
   branch             80      10       44.4
   leaf              793      20       47.0
   scan_en insertion delay 230.3 to 881.2 ps

Two runs with the final tree gave identical databases, and ``scan_chains.txt``
is unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SE pins over 100 ps at SS
     - 73 of sign-off's 320 (routed ECO); 0 (stitched)
     - 0 (stitched)
   * - worst slew at SE pins, SS / FF
     - 273 ps (sign-off); 45.7 / 39.8 ps (stitched)
     - 47.0 / 32.1 ps
   * - worst slew at tree buffer inputs, SS / FF
     -
     - 60.4 / 57.2 ps
   * - insertion delay, SS / FF
     - 39 to 3,282 / 22 to 2,045 ps
     - 230 to 881 / 135 to 535 ps
   * - shift setup WNS, SS / FF
     - +848.8 / +918.3 ps
     - +848.8 / +918.3 ps
   * - shift hold WNS, SS / FF
     - +31.2 / -9.0 ps (5 endpoints)
     - +31.2 / -9.0 ps (5 endpoints)
   * - shift hold at SI pins, SS / FF
     - +43.4 / +18.2 ps
     - +43.4 / +18.2 ps
   * - functional setup WNS / TNS at SS
     - -31.5 / -242.8 ps, 26 endpoints
     - -31.6 / -276.0 ps, 28 endpoints
   * - functional hold WNS at FF
     - -9.0 ps (5 endpoints)
     - -9.0 ps (5 endpoints)

Shift timing is the same before and after, because ``scan_en`` is a constant in
that mode and the tree only adds cells beside the chains. The five FF hold
misses were there before the tree, and the clock tree stage repairs hold.

After the clock tree stage
--------------------------

The clock tree stage moves the 278 gates again, each back to the middle of its
registers, and repairs everything else. On the trial its database still showed
at most 47.0 ps at the enables and 60.4 ps at the tree's buffer inputs at SS,
with none over 75 ps. Its own report, beside the clean build's at 8 threads
(so not an exact comparison):

.. code-block:: text

   trial, 4 threads                                  clean build, 8 threads
   ss setup: worst slack -12.2 ps, TNS -140.8 ps     -13.5 ps, -111.7 ps
   ss hold: worst slack 5.1 ps                       -13.8 ps
   ff hold: worst slack -31.4 ps, TNS -281.2 ps      -68.2 ps, -3778.5 ps
   hold buffers 9532, 7.83% of cell area             9060, 7.47%
   worst clock transition 155.1 ps                   146.2 ps

The project's scan shift simulation (``signoff/scan_shift``, the same commands
as ``make scan-shift``) passed on that database, with ``scan_en`` driven at the
port through the new tree:

.. code-block:: text

   15315 scan flops, 15315 in chains
   0 mismatches
   PASS

Misses and open points
----------------------

* Functional setup at SS has two new failing endpoints, by 0.1 and 0.3 ps:
  ``u_dispatch.bank_busy[0]`` and ``u_dispatch.u_completion_queue.dispatch_room``.
  Both sit at the east end with the existing misses. We have not traced whether
  the gate moves or the legalized tree buffers cause them. The clock tree
  stage's setup repair runs after this stage.
* OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
  shift figures above leave the gated registers untimed. Sign-off times them.
* The slews rest on placement parasitics. Routing, the ECO and sign-off have
  not been run with the new tree.
* The 247 other pins over 100 ps in the clean build's sign-off are outside the
  ``scan_en`` tree and stay open.
* The clock tree stage still moves the gates itself. If it ever puts them
  somewhere else, the stitch stage must follow, or the gates' leaves stretch
  again.
* The clock tree trial used 7.83% of the cell area for hold buffers, close to
  the 8% limit.
