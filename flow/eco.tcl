# Routing ECO: limits repaired on extracted wires, and the supply via stacks beside the
# router's last markers freed

# The markers that detailed routing leaves lie where the wires behind the middle of the head
# ports meet the via stacks that join each M5 strap to every rail of its net (run
# route_98747e9: 26 of 37 markers within 0.4 um of a stack on the straps at x = 218.5 and
# 229.3 um), and the router reports that they do not move because the straps are fixed. A
# via round takes the stacks from M2 to M5 next to the markers out of the grid, so that their
# M2, M3 and M4 pads free the tracks round them, and lets the router mend the markers. A rail
# whose stack is taken keeps its connection through the straps on either side, 10.8 um away,
# and through the stacks of the other rails on the same strap.
#
# The repair on extracted wires in the route stage undoes its rounds when their changes bring
# new markers, which left a few pins over the slew limit on nets that detailed routing had
# lengthened (8 pins at SS in run route_99b1c05 before this round). The limits round repairs
# them on extracted wires, with the test ports free as in the route stage, moves only the new
# and resized cells, routes the nets that they touch, and hands any new markers to a further
# via round.
#
# The ECO is kept only if it leaves no more markers than it found.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $::env(FLOW_HOOKS)

read_db $build_dir/route/hfu.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
source $flow_dir/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# A stack within this reach of a marker (about eight M4 tracks) is taken out
set stack_reach 0.4
# Rounds stop when a round takes no stack out or does not lower the count
set eco_rounds 3
# Each route of the stage must end within this limit, or the stage stops
set eco_route_limit 900

# Markers of a router report: type, box in um and layer
proc read_markers {path} {
    set markers {}
    set type ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {violation type:\s*(.*\S)} $line -> found]} {
            set type $found
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $x0 $y0 $x1 $y1 $layer]
        } elseif {[regexp {bbox} $line]} {
            close $handle
            error "eco: unparsed marker line in $path: $line"
        }
    }
    close $handle
    return $markers
}

# The shapes of each stack from M2 to M5 of a supply net, keyed by the stack's centre in dbu
# A stack is the V2, V3 and V4 vias and the M3 pad at one crossing of a strap and a rail.
proc supply_stacks {net} {
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName] -> kind]} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] eq "M3"} {
                set kind M3
            } else {
                continue
            }
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend shapes $centre [list $kind $box]
        }
    }
    # Keep only groups that reach down to M2, so that a macro's own M4 to M5 vias stay
    set stacks [dict create]
    dict for {centre members} $shapes {
        if {"23" in [lmap member $members {lindex $member 0}]} {
            dict set stacks $centre $members
        }
    }
    return $stacks
}

proc near_marker {centre markers reach} {
    lassign $centre x y
    foreach marker $markers {
        lassign $marker type x0 y0 x1 y1 layer
        if {$x >= round($x0 * $::dbu) - $reach && $x <= round($x1 * $::dbu) + $reach &&
            $y >= round($y0 * $::dbu) - $reach && $y <= round($y1 * $::dbu) + $reach} {
            return 1
        }
    }
    return 0
}

# Via rounds until no stack lies beside a marker, the count stops falling, or none is left
proc via_rounds {count} {
    global eco_dir eco_rounds eco_route_limit stack_reach dbu block log round
    set reach [expr {round($stack_reach * $dbu)}]
    for {set pass 1} {$pass <= $eco_rounds && $count > 0} {incr pass} {
        set markers [read_markers $eco_dir/markers_$round.rpt]
        if {[llength $markers] == 0} {
            error "eco: the router counted $count markers but its report lists none"
        }
        incr round
        set taken 0
        foreach net_name {VDD VSS} {
            set stacks [supply_stacks [$block findNet $net_name]]
            if {[dict size $stacks] == 0} {
                error "eco: no via stacks found on $net_name"
            }
            dict for {centre members} $stacks {
                if {[near_marker $centre $markers $reach]} {
                    foreach member $members {
                        odb::dbSBox_destroy [lindex $member 1]
                    }
                    lassign $centre x y
                    puts $log [format "round %d %s stack at %.3f %.3f" $round $net_name \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                    incr taken
                }
            }
        }
        if {$taken == 0} {
            puts "eco: round $round finds no stack next to the $count markers"
            puts $log "round $round stacks 0 markers $count"
            # The report of this round is the one before it
            file copy -force $eco_dir/markers_[expr {$round - 1}].rpt $eco_dir/markers_$round.rpt
            break
        }
        incr ::taken_total $taken
        route_within_limit $eco_route_limit -output_drc $eco_dir/route_$round.rpt -verbose 1
        set previous $count
        set count [count_router_markers $eco_dir/markers_$round.rpt]
        puts "eco: round $round took $taken stacks out, markers $previous -> $count"
        puts $log "round $round stacks $taken markers $count"
        if {$count >= $previous} {
            break
        }
    }
    return $count
}

# Pins over a slew or capacitance limit at SS and TT, the test nets among them
proc limit_violations {} {
    global held_test_ports
    unset_case_analysis $held_test_ports
    report_check_types -max_slew -max_capacitance -violators -scenes {ss tt}
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 $held_test_ports
    return $count
}

# Limits round: repair on extracted wires, legalize the new and resized cells alone, and route
# every net that they touch
proc limits_round {count} {
    global platform_dir limit_margin held_test_ports block eco_dir eco_route_limit log round
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -allow_connection_faults
    set found [limit_violations]
    puts $log "limits_before $found"
    if {$found == 0} {
        return $count
    }
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    unset_case_analysis $held_test_ports
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    set_case_analysis 0 $held_test_ports
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            lassign [dict get $placed $name] location master
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
                continue
            }
        }
        lappend changed $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    incr round
    route_within_limit $eco_route_limit -output_drc $eco_dir/route_$round.rpt -verbose 1
    set count [count_router_markers $eco_dir/markers_$round.rpt]
    puts "eco: limits round changed [llength $changed] cells and routed [dict size $nets] nets, markers $count"
    puts $log "round $round limits cells [llength $changed] nets [dict size $nets] markers $count"
    return $count
}

set held_test_ports [get_ports {scan_en test_mode}]
# Margin in percent of each limit, for the sign-off extraction beside the flow's own
set limit_margin 10
set log [open $eco_dir/eco.txt w]
set round 0
set taken_total 0
set found [count_router_markers $eco_dir/markers_0.rpt]
puts $log "markers_before $found"
set count [via_rounds $found]
set count [limits_round $count]
set count [via_rounds $count]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -allow_connection_faults
puts $log "limits_after [limit_violations]"
puts $log "stacks_taken $taken_total"
puts $log "markers_after $count"

# Keep the ECO only if it leaves no more markers than it found
if {$count <= $found} {
    puts $log "kept 1"
    close $log
    puts "eco: kept, $taken_total stacks taken out, markers $found -> $count"
    write_db $eco_dir/hfu.odb
} else {
    puts $log "kept 0"
    close $log
    puts "eco: dropped, markers $found -> $count, the routed database goes on unchanged"
    file copy -force $build_dir/route/hfu.odb $eco_dir/hfu.odb
}
