# The change is in the row stages, which have no region. The feed valid ports got their repeaters in release 1.1's
# patch and keep them, so no port is tight here.
set eco_regions {}
set eco_tight_ports {}

# the cone finder names the patch's cells and nets with the same prefix
set eco_name_prefix $::env(ECO_NAME_PREFIX)

# The new flops feed the offer flops of their stage and take their lane's transfer, so they hang on the start leaf
# nearest to them. On a branch and leaf of their own they were clocked 86 ps late, which took twelve hold buffers
# on a path from the chain register and left it 1.3 ps short of setup at SS.
set eco_start_leaf_flops {chain*withheld*}

# New loads more than 15 um from a start flop or gate go behind a buffer beside it: an inverter of the new cone
# 46 um from row 1's chain register ready flop took that flop's output from 2.0 to 13.9 fF and 96 to 178 ps, and
# the start path to row 0's clock gate from +83.6 to +0.7 ps at SS in the flow's extraction.
set eco_start_load_reach 15
