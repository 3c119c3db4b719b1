# Timing after placement, setup at the slow corner and hold at both
source [file dirname [info script]]/setup.tcl

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 1 -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
