level,mode,class,endpoints,failing,tns_ps,worst_ps,launch_ps,start_ps,logic_ps,wire_ps,capture_ps,startpoint,endpoint
slice,func,scan_outputs,14,0,0,134.1,214.2,84.0,0.0,224.2,0.0,staging.column[2].collar.ram_write_data[39]$_DFF_P_/QN,scan_out[4]
slice,func,memory_test,18,0,0,199.7,211.3,133.2,0.0,112.4,0.0,staging.column[4].collar.test_fail$_SDFFE_PP0P_/QN,bist_fail[4]
slice,func,slice_ports,793,0,0,60.0,207.0,102.7,0.0,86.8,0.0,second_station.valid$_SDFF_PP0_/QN,row_valid
slice,func,slice_internal,9592,0,0,79.0,205.5,136.5,482.1,108.5,170.3,receiver.flit[224]$_DFF_P_/QN,checking.partial[110]$_DFF_P_/D
slice,mbist,scan_outputs,14,0,0,134.1,214.2,84.0,0.0,224.2,0.0,staging.column[2].collar.ram_write_data[39]$_DFF_P_/QN,scan_out[4]
slice,mbist,memory_test,3807,0,0,126.9,206.7,351.4,181.8,85.9,125.4,merge_release,staging.column[0].collar.ram.macro/ren_in
slice,mbist,slice_ports,783,0,0,60.0,207.0,102.7,0.0,86.8,0.0,second_station.valid$_SDFF_PP0_/QN,row_valid
slice,mbist,slice_internal,5813,0,0,79.0,205.5,136.5,482.1,108.5,170.3,receiver.flit[224]$_DFF_P_/QN,checking.partial[110]$_DFF_P_/D
tile,func,crossings,91,2,-923.7,-796.2,370.0,410.0,0.0,20.0,70.9,scan_in[112],u_spine.u_register_port.hold_wdata_q[30]$_DFFE_PP_/SI
tile,func,scan_outputs,113,38,-870.2,-40.8,155.4,513.1,0.0,182.5,0.0,g_slice[7].u_slice/scan_out[4],scan_out[102]
tile,func,announce_credit,112,4,-22.4,-10.9,157.6,373.3,192.3,477.1,320.4,g_slice[0].u_slice/merge_announce,u_spine.u_backpressure_merge.credit_count_q[5]$_SDFFE_PP0P_/D
tile,func,release,8,0,0,63.0,374.8,92.7,0.0,260.3,136.0,u_spine.u_backpressure_merge.merge_release_q[0]$_SDFF_PP0_/QN,g_slice[0].u_slice/merge_release
tile,func,register,765,0,0,6.1,165.3,452.8,283.4,289.8,324.7,g_slice[4].u_slice/bist_fail[4],u_spine.u_register_bridge.read_data_q[4]$_DFFE_PP_/D
tile,func,memory_test,151,0,0,37.2,156.7,443.2,273.2,286.2,323.7,g_slice[5].u_slice/bist_fail[4],u_spine.u_bist_controller.fail_q$_SDFFE_PP0P_/D
tile,func,slice_ports,5160,0,0,23.8,372.5,412.6,0.0,251.2,136.0,scan_in[10],g_slice[0].u_slice/scan_in[10]
tile,func,tile_ports,16,0,0,813.8,0.0,2.7,55.6,93.8,0.0,core_rst_n,u_spine.slice_core_rst_q[1]$_DFF_P_/D
tile,func,tile_internal,154,0,0,628.2,369.2,95.9,61.9,50.4,320.9,u_spine.u_core_rst_sync.stage2_q$_DFF_PN0_/QN,u_spine.slice_core_rst_q[1]$_DFF_P_/D
tile,mbist,crossings,91,2,-923.7,-796.2,370.0,410.0,0.0,20.0,70.9,scan_in[112],u_spine.u_register_port.hold_wdata_q[30]$_DFFE_PP_/SI
tile,mbist,scan_outputs,113,38,-870.2,-40.8,155.4,513.1,0.0,182.5,0.0,g_slice[7].u_slice/scan_out[4],scan_out[102]
tile,mbist,announce_credit,112,4,-23.8,-11.4,157.6,373.3,192.3,477.1,320.4,g_slice[0].u_slice/merge_announce,u_spine.u_backpressure_merge.credit_count_q[5]$_SDFFE_PP0P_/D
tile,mbist,release,8,0,0,63.0,374.8,92.7,0.0,260.3,136.0,u_spine.u_backpressure_merge.merge_release_q[0]$_SDFF_PP0_/QN,g_slice[0].u_slice/merge_release
tile,mbist,register,765,0,0,6.1,165.3,452.8,283.4,289.8,324.7,g_slice[4].u_slice/bist_fail[4],u_spine.u_register_bridge.read_data_q[4]$_DFFE_PP_/D
tile,mbist,memory_test,151,0,0,37.2,156.7,443.2,273.2,286.2,323.7,g_slice[5].u_slice/bist_fail[4],u_spine.u_bist_controller.fail_q$_SDFFE_PP0P_/D
tile,mbist,slice_ports,5160,0,0,23.8,372.5,412.6,0.0,251.2,136.0,scan_in[10],g_slice[0].u_slice/scan_in[10]
tile,mbist,tile_ports,16,0,0,813.8,0.0,2.7,55.6,93.8,0.0,core_rst_n,u_spine.slice_core_rst_q[1]$_DFF_P_/D
tile,mbist,tile_internal,154,0,0,628.2,369.2,95.9,61.9,50.4,320.9,u_spine.u_core_rst_sync.stage2_q$_DFF_PN0_/QN,u_spine.slice_core_rst_q[1]$_DFF_P_/D
