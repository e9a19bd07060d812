mode,corner,side,tile,bus,direction,clock,bits,over,worst_bit,start,end,launch_ps,top_ps,hold_ps,tile_ps,hold_buffers,edge_ps,capture_ps,check_ps,slack_ps,mean_ps,budget_ps,flat_ps,excess_ps
func,SS,late,u_tile0,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile0/core_rst_n$_DFF_P_,466.9,171.8,0.0,180.6,0,888.9,412.9,-33.9,448.6,449.9,410.0,188.8,-221.2
func,SS,late,u_tile0,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile0/u_bank.drain_index[1]$_SDFFE_PP0P_,477.1,153.4,0.0,220.2,0,888.9,420.2,-35.7,422.7,449.9,380.0,180.7,-199.3
func,SS,late,u_tile0,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile0/u_seq.beat_valid$_SDFF_PP0_,466.9,117.9,0.0,119.8,0,888.9,408.0,-38.2,554.2,449.9,470.0,134.9,-335.1
func,SS,late,u_tile0,bcast_data,input,clk,64,0,bcast_data[38],u_bcast.bcast_data[38]$_DFFE_PP_/CLK,u_tile0/u_seq.beat_data[38]$_DFF_P_,467.4,231.5,0.0,125.1,0,888.9,415.9,-31.7,449.1,449.9,550.0,249.1,-300.9
func,SS,late,u_tile0,bcast_ready,output,clk,1,0,bcast_ready,u_tile0/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[0]$_DFF_P_,475.0,50.5,0.0,261.6,0,888.9,406.8,-47.0,461.6,449.9,360.0,113.6,-246.4
func,SS,late,u_tile0,drain_valid,output,clk,1,0,drain_valid,u_tile0/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[0]$_DFF_P_,488.0,62.5,0.0,194.7,0,888.9,405.3,-43.8,505.1,449.9,230.0,123.9,-106.1
func,SS,late,u_tile0,drain_data,output,clk,32,0,drain_data[13],u_tile0/u_bank.drain_word[13]$_DFF_P_/CLK,u_map.drain_q[13]$_DFF_P_,488.3,114.7,0.0,181.6,0,888.9,426.8,-73.2,457.9,449.9,370.0,183.9,-186.1
func,SS,late,u_tile0,contrib_credit,input,clk,4,0,contrib_credit[0],u_xbar.credit_pulse[0]$_DFF_P_/CLK,u_tile0/u_merge.credit_return[0]$_SDFF_PP0_,504.3,164.6,0.0,139.7,0,888.9,416.6,-43.0,453.9,449.9,360.0,219.0,-141.0
func,SS,late,u_tile0,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[0]$_DFF_P_/CLK,u_tile0/u_bank.input_valid$_SDFF_PP0_,477.9,143.4,0.0,119.7,0,888.9,419.9,-47.3,520.5,449.9,340.0,171.5,-168.5
func,SS,late,u_tile0,bank_data,input,clk,33,0,bank_data[30],u_xbar.output_data[30]$_DFF_P_/CLK,u_tile0/u_bank.input_index[4]$_DFF_P_,476.7,202.3,0.0,144.9,0,888.9,420.2,-46.0,439.1,449.9,390.0,229.1,-160.9
func,SS,late,u_tile0,contrib_data,output,clk,35,0,contrib_data[26],u_tile0/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[2]$_DFF_P_,492.8,272.1,0.0,184.9,0,888.9,412.3,-36.3,315.1,449.9,440.0,319.0,-121.0
func,SS,late,u_tile0,contrib_valid,output,clk,1,0,contrib_valid,u_tile0/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[2]$_DFF_P_,485.0,99.8,0.0,192.8,0,888.9,412.3,-36.3,487.2,449.9,260.0,146.7,-113.3
func,SS,late,u_tile0,tile_done,output,clk,1,0,tile_done,u_tile0/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[0]$_DFF_P_,477.0,30.2,0.0,222.0,0,888.9,439.2,-41.5,557.4,449.9,180.0,55.3,-124.7
func,SS,late,u_tile0,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_ring.out_valid$_SDFF_PP0_/CLK,u_tile0/u_ring.frame_data[5]$_DFFE_PP_,380.1,237.8,0.0,419.5,0,4000.0,334.7,-44.1,3253.1,361.0,1000.0,256.8,-743.2
func,SS,late,u_tile0,ring_in_data,input,ring_clk,8,0,ring_in_data[0],u_ring.out_data[0]$_DFF_P_/CLK,u_tile0/u_ring.frame_data[24]$_DFFE_PP_,379.6,251.6,0.0,221.5,0,4000.0,334.4,-44.6,3437.1,361.0,1000.0,270.1,-729.9
func,SS,late,u_tile0,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_ring.out_rst_n$_DFF_P_/CLK,u_tile0/u_ring.read_result[14]$_SDFFE_PP0P_,380.1,162.8,0.0,451.9,0,4000.0,334.1,-49.7,3289.7,361.0,1000.0,181.8,-818.2
func,SS,late,u_tile0,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.frame_data[5]$_DFFE_PP_,384.3,404.3,0.0,195.0,0,4000.0,334.5,-38.0,3312.8,361.0,1000.0,442.0,-558.0
func,SS,late,u_tile0,ring_out_data,output,ring_clk,8,0,ring_out_data[2],u_tile0/u_ring.out_data[2]$_DFF_P_/CLK,u_tile1/u_ring.frame_data[10]$_DFFE_PP_,386.1,294.5,0.0,199.7,0,4000.0,334.1,-38.8,3415.0,361.0,1000.0,333.3,-666.7
func,SS,late,u_tile0,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.read_result[14]$_SDFFE_PP0P_,384.2,449.7,0.0,234.2,0,4000.0,333.9,-43.6,3222.2,361.0,1000.0,493.4,-506.6
func,SS,late,u_tile1,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile1/core_rst_n$_DFF_P_,466.9,171.5,0.0,180.6,0,888.9,410.3,-33.9,446.3,447.0,410.0,191.3,-218.7
func,SS,late,u_tile1,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile1/u_bank.drain_index[1]$_SDFFE_PP0P_,477.1,152.0,0.0,220.1,0,888.9,417.6,-35.7,421.7,447.0,380.0,182.1,-197.9
func,SS,late,u_tile1,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile1/u_seq.beat_valid$_SDFF_PP0_,466.9,233.0,0.0,129.2,0,888.9,405.4,-38.2,427.0,447.0,470.0,252.9,-217.1
func,SS,late,u_tile1,bcast_data,input,clk,64,0,bcast_data[59],u_bcast.bcast_data[59]$_DFFE_PP_/CLK,u_tile1/u_seq.beat_data[59]$_DFF_P_,467.6,309.0,0.0,107.1,0,888.9,419.0,-47.8,376.4,447.0,550.0,329.6,-220.4
func,SS,late,u_tile1,bcast_ready,output,clk,1,0,bcast_ready,u_tile1/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[1]$_DFF_P_,472.0,121.3,0.0,278.4,0,888.9,406.8,-57.1,366.9,447.0,360.0,191.7,-168.3
func,SS,late,u_tile1,drain_valid,output,clk,1,0,drain_valid,u_tile1/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[1]$_DFF_P_,485.0,38.0,0.0,185.5,0,888.9,401.0,-47.6,533.7,447.0,230.0,104.7,-125.3
func,SS,late,u_tile1,drain_data,output,clk,32,0,drain_data[28],u_tile1/u_bank.drain_word[28]$_DFF_P_/CLK,u_map.drain_q[60]$_DFF_P_,486.0,75.3,0.0,170.5,0,888.9,427.6,-60.4,524.3,447.0,370.0,128.1,-241.9
func,SS,late,u_tile1,contrib_credit,input,clk,4,0,contrib_credit[0],u_xbar.credit_pulse[4]$_DFF_P_/CLK,u_tile1/u_merge.credit_return[0]$_SDFF_PP0_,475.4,181.2,0.0,143.2,0,888.9,414.0,-43.0,460.1,447.0,360.0,209.6,-150.4
func,SS,late,u_tile1,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[1]$_DFF_P_/CLK,u_tile1/u_bank.input_valid$_SDFF_PP0_,484.9,140.3,0.0,109.5,0,888.9,417.3,-47.3,524.2,447.0,340.0,178.2,-161.8
func,SS,late,u_tile1,bank_data,input,clk,33,0,bank_data[1],u_xbar.output_data[36]$_DFF_P_/CLK,u_tile1/u_bank.input_power[1]$_DFF_P_,485.4,175.5,0.0,160.1,0,888.9,416.8,-48.6,436.1,447.0,390.0,213.9,-176.1
func,SS,late,u_tile1,contrib_data,output,clk,35,0,contrib_data[25],u_tile1/u_merge.contrib_data[25]$_SDFF_PP0_/CLK,u_xbar.input_write[4]$_DFF_P_,489.6,278.5,0.0,196.2,0,888.9,410.4,-36.8,298.1,447.0,440.0,324.9,-115.1
func,SS,late,u_tile1,contrib_valid,output,clk,1,0,contrib_valid,u_tile1/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[4]$_DFF_P_,482.0,79.2,0.0,200.8,0,888.9,410.4,-36.8,500.4,447.0,260.0,125.7,-134.3
func,SS,late,u_tile1,tile_done,output,clk,1,0,tile_done,u_tile1/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[1]$_DFF_P_,474.0,23.1,0.0,222.7,0,888.9,405.4,-41.1,533.3,447.0,180.0,78.9,-101.1
func,SS,late,u_tile1,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.frame_data[5]$_DFFE_PP_,384.3,197.9,0.0,401.4,0,4000.0,334.5,-38.0,3312.8,360.8,1000.0,221.4,-778.6
func,SS,late,u_tile1,ring_in_data,input,ring_clk,8,0,ring_in_data[7],u_tile0/u_ring.out_data[7]$_DFF_P_/CLK,u_tile1/u_ring.frame_data[31]$_DFFE_PP_,384.8,276.9,0.0,204.1,0,4000.0,334.3,-39.0,3429.5,360.8,1000.0,300.8,-699.2
func,SS,late,u_tile1,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.read_result[14]$_SDFFE_PP0P_,384.2,240.6,0.0,443.2,0,4000.0,333.9,-43.6,3222.2,360.8,1000.0,264.0,-736.0
func,SS,late,u_tile1,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.frame_data[5]$_DFFE_PP_,384.1,414.7,0.0,203.5,0,4000.0,334.4,-38.0,3294.1,360.8,1000.0,452.2,-547.8
func,SS,late,u_tile1,ring_out_data,output,ring_clk,8,0,ring_out_data[3],u_tile1/u_ring.out_data[3]$_DFF_P_/CLK,u_tile2/u_ring.hold_data[22]$_DFFE_PP_,386.8,315.8,0.0,188.4,0,4000.0,334.2,-34.2,3409.0,360.8,1000.0,349.7,-650.3
func,SS,late,u_tile1,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.read_result[14]$_SDFFE_PP0P_,384.0,462.5,0.0,229.5,0,4000.0,333.8,-43.6,3214.3,360.8,1000.0,506.1,-493.9
func,SS,late,u_tile2,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile2/core_rst_n$_DFF_P_,466.9,170.1,0.0,180.2,0,888.9,410.3,-33.9,448.1,447.1,410.0,189.8,-220.2
func,SS,late,u_tile2,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile2/u_bank.drain_index[1]$_SDFFE_PP0P_,477.1,152.4,0.0,220.1,0,888.9,417.6,-35.7,421.3,447.1,380.0,182.4,-197.6
func,SS,late,u_tile2,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile2/u_seq.beat_valid$_SDFF_PP0_,466.9,233.2,0.0,129.3,0,888.9,405.4,-38.2,426.8,447.1,470.0,252.9,-217.1
func,SS,late,u_tile2,bcast_data,input,clk,64,0,bcast_data[59],u_bcast.bcast_data[59]$_DFFE_PP_/CLK,u_tile2/u_seq.beat_data[59]$_DFF_P_,467.6,309.4,0.0,107.1,0,888.9,419.0,-47.8,376.0,447.1,550.0,329.8,-220.2
func,SS,late,u_tile2,bcast_ready,output,clk,1,0,bcast_ready,u_tile2/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[2]$_DFF_P_,472.2,141.5,0.0,280.7,0,888.9,406.6,-51.3,349.8,447.1,360.0,206.3,-153.7
func,SS,late,u_tile2,drain_valid,output,clk,1,0,drain_valid,u_tile2/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[2]$_DFF_P_,485.2,39.3,0.0,188.1,0,888.9,401.0,-36.8,540.5,447.1,230.0,95.3,-134.7
func,SS,late,u_tile2,drain_data,output,clk,32,0,drain_data[28],u_tile2/u_bank.drain_word[28]$_DFF_P_/CLK,u_map.drain_q[92]$_DFF_P_,486.2,68.5,0.0,170.4,0,888.9,427.0,-56.7,533.9,447.1,370.0,118.5,-251.5
func,SS,late,u_tile2,contrib_credit,input,clk,4,0,contrib_credit[3],u_xbar.credit_pulse[11]$_DFF_P_/CLK,u_tile2/u_merge.credit_return[3]$_SDFF_PP0_,483.5,160.3,0.0,124.4,0,888.9,414.3,-34.2,500.7,447.1,360.0,196.7,-163.3
func,SS,late,u_tile2,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[2]$_DFF_P_/CLK,u_tile2/u_bank.input_valid$_SDFF_PP0_,479.0,134.0,0.0,118.1,0,888.9,417.3,-47.3,527.8,447.1,340.0,165.9,-174.1
func,SS,late,u_tile2,bank_data,input,clk,33,0,bank_data[31],u_xbar.output_data[101]$_DFF_P_/CLK,u_tile2/u_bank.input_index[5]$_DFF_P_,485.9,194.6,0.0,159.6,0,888.9,416.8,-48.4,417.1,447.1,390.0,233.4,-156.6
func,SS,late,u_tile2,contrib_data,output,clk,35,0,contrib_data[26],u_tile2/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[8]$_DFF_P_,489.9,278.4,0.0,178.2,0,888.9,413.4,-37.6,318.2,447.1,440.0,322.7,-117.3
func,SS,late,u_tile2,contrib_valid,output,clk,1,0,contrib_valid,u_tile2/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[8]$_DFF_P_,482.2,80.5,0.0,193.8,0,888.9,413.4,-37.6,508.3,447.1,260.0,124.8,-135.2
func,SS,late,u_tile2,tile_done,output,clk,1,0,tile_done,u_tile2/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[2]$_DFF_P_,474.2,25.5,0.0,223.1,0,888.9,403.6,-42.7,527.0,447.1,180.0,84.7,-95.3
func,SS,late,u_tile2,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.frame_data[5]$_DFFE_PP_,384.1,209.7,0.0,408.5,0,4000.0,334.4,-38.0,3294.1,360.7,1000.0,233.1,-766.9
func,SS,late,u_tile2,ring_in_data,input,ring_clk,8,0,ring_in_data[7],u_tile1/u_ring.out_data[7]$_DFF_P_/CLK,u_tile2/u_ring.frame_data[31]$_DFFE_PP_,384.5,281.7,0.0,208.2,0,4000.0,334.2,-39.0,3420.9,360.7,1000.0,305.5,-694.5
func,SS,late,u_tile2,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.read_result[14]$_SDFFE_PP0P_,384.0,261.3,0.0,430.7,0,4000.0,333.8,-43.6,3214.3,360.7,1000.0,284.5,-715.5
func,SS,late,u_tile2,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.frame_data[5]$_DFFE_PP_,384.0,405.1,0.0,195.8,0,4000.0,334.8,-38.0,3311.9,360.7,1000.0,442.0,-558.0
func,SS,late,u_tile2,ring_out_data,output,ring_clk,8,0,ring_out_data[2],u_tile2/u_ring.out_data[2]$_DFF_P_/CLK,u_tile3/u_ring.frame_data[10]$_DFFE_PP_,385.7,293.4,0.0,196.1,0,4000.0,334.4,-38.8,3420.4,360.7,1000.0,331.6,-668.4
func,SS,late,u_tile2,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.read_result[14]$_SDFFE_PP0P_,383.9,449.2,0.0,233.9,0,4000.0,334.2,-43.6,3223.7,360.7,1000.0,492.3,-507.7
func,SS,late,u_tile3,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile3/core_rst_n$_DFF_P_,466.9,170.3,0.0,180.3,0,888.9,411.6,-33.9,449.2,447.6,410.0,189.5,-220.5
func,SS,late,u_tile3,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile3/u_bank.drain_index[1]$_SDFFE_PP0P_,477.1,153.7,0.0,220.3,0,888.9,419.0,-35.7,421.2,447.6,380.0,183.2,-196.8
func,SS,late,u_tile3,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile3/u_seq.beat_valid$_SDFF_PP0_,466.9,118.8,0.0,119.9,0,888.9,406.8,-38.2,551.9,447.6,470.0,138.0,-332.0
func,SS,late,u_tile3,bcast_data,input,clk,64,0,bcast_data[38],u_bcast.bcast_data[38]$_DFFE_PP_/CLK,u_tile3/u_seq.beat_data[38]$_DFF_P_,467.4,238.1,0.0,127.4,0,888.9,414.6,-31.7,438.8,447.6,550.0,257.9,-292.1
func,SS,late,u_tile3,bcast_ready,output,clk,1,0,bcast_ready,u_tile3/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[3]$_DFF_P_,471.8,55.0,0.0,261.2,0,888.9,406.7,-49.0,458.5,447.6,360.0,118.0,-242.0
func,SS,late,u_tile3,drain_valid,output,clk,1,0,drain_valid,u_tile3/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[3]$_DFF_P_,484.9,66.1,0.0,194.8,0,888.9,403.6,-44.4,502.4,447.6,230.0,127.5,-102.5
func,SS,late,u_tile3,drain_data,output,clk,32,0,drain_data[12],u_tile3/u_bank.drain_word[12]$_DFF_P_/CLK,u_map.drain_q[108]$_DFF_P_,484.8,120.9,0.0,200.9,0,888.9,427.4,-77.0,432.8,447.6,370.0,191.1,-178.9
func,SS,late,u_tile3,contrib_credit,input,clk,4,0,contrib_credit[0],u_xbar.credit_pulse[12]$_DFF_P_/CLK,u_tile3/u_merge.credit_return[0]$_SDFF_PP0_,480.0,180.1,0.0,139.6,0,888.9,415.4,-43.0,461.5,447.6,360.0,212.5,-147.5
func,SS,late,u_tile3,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[3]$_DFF_P_/CLK,u_tile3/u_bank.input_valid$_SDFF_PP0_,483.2,142.3,0.0,116.6,0,888.9,418.6,-47.3,518.2,447.6,340.0,177.8,-162.2
func,SS,late,u_tile3,bank_data,input,clk,33,0,bank_data[32],u_xbar.output_data[137]$_DFF_P_/CLK,u_tile3/u_bank.input_index[6]$_DFF_P_,481.5,203.0,0.0,140.3,0,888.9,418.9,-46.0,437.1,447.6,390.0,236.8,-153.2
func,SS,late,u_tile3,contrib_data,output,clk,35,0,contrib_data[26],u_tile3/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[12]$_DFF_P_,489.6,270.3,0.0,180.0,0,888.9,414.5,-40.8,322.7,447.6,440.0,317.2,-122.8
func,SS,late,u_tile3,contrib_valid,output,clk,1,0,contrib_valid,u_tile3/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[14]$_DFF_P_,481.8,80.7,0.0,198.9,0,888.9,413.2,-43.9,496.7,447.6,260.0,132.1,-127.9
func,SS,late,u_tile3,tile_done,output,clk,1,0,tile_done,u_tile3/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[3]$_DFF_P_,473.9,25.0,0.0,223.4,0,888.9,439.3,-41.1,564.8,447.6,180.0,47.5,-132.5
func,SS,late,u_tile3,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.frame_data[5]$_DFFE_PP_,384.0,198.9,0.0,402.0,0,4000.0,334.8,-38.0,3311.9,361.2,1000.0,221.7,-778.3
func,SS,late,u_tile3,ring_in_data,input,ring_clk,8,0,ring_in_data[7],u_tile2/u_ring.out_data[7]$_DFF_P_/CLK,u_tile3/u_ring.frame_data[31]$_DFFE_PP_,384.4,276.5,0.0,203.9,0,4000.0,334.6,-39.0,3430.9,361.2,1000.0,299.7,-700.3
func,SS,late,u_tile3,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.read_result[14]$_SDFFE_PP0P_,383.9,240.1,0.0,442.9,0,4000.0,334.2,-43.6,3223.7,361.2,1000.0,262.9,-737.1
func,SS,late,u_tile3,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile3/u_ring.out_valid$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,384.5,65.8,0.0,186.0,0,4000.0,332.1,-52.6,3643.4,361.2,1000.0,120.4,-879.6
func,SS,late,u_tile3,ring_out_data,output,ring_clk,8,0,ring_out_data[0],u_tile3/u_ring.out_data[0]$_DFF_P_/CLK,ring_out_data_q[0]$_DFF_P_,384.9,210.7,0.0,258.7,0,4000.0,328.5,-61.0,3413.2,361.2,1000.0,277.3,-722.7
func,SS,late,u_tile3,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile3/u_ring.out_rst_n$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,384.4,74.5,0.0,227.9,0,4000.0,332.1,-52.6,3592.9,361.2,1000.0,129.1,-870.9
