# ----------------------------------------------------------------------------
# write_netlist.tcl
# Simulation netlist from a placed or routed database
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so the database and the netlist
# come from NETLIST_DB and NETLIST_OUT.
foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_netlist: $name is not set"
        exit 1
    }
}
if {![file readable $::env(NETLIST_DB)]} {
    puts "write_netlist: cannot read $::env(NETLIST_DB)"
    exit 1
}

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "write_netlist: $::env(NETLIST_DB) holds no block"
    exit 1
}

# Verilog keeps nets and instances in one name space, and the flow can leave
# a buffer and its output net with one name. Such instances are renamed in
# this session only, so the database is left as it is.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        set new_name ${name}_cell
        while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $inst rename $new_name
        incr renamed
    }
}
puts "write_netlist: $renamed instances renamed apart from their nets"

write_verilog $::env(NETLIST_OUT)
exit 0
