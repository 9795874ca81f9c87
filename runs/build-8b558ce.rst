Build of commit 8b558ce
=======================

Run: a fresh clone of commit ``8b558ce`` and an empty build folder, ``make
stitch``, ``make cts`` and ``make route gds views`` at 8 threads. The RTL is
the frozen design with the trap queue's registered read address and the two
lookup fixes (slot data through the pipeline from S0, error counts from flags
registered at S7), but with the old ordering logic, so review case C is still
open in it. The flow has the designed clock tree (record "Designed clock
tree", first usable version), the scan_en tree built in the stitch stage
(record "Shift enable tree") and the fixed outline. It does not yet have the
25% slew margin or the clock-tree stage's repair of the scan_en leaves that
gate copies join, which came later.

The first detailed route was killed by the kernel at 60% of its first
iteration (28 GB, with another OpenROAD run of 18 GB beside it) and was run
again alone.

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
     - 50,790 cells, 15,528 flops, 8,027 um2
   * - floorplan
     -
     -
     - starting utilization 52.3% in the fixed outline
   * - global placement
     - -105.3 / -773.5
     - +11.3
     -
   * - repair
     - +0.1 / 0
     - +11.3
     -
   * - detailed placement
     - -7.4 / -21.9
     - +11.3
     - utilization 54.9%
   * - clock tree, after repair
     - -1.5 / -2.1
     - -12.1 / -3.8
     - 3,611 hold buffers (3.21% of cell area); register arrival at SS
       340.5 to 398.8 ps; port registers within 23.2 ps (SS) and 17.9 ps
       (FF) of their mean; worst clock transition 90.1 ps (a leaf buffer's
       input); SRAM clocks 368 to 404 ps
   * - global route
     - -46.9 / -757.2
     - -16.1 / -10.2
     - no overflow, 958,495 um
   * - detailed route, extracted
     - -58.9 / -1,344.2
     - -18.7 / -8.7
     - 0 router markers
   * - ECO, extracted after routing every net again
     - -28.6 / -445.3
     - -2.6 / -3.6
     - 4,206 hold buffers (3.71%), 0 router markers, 819,880 um, SLVT 0.6%

Against the clean build of commit ``b26181d`` (record "Clean build and full
sign-off") the designed tree cut the hold buffers from 10,714 (8.71%) to
4,206 (3.71%) and the FF hold miss after the ECO from -9.7 ps to -3.6 ps, and
the ECO's setup result is about the same (-32.3 ps then, -28.6 ps now).

The ECO repaired setup to +0.008 ps on the extracted parasitics of the first
route (216 buffers in 162 nets, 175 cells resized, 580 hold buffers, 2,116
nets changed), but routing every signal net again moved the wires, and the
new extraction reads -28.6 ps. The worst path is the L0 select to the L2
macro's address: 24 cells and 860 ps of data with the L2 clock 40 ps ahead of
the launching flop (332 against 372 ps).

.. code-block:: text

   Startpoint: u_lookup.s1_l0_select[2]$_DFF_P_
   Endpoint: u_lookup.u_l2.u_ram
                         372.1  372.1   clock network delay (propagated)
                                1295.6 v u_lookup.u_l2.u_ram/addr_in[0] (fakeram7_64x256)
                         332.1 1332.1   clock network delay (propagated)
                         -50.0 1266.9   library setup time
                                -28.6   slack (VIOLATED)

Hold margin
-----------

The clock tree stage run again with ``HOLD_MARGIN=0`` (``make run-script`` on
the same stitched database, 3 threads) needed 1,687 hold buffers (1.53% of
cell area) against 3,611 (3.21%) with the 5 ps margin. The margin that keeps
B0's 10 ps of hold in reach therefore costs about 1,900 delay cells, 1.7% of
cell area, at that stage.

Not run here
------------

The sign-off run of this database and the B0 ECO on it are in their own
records ("Sign-off of the build of commit 8b558ce", "B0 ECO on the build of
commit 8b558ce").
