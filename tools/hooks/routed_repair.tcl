# laypnr repair of setup and hold on the extracted wires of the detailed route
# It extracts, repairs, routes the changed nets again and keeps only the rounds that gain. Hold
# after routing came out up to 13 ps under the global route's estimate at the partition's ports,
# so the margin of the earlier stages is asked again here.
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $::env(REPORTS_DIR)/route.drc.rpt]
