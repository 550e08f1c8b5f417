# ===========================================================================
# check_floorplan.tcl : floorplan and scan checks of a placed level
# ===========================================================================
# Run from the checkout's root: openroad -no_init -exit this file. BME_LEVEL
# picks the level and its rules (bogra_bme unless set), BME_CONFIG its flow
# settings, and BME_ODB the placed database (default: the level's base
# variant). The floorplan database is read from the same folder. With
# BME_PIN_REFERENCE, the ports must sit as in that placed database. Exits
# 1 on any failure, and on anything that cannot be checked.

source [file join [file dirname [info script]] level.tcl]

set placed_odb    [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/3_place.odb"}]
set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]

set failures 0

proc verdict {ok item detail} {
  global failures
  puts [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

proc stop {item detail} {
  verdict 0 $item $detail
  finish
}

proc near {a b {tolerance 0.0015}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_grid {value origin pitch} {
  set steps [expr {($value - $origin) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
# A derivative's settings include those of bogra_bme first and override
# some of them, as make reads them.
set settings {}

proc read_settings {file} {
  global settings
  if {![file readable $file]} {
    stop settings "$file is not readable"
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^\s*export\s+(\w+)\s*(\??=)\s*(.*?)\s*$} $line -> name operator value]} {
      if {$operator eq "?=" && [dict exists $settings $name]} {
        continue
      }
      dict set settings $name $value
    }
  }
  close $handle
}

read_settings $config_file

proc setting {name} {
  global settings config_file
  if {![dict exists $settings $name]} {
    stop settings "$name is not set in $config_file"
  }
  return [dict get $settings $name]
}

verdict [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_ROUTING_LAYER] eq "M2"}] routing_layers \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (M2 to M7)"

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
foreach file [list $floorplan_odb $placed_odb] {
  if {![file readable $file]} {
    stop database "$file is not readable"
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]

read_db $placed_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  stop level "$placed_odb holds [$block getName], not the level $level"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-4 && $bx1 < $ax2 - 1e-4 && $ay1 < $by2 - 1e-4 && $by1 < $ay2 - 1e-4}]
}

lassign [box_um [$block getDieArea]]  die_west  die_south  die_east  die_north
lassign [box_um [$block getCoreArea]] core_west core_south core_east core_north

# ---------------------------------------------------------------------------
# Utilization at the start of placement
# ---------------------------------------------------------------------------
# Cells, taps and macros over the core, from the floorplan database. The
# outline is sized for 53%. Below 50% the die is larger than the logic
# needs. Above 56% the growth from scan stitching, the clock tree and
# repair (7 to 16 points) takes the final density past what routes.
proc utilization {block} {
  set core [$block getCoreArea]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {100.0 * $used / $area}] [expr {$used / $scale / $scale}] [expr {$area / $scale / $scale}]]
}

lassign [utilization $start_block] start_percent start_used core_area
verdict [expr {$start_percent >= 50.0 && $start_percent <= 56.0}] utilization \
  [format "%.1f%% at the start of placement (%.0f of %.0f um2), band 50 to 56%%" \
    $start_percent $start_used $core_area]
lassign [utilization $block] placed_percent placed_used
puts [format "INFO  %-20s %.1f%% after placement (%.0f um2)" utilization $placed_percent $placed_used]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die_width  [expr {$die_east - $die_west}]
set die_height [expr {$die_north - $die_south}]
verdict [near [expr {$die_height / $die_width}] 1.5 0.001] aspect_ratio \
  [format "west edge %.3f um over south edge %.3f um = %.4f (1.5)" $die_height $die_width [expr {$die_height / $die_width}]]

set die_setting  [list {*}[setting DIE_AREA]]
set core_setting [list {*}[setting CORE_AREA]]
set outline_ok 1
set differences {}
foreach set_value [concat $die_setting $core_setting] \
        db_value  [list $die_west $die_south $die_east $die_north $core_west $core_south $core_east $core_north] \
        edge      {die_west die_south die_east die_north core_west core_south core_east core_north} {
  if {![near $set_value $db_value]} {
    set outline_ok 0
    lappend differences [format "%s %s set, %.3f in the database" $edge $set_value $db_value]
  }
}
verdict $outline_ok outline_settings [expr {$outline_ok ?
  "DIE_AREA {$die_setting} and CORE_AREA {$core_setting} match the database" : [join $differences "; "]}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# One stripe per panel from the north core edge, panel 0 on top. Bank 1
# flush with the east core edge (within a site) in R0, bank 0 about 28 um
# west of it in MY. The sequence store in R0, 14 to 20 um from the west.
# Every macro on the site grid across and the M4 track grid up.
#
# bogra_bme: stripes of one macro height, so each column is abutted from
# the north edge, and the store lies in the stripe south of the panels.
# bogra_bme_p4: stripes of BME_PANEL_STRIPE um, each pair centred in its
# stripe, and the store centred on the border of panels 1 and 2.
if {$level eq "bogra_bme"} {
  set stripe 33.6
  set fewest_panels 3
} else {
  set stripe [setting BME_PANEL_STRIPE]
  set fewest_panels 4
}
set border [expr {$core_north - 2 * $stripe}]

set banks {}
set stores {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_boxes [box_um [$inst getBBox]]
  if {$master eq "fakeram7_128x64"} {
    lappend stores $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    set name [$inst getName]
    if {![regexp {bank_?(\d)} $name -> bank] ||
        (![regexp {\[(\d+)\\?\]} $name -> panel] && ![regexp {panel_?(\d+)} $name -> panel])} {
      stop macros "no panel or bank number in $name"
    }
    dict set banks $panel $bank $inst
  } else {
    stop macros "unexpected macro $master ([$inst getName])"
  }
}
set panels [dict size $banks]
verdict [expr {$panels >= $fewest_panels && $panels <= 4 && [llength $stores] == 1 && [llength $macro_boxes] == 2 * $panels + 1}] \
  macro_count "$panels panels of two fakeregfile_128x64, [llength $stores] fakeram7_128x64"

set bank_x {}
set macro_ok 1
set detail {}
for {set panel 0} {$panel < $panels} {incr panel} {
  foreach bank {0 1} orient {MY R0} {
    if {![dict exists $banks $panel $bank]} {
      stop macros "panel $panel has no bank $bank"
    }
    set inst [dict get $banks $panel $bank]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    dict lappend bank_x $bank $x1
    set north [expr {$core_north - $panel * $stripe}]
    if {$level eq "bogra_bme"} {
      set in_stripe [near $y2 $north]
    } else {
      set pair_y1 [lindex [box_um [[dict get $banks $panel 0] getBBox]] 1]
      set in_stripe [expr {[near [expr {($y1 + $y2) / 2}] [expr {$north - $stripe / 2}] 0.048] && [near $y1 $pair_y1]}]
    }
    set ok [expr {[$inst getOrient] eq $orient && $in_stripe &&
                  [$inst getPlacementStatus] in {FIRM LOCKED} &&
                  [on_grid $x1 $core_west 0.054] && [on_grid $y1 $die_south 0.048]}]
    if {!$ok} {
      set macro_ok 0
      lappend detail [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] $x1 $y1]
    }
  }
}
if {$level eq "bogra_bme"} {
  set placement "abutted from the north edge"
} else {
  set placement [format "pairs centred in stripes of %.2f um" $stripe]
}
verdict $macro_ok bank_orientation \
  [expr {$macro_ok ? "bank 0 MY, bank 1 R0, $placement, panel 0 on top, on grid" : [join $detail "; "]}]

set bank1_x [lsort -unique -real [dict get $bank_x 1]]
set bank0_x [lsort -unique -real [dict get $bank_x 0]]
set bank1_east [expr {$bank1_x + 8.36}]
set channel [expr {$bank1_x - ($bank0_x + 8.36)}]
verdict [expr {[llength $bank1_x] == 1 && [llength $bank0_x] == 1 && $bank1_east <= $core_east + 1e-4 &&
               $core_east - $bank1_east < 0.054 &&
               $channel >= 27.0 && $channel <= 29.0}] bank_columns \
  [format "bank 1 at x %s (east edge %.3f, core %.3f), bank 0 at x %s, channel %.2f um (27 to 29)" \
    $bank1_x $bank1_east $core_east $bank0_x $channel]

set store [lindex $stores 0]
lassign [box_um [$store getBBox]] x1 y1 x2 y2
set stripe_south [expr {$core_north - $panels * $stripe}]
set store_gap [expr {$x1 - $core_west}]
if {$level eq "bogra_bme"} {
  set store_row [expr {$y1 >= $stripe_south && $y2 <= $stripe_south + $stripe}]
  set store_where [format "stripe %.2f to %.2f" $stripe_south [expr {$stripe_south + $stripe}]]
} else {
  set store_row [near [expr {($y1 + $y2) / 2}] $border 0.048]
  set store_where [format "centre %.3f, border of panels 1 and 2 at %.3f" [expr {($y1 + $y2) / 2}] $border]
}
verdict [expr {[$store getOrient] eq "R0" && $store_row &&
               $store_gap >= 14.0 && $store_gap <= 20.0 && [on_grid $x1 $core_west 0.054] &&
               [on_grid $y1 $die_south 0.048]}] sequence_store \
  [format "%s at %.3f %.3f, %.2f um from the west core edge, %s" \
    [$store getOrient] $x1 $y1 $store_gap $store_where]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No standard cell within a macro's row halo or a hard placement blockage,
# and no row beside a macro shorter than 14 um unless it is blocked.
set keepouts {}
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout [concat $keepouts $blockages] {
    if {[overlap $box $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $intruders]}] keepouts \
  "[llength $intruders] cells in halos ($halo_x um across, $halo_y um up) or [llength $blockages] hard blockages [lrange $intruders 0 4]"

set short_rows {}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lassign $box x1 y1 x2 y2
  if {$x2 - $x1 >= 14.0} {
    continue
  }
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 1e-4 && $bx2 >= $x2 - 1e-4 && $by1 <= $y1 + 1e-4 && $by2 >= $y2 - 1e-4} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend short_rows [format "%s (%.2f um at y %.2f)" [$row getName] [expr {$x2 - $x1}] $y1]
  }
}
verdict [expr {![llength $short_rows]}] short_rows \
  "[llength $short_rows] open rows under 14 um [lrange $short_rows 0 3]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Stream lanes of panel p in its stripe on the west edge. Clocks and resets
# at the south edge's west end (first 8 um), scan in its west half,
# AXI4-Lite and irq in its east half. Signal pins on M7 at most, supply
# pins on M9.
#
# bogra_bme: framing and descriptor on the west edge south of the stripes.
# bogra_bme_p4: framing, descriptor and core_rst_n in a band of 8 um either
# side of the border of panels 1 and 2, which no stream pin enters.
set band 8.0

proc pin_box {bterm} {
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set found [list [box_um $box] [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]]
    }
  }
  return $found
}

set misplaced {}
set high_pins {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  set shape [pin_box $bterm]
  if {$type ni {POWER GROUND}} {
    incr signal_pins
  }
  if {$shape eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  lassign $shape box layer routing_level
  if {$type in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach pin_shape [$pin getBoxes] {
        dict set supply_layers $name [[$pin_shape getTechLayer] getName] 1
      }
    }
    continue
  }
  if {$routing_level > 7} {
    lappend high_pins "$name ($layer)"
  }
  lassign $box x1 y1 x2 y2
  set west  [near $x1 $die_west]
  set south [near $y1 $die_south]
  set mid_y [expr {($y1 + $y2) / 2}]
  set mid_x [expr {($x1 + $x2) / 2}]

  if {[regexp {^re_tdata\[(\d+)\]$} $name -> bit]} {
    set panel [expr {$bit / 64}]
    set north [expr {$core_north - $panel * $stripe}]
    set ok [expr {$west && $mid_y <= $north && $mid_y >= $north - $stripe}]
    if {$level ne "bogra_bme"} {
      set ok [expr {$ok && abs($mid_y - $border) >= $band - 1e-3}]
    }
  } elseif {$level eq "bogra_bme" && [regexp {^(re_tvalid|re_tlast|desc_)} $name]} {
    set ok [expr {$west && $mid_y <= $stripe_south}]
  } elseif {$level ne "bogra_bme" && [regexp {^(re_tvalid|re_tlast|desc_|core_rst_n$)} $name]} {
    set ok [expr {$west && abs($mid_y - $border) <= $band + 1e-3}]
  } elseif {[regexp {^(core_clk|axi_clk|core_rst_n|axi_rst_n)$} $name]} {
    set ok [expr {$south && $mid_x <= $die_west + 8.0}]
  } elseif {[regexp {^scan_} $name]} {
    set ok [expr {$south && $mid_x <= $die_west + $die_width / 2}]
  } elseif {[regexp {^(s_axil_|irq$)} $name]} {
    set ok [expr {$south && $mid_x >= $die_west + $die_width / 2}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced [format "%s at %.2f %.2f" $name $mid_x $mid_y]
  }
}
verdict [expr {![llength $misplaced]}] pin_sides \
  "[llength $misplaced] of $signal_pins signal pins off their edge or region [lrange $misplaced 0 5]"
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above M7 [lrange $high_pins 0 5]"

set supply_ok [expr {[dict size $supply_layers] == 2}]
dict for {name layers} $supply_layers {
  if {[dict keys $layers] ne "M9"} {
    set supply_ok 0
  }
}
verdict $supply_ok supply_pins "[dict size $supply_layers] supply ports, layers: $supply_layers (M9 only)"

# Every supply pin of every instance, macros and taps included, on a net of
# its own kind
set unconnected {}
set supply_terms 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_terms
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {$supply_terms > 0 && ![llength $unconnected]}] supply_connect \
  "[llength $unconnected] of $supply_terms instance supply pins off their net [lrange $unconnected 0 5]"

# Pin map of a level that takes another's place at the top: every port on
# the same layer and at the same box as in BME_PIN_REFERENCE, a placed
# database of that level.
if {[info exists ::env(BME_PIN_REFERENCE)]} {
  set reference_odb $::env(BME_PIN_REFERENCE)
  if {![file readable $reference_odb]} {
    stop pin_map "$reference_odb is not readable"
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference_odb
  set reference_block [[$reference_db getChip] getBlock]

  set reference_pins {}
  foreach bterm [$reference_block getBTerms] {
    dict set reference_pins [$bterm getName] [pin_box $bterm]
  }
  set moved {}
  set compared 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr compared
    if {![dict exists $reference_pins $name]} {
      lappend moved "$name (not in [$reference_block getName])"
    } elseif {[pin_box $bterm] ne [dict get $reference_pins $name]} {
      lappend moved "$name ([pin_box $bterm], there [dict get $reference_pins $name])"
    }
    dict unset reference_pins $name
  }
  dict for {name shape} $reference_pins {
    lappend moved "$name (only in [$reference_block getName])"
  }
  verdict [expr {$compared > 0 && ![llength $moved]}] pin_map \
    "[llength $moved] of $compared ports differ from [$reference_block getName] [lrange $moved 0 3]"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flip-flop is a scan flop with SE driven from scan_en through
# buffers only. Eight chains run from scan_in[i] to scan_out[i] through SI
# and QN, past buffers, inverters and lockup latches, and hold every scan
# flop, balanced within one flop.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 32} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return [reaches_port [[[$driver getInst] findITerm A] getNet] $port [expr {$depth + 1}]]
}

set plain {}
set scan_flops 0
set unlinked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_port $net scan_en]} {
      lappend unlinked [$inst getName]
    }
  }
}
verdict [expr {$scan_flops > 0 && ![llength $plain]}] scan_flops \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 3]"
verdict [expr {$scan_flops > 0 && ![llength $unlinked]}] scan_enable \
  "[llength $unlinked] scan flops with SE not on scan_en [lrange $unlinked 0 3]"

# Scan inputs and scan_out ports that a net reaches through buffers,
# inverters and lockup latches. A net of a chain reaches exactly one. The
# search takes every branch, because a flop's QN also drives functional
# inverters and the first load in the net's order is not always the chain.
proc chain_targets {net} {
  set targets {}
  set frontier [list $net]
  set visited [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|DLL)} $master] && $pin in {A D}} {
        set output [$inst findITerm [expr {[regexp {^DLL} $master] ? "Q" : "Y"}]]
        set following [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$following ne "NULL" && ![dict exists $visited [$following getName]]} {
          dict set visited [$following getName] 1
          lappend frontier $following
        }
      }
    }
  }
  return $targets
}

proc follow_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set seen {}
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      return [list $target $flops]
    }
    if {[dict exists $seen [$target getName]]} {
      break
    }
    dict set seen [$target getName] 1
    incr flops
    set net [[$target findITerm QN] getNet]
  }
  return [list "" $flops]
}

set chains 0
set chain_detail {}
set chained_flops 0
for {set index 0} {$index < 8} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    stop scan_chains "scan_in\[$index\] is not a port"
  }
  lassign [follow_chain "scan_in\[$index\]"] end flops
  if {$end eq "scan_out\[$index\]" && $flops > 0} {
    incr chains
    incr chained_flops $flops
  }
  lappend chain_detail $flops
}
set spread [expr {[tcl::mathfunc::max {*}$chain_detail] - [tcl::mathfunc::min {*}$chain_detail]}]
verdict [expr {$chains == 8 && $chained_flops == $scan_flops && $spread <= 1}] scan_chains \
  "$chains of 8 chains stitched, flops per chain {$chain_detail} (balanced within one), $chained_flops of $scan_flops flops"

finish
