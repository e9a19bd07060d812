mode,corner,side,tile,bus,direction,clock,bits,over,worst_bit,start,end,launch_ps,top_ps,hold_ps,tile_ps,hold_buffers,edge_ps,capture_ps,check_ps,slack_ps,mean_ps,budget_ps,flat_ps,excess_ps
func,FF,early,u_tile0,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile0/core_rst_n$_DFF_P_,251.3,64.3,0.0,68.0,0,0.0,282.4,-2.3,103.6,261.7,15.0,53.9,-38.9
func,FF,early,u_tile0,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile0/u_bank.drain_run$_SDFFE_PP0P_,248.0,52.9,0.0,68.3,0,0.0,295.0,5.2,69.0,261.7,15.0,39.2,-24.2
func,FF,early,u_tile0,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile0/u_seq.beat_valid$_SDFF_PP0_,234.2,56.3,0.0,49.4,0,0.0,282.3,-5.1,62.7,261.7,15.0,28.8,-13.8
func,FF,early,u_tile0,bcast_data,input,clk,64,0,bcast_data[22],u_bcast.bcast_data[22]$_DFFE_PP_/CLK,u_tile0/u_seq.beat_data[22]$_DFF_P_,234.1,43.5,0.0,54.3,0,0.0,285.2,3.6,43.1,261.7,15.0,15.9,-0.9
func,FF,early,u_tile0,bcast_ready,output,clk,1,0,bcast_ready,u_tile0/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[0]$_DFF_P_,243.9,22.9,0.0,101.3,0,0.0,267.9,0.6,99.6,261.7,-40.0,24.1,-64.1
func,FF,early,u_tile0,drain_valid,output,clk,1,0,drain_valid,u_tile0/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[0]$_DFF_P_,254.9,36.1,0.0,79.8,0,0.0,271.4,6.0,93.5,261.7,-40.0,28.5,-68.5
func,FF,early,u_tile0,drain_data,output,clk,32,0,drain_data[14],u_tile0/u_bank.drain_word[14]$_DFF_P_/CLK,u_map.drain_q[14]$_DFF_P_,242.2,37.5,0.0,95.9,0,0.0,286.3,2.1,87.2,261.7,-40.0,18.8,-58.8
func,FF,early,u_tile0,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[2]$_DFF_P_/CLK,u_tile0/u_merge.credit_return[2]$_SDFF_PP0_,241.0,56.3,0.0,72.6,0,0.0,293.4,5.6,70.9,261.7,5.0,35.6,-30.6
func,FF,early,u_tile0,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[0]$_DFF_P_/CLK,u_tile0/u_bank.input_valid$_SDFF_PP0_,243.7,44.4,0.0,72.2,0,0.0,294.7,2.5,63.1,261.7,5.0,26.3,-21.3
func,FF,early,u_tile0,bank_data,input,clk,33,0,bank_data[33],u_xbar.output_data[33]$_DFF_P_/CLK,u_tile0/u_bank.input_index[7]$_DFF_P_,243.0,49.4,0.0,59.0,0,0.0,294.9,2.2,54.2,261.7,5.0,30.6,-25.6
func,FF,early,u_tile0,contrib_data,output,clk,35,0,contrib_data[4],u_tile0/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[4]$_DFF_P_,242.4,0.2,0.0,100.8,0,0.0,275.3,5.2,62.9,261.7,-40.0,-10.6,-29.4
func,FF,early,u_tile0,contrib_valid,output,clk,1,0,contrib_valid,u_tile0/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[2]$_DFF_P_,253.9,30.5,0.0,79.7,0,0.0,275.9,5.2,83.0,261.7,-40.0,19.1,-59.1
func,FF,early,u_tile0,tile_done,output,clk,1,0,tile_done,u_tile0/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[0]$_DFF_P_,254.2,15.0,0.0,98.2,0,0.0,276.0,6.7,84.7,261.7,-40.0,2.0,-42.0
func,FF,early,u_tile0,scan_in,input,clk,4,0,scan_in[0],scan_in[4],u_tile0/u_merge.g_bank[2].g_slot[11].value[4]$_DFF_P_,249.7,30.9,0.0,62.6,0,0.0,280.1,6.3,56.8,261.7,-5.0,18.9,-23.9
func,FF,early,u_tile0,scan_out,output,clk,4,0,scan_out[2],u_tile0/u_merge.write_pointer[1][0]$_SDFF_PP0_/CLK,scan_out[6],242.7,44.9,0.0,85.9,0,0.0,281.5,-2.5,94.5,261.7,-40.0,35.6,-75.6
func,FF,early,u_tile0,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_ring.out_valid$_SDFF_PP0_/CLK,u_tile0/u_ring.out_valid$_DFF_P_,188.6,73.7,0.0,91.5,0,0.0,227.5,-3.1,129.4,213.5,30.0,48.9,-18.9
func,FF,early,u_tile0,ring_in_data,input,ring_clk,8,0,ring_in_data[7],u_ring.out_data[7]$_DFF_P_/CLK,u_tile0/u_ring.out_data[7]$_DFF_P_,188.3,75.0,0.0,71.1,0,0.0,227.3,3.0,104.1,213.5,30.0,49.9,-19.9
func,FF,early,u_tile0,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_ring.out_rst_n$_DFF_P_/CLK,u_tile0/u_ring.out_rst_n$_DFF_P_,188.6,68.7,0.0,66.9,0,0.0,227.4,-3.0,99.8,213.5,30.0,43.8,-13.8
func,FF,early,u_tile0,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.out_valid$_DFF_P_,199.4,94.1,0.0,73.7,0,0.0,227.2,-6.0,145.9,213.5,-20.0,94.3,-114.3
func,FF,early,u_tile0,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile0/u_ring.out_data[4]$_DFF_P_/CLK,u_tile1/u_ring.frame_node[0]$_DFFE_PP_,199.8,58.6,0.0,92.1,0,0.0,226.7,-3.0,126.8,213.5,-20.0,56.4,-76.4
func,FF,early,u_tile0,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.out_rst_n$_DFF_P_,199.3,64.7,0.0,88.7,0,0.0,227.1,-5.9,131.5,213.5,-20.0,64.9,-84.9
func,FF,early,u_tile1,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile1/core_rst_n$_DFF_P_,251.3,63.7,0.0,67.8,0,0.0,282.1,-2.3,103.0,261.2,15.0,53.9,-38.9
func,FF,early,u_tile1,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile1/u_bank.drain_run$_SDFFE_PP0P_,248.0,55.9,0.0,69.2,0,0.0,294.7,5.2,73.2,261.2,15.0,42.7,-27.7
func,FF,early,u_tile1,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile1/u_seq.beat_valid$_SDFF_PP0_,234.2,97.9,0.0,50.3,0,0.0,282.1,-5.1,105.5,261.2,15.0,71.0,-56.0
func,FF,early,u_tile1,bcast_data,input,clk,64,0,bcast_data[40],u_bcast.bcast_data[40]$_DFFE_PP_/CLK,u_tile1/u_seq.beat_data[40]$_DFF_P_,234.3,84.1,0.0,47.9,0,0.0,285.5,-6.0,86.8,261.2,15.0,57.2,-42.2
func,FF,early,u_tile1,bcast_ready,output,clk,1,0,bcast_ready,u_tile1/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[1]$_DFF_P_,243.1,74.5,0.0,107.6,0,0.0,267.9,2.9,154.3,261.2,-40.0,72.8,-112.8
func,FF,early,u_tile1,drain_valid,output,clk,1,0,drain_valid,u_tile1/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[1]$_DFF_P_,254.1,13.1,0.0,78.6,0,0.0,289.1,0.4,56.3,261.2,-40.0,-7.2,-32.8
func,FF,early,u_tile1,drain_data,output,clk,32,0,drain_data[16],u_tile1/u_bank.drain_word[16]$_DFF_P_/CLK,u_map.drain_q[48]$_DFF_P_,241.5,8.6,0.0,83.3,0,0.0,285.8,-0.1,47.8,261.2,-40.0,-7.9,-32.1
func,FF,early,u_tile1,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[6]$_DFF_P_/CLK,u_tile1/u_merge.credit_return[2]$_SDFF_PP0_,238.7,53.0,0.0,69.1,0,0.0,293.1,5.6,62.1,261.2,5.0,30.5,-25.5
func,FF,early,u_tile1,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[1]$_DFF_P_/CLK,u_tile1/u_bank.input_valid$_SDFF_PP0_,240.4,49.3,0.0,73.6,0,0.0,294.4,2.5,66.3,261.2,5.0,28.5,-23.5
func,FF,early,u_tile1,bank_data,input,clk,33,0,bank_data[2],u_xbar.output_data[37]$_DFF_P_/CLK,u_tile1/u_bank.input_power[2]$_DFF_P_,238.3,47.7,0.0,57.9,0,0.0,294.8,2.3,46.8,261.2,5.0,24.7,-19.7
func,FF,early,u_tile1,contrib_data,output,clk,35,0,contrib_data[4],u_tile1/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[39]$_DFF_P_,241.6,0.2,0.0,100.7,0,0.0,271.6,4.7,66.2,261.2,-40.0,-6.9,-33.1
func,FF,early,u_tile1,contrib_valid,output,clk,1,0,contrib_valid,u_tile1/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[6]$_DFF_P_,253.1,33.1,0.0,79.3,0,0.0,276.1,4.4,85.1,261.2,-40.0,21.8,-61.8
func,FF,early,u_tile1,tile_done,output,clk,1,0,tile_done,u_tile1/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[1]$_DFF_P_,253.4,12.8,0.0,95.3,0,0.0,271.9,5.3,84.4,261.2,-40.0,4.9,-44.9
func,FF,early,u_tile1,scan_in,input,clk,4,0,scan_in[2],scan_in[10],u_tile1/u_bank.sum_row[3]$_DFF_P_,248.6,31.1,0.0,59.7,0,0.0,282.0,5.8,51.5,261.2,-5.0,18.5,-23.5
func,FF,early,u_tile1,scan_out,output,clk,4,0,scan_out[2],u_tile1/u_merge.write_pointer[1][0]$_SDFF_PP0_/CLK,scan_out[10],241.8,41.8,0.0,87.6,0,0.0,281.5,-12.4,102.2,261.2,-40.0,41.9,-81.9
func,FF,early,u_tile1,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.out_valid$_DFF_P_,199.4,76.0,0.0,91.8,0,0.0,227.2,-6.0,145.9,213.2,30.0,62.2,-32.2
func,FF,early,u_tile1,ring_in_data,input,ring_clk,8,0,ring_in_data[1],u_tile0/u_ring.out_data[1]$_DFF_P_/CLK,u_tile1/u_ring.out_data[1]$_DFF_P_,199.7,96.3,0.0,60.9,0,0.0,227.5,-0.7,130.1,213.2,30.0,82.8,-52.8
func,FF,early,u_tile1,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.out_rst_n$_DFF_P_,199.3,92.5,0.0,60.9,0,0.0,227.1,-5.9,131.5,213.2,30.0,78.6,-48.6
func,FF,early,u_tile1,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.out_valid$_DFF_P_,199.2,99.8,0.0,76.4,0,0.0,227.0,-6.0,154.3,213.2,-20.0,99.9,-119.9
func,FF,early,u_tile1,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile1/u_ring.out_data[4]$_DFF_P_/CLK,u_tile2/u_ring.frame_node[0]$_DFFE_PP_,199.5,67.6,0.0,93.9,0,0.0,226.5,-3.0,137.6,213.2,-20.0,65.4,-85.4
func,FF,early,u_tile1,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.out_rst_n$_DFF_P_,199.1,71.9,0.0,90.6,0,0.0,226.9,-5.9,140.5,213.2,-20.0,72.1,-92.1
func,FF,early,u_tile2,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile2/core_rst_n$_DFF_P_,251.3,61.9,0.0,67.1,0,0.0,285.6,-2.3,97.0,264.9,15.0,48.3,-33.3
func,FF,early,u_tile2,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile2/u_bank.drain_run$_SDFFE_PP0P_,248.0,55.6,0.0,69.1,0,0.0,298.3,5.2,69.3,264.9,15.0,38.8,-23.8
func,FF,early,u_tile2,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile2/u_seq.beat_valid$_SDFF_PP0_,234.2,98.2,0.0,50.5,0,0.0,285.6,-5.1,102.4,264.9,15.0,67.6,-52.6
func,FF,early,u_tile2,bcast_data,input,clk,64,0,bcast_data[40],u_bcast.bcast_data[40]$_DFFE_PP_/CLK,u_tile2/u_seq.beat_data[40]$_DFF_P_,234.3,84.5,0.0,47.9,0,0.0,289.0,-6.0,83.7,264.9,15.0,53.9,-38.9
func,FF,early,u_tile2,bcast_ready,output,clk,1,0,bcast_ready,u_tile2/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[2]$_DFF_P_,246.9,73.2,0.0,109.9,0,0.0,267.5,3.9,158.7,264.9,-40.0,74.7,-114.7
func,FF,early,u_tile2,drain_valid,output,clk,1,0,drain_valid,u_tile2/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[2]$_DFF_P_,257.9,14.9,0.0,81.3,0,0.0,271.4,-0.7,83.5,264.9,-40.0,17.1,-57.1
func,FF,early,u_tile2,drain_data,output,clk,32,0,drain_data[16],u_tile2/u_bank.drain_word[16]$_DFF_P_/CLK,u_map.drain_q[80]$_DFF_P_,245.4,10.9,0.0,84.3,0,0.0,286.1,-1.4,55.8,264.9,-40.0,-1.0,-39.0
func,FF,early,u_tile2,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[10]$_DFF_P_/CLK,u_tile2/u_merge.credit_return[2]$_SDFF_PP0_,238.7,61.4,0.0,68.8,0,0.0,296.7,5.6,66.6,264.9,5.0,35.2,-30.2
func,FF,early,u_tile2,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[2]$_DFF_P_/CLK,u_tile2/u_bank.input_valid$_SDFF_PP0_,240.3,47.1,0.0,70.8,0,0.0,298.0,2.5,57.7,264.9,5.0,22.6,-17.6
func,FF,early,u_tile2,bank_data,input,clk,33,0,bank_data[30],u_xbar.output_data[100]$_DFF_P_/CLK,u_tile2/u_bank.input_index[4]$_DFF_P_,242.0,50.2,0.0,69.3,0,0.0,299.0,4.8,57.7,264.9,5.0,27.3,-22.3
func,FF,early,u_tile2,contrib_data,output,clk,35,0,contrib_data[4],u_tile2/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[74]$_DFF_P_,245.4,0.2,0.0,100.6,0,0.0,273.2,6.1,66.9,264.9,-40.0,-6.3,-33.7
func,FF,early,u_tile2,contrib_valid,output,clk,1,0,contrib_valid,u_tile2/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[10]$_DFF_P_,257.0,30.3,0.0,79.5,0,0.0,275.8,4.7,86.3,264.9,-40.0,22.7,-62.7
func,FF,early,u_tile2,tile_done,output,clk,1,0,tile_done,u_tile2/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[2]$_DFF_P_,257.2,13.0,0.0,95.1,0,0.0,273.5,6.1,85.7,264.9,-40.0,6.3,-46.3
func,FF,early,u_tile2,scan_in,input,clk,4,0,scan_in[2],scan_in[14],u_tile2/u_bank.sum_row[3]$_DFF_P_,248.8,28.5,0.0,60.3,0,0.0,285.6,5.8,46.2,264.9,-5.0,12.4,-17.4
func,FF,early,u_tile2,scan_out,output,clk,4,0,scan_out[2],u_tile2/u_merge.write_pointer[1][0]$_SDFF_PP0_/CLK,scan_out[14],245.7,55.5,0.0,86.3,0,0.0,281.5,-2.5,108.4,264.9,-40.0,49.3,-89.3
func,FF,early,u_tile2,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.out_valid$_DFF_P_,199.2,81.5,0.0,94.7,0,0.0,227.0,-6.0,154.3,213.0,30.0,67.6,-37.6
func,FF,early,u_tile2,ring_in_data,input,ring_clk,8,0,ring_in_data[1],u_tile1/u_ring.out_data[1]$_DFF_P_/CLK,u_tile2/u_ring.out_data[1]$_DFF_P_,199.5,103.5,0.0,57.8,0,0.0,227.3,-0.7,134.2,213.0,30.0,90.0,-60.0
func,FF,early,u_tile2,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.out_rst_n$_DFF_P_,199.1,98.2,0.0,64.3,0,0.0,226.9,-5.9,140.5,213.0,30.0,84.3,-54.3
func,FF,early,u_tile2,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.out_valid$_DFF_P_,199.0,93.9,0.0,73.6,0,0.0,227.5,-6.0,145.0,213.0,-20.0,93.4,-113.4
func,FF,early,u_tile2,ring_out_data,output,ring_clk,8,0,ring_out_data[6],u_tile2/u_ring.out_data[6]$_DFF_P_/CLK,u_tile3/u_ring.frame_node[2]$_DFFE_PP_,198.7,58.1,0.0,93.5,0,0.0,226.8,-3.0,126.4,213.0,-20.0,55.2,-75.2
func,FF,early,u_tile2,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.out_rst_n$_DFF_P_,198.9,64.8,0.0,88.8,0,0.0,227.4,-5.9,130.9,213.0,-20.0,64.3,-84.3
func,FF,early,u_tile3,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile3/core_rst_n$_DFF_P_,251.3,62.2,0.0,67.3,0,0.0,283.2,-2.3,99.8,262.3,15.0,51.2,-36.2
func,FF,early,u_tile3,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile3/u_bank.drain_run$_SDFFE_PP0P_,248.0,53.2,0.0,68.3,0,0.0,295.9,5.2,68.4,262.3,15.0,38.9,-23.9
func,FF,early,u_tile3,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile3/u_seq.beat_valid$_SDFF_PP0_,234.2,56.5,0.0,49.5,0,0.0,283.2,-5.1,62.2,262.3,15.0,28.5,-13.5
func,FF,early,u_tile3,bcast_data,input,clk,64,0,bcast_data[22],u_bcast.bcast_data[22]$_DFFE_PP_/CLK,u_tile3/u_seq.beat_data[22]$_DFF_P_,234.1,43.6,0.0,54.3,0,0.0,286.1,3.6,42.3,262.3,15.0,15.4,-0.4
func,FF,early,u_tile3,bcast_ready,output,clk,1,0,bcast_ready,u_tile3/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[3]$_DFF_P_,244.2,25.6,0.0,108.0,0,0.0,267.7,6.7,103.3,262.3,-40.0,21.4,-61.4
func,FF,early,u_tile3,drain_valid,output,clk,1,0,drain_valid,u_tile3/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[3]$_DFF_P_,255.2,31.9,0.0,79.7,0,0.0,271.4,4.3,91.1,262.3,-40.0,26.5,-66.5
func,FF,early,u_tile3,drain_data,output,clk,32,0,drain_data[5],u_tile3/u_bank.drain_word[5]$_DFF_P_/CLK,u_map.drain_q[101]$_DFF_P_,242.4,38.5,0.0,95.7,0,0.0,287.3,1.3,88.0,262.3,-40.0,20.2,-60.2
func,FF,early,u_tile3,contrib_credit,input,clk,4,0,contrib_credit[1],u_xbar.credit_pulse[13]$_DFF_P_/CLK,u_tile3/u_merge.credit_return[1]$_SDFF_PP0_,240.7,44.8,0.0,71.4,0,0.0,292.2,-4.7,69.5,262.3,5.0,23.2,-18.2
func,FF,early,u_tile3,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[3]$_DFF_P_/CLK,u_tile3/u_bank.input_valid$_SDFF_PP0_,247.7,56.8,0.0,68.4,0,0.0,295.6,-6.8,84.1,262.3,5.0,42.2,-37.2
func,FF,early,u_tile3,bank_data,input,clk,33,0,bank_data[18],u_xbar.output_data[123]$_DFF_P_/CLK,u_tile3/u_bank.input_power[18]$_DFF_P_,240.2,49.9,0.0,69.1,0,0.0,296.6,4.7,58.0,262.3,5.0,27.8,-22.8
func,FF,early,u_tile3,contrib_data,output,clk,35,0,contrib_data[4],u_tile3/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[109]$_DFF_P_,242.7,1.5,0.0,103.7,0,0.0,274.9,2.6,70.4,262.3,-40.0,-5.7,-34.3
func,FF,early,u_tile3,contrib_valid,output,clk,1,0,contrib_valid,u_tile3/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[15]$_DFF_P_,254.3,34.3,0.0,79.7,0,0.0,282.8,4.5,81.0,262.3,-40.0,17.4,-57.4
func,FF,early,u_tile3,tile_done,output,clk,1,0,tile_done,u_tile3/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[3]$_DFF_P_,254.5,16.1,0.0,100.7,0,0.0,276.1,5.8,89.5,262.3,-40.0,4.5,-44.5
func,FF,early,u_tile3,scan_in,input,clk,4,0,scan_in[0],scan_in[16],u_tile3/u_merge.g_bank[2].g_slot[11].value[4]$_DFF_P_,248.6,30.0,0.0,70.6,0,0.0,281.0,6.3,61.8,262.3,-5.0,16.2,-21.2
func,FF,early,u_tile3,scan_out,output,clk,4,0,scan_out[2],u_tile3/u_merge.write_pointer[1][0]$_SDFF_PP0_/CLK,scan_out[18],243.0,49.5,0.0,85.3,0,0.0,281.5,-2.5,98.8,262.3,-40.0,40.8,-80.8
func,FF,early,u_tile3,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.out_valid$_DFF_P_,199.0,75.8,0.0,91.7,0,0.0,227.5,-6.0,145.0,213.4,30.0,61.4,-31.4
func,FF,early,u_tile3,ring_in_data,input,ring_clk,8,0,ring_in_data[1],u_tile2/u_ring.out_data[1]$_DFF_P_/CLK,u_tile3/u_ring.out_data[1]$_DFF_P_,199.3,96.3,0.0,60.8,0,0.0,227.8,-0.7,129.4,213.4,30.0,82.1,-52.1
func,FF,early,u_tile3,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.out_rst_n$_DFF_P_,198.9,92.6,0.0,61.0,0,0.0,227.4,-5.9,130.9,213.4,30.0,78.0,-48.0
func,FF,early,u_tile3,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile3/u_ring.out_valid$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,199.4,23.1,0.0,71.2,0,0.0,217.1,-2.0,78.6,213.4,-20.0,29.5,-49.5
func,FF,early,u_tile3,ring_out_data,output,ring_clk,8,0,ring_out_data[2],u_tile3/u_ring.out_data[2]$_DFF_P_/CLK,ring_out_data_q[2]$_DFF_P_,199.7,57.8,0.0,86.4,0,0.0,217.6,-2.2,128.5,213.4,-20.0,63.8,-83.8
func,FF,early,u_tile3,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile3/u_ring.out_rst_n$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,199.3,25.3,0.0,87.3,0,0.0,217.1,-2.0,96.7,213.4,-20.0,31.6,-51.6
