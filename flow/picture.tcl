# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout from DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [env_or PICTURE_DEF $build_dir/6_final.def]

# Draw cells, macros and pins without the supply grid
# Cells smaller than a few pixels are not drawn, so the picture is taken wide and reduced afterwards.
set picture [env_or PICTURE $build_dir/6_final.png]
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M2 false} \
  $picture
puts "picture: wrote $picture"
