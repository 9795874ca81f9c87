Completion repairs, A0 trial
============================

The RTL of commit ``6b84a9f`` carries the request's traffic class and
attributes and a byte count to every completion, sends unsupported-request
completions by posted and non-posted, and lets the S10 check see a
retirement or release at its own edge. We laid it out with ``make route``
from an empty build folder at 8 threads, with the flow of commit
``4b08fe4`` and the late leaves of commit ``03e4736`` (six buffers on
``bank_busy``), to see what the new fields cost before a release run. The
ring-node change of commit ``a0e6fab`` came later, so this layout does not
hold it, and it was not signed off. Other runs shared the machine at 4 to 6
threads (bench, coverage and mutants, CI), so the times are upper bounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak GB
     - figures
   * - synthesis
     - 1.3
     - 0.4
     - 68,911 cells with 5,357 buffers and ties, 19,023 flops, 9,694.3 um2
       (commit ``4b08fe4`` on RTL ``bc6a36b``: 66,733 cells, 18,012 flops,
       9,282.0 um2)
   * - floorplan, power grid, scan swap
     - 1.6
     - 1.6
     - buffers removed; 63,785 cells, 9,396 um2; starting utilization 52.5%
       (51.7%)
   * - global placement and repair
     - 10.7
     - 1.9
     - setup -266.6 ps after placement, -49.1 / -128.8 ps after repair
   * - detailed placement and scan stitching
     - 4.6
     - 2.2
     - setup -47.1 / -139.7 ps (``bank_busy``, then the L2 address)
   * - clock tree
     - 22.2
     - 2.4
     - setup -38.4 / -40.2 ps at SS (``bank_busy[0]``, launched by the wait
       queue's pick), hold -6.5 / -8.1 ps at SS / FF, 3,470 hold buffers
       (2.36% of cell area), late leaves on ``bank_busy[1..3]`` and five
       trap-queue registers
   * - timing-driven global route
     - 11.2
     - 3.9
     - 0 overflow, 1,272,526 um of wire; setup -52.3 / -8,790.9 ps, hold
       -8.1 / -9.3 ps at SS / FF
   * - detailed route
     - 78.3
     - 39.2
     - 0 markers (trial of record "Release 1.1 trial": 77.6 minutes,
       35.7 GB)
   * - extraction and timing ECO
     - 89, stopped
     - 41.3
     - routed and extracted before the ECO: setup -103.1 / -21,564.6 ps,
       hold -19.0 / -16.2 ps at SS / FF (1.0: -49.5 ps; trial without late
       leaves -113.0 ps). Repair on the estimate: -30.3 / -440.4 ps
       (``bank_busy[0]``), 1,474 cells resized and 20 buffers; hold repair
       to +5.0 ps. The route of every signal net that follows was stopped in
       its third optimization pass (6,054 router violations after the second,
       89 minutes into the stage), so no routed figure after
       the ECO exists.

Global route
------------

The clock tree stage left three endpoints under 0 (-40.2 ps in all). After
the global route the total was -8,790.9 ps, and the worst twenty endpoints
are the tracker's blocked and pred_fetched bits and the completion queue's
reservation count, 40 to 52 ps short:

.. code-block:: text

   u_dispatch.u_completion_queue.used[2]$_SDFF_PN0_/D          -52.35
   u_dispatch.u_tracker.entry[54].blocked_bit$_SDFF_PN0_/D      -51.65
   u_dispatch.u_tracker.entry[13].pred_fetched_bit$_SDFFE_PN0P_/D -49.86
   u_dispatch.bank_busy[0]$_SDFF_PN0_/D                         -45.85

The two worst start in the response port (``read_slot`` through the
tracker's 68-way read to the completion reservation, and ``retire_index``
through ``retire_others`` to each entry's blocked bit), about 26 cells
deep. Both launch from flops whose clock arrives at 405 to 412 ps and are
captured at 349 to 354 ps, so each gives up some 55 ps to the clock tree
before any wire. In the trial of record "Release 1.1 trial" the same stage
ended at -21.8 / -304.5 ps. The tracker's entries grew from 32 to 40
completion bits (traffic class, attributes and the last byte of a trapped
read), 544 flops more, which the placer spreads through the same region as
the loop state.

The run's own ECO stage did not start: ``make route`` read the SDC of commit
``a0e6fab``, which names the ring node's new synchronizer, and the ECO
stopped on the constraint check (``STA-349 instance
'u_ring_node.u_core_sync.stage1*' not found``). We ran ``make eco`` from a
worktree of commit ``6b84a9f`` on the same build folder; every stamp up to
the detailed route matched, so only the ECO ran.

Before the ECO the routed database is 54 ps worse than 1.0's was at that
point and about as bad as the trial without late leaves, with 581
endpoints under 0. The late leaves on ``bank_busy`` still help, but the
response port's paths into the tracker lose to the clock tree, and the ECO's
estimate left ``bank_busy[0]`` (not on a late leaf in this tree) 30 ps short.
We stopped the run to land the RTL changes within the session.

What this means for the release run: on the head RTL the flow as it stands
will not close A0. Next, the clock arrival of the response port's flops
against the tracker's, and whether ``bank_busy[0]`` needs the late leaf that
its three neighbours got.
