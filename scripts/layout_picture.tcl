# ===========================================================================
# layout_picture.tcl : placement picture of a layout
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]
set picture  [expr {[info exists ::env(BME_PICTURE)] ? $::env(BME_PICTURE) : "runs/layout.png"}]
if {$level ne "bogra_bme" && ![info exists ::env(BME_PICTURE)]} {
  set picture runs/$level/layout.png
}

# Scale in pixels per um, and margins in um around the die for the
# caption, the panel names and the pin markers. The scale is fixed, not
# the picture's size, because the GUI leaves out unhighlighted cells drawn
# under about one pixel high: at 760 pixels on the long side the shared
# logic of bogra_bme_p4 was missing. bogra_bme comes to 553 x 760 pixels.
set scale         3.96
set caption_space 12.0
set label_space   18.0
set edge_space    5.0

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------
# save_image needs the GUI. The batch session loads the database and runs
# this file again in a hidden GUI, and an error there ends it nonzero.
if {![gui::enabled]} {
  if {![file readable $odb_file]} {
    utl::error FLW 951 "$odb_file is not readable"
  }
  file mkdir [file dirname $picture]
  read_db $odb_file
  gui::show "source [file normalize [info script]]" false
  exit
}

set block [ord::get_db_block]
set die   [$block getDieArea]
if {[$block getName] ne $design} {
  utl::error FLW 958 "$odb_file holds [$block getName], not the level $level ($design)"
}

set die_west  [ord::dbu_to_microns [$die xMin]]
set die_south [ord::dbu_to_microns [$die yMin]]
set die_east  [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]

# ---------------------------------------------------------------------------
# Find the macros
# ---------------------------------------------------------------------------
# Panel and bank come from the hierarchy, as in the floorplan: the panel is
# the generate index above the store, the bank the wrapper's number.
set banks {}
set panel_prefix {}
set sequence_store {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    lappend sequence_store $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {bank_?(\d)} $name -> bank]} {
      utl::error FLW 952 "no bank number in $name"
    }
    if {![regexp {^(.*?\[(\d+)\\?\])} $name -> prefix panel]} {
      utl::error FLW 953 "no panel number in $name"
    }
    dict set banks $panel $bank $inst
    dict set panel_prefix $panel $prefix
  }
}

set panels [lsort -integer [dict keys $banks]]
if {[llength $panels] < 3 || [llength $panels] > 4 || [llength $sequence_store] != 1} {
  utl::error FLW 954 "expected 3 or 4 panels and one sequence store, found [llength $panels] and [llength $sequence_store]"
}
if {[llength [$block getBTerms]] == 0} {
  utl::error FLW 955 "[$block getName] has no pins"
}

# ---------------------------------------------------------------------------
# Display
# ---------------------------------------------------------------------------
# Placement only: the supply grid (M1 and M2 rails, M5 to M9 straps),
# signal routing and fill are hidden, pin markers stay on the die edge.
gui::clear_highlights -1
gui::clear_selections
gui::clear_labels

gui::set_display_controls "*"                            visible false
gui::set_display_controls "Layers/*"                     visible true
gui::set_display_controls "Nets/*"                       visible true
gui::set_display_controls "Nets/Power"                   visible false
gui::set_display_controls "Nets/Ground"                  visible false
gui::set_display_controls "Instances/*"                  visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*"                visible true
gui::set_display_controls "Shape Types/Routing/*"        visible false
gui::set_display_controls "Misc/Labels"                  visible true
gui::set_display_controls "Misc/Highlight selected"      visible true

# ---------------------------------------------------------------------------
# Panel colours
# ---------------------------------------------------------------------------
# Each panel's cells and macros take one highlight group. The GUI matches
# names as globs, so the brackets and escapes of the generate name become
# single-character wildcards.
set panel_colours {green yellow cyan magenta}
foreach panel $panels {
  regsub -all {[][\\*?]} [dict get $panel_prefix $panel] ? pattern
  if {[select -type Inst -name "$pattern*" -highlight $panel] == 0} {
    utl::error FLW 956 "no instance of panel $panel matches $pattern*"
  }
}
gui::clear_selections

# ---------------------------------------------------------------------------
# Labels
# ---------------------------------------------------------------------------
proc center_of {inst} {
  set box [$inst getBBox]
  return [list \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach panel $panels {
  foreach bank [lsort -integer [dict keys [dict get $banks $panel]]] {
    lassign [center_of [dict get $banks $panel $bank]] x y
    add_label -position [list $x [expr {$y + 2.5}]] -anchor center -size 11 -color white "P$panel"
    add_label -position [list $x [expr {$y - 2.5}]] -anchor center -size 11 -color white "B$bank"
  }
  lassign [center_of [dict get $banks $panel 1]] x y
  add_label -position [list [expr {$die_east + 1.5}] $y] -anchor "left center" -size 10 \
    -color [lindex $panel_colours $panel] "panel $panel"
}

lassign [center_of [lindex $sequence_store 0]] x y
add_label -position [list $x [expr {$y + 2.5}]] -anchor center -size 10 -color white "sequence"
add_label -position [list $x [expr {$y - 2.5}]] -anchor center -size 10 -color white "store"

# ---------------------------------------------------------------------------
# Marked cells
# ---------------------------------------------------------------------------
# BME_MARK names a file of instance names, one to a line (ECO 1's new
# cells), whose cells are highlighted in red and marked with a cross.
set marked 0
if {[info exists ::env(BME_MARK)]} {
  set file [open $::env(BME_MARK)]
  while {[gets $file name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "marked cell $name is not in [$block getName]"
    }
    gui::highlight_inst [$inst getName] 4
    lassign [center_of $inst] x y
    add_label -position [list $x $y] -anchor center -size 12 -color red "x"
    incr marked
  }
  close $file
}

set die_size [format "%.2f x %.2f um" [expr {$die_east - $die_west}] [expr {$die_north - $die_south}]]
set caption_x [expr {$die_west - $edge_space + 1.0}]
add_label -position [list $caption_x [expr {$die_north + $caption_space - 1.0}]] -anchor "top left" \
  -size 9 -color white "[$block getName] placement ($die_size), supply grid and routing hidden"
add_label -position [list $caption_x [expr {$die_north + $caption_space / 2 - 0.5}]] -anchor "top left" \
  -size 9 -color white "Cells and macros coloured by panel, shared logic grey, pins on the edges"
if {$marked} {
  add_label -position [list [expr {$die_east + 1.5}] [expr {$die_south + 12.0}]] -anchor "left center" \
    -size 10 -color red "$marked new"
  add_label -position [list [expr {$die_east + 1.5}] [expr {$die_south + 7.0}]] -anchor "left center" \
    -size 10 -color red "cells (x)"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
# The GUI only warns when it cannot write, so the picture goes to a
# scratch name first and is moved into place once it exists.
set area [list [expr {$die_west - $edge_space}] [expr {$die_south - $edge_space}] \
  [expr {$die_east + $label_space}] [expr {$die_north + $caption_space}]]
lassign $area x1 y1 x2 y2
set width [expr {round($scale * ($x2 - $x1))}]

set scratch "[file rootname $picture].partial.png"
file delete $scratch
save_image -area $area -width $width $scratch
if {![file exists $scratch] || [file size $scratch] == 0} {
  utl::error FLW 957 "no picture written to $scratch"
}
file rename -force $scratch $picture
utl::report "Picture $picture, $width pixels wide, from $odb_file"
