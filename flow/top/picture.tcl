# Engine top picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, cells and pins without the supply grid
# The cells vanish from a coarser picture, so the scale is 0.2 um a pixel.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
