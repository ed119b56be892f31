r14: cluster balance on global routes
=====================================

Up to r13 the clusters of each clock were balanced once, at the clock tree
stage, on placement estimates, to a point ``CTS_BALANCE_OFFSET`` = 0.15 ns
before the latest cluster. That offset was fitted against extraction on the
r10 layout. This run measures how each kind of parasitics places the
clusters against extraction, and moves the balance to the global routes.

Estimates against extraction
----------------------------

We read the mean ss arrival below every cluster driver of the r13 layout
with the procedures of ``flow/clock_balance.tcl``, without OCV derates.
Placement estimates and global-route parasitics were taken on
``6_cts.odb``, ``7_global_route.odb`` and ``8_route.odb``, and extraction
from ``8_route_ss.spef``. For the first global route we used the round 0
means of trial 1 below, which starts from the same ``6_cts.odb``. The
table gives each estimate less extraction, over the 23 core_clk clusters.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean (ns)
     - Std. dev. (ns)
     - Lowest to highest (ns)
   * - placement estimate
     - -0.003
     - 0.060
     - -0.081 to +0.133
   * - first global route, before repair
     - +0.083
     - 0.017
     - +0.049 to +0.113
   * - final global route
     - +0.047
     - 0.023
     - +0.014 to +0.110

Placement estimates and the final global route read the wire from the pin
to each driver input alike, 0.01 to 0.04 ns late for every cluster. The
scatter lies inside the cluster trees. The placement estimate reads the far clusters of gate 1
(long wires, few sinks) up to 0.13 ns late and the large dense clusters of
gate 2 to gate 4 up to 0.08 ns early. A common offset does no harm to a
balance, but this scatter does. So the old offset had to cover the gap
between the latest cluster's error (-0.04 ns at gate 2) and the largest one
(+0.13 ns), and that gap depends on how long each cluster's wires are on the
layout at hand. Global routes scatter less than half as much, and the same
holds on the new layout (+0.077 ns mean, 0.023 std. dev.). For ts_clk every
estimate is a near-common offset (placement +0.09 to +0.11 ns, global
routes 0.00 to +0.02 ns).

Why a balance on global routes climbed
--------------------------------------

Trial 1 ran the old balance on global-route parasitics after the first
global route, with no offset and incremental routing between rounds.

.. code-block:: text

   Cluster means of core at ss: 2.864 to 3.212
   Cluster means of core at ss: 3.045 to 3.256
   Cluster means of core at ss: 3.114 to 3.291
   ...
   Cluster means of core at ss: 3.298 to 3.466

A balance buffer adds 0.23 to 0.25 ns at ss, but a cluster was left alone
only within CTS_BALANCE_STEP = 0.15 ns of the latest one. A cluster just
outside that window was pushed past the latest. The next round took it as
the new target, so the target rose with every round and had not settled
after the eight allowed. Routed and extracted, core_clk then reached 3.419
ns. With the 0.15 ns offset the window was 0.30 ns wide, more than one
buffer, which is why the placement balance never climbed. We did not rerun
the earlier try, but the same climb over more rounds would account for its
3.79 ns.

The new balance
---------------

``balance_clusters`` now sets each clock's target once, in its first
round, at the latest arrival that any cluster would have without its
balance buffers. Each cluster then gets as many whole clkbuf_8 buffers as
fit below that target. The delay of a buffer is measured on those already
placed. Where there are none yet, the earliest cluster gets one first. Every
round measures again and adds or removes buffers to match. The count
settles after one to three rounds of changes.

It runs twice. At the clock tree stage it works on placement estimates, so
that the repairs there see nearly balanced clusters. At the global-route
stage it runs again after the second global route, on that route's
parasitics, with incremental routing of the changed nets. Then setup and
hold repair follow, also routed incrementally. In trial 3 this second
balance ran before the repair instead. The later global route from scratch
then took gate2_cluster6287's driver wire on a detour (0.151 pF of wire on
the first route, 0.256 pF on the second). That cluster then read 3.253 ns
on the final route against its target of 3.134 ns, and set core_clk's
insertion at 3.199 ns once extracted. A balance on the final global route
sees such a detour. ``CTS_BALANCE_OFFSET`` and
``CTS_BALANCE_STEP`` are gone.

Results
-------

All figures come from ``8_route_clocks.rpt`` and ``8_route_timing_func.rpt``
at ss on the extracted layout, without OCV derates for the clocks. r13 is
the same placement with the old balance. The second pair of columns is
another placement (``PLACE_DENSITY=0.60``) run through the old flow and the
new one.

.. list-table::
   :header-rows: 1

   * - At ss
     - r13
     - r14
     - Density 0.60, old
     - Density 0.60, r14
   * - core_clk insertion (ns)
     - 2.796 to 3.147
     - 2.860 to 3.125
     - 2.839 to 3.224
     - 2.980 to 3.228
   * - core_clk skew (ns)
     - 0.351
     - 0.265
     - 0.385
     - 0.248
   * - core_clk cluster means (ns)
     - 2.810 to 3.131
     - 2.869 to 3.111
     -
     -
   * - ts_clk insertion, skew (ns)
     - 2.376, 0.239
     - 2.397, 0.107
     - 2.347, 0.172
     - 2.342, 0.159
   * - host_clk insertion, skew (ns)
     - 2.187, 0.058
     - 2.176, 0.055
     - 2.413, 0.075
     - 2.422, 0.076
   * - setup, hold at ff (ns)
     - +0.440, +0.121
     - +0.492, +0.116
     - +0.387, +0.115
     - +0.469, +0.112
   * - balance buffers
     - 41
     - 45
     -
     -
   * - router violations
     - 0
     - 0
     - 0
     - 0

The balance after the final global route changed 9 buffers. The repair that
follows it added 37 hold buffers for 9 endpoints. At global route, 89 tracks
on 84 edges ended over the reserve (r13 232 on 222). No net breaks the
antenna rule after detailed routing. The clock check passes, and
``make test-check-clocks`` still fails on its 1.0 ns limit, as it must.

Commands
--------

.. code-block:: text

   make cts global-route route BUILD_DIR=build/hC/flow THREADS=4
   make check-clocks BUILD_DIR=build/hC/flow
   make test-check-clocks BUILD_DIR=build/hC/flow
   make route BUILD_DIR=build/hC/d1 THREADS=4 PLACE_DENSITY=0.60

The first command reran synthesis, floorplan, grid and placement because
``flow/config.mk`` had changed, and the placed database came out identical
to r13's. The second placement started from copies of the grid stage. Its
old-flow column ran the clock tree and global-route scripts of d160f24 on
the same placed database. The cluster means and the trials (1: old balance on
global routes, 3: balance before the repair) came from stage scripts run on
copies of the databases, outside the repository.

Verdict
-------

We keep the balance on global routes. Every clock meets its target with
margin: core_clk reaches 3.125 ns against 3.35 ns with 0.265 ns of skew
against 0.5, and ts_clk and host_clk stay under 2.4 ns. The layout routes
clean, and setup and hold hold at the flow's figures. A derivative needs
no new calibration, but its clock check must still be read. The balance
works in whole buffers of about 0.24 ns, so cluster means spread by up to
that much.

Not checked: we made no sign-off run on the new layout, so sign-off slack
(r13: +0.62 ns setup, +0.12 ns hold), antenna, DRC and LVS are still open
for it. The flow's own figures above are from its extraction.
The sign-off run r15 then rebuilt this flow on a clean clone, to the same
clock figures, and passed every check of the layout (setup +0.641 ns, hold
+0.111 ns, antenna, DRC and LVS).
