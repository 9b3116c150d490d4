# Routing ECO: free the supply via stacks beside the router's last markers

# The markers that detailed routing leaves lie where the wires behind the middle of the head
# ports meet the via stacks that join each M5 strap to every rail of its net (run
# route_98747e9: 26 of 37 markers within 0.4 um of a stack on the straps at x = 218.5 and
# 229.3 um), and the router reports that they do not move because the straps are fixed. Each
# round takes the stacks from M2 to M5 next to the markers out of the grid, so that their M2,
# M3 and M4 pads free the tracks round them, and lets the router mend the markers. A rail
# whose stack is taken keeps its connection through the straps on either side, 10.8 um away,
# and through the stacks of the other rails on the same strap. The ECO is kept only if it
# leaves fewer markers than it found.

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

set found [count_router_markers $eco_dir/markers_0.rpt]
set count $found
set log [open $eco_dir/eco.txt w]
puts $log "markers_before $found"
set reach [expr {round($stack_reach * $dbu)}]
set taken_total 0
for {set round 1} {$round <= $eco_rounds && $count > 0} {incr round} {
    set markers [read_markers $eco_dir/markers_[expr {$round - 1}].rpt]
    if {[llength $markers] == 0} {
        error "eco: the router counted $count markers but its report lists none"
    }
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
        break
    }
    incr taken_total $taken
    detailed_route -output_drc $eco_dir/route_$round.rpt -droute_time_limit $eco_route_limit -verbose 1
    set previous $count
    set count [count_router_markers $eco_dir/markers_$round.rpt]
    puts "eco: round $round took $taken stacks out, markers $previous -> $count"
    puts $log "round $round stacks $taken markers $count"
    if {$count >= $previous} {
        break
    }
}
puts $log "stacks_taken $taken_total"
puts $log "markers_after $count"

# Keep the ECO only if it lowered the count
if {$count < $found} {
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
