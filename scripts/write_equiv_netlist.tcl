# =============================================================================
# write_equiv_netlist.tcl : placed netlist for the equivalence check
# =============================================================================

read_db $::env(EQUIV_DB)

# The scan outputs are wired only by the chains, which the RTL lacks
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQUIV_NETLIST)
