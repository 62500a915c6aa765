# ============================================================================
# flow_spoil_bank.tcl
# Placed bank with planted floorplan and cell-mix faults
# ============================================================================

# SPOIL_IN=IN.odb SPOIL_OUT=OUT.odb openroad -exit -no_init tests/cases/flow_spoil_bank.tcl

read_db $::env(SPOIL_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# A wall SRAM turned to R0 where MY is planned.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# A west header pin moved to the south edge on M4.
set bterm [$block findBTerm {hd_w[0]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 60000 0 60240 24
$bpin setPlacementStatus PLACED

# One bypass select copy of the key table merged away.
foreach inst [$block getInsts] {
    if {[string match "u_pending_key/g_group*.u_select_copy/*" [$inst getName]]
        && [[$inst getMaster] isSequential]} {
        odb::dbInst_destroy $inst
        break
    }
}

# Every two-input NAND and inverter turned SLVT.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^((NAND2|INV|BUF|AND2|AO21)x[0-9]+)_ASAP7_75t_(L|R)$} $name -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        incr swapped
    }
}
puts "flow_spoil_bank.tcl: $swapped cells turned SLVT"

write_db $::env(SPOIL_OUT)
