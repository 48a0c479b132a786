# =============================================================================
# pins.tcl
# Signal pins at the positions of the pin map
# =============================================================================

# The block replaces release 1.2 in the chip floorplan, so every signal pin
# keeps the edge, layer, position and size that the pin map gives
# (doc/pin_map.rst, written from release 1.1's layout, which release 1.2
# kept). The map holds the interfaces' edges and bands that release 1.1 set
# as regions: sample streams on the west edge beside the bands that take
# them, profile and ring in the north window between the accumulators, and
# TAP and scan on the south edge below the west part of R5, the scan pairs
# in chain order. Left to the IO placer inside those regions, trial p4's
# sub-band pins landed 27.72 um lower than in release 1.2, and the placer
# cannot take pins placed beforehand together with region constraints.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_map [file normalize [file join [file dirname [info script]] .. doc pin_map.rst]]

set mapped  0
set section ""
set stream  [open $pin_map]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\d+)\. } $line -> number]} {
        set section $number
    }
    if {$section ne "2" || ![regexp {^``(\S+)``\s+(in|out)\s+(west|north|south)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+) x ([0-9.]+)\s*$} \
            $line -> name direction side layer position along deep]} {
        continue
    }
    switch $side {
        west  { set location [list [expr {$deep / 2.0}] $position]; set size [list $deep $along] }
        north { set location [list $position [expr {$die_top - $deep / 2.0}]]; set size [list $along $deep] }
        south { set location [list $position [expr {$deep / 2.0}]]; set size [list $along $deep] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr mapped
}
close $stream

# Every signal pin must come from the map
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$mapped != $signals} {
    utl::error FLW 917 "$mapped of $signals signal pins placed from $pin_map"
}
utl::info FLW 918 "$mapped signal pins placed as in $pin_map"
