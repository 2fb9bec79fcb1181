set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

# cells, macros and pins, with the supply mesh hidden
save_image -width 1200 \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  -display_option {"Instances/Physical/*" false} \
  -display_option {"Misc/Instances/Names" false} \
  $::env(PICTURE_PNG)
