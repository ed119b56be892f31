# Settings of the functional ECO on the routed layout of release 1.0

# Repair margins for the new nets only. The flow's 30% slew margin and
# 0.1 ns of hold would send repair over hundreds of frozen nets that
# sign-off passed.
ECO_SLEW_MARGIN = 10
ECO_HOLD_MARGIN = 0.02

# Setup margin of the new paths, for the routes that the placement estimate
# does not see
ECO_SETUP_MARGIN = 0.3
