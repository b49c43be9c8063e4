# the tree is routed on M4 to M6: price it by M5, not by the kit's average
# clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5

# the skew bound keeps the port registers within the sign-off window (5% or 30 ps)
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -max_skew 25 \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40
