# Pilotfish-BDEC flow settings

DESIGN_NAME   = pilotfish_bdec
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
THREADS      ?= 8

# Libraries
# LVT is the working flavour. RVT is read for the cells that the RTL, the
# constraints and the tap rule name (ICGx1, BUFx4, TAPCELL), SLVT for repair.
VT_MAIN       = LVT
VT_EXTRA      = RVT SLVT
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS        = fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS    = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS    = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
cell_libs     = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SS_LIBS       = $(foreach vt,$(VT_MAIN) $(VT_EXTRA),$(call cell_libs,$(vt),SS))
FF_LIBS       = $(foreach vt,$(VT_MAIN) $(VT_EXTRA),$(call cell_libs,$(vt),FF))

# Synthesis
TRACKER_DEPTH ?= 68
SYNTH_DELAY_PS = 1000
# Yosys's own script for ABC with a Liberty library and constraints. Its
# buffers let ABC size the gates for their fanout, and the floorplan stage
# removes them again before placement (record "Area by unit").
SYNTH_ABC      = strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf -D {D}; &put; buffer; upsize -D {D}; dnsize -D {D}; stime -p
SYNTH_DFF      = DFFHQNx1_ASAP7_75t_L
# Mapping may use the half-drive (xp5) size of the gates that also come at
# x1, which repair can size up where a wire needs it: NAND2, AOI21, OAI21,
# AOI22, OAI22, AOI211, AOI221, XOR2 and XNOR2. The weaker sizes (xp33,
# xp25, xp2), the xp5 gates without an x1 twin and the x1p5 sizes stay out,
# as they do in placement and repair (DONT_USE).
SYNTH_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7* *xp67_ASAP7* \
                 HAxp5* MAJIxp5* AOI322xp5* O2A1O1Ixp5* OAI211xp5* OAI221xp5* \
                 SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*
# Registers whose input cones are mapped without any xp size (flat names,
# patterns). Empty: every cone takes the sizes above (record "Area by unit").
SYNTH_FULL_DRIVE =
TIE_HI         = TIEHIx1_ASAP7_75t_L H
TIE_LO         = TIELOx1_ASAP7_75t_L L

# Floorplan
# Outline fixed at RTL freeze: 52% starting utilization at 5:1 on the
# synthesis of the RTL frozen at commit 7468d9e. Rows of 0.27 um, sites of 0.054 um, and a
# height in steps of 2.16 um keep macros flush with an edge on the M4 tracks.
CORE_WIDTH       = 496.314
CORE_HEIGHT      = 99.36
CORE_MARGIN      = 2.16
MACRO_HALO       = 2.16
MACRO_CHANNEL    = 10.8
PIN_LAYER_H      = M4
PIN_LAYER_V      = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER   = M4
TAP_CELL          = TAPCELL_ASAP7_75t_R
TAP_DISTANCE      = 25

# Scan swap
SCAN_FROM        = DFFHQNx1_ASAP7_75t_L
SCAN_TO          = SDFHx1_ASAP7_75t_L
SCAN_SKIP        = *u_*reset_sync.* *_sync.stage*

# Placement and repair
# RVT stays out of repair: only the cells that the RTL and the tap rule name use it
DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R
PLACE_DENSITY    = 0.62
# West slice at global placement: ring node, crossing, ingress, L0 and L1 keys
# and S1, with the logic that feeds only them, L2 or the S2 flops
export WEST_CELLS = u_ring_node.* u_ring_reset_sync.* u_table_port.* u_lookup.u_ingress.* \
                    u_lookup.l0_key* u_lookup.l1_key* u_lookup.s1_*
export WEST_LOADS = u_lookup.u_l2.* u_lookup.s2_*
# Loop core at global placement: the registers that the S10 decision and the
# release event write (decision flags, release slots' head, count and state,
# shadow-bank flags, the wait queue's pick and valid bits, the tracker's trap
# pick, the doorbell credits and the completion queue's count), with the
# logic that drives only them, in a narrow slice over the full core height.
# Without it, run i's path from bank_busy to release_used ran over x 217,
# 311, 212, 141 and back to 311 um (record "Release loop placement").
export LOOP_CELLS = u_dispatch.bank_busy* u_dispatch.head_slot* u_dispatch.release_used* \
                    u_dispatch.select_slot* u_dispatch.arrive_slot* u_dispatch.s10_* \
                    u_dispatch.slot*full_bit* u_dispatch.slot*class_bits* u_dispatch.slot*needs_bit* \
                    u_dispatch.slot*partial_bit* u_dispatch.slot*bank_bits* \
                    u_dispatch.u_wait_queue.valid* u_dispatch.u_wait_queue.pick* \
                    u_dispatch.u_wait_queue.left* u_dispatch.u_wait_queue.inserted* \
                    u_dispatch.u_wait_queue.insert_slot* u_dispatch.u_tracker.trap_pick* \
                    u_dispatch.u_doorbell_link.credit* u_dispatch.u_completion_queue.used* \
                    u_dispatch.u_completion_queue.dispatch_room*
export LOOP_EXCLUDE = u_dispatch.s10_payload* u_dispatch.s10_alloc_onehot* u_dispatch.s10_function* \
                      u_dispatch.s10_alloc_function* *u_s10_gate*
# Passes of logic that joins the loop slice (-1: all that drives only its
# registers, 0: none). Only all of it (run n, 1,592 cells with the
# registers) placed better than no slice; the registers alone (run n5) and
# two passes (run n6) placed worse (record "Release loop placement").
export LOOP_LOGIC_PASSES = -1
export LOOP_X0 = 295
export LOOP_X1 = 307
SLVT_MAX_PCT     = 28
SETUP_MARGIN     = 0
# Setup repair on the global placement (ideal clocks, placement estimates)
# works to this many ps above the limit. The head RTL's worst paths lost
# about 47 ps between the clock tree stage's placement estimate and the
# global route, and 66 ps more to the extraction of the detailed route
# (record "Head RTL with registered response checks, A0 layout"), so paths
# that only just meet at placement miss after routing.
PLACE_SETUP_MARGIN = 60
# The timing ECO on the routed database repairs setup to 10 ps above the
# limit: routing every net again along its guides moves wires a little, and
# the margin keeps the extracted result at or above zero
ECO_SETUP_MARGIN = 10
# The ECO's estimate of the nets that it changes: signal wire resistance and
# capacitance per um at this multiple of the platform's (eco.tcl)
ECO_WIRE_RC_SCALE = 1.2
# Setup repair on the routed database works on the worst tenth of the
# failing endpoints. With propagated clocks each move recomputes required
# times over the whole block, and on the parked-request RTL the clock tree
# stage's repair of all 353 failing endpoints took 80 minutes.
REPAIR_TNS       = 10
# Slew is repaired to 75 ps against the 100 ps limit, so that B0's 75 ps
# limit finds few nets to change within its 4% of instances
SLEW_MARGIN      = 25
# The SDC's transition limit for data (constraints, "Transition limits"),
# which the ECO tightens by SLEW_MARGIN while it upsizes slow drivers
SLEW_LIMIT       = 100
# One buffer for a slow net in the ECO stages, tried in this order beside
# the driver, the last one also halfway to the loads
SLEW_BUFFERS     = BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Macro instances, by master and flat instance name
MACRO_L2         = u_lookup.u_l2.*
MACRO_L3         = u_lookup.u_l3_*
MACRO_RANGE      = u_lookup.u_*
MACRO_CLASSIFIER = u_lookup.u_profile.*
MACRO_SHADOW     = u_dispatch.u_shadow_pool.*
MACRO_TRAP       = u_dispatch.u_trap_queue.*

# Floorplan check: utilization range in percent (cells, taps and macros over
# core) on the placed design, and the most at the floorplan stage
CHECK_UTILIZATION = 50 70
START_UTILIZATION_MAX = 52
PENDING_FILE = signoff/pending

# Scan chains
CORE_CHAINS      = 15

# Clock tree: LVT buffers only, root at the port
CTS_BUFFERS      = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
CTS_NDR          = half
# Leaf clusters: sinks and span (width plus height, um) of one leaf buffer
CTS_LEAF_SINKS   = 24
# 48 um: at 60 um the routed leaf wire took the far pin of a full cluster
# from 38 to 69 ps at SS and 62.6 ps at TT (record "Useful skew behind
# trap_ready", clock-pin slew)
CTS_LEAF_SPAN    = 48
# Leaf buffer by estimated load (fF): up to 8, 16, any. A clock pin is
# 0.45 fF and clock wire 0.17 fF/um. Global routing gave leaf nets about three
# times their half perimeter of wire, with vias up to M4.
CTS_LEAF_BUFFERS = 8 BUFx3_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 1000 BUFx12_ASAP7_75t_L
CTS_SINK_CAP     = 0.45
CTS_WIRE_CAP     = 0.17
CTS_WIRE_FACTOR  = 3
# Grouping of the H-tree's taps by the tree builder
CTS_TAP_CLUSTERS = -sink_clustering_enable -sink_clustering_size 4 -sink_clustering_max_diameter 20 -balance_levels
# Ahead of an ungated leaf, about the delay of a clock gate
CTS_MATCH_BUFFER = BUFx3_ASAP7_75t_L
CTS_SRAM_BUFFER  = BUFx12_ASAP7_75t_L
# Longest clock wire between buffers (um)
CTS_MAX_WIRE     = 80
# Useful skew: registers behind these input ports that fail setup once the
# tree is built (slack below CTS_LATE_SLACK ps) get a leaf of their own
# behind these buffers, about 40 ps later at SS, if the paths they launch
# keep CTS_LATE_KEEP ps of slack. These registers are port registers, so
# the chain stays short: the completion queue's count behind cpl_ready
# arrived 92.9 ps after the port registers' mean on the six-buffer chain of
# CTS_LATE_REGISTERS in a clock tree run of the head RTL.
CTS_LATE_PORTS   = trap_ready cpl_ready
# 20 ps over 0: from the clock tree stage to the global route the worst
# families lost 20 to 50 ps (record "Head RTL with registered response
# checks, A0 layout")
CTS_LATE_SLACK   = 20
CTS_LATE_KEEP    = 100
CTS_LATE_BUFFERS = BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L
# Those are port registers, and sign-off holds port registers within 50 ps
# of their mean: each gets only as many of the chain's buffers, of about
# CTS_PORT_LATE_STEP ps each at SS, as keep it within CTS_PORT_LATE ps
# after the port registers' mean on this stage's estimate. The routed
# spread came out 1.25 to 1.39 times this stage's (records "Port register
# balance" and "Release loop placement": the trap queue's registers on two
# BUFx3 sat 37.8 ps after the mean here and 52.6 ps in sign-off).
CTS_PORT_LATE      = 25
CTS_PORT_LATE_STEP = 20
# The same for these registers, whatever starts their failing paths, behind
# a chain of six BUFx3, about 95 ps at SS. S10's shadow-bank flags go to the
# shadow pool at the east end and back; with the xp5 mapping they missed by
# 61 to 111 ps after the tree while the paths they launch kept 160 ps or
# more, and four buffers (62 ps) left them 47 ps short (record "Release
# 1.1 trial"). The wait queue's blocked bits are cleared by a retirement
# whose function the response port's registers, clocked late on their
# leaves, give; after the timing ECO these paths were among the worst,
# 57 ps short (record "Head RTL, A0 layout"). The wait queue's pred, pick,
# valid and insert_slot registers take the S10 decision, which starts from
# the tracker's trap_pick_valid; they missed by up to 68.4 ps at the global
# route (record "Head RTL with registered response checks, A0 layout").
# The release-slot count and the tracker entries' fetched, pred-fetched,
# blocked and completion bits are not on the list: with them, the tree's
# hold repair put delay cells at their D pins and left hold at -28.1 ps at
# FF, and the global route read -32.7 ps where it read -29.1 ps without them
# (runs n7 and n8, record "Release loop placement").
CTS_LATE_REGISTERS        = u_dispatch.bank_busy* u_dispatch.u_wait_queue.entry*.blocked* \
                            u_dispatch.u_wait_queue.entry*.pred* u_dispatch.u_wait_queue.pick* \
                            u_dispatch.u_wait_queue.valid* u_dispatch.u_wait_queue.insert_slot*
# A register whose launched paths keep less than CTS_LATE_KEEP gets as many
# of its chain's buffers, of about this delay (ps at SS) each, as half the
# difference between its launched paths' slack and its own holds
CTS_LATE_BUFFER_DELAY     = 16
CTS_LATE_REGISTER_BUFFERS = BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                            BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L
# Port balance: the port registers of a leaf that arrive on average more
# than CTS_PORT_EARLY ps before the port registers' mean at SS get a leaf of
# their own behind it, if the paths they launch keep CTS_PORT_KEEP ps. The
# routed spread came out about 1.25 times this stage's (build of 451a1c4:
# -29.7 ps here, -36.8 ps routed, on the ingress's entry0 leaf).
CTS_PORT_EARLY   = 20
CTS_PORT_KEEP    = 50
# Hold margin over the SDC's 5 ps, so that B0's 10 ps uncertainty holds too
HOLD_MARGIN      = 5
HOLD_BUFFERS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing and fill
ROUTE_THREADS    = 8
# Global-route capacity held back on each layer: more on M2 and M3, where
# pin access crowds the detailed router, less above (record "Global-route
# layer adjustments")
# M4 and M6, the horizontal layers over the range-check channel, hold back
# 0.05: with 0.15 the nets into the loop slice overflowed them at x 280 to
# 300 um (618 overflow, run n); with 0.05 the same clock tree database
# routed with none (run n7, record "Release loop placement").
ROUTE_ADJUSTMENT = M2 0.65 M3 0.5 M4 0.05 M5 0.15 M6 0.05 M7 0.15
# Global route: the worst nets by slack, in percent, get preference while
# congestion is resolved and are steered to the upper layers
ROUTE_CRITICAL_NETS = 10
# The ECO's detailed route: the changed nets over the others' wires, or
# every signal net again along its guides (changed or every). The first
# stopped with DRT-1231 on scan pins in its third iteration in each of its
# three attempts on the build of commit c2aa923 (record "Routed-database ECO
# with timing-driven routing"), so every net is routed again.
ECO_ROUTE        = every
# Slew after the ECO's route: nets over SLEW_SELECT ps at SS on its
# extraction (the limit less the difference seen between the flow's
# extraction and the sign-off's) get a stronger driver or a buffer tree of
# clusters of SLEW_SPLIT_RADIUS um with repeaters at most SLEW_SPLIT_SPACING
# um apart. A BUFx12f drove 95 um of routed wire to one pin at 101 ps, so
# half that length leaves the target of 75 ps with room for a detour.
SLEW_SELECT        = 90
SLEW_SPLIT_RADIUS  = 15
SLEW_SPLIT_SPACING = 50
# A buffer beside the driver, or halfway to the loads, for each net that
# neither a stronger driver nor a split brings under the selection: a flop's
# output, which keeps its size, or loads too close to the driver to split
# (SLEW_BUFFER_REST, in A0 and B0). B0 also sets SLEW_MEND_HOLD: a delay
# cell for each hold endpoint under HOLD_MARGIN whose setup slack at SS is
# at least SLEW_MEND_SETUP_FLOOR ps.
SLEW_BUFFER_REST      = 1
SLEW_MEND_HOLD        = 0
SLEW_MEND_SETUP_FLOOR = 30
# Last setup misses after the ECO's route: LVT cells on the failing paths at
# SS become SLVT until each endpoint has this slack (ps), in at most this
# many passes of one cell per endpoint. The route stage extracts again after
# fill, which changes no signal wire, so a few ps cover the difference.
FINAL_SETUP_MARGIN = 8
FINAL_MAX_PASSES   = 80
# Fill in every flavour: the rows next to RVT cells (taps, clock gates) take RVT fill
FILL_CELLS       = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
CELL_GDS         = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
