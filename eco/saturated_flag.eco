# Tile STATUS bit 3 (saturated) on the spare cells of the routed release 1.2
# tile, from eco/saturated_flag.patch
#
# Nets of the released tile that the change joins, each found by its
# function in the routed netlist (flow/eco/find_nets.py checks them):
# term net1451 carry_low
# term net1225 carry_high
# term _05373_ !sum_valid
# term _06646_ address_low_7
# term _06730_ address_high_0
# term _05362_ !request_write
# term _00813_ !request_data3
# term _05363_ !request
# term net1293 core_rst_n
# term _07598_ status_read
# term _07755_ d:u_regs.reg_rdata[3]$_SDFFE_PP0P_
#
# net1451 and net1225 are buffered copies of the half adders' carries,
# chosen by timing the bank loop with each candidate's tap (make
# eco-tap-trials). net1293 is the core reset's copy nearest the bank.
# status_read is the condition on which reg_rdata takes STATUS (request,
# address 0x007, no slope read pending, out of reset), and _07755_ is
# reg_rdata[3]'s next state in release 1.2, which is 0 whenever status_read
# holds.

# The flop is the free spare flop nearest the low half's carry, and it holds
# the flag in the polarity of the RTL, so its QN is the flag inverted.

# clamp = sum_valid & (carry low | carry high)
cell no_carry    nor   A=net1451  B=net1225  Y=eco_no_carry
cell clamp       nor   A=_05373_  B=eco_no_carry  Y=eco_clamp

# clear = request & request_write & is_status & request_data[3]
cell status_hit  and   A=_06646_  B=_06730_  Y=eco_status_hit
cell write_bit3  nor   A=_05362_  B=_00813_  Y=eco_write_bit3
cell clear_n     nand  A=eco_status_hit  B=eco_write_bit3  Y=eco_clear_partial_n
cell clear       nor   A=eco_clear_partial_n  B=_05363_  Y=eco_clear

# saturated <= rst_n & (clamp | (saturated & ~clear))
cell kept        nor   A=eco_saturated_n  B=eco_clear  Y=eco_kept
cell next        mux   A1=net1293  A2=eco_clamp  B1=net1293  B2=eco_kept  Y=eco_saturated_next
cell flag        flop  D=eco_saturated_next  CLK=@leaf:clk  QN=eco_saturated_n  near=net1451

# STATUS bit 3 in the read mux: reg_rdata[3] takes the flag on a STATUS read
cell flag_out    inv   A=eco_saturated_n  Y=eco_saturated
cell read_bit3   mux   A1=eco_saturated  A2=_07598_  B1=_07755_  B2=_07755_  Y=eco_rdata3_next
pin u_regs.reg_rdata[3]$_SDFFE_PP0P_/D  eco_rdata3_next
