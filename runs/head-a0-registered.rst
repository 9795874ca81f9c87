Head RTL with registered response checks, A0 layout
===================================================

The head RTL with the completion byte count and lower address by request
type (commit ``4fd5cb4``), then with the response port's head fields and the
tracker's retirement match in registers (commit ``ced73eb``), laid out as A0
with ``make`` at 8 threads from empty build folders. Five runs share this
record: two clock trees and global routes on ``4fd5cb4``, and three on
``ced73eb``, the last of which went on to the detailed route (section
Detailed route). None reached the timing ECO, and nothing here was signed
off. Variants ran as copies of one stitched database in worktrees of their
own; each stage is redone only when its inputs' content changes.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - RTL ``4fd5cb4``
     - RTL ``ced73eb``
   * - synthesis
     - 70,104 cells, 19,077 flops, 9,765.5 um2
     - 70,533 cells, 19,162 flops, 9,782.9 um2
   * - floorplan stage
     - 64,855 cells, 9,458 um2, starting utilization 52.6% (listed)
     - 65,311 cells, 9,478 um2, starting utilization 52.7% (listed)
   * - detailed placement, setup at SS
     - -79.6 / -285.4 ps
     - -109.1 / -429.7 ps (``bank_busy``, before its late leaf)

Clock tree and global route
---------------------------

Setup at SS, worst / total; hold at SS / FF, worst.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - clock tree
     - global route
   * - 1: late leaves on the tracker's and the wait queue's blocked bits and
       the completion queue's count (96 registers)
     - ``b9a9116`` with the count in ``CTS_LATE_REGISTERS`` and
       ``cpl_ready`` out of ``CTS_LATE_PORTS``, on RTL ``4fd5cb4``
     - -0.2 / -0.2 ps, hold -18.8 / -13.5 ps; the count's registers, behind
       ``cpl_ready``, 92.9 ps after the port registers' mean
     - -68.3 / -5,769.4 ps, hold -14.4 / -10.5 ps
   * - 2: the count on ``cpl_ready``'s two-buffer port chain instead (99
       registers)
     - ``b9a9116`` on RTL ``4fd5cb4``
     - -0.3 / -0.6 ps, hold -18.8 / -13.5 ps; port registers within
       33.9 ps of their mean
     - -78.9 / -5,040.4 ps, hold -14.6 / -10.6 ps
   * - 3: registered response checks, late leaves on ``bank_busy`` and the
       wait queue's blocked bits (32 registers)
     - ``3f2c272`` on RTL ``ced73eb``
     - -20.3 / -341.7 ps (-133.3 / -18,342.8 before repair), hold
       +11.0 / +3.8 ps, 3,612 hold buffers (2.41%), worst clock transition
       72.5 ps
     - -68.4 / -9,876.1 ps, hold +3.5 / -2.2 ps
   * - 4: run 3 with the wait queue's pred, pick, valid and insert_slot
       registers added (196 registers)
     - ``3f2c272`` and that change
     - -7.8 / -37.8 ps, hold +11.0 / +3.8 ps
     - -76.6 / -7,096.7 ps, hold -0.7 / -4.6 ps
   * - 5: run 4 with ``CTS_LATE_SLACK`` 20 ps (197 registers)
     - ``2dd797f``
     - -7.8 / -36.3 ps, hold +11.0 / +3.8 ps, 3,760 hold buffers (2.51%),
       64.4% utilization, 2.0% SLVT, port registers within 37.9 ps of
       their mean
     - -55.2 / -5,957.7 ps, hold +3.2 / -1.3 ps; 0 overflow

Worst families at the global route (setup at SS, endpoints under -20 ps):

.. list-table::
   :header-rows: 1

   * - run
     - families
   * - 2
     - ``read_slot`` into the completion queue's ``dispatch_room``, count and
       ``response_room`` (-78.9 ps); the tracker's blocked bits, on late
       leaves, into ``fetched_bit`` (-63.6 ps, 22 endpoints) and
       ``pred_fetched_bit`` (-53.2 ps, 42); ``retire_function`` into the
       blocked bits (-45.2 ps, 25)
   * - 3
     - ``trap_pick_valid`` into the wait queue's pred (-68.4 ps, 112
       endpoints), pick (-52.0 ps), pred_valid and valid (-49.9 ps), the
       doorbell credits (-49.1 ps)
   * - 5
     - ``s10_release_slot`` into the tracker's blocked bits (-55.2 ps, 38);
       ``head_fields`` into the tracker's ``retire_match`` (-52.2 ps, 28),
       into ``dispatch_room`` (-52.0 ps) and the count (-45.5 ps);
       ``trap_pick_valid`` into the doorbell credits and the wait queue's
       pick (-43.9 and -40.5 ps)

Findings
--------

* The completion queue's count is a port register. On the six-buffer chain
  it arrived 92.9 ps after the port registers' mean (run 1), so it moved to
  ``cpl_ready``'s port chain (``CTS_LATE_PORTS``, two buffers).
* With the tracker's blocked bits on late leaves, the paths that they launch
  into the release state became the worst (run 2): the loop from a
  retirement to a blocked bit to the next read-out has no slack to lend.
* Run 2's worst family started at ``read_slot``, whose select fanned out to
  the tracker read of the head entry, and the retirement's clear took a
  12-bit compare in each of 96 entries and an OR over them in one cycle.
  Commit ``ced73eb`` keeps the head slot's fields and each entry's match
  with the retiring function in registers. In run 5 both families still
  miss by about 52 ps: the head fields into ``dispatch_room``, and the head
  fields through the tracker's function read into each entry's match, a
  cycle earlier than before.
* The same families move between runs whose clock trees differ by one
  register (runs 4 and 5 differ by 21 ps at the global route), so a single
  global route judges a change to about 20 ps.
* The clock. At the global route of run 5 the flops' clock pins arrive at
  408 ps on average at SS behind ungated leaves and 425 to 469 ps behind
  clock gates (11 to 13 stages from the root; a probe script on the
  database, not part of the flow). The SDC's 5% late and early derates put
  about 40 ps between the launch and the capture of a path whose clock paths
  part near the root, and the reconvergence credit on the worst paths above
  is 8 ps, so nearly all of it stays. The worst paths run from registers
  launched at 403 to 428 ps into registers captured at 345 to 357 ps.
  Shorter clock paths, or the dispatch's registers under one branch of the
  tree, would give back part of it; the flow has neither.

Detailed route
--------------

Run 5 went on to the detailed route with the flow of commit ``2dd797f``.
Its figures are in the table below; the timing ECO on it was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed route
     - 0 markers, 82.9 minutes, peak 39.8 GB (the first 32 minutes beside
       CI's run at 6 threads)

Picture
-------

.. image:: bdec_head_registered_droute.png

Run 5 after the detailed route (``build/droute/bdec.odb``), drawn by
``flow/picture.tcl`` and ``flow/render_layout.py`` as the README's picture
is. Fill is not in this database.

Open
----

* A0 of the head RTL is not closed: run 5's global route misses by 55.2 ps
  at SS, and the previous head RTL's layout lost a further 25 ps to the
  route and ended 57.1 ps short after the timing ECO (record "Head RTL, A0
  layout").
* The ECO's estimate of the nets that it changes at 1.2 times the
  platform's wire resistance and capacitance (commit ``b860c4d``) has still
  not been run.
