r11: idle power
===============

The first idle power measurement ran on the layout of r09. The workload run
of the testbench was simulated on the routed netlist, and its activity in the
steady load window (55.9 to 184.9 us) and in the idle window that follows
(188.0 to 208.5 us, link up, no zone in process) was priced at ss and ff
with the extracted parasitics. Standard-cell power is the total without the
SRAMs.

.. list-table::
   :header-rows: 1

   * - mW
     - load, ss
     - idle, ss
     - load, ff
     - idle, ff
   * - clock tree
     - 6.321
     - 2.426
     - 8.584
     - 3.285
   * - sequential
     - 9.478
     - 3.588
     - 14.160
     - 5.393
   * - combinational
     - 4.580
     - 0.064
     - 5.812
     - 0.000
   * - standard cells
     - 20.379
     - 6.078
     - 28.557
     - 8.678

Idle took 29.8% of full load at ss and 30.4% at ff, against 15%. At idle
the four gated regions used 0.04 mW. The rest was the clock of registers that
never stop: the 528 stamp FIFO words on ts_clk (1.58 mW of flip-flops and
most of the ts_clk tree's 0.88 mW), 631 ungated core flip-flops (1.87 mW),
above all the zone records, registers and parser fields, and the ungated
tree (1.29 mW).

Three storage gates now stop those registers' clocks outside the cycles in
which they load (specification, Clock gating): one for the FIFO words on
ts_clk, one for the configuration registers, zone records and code-table
write fields, and one for the parser's holding register and write fields.
With the first two and the parser's write fields gated, on a layout between
r10's two routed trials, idle fell to 2.765 mW at ss and 3.704 mW at ff:
14.8% and 14.3%. The holding register and the code-table write fields were
then added, and r12 has the final figures.

The simulator does not count transitions into or out of X, and about 9% of
net time is X at full load, mostly behind the SRAM models' undefined read
data, so full-load power is a lower bound and the ratio an upper bound. The
SRAMs have a typical view only; their power is the same at both corners and
is left out of the ratio.
