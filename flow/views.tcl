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

        # Extract the routed wires, or estimate those of a placed design
        if {$unrouted} {
            source $platform_dir/setRC.tcl
            estimate_parasitics -placement -spef_file $view_dir/hfu.spef
        } else {
            extract_parasitics -ext_model_file $rc_rules
            write_spef $view_dir/hfu.spef
        }
        puts "views: parasitics in $view_dir/hfu.spef"
    }

    sdc {
        set mode $::env(VIEWS_MODE)
        set sdc $::env(VIEWS_SDC)
        read_corner SS
        read_db $layout_db
        read_mode $sdc

        # Keep the committed file and the constraints as the layout resolves them
        file mkdir $view_dir/sdc
        file copy -force $sdc $view_dir/sdc/hfu_$mode.sdc
        write_sdc $view_dir/sdc/hfu_${mode}_layout.sdc
        puts "views: $mode constraints in $view_dir/sdc"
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
        read_mode $model_sdc

        # Time the layout with the parasitics that the top receives
        read_spef $view_dir/hfu.spef

        # Write the model and the clock insertion that it holds
        set name hfu_${mode}_${corner}
        write_timing_model -library_name $name -cell_name hfu $view_dir/$name.lib
        if {!$unrouted} {
            report_clock_latency -digits 1 > $view_dir/${name}_latency.rpt
        }
        report_worst_slack -max
        report_worst_slack -min
        puts "views: timing model $view_dir/$name.lib"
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
