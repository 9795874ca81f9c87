Global-route layer adjustments
==============================

The detailed router's first iteration on the head RTL (record "Tracker free
list one edge later") ended with 38,627 violations after 40 minutes, 12,120
of them end-of-line keep-outs on M2 and most of the rest on M2 and M3. The
global route had left M2 at 47% of its capacity and M5 and M7 at 10% and 2%,
with the flat 0.25 adjustment of the platform's script on every layer. We
tried three sets of per-layer adjustments on the clock-tree database of commit
``bc6a36b``, each a global route alone (``make run-script``, 4 threads), to
move wire off M2 and M3.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 / M5-M7
     - M2 / M3 / M4 / M5 / M6 / M7 usage
     - wire (um)
     - setup at SS, WNS / TNS (ps)
     - hold SS / FF (ps)
   * - 0.25 on every layer (before)
     - 47 / 37 / 46 / 10 / 30 / 2%
     - 1,151,027
     - -44.1 / -4,341.8
     - -13.1 / -9.7
   * - 0.65 / 0.5 / 0.15 / 0.15 (chosen)
     - 53 / 46 / 51 / 17 / 36 / 3%
     - 1,174,429
     - -107.7 / -9,224.3
     - -17.3 / -18.4
   * - 0.5 / 0.4 / 0.25 / 0.15
     - 50 / 43 / 49 / 14 / 35 / 2%
     - 1,163,956
     - -94.9 / -13,340.2
     - -16.0 / -16.5
   * - 0.6 / 0.45 / 0.35 / 0.2
     - 54 / 46 / 57 / 22 / 44 / 5%
     - 1,222,836
     - -149.5 / -17,338.8
     - -39.5 / -38.6

Usage is of each layer's capacity after the adjustment, so the chosen set
carries 203,338 units of demand on M2 against 417,102 before, and M4 to M6
take the difference. None of the sets overflows. Every set loses setup at
global route. In the chosen one the worst paths are the doorbell link's
credits from the lookup's S9 function (-107.7 ps), where two single-fanout
nets carry 25 fF each, so some long nets take longer routes. The ECO on the
routed database is there to take that back.

We chose the first set because it halves the demand on M2, where the router
spent its time, and it is the pattern that the sign-off command's notes on closing (section
"ihp-sg13g2, at size") report as halving detailed-routing time on another
kit.

Detailed route
--------------

The detailed route of the build with the chosen set (``make droute``, 8
threads, commit ``18e9d71`` on the clock-tree database of ``bc6a36b``)
finished with no violations in 2 h 1 min, pin access and global route
included (peak 38 GB):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0.25 on every layer (head RTL, stopped)
     - chosen set
   * - 0
     - 38,627 (40 min)
     - 27,363 (33 min)
   * - 1
     - 29,661 at 40%, stopped
     - 3,936 (46 min)
   * - 2
     -
     - 2,785 (27 min)
   * - 3
     -
     - 47 (12 min)
   * - 4 to 6
     -
     - 6, 6, 0 (2 min)

The first iteration's M2 end-of-line keep-outs fell from 12,120 to 7,719 and
its M2 shorts from 3,937 to 1,017. Signal wire by layer, in um:

.. code-block:: text

   chosen set, routed:    M2 117,824  M3 224,453  M4 309,858  M5 116,258  M6 198,339  M7 14,414
   0.25, first iteration: M2 209,353  M3 274,826  M4 278,206  M5  62,596  M6 142,497  M7  7,420
