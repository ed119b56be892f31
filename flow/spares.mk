# Roles and cells of one spare gate cluster
SPARE_CLUSTER = inv_a sky130_fd_sc_hd__inv_2 inv_b sky130_fd_sc_hd__inv_2 nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 a21oi sky130_fd_sc_hd__a21oi_2 o21ai sky130_fd_sc_hd__o21ai_2 mux2 sky130_fd_sc_hd__mux2_2 xor2 sky130_fd_sc_hd__xor2_2 delay sky130_fd_sc_hd__dlygate4sd3_1 tie sky130_fd_sc_hd__conb_1 diode_a sky130_fd_sc_hd__diode_2 diode_b sky130_fd_sc_hd__diode_2 diode_c sky130_fd_sc_hd__diode_2

# Roles and cells of one spare flip-flop site: a flip-flop with reset and one
# with set, each beside a tie cell of its own (role <flip-flop>_tie), which
# keeps the tied nets a few microns long in crowded logic
SPARE_FLOP_SITE = reset sky130_fd_sc_hd__sdfrtp_2 set sky130_fd_sc_hd__sdfstp_2
SPARE_FLOP_TIE = sky130_fd_sc_hd__conb_1

# Clock trees that get spare flip-flop sites, in the order in which they
# take the free sites: gate 4 first, since the readout and the result FIFO
# have the least room left, and a site of another tree there would leave
# gate 4's flip-flops without one
SPARE_TREES = gate4 ungated gate1 gate2 gate3 ts host

# Farthest a logic cell or flip-flop may be from its spare (um, Manhattan)
SPARE_REACH = 200

# Farthest a spare flip-flop or a new leaf buffer may be from the leaf
# buffer whose net it hangs on (um, Manhattan)
SPARE_LEAF_DISTANCE = 20

# New leaf buffer, where a leaf can't take a site's flip-flops, and the
# largest arrival change that a leaf's slow-corner delay table may give
# for what its net gains (ns). In run r24 the sinks of every leaf that
# gained load moved at most 3.8 ps more than this estimate, so 14 ps
# keeps them 2 ps inside the 20 ps allowed against release 1.1.
SPARE_LEAF_CELL = sky130_fd_sc_hd__clkbuf_4
SPARE_LEAF_BUDGET = 0.014

# A leaf may feed a new leaf where the held wiring takes up to this share
# of the tracks around it, above SPARE_WIRE_LIMIT, since only the short
# stub to the new leaf's input is routed there. The new leaf itself keeps
# to SPARE_WIRE_LIMIT.
SPARE_FEED_WIRE_LIMIT = 0.65

# Flip-flops still beyond reach after that get a last round, in which a leaf
# in wiring up to this share, or one that clocks scan lockup latches or SRAM
# macros alone, may feed a new leaf beside it, wherever the new leaf's own
# metal and pins keep clear of the held wiring. Its sites keep to
# SPARE_WIRE_LIMIT.
SPARE_CROWDED_FEED_LIMIT = 0.95

# Flip-flops beyond reach after that get sites on siblings of leaves, new
# leaves fed from a leaf's parent net. A sibling and its site keep this far
# (um) from the clock input nets, between the clock pins and the clock
# muxes: one beside a leaf 18 um from the ts_clk input net, with its branch
# and new leaf net crossing the input nets, moved every ts_clk sink by
# 3.7 ps and stamp_ready's slack by 5.1 ps (run r30)
SPARE_ROOT_KEEP_OFF = 50

# A new leaf net longer than this (um) takes the larger buffer: clkbuf_4
# left 13 spare clock pins over the 150 ps slew limit at tt on nets of 250
# to 360 um, and a spare on a 139 um net 22 ps past the core_clk skew
# target at ss (run r21)
SPARE_LONG_LEAF_NET = 100
SPARE_LONG_LEAF_CELL = sky130_fd_sc_hd__clkbuf_8

# Past this length (um) a new leaf in the core_clk trees takes clkbuf_16:
# a clkbuf_8 on a 374 um net gave 198 ps of clock slew at tt (limit 150),
# and one on 290 um stayed within 129 ps (r23, r24)
SPARE_LONGEST_LEAF_NET = 300
SPARE_LONGEST_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16

# Clock delay of a new leaf at ss, from its feeder's sinks to its spares
# (cell, ns, ns per um of new leaf net): the upper bound of the 36 new
# leaves of run r24, 265 to 375 ps over nets of 24 to 331 um. clkbuf_16
# has no figure of its own yet and takes clkbuf_8's.
SPARE_NEW_LEAF_DELAY = sky130_fd_sc_hd__clkbuf_4 0.33 0.0005 sky130_fd_sc_hd__clkbuf_8 0.31 0.00027 sky130_fd_sc_hd__clkbuf_16 0.31 0.00027

# The router's way round the held wiring stretches a new leaf net where it
# crosses crowded wiring, so the delay above is taken with each um across
# wiring over SPARE_WIRE_LIMIT counted this many times. With the new leaf
# nets routed ahead of the others, 34 new leaves of run r26 arrived at
# most 6 ps later than this gives, inside SPARE_SKEW_MARGIN; one more,
# routed in 551 um through the readout, 65 ps later, and the plan's limit
# of 400 um on the length so counted now keeps such a net out.
SPARE_DETOUR = 2.0

# The specification's skew limits (ns), which a spare's expected arrival at
# ss keeps from the earliest sink of its clock in release 1.1, less a margin
SPARE_SKEW = core_clk 0.60 ts_clk 0.50 host_clk 0.50
SPARE_SKEW_MARGIN = 0.02

# The same for a leaf that clocks a register at a port (ns): 5 ps against
# release 1.1, less what the port paths moved otherwise in run r21
SPARE_PORT_BUDGET = 0.003

# ts_clk and host_clk stand 0.4 and 0.1 ns inside their skew limit, where
# the core_clk trees have none to spare, so a new leaf there keeps the
# smaller buffer up to this length (um), which the clock slew limit allows
SPARE_EARLY_TREES = ts host
SPARE_EARLY_LONG_LEAF_NET = 200

# Trees whose chains may give a spare a logic net's scan input: ts_clk's
# scan inputs all share their nets with the FIFO's read multiplexers
SPARE_CUT_TREES = ts

# Delay cell ahead of a spare that takes a logic net's scan input, whose
# later clock would miss hold at ff in shift
SPARE_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd3_1

# Spare gates as a percentage of the placed logic cells, lower and upper bound
SPARE_SHARE = 1.5 3.0

# Spares keep out of places where the held wiring takes more than this share
# of the signal tracks, since the router can only add wires there around it
SPARE_WIRE_LIMIT = 0.5
