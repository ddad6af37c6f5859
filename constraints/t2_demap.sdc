# t2_demap constraints, in ps and fF, for the func and shift modes

# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set signoff_session [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

if {$mode eq "shift"} {
  set clk_period 5000
  set aclk_period 5000
} else {
  set clk_period 943
  set aclk_period 1250
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test mode
# Sign-off holds scan_en low in func and high in shift. The flow leaves it
# free, so that shift paths get their hold repair too.
if {$signoff_session} {
  # scan_en selects the functional or the shift path of every scan flop
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # scan_en is static in both modes and changes only between shift and
  # capture, with idle cycles around it, so its tree gets four clk periods.
  set_max_delay -ignore_clock_latency [expr {4 * $clk_period}] -from [get_ports scan_en]
  # A static enable has no hold requirement at the flops.
  set_false_path -hold -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set cmd_outputs [get_ports cmd_ready]
set llr_inputs [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set cmd_budget 2000
  set llr_budget 2000
  set axi_budget 2000
  set other_budget 2000
} else {
  set cmd_budget 425
  set llr_budget 470
  set axi_budget 500
  set other_budget 425
}

# command port, clk
set_input_delay {*}$clk_outside -max $cmd_budget $cmd_inputs
set_input_delay {*}$clk_outside -min 0 $cmd_inputs
set_output_delay {*}$clk_outside -max $cmd_budget $cmd_outputs
set_output_delay {*}$clk_outside -min 0 $cmd_outputs

# LLR port, clk
set_input_delay {*}$clk_outside -max $llr_budget $llr_inputs
set_input_delay {*}$clk_outside -min 0 $llr_inputs
set_output_delay {*}$clk_outside -max $llr_budget $llr_outputs
set_output_delay {*}$clk_outside -min 0 $llr_outputs

# AXI read master, aclk
set_input_delay {*}$aclk_outside -max $axi_budget $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max $axi_budget $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# scan ports, both clocks
# A chain runs on one clock, but the stitch decides which, so the ports are
# timed against both clocks.
set_input_delay {*}$clk_outside -max $other_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_input_delay {*}$aclk_outside -max $other_budget -add_delay $scan_inputs
set_input_delay {*}$aclk_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$clk_outside -max $other_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_output_delay {*}$aclk_outside -max $other_budget -add_delay $scan_outputs
set_output_delay {*}$aclk_outside -min 0 -add_delay $scan_outputs
# In func, scan_en is held low, so no scan flop takes its SI pin and no
# scan input reaches a register's next state. Their setup is timed in shift,
# at the shift clock; in func they keep only a bound of one shift period,
# which also stands for the crossing bound on the paths into the other
# clock's chains, and their hold stays timed in both modes.
# Proof: make check-scan-inputs, which traces every scan input of the final
# netlist to SI pins alone and shows from the Liberty that each scan flop
# ignores SI while SE is low. The flow's own copy of this exception, a setup
# false path, is set once the tree is built (flow/clock.tcl).
if {$signoff_session && $mode eq "func"} {
  # Scan inputs carry no data in func (proof: make check-scan-inputs), so one shift period bounds them.
  set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_in[*]}]
}

# resets
# rst_n and aresetn are asynchronous and enter two-flop synchronizers (and,
# for aresetn, the AND gates on m_axi_arvalid and m_axi_rready). Their input
# delay is zero against the bare clock, only so that the timer counts the
# synchronizers as constrained. A budget counted from the mean clock arrival
# would add the tree's latency to the bound below, which ignores latency.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports aresetn]
# Asynchronous reset pins are bounded to one clk period from the pin.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n aresetn}]
# aresetn drives m_axi_arvalid and m_axi_rready low through one AND gate, so
# the pin-to-pin path gets both port budgets and 300 ps inside.
set_max_delay -ignore_clock_latency [expr {$axi_budget + $other_budget + 300}] -from [get_ports aresetn] -to [get_ports {m_axi_arvalid m_axi_rready}]
# The synchronizer's first stage may sample a changing reset, so no hold check.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# clock crossings
# Gray pointers, FIFO words and synchronized resets cross between clk and
# aclk only into synchronizers or words held stable by them. The scan ports
# carry both clocks, so their paths into the other clock's flops are bounded
# here too.
# Crossing paths are bounded to one clk period to keep Gray pointer skew below a cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks aclk]
# The receiving synchronizer absorbs any early arrival, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
# Crossing paths are bounded to one clk period to keep Gray pointer skew below a cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks aclk] -to [get_clocks clk]
# The receiving synchronizer absorbs any early arrival, so hold is not checked.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
