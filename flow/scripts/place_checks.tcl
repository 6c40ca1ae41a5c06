# End of placement: legality, and the DEF that the checks and the early sign-off read
check_placement -verbose
write_def $::env(RESULTS_DIR)/3_place.def
