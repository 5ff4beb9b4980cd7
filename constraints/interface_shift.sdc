source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# every interface port takes 2.0 ns of the 5 ns shift period on the far side
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready scan_en scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register bus
set bus_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set bus_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register -max 2000 $bus_in
set_input_delay {*}$register -min 0 $bus_in
set_output_delay {*}$register -max 2000 $bus_out
set_output_delay {*}$register -min 0 $bus_out
