# Router steps of the layout flow

# Extract a routed layout, keeping nets that the router left open or shorted
# The routing checks count those faults, so the timing reports still need their parasitics.
proc extract_routed_wires {rules_file} {
    extract_parasitics -ext_model_file $rules_file -allow_connection_faults
}

# Repair timing and hold on extracted wires and route the changes
proc repair_routed_wires {rules_file hold_margin route_time_limit} {
    repair_routed_timing \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -droute_time_limit $route_time_limit]
    finish_route
}

# Count faults of the routed wiring by metal alone
proc count_wiring_faults {} {
    return [check_wiring]
}
