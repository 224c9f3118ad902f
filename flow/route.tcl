# ANTENNAS
# A second round after the flow's own, keeping 30% below every ratio, since
# the detailed routes come out longer than their guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
