# ===========================================================================
# level.tcl : level and default paths of the own checks
# ===========================================================================
# Sourced by the Tcl checks. BME_LEVEL names the level (bogra_bme unless
# set) and BME_CONFIG its flow settings. An unknown level ends the session
# with a FAIL line, so that no check runs on another level's defaults.

set level [expr {[info exists ::env(BME_LEVEL)] ? $::env(BME_LEVEL) : "bogra_bme"}]

switch -- $level {
  bogra_bme {
    set work_home   build/flow
    set config_file flow/config.mk
  }
  bogra_bme_p4 {
    set work_home   build/flow_p4
    set config_file flow/bogra_bme_p4/config.mk
  }
  bogra_bme_p4_1g1 {
    set work_home   build/flow_p4_1g1
    set config_file flow/bogra_bme_p4_1g1/config.mk
  }
  default {
    puts "level: FAIL (BME_LEVEL is bogra_bme, bogra_bme_p4 or bogra_bme_p4_1g1, not '$level')"
    exit 1
  }
}

# Functional constraints of the level
set func_sdc [expr {$level eq "bogra_bme_p4_1g1" ? "constraints/bogra_bme_p4_1g1_func.sdc" : "constraints/bogra_bme_func.sdc"}]

if {[info exists ::env(BME_CONFIG)]} {
  set config_file $::env(BME_CONFIG)
}
set design $level
set results $work_home/results/asap7/$design/base
