# ============================================================================
# layout_image.tcl
# Picture of a layout DEF for the documents
# ============================================================================

# The final DEF, or another one named by LAYOUT_DEF, such as a placement
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(BUILD_DIR)/6_final.def
set image_file   $::env(BUILD_DIR)/layout_full.png
if {[info exists ::env(LAYOUT_DEF)]} {
  set def_file $::env(LAYOUT_DEF)
}

# Cells narrower than a pixel are not drawn, so the picture is made three
# times wider than it is shown, and layout_image.py scales it down.
set image_width  2400

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}

read_def $def_file

# The supply nets are left out, so that the grid does not hide the cells.
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image_file
