# ============================================================================
# cts.mk
# Clock tree and timing repair settings
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again after the tree
# and timing is repaired in the post-tree hook, not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FSYNC_FLOW_SDC         = $(SDC_FILE)

# Leaves are built by clock_leaves.tcl (cts_pre.tcl), at most 24 flops
# within 40 um (width plus height), each driven by a buffer or a clock gate
# sized for it, and the tree builder joins the leaf drivers. Its own sink
# clustering is off, and so is its insertion delay handling, which would put
# the clock gates on a tree of their own behind delay buffers. Pass 10
# clustered by load, about 11 flops under each BUFx12, into 1,496 core
# leaves and balanced their pin loads with 1,288 dummy inverters. Core
# leaves of 24 flops under a BUFx6f took the core path from five tree
# stages to four, the latest core register at global route from 386.1 to
# 368.2 ps at SS and the estimated tree power at TT from 19.3 to 9.1 mW
# (runs/clock_tree_power.rst). A limit of 30 um cut rows of flops into 83
# leaves of 1 to 5 flops, which ran early. Leaves of 30 flops read 51 ps of
# clock pin slew at TT at the tree stage, against the specification's 60 ps
# after routing. Gate copies may spread over 60 um, since each copy is a
# leaf of its own and a load on its enable: 40 um gave 341 copies of 398
# gates on the gated placement, 60 um 180.
# Trees of one strong SLVT buffer, priced on M6 (cts_pre.tcl), on the nets
# behind the OCC and clock multiplexers only. On the raw port nets the tree
# builder delayed the OCC registers by about 500 ps to balance them with the
# core registers, which broke the gating check of the OCC clock gate. Buffers
# stand up to 100 um apart on the trunks, which cut the core_clk path from
# nine buffers to five; 60 um added a stage and 150 um raised the core skew
# to 97 ps at the tree stage. The tree is planned across the macros and
# legalized afterwards, which moved no cell further than with an
# obstruction-aware tree (13 um).
export FSYNC_CLOCK_ROOTS   = core_clock rx_clock ref_clock cfg_clock
export FSYNC_LEAF_SINKS    = 24
export FSYNC_LEAF_DIAMETER = 40
export FSYNC_GATE_DIAMETER = 60
export FSYNC_LEAF_BUFFER   = BUFx6f_ASAP7_75t_SL
export CTS_ARGS = -repair_clock_nets -no_insertion_delay -buf_list BUFx12_ASAP7_75t_SL \
                  -distance_between_buffers 100 -no_obstruction_aware \
                  -clk_nets {$(FSYNC_CLOCK_ROOTS)}

# Clock nets that drive no register or macro clock pin (the tree above its
# leaves, the port nets and the scan_clk chains) are routed on M6 and M7,
# whose wires have about 60% of the resistance of M4 and M5. Leaf nets keep
# the signal layers. At global route on the tree of pass 5 this took the
# latest core register 35 ps earlier and the core skew from 84 to 55 ps at
# SS, with placement and tree unchanged.
export MIN_CLK_ROUTING_LAYER = M6

# Margins in ps, the unit of the cell Liberty. After routing, pass 2 lost
# 34 ps of setup on the core reset fan-out against the placement estimate
# that this stage repairs to. Hold is repaired again at global route in
# every mode, to 10 ps on register inputs (hold_mode.tcl), so the tree's
# hold margin only sets how much is left for that repair. On the rebuilt
# layout of passes 8 to 10 the endpoints near the margin gained 1.3 ps on
# average from the tree to global route and lost more than 1 ps in 4% of
# cases, so the tree repairs to 1 ps above global route. The 22 ps of 1.0
# covered the 20.0 to 21.7 ps that capture lost from the tree to the routed
# design while only func was repaired again (runs/hold_recovery.rst).
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN  = 11

# repair bounds, which keep the stage within about 40 minutes
export TNS_END_PERCENT        = 20
export FSYNC_SETUP_ITERATIONS = 1000
export FSYNC_SWAP_ITERATIONS  = 1000
export FSYNC_HOLD_ITERATIONS  = 3000

# Hold repair once stalled on one endpoint, adding a buffer an iteration
# past the iteration bound, so the buffer share bounds it as well. Inputs
# still short of the margin then get one delay buffer a round.
export FSYNC_HOLD_BUFFER_PERCENT = 4
export FSYNC_HOLD_MEND_ROUNDS    = 4
