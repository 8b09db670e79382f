# Object queries

# Return the macro instance whose hierarchical name holds the given unit name
# (u_lb_l0 and so on), whatever separator synthesis used.
proc sgm_macro {short} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp "(^|\[./\])${short}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $short, found [llength $found]"
    }
    return [lindex $found 0]
}
