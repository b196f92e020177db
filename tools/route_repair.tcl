# Sourced by flow/route.tcl. laypnr repairs the routed design, reroutes and extracts again in rounds, and keeps
# a round only if it gains.
# Its hold repair mends only the ends under the margin. By default it also pads ends that meet it, which put 513
# buffers on the base revision for one scan-in path at 5.0 ps against a 6 ps margin.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -hold_args -hold_missed_only -extract_args "-ext_model_file $platform/rcx_patterns.rules"
