# ============================================================================
# views_bad_early_model.tcl
# Model for minimum delay half as fast again as the block
# ============================================================================

# expected: model disagrees with the block by [-0-9.]+ ps at [^ ]+ min

set_timing_derate -early -cell_delay 0.5 [get_lib_cells */hoopoe_fsync]
