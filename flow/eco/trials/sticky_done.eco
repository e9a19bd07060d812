# ECO trial, not a design change: a sticky copy of tile_done, set while
# tile_done is high and cleared by the core reset. The flop holds the flag
# inverted, since SDFHx1 has only QN.
cell done_n     inv   A=tile_done  Y=eco_done_n
cell seen_next  aoi   A1=eco_seen_n  A2=eco_done_n  B=core_rst_n$_DFF_P_/QN  Y=eco_seen_next
cell seen       flop  D=eco_seen_next  CLK=@leaf:clk  QN=eco_seen_n
cell seen_out   inv   A=eco_seen_n  Y=eco_seen
