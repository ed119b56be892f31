# Settings of the functional ECO on the routed layout of release 1.0

# Repair margins. Repair reaches only the new cells and the nets whose
# connections changed, since every other cell and net of 1.0 is held. Some
# of those nets detour by twice their length round the readout, so the slew
# margin is the flow's.
ECO_SLEW_MARGIN = 30
ECO_HOLD_MARGIN = 0.05

# Setup margin of the new paths, for the routes that the placement estimate
# does not see
ECO_SETUP_MARGIN = 0.3

# Most new flip-flops on one new leaf buffer of a clock tree: the leaves of
# 1.0 drive 5 to 29
ECO_LEAF_GROUP = 12
