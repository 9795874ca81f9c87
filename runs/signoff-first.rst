First full sign-off run
=======================

Run: ``signoff run signoff/bdec.toml -D build=build/final -D stage=route -j 10``
at commit ``e1fee27`` on the first routed database (see the routing record),
both modes (``func``, ``shift``) at SS, TT and FF. It took 26 minutes.

.. code-block:: text

   SIGNOFF FAIL bdec (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical, constrained, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24),
size, structure, equiv, rtl, crossings, placement, macros, grid, routing, lvs,
power (101.9 mW), parasitics, corners, sdc, exceptions, goals.

Failed, each now a row of the pending list:

.. code-block:: text

   fail setup/func/SS: -0.064152 ns, ...dispatch_room...; 164 of 32325 endpoints miss, by 3.169 ns in all
   fail hold/func/FF: -0.050694 ns, ...bank[3].u_bank.buffer_data[49] to ...u_ram/wd_in[49]; 202 of 32016 endpoints miss
   fail hold/shift/SS: -0.036528 ns (at least 0), scan_in[0] to u_lookup.l1_key[36].stored.key[1]$_DFF_P_/SI
   fail slew/func/SS: 908 pins over; worst db_data[23] 0.5118 ns (at most 0.1)
   fail port_skew/func/SS/core_clk: 0.050746 ns (at most 0.05), u_dispatch.u_trap_queue.read_pointer[6]
   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...
   fail drop/VDD: 3.737 % (at most 2), 26.2 mV at u_dispatch.u_trap_queue.bank[2].u_regfile.u_ram
   fail drop/VSS: 4.4407 % (at most 2), 31.1 mV at u_dispatch.u_trap_queue.bank[2].u_regfile.u_ram
   fail rule/M4.W.5: 307 of 'Min. horizontal width of M4 : 44nm' at (107.78, 84.80) ...
   error run: runs/signoff.csv has no row for bdec

Diagnosis and next steps:

* Setup and hold: the clock tree's leaf skew (185 ps) and the east end's long
  runs set the worst paths. Hold was repaired before routing only. A timing
  ECO on the routed database (hold and setup repair with the extracted
  parasitics, then an incremental route) is the next stage.
* Slew: the north-east output ports (``db_data`` and others) have long runs
  from their drivers, which repair did not buffer after routing.
* Port skew: one trap-queue register is 0.7 ps over the 50 ps window.
* Scan ports: the functional constraints give ``scan_in`` and ``scan_out`` no
  port delay. They need the same budget as in shift mode, with a reason.
* IR drop: the worst point is the trap-queue register files in the north-east
  corner, where the M8 and M9 mesh meets the macro grid at few points. The
  grid's pitch over the east end is the first thing to change.
* DRC: the edge vias that give the turned macros' M4 pins access have M4 bars
  24 nm wide across the edge, which breaks the 44 nm minimum width of
  horizontal M4 (M4.W.5) at every such pin. Pin access and DRC therefore still
  conflict on the turned macros.
* Record: a recorded run (``--record``) waits for a run without these misses.

The own checks on this database were not run; on the clock-tree database the
scan shift passed and the targets check missed the clock transition (see that
record).
