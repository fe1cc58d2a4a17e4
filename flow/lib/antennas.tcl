# After global routing: antenna diodes with a margin for the detailed wires
#
# Fill goes in before detailed routing and leaves no free site, so this is the last round
# that can place diodes.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
