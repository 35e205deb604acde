# Cluster layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole cluster
save_image -resolution 2.0 $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
