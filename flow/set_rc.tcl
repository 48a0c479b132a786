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
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance]} {
        dict for {corner scale} $scales {
            set_wire_rc -corner $corner -signal -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    } elseif {[regexp {^\s*set_wire_rc\s+-clock\s} $line]} {
        continue
    } elseif {[regexp {^\s*set_} $line]} {
        utl::error FLW 960 "unread line in the platform's setRC.tcl: $line"
    }
}

# Clock wires
# The platform's clock wire (2.49 ohm/um) is a Metal2 figure, but the clock
# nets of route-7 were extracted at 0.52 ohm/um on Metal3, 0.63 on Metal4 and
# 0.70 on Metal5, plus about 270 ohm of vias at each net. The tree builder
# therefore made long branches about four times too slow and padded the short
# ones to match, and routing made the long ones up to 0.38 ns early. Clock
# nets are routed on Metal3 to Metal5 (fastroute.tcl), and are estimated with
# those layers' extracted values (per um, slow corner; fast at 0.88/1.12 of
# the capacitance, as sign-off scales it).
set clock_wires {
    slow {0.57e-3 0.186e-3 0.63e-3 0.147e-3}
    fast {0.57e-3 0.146e-3 0.63e-3 0.116e-3}
}
dict for {corner values} $clock_wires {
    lassign $values h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -corner $corner -clock \
        -h_resistance $h_resistance -h_capacitance $h_capacitance \
        -v_resistance $v_resistance -v_capacitance $v_capacitance
}
