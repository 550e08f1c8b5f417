# ===========================================================================
# select_tree.tcl : repeater depth on a register's fan-out
# ===========================================================================
# Run from the checkout's root: openroad -no_init -exit this file. BME_ODB
# names a database, BME_REGISTER a glob of register instances (default each
# ranker's pair_first) and BME_MAX_DEPTH the most buffers and inverters in
# series from a register to any of its loads (default 4). Prints each
# register's loads, repeaters and depth, and fails where a depth is over,
# as in a chain of buffers that each drive some of the loads and the next.

set odb_file  $::env(BME_ODB)
set pattern   [expr {[info exists ::env(BME_REGISTER)] ? $::env(BME_REGISTER) : "*u_ranker/pair_first*"}]
set max_depth [expr {[info exists ::env(BME_MAX_DEPTH)] ? $::env(BME_MAX_DEPTH) : 4}]

# Buffers and inverters with one input and one output
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} $master]
}

if {[catch {
  if {![file readable $odb_file]} {
    error "$odb_file is not readable"
  }
  read_db $odb_file
  set block [ord::get_db_block]

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "no instance matches $pattern"
  }

  set over 0
  foreach register $registers {
    set outputs [lmap iterm [$register getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    # Breadth first through repeaters, one level per repeater
    set level 0
    set depth 0
    set loads 0
    set repeaters 0
    set by_level {}
    set nets $outputs
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[repeater $inst]} {
            incr repeaters
            dict lappend by_level [expr {$level + 1}] [[$inst getMaster] getName]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          } else {
            incr loads
            set depth [expr {max($depth, $level)}]
          }
        }
      }
      set nets $next
      incr level
    }
    set shape [lmap {key masters} $by_level {format "%d:%d" $key [llength $masters]}]
    set ok [expr {$depth <= $max_depth}]
    if {!$ok} {
      incr over
    }
    puts [format "%s  %-40s loads %4d, repeaters %3d, depth %2d (repeaters by level %s)" \
      [expr {$ok ? "PASS" : "FAIL"}] [$register getName] $loads $repeaters $depth $shape]
  }
  if {$over} {
    error "$over of [llength $registers] registers drive loads through more than $max_depth repeaters in series"
  }
} message]} {
  puts "select_tree: FAIL ($message)"
  exit 1
}
puts "select_tree: PASS ([llength $registers] registers, depth at most $max_depth)"
exit 0
