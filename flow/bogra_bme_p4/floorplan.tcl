# ===========================================================================
# floorplan.tcl : macro placement and keep-outs of bogra_bme_p4
# ===========================================================================
# Sizes in um. Every macro pin lies on the west edge of its master (M4), so
# R0 faces the pins west and MY faces them east.
#
# The core is cut by the data flow. Each panel owns a stripe of
# BME_PANEL_STRIPE um across the whole core, panel 0 at the north: its 64
# stream pins on the west edge, its front end (comb selector, descrambler,
# squarers, lane combiners, polarization sum) west of its macros, and its
# two accumulator macros at the east end, facing each other across the
# accumulator channel where the adders sit, so the macros' read data reach
# the adders in a few microns. The strip south of the four stripes takes
# the shared logic next to the south pins: register file, clocks, scan.
# The sequence store stands on the border of panels 1 and 2, near the west
# edge, so that its seed reaches the four descramblers over about the same
# distance.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# Placement grid: sites across, M4 tracks up, so macro pins sit on tracks
set site_width 0.054
set track_pitch 0.048

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %-52s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# ---------------------------------------------------------------------------
# Find the macros
# ---------------------------------------------------------------------------
# Accumulator banks by panel and bank, taken from the hierarchy: the panel
# is the generate index above the store, the bank the wrapper's number.
set banks {}
set sequence_store {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    lappend sequence_store $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {bank_?(\d)} $name -> bank]} {
      utl::error FLW 931 "no bank number in $name"
    }
    if {![regexp {\[(\d+)\\?\]} $name -> panel] && ![regexp {panel_?(\d+)} $name -> panel]} {
      utl::error FLW 932 "no panel number in $name"
    }
    dict set banks $panel $bank $inst
  }
}

set panels [llength [dict keys $banks]]
if {$panels != 4 || [llength $sequence_store] != 1} {
  utl::error FLW 933 "expected 4 panels and one sequence store, found $panels and [llength $sequence_store]"
}

set bank_width  [ord::dbu_to_microns [[[dict get $banks 0 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0 0] getMaster] getHeight]]
set stripe      $::env(BME_PANEL_STRIPE)

# ---------------------------------------------------------------------------
# Accumulator pairs
# ---------------------------------------------------------------------------
# Bank 1 is flush with the east core edge (within one site, as the macro is
# no whole number of sites), bank 0 leaves the accumulator channel (28 um)
# west of it. Each pair is centred in its panel's stripe, so rows above and
# below it join the channel to the front end and the ranker.
set channel 28.0
set bank1_x [snap_down [expr {$core_east - $bank_width}] $core_west $site_width]
set bank0_x [snap_down [expr {$bank1_x - $channel - $bank_width}] $core_west $site_width]

for {set panel 0} {$panel < $panels} {incr panel} {
  set stripe_north [expr {$core_north - $panel * $stripe}]
  set y [snap_down [expr {$stripe_north - ($stripe + $bank_height) / 2}] 0 $track_pitch]
  place_fixed [dict get $banks $panel 0] $bank0_x $y MY
  place_fixed [dict get $banks $panel 1] $bank1_x $y R0
}

# ---------------------------------------------------------------------------
# Sequence store
# ---------------------------------------------------------------------------
# Centred on the border of the stripes of panels 1 and 2, pins west toward
# the descriptor logic and the Gold generator. The gap to the west edge
# keeps its rows over 14 um long after the row halo, so they take taps.
set store [lindex $sequence_store 0]
set store_height [ord::dbu_to_microns [[$store getMaster] getHeight]]
set border  [expr {$core_north - 2 * $stripe}]
set store_x [snap_down [expr {$core_west + 18.0}] $core_west $site_width]
set store_y [snap_down [expr {$border - $store_height / 2}] 0 $track_pitch]
place_fixed $store $store_x $store_y R0

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Rows under 14 um between a macro and an edge or another macro get no
# taps: such gaps take a hard blockage. The row halo is added first, as
# the rows are cut there.
set shortest_row 14.0
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

proc add_blockage {block x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.001 || $y2 - $y1 < 0.001} {
    return
  }
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  utl::report [format "Blockage %8.3f %8.3f %8.3f %8.3f" $x1 $y1 $x2 $y2]
}

foreach outline $outlines {
  lassign $outline x1 y1 x2 y2
  set row_south [expr {$y1 - $halo_y}]
  set row_north [expr {$y2 + $halo_y}]

  # nearest obstacle west and east over the macro's rows
  set west_limit $core_west
  set east_limit $core_east
  foreach other $outlines {
    lassign $other ox1 oy1 ox2 oy2
    if {$other eq $outline || $oy2 <= $row_south || $oy1 >= $row_north} {
      continue
    }
    if {$ox2 <= $x1} {
      set west_limit [expr {max($west_limit, $ox2 + $halo_x)}]
    }
    if {$ox1 >= $x2} {
      set east_limit [expr {min($east_limit, $ox1 - $halo_x)}]
    }
  }

  set west_row [expr {$x1 - $halo_x - $west_limit}]
  if {$west_row > 0 && $west_row < $shortest_row} {
    add_blockage $block $west_limit $row_south [expr {$x1 - $halo_x}] $row_north
  }
  set east_row [expr {$east_limit - $x2 - $halo_x}]
  if {$east_row > 0 && $east_row < $shortest_row} {
    add_blockage $block [expr {$x2 + $halo_x}] $row_south $east_limit $row_north
  }
}
