# Inline a mode's constraints

# Copy the file with every source of a relative path replaced by that file's
# lines, so that the SDC reads the same from any folder. Sources of an
# absolute path, such as the sign-off command's own helper, stay as they are.
proc inline {path depth} {
    if {$depth > 8} {
        error "views_sdc: sources nested too deep at $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set result {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
            if {![file readable $included]} {
                error "views_sdc: $path sources $included, which cannot be read"
            }
            lappend result "# from $included" {*}[inline $included [expr {$depth + 1}]]
        } else {
            lappend result $line
        }
    }
    return $result
}

lassign $argv input output
set lines [inline $input 0]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "views_sdc: $input inlined into $output, [llength $lines] lines"
