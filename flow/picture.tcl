# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs and pins over the M8 and M9 mesh
# A routed picture shows the signal layers M2 to M7 instead of the mesh.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_ROUTED)]} {
  set hidden {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}

# An overview draws cells, SRAMs, pins, supply straps and M7 stripes over a
# routed design. Its signal wires are dropped from the session, since they
# would cover the rest, and the pins stay drawn only on visible layers.
set options {}
if {[info exists ::env(PICTURE_OVERVIEW)]} {
  set hidden {M1 M2 M3 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
# PICTURE_RESOLUTION, in um a pixel, makes a smaller picture for the records
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
