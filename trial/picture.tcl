# Picture of the routed trial top

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# Only M6, M7 and their vias: the block's M6 obstruction shows through
# the gaps of its M7 obstruction, which are the bands
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 Pad V1 V2 V3 V4 V5 V7 V8 V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -width 1000 $::env(PICTURE_FILE)
