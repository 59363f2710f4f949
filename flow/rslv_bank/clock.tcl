# rslv_bank clock tree

# Build the tree from LVT buffers, with the skew bounded so that the builder
# does not trade it for data-path slack. Port registers must sit within
# 30 ps of the mean arrival.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 \
  -sink_clustering_size 24
