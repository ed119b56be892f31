# Roles and cells of one spare gate cluster
SPARE_CLUSTER = inv_a sky130_fd_sc_hd__inv_2 inv_b sky130_fd_sc_hd__inv_2 nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 a21oi sky130_fd_sc_hd__a21oi_2 o21ai sky130_fd_sc_hd__o21ai_2 mux2 sky130_fd_sc_hd__mux2_2 xor2 sky130_fd_sc_hd__xor2_2 delay sky130_fd_sc_hd__dlygate4sd3_1 tie sky130_fd_sc_hd__conb_1 diode_a sky130_fd_sc_hd__diode_2 diode_b sky130_fd_sc_hd__diode_2 diode_c sky130_fd_sc_hd__diode_2

# Roles and cells of one spare flip-flop site: a flip-flop with reset and one
# with set, each beside a tie cell of its own (role <flip-flop>_tie), which
# keeps the tied nets a few microns long in crowded logic
SPARE_FLOP_SITE = reset sky130_fd_sc_hd__sdfrtp_2 set sky130_fd_sc_hd__sdfstp_2
SPARE_FLOP_TIE = sky130_fd_sc_hd__conb_1

# Clock trees that get spare flip-flop sites
SPARE_TREES = ungated gate1 gate2 gate3 gate4 ts host

# Farthest a logic cell or flip-flop may be from its spare (um, Manhattan)
SPARE_REACH = 200

# Farthest a spare flip-flop or a new leaf buffer may be from the leaf
# buffer whose net it hangs on (um, Manhattan)
SPARE_LEAF_DISTANCE = 20

# New leaf buffer, where a leaf can't take a site's flip-flops, and the
# largest arrival change that a leaf's slow-corner delay table may give
# for what its net gains (ns): 20 ps against release 1.1, less the 7.5 ps
# that sinks on untouched nets moved in run r21
SPARE_LEAF_CELL = sky130_fd_sc_hd__clkbuf_4
SPARE_LEAF_BUDGET = 0.012

# A new leaf net longer than this (um) takes the larger buffer: clkbuf_4
# left 13 spare clock pins over the 150 ps slew limit at tt on nets of 250
# to 360 um, and a spare on a 139 um net 22 ps past the core_clk skew
# target at ss (run r21)
SPARE_LONG_LEAF_NET = 100
SPARE_LONG_LEAF_CELL = sky130_fd_sc_hd__clkbuf_8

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
