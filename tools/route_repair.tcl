# Sourced by flow/route.tcl. laypnr repairs the routed design, reroutes and extracts again in rounds, and keeps
# a round only if it gains.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
