Placement: the empty west slice
===============================

Run: ``make detail`` at commit ``cb1ae6f`` (``TRACKER_DEPTH`` 68), 4 threads,
against the flow just before that commit, without the west-slice region, at 8
threads.
Timing at SS with scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty, ideal clocks and placement parasitics.

What we saw
-----------

The first placements packed every cell into the channel between the macros and
left the west end of the strip almost empty. The ring node sat near x 153 um,
the ingress near x 124 and the L0 and L1 key flops near x 107 to 116, although
the plan gives them the slice west of the L2 macro. From ``detail.txt``:

.. code-block:: text

   slice x (um)      cell um2   free um2   density
       2 -    52          28       4968     0.6%
      52 -   102         449       3047    14.7%

The placer has no reason to use the slice: the request and ring pins pull only
a few hundred cells, and wire length pulls the key compares toward the L2 and
L3 macros.

Fix
---

Global placement now puts the ring node, the table port, the ingress, the L0
and L1 key flops and the S1 flops in a region over the west slice (x 2.2 to
60 um), together with every logic cell whose loads all lie there or at the L2
macro and the S2 flops (``WEST_CELLS`` and ``WEST_LOADS`` in the flow
settings). OpenROAD's placers treat every region as a fence, so the region is
removed after global placement, and repair and legalization may use the slice
freely.

.. list-table::
   :header-rows: 1

   * - figure
     - without region
     - with region
   * - density x 2 to 52 um
     - 0.6%
     - 28.9%
   * - density x 52 to 102 um
     - 14.7%
     - 30.4%
   * - setup WNS / TNS after global placement
     - -123.3 / -1,749.6 ps
     - -89.2 / -1,368.2 ps
   * - setup WNS / TNS after detailed placement
     - -17.1 / -55.7 ps
     - +2.1 / 0 ps
   * - hold WNS after detailed placement
     - -2.0 ps
     - +7.4 ps
   * - cells after repair
     - 58,193
     - 59,535
   * - utilization (cells, taps and macros)
     - 54.3%
     - 54.5%

The worst paths before and after are in the dispatch at the east end (the trap
queue's read address, its head flag and the shadow banks' busy flags), which
the region does not touch. Part of the gain is therefore run-to-run variation
(the two runs also used different thread counts). The front-end paths lost
margin: S1 flops from 108 to 31 ps, the L2 address from 94 to 4.6 ps, the S2
flops from 189 to 85 ps. Timing-driven global placement keeps the buffers it
inserts, which belong to no group, so the fence pushes them out of the region
and the nets detour east and back.

Open
----

A run with ``-keep_resize_below_overflow 0``, so that repair places those
buffers instead, was not made. The x 2 to 23 um part of the slice stays nearly
empty.
