# ============================================================================
# final_post.tcl
# Extracted timing at each corner
# ============================================================================

# The stock report reads the SPEF once, for the first corner only. ASAP7 has
# one set of extraction rules, so the same file serves both corners.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "final_post: setup, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
puts "final_post: hold, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
puts "final_post: hold, slow corner"
report_checks -path_delay min -scenes slow -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
