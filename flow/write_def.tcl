# DEF for the layout picture

read_db $::env(PICTURE_ODB)

# Leave the fill cells out, which would cover every free site
if {[info exists ::env(PICTURE_NO_FILL)]} {
    remove_fillers
}
write_def $::env(PICTURE_DEF)
