# Small layout picture for the README

# Read the views and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw it without the power grid, which would hide everything below M9
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
puts "picture: [file tail $::env(PICTURE_PNG)] from [file tail $::env(PICTURE_DEF)]"
