# Router steps of the layout flow

# Extract a routed layout, keeping nets that the router left open or shorted
# The routing checks count those faults, so the timing reports still need their parasitics.
proc extract_routed_wires {rules_file} {
    extract_parasitics -ext_model_file $rules_file -allow_connection_faults
}

# Stop when a time limit ended the router's work
# A route or repair that its time limit ends keeps whatever the machine's speed allowed, so a
# rebuild at the same thread count would not repeat it. The flow stops there rather than go on.
proc check_time_limit {step output} {
    foreach pattern {{DRT-9910\][^\n]*the router was stopped} {RCX-0970\][^\n]*time is up}} {
        if {[regexp -- $pattern $output line]} {
            error "$step: its time limit ended it, so the result depends on the run's speed: $line"
        }
    }
}

# Route in detail under a time limit that must not be reached
proc route_within_limit {time_limit args} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_time_limit $time_limit {*}$args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    check_time_limit detailed_route $output
}

# Repair timing and hold on extracted wires and route the changes
# The time limit holds for all of the repair's routes together, the ones that first close the
# detailed route among them, and it must not be reached. Every net is extracted exactly,
# because the repair's default extraction prices only a sample of them.
proc repair_routed_wires {rules_file hold_margin route_time_limit rounds} {
    utl::teeStringBegin
    set failed [catch {
        repair_routed_timing \
            -rounds $rounds \
            -hold_margin $hold_margin \
            -extract_args [list -ext_model_file $rules_file -exact] \
            -route_args [list -droute_time_limit $route_time_limit]
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    check_time_limit repair_routed_timing $output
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
