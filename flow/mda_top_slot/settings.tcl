# The change is in the row stages, which have no region, and no port is tight.
set eco_regions {}
set eco_tight_ports {}

# the cone finder names the patch's cells and nets with the same prefix
set eco_name_prefix $::env(ECO_NAME_PREFIX)

# the new flops take their lane's transfer and feed their stage's arbiter, so they hang on the nearest start leaf
set eco_start_leaf_flops {chain*took*}

# new loads far from a start flop or gate go behind a buffer beside it, as in release 1.3
set eco_start_load_reach 15

