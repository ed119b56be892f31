r10: clock trees by cluster
===========================

After r09 the latest core_clk sinks arrived 3.56 to 3.86 ns after the pin at
ss, against 3.5 ns. The tree builder had built one tree across each gate's
whole region: gate 2 drives 1,405 registers and 12 SRAM clock pins spread
over 1.8 x 1.6 mm, and its tree was seven cells deep below the gate, with
nets of up to 0.27 pF. Every other branch was then delayed to gate 2's mean,
so its latest sinks set the insertion delay.

The trials below all started from the same placed database and were judged
at the clock tree stage with placement estimates, by the mean latency of each
cluster without OCV derates (``Cluster means`` in the stage log).

.. list-table::
   :header-rows: 1

   * - Structure
     - Latest cluster at ss (ns)
     - Cause
   * - clkbuf_16 taps at the middle of clusters of 200 to 400 sinks, fed
       from a driver and sector buffers beside the gate
     - 3.8 to 4.6
     - the driver's net carried up to 0.7 pF of trunk wire (1 ns slew), and
       the tree builder still added three cells below each tap
   * - the same with one driver beside the gate for each tap
     - 3.7 to 3.8
     - the long wire to the tap slowed its input edge, and three cells below
   * - one driver beside the root for each cluster, the tree builder
       building the whole cluster from there
     - 3.32 to 3.41
     - kept
   * - the same, after the RTL's storage gates changed the placement
     - 3.91
     - the photon buffer's four clock pins at the west end formed one
       cluster 1.9 mm from the gate
   * - clusters cut to at most 1,000 um, and a small far cluster's driver
       part of the way out
     - 3.39
     - kept; narrower limits (400 to 800 um) gave 3.6 to 4.0, because
       the split halves got deeper trees

The tree builder's options ``-no_insertion_delay``, ``-no_tree_balance`` and
a wider ``-max_skew`` changed nothing here. It pads shorter paths inside a
cluster with buffers of one load.

The clusters are balanced by delay buffers ahead of their drivers. At
placement they came within 0.15 ns of each other, but after routing and
extraction the balanced clusters were up to 0.2 ns later than the latest
natural one, because the placement estimate reads long clock wires slower
than extraction and the balancing buffers, on short wires, about the same.
The far cluster went the other way.

.. list-table::
   :header-rows: 1

   * - Routed, extracted, at ss
     - far driver halfway, balance to the latest
     - far driver a third of the way, balance to 0.15 ns below the latest
   * - core_clk insertion
     - 2.922 to 3.602 ns
     - 2.885 to 3.476 ns
   * - core_clk skew
     - 0.680 ns
     - 0.591 ns
   * - ts_clk, host_clk insertion
     - 2.36 ns, 2.14 ns
     - 2.35 ns, 2.11 ns
   * - clock check
     - FAIL
     - PASS

The second setting is kept (``CLOCK_FAR_SHARE = 0.35``,
``CTS_BALANCE_OFFSET = 0.15``). Both margins are small, 24 ps of insertion
and 9 ps of skew, and the offset is a calibration of the estimate against
extraction on this layout, not a property of the tree; a balance on
extracted or global-route parasitics would replace it. The final figures are
those of the run that ends this set (r12).
