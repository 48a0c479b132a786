# =============================================================================
# set_rc.tcl
# Wire parasitics for estimates, scaled per corner
# =============================================================================

# The platform's per-layer values are read and scaled. At sign-off the
# extracted wire capacitance of run route-1 was 1.24 times the placement
# estimate on average and 1.37 times on nets over 20 fF, and the slow
# corner takes 1.12 times the nominal capacitance. The slow corner therefore
# estimates with 1.4 times the platform's capacitance. The fast corner keeps
# the platform's values, which lie below its extracted ones, so that hold
# repair is not flattered.
set scales {slow 1.4 fast 1.0}

set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $platform] "\n"]
close $platform

foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        dict for {corner scale} $scales {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        dict for {corner scale} $scales {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
        dict for {corner scale} $scales {
            set_wire_rc -corner $corner $kind -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    } elseif {[regexp {^\s*set_} $line]} {
        utl::error FLW 960 "unread line in the platform's setRC.tcl: $line"
    }
}
