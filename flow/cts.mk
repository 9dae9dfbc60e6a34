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

# Trees of one strong LVT buffer, wired on M5 (cts_pre.tcl), on the nets
# behind the OCC and clock multiplexers only. On the raw port nets the tree
# builder delayed the OCC registers by about 500 ps to balance them with the
# core registers, which broke the gating check of the OCC clock gate.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -clk_nets {core_clock rx_clock ref_clock cfg_clock}

# margins in ps, the unit of the cell Liberty
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# repair bounds, which keep the stage within about 40 minutes
export TNS_END_PERCENT        = 20
export FSYNC_SETUP_ITERATIONS = 1000
export FSYNC_SWAP_ITERATIONS  = 1000
export FSYNC_HOLD_ITERATIONS  = 3000
