# the tree is routed on M4 to M7: price it by M5, not by the kit's average clock wire
set_wire_rc -clock -layer M5

# core_clk enters at the head of the spine and its trunk runs south down the spine's centre line, where
# the row stages and the six slices' clock pins sit. The slices' clock pins are sinks whose own tree
# latency comes from their timing views, so the top balances its registers against the slices' registers
# and not against their pins.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -max_skew 25 \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40
