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
# Spare cells
# Every instance named spare_* is highlighted, and each group of them gets
# a label, because in a routed picture the wires hide a highlight of a few
# pixels. A layout without spares says so, since the picture then shows none.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    lappend spares [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
  }
}
if {[llength $spares] == 0} {
  puts "picture: no spare cells (no instance named spare_*)"
} else {
  # Boxes within 24 pixels of each other form one group, so that labels
  # stay apart at the scale of the picture.
  set gap [expr {24 * ([$die xMax] - [$die xMin]) / $width}]
  set groups {}
  foreach box $spares {
    set merged $box
    set rest {}
    foreach group $groups {
      lassign $merged x0 y0 x1 y1 count
      lassign $group gx0 gy0 gx1 gy1 gcount
      if {$gx0 <= $x1 + $gap && $x0 <= $gx1 + $gap && $gy0 <= $y1 + $gap && $y0 <= $gy1 + $gap} {
        set merged [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
          [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}] [expr {$count + $gcount}]]
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end $merged]
  }
  foreach group $groups {
    lassign $group x0 y0 x1 y1 count
    gui::add_label [expr {$x0 / double($units)}] [expr {$y1 / double($units)}] "spares ($count)" \
      "bottom left" white 12
  }
  puts "picture: [llength $spares] spare cells marked in [llength $groups] groups"
}

# The window of an offscreen session has no shape of its own: fit, then
# give the die as the area.
gui::fit
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $area -width $width $::env(PICTURE_PNG)
