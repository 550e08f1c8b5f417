# ===========================================================================
# bogra_bme_p4_1g1.toml : sign-off configuration of the 1.1 GHz speed grade
# ===========================================================================

include = "signoff/bogra_bme_p4_1g1.limits.toml"
design  = "designs/bogra_bme_p4_1g1.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, with aligned rising
# edges, so the two are one timing domain.
related_clocks = [["core_clk", "axi_clk"]]

# Trial runs on an earlier stage or another work folder set these with -D.
[vars]
results = "build/flow_p4_1g1/results/asap7/bogra_bme_p4_1g1/base"
final   = "6_final"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bogra_bme_p4_1g1_func.sdc"]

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
# pin, with the outside delays of 1.0 GHz in ps.
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name     = ["axi_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

# The chain ends keep their checks in functional mode at half a cycle of
# 1.0 GHz.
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
