# Placed slice picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show cells and macros without the grid
set options {}
foreach layer {M1 M2 M5 M6} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.12 {*}$options $::env(IMAGE)
