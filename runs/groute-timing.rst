Timing-driven global route
==========================

With the per-layer adjustments (record "Global-route layer adjustments") the
head RTL's global route lost 70 ps against the clock tree's repair: -39.4 ps
at the clock tree, -107.7 ps at global route and -116.6 ps extracted after
the detailed route. The worst paths ran from the lookup's S9 function to the
doorbell link's credits over two long single-fanout nets of 25 fF each. The
kit's layer RC gives M2 and M3 three to four times the resistance per um of
M6 and M7, and the router's layer assignment puts wire low unless told
otherwise.

Probes
------

Each probe ran with ``make run-script`` at 4 threads on the clock-tree
database of the routed head RTL (flow of commit ``3f8ff16``, RTL
``bc6a36b``), with the adjustments of that route.

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS, WNS / TNS (ps)
     - hold SS / FF (ps)
     - M2 / M3 / M4 / M5 / M6 / M7 usage
     - wire (um)
     - run time
   * - as routed (no options)
     - -107.7 / -9,224.3
     - -17.3 / -18.4
     - 53 / 46 / 51 / 17 / 36 / 3%
     - 1,174,429
     - 4 min 48 s
   * - worst 10% of nets by slack first, resistance-aware
     - -25.1 / -605.5
     - -10.3 / -8.0
     - 52 / 44 / 51 / 15 / 38 / 6%
     - 1,169,019
     - 12 min 25 s

Neither route overflows. With the options the credits paths leave the top
of the list, and the worst path is ``trap_ready`` into the trap queue's read
decision (-25.1 ps), which the clock tree's late leaves now take (record
"Useful skew behind trap_ready").

Repair on the global route's parasitics was tried on top, as the stock
flow does it, and left out:

- ``repair_design`` with the flow's 25 ps slew margin found 507 pins over
  75 ps, resized 78 cells and put 821 buffers on 458 nets. Setup went from
  -25.1 to -136.6 ps, and -129.2 ps after the incremental global route of
  the changed nets: on the S9-to-credits path it split the two long nets
  into chains of three and four wire buffers (BUFx3 and BUFx6f, about
  35 ps each). With ``-max_wire_length 1000`` the result was the same to
  the cell.
- ``repair_timing -setup`` on the global route's parasitics found 346
  failing endpoints and had printed no progress line after 14 minutes; each
  move routes the changed nets again. It was stopped.

Slew, setup and hold are repaired once, on extracted parasitics, in the
routed-database ECO.

The global stage
----------------

``make global`` runs the route with the options on the clock-tree database
and saves the guides; ``make droute`` starts from it.

The build at commit ``9db04ce`` (``make global``, 8 threads, on the clock
tree of record "Useful skew behind trap_ready", which ended at +0.1 ps) took
11 min 30 s and gave:

.. list-table::
   :header-rows: 1

   * - setup at SS, WNS / TNS (ps)
     - hold SS / FF (ps)
     - M2 / M3 / M4 / M5 / M6 / M7 usage
     - wire (um)
   * - -25.6 / -371.8
     - +3.0 / -2.9
     - 52 / 44 / 51 / 15 / 38 / 6%
     - 1,171,607

The worst endpoints are the tracker's next generation count (-25.6 ps), the
dispatch's bank-busy flags, the lookup's S1 index and the L2 SRAM's address
(-14.3 ps); none of them is behind ``trap_ready``.
