Build of commit 9c741f6
=======================

Run: a fresh clone and an empty build folder, ``make cts``, then ``make route
gds views``, at 8 threads. The stages through the clock tree were run at
commit ``ac6aad8`` and the later ones at ``9c741f6``. The two commits differ
in the ECO stage's repair bound, the bench and the documents, so the stamps
of the earlier stages stayed the same. This is the first build past
placement of the parked-request RTL (review case C removed) with the response
port's registered gate enables, and the last one with the tracker's free list
on the combinational take.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - other
   * - synthesis
     -
     -
     - 65,316 cells, 18,013 flops, 283 clock gates, 10,026 um2
   * - floorplan
     -
     -
     - starting utilization 53.9% in the fixed outline
   * - global placement
     - -235.8 / -34,346.6
     - +7.4
     -
   * - repair
     - -50.6 / -311.1
     - +7.4
     - 4,756 buffers in 1,867 nets for slew
   * - detailed placement
     - -49.6 / -319.4
     - +7.3
     - utilization 60.6%
   * - scan stitching (placement estimate)
     - -227.4 / -4,872.8
     - +30.9
     - 16 chains; 1,088 buffers in 328 nets for slew
   * - clock tree, before repair
     - -280.1 / -19,772.6
     - -43.4 / -33.3
     -
   * - clock tree, after repair
     - -168.8 / -1,509.6
     - +7.9 / +1.9
     - 2,811 hold buffers (1.98% of cell area); worst clock transition
       72.9 ps; register arrival at SS 359.7 to 460.6 ps; port registers
       within 55.7 ps (SS) and 34.5 ps (FF) of their mean; SRAM clocks 389
       to 463 ps; utilization 62.8%, SLVT 1.9%
   * - global route
     - -206.8 / -2,997.5
     - +3.9 / -8.1
     - no overflow, 1,144,548 um

The clock tree stage's setup repair took 80 minutes for the 353 failing
endpoints (its first progress line came after 75), against 4 minutes for
the 360 of the repair stage with ideal clocks. Each move recomputes the
required times with propagated clocks. The ECO stage's repair is therefore
bounded to the worst tenth of the failing endpoints (``REPAIR_TNS``) from
commit ``9c741f6`` on. The clock tree stage keeps its full repair.

Cause of the setup miss
-----------------------

Nine endpoints miss by 125 to 169 ps after the clock tree: the tracker's
free-list head (7 bits), its full flag and ``s10_alloc_valid``. The rest miss
by under 46 ps. All of them load the S10 allocation decision (``take``) in
the cycle it is made:

.. code-block:: text

   Startpoint: u_lookup.s9_function[5]$_DFF_P_
   Endpoint: u_dispatch.u_tracker.head[5]$_SDFFE_PN0P_
                         412.6  412.6   clock network delay (propagated)
     1    1.7   25.8   14.3 1062.4 v _087290_/Y (AOI21x1_ASAP7_75t_SL)
     1    2.7   13.4   23.7 1086.1 v wire50645/Y (BUFx3_ASAP7_75t_SL)
     ...  (13 more wire buffers, 19 to 24 ps each)
     1    2.6    9.1   17.3 1355.5 v place29743/Y (BUFx6f_ASAP7_75t_SL)
                             1482.9   data arrival time
                         355.6 1355.6   clock network delay (propagated)
                             -168.8   slack (VIOLATED)

The decision is ready 650 ps after the launching clock, and then crosses
about 300 ps of repeaters to the free list, whose head sits by the 68 slots
it selects. The launching flop's clock is also 57 ps later than the
capturing one's. At detailed placement the same wire had 6 repeaters; the
scan stitching stage's slew repair and legalization added 8 more.

The RTL fix (commit ``bc6a36b``, plan section "Tracker") takes the
allocation into the free list one edge later from the allocation register,
with the free index chosen from two registered reads. Its placement and
clock tree figures are in record "Tracker free list one edge later".

Detailed routing
----------------

The first iteration of detailed routing ended with 36,503 violations after
39 minutes (peak 36 GB), against 28,884 in the block's first route (record
"First routed database"). The second iteration had 27,688 at half way, after
another 20 minutes. It was stopped there, since the fixed RTL's clock tree
was ready and two detailed routes do not fit in memory together, so this
build has no routed, ECO, sign-off or B0 figures.
