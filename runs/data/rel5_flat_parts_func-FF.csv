mode,corner,side,tile,bus,direction,clock,bits,over,worst_bit,start,end,launch_ps,top_ps,hold_ps,tile_ps,hold_buffers,edge_ps,capture_ps,check_ps,slack_ps,mean_ps,budget_ps,flat_ps,excess_ps
func,FF,early,u_tile0,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile0/core_rst_n$_DFF_P_,233.7,80.4,0.0,77.4,0,0.0,271.1,5.3,115.1,255.7,15.0,58.4,-43.4
func,FF,early,u_tile0,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile0/u_bank.drain_run$_SDFFE_PP0P_,236.7,63.0,0.0,55.3,0,0.0,277.7,3.1,74.2,255.7,15.0,43.9,-28.9
func,FF,early,u_tile0,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile0/u_seq.beat_valid$_SDFF_PP0_,239.1,54.9,0.0,50.9,0,0.0,268.2,6.7,70.1,255.7,15.0,38.3,-23.3
func,FF,early,u_tile0,bcast_data,input,clk,64,0,bcast_data[30],u_bcast.bcast_data[30]$_DFFE_PP_/CLK,u_tile0/u_seq.beat_data[30]$_DFF_P_,239.9,49.8,0.0,49.5,0,0.0,277.0,4.3,57.8,255.7,10.0,34.0,-24.0
func,FF,early,u_tile0,bcast_ready,output,clk,1,0,bcast_ready,u_tile0/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[0]$_DFF_P_,230.1,21.2,0.0,102.6,0,0.0,274.3,0.4,79.2,255.7,-40.0,10.1,-50.1
func,FF,early,u_tile0,drain_valid,output,clk,1,0,drain_valid,u_tile0/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[0]$_DFF_P_,240.4,27.4,0.0,75.7,0,0.0,269.3,2.9,71.3,255.7,-40.0,19.0,-59.0
func,FF,early,u_tile0,drain_data,output,clk,32,0,drain_data[25],u_tile0/u_bank.drain_word[25]$_DFF_P_/CLK,u_map.drain_q[25]$_DFF_P_,240.1,36.1,0.0,80.3,0,0.0,267.8,-0.7,89.4,255.7,-40.0,32.8,-72.8
func,FF,early,u_tile0,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[2]$_DFF_P_/CLK,u_tile0/u_merge.credit_return[2]$_SDFF_PP0_,236.5,55.5,0.0,54.8,0,0.0,275.2,5.1,66.5,255.7,5.0,36.2,-31.2
func,FF,early,u_tile0,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[0]$_DFF_P_/CLK,u_tile0/u_bank.input_valid$_SDFF_PP0_,236.1,65.4,0.0,47.3,0,0.0,277.2,0.5,71.1,255.7,5.0,45.7,-40.7
func,FF,early,u_tile0,bank_data,input,clk,33,0,bank_data[6],u_xbar.output_data[6]$_DFF_P_/CLK,u_tile0/u_bank.input_power[6]$_DFF_P_,236.7,47.1,0.0,63.3,0,0.0,278.0,-0.3,69.4,255.7,-5.0,28.0,-33.0
func,FF,early,u_tile0,contrib_data,output,clk,35,0,contrib_data[4],u_tile0/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[4]$_DFF_P_,239.6,0.2,0.0,94.8,0,0.0,281.9,4.8,47.9,255.7,-40.0,-22.8,-17.2
func,FF,early,u_tile0,contrib_valid,output,clk,1,0,contrib_valid,u_tile0/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[1]$_DFF_P_,238.6,36.6,0.0,74.7,0,0.0,271.9,4.4,73.7,255.7,-40.0,24.1,-64.1
func,FF,early,u_tile0,tile_done,output,clk,1,0,tile_done,u_tile0/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[0]$_DFF_P_,231.6,12.7,0.0,86.5,0,0.0,282.4,5.3,43.1,255.7,-40.0,-11.2,-28.8
func,FF,early,u_tile0,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_ring.out_valid$_SDFF_PP0_/CLK,u_tile0/u_ring.out_valid$_DFF_P_,185.4,95.7,0.0,87.1,0,0.0,215.7,-3.0,155.5,204.2,30.0,76.9,-46.9
func,FF,early,u_tile0,ring_in_data,input,ring_clk,8,0,ring_in_data[1],u_ring.out_data[1]$_DFF_P_/CLK,u_tile0/u_ring.out_data[1]$_DFF_P_,185.1,76.8,0.0,65.1,0,0.0,217.3,2.3,107.4,204.2,30.0,57.7,-27.7
func,FF,early,u_tile0,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_ring.out_rst_n$_DFF_P_/CLK,u_tile0/u_ring.out_rst_n$_DFF_P_,185.4,64.5,0.0,35.3,0,0.0,215.6,-3.4,72.9,204.2,30.0,45.7,-15.7
func,FF,early,u_tile0,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.out_valid$_DFF_P_,187.9,82.6,0.0,75.9,0,0.0,215.5,-6.4,137.3,204.2,-20.0,85.8,-105.8
func,FF,early,u_tile0,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile0/u_ring.out_data[4]$_DFF_P_/CLK,u_tile1/u_ring.frame_node[0]$_DFFE_PP_,188.9,52.7,0.0,84.5,0,0.0,215.6,-2.9,113.5,204.2,-20.0,52.3,-72.3
func,FF,early,u_tile0,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.out_rst_n$_DFF_P_,187.8,37.1,0.0,90.3,0,0.0,215.4,-6.8,106.5,204.2,-20.0,40.6,-60.6
func,FF,early,u_tile1,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile1/core_rst_n$_DFF_P_,233.7,80.1,0.0,77.3,0,0.0,270.2,5.3,115.7,254.9,15.0,59.0,-44.0
func,FF,early,u_tile1,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile1/u_bank.drain_run$_SDFFE_PP0P_,236.7,61.9,0.0,55.0,0,0.0,276.8,3.1,73.7,254.9,15.0,43.7,-28.7
func,FF,early,u_tile1,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile1/u_seq.beat_valid$_SDFF_PP0_,239.1,112.0,0.0,56.9,0,0.0,267.2,6.7,134.1,254.9,15.0,96.2,-81.2
func,FF,early,u_tile1,bcast_data,input,clk,64,0,bcast_data[55],u_bcast.bcast_data[55]$_DFFE_PP_/CLK,u_tile1/u_seq.beat_data[55]$_DFF_P_,239.8,103.9,0.0,52.8,0,0.0,278.1,-0.0,118.5,254.9,10.0,88.8,-78.8
func,FF,early,u_tile1,bcast_ready,output,clk,1,0,bcast_ready,u_tile1/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[1]$_DFF_P_,229.3,62.2,0.0,107.7,0,0.0,274.3,-1.0,125.9,254.9,-40.0,51.8,-91.8
func,FF,early,u_tile1,drain_valid,output,clk,1,0,drain_valid,u_tile1/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[1]$_DFF_P_,239.6,15.8,0.0,72.5,0,0.0,265.8,0.7,61.4,254.9,-40.0,12.2,-52.2
func,FF,early,u_tile1,drain_data,output,clk,32,0,drain_data[26],u_tile1/u_bank.drain_word[26]$_DFF_P_/CLK,u_map.drain_q[58]$_DFF_P_,239.4,7.0,0.0,76.4,0,0.0,269.2,-0.2,53.8,254.9,-40.0,0.9,-40.9
func,FF,early,u_tile1,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[6]$_DFF_P_/CLK,u_tile1/u_merge.credit_return[2]$_SDFF_PP0_,237.1,60.7,0.0,54.9,0,0.0,274.3,5.1,73.3,254.9,5.0,42.9,-37.9
func,FF,early,u_tile1,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[1]$_DFF_P_/CLK,u_tile1/u_bank.input_valid$_SDFF_PP0_,245.1,61.0,0.0,43.9,0,0.0,276.3,0.5,73.2,254.9,5.0,51.2,-46.2
func,FF,early,u_tile1,bank_data,input,clk,33,0,bank_data[9],u_xbar.output_data[44]$_DFF_P_/CLK,u_tile1/u_bank.input_power[9]$_DFF_P_,236.8,53.4,0.0,62.0,0,0.0,277.1,-0.3,75.4,254.9,-5.0,35.3,-40.3
func,FF,early,u_tile1,contrib_data,output,clk,35,0,contrib_data[4],u_tile1/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[39]$_DFF_P_,238.8,0.2,0.0,94.7,0,0.0,269.2,5.4,59.0,254.9,-40.0,-11.6,-28.4
func,FF,early,u_tile1,contrib_valid,output,clk,1,0,contrib_valid,u_tile1/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[6]$_DFF_P_,237.9,22.5,0.0,76.2,0,0.0,272.7,4.5,59.4,254.9,-40.0,8.2,-48.2
func,FF,early,u_tile1,tile_done,output,clk,1,0,tile_done,u_tile1/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[1]$_DFF_P_,230.8,10.6,0.0,86.7,0,0.0,269.3,5.9,52.9,254.9,-40.0,-1.7,-38.3
func,FF,early,u_tile1,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.out_valid$_DFF_P_,187.9,78.4,0.0,80.1,0,0.0,215.5,-6.4,137.3,204.0,30.0,62.2,-32.2
func,FF,early,u_tile1,ring_in_data,input,ring_clk,8,0,ring_in_data[4],u_tile0/u_ring.out_data[4]$_DFF_P_/CLK,u_tile1/u_ring.frame_node[0]$_DFFE_PP_,188.9,89.8,0.0,47.5,0,0.0,215.6,-2.9,113.5,204.0,30.0,74.7,-44.7
func,FF,early,u_tile1,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.out_rst_n$_DFF_P_,187.8,95.6,0.0,31.7,0,0.0,215.4,-6.8,106.5,204.0,30.0,79.4,-49.4
func,FF,early,u_tile1,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.out_valid$_DFF_P_,187.7,88.3,0.0,77.8,0,0.0,215.4,-6.4,144.8,204.0,-20.0,91.3,-111.3
func,FF,early,u_tile1,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile1/u_ring.out_data[4]$_DFF_P_/CLK,u_tile2/u_ring.frame_node[0]$_DFFE_PP_,188.8,58.6,0.0,85.5,0,0.0,215.5,-2.9,120.2,204.0,-20.0,58.0,-78.0
func,FF,early,u_tile1,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.out_rst_n$_DFF_P_,187.6,46.4,0.0,89.4,0,0.0,215.3,-6.7,114.8,204.0,-20.0,49.8,-69.8
func,FF,early,u_tile2,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile2/core_rst_n$_DFF_P_,233.7,78.8,0.0,76.8,0,0.0,270.1,5.3,114.0,254.7,15.0,57.8,-42.8
func,FF,early,u_tile2,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile2/u_bank.drain_run$_SDFFE_PP0P_,236.7,62.1,0.0,55.1,0,0.0,276.7,3.1,74.2,254.7,15.0,44.1,-29.1
func,FF,early,u_tile2,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile2/u_seq.beat_valid$_SDFF_PP0_,239.1,112.1,0.0,57.0,0,0.0,267.1,6.7,134.4,254.7,15.0,96.5,-81.5
func,FF,early,u_tile2,bcast_data,input,clk,64,0,bcast_data[55],u_bcast.bcast_data[55]$_DFFE_PP_/CLK,u_tile2/u_seq.beat_data[55]$_DFF_P_,239.8,104.1,0.0,52.9,0,0.0,277.9,-0.0,118.9,254.7,10.0,89.2,-79.2
func,FF,early,u_tile2,bcast_ready,output,clk,1,0,bcast_ready,u_tile2/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[2]$_DFF_P_,229.2,67.5,0.0,108.2,0,0.0,274.0,-0.4,131.2,254.7,-40.0,56.6,-96.6
func,FF,early,u_tile2,drain_valid,output,clk,1,0,drain_valid,u_tile2/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[2]$_DFF_P_,239.4,16.4,0.0,73.4,0,0.0,265.8,3.6,59.9,254.7,-40.0,9.8,-49.8
func,FF,early,u_tile2,drain_data,output,clk,32,0,drain_data[30],u_tile2/u_bank.drain_word[30]$_DFF_P_/CLK,u_map.drain_q[94]$_DFF_P_,239.2,5.5,0.0,74.5,0,0.0,269.4,-0.3,50.1,254.7,-40.0,-0.9,-39.1
func,FF,early,u_tile2,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[10]$_DFF_P_/CLK,u_tile2/u_merge.credit_return[2]$_SDFF_PP0_,237.2,56.7,0.0,54.7,0,0.0,274.1,5.1,69.4,254.7,5.0,39.1,-34.1
func,FF,early,u_tile2,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[2]$_DFF_P_/CLK,u_tile2/u_bank.input_valid$_SDFF_PP0_,237.3,55.9,0.0,46.5,0,0.0,276.1,0.5,63.1,254.7,5.0,38.5,-33.5
func,FF,early,u_tile2,bank_data,input,clk,33,0,bank_data[8],u_xbar.output_data[78]$_DFF_P_/CLK,u_tile2/u_bank.input_power[8]$_DFF_P_,237.6,50.7,0.0,63.1,0,0.0,276.9,-0.3,74.8,254.7,-5.0,33.6,-38.6
func,FF,early,u_tile2,contrib_data,output,clk,35,0,contrib_data[4],u_tile2/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[74]$_DFF_P_,238.7,0.2,0.0,94.9,0,0.0,266.9,3.7,63.1,254.7,-40.0,-7.7,-32.3
func,FF,early,u_tile2,contrib_valid,output,clk,1,0,contrib_valid,u_tile2/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[9]$_DFF_P_,237.7,28.0,0.0,74.9,0,0.0,272.6,4.7,63.3,254.7,-40.0,13.5,-53.5
func,FF,early,u_tile2,tile_done,output,clk,1,0,tile_done,u_tile2/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[2]$_DFF_P_,230.6,11.7,0.0,86.9,0,0.0,266.7,4.5,57.9,254.7,-40.0,3.2,-43.2
func,FF,early,u_tile2,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.out_valid$_DFF_P_,187.7,83.0,0.0,83.1,0,0.0,215.4,-6.4,144.8,204.0,30.0,66.8,-36.8
func,FF,early,u_tile2,ring_in_data,input,ring_clk,8,0,ring_in_data[4],u_tile1/u_ring.out_data[4]$_DFF_P_/CLK,u_tile2/u_ring.frame_node[0]$_DFFE_PP_,188.8,94.0,0.0,50.2,0,0.0,215.5,-2.9,120.2,204.0,30.0,78.8,-48.8
func,FF,early,u_tile2,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.out_rst_n$_DFF_P_,187.6,107.9,0.0,27.6,0,0.0,215.3,-19.4,127.2,204.0,30.0,91.6,-61.6
func,FF,early,u_tile2,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.out_valid$_DFF_P_,187.6,82.9,0.0,76.1,0,0.0,215.7,-6.4,137.4,204.0,-20.0,85.6,-105.6
func,FF,early,u_tile2,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile2/u_ring.out_data[4]$_DFF_P_/CLK,u_tile3/u_ring.frame_node[0]$_DFFE_PP_,188.7,52.5,0.0,84.5,0,0.0,215.8,-2.9,112.8,204.0,-20.0,51.5,-71.5
func,FF,early,u_tile2,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.out_rst_n$_DFF_P_,187.5,36.7,0.0,90.3,0,0.0,215.6,-6.8,105.7,204.0,-20.0,39.8,-59.8
func,FF,early,u_tile3,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile3/core_rst_n$_DFF_P_,233.7,79.0,0.0,76.9,0,0.0,272.9,5.3,111.5,257.6,15.0,55.1,-40.1
func,FF,early,u_tile3,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile3/u_bank.drain_run$_SDFFE_PP0P_,236.7,63.2,0.0,55.4,0,0.0,279.5,3.1,72.7,257.6,15.0,42.3,-27.3
func,FF,early,u_tile3,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile3/u_seq.beat_valid$_SDFF_PP0_,239.1,55.7,0.0,51.1,0,0.0,269.9,6.7,69.3,257.6,15.0,37.1,-22.1
func,FF,early,u_tile3,bcast_data,input,clk,64,0,bcast_data[30],u_bcast.bcast_data[30]$_DFFE_PP_/CLK,u_tile3/u_seq.beat_data[30]$_DFF_P_,239.9,50.2,0.0,49.6,0,0.0,278.8,4.3,56.5,257.6,10.0,32.4,-22.4
func,FF,early,u_tile3,bcast_ready,output,clk,1,0,bcast_ready,u_tile3/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[3]$_DFF_P_,232.2,22.7,0.0,102.5,0,0.0,274.2,-0.5,83.7,257.6,-40.0,14.7,-54.7
func,FF,early,u_tile3,drain_valid,output,clk,1,0,drain_valid,u_tile3/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[3]$_DFF_P_,242.5,29.2,0.0,75.6,0,0.0,266.7,2.4,78.2,257.6,-40.0,25.7,-65.7
func,FF,early,u_tile3,drain_data,output,clk,32,0,drain_data[6],u_tile3/u_bank.drain_word[6]$_DFF_P_/CLK,u_map.drain_q[102]$_DFF_P_,241.2,35.7,0.0,73.8,0,0.0,269.1,-1.8,83.5,257.6,-40.0,34.1,-74.1
func,FF,early,u_tile3,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[14]$_DFF_P_/CLK,u_tile3/u_merge.credit_return[2]$_SDFF_PP0_,237.7,60.6,0.0,55.3,0,0.0,276.9,5.1,71.6,257.6,5.0,40.6,-35.6
func,FF,early,u_tile3,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[3]$_DFF_P_/CLK,u_tile3/u_bank.input_valid$_SDFF_PP0_,244.0,68.0,0.0,47.6,0,0.0,278.9,0.5,80.2,257.6,5.0,54.4,-49.4
func,FF,early,u_tile3,bank_data,input,clk,33,0,bank_data[34],u_xbar.output_data[139]$_DFF_P_/CLK,u_tile3/u_bank.input_index[8]$_DFF_P_,237.2,55.0,0.0,64.4,0,0.0,279.0,-0.4,78.1,257.6,-5.0,34.6,-39.6
func,FF,early,u_tile3,contrib_data,output,clk,35,0,contrib_data[4],u_tile3/u_merge.contrib_data[4]$_SDFF_PP0_/CLK,u_xbar.input_data[109]$_DFF_P_,241.7,0.2,0.0,94.6,0,0.0,281.1,4.8,50.5,257.6,-40.0,-20.1,-19.9
func,FF,early,u_tile3,contrib_valid,output,clk,1,0,contrib_valid,u_tile3/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[13]$_DFF_P_,240.7,22.0,0.0,75.9,0,0.0,273.8,4.5,60.2,257.6,-40.0,9.2,-49.2
func,FF,early,u_tile3,tile_done,output,clk,1,0,tile_done,u_tile3/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[3]$_DFF_P_,233.7,11.5,0.0,87.0,0,0.0,282.4,5.3,44.4,257.6,-40.0,-10.6,-29.4
func,FF,early,u_tile3,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.out_valid$_DFF_P_,187.6,78.7,0.0,80.3,0,0.0,215.7,-6.4,137.4,204.2,30.0,62.1,-32.1
func,FF,early,u_tile3,ring_in_data,input,ring_clk,8,0,ring_in_data[4],u_tile2/u_ring.out_data[4]$_DFF_P_/CLK,u_tile3/u_ring.frame_node[0]$_DFFE_PP_,188.7,89.6,0.0,47.4,0,0.0,215.8,-2.9,112.8,204.2,30.0,74.1,-44.1
func,FF,early,u_tile3,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.out_rst_n$_DFF_P_,187.5,95.4,0.0,31.6,0,0.0,215.6,-6.8,105.7,204.2,30.0,78.7,-48.7
func,FF,early,u_tile3,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile3/u_ring.out_valid$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,187.9,28.2,0.0,73.2,0,0.0,213.5,-1.2,77.0,204.2,-20.0,28.1,-48.1
func,FF,early,u_tile3,ring_out_data,output,ring_clk,8,0,ring_out_data[5],u_tile3/u_ring.out_data[5]$_DFF_P_/CLK,ring_out_data_q[5]$_DFF_P_,188.8,32.3,0.0,101.7,0,0.0,212.8,-9.4,119.4,204.2,-20.0,41.1,-61.1
func,FF,early,u_tile3,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile3/u_ring.out_rst_n$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,187.8,31.6,0.0,88.9,0,0.0,213.5,-1.2,96.0,204.2,-20.0,31.6,-51.6
