# ===========================================================================
# flow.sdc : implementation constraints of bogra_bme_p4_1g1
# ===========================================================================
# Read from the checkout's root, as the flow runs there.

source constraints/bogra_bme_p4_1g1_func.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# As in flow/bogra_bme_flow.sdc: scan_en is released, so the shift paths
# (QN to SI) get hold repair at the functional clocks, and it gets the
# whole cycle, since the tester switches it on 10 ns cycles.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
