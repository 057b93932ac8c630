# ============================================================================
# write_netlist.tcl    Netlist of a layout for gate-level power runs
# ============================================================================

read_db $::env(GATE_LAYOUT)

# Taps, fill and decap have no function and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(GATE_NETLIST)
