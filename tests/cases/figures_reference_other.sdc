# The written view counts the core budgets from another register than the constraints choose
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.g_fit[1].u_fit_lane.q_3[7]$_DFF_P_/CLK}] [get_ports {track_a_valid}]
set_input_delay 4000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb_registers.image_weight[58]$_SDFFE_PN1P_/CLK}] [get_ports {apb_paddr[0]}]
