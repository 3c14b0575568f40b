foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without rows and supply straps, and the signal nets of a routed layout
set show_nets [expr {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
# the die alone, where marks are drawn over the picture afterwards (scripts/mark_picture.py)
set area {}
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
    set die [[ord::get_db_block] getDieArea]
    set area [list -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]]
}
save_image -width $width {*}$area \
    -display_option {{Rows/*} false} \
    -display_option [list {Nets/*} [expr {$show_nets ? "true" : "false"}]] \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Names} true} \
    $::env(PICTURE_PNG)
