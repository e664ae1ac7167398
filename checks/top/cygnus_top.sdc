# MEAN REGISTER ARRIVAL
# Mean clock arrival over every register of each clock, from the block's clock pin with an ideal
# edge, in ps (run r23). The fabric's registers are placed this much after the block's pin.
set mean_arrival {
  cygnus_ser {
    SS {core_clk 357.2 cfg_clk 81.8}
    TT {core_clk 270.4 cfg_clk 64.3}
    FF {core_clk 223.8 cfg_clk 55.5}
  }
  cygnus_ser_eco {
    SS {core_clk 356.5 cfg_clk 81.7}
    TT {core_clk 269.6 cfg_clk 64.2}
    FF {core_clk 222.9 cfg_clk 55.4}
  }
}
# top_stepping and top_corner come from checks/top/top_timing.tcl.
set core_mean [dict get $mean_arrival $top_stepping $top_corner core_clk]
set cfg_mean [dict get $mean_arrival $top_stepping $top_corner cfg_clk]

# CLOCKS
# The block's pins take the top's clock with an ideal edge, as its Liberty views were written.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [get_clocks {core_clk cfg_clk}]

# Fabric registers on each interface
create_clock -name fabric_core_clk -period 1000
create_clock -name fabric_cfg_clk -period 10000
set_clock_latency $core_mean [get_clocks fabric_core_clk]
set_clock_latency $cfg_mean [get_clocks fabric_cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
if {$top_stepping eq "cygnus_ser_eco"} {
  set_clock_uncertainty -hold 10 [all_clocks]
} else {
  set_clock_uncertainty -hold 5 [all_clocks]
}

# MODE
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
# No driving cell on the inputs, because the block's setup and hold arcs already count the BUFx2
# of its own constraints.
set_load 5 [all_outputs]

# CORE_CLK PORTS
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay -clock fabric_core_clk -max 450 $axi_inputs
set_input_delay -clock fabric_core_clk -min 0 $axi_inputs
set_output_delay -clock fabric_core_clk -max 450 $axi_outputs
set_output_delay -clock fabric_core_clk -min 0 $axi_outputs

set job_inputs [get_ports {job_valid job_data[*] cpl_ready}]
set job_outputs [get_ports {job_ready cpl_valid cpl_data[*]}]
set_input_delay -clock fabric_core_clk -max 400 $job_inputs
set_input_delay -clock fabric_core_clk -min 0 $job_inputs
set_output_delay -clock fabric_core_clk -max 400 $job_outputs
set_output_delay -clock fabric_core_clk -min 0 $job_outputs

set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock fabric_core_clk -max 500 $scan_inputs
set_input_delay -clock fabric_core_clk -min 0 $scan_inputs
set_output_delay -clock fabric_core_clk -max 500 $scan_outputs
set_output_delay -clock fabric_core_clk -min 0 $scan_outputs

# CFG_CLK PORTS
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay -clock fabric_cfg_clk -max 5000 $register_inputs
set_input_delay -clock fabric_cfg_clk -min 0 $register_inputs
set_output_delay -clock fabric_cfg_clk -max 5000 $register_outputs
set_output_delay -clock fabric_cfg_clk -min 0 $register_outputs

set_input_delay -clock fabric_cfg_clk -max 5000 [get_ports {scan_in[8]}]
set_input_delay -clock fabric_cfg_clk -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock fabric_cfg_clk -max 5000 [get_ports {scan_out[8]}]
set_output_delay -clock fabric_cfg_clk -min 0 [get_ports {scan_out[8]}]

# RESETS
# core_rst_n and cfg_rst_n are asynchronous and have no budget. They are left unconstrained here,
# and the runner accepts them as the only unconstrained endpoints.
