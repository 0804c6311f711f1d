# Davao-TAS after global routing

# Put diodes at the gates that break an antenna rule, in two rounds
source $::env(FLOW_DIR)/antenna_diodes.tcl
insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_1.log 1
insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_2.log 2
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again, with the diodes' pins
write_guides $::env(RESULTS_DIR)/route.guide
