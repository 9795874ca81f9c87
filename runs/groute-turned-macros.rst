Global route: pin access of the turned macros
=============================================

Run: ``make groute`` at commit ``d1aa955``, 4 threads, on the placement of
commit ``922d3cc``.

What we saw
-----------

The plan turns the two L3 banks (``fakeram_256x128``) and the two range-check
macros (``fakeram7_2048x39``) on their side, so that they fit the 99 um strip
with their pins toward the middle channel. The first global route stopped in
pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lookup.u_attributes.u_ram/rd_out[0] (fakeram7_2048x39).

Cause
-----

No pin of a turned macro had an access point. The router reports only the first
pin of each master and orientation, which is always ``rd_out[0]``. Removing
that pin in a small test design moved the error to ``rd_out[1]``, then to
``rd_out[2]``. The kit's pins are 24 by 24 nm squares on M4 at the macro edge,
behind which the whole macro is an M4 obstruction. M4 is a rect-only layer, so
the router allows no wrong-way M4 exit, and turned, every exit across the edge
is wrong-way. The default VIA45 has a 46 nm M4 bar along M4, which on a
turned pin reaches 11 nm onto the obstruction on both sides. Pins beside a
supply stripe (``rd_out[0]``, ``rd_out[4]`` and others) also fail spacing.
Tests on copies of the LEF, for diagnosis only, confirmed it: access passed
only with both the obstruction and the supply pins removed. Shifting the macros
by 0 to 36 nm did not help.

Fix
---

The floorplan adds two block vias, ``VIA45_EDGE_S`` and ``VIA45_EDGE_N``, whose
M4 and M5 bars run across the edge and whose cut sits 11 nm out from the pin.
The via's M4 then covers only the pin and the 22 nm in front of it. The kit LEF,
the orientations and the macro places are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pins without access point
     - every signal pin of 4 turned macros
     - 0
   * - global-route overflow
     - not reached
     - 0 on every layer
   * - layer use
     -
     - M2 39.7%, M4 32.2%, M5 5.8%
   * - setup WNS / TNS at global route
     -
     - -54.3 / -1,090.9 ps
   * - hold WNS at global route
     -
     - +6.1 ps

Not checked here: detailed routing, and whether the sign-off DRC deck accepts
the edge vias. Setup is 56 ps worse at global route than after detailed
placement, which the routed run must recover.
