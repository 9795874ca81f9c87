Ready-port selects and capped port chains
=========================================

This record follows the whole run of commit ``ae31bcf`` (record "Release
loop placement"), whose A0 sign-off missed the port-register limit (52.6
ps against 50 ps) at the trap queue's ``port_read``, ``read_want`` and
``count[7:5]`` on the late leaf behind ``trap_ready``, and the transition
limit at 21 pins. Each run here is ``make a0-views`` from an empty build
folder at 8 threads. Nothing here was signed off.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``adf87c1``
     - the trap queue's count, read want and port read formed for both
       values of ``trap_ready`` and selected by the port at the end
   * - ``bd7dddb``
     - A0's slew passes give a buffer beside the driver (or halfway to the
       loads) to each net that a stronger driver and a split leave over
       the selection (``SLEW_BUFFER_REST``, which B0 already set)
   * - ``80ed6d6``
     - the completion queue's count formed for both values of
       ``cpl_ready`` and selected at the end
   * - ``09f7c8d``
     - a port register's late chain behind ``trap_ready`` or
       ``cpl_ready`` ends within ``CTS_PORT_LATE`` (25 ps) after the port
       registers' mean on the clock tree stage's estimate, at 20 ps a
       buffer

``make select-equiv`` proves both queues equal to their form at commit
``3a9e08a`` (verification notes, "Equivalence of the ready-port selects").

Run p1: the trap queue's selects
--------------------------------

RTL of commit ``adf87c1``, flow of commit ``bd7dddb``. Synthesis 71,847
cells, 19,454 flops, 9,895.8 um2.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement repair
     - setup -47.2 / -5,368.3 ps (run n8: +7.6 ps), worst at the
       tracker's ``next_generation``
   * - clock tree
     - setup -19.3 / -93.9 ps, hold +10.5 / +4.6 ps at SS / FF; no
       trap-queue register on a late leaf; the completion queue's
       ``count[3:1]`` behind ``cpl_ready`` on its two-buffer leaf
       (``count[3]`` -50.9 ps before it); port registers at most
       **48.0 ps** from their mean at SS, at ``count[1]``
   * - global route
     - setup -43.3 / -2,461.7 ps, hold +7.3 / -2.0 ps

The trap queue's registers left the late leaf, and the completion queue's
count took their place beyond the limit's reach. The run was stopped in
its detailed route.

Synthesis with ABC's delay target at 700 ps
-------------------------------------------

ABC maps for the clock period (``SYNTH_DELAY_PS`` 1000) and sees no wire.
On run p1's RTL, OpenSTA on the synthesized netlist with ideal clocks and
no wires at SS, against a period of 800 ps, read the worst path at -154.8
ps and -75,360.8 ps in all with the target at 1000 ps; -121.7 / -66,861.1
ps at 800 ps; -121.7 / -61,914.0 ps at 700 and at 600 ps (9,905.1 um2,
+0.1%). The path from the tracker's ``trap_pick[3]`` to the completion
queue's ``used[2]`` took 777.4, 776.8 and 743.9 ps. Built at 700 ps to the
clock tree in a folder of its own: placement repair -57.5 / -11,660.7 ps,
clock tree -23.0 / -307.0 ps with hold -11.1 / -14.3 ps at SS / FF, port
registers at most 53.5 ps from their mean (the table port's early
``slot_data[253]``). That is no better than run p1 at the clock tree, so
the target stays at 1000 ps and the run was stopped there.

Run p2: both queues' selects and capped port chains
---------------------------------------------------

RTL of commit ``80ed6d6``, flow of commit ``09f7c8d``. Synthesis 71,593
cells, 19,454 flops, 284 clock gates, 9,884.9 um2; starting utilization
52.8% (66,172 cells, 9,565 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis
     - 0.9
     -
   * - floorplan, power grid, scan swap
     - 1.3
     - 52.8%
   * - global placement
     - 5.8
     -
   * - placement repair
     - 3.2
     - setup +9.7 ps, hold +9.6 ps
   * - detailed placement
     - 1.6
     - setup -14.6 / -23.3 ps
   * - scan stitching
     - 1.2
     -
   * - clock tree
     - 8.0
     - setup -5.9 / -14.3 ps, hold +10.6 / +4.2 ps at SS / FF, 2.25% hold
       buffers, 2.0% SLVT, 65.0% utilization; the completion queue's
       ``used[3:0]``, ``dispatch_room`` and ``response_room`` on one of
       the two buffers behind ``cpl_ready``, no trap-queue register on a
       late leaf; port registers at most **21.8 ps** from their mean at SS
       (``u_lookup.u_ingress.entry1[112]``, 386.0 to 428.2 ps, mean of all
       registers 406.4 ps)
   * - global route
     - 8.2
     - setup -32.4 / -1,251.5 ps (run n8: -29.1 / -1,613.8), hold +8.1 /
       -1.0 ps, 0 overflow; worst at the lookup's ``s9_outcome`` and the
       dispatch's ``s12_data[36]``
   * - detailed route
     - 67.6
     - 0 markers, peak 40.4 GB

.. image:: bdec_p2_droute.png

Run p2 after its detailed route, drawn by ``flow/picture.tcl`` and
``flow/render_layout.py`` as the README's picture is.

Sign-off's clock checks on run p2's first route
-----------------------------------------------

``signoff run signoff/bdec.toml -D stage=droute --only clocks -j 2`` on
run p2's detailed route (sign-off's own extraction), 21 minutes. Every
clock item passes; the tool's lines for the port registers of
``core_clk``:

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.02576 ns (at most 0.05), u_dispatch.u_doorbell_link.db_data[9]$_DFF_P_/CLK at 0.4278, mean 0.4021; 0 of 1074 port registers over
   pass port_skew/func/TT/core_clk 0.020127 ns (at most 0.05), u_dispatch.u_doorbell_link.db_data[9]$_DFF_P_/CLK at 0.3183, mean 0.2981; 0 of 1074 port registers over
   pass port_skew/func/FF/core_clk 0.016662 ns (at most 0.05), u_dispatch.u_doorbell_link.db_data[9]$_DFF_P_/CLK at 0.2561, mean 0.2394; 0 of 1074 port registers over
   pass slew/func/TT 48.308 ps (at most 60), u_dispatch.u_wait_queue.entry[12].pred_valid$_SDFF_PN0_/CLK; 0 of 19454 pins over
   fail pending/port_skew/func/SS/core_clk nothing fails under the pending row bdec:clocks:port_skew/func/SS/core_clk: remove the row

The port registers are 25.8 ps from their mean at SS, against 52.6 ps in
A0's sign-off of the whole run of commit ``ae31bcf``, so the row left the
pending list. The timing ECO and the slew passes leave clock nets alone;
the threshold swaps may turn a late chain's buffers to RVT, which clocks
its registers later. This figure is of the first route; no later stage of
run p2 has been signed off.

Run p2's timing ECO
-------------------

``make a0-views`` went on into the timing ECO (``build/eco/before.txt``
and the stage's log):

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed, extracted, before the ECO
     - setup -87.7 / -14,341.6 ps at SS (run n8: -82.0 / -9,264.6), hold
       +3.2 / -5.3 ps at SS / FF
   * - slew
     - 1,848 drivers upsized, 744 nets given one buffer
   * - setup repair (455 failing endpoints)
     - -88.2 / -13,112.4 ps before, -2.8 / -15.8 ps on its own view at its
       end: 944 cells resized, 29 buffers, 1 clone, 35 pin swaps
   * - hold repair
     - -10.4 ps before, +5.0 ps on its own view, 637 buffers
   * - route of every signal net along its guides
     - 7,034 nets changed, 0 markers; 92.5 minutes for the stage, peak
       44.9 GB
   * - after the ECO, extracted
     - setup **-41.3 / -3,200.3 ps** at SS (run n8 made again: -54.0 /
       -2,883.8), hold +9.7 / +0.1 ps at SS / FF, 4,096 hold buffers
       (2.64% of cell area), 2.9% SLVT, 65.6% utilization

The worst endpoints after the ECO are the wait queue's ``pick`` and
``valid``, a tracker entry's ``pred_fetched_bit``, the S10 registers
(``s10_alloc_valid``, ``s10_wait_shadow_read``, ``s10_wait_alloc``), the
doorbell link's ``credits`` and ``bank_busy[2]`` (-35.1 to -41.3 ps).
The completion queue's ``used`` and the trap queue's ``port_address``,
among the worst after run n8's ECO, are not among these eleven.

Sign-off's timing and electrical checks on run p2's ECO
-------------------------------------------------------

``signoff run signoff/bdec.toml -D stage=eco --only slack,electrical -j 4``
on the ECO's database, before the slew passes and the threshold swaps
(sign-off's own extraction), 11 minutes. The tool's lines, with the
pending rows' text left out:

.. code-block:: text

   fail setup/func/SS: -0.041324 ns (at least 0), u_dispatch.u_tracker.trap_pick[6]$_DFF_P_/QN to u_dispatch.u_wait_queue.pick[11]$_SDFF_PN0_/D; 169 of 41916 endpoints miss, by 3.248 ns in all
   fail slew/func/SS: 389 pins over; worst u_dispatch.u_tracker.entry[10].u_completion_gate.u_icg_clone1/SE 0.2756 ns (at most 0.1), u_dispatch.u_tracker.entry[5].u_completion_gate.u_icg_clone2/SE 0.2708 ns (at most 0.1)
   fail slew/func/TT: 273 pins over; worst u_dispatch.u_tracker.entry[10].u_completion_gate.u_icg_clone1/SE 0.2695 ns (at most 0.1), u_dispatch.u_tracker.entry[5].u_completion_gate.u_icg_clone2/SE 0.2645 ns (at most 0.1)
   fail slew/func/FF: 262 pins over; worst u_dispatch.u_tracker.entry[10].u_completion_gate.u_icg_clone1/SE 0.2685 ns (at most 0.1), u_dispatch.u_tracker.entry[5].u_completion_gate.u_icg_clone2/SE 0.2634 ns (at most 0.1)
   figures: period_ns=1 setup_slack_ns=-0.041324 hold_slack_ns=8.7e-05

The shift mode reads the same transitions. Setup in sign-off equals the
flow's extraction (-41.3 ps), and every hold item passes (worst +0.09 ps at FF). The transition
misses are those that the slew passes are there to mend, the worst on the
scan-enable tree at the tracker entries' clock gates, as after run n8's
ECO.

Run p2's first slew pass
------------------------

On the ECO's extraction 123 nets are over 100 ps at SS (232 over the
selection of 90 ps, 854 over 75 ps) and 41 at FF. The pass (its report,
``build/slew/slew.txt``) selected 232 nets, upsized 108 drivers, split 115
nets and gave 9 nets one buffer beside the driver, the step that A0 now
runs; 10 changed nets were over 75 ps on estimates before the route.

Its route of the 561 changed nets over the others' wires stopped once on a
pin without an access point (DRT-1231), ran again after the wires of that
pin's net (``net48056``) were removed, and ended with 8,565 markers, a
count that stayed the same over its last iterations: 4,096 shorts, 2,531
end-of-line keep-outs, 740 cut spacings, 656 metal spacings, 396
end-of-line spacings and 146 cut shorts, many against the supply nets,
spread over x 125 to 300 um and y 30 to 80 um, the crowded middle of the
block. The stage stopped on them, as it is written to, and kept the
database as ``bdec_markers.odb``. Of the 25 signal nets with the most
markers (41 to 96 each, read from ``build/slew/drc.rpt`` and the kept
database), 13 are driven by BUFx10 to BUFx24 cells named ``place*`` or
``slew_buffer_*``, one by a BUFx16f named ``wire*``, 6 by the pass's split
buffers (``slew_split_*``) and 5 by BUFx5 to BUFx8 cells; which of those
drivers this pass upsized or placed was not traced. The
second slew pass, the threshold
swaps, the route stage, the views and A0's sign-off were not run, so no
transition figure after the slew passes exists for run p2. Whether the 9
new buffers have a part in the markers was not traced.

Sign-off's early run on run p2's stitched database
---------------------------------------------------

``make early`` (sign-off's early checks on ``build/stitch/bdec.odb``)
passed, with the tool's figures ``timed_endpoints=82106 exceptions=19
excepted_endpoints=13132 max_delays_ns=5 multicycles=3``. The excepted
endpoints equal the figure in ``runs/signoff.csv`` (13,132). On run n8's
stitched database the early run gave 13,124, the figure of the whole run
of commit ``ae31bcf``'s sign-off, so the pending row for that figure was
removed. Which endpoints changed with the queues' selects was not traced.
