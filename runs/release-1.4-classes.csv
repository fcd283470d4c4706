level,mode,class,endpoints,failing,tns_ps,worst_ps,launch_ps,start_ps,logic_ps,wire_ps,capture_ps,startpoint,endpoint
slice,func,scan_outputs,14,0,0,215.6,198.4,86.5,0.0,193.7,0.0,staging.column[4].collar.command_write$_SDFF_PP0_/QN,scan_out[6]
slice,func,memory_test,18,0,0,84.5,199.6,100.6,0.0,83.1,0.0,staging.column[3].collar.test_fail$_SDFFE_PP0P_/QN,bist_fail[3]
slice,func,slice_ports,793,0,0,73.6,202.4,132.4,0.0,49.4,0.0,credits.row_ready$_SDFF_PP0_/QN,row_ready
slice,func,slice_internal,9592,0,0,87.2,209.9,117.1,524.8,84.4,172.1,receiver.flit[99]$_DFF_P_/QN,checking.partial[55]$_DFF_P_/D
slice,mbist,scan_outputs,14,0,0,215.6,198.4,86.5,0.0,193.7,0.0,staging.column[4].collar.command_write$_SDFF_PP0_/QN,scan_out[6]
slice,mbist,memory_test,3802,0,0,84.5,199.6,100.6,0.0,83.1,0.0,staging.column[3].collar.test_fail$_SDFFE_PP0P_/QN,bist_fail[3]
slice,mbist,slice_ports,783,0,0,73.6,202.4,132.4,0.0,49.4,0.0,credits.row_ready$_SDFF_PP0_/QN,row_ready
slice,mbist,slice_internal,5818,0,0,87.2,209.9,117.1,524.8,84.4,172.1,receiver.flit[99]$_DFF_P_/QN,checking.partial[55]$_DFF_P_/D
tile,func,crossings,91,0,0,107.0,372.7,365.2,0.0,17.6,0.0,scan_in[112],u_spine.u_register_port.hold_wdata_q[30]$_DFFE_PP_/SI
tile,func,scan_outputs,113,0,0,38.8,164.5,464.8,0.0,178.5,0.0,g_slice[3].u_slice/scan_out[6],scan_out[48]
tile,func,announce_credit,108,0,0,76.8,164.6,296.8,214.5,434.0,325.0,g_slice[4].u_slice/merge_announce,u_spine.u_backpressure_merge.announce_nonzero_q[4]$_SDFFE_PP0P_/D
tile,func,release,8,0,0,123.2,373.1,105.8,0.0,272.0,137.0,u_spine.u_backpressure_merge.merge_release_q[0]$_SDFF_PP0_/QN,g_slice[0].u_slice/merge_release
tile,func,register,765,0,0,64.4,373.6,123.9,0.0,294.6,136.6,u_spine.u_register_bridge.write_q$_DFFE_PP_/QN,g_slice[7].u_slice/csr_write
tile,func,memory_test,151,0,0,108.1,158.0,358.5,236.4,333.0,321.5,g_slice[7].u_slice/bist_fail[4],u_spine.u_bist_controller.fail_q$_SDFFE_PP0P_/D
tile,func,slice_ports,5160,0,0,69.8,372.7,377.0,0.0,205.2,137.0,scan_in[11],g_slice[0].u_slice/scan_in[11]
tile,func,tile_ports,16,0,0,688.1,0.0,1.6,61.6,122.3,0.0,core_rst_n,u_spine.slice_core_rst_q[0]$_DFF_P_/D
tile,func,tile_internal,158,0,0,106.3,374.7,86.7,458.7,191.8,325.0,u_spine.u_backpressure_merge.group_map_q[18]$_SDFFE_PP0P_/QN,u_spine.u_backpressure_merge.announce_nonzero_q[6]$_SDFFE_PP0P_/D
tile,mbist,crossings,91,0,0,107.0,372.7,365.2,0.0,17.6,0.0,scan_in[112],u_spine.u_register_port.hold_wdata_q[30]$_DFFE_PP_/SI
tile,mbist,scan_outputs,113,0,0,38.8,164.5,464.8,0.0,178.5,0.0,g_slice[3].u_slice/scan_out[6],scan_out[48]
tile,mbist,announce_credit,108,0,0,76.8,164.6,296.8,214.5,434.0,325.0,g_slice[4].u_slice/merge_announce,u_spine.u_backpressure_merge.announce_nonzero_q[4]$_SDFFE_PP0P_/D
tile,mbist,release,8,0,0,123.2,373.1,105.8,0.0,272.0,137.0,u_spine.u_backpressure_merge.merge_release_q[0]$_SDFF_PP0_/QN,g_slice[0].u_slice/merge_release
tile,mbist,register,765,0,0,64.4,373.6,123.9,0.0,294.6,136.6,u_spine.u_register_bridge.write_q$_DFFE_PP_/QN,g_slice[7].u_slice/csr_write
tile,mbist,memory_test,151,0,0,108.1,158.0,358.5,236.4,333.0,321.5,g_slice[7].u_slice/bist_fail[4],u_spine.u_bist_controller.fail_q$_SDFFE_PP0P_/D
tile,mbist,slice_ports,5160,0,0,69.8,372.7,377.0,0.0,205.2,137.0,scan_in[11],g_slice[0].u_slice/scan_in[11]
tile,mbist,tile_ports,16,0,0,688.1,0.0,1.6,61.6,122.3,0.0,core_rst_n,u_spine.slice_core_rst_q[0]$_DFF_P_/D
tile,mbist,tile_internal,158,0,0,106.3,374.7,86.7,458.7,191.8,325.0,u_spine.u_backpressure_merge.group_map_q[18]$_SDFFE_PP0P_/QN,u_spine.u_backpressure_merge.announce_nonzero_q[6]$_SDFFE_PP0P_/D
