# rslv_top clock trees

# Build both trees from LVT buffers, with the skew bounded so that the
# builder does not trade it for data-path slack. The core tree drives the
# top's registers, the staging macros and the partitions' clk pins, balanced
# against the insertion delay that the partitions' timing views give.
#
# Leaf clusters are kept within 40 um, so that every leaf net stays inside
# one strip or channel and none is strung across a partition. A tree with
# its own trunk buffers placed in the channels was balanced net by net and
# spread the arrivals over 374 ps, so the builder lays the upper levels too.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 30 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40

# Clock the port-input registers early
source flow/rslv_top/port_clock.tcl

# Stitch the chains again now that the leaves are known. The stitch at
# placement follows location alone, and a shift path between two leaves,
# or two gated subtrees, took most of the top's hold buffers.
source flow/common/scan_restitch.tcl
