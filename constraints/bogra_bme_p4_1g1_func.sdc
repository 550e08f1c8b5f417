# ===========================================================================
# bogra_bme_p4_1g1_func.sdc : functional mode constraints at 1.1 GHz
# ===========================================================================
# Times in ps, capacitances in fF (ASAP7 libraries). The speed grade
# bogra_bme_p4_1g1 keeps every outside delay of bogra_bme_func.sdc in ps.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Both clocks come from the modem's clock controller with rising edges
# aligned. They are timed together, so there are no clock groups. The AXI
# clock stays at half the core clock, 550 MHz.
create_clock -name core_clk -period  909 -waveform {0 454.5} [get_ports core_clk]
create_clock -name axi_clk  -period 1818 -waveform {0   909} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan_en is held low, so the scan muxes select D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before that.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------------------
# Stream, core_clk
# ---------------------------------------------------------------------------
set stream_inputs [get_ports {re_tvalid re_tlast re_tdata[*]}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min   0 $stream_inputs

# ---------------------------------------------------------------------------
# Descriptor and interrupt, core_clk
# ---------------------------------------------------------------------------
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 450 $descriptor_inputs
set_input_delay {*}$core_outside -min   0 $descriptor_inputs

set core_outputs [get_ports {desc_ready irq}]
set_output_delay {*}$core_outside -max 450 $core_outputs
set_output_delay {*}$core_outside -min   0 $core_outputs

# ---------------------------------------------------------------------------
# AXI4-Lite, axi_clk
# ---------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min   0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min   0 $axi_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Each reset comes from a register of the modem's reset controller at the
# pin and keeps the outside delay of 1.0 GHz (150 ps core, 300 ps AXI). It
# also reaches the ready outputs of its domain through one AND gate
# (desc_ready, s_axil_*ready), which then keep 309 ps (core) and 618 ps
# (AXI) for the gate and wires.
set_input_delay {*}$core_outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min   0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside  -max 300 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside  -min   0 [get_ports axi_rst_n]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# The chains' end flops keep their checks while scan_en is low. Half a core
# cycle of 1.0 GHz outside on each side keeps them timed without binding
# placement.
set_input_delay  {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min   0 [get_ports {scan_out[*]}]
