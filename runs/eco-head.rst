Routed-database ECO of the head RTL, stopped
============================================

Run: ``make eco`` at 8 threads (commit ``3f8ff16``) on the detailed route of
the head RTL (commit ``bc6a36b``, per-layer global-route adjustments, record
"Global-route layer adjustments"), with ``REPAIR_TNS`` 10 and
``ECO_ROUTE`` changed.

The extracted routed database read:

.. code-block:: text

   routed, extracted, before the ECO
   ss setup: worst slack -116.6 ps, total negative slack -10158.8 ps
   ss hold: worst slack -16.6 ps, total negative slack -258.3 ps
   ff setup: worst slack 178.2 ps, total negative slack 0.0 ps
   ff hold: worst slack -19.9 ps, total negative slack -926.6 ps

The repair went as planned. The slew repair found 866 violations and put
1,050 buffers on 758 nets, which took the setup estimate to -168.4 ps. The
setup repair, on the worst 41 of 412 failing endpoints, then brought every
endpoint but four to its target:

.. code-block:: text

   [INFO RSZ-0094] Found 412 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 41 out of 412 (10.00%) violating endpoints...
       final |  0 | 1173 | 85 | 11 | 150 | +0.1% | -22.378 | -22.4 | -34.7 | 4 | u_dispatch.u_trap_queue.port_read$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 1173 instances: 240 up, 0 up match, 0 down, 933 VT

The hold repair took the worst hold slack from -19.7 to +3.9 ps, and
legalization moved 3,116 cells, up to 41.8 um. The four endpoints left are
the trap queue's read decision behind ``trap_ready``, the structural miss
of the clock tree stage.

The repair changed 6,945 nets. Their wires were removed and the detailed
router ran with every other net's wires in place, but its first iteration
went over the whole block as slowly as a fresh route (30% after 9.3 minutes
with 5,684 violations, against 7.2 minutes and 6,326 for the first route).
At that rate the ECO's route would have ended about two hours later, and
there would have been no time left for the sign-off. We stopped it and ran
fill, extraction, GDS, views and sign-off on the detailed route without the
ECO (``ROUTE_FROM=droute``, record "Sign-off of the head RTL without the
ECO").

Probe: the router's cost with few changed nets
----------------------------------------------

To see whether the route's cost follows the number of changed nets, we
removed the wires of 220 signal nets (every 400th) from the routed database
and ran the detailed router on it alone (8 threads, stopped at 40% of the
first iteration):

.. list-table::
   :header-rows: 1

   * - first iteration
     - fresh route
     - ECO, 6,945 nets without wires
     - probe, 220 nets without wires
   * - 20%
     - 4.0 min, 0 violations
     - 6.5 min, 0
     - 4.6 min, 0
   * - 30%
     - 7.2 min, 6,326
     - 9.3 min, 5,684
     - 6.7 min, 106

Pin access took 9.6 minutes before that in every run. So the first
iteration visits the whole block at the same cost however few nets changed,
and what the number of changed nets decides is how many violations the later
iterations must clear. An ECO that changes few nets should therefore route
in about 45 minutes (pin access, one full first iteration and short later
ones), and one with thousands of changed nets takes as long as a fresh route.

Open
----

* 933 of the 1,173 resized cells are threshold swaps, which keep the
  footprint and the pins. Leaving their nets' wires in place would cut the
  changed nets by up to half, and with them the violations that the later
  iterations must clear.
* The slew repair costs 50 ps of setup before the setup repair takes it back.
