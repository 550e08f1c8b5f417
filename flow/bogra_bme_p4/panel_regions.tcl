# ===========================================================================
# panel_regions.tcl : panel fences for global placement
# ===========================================================================
# Left alone, global placement spreads the four panels into columns that
# cross each other's stripes. Each panel's cells get a fence in its own
# stripe for the two global placements, and panel_regions_release.tcl
# drops the fences before legalization, so that buffers added later by
# repair and the clock tree go wherever they are needed. The register file
# gets the strip south of the stripes, next to its AXI pins. A band of
# BME_FENCE_GAP um along each stripe border and a column of BME_FENCE_WEST
# um along the west edge stay outside every fence for the rest of the
# shared logic (stream input registers, sequencer). The fences leave out
# the macros and their row halos, because the placer does not treat fixed
# macros inside a fence as obstacles.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set stripe $::env(BME_PANEL_STRIPE)
set gap    $::env(BME_FENCE_GAP)
lassign $::env(BME_MACRO_HALO) halo_x halo_y

set core_north [ord::dbu_to_microns [$core yMax]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set fence_west [expr {[ord::dbu_to_microns [$core xMin]] + $::env(BME_FENCE_WEST)}]

proc fence_box {region x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.5 || $y2 - $y1 < 0.5} {
    return
  }
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# ---------------------------------------------------------------------------
# Macros by panel
# ---------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {^g_panel\\?\[(\d+)\\?\]} [$inst getName] -> panel]} {
    utl::error FLW 951 "no panel number in [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend macros $panel [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# Per stripe: the rows north and south of the macro pair across the whole
# width, then, over the macros' height, the front end west of bank 0, the
# channel, and any sliver east of bank 1.
set groups {}
foreach panel [lsort -integer [dict keys $macros]] {
  set north [expr {$core_north - $panel * $stripe - $gap / 2}]
  set south [expr {$core_north - ($panel + 1) * $stripe + $gap / 2}]
  set pair  [lsort -real -index 0 [dict get $macros $panel]]
  if {[llength $pair] != 2} {
    utl::error FLW 952 "panel $panel has [llength $pair] accumulator macros"
  }
  lassign [lindex $pair 0] west_x1 macro_y1 west_x2 macro_y2
  lassign [lindex $pair 1] east_x1 - east_x2 -

  set region [odb::dbRegion_create $block panel_$panel]
  $region setRegionType EXCLUSIVE
  fence_box $region $fence_west $macro_y2 $core_east $north
  fence_box $region $fence_west $south $core_east $macro_y1
  fence_box $region $fence_west $macro_y1 $west_x1 $macro_y2
  fence_box $region $west_x2 $macro_y1 $east_x1 $macro_y2
  fence_box $region $east_x2 $macro_y1 $core_east $macro_y2
  dict set groups $panel [odb::dbGroup_create $region panel_$panel]
}

set region [odb::dbRegion_create $block register_file]
$region setRegionType EXCLUSIVE
fence_box $region $fence_west [ord::dbu_to_microns [$core yMin]] $core_east \
  [expr {$core_north - [dict size $groups] * $stripe - $gap / 2}]
dict set groups register_file [odb::dbGroup_create $region register_file]

# ---------------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------------
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {[regexp {^g_panel\\?\[(\d+)\\?\]} [$inst getName] -> panel]} {
    [dict get $groups $panel] addInst $inst
    dict incr members "panel $panel"
  } elseif {[string match u_regfile/* [$inst getName]]} {
    [dict get $groups register_file] addInst $inst
    dict incr members "register file"
  }
}
dict for {fence count} $members {
  utl::report [format "Fence %-14s %6d cells" $fence $count]
}
