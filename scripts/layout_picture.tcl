# =============================================================================
# layout_picture.tcl : picture of a routed level for the documents
# =============================================================================
#
# Reads DATABASE (a routed .odb) and writes PICTURE, a PNG of WIDTH pixels,
# with signal and clock wiring, cells and macros drawn, and supplies and
# instance names hidden so that the routing shows.
#
#   DATABASE=build/probe_engine/final.odb PICTURE=doc/images/x.png \
#     openroad -no_init -no_splash -exit scripts/layout_picture.tcl

foreach name {DATABASE PICTURE} {
  if {![info exists ::env($name)]} {
    error "layout_picture: $name is not set"
  }
}
set width 1000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

read_db $::env(DATABASE)
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "layout_picture: $::env(PICTURE) was not written"
}
puts "layout_picture: $::env(PICTURE) from $::env(DATABASE)"
