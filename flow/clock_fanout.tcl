# =============================================================================
# clock_fanout.tcl
# Clock buffers split to the fanout limit
# =============================================================================

# The tree builder left buffers at the root of two subtrees driving 16
# loads (run route-5), against the kit's fanout limit of 8. Such a buffer
# gets twins on its input net, each taking a group of its loads by x, once
# the tree is built and again in each repair round, ahead of the group
# balance. A twin stands beside its
# original: placed among its loads, the twin of the register file's gated
# root hung a long wire on the clock gate's weak output, and that group came
# 0.31 ns later than the balance had estimated (route-6, first round).
set block  [ord::get_db_block]
set cloned 0
set limit 8
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend loads [list $x $term]
        }
    }
    if {[llength $loads] <= $limit} {
        continue
    }
    set input  [[$inst findITerm A] getNet]
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set twin [odb::dbInst_create $block $master [$inst getName]_twin_$group]
        set net  [odb::dbNet_create $block [$inst getName]_twin_${group}_net]
        $net setSigType CLOCK
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $net
        foreach member $members {
            set term [lindex $member 1]
            $term disconnect
            $term connect $net
        }
        lassign [$inst getLocation] x y
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        incr cloned
    }
    utl::info FLW 956 "[$inst getName] drove [llength $loads] clock loads, now shared with [expr {$groups - 1}] twins"
}
