# Picture of a placed top

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw macros, cells, pins and the reserved M7 groups, without the supply straps
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE)
puts "image: $::env(IMAGE)"
