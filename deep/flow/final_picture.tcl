# The routed block of the deep-queue derivative: flow/final_picture.tcl with
# the derivative's queue macro.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(FLOW_PICTURE_DEF)

# the macros and the routed clock tree; signal, fill and supply wires
# hidden, at a resolution that keeps the file small
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_PICTURE_PNG)
