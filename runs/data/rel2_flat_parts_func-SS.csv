mode,corner,side,tile,bus,direction,clock,bits,over,worst_bit,start,end,launch_ps,top_ps,hold_ps,tile_ps,hold_buffers,edge_ps,capture_ps,check_ps,slack_ps,mean_ps,budget_ps,flat_ps,excess_ps
func,SS,late,u_tile0,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile0/core_rst_n$_DFF_P_,527.0,121.2,0.0,153.5,0,888.9,422.7,-45.3,464.7,457.8,410.0,190.4,-219.6
func,SS,late,u_tile0,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile0/u_bank.drain_index[8]$_SDFFE_PP0P_,514.0,115.7,0.0,214.5,0,888.9,446.9,-32.2,459.4,457.8,380.0,171.9,-208.1
func,SS,late,u_tile0,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile0/u_seq.beat_valid$_SDFF_PP0_,498.8,118.6,0.0,117.4,0,888.9,418.9,-41.2,531.9,457.8,470.0,159.6,-310.4
func,SS,late,u_tile0,bcast_data,input,clk,64,0,bcast_data[36],u_bcast.bcast_data[36]$_DFFE_PP_/CLK,u_tile0/u_seq.beat_data[36]$_DFF_P_,500.7,217.2,0.0,119.9,0,888.9,432.2,-43.9,439.4,457.8,550.0,260.1,-289.9
func,SS,late,u_tile0,bcast_ready,output,clk,1,0,bcast_ready,u_tile0/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[0]$_DFF_P_,486.8,56.4,0.0,258.6,0,888.9,435.0,-49.8,472.3,457.8,360.0,102.0,-258.0
func,SS,late,u_tile0,drain_valid,output,clk,1,0,drain_valid,u_tile0/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[0]$_DFF_P_,520.6,56.8,0.0,206.6,0,888.9,440.1,-41.1,503.9,457.8,230.0,88.5,-141.5
func,SS,late,u_tile0,drain_data,output,clk,32,0,drain_data[2],u_tile0/u_bank.drain_word[2]$_DFF_P_/CLK,u_map.drain_q[2]$_DFF_P_,491.2,99.5,0.0,199.9,0,888.9,461.9,-54.0,506.1,457.8,370.0,122.4,-247.6
func,SS,late,u_tile0,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[2]$_DFF_P_/CLK,u_tile0/u_merge.credit_return[2]$_SDFF_PP0_,511.6,132.9,0.0,177.8,0,888.9,446.8,-34.6,478.8,457.8,360.0,186.8,-173.2
func,SS,late,u_tile0,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[0]$_DFF_P_/CLK,u_tile0/u_bank.input_valid$_SDFF_PP0_,514.0,97.2,0.0,157.2,0,888.9,446.5,-45.2,521.8,457.8,340.0,153.4,-186.6
func,SS,late,u_tile0,bank_data,input,clk,33,0,bank_data[6],u_xbar.output_data[6]$_DFF_P_/CLK,u_tile0/u_bank.input_power[6]$_DFF_P_,514.0,175.9,0.0,166.2,0,888.9,448.0,-43.1,437.7,457.8,390.0,232.2,-157.8
func,SS,late,u_tile0,contrib_data,output,clk,35,0,contrib_data[26],u_tile0/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[0]$_DFF_P_,494.8,296.4,0.0,185.3,0,888.9,447.1,-48.3,311.2,457.8,440.0,328.3,-111.7
func,SS,late,u_tile0,contrib_valid,output,clk,1,0,contrib_valid,u_tile0/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[0]$_DFF_P_,520.5,89.1,0.0,209.0,0,888.9,447.1,-48.3,469.1,457.8,260.0,121.0,-139.0
func,SS,late,u_tile0,tile_done,output,clk,1,0,tile_done,u_tile0/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[0]$_DFF_P_,520.6,27.7,0.0,250.4,0,888.9,445.1,-39.8,495.5,457.8,180.0,53.2,-126.8
func,SS,late,u_tile0,scan_in,input,clk,4,0,scan_in[2],scan_in[6],u_tile0/u_bank.sum_row[3]$_DFF_P_,933.5,58.7,0.0,126.5,0,888.9,423.3,-54.5,139.1,457.8,600.0,534.4,-65.6
func,SS,late,u_tile0,scan_out,output,clk,4,0,scan_out[3],u_tile0/u_bank.sum_power_high[16]$_SDFF_PP0_/CLK,scan_out[7],494.6,98.2,0.0,171.6,0,888.9,428.1,-407.6,145.0,457.8,570.0,508.5,-61.5
func,SS,late,u_tile0,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_ring.out_valid$_SDFF_PP0_/CLK,u_tile0/u_ring.read_insert$_SDFFE_PP0P_,402.6,167.7,0.0,444.2,0,4000.0,357.9,-31.7,3311.7,383.2,1000.0,187.1,-812.9
func,SS,late,u_tile0,ring_in_data,input,ring_clk,8,0,ring_in_data[2],u_ring.out_data[2]$_DFF_P_/CLK,u_tile0/u_ring.frame_data[18]$_DFFE_PP_,402.2,214.9,0.0,211.6,0,4000.0,357.0,-44.2,3484.0,383.2,1000.0,234.0,-766.0
func,SS,late,u_tile0,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_ring.out_rst_n$_DFF_P_/CLK,u_tile0/u_ring.read_result[13]$_SDFFE_PP0P_,402.6,171.5,0.0,508.9,0,4000.0,358.0,-48.3,3226.8,383.2,1000.0,190.9,-809.1
func,SS,late,u_tile0,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.read_insert$_SDFFE_PP0P_,407.6,448.1,0.0,188.8,0,4000.0,357.6,-26.1,3286.9,383.2,1000.0,472.8,-527.2
func,SS,late,u_tile0,ring_out_data,output,ring_clk,8,0,ring_out_data[3],u_tile0/u_ring.out_data[3]$_DFF_P_/CLK,u_tile1/u_ring.frame_data[3]$_DFFE_PP_,409.2,269.2,0.0,236.9,0,4000.0,357.3,-39.0,3402.9,383.2,1000.0,307.1,-692.9
func,SS,late,u_tile0,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.read_result[13]$_SDFFE_PP0P_,407.5,502.9,0.0,228.5,0,4000.0,357.7,-42.8,3176.0,383.2,1000.0,544.2,-455.8
func,SS,late,u_tile1,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile1/core_rst_n$_DFF_P_,527.0,120.6,0.0,153.2,0,888.9,427.1,-45.3,470.0,463.4,410.0,184.1,-225.9
func,SS,late,u_tile1,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile1/u_bank.drain_index[8]$_SDFFE_PP0P_,514.0,119.3,0.0,215.0,0,888.9,451.3,-32.2,459.6,463.4,380.0,170.0,-210.0
func,SS,late,u_tile1,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile1/u_seq.beat_valid$_SDFF_PP0_,498.8,185.7,0.0,115.4,0,888.9,423.3,-41.2,471.2,463.4,470.0,221.1,-248.9
func,SS,late,u_tile1,bcast_data,input,clk,64,0,bcast_data[19],u_bcast.bcast_data[19]$_DFFE_PP_/CLK,u_tile1/u_seq.beat_data[19]$_DFF_P_,499.0,303.6,0.0,119.9,0,888.9,436.9,-43.6,359.7,463.4,550.0,339.2,-210.8
func,SS,late,u_tile1,bcast_ready,output,clk,1,0,bcast_ready,u_tile1/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[1]$_DFF_P_,493.7,117.7,0.0,271.5,0,888.9,435.0,-34.1,406.9,463.4,360.0,153.2,-206.8
func,SS,late,u_tile1,drain_valid,output,clk,1,0,drain_valid,u_tile1/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[1]$_DFF_P_,527.5,31.7,0.0,195.7,0,888.9,462.4,-42.9,553.5,463.4,230.0,48.6,-181.4
func,SS,late,u_tile1,drain_data,output,clk,32,0,drain_data[30],u_tile1/u_bank.drain_word[30]$_DFF_P_/CLK,u_map.drain_q[62]$_DFF_P_,499.0,96.8,0.0,174.2,0,888.9,462.3,-69.0,512.3,463.4,370.0,139.8,-230.2
func,SS,late,u_tile1,contrib_credit,input,clk,4,0,contrib_credit[1],u_xbar.credit_pulse[5]$_DFF_P_/CLK,u_tile1/u_merge.credit_return[1]$_SDFF_PP0_,505.6,138.4,0.0,186.8,0,888.9,449.4,-30.5,477.0,463.4,360.0,180.6,-179.4
func,SS,late,u_tile1,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[1]$_DFF_P_/CLK,u_tile1/u_bank.input_valid$_SDFF_PP0_,505.2,96.8,0.0,158.2,0,888.9,450.9,-45.2,534.5,463.4,340.0,138.5,-201.5
func,SS,late,u_tile1,bank_data,input,clk,33,0,bank_data[0],u_xbar.output_data[35]$_DFF_P_/CLK,u_tile1/u_bank.input_power[0]$_DFF_P_,513.9,167.0,0.0,163.5,0,888.9,451.2,-43.9,451.8,463.4,390.0,217.5,-172.5
func,SS,late,u_tile1,contrib_data,output,clk,35,0,contrib_data[26],u_tile1/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[5]$_DFF_P_,501.7,278.2,0.0,179.9,0,888.9,441.1,-41.9,328.2,463.4,440.0,315.5,-124.5
func,SS,late,u_tile1,contrib_valid,output,clk,1,0,contrib_valid,u_tile1/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[7]$_DFF_P_,527.4,106.4,0.0,206.7,0,888.9,449.1,-43.7,453.8,463.4,260.0,137.4,-122.6
func,SS,late,u_tile1,tile_done,output,clk,1,0,tile_done,u_tile1/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[1]$_DFF_P_,527.4,30.4,0.0,242.9,0,888.9,440.4,-41.7,486.9,463.4,180.0,68.1,-111.9
func,SS,late,u_tile1,scan_in,input,clk,4,0,scan_in[1],scan_in[9],u_tile1/u_merge.g_bank[0].g_slot[3].value[9]$_DFF_P_,933.0,72.3,0.0,132.2,0,888.9,427.5,-51.5,127.3,463.4,600.0,541.9,-58.1
func,SS,late,u_tile1,scan_out,output,clk,4,0,scan_out[3],u_tile1/u_bank.sum_power_high[16]$_SDFF_PP0_/CLK,scan_out[11],501.4,92.1,0.0,183.0,0,888.9,428.1,-407.6,132.9,463.4,570.0,508.0,-62.0
func,SS,late,u_tile1,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile0/u_ring.out_valid$_DFF_P_/CLK,u_tile1/u_ring.read_insert$_SDFFE_PP0P_,407.6,191.5,0.0,445.4,0,4000.0,357.6,-26.1,3286.9,382.8,1000.0,216.3,-783.7
func,SS,late,u_tile1,ring_in_data,input,ring_clk,8,0,ring_in_data[3],u_tile0/u_ring.out_data[3]$_DFF_P_/CLK,u_tile1/u_ring.frame_data[3]$_DFFE_PP_,409.2,267.3,0.0,238.8,0,4000.0,357.3,-39.0,3402.9,382.8,1000.0,293.7,-706.3
func,SS,late,u_tile1,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile0/u_ring.out_rst_n$_DFF_P_/CLK,u_tile1/u_ring.read_result[13]$_SDFFE_PP0P_,407.5,232.9,0.0,498.5,0,4000.0,357.7,-42.8,3176.0,382.8,1000.0,257.6,-742.4
func,SS,late,u_tile1,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.read_insert$_SDFFE_PP0P_,407.3,459.0,0.0,199.7,0,4000.0,357.3,-26.1,3265.2,382.8,1000.0,483.6,-516.4
func,SS,late,u_tile1,ring_out_data,output,ring_clk,8,0,ring_out_data[3],u_tile1/u_ring.out_data[3]$_DFF_P_/CLK,u_tile2/u_ring.out_data[3]$_DFF_P_,408.9,312.9,0.0,223.0,0,4000.0,357.2,-34.6,3377.8,382.8,1000.0,346.1,-653.9
func,SS,late,u_tile1,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.read_result[13]$_SDFFE_PP0P_,407.2,514.9,0.0,238.1,0,4000.0,357.5,-42.8,3154.6,382.8,1000.0,556.0,-444.0
func,SS,late,u_tile2,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile2/core_rst_n$_DFF_P_,527.0,118.5,0.0,152.4,0,888.9,427.7,-45.3,473.3,462.9,410.0,182.6,-227.4
func,SS,late,u_tile2,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile2/u_bank.drain_index[8]$_SDFFE_PP0P_,514.0,119.0,0.0,214.9,0,888.9,451.8,-32.2,460.5,462.9,380.0,170.1,-209.9
func,SS,late,u_tile2,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile2/u_seq.beat_valid$_SDFF_PP0_,498.8,186.0,0.0,115.6,0,888.9,423.9,-41.2,471.2,462.9,470.0,221.9,-248.1
func,SS,late,u_tile2,bcast_data,input,clk,64,0,bcast_data[19],u_bcast.bcast_data[19]$_DFFE_PP_/CLK,u_tile2/u_seq.beat_data[19]$_DFF_P_,499.0,303.7,0.0,120.0,0,888.9,437.4,-43.6,360.0,462.9,550.0,339.8,-210.2
func,SS,late,u_tile2,bcast_ready,output,clk,1,0,bcast_ready,u_tile2/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[2]$_DFF_P_,492.2,116.3,0.0,275.1,0,888.9,434.8,-31.8,408.2,462.9,360.0,149.3,-210.7
func,SS,late,u_tile2,drain_valid,output,clk,1,0,drain_valid,u_tile2/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[2]$_DFF_P_,526.0,29.2,0.0,211.9,0,888.9,440.1,-44.2,517.8,462.9,230.0,69.2,-160.8
func,SS,late,u_tile2,drain_data,output,clk,32,0,drain_data[25],u_tile2/u_bank.drain_word[25]$_DFF_P_/CLK,u_map.drain_q[89]$_DFF_P_,497.6,94.1,0.0,172.8,0,888.9,461.8,-68.8,517.4,462.9,370.0,137.1,-232.9
func,SS,late,u_tile2,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[10]$_DFF_P_/CLK,u_tile2/u_merge.credit_return[2]$_SDFF_PP0_,509.7,160.8,0.0,166.7,0,888.9,451.8,-34.6,469.0,462.9,360.0,207.5,-152.5
func,SS,late,u_tile2,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[2]$_DFF_P_/CLK,u_tile2/u_bank.input_valid$_SDFF_PP0_,510.7,110.4,0.0,154.3,0,888.9,451.4,-45.2,519.7,462.9,340.0,158.2,-181.8
func,SS,late,u_tile2,bank_data,input,clk,33,0,bank_data[8],u_xbar.output_data[78]$_DFF_P_/CLK,u_tile2/u_bank.input_power[8]$_DFF_P_,514.6,169.6,0.0,154.6,0,888.9,452.8,-33.2,469.8,462.9,390.0,221.2,-168.8
func,SS,late,u_tile2,contrib_data,output,clk,35,0,contrib_data[26],u_tile2/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[9]$_DFF_P_,500.3,289.9,0.0,178.5,0,888.9,440.8,-41.6,319.4,462.9,440.0,326.7,-113.3
func,SS,late,u_tile2,contrib_valid,output,clk,1,0,contrib_valid,u_tile2/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[11]$_DFF_P_,525.9,88.5,0.0,207.7,0,888.9,448.1,-49.2,465.6,462.9,260.0,125.6,-134.4
func,SS,late,u_tile2,tile_done,output,clk,1,0,tile_done,u_tile2/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[2]$_DFF_P_,526.0,30.8,0.0,242.2,0,888.9,441.5,-41.8,489.6,462.9,180.0,67.0,-113.0
func,SS,late,u_tile2,scan_in,input,clk,4,0,scan_in[0],scan_in[12],u_tile2/u_merge.g_bank[2].g_slot[11].value[4]$_DFF_P_,926.9,57.2,0.0,154.0,0,888.9,423.5,-51.4,122.8,462.9,600.0,521.1,-78.9
func,SS,late,u_tile2,scan_out,output,clk,4,0,scan_out[1],u_tile2/u_merge.read_pointer[1][3]$_SDFF_PP0_/CLK,scan_out[13],490.6,123.7,0.0,176.6,0,888.9,428.1,-407.6,118.6,462.9,570.0,539.2,-30.8
func,SS,late,u_tile2,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile1/u_ring.out_valid$_DFF_P_/CLK,u_tile2/u_ring.read_insert$_SDFFE_PP0P_,407.3,205.7,0.0,452.9,0,4000.0,357.3,-26.1,3265.2,382.6,1000.0,230.4,-769.6
func,SS,late,u_tile2,ring_in_data,input,ring_clk,8,0,ring_in_data[4],u_tile1/u_ring.out_data[4]$_DFF_P_/CLK,u_tile2/u_ring.frame_addr[4]$_DFFE_PP_,408.8,288.0,0.0,236.0,0,4000.0,356.5,-38.6,3385.0,382.6,1000.0,314.3,-685.7
func,SS,late,u_tile2,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile1/u_ring.out_rst_n$_DFF_P_/CLK,u_tile2/u_ring.read_result[13]$_SDFFE_PP0P_,407.2,247.2,0.0,505.7,0,4000.0,357.5,-42.8,3154.6,382.6,1000.0,271.7,-728.3
func,SS,late,u_tile2,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.read_insert$_SDFFE_PP0P_,407.0,447.8,0.0,188.5,0,4000.0,357.0,-26.1,3287.5,382.6,1000.0,472.5,-527.5
func,SS,late,u_tile2,ring_out_data,output,ring_clk,8,0,ring_out_data[4],u_tile2/u_ring.out_data[4]$_DFF_P_/CLK,u_tile3/u_ring.out_data[4]$_DFF_P_,408.6,309.0,0.0,220.2,0,4000.0,356.8,-34.8,3384.3,382.6,1000.0,342.5,-657.5
func,SS,late,u_tile2,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.read_result[13]$_SDFFE_PP0P_,406.9,503.1,0.0,228.6,0,4000.0,357.1,-42.8,3175.7,382.6,1000.0,544.3,-455.7
func,SS,late,u_tile3,rst_n,input,clk,1,0,rst_n,tile_rst_n$_DFF_P_/CLK,u_tile3/core_rst_n$_DFF_P_,527.0,118.9,0.0,152.5,0,888.9,433.4,-45.3,478.6,469.9,410.0,176.0,-234.0
func,SS,late,u_tile3,drain_start,input,clk,1,0,drain_start,u_period.drain_start$_DFF_P_/CLK,u_tile3/u_bank.drain_index[8]$_SDFFE_PP0P_,514.0,116.0,0.0,214.5,0,888.9,457.5,-32.2,469.7,469.9,380.0,160.1,-219.9
func,SS,late,u_tile3,bcast_valid,input,clk,1,0,bcast_valid,u_bcast.bcast_valid$_DFF_P_/CLK,u_tile3/u_seq.beat_valid$_SDFF_PP0_,498.8,119.0,0.0,117.5,0,888.9,429.6,-41.2,542.1,469.9,470.0,147.9,-322.1
func,SS,late,u_tile3,bcast_data,input,clk,64,0,bcast_data[58],u_bcast.bcast_data[58]$_DFFE_PP_/CLK,u_tile3/u_seq.beat_data[58]$_DFF_P_,502.6,177.6,0.0,121.1,0,888.9,443.0,-43.8,486.8,469.9,550.0,210.3,-339.7
func,SS,late,u_tile3,bcast_ready,output,clk,1,0,bcast_ready,u_tile3/u_seq.bcast_ready$_SDFF_PP0_/CLK,u_bcast.ready_q[3]$_DFF_P_,500.4,54.4,0.0,281.8,0,888.9,434.9,-40.8,446.3,469.9,360.0,103.3,-256.7
func,SS,late,u_tile3,drain_valid,output,clk,1,0,drain_valid,u_tile3/u_bank.drain_out_valid$_SDFF_PP0_/CLK,u_period.drain_valid_q[3]$_DFF_P_,534.2,53.2,0.0,206.3,0,888.9,440.1,-43.4,492.0,469.9,230.0,99.4,-130.6
func,SS,late,u_tile3,drain_data,output,clk,32,0,drain_data[0],u_tile3/u_bank.drain_word[0]$_DFF_P_/CLK,u_map.drain_q[96]$_DFF_P_,505.1,136.4,0.0,229.9,0,888.9,462.6,-60.8,419.3,469.9,370.0,177.5,-192.5
func,SS,late,u_tile3,contrib_credit,input,clk,4,0,contrib_credit[2],u_xbar.credit_pulse[14]$_DFF_P_/CLK,u_tile3/u_merge.credit_return[2]$_SDFF_PP0_,510.2,152.5,0.0,166.6,0,888.9,457.5,-34.6,482.5,469.9,360.0,192.8,-167.2
func,SS,late,u_tile3,bank_valid,input,clk,1,0,bank_valid,u_xbar.output_valid[3]$_DFF_P_/CLK,u_tile3/u_bank.input_valid$_SDFF_PP0_,514.1,114.2,0.0,161.2,0,888.9,457.1,-45.2,511.4,469.9,340.0,158.4,-181.6
func,SS,late,u_tile3,bank_data,input,clk,33,0,bank_data[15],u_xbar.output_data[120]$_DFF_P_/CLK,u_tile3/u_bank.input_power[15]$_DFF_P_,513.7,197.8,0.0,166.2,0,888.9,458.6,-44.5,425.2,469.9,390.0,241.6,-148.4
func,SS,late,u_tile3,contrib_data,output,clk,35,0,contrib_data[26],u_tile3/u_merge.contrib_data[26]$_SDFF_PP0_/CLK,u_xbar.input_write[13]$_DFF_P_,508.4,274.3,0.0,177.6,0,888.9,441.3,-35.9,334.1,469.9,440.0,311.7,-128.3
func,SS,late,u_tile3,contrib_valid,output,clk,1,0,contrib_valid,u_tile3/u_merge.contrib_valid$_SDFF_PP0_/CLK,u_xbar.input_write[13]$_DFF_P_,534.1,84.4,0.0,208.6,0,888.9,441.3,-35.9,467.3,469.9,260.0,121.8,-138.2
func,SS,late,u_tile3,tile_done,output,clk,1,0,tile_done,u_tile3/u_merge.tile_done$_SDFFE_PP0P_/CLK,u_period.tile_done_q[3]$_DFF_P_,534.2,25.4,0.0,258.1,0,888.9,445.2,-40.5,475.9,469.9,180.0,63.6,-116.4
func,SS,late,u_tile3,scan_in,input,ring_clk,4,0,scan_in[3],scan_in[19],u_tile3/u_ring.out_valid$_DFF_P_,822.1,94.9,0.0,163.1,0,4000.0,355.4,-55.1,3220.1,382.2,600.0,534.9,-65.1
func,SS,late,u_tile3,scan_out,output,clk,4,0,scan_out[3],u_tile3/u_bank.sum_power_high[16]$_SDFF_PP0_/CLK,scan_out[19],508.2,108.2,0.0,176.5,0,888.9,428.1,-389.1,135.1,469.9,570.0,512.1,-57.9
func,SS,late,u_tile3,ring_in_valid,input,ring_clk,1,0,ring_in_valid,u_tile2/u_ring.out_valid$_DFF_P_/CLK,u_tile3/u_ring.read_insert$_SDFFE_PP0P_,407.0,191.1,0.0,445.2,0,4000.0,357.0,-26.1,3287.5,382.2,1000.0,216.0,-784.0
func,SS,late,u_tile3,ring_in_data,input,ring_clk,8,0,ring_in_data[3],u_tile2/u_ring.out_data[3]$_DFF_P_/CLK,u_tile3/u_ring.frame_data[3]$_DFFE_PP_,408.6,267.9,0.0,239.0,0,4000.0,356.7,-39.0,3402.2,382.2,1000.0,294.4,-705.6
func,SS,late,u_tile3,ring_in_rst_n,input,ring_clk,1,0,ring_in_rst_n,u_tile2/u_ring.out_rst_n$_DFF_P_/CLK,u_tile3/u_ring.read_result[13]$_SDFFE_PP0P_,406.9,233.1,0.0,498.6,0,4000.0,357.1,-42.8,3175.7,382.2,1000.0,257.9,-742.1
func,SS,late,u_tile3,ring_out_valid,output,ring_clk,1,0,ring_out_valid,u_tile3/u_ring.out_valid$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,406.5,52.6,0.0,180.5,0,4000.0,350.7,-43.6,3667.4,382.2,1000.0,100.7,-899.3
func,SS,late,u_tile3,ring_out_data,output,ring_clk,8,0,ring_out_data[0],u_tile3/u_ring.out_data[0]$_DFF_P_/CLK,ring_out_data_q[0]$_DFF_P_,406.2,187.3,0.0,250.6,0,4000.0,346.1,-61.1,3440.9,382.2,1000.0,257.4,-742.6
func,SS,late,u_tile3,ring_out_rst_n,output,ring_clk,1,0,ring_out_rst_n,u_tile3/u_ring.out_rst_n$_DFF_P_/CLK,ring_out_valid_q$_DFF_P_,406.4,59.6,0.0,223.0,0,4000.0,350.7,-43.6,3618.0,382.2,1000.0,107.7,-892.3
