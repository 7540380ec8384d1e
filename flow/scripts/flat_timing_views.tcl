# The netlist and the parasitics of one level for flat timing, from its routed database.
#
# The flow's 6_final.v leaves out every physical-only master, the antenna diodes among them, although the
# diodes sit on the long nets. The timer then finds a pin of the net's parasitics missing and times the net
# as a lumped capacitance without its resistance: in run T6 the port net smp2_data[1] (712 ohm, 0.32 pF)
# gave 0.048 ns where sign-off's timer gave 0.188 ns,, and flat hold read -0.017 ns on that path where
# sign-off read +0.207 ns. This netlist keeps every instance with a signal pin, so the diodes stay in.
#
# The parasitics are sign-off's own extraction of the same database, one SPEF a corner (flow/measure.mk).
#
# Environment: FLAT_ODB (the level's 6_final.odb), FLAT_OUT (the folder), FLAT_LEVEL (the netlist's name).
foreach name {FLAT_ODB FLAT_OUT FLAT_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}
if {![file exists $::env(FLAT_ODB)]} {
    puts "error: $::env(FLAT_ODB) not found"
    exit 1
}
file mkdir $::env(FLAT_OUT)
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# masters without a signal pin (fill, decap, tap) carry no timing and are left out
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set removed {}
set kept_diodes 0
dict for {name master} $masters {
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        lappend removed $name
    }
}
foreach inst [$block getInsts] {
    if {[string match *antenna* [[$inst getMaster] getName]]} {
        incr kept_diodes
    }
}
set netlist [file join $::env(FLAT_OUT) $::env(FLAT_LEVEL).v]
write_verilog -remove_cells $removed $netlist
puts "flat_timing_views.tcl: $netlist with $kept_diodes antenna diodes, without [join $removed {, }]"
