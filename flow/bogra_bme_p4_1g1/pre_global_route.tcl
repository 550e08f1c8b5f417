# ===========================================================================
# pre_global_route.tcl : spacing rule for the long result nets
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------
# Twice the minimum spacing on M2 to M7, at the default width.
create_ndr -name result_spacing \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}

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
puts "pre_global_route: result_spacing on $assigned nets longer than $::env(BME_RESULT_NDR_LENGTH) um"
if {!$assigned} {
  error "no result net from a ranker into the register file was found"
}
