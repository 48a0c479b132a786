# =============================================================================
# macro_antenna.tcl
# Diodes at the SRAM edges
# =============================================================================

# The SRAM abstracts carry no antenna areas, so the router's antenna check
# passes nets across a macro edge that can break the rule in the GDS. A diode
# is placed beside every SRAM input pin and beside every gate that an SRAM
# output drives, and the legalizer then finds each a site.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
    set name "macro_antenna_[incr ::macro_antenna_count]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set ::macro_antenna_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            add_diode $block $master $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $term || ![$load isInputSignal]} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                add_diode $block $master $net $x $y
            }
        }
    }
}
utl::info FLW 940 "$::macro_antenna_count diodes at SRAM pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
