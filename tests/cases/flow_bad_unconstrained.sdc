# ============================================================================
# flow_bad_unconstrained.sdc
# Core clock alone, other domains left untimed
# ============================================================================

# expected: unconstrained endpoints

create_clock -name core_clk -period 941.176 [get_ports core_clk]
