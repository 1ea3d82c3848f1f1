# AXI4 MASTER
# The ready inputs run unregistered to their slice registers, so they share the 4.3 ns budget.
set axi_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_fec"}]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready
                           m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awvalid
                            m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready
                            m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid
                            m_axi_rready}]
set outside [at_mean_arrival $axi_clock]
set_input_delay {*}$outside -max 4.3 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 4.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
