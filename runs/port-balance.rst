Port register balance
=====================

The specification's clock plan sets a 30 ps target for the port registers'
spread about their mean arrival (the sign-off limit is 50 ps). The sign-off
of the ECO'd head RTL (record "Sign-off of the ECO'd head RTL", flow of
``26e74e8``) read 38.4 ps at SS, 29.4 ps at TT and 24.3 ps at FF, with
``u_lookup.u_ingress.entry0[48]`` the worst register. The clock tree stage
of the same build had read 30.3 ps at SS. This record finds the cause and
gives the fourth attempt at the target, after the tap groupings, the tap
balance and the leaf span of records "Designed clock tree" and "Useful skew
behind trap_ready".

Probe: the port registers by leaf
---------------------------------

Runs: an OpenROAD script (not committed) through ``make run-script`` at 4
threads, on the routed database of that build (route stage, its SPEF at SS
and FF) and on its clock-tree database (placement parasitics). It lists
every port register (the endpoints behind an input port other than the
clocks and ``scan_en``, and the startpoints ahead of an output port, as the
flow's clock-tree report takes them) with its arrival at SS, midway between
early and late as the port budgets and the sign-off take it, and its leaf
buffer. Its routed mean, 386.4 ps, and its worst register, 38.4 ps early,
equal the sign-off's figures.

Of the 983 port registers on ``core_clk``, 23 were more than 30 ps from the
mean after routing, all on one leaf, and 9 more lay between 30 and 31.5 ps:

.. list-table::
   :header-rows: 1

   * - leaf
     - port registers
     - from the mean at the clock tree stage (ps)
     - from the mean after routing (ps)
   * - ``clkleaf_299`` (ingress ``entry0``)
     - 23
     - -29.7
     - -36.8
   * - ``clkleaf_225`` (trap queue ``port_address``, ``count[1:0]``)
     - 7
     - -25.9
     - -31.3
   * - ``clkleaf_231`` (trap queue)
     - 3
     - -25.2
     - -30.2
   * - ``clkleaf_241`` (trap queue ``order[46]``)
     - 2
     - -24.9
     - -29.9
   * - latest leaf, ``clkleaf_657`` (trap queue ``trap_desc``)
     - 24
     - +18.9
     - +25.2

Over the 88 leaves that hold port registers, the routed offset came out
about 1.25 times the clock tree stage's (mean drift -1.9 ps, standard
deviation 7.6 ps, at most 18 ps on three small leaves that moved later).
The entry0 leaf's input arrived 336.4 ps after the edge, about 15 ps before
the other leaves' inputs (349.7 to 356 ps): it hangs on a short tap of the
H-tree at the west end. The late side stays inside 30 ps after routing, so
the early leaves are the cause of the miss.

Change
------

The clock tree stage (``flow/cts.tcl``, procedure ``port_balance`` in
``flow/useful_skew.tcl``) measures the port registers after the H-tree, its
wire buffers and the late leaves of the useful skew, before any repair. The
port registers of a leaf that arrive on average more than
``CTS_PORT_EARLY`` (20 ps) before the port registers' mean at SS get a leaf
of their own behind their leaf net, driven by a buffer beside them sized as
any leaf buffer is, if the paths they launch keep ``CTS_PORT_KEEP`` (50 ps)
of setup slack. The leaf's other registers and any late chain on the leaf
stay where they are. The 20 ps threshold takes every leaf that routed over
30 ps in the probe, with the 1.25 spread factor above.

Trials
------

Both on the stitched database of the build of commit ``451a1c4``, the clock
tree stage run to its end through ``make run-script`` at 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - port registers from mean, SS / FF (ps)
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - hold buffers
     - worst clock transition (ps)
   * - clock tree stage of the build (before)
     - 30.3 / 19.2
     - 0.0
     - +9.1 / +4.4
     - 2,797, 1.96%
     - 72.0
   * - trial 1: a buffer ahead of the early leaves' leaf buffers
     - 29.5 / 17.3 (``count[4]``, late)
     - 0.0
     - -11.9 / -15.3
     - 2,797, 1.96%
     - 72.0
   * - trial 2: the early port registers on a leaf of their own
       (committed)
     - 20.7 / 12.5
     - 0.0
     - +9.1 / +4.4
     - 2,796, 1.96%
     - 72.0

Trial 1 delayed the whole leaf. On ``clkleaf_225`` that also delayed the
late chain of the useful skew, which hangs on the same leaf net, and took
``count[4]`` to 29.5 ps after the mean. Its hold repair then left one
endpoint (``u_dispatch.u_tracker.entry[15].pred_bits[0]`` SI, -15.3 ps at
FF) where its setup repair had left the launching register
``dispatch_room`` in LVT on a 0.2 ps path; the clock pins of that path were
unchanged. Trial 2 moves the four groups (35 registers; new leaves
``clkleaf_1452`` to ``clkleaf_1455``) and leaves every other figure of the
stage as it was.

What was not run here
---------------------

The trials stop at the clock tree stage. The routed figure of the change
comes from the release run (record "Release 1.0 run"), which builds the
head from a clean checkout; no global route or detailed route of trial 2 was
run on its own.
