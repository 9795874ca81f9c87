Useful skew behind trap_ready
=============================

``trap_ready`` arrives at 500 ps, half the cycle, and reaches the trap
queue's read decision through about 15 levels of logic. From the clock tree
on, these were the worst paths of the head RTL (``bc6a36b``): -39.4 ps after
the clock tree's repair, -25.1 ps at the timing-driven global route (record
"Timing-driven global route") and -22.4 ps after the routed-database ECO's
repair. The capturing registers sat on leaves that arrive 35 to 50 ps ahead
of the registers' mean (337.9 ps at the capture edge with the early derate,
against a launch reference of 423.6 ps).

Probe
-----

On the clock-tree database of the routed head RTL (flow of ``3f8ff16``,
placement parasitics, SS, ``make run-script`` at 4 threads), the 45
endpoints behind ``trap_ready`` were listed with the setup slack of the
paths each one launches and the hold slack at its input:

.. list-table::
   :header-rows: 1

   * - register
     - setup from ``trap_ready`` (ps)
     - paths it launches (ps)
     - hold at its input (ps)
   * - ``port_read``
     - -28.2
     - +588.3 (to a register file's read enable)
     - +53.3
   * - ``read_want``
     - -15.8
     - +137.1
     - +53.4
   * - ``count[7]``
     - -10.9
     - +161.8
     - +52.3

Moving the three clock pins onto a new leaf behind two BUFx3 (LVT), fed
from their old leaf net, made their clocks 39 to 42 ps later (port_read
388.0 to 426.9 ps, read_want and count[7] 397.6 and 397.3 to 439.6 ps, late
arrival at SS) and their setup +2.7, +17.7 and +22.9 ps. The worst slack of
the block went from -39.4 to -0.1 ps; the worst launched path from these
registers kept +101.1 ps.

The clock tree stage
--------------------

The clock tree stage now does this for every register behind the ports in
``CTS_LATE_PORTS`` (``trap_ready``) that fails setup once the tree is built,
before the repair, if the paths it launches keep ``CTS_LATE_KEEP`` (100 ps).
The same build also takes the leaf span from 60 to 48 um
(``CTS_LEAF_SPAN``), for the clock-pin transition at TT (record "Sign-off of
the head RTL without the ECO": 62.6 ps at five pins of a 60 um leaf).

Build at commit ``9db04ce`` (``make cts``, 8 threads, placement parasitics),
against the clock tree stage of the routed head RTL (flow of ``3f8ff16``):

.. list-table::
   :header-rows: 1

   * - figure
     - flow of ``3f8ff16``
     - commit ``9db04ce``
   * - setup at SS before the repair, WNS / TNS (ps)
     - not recorded
     - -66.9 / -11,600.4 (403 endpoints)
   * - setup at SS after the repair, WNS / TNS (ps)
     - -39.4 / -88.6
     - +0.1 / 0
   * - hold at SS / FF (ps)
     - +7.0 / +4.9
     - +9.1 / +4.4
   * - hold buffers
     - 2,997, 2.10% of cell area
     - 2,797, 1.96%
   * - worst clock transition, SS, placement parasitics
     - 64.9 ps (an SRAM's clock buffer)
     - 72.0 ps (input of an H-tree buffer, ``clkbuf_leaf_89_core_clk``)
   * - leaf clusters, sinks (mean), gate copies
     - 1,315, 1 to 24 (13.7), 770
     - 1,451, 1 to 24 (12.4), 903
   * - port registers from their mean, SS / FF
     - 30.6 / 19.6 ps
     - 30.3 / 19.2 ps
   * - SLVT cells
     - 1.2%
     - 1.1%

Seven registers moved: ``port_read`` (-71.6 ps before the move, paths it
launches +577.4 ps), ``count[7]`` (-66.7, +130.6), ``read_want`` (-63.7,
+142.6), ``count[5]`` (-36.7, +136.4), ``count[6]`` (-25.8, +120.7),
``count[4]`` (-12.7, +147.1) and ``count[3]`` (-4.5, +178.4). The trap
queue's registers are among the port registers of the skew check, and the
worst port register stays the ingress entry of before (30.3 ps from the
mean at SS).

The smaller span made 136 more leaves and so more load at the H-tree's last
level; the worst clock transition on placement parasitics moved there
(72.0 ps, under the 75 ps target). Whether the routed leaves come under
60 ps at TT is for the sign-off of this build.
