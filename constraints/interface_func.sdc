source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core -max 380 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 330 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 330 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register bus
set bus_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set bus_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register -max 940 $bus_in
set_input_delay {*}$register -min 0 $bus_in
set_output_delay {*}$register -max 940 $bus_out
set_output_delay {*}$register -min 0 $bus_out

# scan ports, static in this mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 380 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
