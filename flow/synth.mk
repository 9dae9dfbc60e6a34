# ============================================================================
# synth.mk
# Synthesis settings of hoopoe_fsync
# ============================================================================

export NUM_FLOWS          ?= 24
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS  = NUM_FLOWS $(NUM_FLOWS)

# core_clk period in ps, the tightest clock
export ABC_CLOCK_PERIOD_IN_PS = 941

# Adders go to ABC rather than the stock map of FAx1 and HAxp5 ripple cells,
# to keep carry chains short at the core period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Per-flow tables are flop arrays and are mapped to flops, never to macros.
export SYNTH_MEMORY_MAX_BITS  = 65536
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
