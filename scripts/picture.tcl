# Layout picture

source $::env(FLOW_SETUP)

# Read the views and the layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and pins without the metal layers and the taps
save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
