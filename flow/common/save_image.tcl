# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
puts "image: $::env(IMAGE)"
