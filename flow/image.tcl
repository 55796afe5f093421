# -----------------------------------------------------------------------------
# image.tcl : picture of a placed or routed design
# -----------------------------------------------------------------------------
# Run by openroad with QT_QPA_PLATFORM=offscreen and the variables IMAGE_DEF
# and IMAGE_PNG. IMAGE_ROUTES shows the signal routes on M2 to M7 as well.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# cells and macros with the mesh, without the lower straps and rails
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(IMAGE_ROUTES)]} {
  set hidden {M1 V1 V2 V3 V4 V5 V6 V7 V8}
}
if {[info exists ::env(IMAGE_NO_MESH)]} {
  lappend hidden M8 M9
}
set options [lmap layer $hidden { list Layers/$layer false }]
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE_PNG)
