# Resolved constraints of one mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(VIEW_MODE)

# Load the typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $srams/${macro}_typ_1p20V_25C.lib
}
puts "Views: $mode constraints, reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/sgm_engine_typ_1p20V_25C.spef

# Read the constraints after the parasitics and with the tree marked built.
# The sign-off helper then picks each clock's reference register and the mean
# arrival in the reset bounds from this corner's own timing.
set ::clock_tree_built 1
puts "Views: $mode reading $::env(VIEW_CONSTRAINTS)"
read_sdc $::env(VIEW_CONSTRAINTS)

# Write plain numbers
set output $::env(VIEW_DIR)/sgm_engine_$mode.sdc
write_sdc -no_timestamp $output
set file [open $output]
set lines [llength [split [string trimright [read $file] \n] \n]]
close $file
puts "Views: $mode constraints written, $lines lines"
