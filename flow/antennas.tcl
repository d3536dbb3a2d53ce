# Antenna repair

# Repair with a margin of 30%, since the SRAM inputs carry only an assumed gate area
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
