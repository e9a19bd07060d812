# laypnr settings of the top level, kept in the database for every later stage

# The repairs would buffer every net into or over a tile against crosstalk,
# which no limit asks for. At the crossing of the channels that took some
# 3,900 buffers in global routing and overfilled the channels, so these
# cures are off.
set_signoff_parts -noise_cures 0
