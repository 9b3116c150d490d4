# Hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set rc_rules $platform_dir/rcx_patterns.rules
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set view_dir $::env(VIEWS_DIR)
set layout_db $::env(VIEWS_ODB)
set step $::env(VIEWS_STEP)

# Threads come from the caller so that a rerun at the same count repeats exactly
if {![info exists ::env(THREADS)] || ![string is integer -strict $::env(THREADS)]} {
    error "views: THREADS must be set to a whole number"
}
set_thread_count $::env(THREADS)

# A placed design has no tree and no wires. It is accepted only on request, for development.
set unrouted [expr {[info exists ::env(VIEWS_UNROUTED)] && $::env(VIEWS_UNROUTED) eq "1"}]
if {$unrouted} {
    puts "views: WARNING unrouted layout accepted, clocks ideal and wires estimated from the placement"
}

# Every Vt of one corner, and the macros' single view
proc read_corner {code} {
    foreach vt {LVT RVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${stamp}.lib.gz
        }
        read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        read_liberty $::lib_dir/$macro.lib
    }
}

# Read a mode's constraints on the layout
# The port budgets follow the mean arrival of the tree, so the tree is declared built
# before the constraints are read.
proc read_mode {sdc} {
    if {!$::unrouted} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {!$::unrouted} {
        set_propagated_clock [all_clocks]
    }
}

# Mean of the first late clock-to-output entry over every output of a model
# Early arcs are the ones that carry an sdf_cond.
proc clock_to_output {path} {
    set handle [open $path]
    set cell ""
    set pins 0
    set direction ""
    set type ""
    set early 0
    set wanted 0
    set arcs 0
    set sum 0.0
    while {[gets $handle line] >= 0} {
        regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell
        if {[regexp {^\s*pin\s*\(} $line]} {
            incr pins
            set direction ""
        }
        regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set type ""
            set early 0
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        }
        if {[regexp {^\s*cell_rise\s*\(} $line]} {
            set wanted [expr {$direction eq "output" && $type eq "rising_edge" && !$early}]
        }
        if {$wanted && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> first]} {
            set sum [expr {$sum + $first}]
            incr arcs
            set wanted 0
        }
    }
    close $handle
    return [list $cell $pins $arcs [expr {$arcs ? $sum / $arcs : 0.0}]]
}

# Keep only the top-layer shapes of the supply pins
# The abstract otherwise lists every supply shape down to M1 as a pin, and the chip
# connects only at the bumps on the M9 straps. The rest stays under the obstructions.
proc trim_supply_pins {path layer} {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set pin ""
    set block {}
    set shapes {}
    foreach line $lines {
        if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
            set block [list $line]
            continue
        }
        if {$pin eq ""} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {!([regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin)} {
            continue
        }
        if {![regexp {USE\s+(POWER|GROUND)\s*;} [join $block \n]]} {
            lappend kept {*}$block
            set pin ""
            continue
        }
        set current ""
        set count 0
        foreach entry $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $entry -> current]} {
                if {$current eq $layer} {
                    lappend kept $entry
                }
                continue
            }
            if {[regexp {^\s*(RECT|POLYGON|VIA)\s} $entry -> kind]} {
                if {$kind ne "VIA" && $current eq $layer} {
                    lappend kept $entry
                    incr count
                }
                continue
            }
            lappend kept $entry
        }
        if {$count == 0} {
            error "views: supply pin $pin has no shape on $layer"
        }
        dict set shapes $pin $count
        set pin ""
    }
    if {$pin ne ""} {
        error "views: pin $pin of $path has no END line"
    }
    if {[dict size $shapes] == 0} {
        error "views: $path has no supply pin"
    }
    set target [open $path w]
    puts -nonewline $target [join $kept \n]
    close $target
    dict for {name count} $shapes {
        puts "views: supply pin $name keeps $count shapes on $layer"
    }
}

# Give each cut layer the kit's via resistance before extraction
# The technology LEF has none, so without this every via of the SPEF is a short.
# The kit's file is in kilohms and the database wants ohms.
proc set_cut_resistance {rc_file} {
    set tech [ord::get_db_tech]
    set source [open $rc_file]
    set count 0
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            set layer [$tech findLayer $cut]
            if {$layer eq "NULL" || $layer eq ""} {
                error "views: $rc_file names cut layer $cut, which the technology lacks"
            }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    close $source
    if {$count == 0} {
        error "views: $rc_file gives no via resistance"
    }
    puts "views: via resistance set on $count cut layers"
}

# Write a mode's constraints with the clock arrivals as numbers
# A budget that counts from a clock's mean arrival becomes a delay from the ideal edge. An
# input's launch comes later by the arrival, and an output's capture too, which shortens its
# external delay. Any timer then reads the file without the sign-off command's procedures.
proc write_numbered_sdc {sdc origin target mode corner layout} {
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set edges {}
    set arrivals {}
    foreach line $lines {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set edges $name $clock
            dict set arrivals $clock [mean_clock_arrival $clock]
        }
    }
    if {[dict size $edges] == 0} {
        error "views: $sdc measures no clock arrival"
    }
    set body {}
    set delays 0
    foreach line $lines {
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
            continue
        }
        if {[regexp {^(\s*set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} $line -> command name bound budget rest]} {
            if {![dict exists $edges $name]} {
                error "views: $sdc uses \$$name, which is no clock arrival"
            }
            set clock [dict get $edges $name]
            if {[string match *input* $command]} {
                set delay [expr {$budget + [dict get $arrivals $clock]}]
            } else {
                set delay [expr {$budget - [dict get $arrivals $clock]}]
            }
            lappend body [format "%s -clock %s %s %.1f %s" $command $clock $bound $delay $rest]
            incr delays
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
            error "views: cannot write out this line of $sdc: $line"
        }
        lappend body $line
        if {[regexp {^\s*create_clock\s} $line]} {
            set last_clock [llength $body]
        }
    }
    if {![info exists last_clock]} {
        error "views: $sdc creates no clock"
    }

    # Propagate the clocks, since the arrivals are those of the built tree
    set body [linsert $body $last_clock "set_propagated_clock \[all_clocks\]"]
    set header [list \
        "# Host failover unit, $mode mode at the [string toupper $corner] corner, for any timer" \
        "# Written by make views from $origin without the neighbour's driving cells." \
        "# Port delays count from the ideal clock edge: each input delay is the specification's" \
        "# budget plus the mean clock arrival at the block's registers, and each output delay" \
        "# the budget minus that arrival. The arrivals were measured on layout $layout" \
        "# at [string toupper $corner] with its extracted parasitics:"]
    dict for {clock arrival} $arrivals {
        lappend header [format "#   %s %.1f ps" $clock $arrival]
    }
    set handle [open $target w]
    puts $handle [join $header \n]
    puts $handle [join $body \n]
    close $handle
    puts "views: $delays port delays written out in $target"
    return $arrivals
}

source [file join [file dirname [file normalize [info script]]] views_ports.tcl]

file mkdir $view_dir
switch $step {
    block {
        # The layer values of the estimate are in the libraries' units
        if {$unrouted} {
            read_corner SS
        }
        read_db $layout_db
        set block [ord::get_db_block]

        # Write the abstract and the netlist without taps and fill
        write_abstract_lef -bloat_occupied_layers $view_dir/hfu.lef
        trim_supply_pins $view_dir/hfu.lef M9
        set physical_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                    lappend physical_masters [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_masters $view_dir/hfu.v
        puts "views: abstract and netlist of [llength [$block getInsts]] instances"

        # Estimate the wires of a placed design
        # Routed wires are extracted in a step of their own.
        if {$unrouted} {
            source $platform_dir/setRC.tcl
            estimate_parasitics -placement -spef_file $view_dir/hfu.spef
            puts "views: estimated parasitics in $view_dir/hfu.spef"
        }
    }

    parasitics {
        # Extract the routed wires from the DEF with the kit's via resistance
        # This session reads the DEF rather than the database, so that any OpenROAD can run it.
        # ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $macro_masters {
            read_lef $platform_dir/lef/$macro.lef
        }
        read_def $::env(VIEWS_DEF)
        set_cut_resistance $platform_dir/setRC.tcl
        extract_parasitics -ext_model_file $rc_rules
        write_spef $view_dir/hfu.spef
        puts "views: parasitics in $view_dir/hfu.spef"
    }

    model {
        set mode $::env(VIEWS_MODE)
        set sdc $::env(VIEWS_SDC)
        set corner $::env(VIEWS_CORNER)
        read_corner [string toupper $corner]
        read_db $layout_db

        # Drop the neighbour's driver from a copy of the constraints
        # The model would otherwise count the driving cell of the clock port into every arc.
        set source [open $sdc]
        set lines [split [read $source] \n]
        close $source
        set kept {}
        set dropped 0
        set continued 0
        foreach line $lines {
            if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
                set continued [string match {*\\} [string trimright $line]]
                incr dropped
                continue
            }
            lappend kept $line
        }
        file mkdir $view_dir/sdc
        set model_sdc $view_dir/sdc/hfu_${mode}_model.sdc
        set target [open $model_sdc w]
        puts $target [join $kept \n]
        close $target
        puts "views: $dropped driving cell lines left out of $model_sdc"

        # Time the layout with the parasitics that the top receives
        # They are read ahead of the constraints, whose clock arrivals depend on the tree's wires.
        read_spef $view_dir/hfu.spef
        read_mode $model_sdc

        # Write the model and the clock insertion that it holds
        set name hfu_${mode}_${corner}
        write_timing_model -library_name $name -cell_name hfu $view_dir/$name.lib
        if {!$unrouted} {
            report_clock_latency -digits 1 > $view_dir/${name}_latency.rpt
        }
        report_worst_slack -max
        report_worst_slack -min
        puts "views: timing model $view_dir/$name.lib"

        # Write the constraints with numbers, and the sample ports' slack as sign-off times them
        set layout [expr {[info exists ::env(VIEWS_LAYOUT)] ? $::env(VIEWS_LAYOUT) : $layout_db}]
        write_numbered_sdc $model_sdc $sdc $view_dir/sdc/$name.sdc $mode $corner $layout
        report_port_slacks [dict get $sample_ports $mode] $view_dir/${name}_ports_signoff.rpt
        puts "views: sample port slacks in $view_dir/${name}_ports_signoff.rpt"
    }

    ports {
        # Time the sample ports on the layout with the written constraints
        # The read-back times the model with the same file, so the two can be compared.
        set mode $::env(VIEWS_MODE)
        set corner $::env(VIEWS_CORNER)
        set name hfu_${mode}_${corner}
        read_corner [string toupper $corner]
        read_db $layout_db
        read_spef $view_dir/hfu.spef
        read_sdc $view_dir/sdc/$name.sdc
        report_worst_slack -max
        report_worst_slack -min
        report_port_slacks [dict get $sample_ports $mode] $view_dir/${name}_ports.rpt
        puts "views: sample port slacks in $view_dir/${name}_ports.rpt"
    }

    check {
        # Hold each mode's models to the corner order
        # A model written with several corners loaded carries the slow clock-to-output at
        # every corner, so the fast model must be faster than the typical, and that than the slow.
        set pin_counts {}
        foreach mode {func shift} {
            set means {}
            foreach corner {ss tt ff} {
                set path $view_dir/hfu_${mode}_${corner}.lib
                lassign [clock_to_output $path] cell pins arcs mean
                if {$cell ne "hfu" || $arcs == 0} {
                    error "views: $path has cell '$cell' with $arcs clock-to-output arcs"
                }
                puts [format "views: %s %s, %d pins, %d clock-to-output arcs, mean %.1f ps" \
                    $mode $corner $pins $arcs $mean]
                lappend pin_counts $pins
                lappend means $mean
            }
            lassign $means slow typical fast
            if {!($slow > $typical && $typical > $fast)} {
                error [format "views: %s clock-to-output is not ordered by corner (ss %.1f, tt %.1f, ff %.1f ps)" \
                    $mode $slow $typical $fast]
            }
        }
        if {[llength [lsort -unique $pin_counts]] != 1} {
            error "views: the models differ in their pins ($pin_counts)"
        }
        puts "views: models checked"
    }

    default {
        error "views: unknown step $step"
    }
}
