# =====================================================================
# layout_picture.tcl  PNG of a placed level for the README
# =====================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Placement only: wires and straps would hide the cells
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/* false} \
    $::env(PICTURE_PNG)
