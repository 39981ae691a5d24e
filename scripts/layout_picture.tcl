# Picture of a layout DEF, for the documents and for looking at congestion

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Fill, supply and signal nets and the upper layers hide the cells and
# the clock tree
set options {}
foreach control {"Instances/Physical/Fill cell" "Nets/Power" "Nets/Ground" "Nets/Signal" "Layers/M8" "Layers/M9"
  "Layers/V7" "Layers/V8" "Layers/Pad"} {
  lappend options -display_option [list $control false]
}
# Further controls to hide, such as the M7 bands on a picture of spares
if { [info exists ::env(PICTURE_HIDE)] } {
  foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
  }
}

set area {}
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) != "" } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
