# ===========================================================================
# pre_detail_place.tcl : reset feed-throughs, then reset sizing
# ===========================================================================
source flow/reset_feedthrough.tcl
source flow/bogra_bme_p4/reset_sizing.tcl
