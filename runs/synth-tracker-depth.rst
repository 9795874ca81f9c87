First synthesis and tracker depth
=================================

The plan sets ``TRACKER_DEPTH`` within 64 to 128 so that the synthesized design
comes nearest 50,000 cells. We synthesized the full design with the project's
own script (``make synth``, Yosys with ABC mapped to ASAP7 LVT at SS, scan-ready
flops, explicit clock gates) at several depths, each into its own build folder:

.. code-block:: text

   make synth BUILD=build/depth68 TRACKER_DEPTH=68

The counts come from ``build/depthNN/synth/cell_count.txt``. They include
buffers and tie cells and exclude the 13 SRAMs.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - cells
     - flops
     - note
   * - 96
     - 55,129
     - 17,059
     - the plan's value, after the dispatch's payload flops lost their reset
   * - 72
     - 50,522
     - 15,572
     -
   * - 70
     - 50,782
     - 15,447
     -
   * - 68
     - 49,611
     - 15,323
     - chosen: 389 cells from the target
   * - 64
     - 49,311
     - 15,075
     -

The count does not grow evenly with the depth, because ABC maps the tracker's
compare and select logic differently at each size. Depth 68 came nearest the
planned size and is now the top level's default. The testbench mirrors it.

Removing the reset from the dispatch's payload flops saved only 570 cells at
depth 96 (55,699 before, 55,129 after), since the reset gate of each payload bit
was already shared by the entries of a bank. Most of the saving was in the
reset net's buffers.

Not checked: how the count moves after placement repair and scan, which the
placement records give.
