# ----------------------------------------------------------------------------
# read_back_timing.tcl
# Netlist, SPEF and SDC read in OpenSTA
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
require_env {VIEWS_NETLIST VIEWS_MODE VIEWS_CORNER VIEWS_SDC VIEWS_SPEF VIEWS_SIGNOFF_SETUP VIEWS_SIGNOFF_HOLD
    VIEWS_MACROS FLOW_HOME PDK_ROOT}

# One mode and one corner a session, as for the models. Every warning of a
# read counts as a failure, and build_views.sh reads the log for them.
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach library [corner_libraries $corner] { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design cpd_locator
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set failed 0

# Parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $report -> count listed partial]} {
    puts "Error: views: no annotation report"
    exit 1
}

# Dummy clock loads drive no net, so they have nothing to annotate.
set unannotated 0
foreach name $listed {
    if {[[get_pins $name] net] ne "NULL"} {
        puts "Error: views: the SPEF leaves $name unannotated"
        incr unannotated
    }
}
puts "views: $corner SPEF, $unannotated unannotated and $partial partially annotated drivers,\
    [expr {$count - $unannotated}] dummy loads"
if {$unannotated + $partial > 0} { set failed 1 }

# Constraints
# Inputs without an input delay are left out of the check, because the
# asynchronous resets carry set_max_delay bounds instead. For the same
# reason an endpoint whose data starts only at a reset input, and is bounded
# there, counts as constrained although check_setup lists it.
set bounded_inputs {core_rst_n ring_rst_n trst_n}

proc bounded_at_reset_inputs {object} {
    set starts [get_fanin -to [get_pins $object] -flat -startpoints_only]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[get_name $start] ni $::bounded_inputs} {
            return 0
        }
        set paths [find_timing_paths -from $start -to [get_pins $object] -path_delay max]
        if {![llength $paths]} {
            return 0
        }
        foreach path $paths {
            if {[$path slack] > 1e20} {
                return 0
            }
        }
    }
    return 1
}

set problems {}
set bounded 0
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set kind [lindex $error 0]
    foreach object [lrange $error 1 end] {
        if {[string match "*unconstrained endpoint*" $kind] && [bounded_at_reset_inputs $object]} {
            incr bounded
            continue
        }
        lappend problems "$kind $object"
    }
}
if {[llength $problems]} {
    puts "Error: views: check_setup in $mode\n[join $problems \n]"
    set failed 1
}
puts "views: $mode $corner, $bounded endpoints bounded only by set_max_delay from [join $bounded_inputs {, }]"

# Slack against sign-off
# Sign-off times the same netlist, libraries, SPEF and reference pins in the
# same OpenSTA, so the figures agree to the last digit of its report. The
# tolerance is 1 ps, the resolution at which the models are compared, and
# an SDC written at another corner is about 20 ps off at fast.
set tolerance 0.001
set scene [sta::cmd_scene]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
puts [format "views: %-7s %-15s clocks %d, worst setup %.4f ns (sign-off %.4f), worst hold %.4f ns (sign-off %.4f)" \
    $mode $corner [llength [all_clocks]] $setup $::env(VIEWS_SIGNOFF_SETUP) $hold $::env(VIEWS_SIGNOFF_HOLD)]

foreach {side slack reference} [list setup $setup $::env(VIEWS_SIGNOFF_SETUP) hold $hold $::env(VIEWS_SIGNOFF_HOLD)] {
    if {abs($slack - $reference) > $tolerance} {
        puts [format "Error: views: %s %s worst %s slack %.4f ns, sign-off %.4f ns, more than %.0f ps apart" \
            $mode $corner $side $slack $reference [expr {$tolerance * 1000}]]
        set failed 1
    }
}
exit $failed
