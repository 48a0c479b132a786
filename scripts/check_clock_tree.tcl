# ----------------------------------------------------------------------------
# check_clock_tree.tcl
# Clock tree, hold buffer and scan chain figures
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so the inputs come from the
# environment (CLOCK_TREE_DB, CLOCK_TREE_SDC and the optional ones below).
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set misses  0
set figures 0

proc figure {verdict scope name text} {
    incr ::figures
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
    puts [format "%-4s  %-10s  %-22s  %s" $verdict $scope $name $text]
}

proc judge {value limit} {
    if {$limit eq ""} {
        return info
    }
    return [expr {$value <= $limit ? "pass" : "FAIL"}]
}

proc limit_text {limit unit} {
    if {$limit eq ""} {
        return "no limit"
    }
    return "limit [format %.3f $limit] $unit"
}

# Clock edge time of a transition
proc edge_time {clock transition} {
    set waveform [$clock waveform]
    set index [expr {$transition eq "rise" ? 0 : 1}]
    return [expr {1e9 * [lindex $waveform $index]}]
}

# Chain elements behind a net, as {kind object}: a scan flop at its SCD, a
# lockup latch at its D, or a scan-out port of the map, found through
# buffers and delay cells
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [$master findMTerm SCE] ne "NULL"} {
            lappend found [list flop $inst]
        } elseif {$pin eq "D" && [string match sg13g2_dl*rq_* [$master getName]]} {
            lappend found [list latch $inst]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $::scan_outputs [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

if {[catch {

    # ========================================================================
    # Database, libraries and constraints
    # ========================================================================

    set database  [setting CLOCK_TREE_DB]
    set sdc_files [setting CLOCK_TREE_SDC]
    set corner    [setting CLOCK_TREE_CORNER slow]
    if {$database eq "" || ![file readable $database]} {
        error "no readable database in CLOCK_TREE_DB ($database)"
    }
    if {![llength $sdc_files]} {
        error "no SDC in CLOCK_TREE_SDC"
    }
    foreach sdc $sdc_files {
        if {![file readable $sdc]} {
            error "cannot read $sdc"
        }
    }

    # Kit Liberty by corner, standard cells then SRAMs
    set corners {
        slow {slow_1p08V_125C  slow_1p08V_125C}
        fast {fast_1p32V_m40C  fast_1p32V_m55C}
        typ  {typ_1p20V_25C    typ_1p20V_25C}
    }
    if {![dict exists $corners $corner]} {
        error "corner $corner is none of [dict keys $corners]"
    }
    lassign [dict get $corners $corner] cell_corner macro_corner
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }

    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib]
    set macro_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macro_masters [$master getName] 1
        }
    }
    foreach name [dict keys $macro_masters] {
        lappend libraries $kit/sg13g2_sram/lib/${name}_${macro_corner}.lib
    }
    foreach library $libraries {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        read_liberty $library
    }

    # Clock-path transition limits are recorded as the SDC sets them,
    # because the timer keeps them without a query for them.
    set clock_slew_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        sdc_set_max_transition {*}$args
        set flags   [lsearch -all -inline -glob $args -*]
        set values  [lsearch -all -inline -not -glob $args -*]
        lassign $values limit objects
        if {"-data_path" in $flags && "-clock_path" ni $flags} {
            return
        }
        sta::parse_clk_cell_port_args $objects clocks cells ports
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $limit
            }
        }
    }

    # The SDC measures port budgets from the built tree.
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    rename set_max_transition {}
    rename sdc_set_max_transition set_max_transition

    set clocks [all_clocks]
    if {![llength $clocks]} {
        error "the SDC defines no clock"
    }
    set_propagated_clock $clocks

    # ========================================================================
    # Parasitics
    # ========================================================================

    set spef [setting CLOCK_TREE_SPEF]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$spef ne ""} {
        read_spef $spef

        # A SPEF from another layout of the design still matches most nets
        # by name and leaves the rest partly annotated
        sta::redirect_string_begin
        report_parasitic_annotation
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "no annotation count in: $annotation"
        }
        if {$partial > 0} {
            error "$spef leaves $partial drivers of [file tail $database] partly unannotated: it belongs to another layout"
        }
        set parasitics "read from $spef"
    } elseif {$routed} {
        set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules

        # The extraction is kept in CLOCK_TREE_SPEF_OUT when that is set, so
        # that later runs on the same layout can read it.
        set spef_file [setting CLOCK_TREE_SPEF_OUT]
        if {$spef_file eq ""} {
            close [file tempfile spef_file .spef]
        }
        write_spef $spef_file
        read_spef $spef_file
        if {$spef_file ne [setting CLOCK_TREE_SPEF_OUT]} {
            file delete $spef_file
        }
        set parasitics "extracted from the routing with the nominal rules"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    puts "check_clock_tree: [file tail $database], [join $sdc_files], $corner corner, parasitics $parasitics"

    # ========================================================================
    # Clock trees
    # ========================================================================

    set max_skew      [setting CLOCK_TREE_MAX_SKEW_NS]
    set max_insertion [setting CLOCK_TREE_MAX_INSERTION_NS]

    # The macro clock pins of CLOCK_TREE_MACRO_CLOCK lead its register mean
    # by CLOCK_TREE_MACRO_LEAD_NS, within CLOCK_TREE_MACRO_LEAD_TOLERANCE_NS.
    set macro_clock   [setting CLOCK_TREE_MACRO_CLOCK]
    set lead          [setting CLOCK_TREE_MACRO_LEAD_NS]
    set lead_margin   [setting CLOCK_TREE_MACRO_LEAD_TOLERANCE_NS 0.0]
    if {$macro_clock ne "" && $lead eq ""} {
        error "CLOCK_TREE_MACRO_CLOCK is set without CLOCK_TREE_MACRO_LEAD_NS"
    }
    if {$macro_clock ne "" && [llength [get_clocks -quiet $macro_clock]] != 1} {
        error "CLOCK_TREE_MACRO_CLOCK names $macro_clock, which the SDC does not define"
    }

    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }

    foreach clock $clocks {
        set name [get_name $clock]

        # Walk from the source through every cell whose output carries the
        # clock, keeping the polarity, to the pins that end the tree.
        set tree_pins {}
        set sinks     {}
        set cells     0
        set inserted  0
        set queue     {}
        foreach source [get_property $clock sources] {
            lappend tree_pins $source
            lappend queue [list $source 0]
        }
        set visited {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry driver inverted
            if {[$driver is_top_level_port]} {
                set net [[$driver term] net]
            } else {
                set net [$driver net]
            }
            if {$net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
                continue
            }
            dict set visited [get_full_name $net] 1
            foreach load [get_pins -of_objects $net] {
                if {![$load is_load]} {
                    continue
                }
                lappend tree_pins $load
                set outputs {}
                foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend outputs $output
                    }
                }
                if {![llength $outputs] || [dict exists $registers [get_full_name $load]]} {
                    lappend sinks [list $load $inverted]
                    continue
                }
                incr cells
                if {[[sta::sta_to_db_inst [$load instance]] getSourceType] eq "TIMING"} {
                    incr inserted
                }
                foreach output $outputs {
                    set flip 0
                    foreach edge [get_timing_edges -from $load -to $output] {
                        if {[get_property $edge sense] eq "negative_unate"} {
                            set flip 1
                        }
                    }
                    lappend tree_pins $output
                    lappend queue [list $output [expr {$inverted ^ $flip}]]
                }
            }
        }
        if {!$inserted} {
            error "$name has no buffer from clock tree synthesis"
        }

        # Insertion at register and macro clock pins
        set register_times {}
        set macro_times    {}
        foreach sink $sinks {
            lassign $sink pin inverted
            set instance [$pin instance]
            set is_macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
            if {!$is_macro && ![dict exists $registers [get_full_name $pin]]} {
                continue
            }
            set active rise
            foreach edge [get_timing_edges -from $pin] {
                if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
                    break
                }
            }
            set source_edge $active
            if {$inverted} {
                set source_edge [expr {$active eq "rise" ? "fall" : "rise"}]
            }
            set arrival [get_property $pin arrival_max_$active]
            set insertion [expr {$arrival - [edge_time $clock $source_edge]}]
            if {$is_macro} {
                lappend macro_times $insertion
            } else {
                lappend register_times $insertion
            }
        }
        if {![llength $register_times]} {
            error "$name reaches no register"
        }

        set earliest [tcl::mathfunc::min {*}$register_times]
        set latest   [tcl::mathfunc::max {*}$register_times]
        set mean     [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$register_times]] / [llength $register_times]}]
        set skew     [expr {$latest - $earliest}]
        figure info $name registers "[llength $register_times] clock pins, $cells tree cells"
        figure [judge $latest $max_insertion] $name insertion \
            [format "late arrival %.3f to %.3f ns, mean %.3f ns, %s" $earliest $latest $mean [limit_text $max_insertion ns]]
        figure [judge $skew $max_skew] $name skew \
            [format "%.3f ns, %s" $skew [limit_text $max_skew ns]]

        # Lead of the macro clock pins on the register mean
        if {[llength $macro_times]} {
            set leads {}
            foreach time $macro_times {
                lappend leads [expr {$mean - $time}]
            }
            set least [tcl::mathfunc::min {*}$leads]
            set most  [tcl::mathfunc::max {*}$leads]
            set text  [format "%.3f to %.3f ns at %d clock pins" $least $most [llength $leads]]
            if {$name eq $macro_clock} {
                set low  [expr {$lead - $lead_margin}]
                set high [expr {$lead + $lead_margin}]
                set verdict [expr {$least >= $low - 1e-9 && $most <= $high + 1e-9 ? "pass" : "FAIL"}]
                append text [format ", target %.3f to %.3f ns" $low $high]
            } else {
                set verdict info
                append text ", no target"
            }
            figure $verdict $name "macro lead" $text
        } elseif {$name eq $macro_clock} {
            figure FAIL $name "macro lead" "no macro clock pin on the tree"
        }

        # Slew at every pin of the tree
        set worst_slew 0.0
        set worst_pin  ""
        set over       {}
        set limit      ""
        if {[dict exists $clock_slew_limits $name]} {
            set limit [dict get $clock_slew_limits $name]
        }
        foreach pin $tree_pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin  [get_full_name $pin]
            }
            if {$limit ne "" && $slew > $limit} {
                lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
            }
        }
        set text [format "worst %.3f ns at %s over %d pins, " $worst_slew $worst_pin [llength $tree_pins]]
        if {$limit eq ""} {
            append text "the SDC sets no clock-path limit"
        } else {
            append text "[llength $over] over, [limit_text $limit ns]"
        }
        figure [judge $worst_slew $limit] $name "slew" $text
        foreach line [lrange $over 0 9] {
            puts "        $line"
        }
    }

    # ========================================================================
    # Hold buffers
    # ========================================================================

    # The resizer names each buffer that hold repair inserts hold<N> and
    # marks it as a timing cell. A cell is counted only with both.
    set hold_pattern [setting CLOCK_TREE_HOLD_PATTERN hold*]
    set cell_area    0.0
    set hold_area    0.0
    set hold_count   0
    set dbu          [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match $hold_pattern [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area <= 0.0} {
        error "the database holds no standard cell"
    }
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    figure [judge $hold_share 10.0] design "hold buffers" \
        [format "%d cells, %.1f um2 of %.1f um2 cell area, %.2f%%, limit 10%%" \
            $hold_count $hold_area $cell_area $hold_share]

    # ========================================================================
    # Scan chains
    # ========================================================================

    # Map: the stitching's report, one flop a line as chain, bit, clock and
    # instance, under a header line. Chain N runs from scan_in[N] to
    # scan_out[N].
    set chain_map [setting CLOCK_TREE_CHAINS]
    if {$chain_map ne ""} {
        set map [open $chain_map]
        set listed {}
        foreach line [split [read $map] \n] {
            if {[string trim $line] eq "" || [regexp {^\s*(#|chain\s)} $line]} {
                continue
            }
            if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain bit clock name]} {
                error "cannot read chain map line '$line'"
            }
            dict set listed $chain $bit $name
        }
        close $map
        if {![dict size $listed]} {
            error "$chain_map lists no chain"
        }
        set scan_outputs {}
        foreach chain [dict keys $listed] {
            dict set scan_outputs "scan_out\[$chain\]" 1
        }

        set lengths {}
        foreach chain [lsort -integer [dict keys $listed]] {
            set scan_in  "scan_in\[$chain\]"
            set scan_out "scan_out\[$chain\]"
            set port [$block findBTerm $scan_in]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "chain $chain has no connected $scan_in"
            }

            set flops   {}
            set seen    {}
            set reached ""
            set net     [$port getNet]
            while {$reached eq ""} {
                set next [chain_next $net]
                if {[llength $next] != 1} {
                    error "chain from $scan_in leads to [llength $next] elements at net [$net getName] after [llength $flops] flops"
                }
                lassign [lindex $next 0] kind element
                if {$kind eq "port"} {
                    set reached $element
                    continue
                }
                set name [$element getName]
                if {[dict exists $seen $name]} {
                    error "chain from $scan_in passes $name twice"
                }
                dict set seen $name 1
                if {$kind eq "flop"} {
                    lappend flops $name
                }
                set net "NULL"
                foreach iterm [$element getITerms] {
                    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net eq "NULL"} {
                    error "chain from $scan_in ends at $name with Q unconnected"
                }
            }

            set mapped {}
            foreach bit [lsort -integer [dict keys [dict get $listed $chain]]] {
                lappend mapped [dict get $listed $chain $bit]
            }
            set verdict pass
            set text "[llength $flops] flops"
            if {$reached ne $scan_out} {
                set verdict FAIL
                append text ", ends at $reached"
            }
            if {$mapped ne $flops} {
                set verdict FAIL
                append text ", differs from the map ([llength $mapped] listed)"
            }
            figure $verdict "chain $chain" length $text
            lappend lengths [llength $flops]
        }

        # Length spread
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0} {
            figure FAIL design "chain lengths" "$lengths, a chain is empty"
        } else {
            set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
            figure [judge $spread 2.0] design "chain lengths" \
                [format "%s, longest %.2f%% over the shortest, limit 2%%" $lengths $spread]
        }
    }

} message]} {
    figure FAIL read error $message
    puts "check_clock_tree: FAIL, cannot complete"
    exit 1
}

# ============================================================================
# Result
# ============================================================================

if {$misses} {
    puts "check_clock_tree: FAIL, $misses of $figures figures missed"
    exit 1
}
puts "check_clock_tree: PASS, $figures figures"
exit 0
