# ===========================================================================
# pre_detail_route.tcl : spacing rule for the long result nets
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------
# Twice the minimum spacing on M4 to M7, where the nets run, at the default
# width. Given before global routing and on M2 and M3 too (run h1's first
# route), the rule moved the nets from M5 and M7 down to M3, where the
# router's first pass took three times as long. Given after global routing,
# it leaves the layers of the guides and the pin access as they were.
create_ndr -name result_spacing \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

# ---------------------------------------------------------------------------
# Result nets
# ---------------------------------------------------------------------------
# A net from a ranker into the register file whose driver and farthest
# load lie more than BME_RESULT_NDR_LENGTH um apart.
set min_length [expr {$::env(BME_RESULT_NDR_LENGTH) * [$block getDbUnitsPerMicron]}]
set assigned 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *u_ranker* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set length 0
  set into_regfile 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match u_regfile* [[$iterm getInst] getName]]} {
      set into_regfile 1
    }
    lassign [$iterm getAvgXY] found x y
    set length [expr {max($length, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$into_regfile && $length > $min_length} {
    assign_ndr -ndr result_spacing -net [$net getName]
    incr assigned
  }
}
puts "pre_detail_route: result_spacing on $assigned nets longer than $::env(BME_RESULT_NDR_LENGTH) um"
if {!$assigned} {
  error "no result net from a ranker into the register file was found"
}
