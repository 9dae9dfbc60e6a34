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

# Trees of one strong SLVT buffer, priced on M6 (cts_pre.tcl), on the nets
# behind the OCC and clock multiplexers only. On the raw port nets the tree
# builder delayed the OCC registers by about 500 ps to balance them with the
# core registers, which broke the gating check of the OCC clock gate. Buffers
# stand up to 100 um apart on the trunks, which cut the core_clk path from
# nine buffers to five. The tree is planned across the macros and legalized
# afterwards, which moved no cell further than with an obstruction-aware
# tree (13 um). Routed around the index band, the tree left the registers in
# its pin channels and north of the keep-out about 50 ps late. Larger sink
# clusters gave no less insertion and up to 110 ps of clock pin slew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
                  -distance_between_buffers 100 -no_obstruction_aware \
                  -clk_nets {core_clock rx_clock ref_clock cfg_clock}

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
