# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

# Draw the cells and macros without wires or names. Cells show only at a high resolution, so the picture is drawn
# large and reduced afterwards.
save_image -width 1600 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/* false} \
    $::env(OUTPUT_PICTURE)
