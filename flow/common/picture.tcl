# Layout picture of a placed or routed DEF: openroad -gui -exit flow/common/picture.tcl
# with PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH and, for a top, PICTURE_LEFS
# and PICTURE_DENSITY

source flow/common/kit.tcl
read_kit_lefs
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and fences only; the straps and rails would hide the
# placement at this size. Cells under a pixel or so are not drawn, so a
# wide top shows its placement as a density map instead.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Regions" visible true
# A routed picture shows the signal wires too, without the supply mesh.
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# The window of an offscreen session has no shape of its own: fit, then
# give the die as the area.
gui::fit
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -area $area -width $width $::env(PICTURE_PNG)
