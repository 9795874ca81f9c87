Build of the parked-request RTL
===============================

Run: a fresh clone of commit ``32975f2`` (the ordering redesign for review
case C with the fixes of its review), an empty build folder, ``make route gds
views`` at 8 threads, stopped on purpose before detailed routing once the
placed timing was read. The flow scripts are those of the build of commit
``8b558ce`` (record "Build of commit 8b558ce") plus the slew margin and the
clock-tree stage's scan_en repair.

What it showed
--------------

The new RTL is functionally where the requirements want it (bench, coverage,
mutants and the pipeline model pass, and one function's held requests no
longer stop the others), but its dispatch logic does not fit one cycle.
Synthesis gives 63,692 cells against 50,790 for the RTL before the redesign,
and the fixed outline starts at 56.4% instead of 52%.

.. list-table::
   :header-rows: 1

   * - stage
     - before the redesign (``8b558ce``)
     - parked requests (``32975f2``)
   * - cells after synthesis
     - 50,790
     - 63,692
   * - setup at SS, global placement (ps)
     - -105.3 / -773.5
     - -955.0 / -449,783
   * - setup at SS, after repair (ps)
     - +0.1 / 0
     - -492.5 / -298,654
   * - setup at SS, detailed placement (ps)
     - -7.4 / -21.9
     - -486.7 / -294,297
   * - utilization at detailed placement
     - 54.9%
     - 60.7%

The worst paths at global placement, one line for each group of startpoints
(slack in ps, number of endpoints under -150 ps):

.. code-block:: text

   -955 u_dispatch.u_tracker.entry[66].parked_bit -> entry[24].pending_write_bit   375
   -494 u_dispatch.u_doorbell_link.credit_ok -> u_wait_queue.wait_free[4]           188
   -436 trap_ready -> u_dispatch.u_trap_queue.port_address[5]                         6
   -376 u_dispatch.u_tracker.entry[67].pred_valid_bit -> entry[37].pred_fetched_bit 319
   -232 u_lookup.s9_function[2] -> u_dispatch.s10_alloc_class[1]                     16
   -213 u_dispatch.s10_alloc_index[5] -> u_trap_queue.bank[0] register file wdata   404
   -129 u_lookup.s1_l0_select[4] -> u_lookup.u_l2.u_ram/addr_in[0]                    6
   -120 u_lookup.s8_offset[6] -> u_lookup.s9_outcome[0]                               2
    -98 u_completion_queue.dispatch_room -> u_dispatch.slot[0].entry_bits[1]         27

The first is a chain of 34 AO32 and AO21 cells. The release pick in the
tracker is written as a loop that keeps the lowest waiting entry, which
synthesis maps to a priority chain over all 68 entries, and the pick then
feeds the S10 decision and the allocation in the same cycle. The others are
of the same kind: picks and counts over all entries or slots that drive a
decision in the cycle they are formed, and ``trap_ready`` through the read-ahead
decision to the read address register.

What follows
------------

The fix is in the RTL (log-depth picks, picks registered and checked again a
cycle later, decisions registered before their wide fan-outs), and it changes
no port behaviour that the interface specification states. Until it is in, the
routed results of this session come from the build of commit ``8b558ce``,
which has the old ordering logic, and review case C stays open in the built
design. Nothing of this build was routed, so it has no routed, sign-off or B0
figures.

After the timing changes
------------------------

The picks and selects were then restructured (plan, section Timing budget):
log-depth release picks, the parked-trap pick and the wait-queue candidate
made one edge ahead from registered state, the read-ahead address formed for
both values of ``trap_ready``, the next tracker generation read at S10 and
registered, and the allocation select as one AND-OR of the hit flags. A fresh
clone of commit ``8611bde`` (same RTL as ``ea085ec``), ``make detail`` at 8
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold (ps)
   * - synthesis
     - 64,953 cells
     -
   * - global placement
     - -104.8 / -11,511.9
     - +8.8
   * - repair
     - +0.6 / 0
     - +8.8
   * - detailed placement
     - -2.2 / -4.5 (utilization 60.3%)
     - +8.9

That is as close as the build of commit ``8b558ce`` came at the same stages
(-105.3, +0.1 and -7.4 ps). The stages from scan stitching on were not run
for this RTL in that session.

Clock tree of the same database
-------------------------------

The next session ran ``make stitch`` and ``make cts`` on that clone (commit
``70e17e0``, whose RTL change is an assertion only, so synthesis wrote the same
netlist and the stages through detailed placement were kept). Stitching read
-77.3 ps at SS on placement estimates. The clock tree stage gave:

.. code-block:: text

   ss setup: worst slack -331.2 ps before repair
   ss setup: worst slack -169.8 ps, total negative slack -1405.7 ps
   ss hold: worst slack 9.2 ps, total negative slack 0.0 ps
   ff hold: worst slack 4.9 ps, total negative slack 0.0 ps
   hold buffers (hold*) 2953, 301.4 um2, 2.10% of cell area
   worst clock transition 65.7 ps at clkbuf_leaf_102_core_clk/A
   leaf clusters 1249, 1 to 24 sinks, mean 14.4; gate copies 704

Seventeen of the 20 worst endpoints were the enables of the response port's
two slot gates and their copies (-169.8 to -12.1 ps); the rest missed by
under 5 ps. The path runs from ``fwr_valid`` (500 ps input budget) through
the accept logic and ten wire buffers to a gate copy at x = 160 um, 140 um
from the port, whose clock arrives at 292 ps against the budget's 422 ps
reference and which asks for 76.5 ps of setup. The slot registers spread from
x = 160 to 370 um towards their loads. The response port's RTL had not
changed since the build of ``8b558ce``, where these paths passed; the larger
netlist placed the registers further from the port. Commit ``e2b0a5d``
gates the slots' read data by registered state only and loads their entry
fields with enable flops (plan section "Clock gating and scan"). Detailed
routing of this database was stopped, since its setup miss was structural.
