# =============================================================================
# eco_skew.tcl
# Late clock groups and setup misses on the routed tree
# =============================================================================

# The skew round (ECO_RULES "skew") follows the last repair round. Attempt 3
# ended its rounds with two misses that moving group roots within 400 um
# could not mend: DL3's read group arrived 0.16 ns after every other group
# with no earlier tap in reach, and eleven flip-flops of one butterfly
# multiplier missed setup by up to 0.48 ns while the paths they launch had
# 0.5 ns to spare. A group that sets the top of the register range takes a
# feed from an earlier net of its trunk, as at the tree stage, and the clock
# pins of flip-flops that miss setup take pads of their own where the paths
# they launch can give up the time, and never past the top of the register
# range that the skew limit allows.
set skew_limit  0.40
set skew_margin 0.06
set skew_clock  core_clk
set skew_pad    0.100
set skew_buffer sg13g2_buf_8

# -----------------------------------------------------------------------------
# Late groups
# -----------------------------------------------------------------------------

set arrivals {}
foreach term [balance_registers $skew_clock] {
    lappend arrivals [balance_arrival $term]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set ceiling  [expr {$earliest + $skew_limit - $skew_margin}]
utl::info FLW 990 [format "%s: earliest register %.3f ns, groups above %.3f ns take a feed" \
    $skew_clock $earliest $ceiling]

set fed 0
dict for {key figures} [balance_groups $skew_clock] {
    lassign $figures count mean low high
    if {$key eq "-" || $high <= $ceiling + 0.03} {
        continue
    }
    set root  [[ord::get_db_block] findInst $key]
    set input [clock_input $root]
    set offset [expr {$ceiling - $high}]
    set wanted [expr {[balance_arrival $input] + $offset}]
    set known  [balance_unpad $input 1]
    set candidates [balance_nets [balance_context $root] 0]
    set choice [balance_choose $input $candidates $wanted $skew_pad $known $::balance_feed_reach 2 2]
    if {$choice eq {} || [lindex $choice 3] > $skew_margin} {
        utl::warn FLW 991 [format "%s: %d registers up to %.3f ns, no feed within %.0f um" \
            $key $count $high $::balance_feed_reach]
        continue
    }
    lassign $choice cost tap pads error
    balance_unpad $input
    balance_connect $input $tap $pads [string map {. _} $key]_balance 2
    incr fed
    utl::info FLW 992 [format "%-46s %4d registers, %.3f to %.3f ns, %+.3f ns: feed on %s and %d pads" \
        $key $count $low $high $offset [$tap getName] $pads]
}

# -----------------------------------------------------------------------------
# Setup misses
# -----------------------------------------------------------------------------

# Flip-flops that miss setup, by the clock net of their clock pin. The
# paths are read into a list first, since the next search frees them.
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [sta::sta_to_db_pin [get_property $path endpoint]] [get_property $path slack]]
}
set misses [dict create]
foreach entry $ends {
    lassign $entry term slack
    if {$term eq "NULL"} {
        continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    dict lappend misses [$clock_net getName] [list [$inst getName] $slack]
}

set padded 0
dict for {net_name entries} $misses {
    set worst 0.0
    set room  1e9
    set latest 0.0
    set pins  {}
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry name slack
        set worst [expr {min($worst, $slack)}]
        set launched [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $launched]} {
            set room [expr {min($room, [get_property [lindex $launched 0] slack])}]
        }
        lappend pins [get_pins $name/CLK]
        set latest [expr {max($latest, [balance_arrival [[[ord::get_db_block] findInst $name] findITerm CLK]])}]
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set room  [expr {$room >= 1e8 ? 1.0 : $room}]
    set delay [expr {min(-$worst + 0.05, $room - 0.10, $ceiling - $latest)}]
    set count [expr {int(ceil($delay / $skew_pad - 0.3))}]
    if {$count < 1} {
        utl::warn FLW 993 [format "%s: %d flip-flops miss by up to %.3f ns, launched paths leave %.3f ns, clock at %.3f ns" \
            $net_name [llength $entries] [expr {-$worst}] $room $latest]
        continue
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $entries] / double($dbu)}] [expr {$sum_y / [llength $entries] / double($dbu)}]]
    set net $net_name
    for {set pad 1} {$pad <= $count} {incr pad} {
        set name [string map {. _ / _ [ _ ] _} $net_name]_skew_pad_$pad
        insert_buffer -buffer_cell $skew_buffer -net [get_nets $net] -load_pins $pins \
            -location $location -buffer_name $name -net_name ${name}_net
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        [[ord::get_db_block] findNet $net] setSigType CLOCK
    }
    incr padded [llength $entries]
    utl::info FLW 994 [format "%s: %d flip-flops miss by up to %.3f ns, launched paths leave %.3f ns, clock at %.3f ns: %d pads" \
        $net_name [llength $entries] [expr {-$worst}] $room $latest $count]
}
utl::info FLW 995 "$fed late groups fed, $padded flip-flops behind skew pads"
