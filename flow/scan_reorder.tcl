# Scan chain order by clock arrival

# A chain link from a flop to a neighbour whose clock comes later fails hold at the fast corner
# when the two sit under different leaf buffers. Each chain keeps its flops, its two ends and its
# ports, but its other flops are grouped by leaf clock net and the groups run from the latest clock
# to the earliest, so that every link between groups goes from a later clock to an earlier one.
# Within a group the chain follows the nearest unvisited flop.
set reorder_corner tt

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters, which repair puts on long links, have only A and Y
proc reorder_through_cell {inst} {
    set signals {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend signals [[$iterm getMTerm] getName]
        }
    }
    return [expr {[lsort $signals] eq {A Y}}]
}

# Follow a net through buffers and inverters to the scan input that it feeds
proc scan_load {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [reorder_through_cell $inst]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return NULL
    }
    return [lindex $found 0]
}

# Trace each chain from its scan input port
set reorder_block [ord::get_db_block]
set traced_chains {}
for {set chain 0} {[set in_term [$reorder_block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set order {}
    set si [scan_load [$in_term getNet]]
    while {$si ne "NULL"} {
        set inst [$si getInst]
        lappend order $inst
        set si [scan_load [[$inst findITerm QN] getNet]]
    }
    if {[llength $order] < 3} {
        error "scan_reorder: chain $chain traces to [llength $order] flops"
    }
    lappend traced_chains $order
}
puts "scan_reorder: traced [llength $traced_chains] chains"

# Take the clock arrival of every rising-edge flop at the typical corner
set flop_arrival [dict create]
set flop_domain_of [dict create]
foreach clock {clk_core clk_cfg clk_mem} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $reorder_corner]} {
        error "scan_reorder: no clock arrivals of $clock at $reorder_corner"
    }
    dict for {pin time} [dict get $found $reorder_corner] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        dict set flop_arrival $name $time
        dict set flop_domain_of $name $clock
    }
}

# Order the middle of each chain by leaf clock net, latest first
set reordered_chains {}
foreach order $traced_chains {
    set head [lindex $order 0]
    set tail [lindex $order end]
    set falling {}
    set groups [dict create]
    foreach inst [lrange $order 1 end-1] {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
            continue
        }
        set name [$inst getName]
        if {![dict exists $flop_arrival $name]} {
            error "scan_reorder: no clock arrival for $name"
        }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf members} $groups {
        set total 0.0
        foreach inst $members {
            set total [expr {$total + [dict get $flop_arrival [$inst getName]]}]
        }
        lappend ranked [list $leaf [expr {$total / [llength $members]}]]
    }
    set middle $falling
    set position [reorder_center [expr {[llength $falling] > 0 ? [lindex $falling end] : $head}]]
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set left [dict get $groups [lindex $entry 0]]
        while {[llength $left] > 0} {
            set best 0
            set best_distance -1
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [reorder_center [lindex $left $index]] x y
                set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set inst [lindex $left $best]
            lappend middle $inst
            set position [reorder_center $inst]
            set left [lreplace $left $best $best]
        }
    }
    lappend reordered_chains [concat [list $head] $middle [list $tail]]
}

# Return a net on an output pin, making one where the pin drives nothing
proc reorder_output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Connect the new links and keep the old nets that they leave
set left_nets {}
foreach order $reordered_chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set si [[lindex $order $index] findITerm SI]
        lappend left_nets [$si getNet]
        $si disconnect
        $si connect [reorder_output_net [$previous findITerm QN] "[$previous getName]_scan"]
    }
}

# Remove the buffers and inverters that served only the old links
set removed 0
set pending [lsort -unique $left_nets]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {[llength $drivers] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![reorder_through_cell $driver]} {
        continue
    }
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

# Record the new order
set report [open $build_dir/cts/scan_chains.txt w]
puts $report "chain domain flops leaf_groups first last"
set chain 0
foreach order $reordered_chains {
    set leaves [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]
    set domain [dict get $flop_domain_of [[lindex $order 0] getName]]
    puts $report [format "%d %s %d %d %s %s" $chain $domain [llength $order] [llength $leaves] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report
puts "scan_reorder: [llength $reordered_chains] chains reordered, $removed scan buffers removed"
