# Parasitics of a routed database, in a session of its own

# Extract at nominal for the typical corner, and scale the wire capacitance
# by 1.12 for the slow corner and 0.88 for the fast one, as sign-off does
# with these rules. This runs apart from any session that routes or writes
# the database, because extraction drops the router's min-area patches
# (the database's RECT wire segments) from the database in memory: run 12's
# closure ECO extracted in its own session, and its database came out with
# no patch (91,801 in the routed base), which sign-off read as 53,641
# minimum-area markers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stem $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_ODB) into ${stem}_{typ,slow,fast}.spef"
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${stem}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${stem}_fast.spef
