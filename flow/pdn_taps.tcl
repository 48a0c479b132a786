# =============================================================================
# pdn_taps.tcl
# Supply taps as TopMetal1 block pins
# =============================================================================

# Each rail is fed from five taps in all, on the north and south edges. A tap
# continues a TopMetal1 strap of its net to the die edge. The taps sit at
# sixths of the width and alternate between the rails along each edge, so
# that no strap is more than a sixth of the width from a tap of its net.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal1]

set taps {
    VDD north 1
    VDD north 3
    VDD north 5
    VDD south 2
    VDD south 4
    VSS north 2
    VSS north 4
    VSS south 1
    VSS south 3
    VSS south 5
}

foreach {name side sixth} $taps {
    set net    [$block findNet $name]
    set target [expr {[$die xMin] + $sixth * [$die dx] / 6}]

    # Nearest strap of the net
    set strap {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] != $layer || [$box getWireShapeType] != "STRIPE"} {
                continue
            }
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
            if {$strap == {} || $distance < $nearest} {
                set strap   $box
                set nearest $distance
            }
        }
    }
    if {$strap == {}} {
        utl::error FLW 921 "No TopMetal1 strap on $name for a tap"
    }

    if {$side == "north"} {
        set y_low  [$strap yMax]
        set y_high [$die yMax]
    } else {
        set y_low  [$die yMin]
        set y_high [$strap yMin]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer [$strap xMin] $y_low [$strap xMax] $y_high STRIPE

    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$strap xMin] $y_low [$strap xMax] $y_high
    $bpin setPlacementStatus FIRM

    utl::info FLW 922 [format "%s tap on the %s edge at x = %.2f um" \
        $name $side [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]]
}

# Every supply shape and pin must reach a tap.
check_power_grid -net VDD
check_power_grid -net VSS
