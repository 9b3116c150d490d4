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

# Count the router's rule markers on the routed design and write them to a report
proc count_router_markers {report} {
    file delete -force $report
    detailed_route -check_only -output_drc $report
    set count [detailed_route_num_drvs]
    if {![string is integer -strict $count]} {
        error "count_router_markers: the count is not a number: '$count'"
    }
    if {![file exists $report]} {
        if {$count > 0} {
            error "count_router_markers: $count markers but no report written to $report"
        }
        close [open $report w]
    }
    return $count
}
