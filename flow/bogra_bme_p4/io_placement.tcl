# ===========================================================================
# io_placement.tcl : pin regions of bogra_bme_p4
# ===========================================================================
# Regions in um along the die edge. The pin placer orders the pins inside
# each region by the placed logic. The stripes are those of the floorplan
# (BME_PANEL_STRIPE um each, panel 0 at the north).

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [ord::dbu_to_microns [$die dx]]
set core_north [ord::dbu_to_microns [$core yMax]]
set stripe     $::env(BME_PANEL_STRIPE)

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 941 "no port matches $pattern"
  }
  return $names
}

# ---------------------------------------------------------------------------
# West edge: stream lanes and, between panels 1 and 2, framing and descriptor
# ---------------------------------------------------------------------------
# Panel p owns lanes 2p and 2p+1, bits 64p to 64p+63, in its stripe. The
# framing and descriptor pins take 8 um on each side of the border of
# panels 1 and 2, beside the sequence store and the sequencer. core_rst_n
# joins them: its flops span the whole die, and from the middle of the west
# edge the farthest lies about 230 um away, against 320 um from the south-
# west corner.
set panels [expr {[llength [ports {re_tdata\[*\]}]] / 64}]
set border [expr {$core_north - 2 * $stripe}]
set control_south [expr {$border - 8}]
set control_north [expr {$border + 8}]

for {set panel 0} {$panel < $panels} {incr panel} {
  set names {}
  for {set bit [expr {64 * $panel}]} {$bit < 64 * ($panel + 1)} {incr bit} {
    lappend names "re_tdata\[$bit\]"
  }
  set north [expr {$core_north - $panel * $stripe}]
  set south [expr {$north - $stripe}]
  if {$panel == 1} {
    set south $control_north
  } elseif {$panel == 2} {
    set north $control_south
  }
  set_io_pin_constraint -pin_names $names -region left:$south-$north
}

set_io_pin_constraint -region left:$control_south-$control_north -pin_names [concat \
  [ports re_tvalid] [ports re_tlast] [ports desc_valid] [ports {desc_data*}] [ports desc_ready] \
  [ports core_rst_n]]

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# Clocks and the AXI reset at the west end, where the clock controller
# sits, then scan in the west half and the register file's pins in the
# east half.
set clock_end 8
set scan_end  [expr {$die_width / 2}]

set_io_pin_constraint -region bottom:2-$clock_end -pin_names [concat \
  [ports core_clk] [ports axi_clk] [ports axi_rst_n]]
set_io_pin_constraint -region bottom:$clock_end-$scan_end -pin_names [concat \
  [ports scan_en] [ports {scan_in*}] [ports {scan_out*}]]
set_io_pin_constraint -region bottom:$scan_end-[expr {$die_width - 2}] -pin_names [concat \
  [ports {s_axil_*}] [ports irq]]
