# ===========================================================================
# pin_map.tcl : pin map of the final layout by port group
# ===========================================================================
# Prints one table row (reStructuredText) for each port group: edge, layer
# and span along the edge, west edge from north to south, then south edge
# from west to east. Supply pins are the M9 straps.

source [file join [file dirname [info script]] level.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]

# Stream groups, one per panel, are added once the ports are known. In
# bogra_bme_p4 the two resets sit on different edges.
set groups {
  "re_tvalid, re_tlast" {re_tvalid|re_tlast}
  "desc_valid, desc_ready" {desc_valid|desc_ready}
  "desc_data[31:0]"   {desc_data\[[0-9]+\]}
  "core_clk, axi_clk" {core_clk|axi_clk}
}
if {$level eq "bogra_bme"} {
  lappend groups "core_rst_n, axi_rst_n" {core_rst_n|axi_rst_n}
} else {
  lappend groups "core_rst_n" {core_rst_n} "axi_rst_n" {axi_rst_n}
}
lappend groups {*}{
  "scan_en"           {scan_en}
  "scan_in[7:0]"      {scan_in\[[0-9]\]}
  "scan_out[7:0]"     {scan_out\[[0-9]\]}
  "s_axil_*"          {s_axil_.*}
  "irq"               {irq}
  "VDD, VSS"          {VDD|VSS}
}

if {[catch {
  if {![file readable $odb_file]} {
    error "$odb_file is not readable"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$block getName] ne $level} {
    error "$odb_file holds [$block getName], not the level $level"
  }

  set stream_bits 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^re_tdata\[[0-9]+\]$} [$bterm getName]]} {
      incr stream_bits
    }
  }
  set stream_groups {}
  for {set low 0} {$low < $stream_bits} {incr low 64} {
    set bits {}
    for {set bit $low} {$bit < $low + 64} {incr bit} {
      lappend bits $bit
    }
    lappend stream_groups "re_tdata\[$low:[expr {$low + 63}]\]" "re_tdata\\\[([join $bits |])\\\]"
  }
  set groups [concat $stream_groups $groups]

  set taken {}
  set rows {}
  foreach {label pattern} $groups {
    set pins {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^($pattern)\$" $name]} {
        continue
      }
      dict set taken $name 1
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge "M9 straps"
        set along $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } else {
        error "port $name lies on no edge"
      }
      lappend pins [list $name $edge [lsort -unique $layers] [ord::dbu_to_microns $along]]
    }
    if {![llength $pins]} {
      error "no port matches the group $label"
    }
    set edges  [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set layers [lsort -unique [concat {*}[lmap pin $pins {lindex $pin 2}]]]
    set sorted [lsort -real -index 3 $pins]
    set low  [lindex $sorted 0 3]
    set high [lindex $sorted end 3]
    set edge [join $edges ", "]
    set rank [lsearch {west south east north {M9 straps}} $edge]
    set key [expr {$edge eq "west" ? -$high : $low}]
    set span [format "%.2f to %.2f" $low $high]
    if {$edge eq "M9 straps"} {
      set span "whole die"
    }
    lappend rows [list $rank $key $label [llength $pins] $edge [join $layers ", "] $span]
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists $taken [$bterm getName]]} {
      error "port [$bterm getName] is in no group"
    }
  }

  set format "%-24s  %5s  %-10s  %-6s  %s"
  set rule [format $format [string repeat = 24] [string repeat = 5] [string repeat = 10] \
    [string repeat = 6] [string repeat = 18]]
  puts $rule
  puts [format $format "Ports" "Pins" "Edge" "Layer" "Span (um)"]
  puts $rule
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts [format $format {*}[lrange $row 2 end]]
  }
  puts $rule
} message]} {
  puts "pin_map: ERROR $message"
  exit 1
}
