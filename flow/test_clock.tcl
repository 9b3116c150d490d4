# Tester clock distribution

# clk_tst enters among the functional clock pins and reaches each domain's clock mux, whose
# tree the functional clock already built. Each mux gets its own chain of repeaters, and the
# chains of the early domains are padded so that every register sees clk_tst at about
# the same time in shift. Paths between domains are then timed in shift with the same
# small skew as paths within one.
set test_repeater BUFx8_ASAP7_75t_SL
set test_pad_buffer BUFx4_ASAP7_75t_SL
set test_repeater_distance 60.0
set test_pad_guess 20.0
set test_pad_limit 16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_term [$block findBTerm clk_tst]
set test_net [$test_term getNet]

proc term_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc inst_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Collect the tester clock pins of each mux
set test_loads [dict create]
foreach iterm [$test_net getITerms] {
    if {![$iterm isOutputSignal]} {
        dict lappend test_loads [$iterm getInst] $iterm
    }
}
set mux_domain [dict create]
dict for {domain mux} $domain_mux {
    if {![dict exists $test_loads $mux]} {
        error "test_clock: clk_tst does not reach the $domain clock mux"
    }
    dict set mux_domain $mux $domain
}
if {[dict size $test_loads] != 3} {
    error "test_clock: clk_tst drives [dict size $test_loads] cells, expected the three clock muxes"
}

# Give each mux a chain of repeaters from the port
# The chain is laid along the straight line from the port to the mux, one repeater
# every test_repeater_distance and one next to the mux, built from the mux backwards.
set source [term_center $test_term]
set mux_input [dict create]
dict for {mux pins} $test_loads {
    set target [inst_middle $mux]
    set length [expr {(abs([lindex $target 0] - [lindex $source 0]) + abs([lindex $target 1] - [lindex $source 1])) / $dbu}]
    set stages [expr {max(1, int(ceil($length / $test_repeater_distance)))}]
    set domain [dict get $mux_domain $mux]
    set loads $pins
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set x [expr {([lindex $source 0] + $share * ([lindex $target 0] - [lindex $source 0])) / $dbu}]
        set y [expr {([lindex $source 1] + $share * ([lindex $target 1] - [lindex $source 1])) / $dbu}]
        set repeater [insert_buffer -buffer_cell $test_repeater -load_pins $loads -location [list $x $y] \
            -buffer_name ${domain}_test_repeater -net_name ${domain}_test_net]
        set loads [list [$repeater findITerm A]]
        if {$stage == $stages} {
            dict set mux_input $mux [list [$repeater findITerm A] $x $y]
        }
    }
    puts [format "test_clock: %s mux %.0f um from the port, %d repeaters" $domain $length $stages]
}
detailed_placement

# Mean shift arrival of each domain's registers
proc shift_domain_means {flop_domain scene} {
    set_mode shift
    set found [::clock_arrival::sinks clk_tst]
    set_mode func
    if {![dict exists $found $scene]} {
        error "test_clock: no clk_tst arrivals at $scene"
    }
    set sums [dict create]
    set counts [dict create]
    dict for {pin time} [dict get $found $scene] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $flop_domain $name]} {
            continue
        }
        set domain [dict get $flop_domain $name]
        set before [expr {[dict exists $sums $domain] ? [dict get $sums $domain] : 0.0}]
        dict set sums $domain [expr {$before + $time}]
        dict incr counts $domain
    }
    set means [dict create]
    dict for {domain total} $sums {
        dict set means $domain [expr {$total / [dict get $counts $domain]}]
    }
    return $means
}

# Sort the flops by functional domain
set flop_domain [dict create]
foreach clock {clk_core clk_cfg clk_mem} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set flop_domain [[sta::sta_to_db_inst [$pin instance]] getName] $clock
    }
}

# Pad the early domains at their mux to the latest one
# The target is the latest domain before any pad, and a domain takes one more pad only
# while it lies more than half a pad's delay short of the target, so that no pad overshoots.
estimate_parasitics -placement
set means [shift_domain_means $flop_domain shift_ss]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pad_step $test_pad_guess
set pads [dict create]
puts "test_clock: shift_ss means [dict map {domain mean} $means {format %.1f $mean}], target [format %.1f $target]"
for {set round 0} {$round < $test_pad_limit} {incr round} {
    set padded {}
    dict for {mux entry} $mux_input {
        set domain [dict get $mux_domain $mux]
        if {$target - [dict get $means $domain] <= $pad_step / 2.0} {
            continue
        }
        lassign $entry pin x y
        set pad [insert_buffer -buffer_cell $test_pad_buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name ${domain}_test_pad -net_name ${domain}_test_pad_net]
        dict set mux_input $mux [list [$pad findITerm A] $x $y]
        dict incr pads $domain
        lappend padded $domain
    }
    if {[llength $padded] == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set before $means
    set means [shift_domain_means $flop_domain shift_ss]
    set steps [lmap domain $padded {expr {[dict get $means $domain] - [dict get $before $domain]}}]
    set pad_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    puts "test_clock: shift_ss means [dict map {domain mean} $means {format %.1f $mean}], pad [format %.1f $pad_step] ps"
}
puts "test_clock: pads by domain $pads"
