foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without rows, supply straps and signal nets
save_image -width 1600 \
    -display_option {{Rows/*} false} \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Names} true} \
    $::env(PICTURE_PNG)
