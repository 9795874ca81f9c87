Threshold swaps after the ECO's route
=====================================

The ECO stage of the build of commit ``c2aa923`` repaired setup to its 10 ps
margin on the extraction of the first route, then routed every signal net
again along its guides, and came out at -22.6 / -43.0 ps at SS (record
"Routed-database ECO with timing-driven routing"). The new wires took back
part of the repair. A repair that changes wires needs another route, which
moves wires again, so the last misses are taken by a change that keeps every
wire: the kit's LVT and SLVT variants of a cell have the same abstract (size,
pins, obstructions), so a cell swapped between them keeps its routing and the
extraction stays valid.

The stage (``flow/final.tcl``, ``make final``, between the ECO and the route
stage) reads the ECO's database and extraction and, in passes, takes the worst
path of each endpoint under ``FINAL_SETUP_MARGIN`` (3 ps) at SS and swaps the
LVT cell with the largest stage delay on it for its SLVT twin. Registers,
clock gates, latches, hold buffers, delay cells and cells on clock nets are
left alone. A swap that takes a hold endpoint at SS or FF under
``HOLD_MARGIN`` (or under its slack before the stage, where that was lower)
is undone. The stage stops if any net's pins, cells or places differ from
before (the ECO stage's net signatures), and if the SLVT share passes 28%.

Probe on the first route
------------------------

Before the ECO had finished, the stage was run on the detailed route of the
same build with its extraction (``make run-script`` with ``FINAL_ODB`` at
``build/droute``, 4 threads, 14 minutes): setup at SS went from -41.3 /
-2,463.5 ps with 242 endpoints under the target to +3.2 ps with 0, in 38
passes and 486 swaps (59 BUF, 44 OA21, 40 OA211, 37 AND4, 36 AND5 and
others); SLVT 1.6% of cells. No swap was undone for hold. Hold stayed where
the first route left it (-9.7 ps at SS, -14.9 ps at FF), since the swapped
cells lie on no hold path that was short. So the swaps alone would close
setup on the first route; the ECO is still needed for hold and slew, whose
buffers change wires.

The build at commit ``451a1c4``
-------------------------------

A fresh build folder, ``make eco`` then ``make final route gds`` (8 threads;
the flow's stages are those of commit ``c2aa923`` with the final stage added,
``FINAL_MAX_PASSES`` 80). Synthesis to the clock tree took 34 minutes, the
global route 10, the first detailed route 57 (0 markers) and the ECO stage
96 (its extraction included), of which about 80 in its route of every
signal net. Every figure up to the ECO
repeated the previous build's: clock tree +0.0 / +9.1 / +4.4 ps, global route
-25.6 ps, first route extracted -41.3 / -2,463.5 ps, the ECO's repair (672
drivers upsized, 248 nets buffered, 741 cells resized, 609 hold buffers,
3,545 changed nets) and its route (32,203 violations after the first
iteration, 4,316 after the second, 0 at the end).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - other
   * - ECO, extracted after its route
     - -22.6 / -43.0 (13 endpoints under 0; worst
       ``u_dispatch.u_response_port.completion_record[93]``)
     - +13.1 / +1.5
     - SLVT 1,626 cells (1.8%)
   * - final: threshold swaps
     - +3.0 / 0 (0 endpoints under 3 ps)
     - +13.1 / +1.5
     - 34 cells swapped in 3 passes (25, 10, 1 endpoints), none undone;
       SLVT 1,660 (1.8%)
   * - route: fill, extracted again
     - +3.0 / 0
     - +13.1 / +1.5
     - 3,406 hold buffers (2.36% of cell area), utilization 63.3% without fill

The stage took about 4 minutes. The route stage's extraction after fill gave
the same slacks as the ECO's extraction, as expected of a stage that changes
no wire.
