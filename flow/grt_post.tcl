# ===========================================================================
# grt_post.tcl  Antenna repair on the global routes
# ===========================================================================

# A margin of 30% below the rule's ratios leaves room for the detailed
# route's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
