u_core.u_vertex_loop.g_lane\[7\].u_lane.used\[1\]$_SDFFE_PP0P_/SI
u_config_apb.transfer_config\[62\]$_DFF_P_/SE
