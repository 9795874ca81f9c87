Scan chains and clock trees
===========================

Run: ``make cts`` at commit ``dcac3a7``, 8 threads, on the detailed placement of
commit ``d1aa955``.

Scan chains
-----------

The stitching script (``flow/scan_stitch.tcl``) puts the swapped scan flops on
15 core chains of 997 or 998 flops, each a west-to-east serpentine over its own
slice of the strip, and the 351 ring flops on chain 15. Hops average 1.0 to
2.3 um. The synchronizers are not scanned. A BUFx4 stands beside every switching
port, so that the long runs behind the ports become inner nets that repair
buffers (the first stitched run had 390 ps transitions on ``scan_out`` and 270
functional outputs over the 100 ps limit).

Clock trees
-----------

``core_clk`` and ``ring_clk`` are built from their ports with LVT BUFx12 and
BUFx8 and the clock wire estimated on M5. The SRAM clock pins are taken off the
net while the tree is built and are then fed from the nearest register leaf, so
that the SRAMs do not get a separate, early macro tree. SRAM clock arrivals came
out at 539 to 621 ps, against the register leaves around them.

.. code-block:: text

   ss setup: worst slack -28.1 ps, total negative slack -387.2 ps
   ss hold: worst slack 6.3 ps, total negative slack 0.0 ps
   ff setup: worst slack 166.8 ps, total negative slack 0.0 ps
   ff hold: worst slack -40.3 ps, total negative slack -1513.7 ps
   hold buffers (hold*) 9429, 944.1 um2, 7.80% of cell area
   worst clock transition 101.3 ps at clkbuf_leaf_52_core_clk/A
   utilization 58.0% (cells, taps and macros over core)

Before repair, 6,960 endpoints missed hold by up to 120 ps, most of them SRAM
write-data inputs. Hold repair used 9,429 buffers, 7.8% of the cell area,
just under the 8% limit, and left FF hold 40 ps short at the shadow banks'
``wd_in`` pins. The worst setup paths are at the east end: the trap queue's
output clock-gate enable, the shadow banks' write data and the completion
queue's room flag.

Misses carried forward
----------------------

* Clock transition 101 ps against the 75 ps limit on the leaf buffers.
* FF hold at the shadow banks' write data, -40 ps.
* Setup at SS, -28 ps at the east end.
* Sign-off's structure check on this database found 14 loops and 14 nets with
  two drivers on ``ring_out``: the port buffers moved each port to a new net
  while the old net kept the port's name. The stitching script now renames that
  net (commit ``c837e05``); this database predates the fix.
