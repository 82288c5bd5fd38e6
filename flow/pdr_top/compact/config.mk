# Top level, compact variant

# Local trees
# Leaves of at most eight registers within 60 um on an sg13g2_buf_8, branches of sg13g2_buf_8
# one buffer every 400 um, and no dummy loads, as in the partition (specification, Clocking).
export CTS_BUF_DISTANCE = 400
export LOCAL_CTS_ARGS = -sink_clustering_max_diameter 60 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load

# Lookup channel
# On the shorter top, global routing overflowed beside table SRAM 1, where the entry registers
# take its data (641 tracks after five iterations), and then stopped with GRT-0183 in its maze
# routing (run record r32). The outline is set by 1.6:1, so the channel can grow without
# growing the die.
export LOOKUP_CHANNEL = 100
