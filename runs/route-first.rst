First routed database
=====================

Runs: the detailed route of ``flow/route.tcl`` at commit ``25fcf41`` (global
and detailed routing, 8 threads) on the clock-tree database rebuilt after the
stitching fix, then the fill and extraction stage (``flow/route.tcl`` as split
from it, ``make route`` with the routed checkpoint as its input) and
``make gds``, in ``build/final``.

Routing
-------

Global routing finished with no overflow (945,338 um of estimated wire on
73,761 nets). Detailed routing took 33.7 minutes and 4 h 9 min of CPU time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28884.
   [INFO DRT-0199]   Number of violations = 5324.
   [INFO DRT-0199]   Number of violations = 4210.
   [INFO DRT-0199]   Number of violations = 243.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 803801 um.
   Total number of vias = 851308.

M7 carries 3,466 um and M8 and M9 no signal. The first run stopped in fill,
which had only LVT fill cells for the rows beside RVT cells (taps, clock gates):

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Fill now takes all three flavours, and routing and fill are separate stages, so
a fault in fill no longer costs a detailed route.

Timing on extracted parasitics
------------------------------

.. code-block:: text

   ss setup: worst slack -64.2 ps, total negative slack -3198.0 ps
   ss hold: worst slack -11.2 ps, total negative slack -92.5 ps
   ff setup: worst slack 180.7 ps, total negative slack 0.0 ps
   ff hold: worst slack -50.7 ps, total negative slack -2596.5 ps
   hold buffers (hold*) 9429, 944.1 um2, 7.80% of cell area

Setup lost 36 ps against the clock-tree stage's estimate. The worst endpoints
are the dispatch's S12 read data and completion flags, the response port's
record clock gate, the shadow banks' write data and the lookup's S7 limit
flops (after the range-check macro's read and correction). FF hold misses are
on SRAM write-data pins. The fill stage's utilization line counts the 608,855
fill cells and reads 93.3%; the cell area without fill is in the clock-tree
record.

The pictures of this run (the routed block, where fill hid the cells, and the
block before fill) were replaced by later builds' pictures, drawn without fill.
