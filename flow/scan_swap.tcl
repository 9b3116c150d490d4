# Scan flop swap

set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
}

# Collect the flops first, since the swap rebuilds each one
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])Q(N?)(x[0-9])(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge inverted size suffix]} {
        lappend flops [list $inst $edge $inverted $size $suffix]
    }
}

# Rebuild each flop as its scan twin
# Flops with a true Q output have no scan twin, so they get the twin of their size and an
# inverter behind QN.
set swapped 0
set inverted_outputs 0
foreach entry $flops {
    lassign $entry inst edge inverted size suffix
    set name [$inst getName]
    set scan_master [$db findMaster SDF${edge}${size}${suffix}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName] ($name)"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    $inst rename "${name}__old"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst

    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm SE] connect $scan_en_net
    if {$inverted eq "N"} {
        if {$output_net ne "NULL"} {
            [$scan_inst findITerm QN] connect $output_net
        }
    } elseif {$output_net ne "NULL"} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2${suffix}] "${name}_q"]
        set inverted_net [odb::dbNet_create $block "${name}_qn"]
        [$scan_inst findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output_net
        incr inverted_outputs
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $inverted_outputs with an inverter behind QN"
