# Layout picture

# Read the views and the placed layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply grid, taps and fill
# Cells of a large die are too small to draw, so their pin density stands in for them there.
set options [list \
  {Nets/Power false} \
  {Nets/Ground false} \
  {Misc/Instances/* false} \
  [list "Shape Types/Routing/*" false] \
  {Instances/Physical/* false}]
if {$::env(PICTURE_DENSITY)} {
  lappend options [list "Heat Maps/Pin Density" true] {Blockages/* false}
}
puts "layout_picture: writing $::env(PICTURE_FILE)"
save_image -width $::env(PICTURE_WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(PICTURE_FILE)
