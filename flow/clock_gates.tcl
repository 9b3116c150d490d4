# Clock gate copies

# Split each clock gate whose registers spread far apart
# One gate for registers across the die drives a subtree that spans it, and that subtree is the
# latest part of the tree once routed. Each copy takes the registers of one span along x and is
# placed at their centre, so that the tree builder reaches every copy from the trunk nearby.
proc split_clock_gates {block span_limit} {
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }

        # Sort the gate's loads along x
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
        if {[llength $loads] < 2} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set span [expr {([lindex $loads end 0] - [lindex $loads 0 0]) / 1000.0}]
        set parts [expr {int(ceil($span / $span_limit))}]
        if {$parts < 2} {
            continue
        }

        # Give each part beyond the first its own copy of the gate
        set per_part [expr {int(ceil([llength $loads] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lrange $loads [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
            if {[llength $group] == 0} {
                continue
            }
            if {$part == 0} {
                set gate $inst
            } else {
                set name "[$inst getName]_copy$part"
                set gate [odb::dbInst_create $block [$inst getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set gate_net [odb::dbNet_create $block "[$net getName]_copy$part"]
                [$gate findITerm GCLK] connect $gate_net
                foreach load $group {
                    set iterm [lindex $load 1]
                    $iterm disconnect
                    $iterm connect $gate_net
                }
                incr copies
            }

            # Place the gate at the centre of its registers
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign [[[lindex $load 1] getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $gate setPlacementStatus PLACED
        }
    }
    return $copies
}
