# Diode check inputs

# Write a copy of the database with a diode on every SRAM pin and
# SRAM-driven gate, unlegalized, and a second copy without the diode of
# u_coord/u_ofs/u_macro/A_ADDR[1]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $srams/${macro}_slow_1p08V_125C.lib
}
read_db $::env(FAULT_ODB)
source flow/macro_diodes.tcl
set block [ord::get_db_block]

# Add the diodes in place
macro_diodes fault add
write_db $::env(FAULT_GOOD)
puts "diode-faults: wrote $::env(FAULT_GOOD)"

# Remove the diodes on the address pin's net
set pin [[$block findInst u_coord/u_ofs/u_macro] findITerm {A_ADDR[1]}]
set removed 0
foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        puts "diode-faults: removing [$inst getName]"
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "diode-faults: no diode on the net of u_coord/u_ofs/u_macro/A_ADDR\[1\]"
}
write_db $::env(FAULT_OUT)
puts "diode-faults: wrote $::env(FAULT_OUT)"
