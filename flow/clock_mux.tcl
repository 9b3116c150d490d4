# Clock mux lookup

# Find each domain's clock mux, the cell that takes both its clock port and test_mode
proc clock_mux {port} {
    set block [ord::get_db_block]
    set test_net [[$block findBTerm test_mode] getNet]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other getNet] eq $test_net} {
                return $inst
            }
        }
    }
    error "clock_mux: no clock mux found behind $port"
}

proc clock_mux_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_mux: clock mux [$inst getName] has no output"
}
