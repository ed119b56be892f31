# Settings of the ECO of release 1.3 on the routed layout of release 1.2

# Names of the new gates and nets
FIX_PREFIX = eco3_

# The new flip-flops of one tree lie in up to three places along the trunk
# (the stamp FIFO, the core reset and the result FIFO), so the flip-flops
# that share a leaf lie within 150 um of each other
FIX_LEAF_SPAN = 150

# Most new flip-flops on one leaf net of 1.2: each leaf keeps its wiring and
# gains a stub to them, so few, to keep its sinks' clock arrival
ECO_LEAF_SHARE = 3

# Calls of the router on each pass of the held routing. Round the result
# FIFO the calls after the third changed nothing (run r33), and what is left
# goes to the repair pass.
FIX_ROUTE_CALLS = 3

# Unchanged signal nets whose wiring runs within this distance (um) of a new
# cell are routed again with the changed nets, from their old wiring
FIX_RELEASE_GROW = 2.0

# Held signal nets within this distance (um) of a violation that the rest
# pass leaves go to the repair pass with its nets, routed again from their
# old wiring. Where the repair pass's calls still leave violations, the held
# signal nets within the same distance of them are routed anew, for up to
# FIX_REPAIR_ROUNDS rounds of calls in all.
FIX_REPAIR_REACH = 2.0
FIX_REPAIR_ROUNDS = 3
