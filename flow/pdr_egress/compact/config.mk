# Egress partition, compact variant

# Outline
# 900 um wide and 457 rows tall, for the cell area of the smaller clock trees at 54%
# (specification, Compact outline). The payload channel is cut to 218 um, since at 259 um
# placement filled it with control logic, and global routing overflowed beside bank 0 (run
# record r31).
export DIE_AREA = 0 0 900.00 1742.58
export CORE_AREA = 45.60 7.56 894.72 1735.02
export CONTROL_HEIGHT = 1038

# Clock trees
# Leaves of at most eight sinks within 60 um on an sg13g2_buf_8, branches of sg13g2_buf_8 one
# buffer every 400 um, and no dummy loads (specification, Clocking). sg13g2_buf_4 leaves gave
# 0.13 ns more insertion and twice the tails at the tree step (run record r30).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 400 -root_buf sg13g2_buf_8 -dont_use_dummy_load -balance_levels \
  -sink_clustering_max_diameter 60 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_8
export POST_CTS_TCL = $(EGRESS_DIR)/compact/clock.tcl
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_DELAY_CELL = sg13g2_buf_8

# Insertion and spread of clk_core (compact/balance.tcl; specification, Clocking)
export CLOCK_BALANCE ?= 1
export CLOCK_UPSIZE_CELL ?= sg13g2_buf_16
export CLOCK_PORT_BUFFERS ?= clk_core clk_half clk_quarter
export CLOCK_UPSIZE_CAP ?= 0.12
export CLOCK_PAD_CELL ?= sg13g2_buf_2
export CLOCK_PAD_STEP ?= 0.1
export CLOCK_PAD_ROUNDS ?= 6
export CLOCK_LATE_QUANTILE ?= 0.995
export CLOCK_SPREAD_TARGET ?= 0.2
