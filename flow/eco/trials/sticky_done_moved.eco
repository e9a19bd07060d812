# ECO trial, not a design change: the sticky copy of tile_done of
# sticky_done.eco plus one cell moved along its row into the filler beside
# it. The frozen check must reject the move.
cell done_n     inv   A=tile_done  Y=eco_done_n
cell seen_next  aoi   A1=eco_seen_n  A2=eco_done_n  B=core_rst_n$_DFF_P_/QN  Y=eco_seen_next
cell seen       flop  D=eco_seen_next  CLK=@leaf:clk  QN=eco_seen_n
cell seen_out   inv   A=eco_seen_n  Y=eco_seen
move @free 0.162
