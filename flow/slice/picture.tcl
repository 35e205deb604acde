# Slice layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole slice
save_image -resolution 1.0 $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
