# ============================================================================
# flow_bad_missing_port.sdc
# Input delay on a port the block does not have
# ============================================================================

# expected: not found

create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_input_delay -clock core_clk 380 [get_ports mem_rspare]
