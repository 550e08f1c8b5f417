# ===========================================================================
# bogra_bme_p4_eco1.toml : sign-off configuration of ECO 1 on bogra_bme_p4
# ===========================================================================

include = "signoff/bogra_bme_p4.limits.toml"
design  = "designs/bogra_bme_p4_eco1.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, with aligned rising
# edges, so the two are one timing domain.
related_clocks = [["core_clk", "axi_clk"]]

# Trial runs on an earlier stage or another work folder set these with -D.
[vars]
results = "build/eco1/results/asap7/bogra_bme_p4/base"
frozen  = "build/flow_p4/results/asap7/bogra_bme_p4/base"
final   = "6_final"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------

# ECO 1 starts from release 1.1's final database (run d3, rebuilt by make)
# and keeps its ports, pins, outline, placement and clock tree. The fill
# is taken out to free sites for the new cells and put back after
# routing; the placement check does not count fill, so it needs no entry.
# The eight new flops are sinks of the tree's existing leaf nets (the
# stores' gated clocks and the register file's core clock), and no gate of
# the frozen design is removed.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["*sat_tap*", "*sat_abort*", "*sat_sweep*", "*sat_held*"]
reason = "the new flops of the saturation bit join the clock tree's existing leaf nets"

# ECO goals: the edit adds 56 cells (8 flops, 44 gates, 4 buffers for the
# hops from the stores to the register file) and changes 120 nets; the 25
# held nets whose M2 wires pass over the new cells are routed with them,
# and the router may move a few more held nets where a violation involves
# them (145 in all in development). The bounds leave about a fifth for
# what a rebuild's routing may add.
[[goal]]
figure = "cells_added"
max    = 65

[[goal]]
figure = "nets_rerouted"
max    = 180

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bogra_bme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bogra_bme_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Drivers and loads of every port, as the plan starts them.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Each reset comes from a register of the modem's reset controller at the
# pin, so it gets 15% of its clock's period outside.
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name     = ["axi_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

# The chain ends keep their checks in functional mode at half a cycle.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan shift runs at 100 MHz, with 40% of the period outside on every port.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# Where a chain passes from core_clk to axi_clk flops, a lockup latch holds
# the shifted bit for half a cycle.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the two clock trees"

# Every response is OKAY (0) or SLVERR (2), so bit 0 never rises.
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = ["desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "reserved descriptor bits, ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 4-byte aligned and the low two address bits are ignored"
