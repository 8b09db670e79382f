# After detailed placement

# Buffer each SRAM read-data net beside the macro where its estimated load
# passes 40% of the pin's 64 fF. Routed loads ran up to 1.6 times the
# placement estimate in run 09, and the read data reach capture registers
# up to 250 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set read_buffers 0
set read_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match A_DOUT* $pin_name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr read_pins
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name [$pin net]]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
            error "SRAM read data: no load for [get_full_name $pin]"
        }
        if {$load < 0.4 * 0.064} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {$below ? [$box yMin] / double($dbu) - 8.0 : [$box yMax] / double($dbu) + 8.0}]
        set loads {}
        foreach load_pin [get_pins -of_objects [$pin net] -filter "direction==input"] {
            lappend loads $load_pin
        }
        insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
            -buffer_name sram_read_buffer_$read_buffers -net_name sram_read_net_$read_buffers
        incr read_buffers
    }
}
puts "SRAM read data: $read_buffers of $read_pins nets buffered beside the macro"
detailed_placement

# Repair setup on the legal placement, then legalize the new cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Join repair buffers to the supplies, then stop the run on any cell or
# macro that the grid does not reach, now that every cell sits on a row.
global_connect
set failures {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}
if {[llength $failures]} {
    error "supply check after detailed placement failed: [join $failures {; }]"
}
puts "Gate: every cell and macro reaches VDD and VSS"
