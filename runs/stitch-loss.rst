Setup lost in scan stitching
============================

Scan stitching took the head RTL (commit ``bc6a36b``) from -2.5 / -5.7 ps at
detailed placement to -84.0 / -1,406.9 ps. We ran the stage's steps one at a
time on a copy of the detailed-placement database (``make run-script``, 4
threads, placement parasitics, ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - after
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - detailed placement
     - -2.5
     - -5.7
     - 5
   * - chains stitched
     - -85.2
     - -502.7
     - 52
   * - port buffers
     - -70.4
     - -440.5
     - 52
   * - clock gates moved into their registers' clusters
     - -70.4
     - -479.9
     - 52
   * - scan_en tree
     - -70.4
     - -479.9
     - 52
   * - ``repair_design``
     - -78.3
     - -1,042.9
     - 61
   * - ``detailed_placement`` (the stage's output)
     - -84.0
     - -1,406.9
     - 108

Cause
-----

The detailed-placement database already breaks the 100 ps transition limit
on 306 pins, 230 of them the same pins as after the repair stage. The repair
stage's ``repair_timing`` removed buffers (38 in its log) to meet setup, and
left the slew repair's long nets unbuffered again. Stitching's
``repair_design``, the first electrical repair after that, buffers those
nets back with single-load wire buffers about 20 um apart and swaps their SLVT
drivers for LVT (it runs with SLVT barred). Of the stage's 25 worst paths, 24
carry two or four of these buffers at 59 to 137 ps each. Two examples:

.. list-table::
   :header-rows: 1

   * - net
     - detailed placement
     - after stitching
   * - doorbell credits, ``_086955_`` (AO221x2, 105 um to ``place29222``)
     - SLVT driver, 97 ps, 130 ps transition at the load
     - LVT driver and four wire buffers, 173 ps
   * - L2 address, ``_080978_`` (AO21x2 into ``addr_in[0]``)
     - SLVT driver, arrival 921.9 ps
     - LVT driver and four wire buffers, arrival 1,004.0 ps

Stitching itself adds up to 83 ps where a chain's last flop drives its
``scan_out`` port through its functional output, but ``repair_design`` takes
that back (``addr_in[1]`` from -85.2 to -23.3 ps). Legalization moves the
cells placed before by at most 7.2 um. The new port buffers move up to 40 um,
off the classifier and attributes macros over which their pins lie.

Fix under trial
---------------

Stitching now ends with a setup repair (SLVT allowed, no buffer removal) and
another legalization, and the repair stage's setup repair keeps its buffers
(``-skip_buffer_removal``). On the copy of the detailed-placement database
the stitching change alone reached -0.3 / -0.3 ps with 424 cells resized
(316 threshold swaps), 20 buffers and SLVT at 0.9%. Without
``-skip_buffer_removal`` that repair reached +0.7 ps only by removing 23
buffers and left 43 slew violations instead of 13.

We then ran the repair, detailed-placement, stitching and clock-tree stage
scripts with both changes on the head RTL's placed database (``make
run-script`` stage by stage, 4 threads, trial copies of the scripts):

.. list-table::
   :header-rows: 1

   * - stage
     - committed flow (8 threads)
     - with the changes (4 threads)
   * - repair
     - +0.2 / 0
     - 0.0 / 0
   * - detailed placement
     - -2.5 / -5.7
     - -4.5 / -11.3
   * - stitching
     - -84.0 / -1,406.9
     - 0.0 / 0
   * - clock tree, before its repair
     - -140.4 / -14,807.8
     - -80.5 / -10,571.6
   * - clock tree, after its repair
     - -39.4 / -88.6
     - -37.2 / -81.2

Keeping the repair stage's buffers changed little on its own: stitching's
slew repair still found 314 violations (325 before). The setup repair at the
end of stitching removes the stage's loss, and the clock tree stage starts
60 ps better. After the clock tree's own repair both end on the same
structural miss (``trap_ready`` into the trap queue's read decision, record
"Tracker free list one edge later"), with 3,020 hold buffers (2.12%) and SLVT
at 1.3%. The change is committed after the build of commit ``bc6a36b`` with
the committed flow was routed, and no build with it has been routed yet.
