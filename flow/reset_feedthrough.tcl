# ===========================================================================
# reset_feedthrough.tcl : own branch for each reset's path to its ready outputs
# ===========================================================================
# Runs before detailed placement. Each reset also reaches the ready outputs
# of its domain through one AND gate (desc_ready = ready & core_rst_n,
# s_axil_*ready = ready & axi_rst_n). Left in the reset's fan-out tree, the
# gate's reset input sits behind five levels of buffers sized for 2,000
# flops, so every change of that tree moved the block's worst setup slack.
#
# Here each ready gate's reset input is taken off the tree and fed by a
# buffer of its own at the reset port. The gate and the output buffer move
# next to the output pin, and the branch is marked dont_touch, so that no
# later repair buffers it again or hangs a hold buffer on the reset port in
# front of it. The reset tree keeps the port's input buffer as its root.
#
#   reset port -> branch buffer (at the port) -> AND gate -> output buffer
#              -> ready port (gate and buffer at the pin)

set block [ord::get_db_block]
set db    [ord::get_db]

set branch_master [$db findMaster BUFx4_ASAP7_75t_L]
if {$branch_master eq "NULL"} {
  utl::error FLW 941 "BUFx4_ASAP7_75t_L not found"
}

set untouched {}
set feedthroughs {
  core_rst_n {desc_ready}
  axi_rst_n  {s_axil_awready s_axil_wready s_axil_arready}
}

proc ft_is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc ft_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ft_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True when the net is driven by the port through buffers only. The buffers
# passed on the way are appended to the variable named by chain_var.
proc ft_from_port {net port chain_var} {
  upvar $chain_var chain
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![ft_is_buffer [$driver getInst]]} {
      return 0
    }
    lappend chain [$driver getInst]
    set net [[ft_input [$driver getInst]] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# A point just inside the core next to a port pin, in DBU
proc ft_beside_pin {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [ord::microns_to_dbu 2]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [ord::microns_to_dbu 1]))}]
  return [list $x $y]
}

foreach {reset outputs} $feedthroughs {
  set reset_bterm [$block findBTerm $reset]
  if {$reset_bterm eq "NULL"} {
    utl::error FLW 942 "no port $reset"
  }
  set reset_net [$reset_bterm getNet]

  # Branch buffer at the reset pin. The net must not share the buffer's
  # name, because SPEF readers take its nodes (name:index) for the
  # buffer's pins and drop them.
  set branch [odb::dbInst_create $block $branch_master "${reset}_ready_buffer"]
  set branch_net [odb::dbNet_create $block "${reset}_to_ready"]
  [ft_input $branch] connect $reset_net
  [ft_output $branch] connect $branch_net
  lassign [ft_beside_pin $reset_bterm] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED

  foreach output $outputs {
    set out_bterm [$block findBTerm $output]
    if {$out_bterm eq "NULL"} {
      utl::error FLW 943 "no port $output"
    }
    set out_net [$out_bterm getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    if {![ft_is_buffer $out_buffer]} {
      utl::error FLW 944 "$output is not driven by an output buffer"
    }
    set gate_net [[ft_input $out_buffer] getNet]
    set gate [[$gate_net getFirstOutput] getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} {
      utl::error FLW 945 "$output: [$gate getName] ([[$gate getMaster] getName]) is not an AND gate"
    }

    # The gate's input fed from the reset port
    set reset_pin ""
    set tree {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set chain {}
      if {[ft_from_port [$iterm getNet] $reset chain]} {
        if {$reset_pin ne ""} {
          utl::error FLW 946 "$output: both inputs of [$gate getName] come from $reset"
        }
        set reset_pin $iterm
        set tree $chain
      }
    }
    if {$reset_pin eq ""} {
      utl::error FLW 947 "$output: no input of [$gate getName] comes from $reset"
    }
    set levels [llength $tree]
    $reset_pin disconnect
    $reset_pin connect $branch_net

    # Buffers of the tree left without a load go.
    foreach buffer $tree {
      set net [[ft_output $buffer] getNet]
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }

    # Gate and output buffer at the output pin
    lassign [ft_beside_pin $out_bterm] x y
    foreach inst [list $out_buffer $gate] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend untouched $out_buffer $gate $gate_net $out_net
    utl::report [format "Reset feed-through %s -> %s: %s (%s) off %d tree buffers, branch %s" \
      $reset $output [$gate getName] [[$gate getMaster] getName] $levels [$branch getName]]
  }
  lappend untouched $branch $branch_net $reset_net
}

# Supply pins first: global_connect leaves dont_touch cells alone.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
