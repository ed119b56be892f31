cdm_engine specification
========================

The ``cdm_engine`` block is the photon-timestamp code demultiplexer of one
zone column of a flash lidar receiver. Four coded emitters fire together, and
the sensor die streams the timestamps of detected photons into the block. For
every zone the block scores each photon against the four emitter codes, builds
one histogram per code, reassigns each photon's weight across the codes in a
second pass, and sends one result packet with the peak of each code to the
host fabric. The block is hardened flat in sky130hd and is instanced eight
times on the receiver die.

This document is the specification. What is visible at the ports and in the
registers, including every ordering rule, is in the interface description
(cdm_engine interface). The reference model in ``model/`` follows both
documents bit for bit.

Function
--------

Stream words
~~~~~~~~~~~~

Every 32-bit word on the timestamp port carries its type in bits 31:30.

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
     - Fields
   * - 00
     - photon
     - shot index 21:13 (0 to 511), fine time 12:0 in 125 ps steps
   * - 01
     - register write
     - address 29:24, data 15:0
   * - 10
     - code-table write
     - shot 20:12, code 11:10, offset 7:0
   * - 11
     - zone marker
     - bit 29 set for a zone start, clear for a zone end

Bits not listed are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Use
   * - 0x00
     - CODE_ENABLE
     - 3:0
     - 0xF
     - bit c enables scoring and reassignment of code c
   * - 0x01
     - PEAK_FIRST
     - 8:0
     - 0
     - first bin of the peak search
   * - 0x02
     - PEAK_LAST
     - 8:0
     - 511
     - last bin of the peak search
   * - 0x03
     - PEAK_MIN
     - 15:0
     - 0
     - smallest weighted count that is reported as a peak (release 1.1)

A write to any other address is ignored, and so are the unused data bits.
Registers are written in stream order and never stall the stream. When a zone
closes, it takes a copy of all four registers, and that copy is used for the
whole processing of the zone. A core reset restores the reset values.

PEAK_MIN was added in release 1.1 by an ECO on the routed layout of release
1.0 (see Releases). In release 1.0 a write to 0x03 is ignored, and a block of
release 1.1 with PEAK_MIN at 0 sends exactly the packets of release 1.0.

Zones
~~~~~

A zone is the photons between a start marker and an end marker. The parser
is either outside a zone or inside one.

* A photon outside a zone is dropped and counted in the outside counter,
  which saturates at 127.
* A start marker outside a zone opens a zone in the next free buffer half.
  The zone takes the outside counter, which then clears. If the half that is
  next in turn is not free, the parser stalls on the marker until it is.
* A photon inside a zone is stored at the next address of the half while
  fewer than 512 are stored. Later photons are dropped and counted in the
  zone's overflow counter, which saturates at 63.
* An end marker inside a zone closes it. The zone gets the next zone number
  (8 bits, counting from 0 after a core reset and wrapping at 256) and the
  register copy, and is queued for processing.
* A start marker inside a zone abandons the open zone and opens a new one in
  the same half. An abandoned zone gives no packet and uses no zone number.
  The new zone reports no photons dropped outside, so the outside count taken
  by the abandoned zone is lost.
* An end marker outside a zone is ignored.

The halves are filled alternately, starting with half 0 after a core reset,
and zones are processed in the order in which they closed. An abandoned zone
does not move the turn on.

Code table
~~~~~~~~~~

The code table holds four 8-bit emission offsets for each of the 512 shots.
Shot s uses byte c (bits 8c+7:8c) of word s for code c. A code-table write
replaces one byte. Before it is applied, the write waits in the parser, and
the stream behind it stalls, until no closed zone is queued or in one of its
two passes. A zone that is still open when the write arrives is scored with
the new table. A core reset keeps the table contents. The contents are
undefined after power-up, so the host writes the whole table before the
first zone.

Scoring (pass 1)
~~~~~~~~~~~~~~~~

Every stored photon of a zone is scored against all four codes, in order of
arrival. With the fine time f and the offsets o_c of the photon's shot, the
coarse time is t = f >> 4 (0 to 511, in 2 ns units) and the bin of code c is
b_c = t - o_c (-255 to 511). When b_c is at least 0 and code c is enabled,
the raw count of bin b_c in the histogram of code c is incremented and the
hit count h_c of the zone is incremented. Otherwise code c skips the photon in
both passes.

Each histogram word holds the raw count in bits 15:0 and the weighted count
in bits 31:16. Neither can exceed 512 in pass 1, so the raw count never
saturates.

Reassignment (pass 2)
~~~~~~~~~~~~~~~~~~~~~

The second pass reads the photons again in the same order and computes the
same bins. For each code c whose bin is valid, the background-subtracted
count is kept at 512 times scale,

.. code-block:: text

   n_c = max(512 * raw_c - h_c, 0)            19 bits
   S   = n_0 + n_1 + n_2 + n_3                21 bits

where raw_c is the final pass-1 raw count of the photon's bin and n_c is 0
for a code whose bin is not valid. The hit count over 512 would be almost
always 0 as an integer, which is why the scale is kept.

When S is 0, the photon changes nothing. Otherwise the reciprocal of S is
taken from a normalized mantissa:

.. code-block:: text

   p = floor(log2(S))                         0 to 20
   m = S >> (p - 8)   if p >= 8               256 to 511
       S << (8 - p)   otherwise
   R = floor(2**18 / m)                       513 to 1024
   w_c = min(128, (n_c * R) >> (p + 3))      0 to 128

and for each code c with a valid bin the weighted count of that bin becomes
min(0xFFFF, weighted + w_c). The product n_c * R has at most 30 bits. The
weight is 128 * n_c / S to within about one unit, and the formulas above
define it exactly. For example, a photon
whose raw counts are (40, 3, 2, 1) with hit counts (512, 470, 430, 400) has
n = (19968, 1066, 594, 112), S = 21740, p = 14, m = 339, R = 773 and weights
(117, 6, 3, 0).

Readout
~~~~~~~

After pass 2 the four histograms are swept from bin 0 to 511 together. Each
bin is read and then written with zero, so the histograms are clear for the
next zone. For each code the sweep keeps the first bin with the largest
weighted count among the bins from PEAK_FIRST to PEAK_LAST of the zone's
register copy, with the raw and weighted counts of that bin. When
PEAK_FIRST is greater than PEAK_LAST, the search window is empty and the code
reports bin 0 with zero counts.

A code whose peak has a weighted count below PEAK_MIN of the zone's copy is
reported as for an empty window: bin 0, raw count 0 and weighted count 0.
The comparison is unsigned over 16 bits, so a peak equal to PEAK_MIN is
reported as found, and PEAK_MIN = 0 never suppresses one. A disabled code
has a peak of weighted count 0, so any PEAK_MIN above 0 reports it with bin 0
instead of PEAK_FIRST. The threshold changes only the packet. The sweep,
its clearing of the bins and the zone's cycles are the same at every value.

Result packet
~~~~~~~~~~~~~

Every zone that closes gives one packet of nine words, an empty zone too: a
header, then two words for each code in the order 0 to 3.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 31
     - 1
   * -
     - 30:23
     - zone number
   * -
     - 22:16
     - photons dropped outside a zone before the zone's start marker
   * -
     - 15:10
     - photons dropped past 512 in the zone
   * -
     - 9:0
     - photons stored in the zone (0 to 512)
   * - peak word of code c
     - 31
     - 0
   * -
     - 30:29
     - c
   * -
     - 28
     - 0
   * -
     - 24:16
     - peak bin
   * -
     - 15:0
     - raw count of the peak bin
   * - weight word of code c
     - 31
     - 0
   * -
     - 30:29
     - c
   * -
     - 28
     - 1
   * -
     - 15:0
     - weighted count of the peak bin

Bits not listed are 0. Only a header has bit 31 set, so the host can find the
start of every packet.

Throughput
~~~~~~~~~~

The block takes one photon per cycle in each pass. The zone interval, from
the first pass-1 read of one zone to that of the next with the stamp port
saturated and the previous packet already confirmed, is 2n + 525 core_clk
cycles for a zone of n photons (n at least 1) at REASSIGN_CYCLES = 1, and
3n + 524 at REASSIGN_CYCLES = 2. An empty zone takes 524 cycles at either
setting. Back to back, even with result_ready high, the sweep of a zone
waits for the confirmation of the packet before it (Result FIFO and
confirmation), and the host needs at least nine host_clk cycles to read that
packet. Zones of fewer than 16 photons then take up to 542 cycles, or the
interval above where that is larger. A 512-photon zone takes 1,549 cycles
against the limit of 1,600 at REASSIGN_CYCLES = 1, and 2,060 cycles at 2,
which misses that limit and stays within the 2,150 cycles that the fallback
is allowed. The testbench measures the
interval between the last result words of consecutive 512-photon zones and
prints it as ``FIGURE zone_cycles N``.

Clocks, modes and resets
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
     - Setup uncertainty
   * - core_clk
     - 11.9 ns (84 MHz)
     - chip clock generator, TDC reference 672 MHz / 8
     - main clock
     - 0.357 ns
   * - ts_clk
     - 11.9 ns
     - forwarded with the timestamp bus
     - mesochronous, treated as asynchronous
     - 0.357 ns
   * - host_clk
     - 20.0 ns (50 MHz)
     - readout fabric
     - asynchronous
     - 0.600 ns
   * - scan_clk
     - 50.0 ns (20 MHz)
     - test pin
     - replaces all three in scan shift
     - 1.500 ns

Timing is signed off at the periods in the table. ts_clk has core_clk's
frequency, and the testbench also runs it 1.3% faster and 1.7% slower to
sweep its phase. It may be up to 25% slower (14.875 ns), in which case the
stamp port's rate is set by ts_clk. host_clk must not be faster than 50 MHz,
and the function, the reset handshakes and the minimum reset lengths hold
down to 40 MHz (25 ns), for the reason given under Resets.

Hold uncertainty is 0.05 ns for every clock. The setup and hold corner is
ss_100C_1v60 and the second hold corner is ff_n40C_1v95. Cell and net delays
carry 5% OCV derates, and the SRAMs, which have a typical view only, 10%.

Each functional clock passes a clock mux (``cdm_clock_mux``) that selects
scan_clk when test_mode is 1.

Modes
~~~~~

``func``
   test_mode and scan_en are 0, and core_clk, ts_clk and host_clk are
   defined.

``shift``
   test_mode is 1, only scan_clk is defined, and scan_en is an input timed on
   scan_clk, so that shift paths are timed and get hold repair.

In func the scan ports, and in shift the stamp and result ports, are false
paths, each with its reason in the constraints.

Test mode
~~~~~~~~~

With test_mode at 1, scan_clk drives every flip-flop and SRAM of the block in
place of core_clk, ts_clk and host_clk, and the three reset ports act on the
flip-flops directly. With scan_en at 0 as well, the block then works as in
func on scan_clk alone. After all three resets have been held low together
for at least 30 scan_clk cycles (1.5 us), which the pointer clears of Resets
take on scan_clk, it takes stamp words and sends packets exactly as in func, with both
handshakes on scan_clk, and the packet of a zone is the same. This is the
capture state of a scan test. The testbench runs one zone in it at the
50 ns scan_clk period.

Clock gating
~~~~~~~~~~~~

core_clk feeds four regional gates (``cdm_clock_gate``,
sky130_fd_sc_hd__sdlclkp_4 with its test enable on scan_en) and one ungated
branch.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Open while
   * - gate 1
     - photon buffer
     - a zone is open or a zone is in a pass
   * - gate 2
     - code table, scoring, four histogram banks
     - a pass, a sweep or a code-table write
   * - gate 3
     - reassignment
     - pass 2 and its drain
   * - gate 4
     - readout zone data and peak registers, result FIFO memory
     - a sweep, a packet write, or while a packet waits for confirmation
   * - ungated
     - intake parser and FIFO read side, registers, zone sequencer, gate
       enables, reset sequencer, readout sweep and packet control, result
       FIFO write pointer, photon read tags, synchronizers
     - always

Every enable is a register of the zone sequencer in the ungated region. An
enable rises one cycle before the first edge that its region needs, because
the gate's latch takes it during the low phase before that edge. It falls
only after the region's last access. Clearing an enable stops the region's
clock cleanly at any time, because the gate's latch is closed while the
clock is high.

The table below gives the edges that each region uses, counted in core_clk
edges as in the front end (edge 0 is the photon buffer's read of a photon).
A region's clock runs at every edge that it uses. Around a stretch of use it
may also run for a few edges, at most the number in the Before column ahead
of the stretch and the After column past it, and at no other edge.

.. list-table::
   :header-rows: 1
   :widths: 10 66 12 12

   * - Region
     - Edges used
     - Before
     - After
   * - gate 1
     - every photon-buffer access, and every edge while a zone is open in
       the parser
     - 3
     - 6
   * - gate 2
     - edges 1 to 4 of every photon read and edges 5 to 7 of a pass-2 read,
       every code-table and histogram-bank access, every edge while a
       code-table write waits in the parser, and the pass of an empty zone
     - 3
     - 12
   * - gate 3
     - edges 5 to 7 of every pass-2 read
     - 2
     - 2
   * - gate 4
     - every edge from the first read of a sweep to the third edge after
       its last read, and every edge from then until the readout has
       confirmed the zone's packet
     - 3
     - 6

The pass of an empty zone reads no photon, but the zone's start clears the
hit counters of gate 2, and the sequencer keeps gate 2 open for the ten
edges of the pass tail. When the zone is already closed, that tail follows
the last write of the previous sweep at once, which is why gate 2 may run up
to 12 edges past its last SRAM access. The clearing sweep after a core reset
has no packet, so gate 4 stops within 6 edges of its last read.

The readout confirms a packet at the third core_clk edge after the host
takes its last word, because the result FIFO's read pointer passes two
core_clk flip-flops and the readout acts at the edge after. The host_clk edge
of the last word counts at the core_clk edge just before it. Gate 4 may run
at those three edges, and its After column counts from the third.

Inside the ungated regions three storage gates of the same cell stop the
clock of registers that load only on an event, so that an idle link costs
little clock power. Idle standard-cell power must stay within 15% of the
workload's, and without them the ungated flip-flops and their trees took
about 30%.

.. list-table::
   :header-rows: 1

   * - Storage gate
     - Clock
     - Registers
     - Open while
   * - stamp FIFO memory
     - ts_clk
     - the 16 x 33 FIFO words
     - a word is pushed
   * - configuration records
     - core_clk
     - the three registers, both zone records, the active zone and its
       sweep copies, the code-table write fields
     - a register write, a zone end, a zone start, a sweep start or a
       code-table write
   * - parser fields
     - core_clk
     - the holding register and the address and data fields of photon
       buffer, register and code-table writes
     - a word is taken from the FIFO or consumed

Each storage gate opens in exactly the cycles in which its registers load,
so once the registers have been loaded, or cleared by a reset edge after
power-up, they hold the same values as on a free clock wherever they are
used. The write fields of the parser and the configuration keep their last
write between writes, and they are read only together with their strobes.

The photon buffer's read tags, which tell the code table that a read is
due, also run on the ungated clock. The internal reset can be low from
power-up with no edge at all, and a flip-flop behind a closed gate would then
keep its start value in an event-driven simulation. The readout's sweep and
packet control is a small state machine on the ungated clock. It must leave reset, and follow the host side's state, while
gate 4 is closed, and it is what keeps gate 4 open while a packet waits.

Resets
~~~~~~

Each domain has its own active-low reset port (core_rst_n, ts_rst_n,
host_rst_n). Inside the block every reset is sampled by two flip-flops of
each domain that needs it, for assertion and for release, so that no flag of a
running domain changes inside a setup window and no SRAM pin or gate enable
changes between clock edges. test_mode bypasses the synchronizers, so that the
reset ports control the flip-flops directly in test.

Core reset alone
   The core first blocks the stamp port: core_rst_n reaches the ts domain
   through two ts_clk flip-flops and drops stamp_ready, and the core waits
   until that state comes back through two core_clk flip-flops. It also waits
   for a packet write in progress to end (at most 9 cycles, bounded at 16
   cycles). It then clears the SRAM selects and the four gate enables
   synchronously, and one cycle later asserts the internal core reset, which
   clears every other core register asynchronously while the gated clocks are
   stopped. The stamp FIFO is flushed for as long as the internal reset is
   held. After the release the readout clears every histogram bin with one
   512-cycle sweep, and only then does stamp_ready rise. At nominal clocks
   this is 523 core_clk cycles after core_rst_n rises, within the two to
   three edges of each synchronizer on the way (core_clk for the release,
   ts_clk for the end of the sweep). Registers return to
   their reset values, queued and open zones are dropped, the code table is
   kept, and packets already written into the result FIFO are still
   delivered.

ts reset alone
   stamp_ready is low for as long as the reset is seen in the ts domain, and
   one ts_clk cycle more while the FIFO's clear request (below) falls. The
   stamp FIFO keeps the words that it holds, and the zones that they close are
   processed. The first word accepted after the reset carries a restart flag
   through the FIFO, and the parser then abandons any open zone before it
   handles the word. A zone cut by a ts reset is therefore never processed.
   The outside counter is kept.

Host reset alone
   result_valid is low while the reset is seen in the host domain. Two
   host_clk cycles after result_valid has dropped, the read side of the result
   FIFO starts to flush, and it stops flushing three host_clk cycles before
   the host side reports itself active again, so that the core always sees
   the inactive state before the flush and the active state after it. The
   core then sends again, from its header, the packet that it had not seen
   read completely. The host side turns inactive three host_clk edges after
   host_rst_n falls at the earliest, two for the synchronizer and one for its
   state, and by then the core has seen every word taken before the fall. A
   complete packet is therefore sent again only when its last word was taken
   after host_rst_n fell. The host never receives words without their
   header.

Resets together
   A FIFO's write side clears its pointer only after the read side has
   answered a clear request, and the read side answers only while it
   flushes for its own reset. The core raises the result FIFO's request 16
   core_clk cycles into a core reset request, at the end of the drain bound,
   and the ts side raises the stamp FIFO's request eight ts_clk cycles into a
   ts reset. The host side answers during its flush and then goes on
   following the write pointer, inactive and with result_valid low, until
   one host_clk cycle after the request has gone. The core answers while its
   internal reset is held, and the stamp FIFO's read side then goes on
   following the write pointer, with the FIFO read as empty, until one
   core_clk cycle after the request has gone. The rest of the core runs
   meanwhile, and the parser never reads a pointer that jumped or a word
   written before the clear. The extra cycle covers the cleared pointer and
   the end of the request crossing in either order. A request that meets no
   flush gets no answer, and both pointers keep their values, which agree
   because the read side has flushed to the write pointer. Either way neither side compares its pointer with one that
   jumped, and the pointers are known after power-up.

   A request stays low for at least 17 core_clk or nine ts_clk cycles
   between two resets. That is longer than the round trip of a request's
   end and of its answer's end through both synchronizers, at most five
   host_clk and three core_clk cycles (136 ns) for the result FIFO and five
   core_clk and three ts_clk cycles (95 ns) for the stamp FIFO, so an answer
   is never taken for that of an earlier request. The first bound is why
   host_clk must not be slower than 40 MHz.

   A request lasts as long as its reset, but the other side only follows
   the write pointer meanwhile, which it can do without loss because the
   side in reset sends nothing. When a core reset and a ts reset overlap so
   that the stamp FIFO's request is answered, stamp_ready rises at the later
   of 523 core_clk cycles after core_rst_n rises (Core reset alone) and the
   end of the clear handshake after ts_rst_n rises. The handshake takes
   three or four ts_clk edges until the request falls, four or five core_clk
   edges until the answer has gone, and three or four ts_clk edges until
   stamp_ready rises, 7 to 13 cycles in all at nominal clocks.

After any core or ts reset the parser is outside a zone and drops photons
until a start marker.

Every reset port must be held low for at least 400 ns, and after power-up
all three resets must be held low together for at least 500 ns. Every clock
must run while a reset is held. The power-up length is set by the result
FIFO's clear: up to three core_clk cycles for the synchronizer, 16 for the
drain bound, two to stop the SRAMs and raise the request, up to five
host_clk cycles until the host side has answered, and three core_clk cycles
until the core sees the answer and clears. That is at most 24 core_clk and
five host_clk cycles, 386 ns at nominal clocks and 411 ns with host_clk at
25 ns. The stamp FIFO's clear needs at most 23 core_clk and four ts_clk
cycles (322 ns). Outside power-up a clear that a shorter reset leaves out
does no harm, because the pointers agree, so 400 ns is set by the other
chains. A core reset needs at most 21 core_clk cycles (250 ns) until the
internal reset is asserted, including three ts_clk and three core_clk cycles
for the stamp-port handshake, and a host reset alone needs six host_clk
cycles (150 ns at 25 ns). The margins cover a ts_clk that is slower than its
nominal period by up to 25%.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock region
     - Contents
   * - cdm_intake
     - ts_clk and ungated core
     - stamp FIFO (16 x 33, Gray pointers), packet parser
   * - cdm_config
     - ungated core
     - registers, zone sequencer, gate enables, code-table write port, core
       reset sequencer
   * - cdm_photon_buffer
     - gate 1
     - two 512 x 32 SRAMs as a ping-pong, port 0 only
   * - cdm_code_table
     - gate 2
     - two 256 x 32 SRAMs (shots 0 to 255 and 256 to 511), port 0 only
   * - cdm_scoring, four cdm_hist_bank
     - gate 2
     - bin arithmetic, hit counters, four 512 x 32 SRAMs with both ports,
       increment and forwarding
   * - cdm_reassign
     - gate 3
     - background subtraction, reciprocal, four multipliers
   * - cdm_readout
     - gate 4 and ungated core
     - sweep, peak search, clear, packet build, confirmation and resend
   * - cdm_result_fifo
     - gate 4, ungated core and host_clk
     - 16 x 32 FIFO with Gray pointers, result port, host reset

The SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8 (six) and
sky130_sram_1kbyte_1rw1r_32x256_8 (two), each behind a wrapper. A macro
latches its inputs at the rising edge and drives its read data after the
falling edge, so read data are captured at the next rising edge. A read and a
write of one address at the same edge return an undefined word.

Front end
~~~~~~~~~

Both passes share one front end. Edge k below is counted from the edge at
which the photon buffer latches the photon's read address (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - photon buffer latches the read address
   * - 1
     - code tables latch the shot index, which comes straight from the photon
       buffer's read data through the ping-pong mux (a half-cycle path);
       the photon's fine time and shot bit 8 are registered
   * - 2
     - code data registered, the half selected by shot bit 8
   * - 3
     - each bank's read port (port 1) latches b_c, formed in cycle 2
   * - 4
     - bank data registered

Pass 1 forms the incremented raw count in cycle 4 and the bank's port 0
latches the write at edge 5. A read at edge 3 cannot see the writes of the
two photons before it (one latched at edge 3, which collides, and one at edge
4), so the increment compares its bin with those two writes and takes the
newest matching word. Pass-1 writes use the write mask to change only the raw
half.

Pass 2 forms n_c and S in cycle 4, p, m and R in cycle 5, and the four
weights and the saturating sums in cycle 6, and port 0 latches the write at
edge 7. Photon read to histogram write is therefore 5 cycles in pass 1 and 7
in pass 2, against the limit of 7. Four writes are in flight when a bank is
read in pass 2, so the bank keeps the last four writes, address and whole
word, and takes the newest matching one. The raw half of a collided read is
restored from that history too, because a same-edge collision corrupts the
whole word. Pass-2 writes use the write mask to change only the weighted half.

Zone schedule
~~~~~~~~~~~~~

For a zone of n photons (R = REASSIGN_CYCLES), with edges counted from the
first pass-1 read P1:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - pass 1 reads photon i
     - P1 + i
   * - pass 2 reads photon i
     - P2 + R i, with P2 = P1 + n + 2
   * - sweep reads bin b on port 1
     - S + b, with S = P2 + R (n - 1) + 8 (S = P1 + 8 when n = 0)
   * - sweep writes zero to bin b on port 0
     - S + b + 2
   * - next zone's first pass-1 read, at the earliest
     - S + 516
   * - packet words into the result FIFO
     - from S + 516, one a cycle, overlapping the next zone

The drain of two cycles after pass 1 makes the first pass-2 read come after
the last pass-1 write. The sweep starts after the last pass-2 write, and the
next zone's first bank read comes after the last zero write. The buffer half
is freed when pass 2 has read its last photon. The sweep of a zone also waits
until the previous packet has been confirmed (below). With result_ready high
that happens in time for every zone of 16 photons or more (see Throughput).

REASSIGN_CYCLES (1 or 2, default 1) sets the cycles per photon in pass 2. At
2 the same pipeline with its four multipliers reads a photon every second
cycle, so photon read to write stays at 7 cycles.

SRAM access
~~~~~~~~~~~

Each SRAM port is selected (csb low) only at the edges listed below. Edges
are counted as in the front end, from the photon buffer's read of a photon
(edge 0), or from the zone schedule's S for a sweep.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - SRAM
     - Port
     - Phase
     - Access
   * - photon buffer half
     - 0
     - zone open
     - one write per stored photon, at addresses 0, 1, 2 and on in stream
       order, all four bytes
   * -
     - 0
     - pass 1
     - reads of addresses 0 to n - 1 on consecutive edges
   * -
     - 0
     - pass 2
     - reads of addresses 0 to n - 1, the first of them three edges after
       the last pass-1 read and the others one every REASSIGN_CYCLES edges
   * - code table, both
     - 0
     - passes 1 and 2
     - a read at edge 1 of every photon read
   * -
     - 0
     - code-table write
     - one write of one byte (the code's mask bit) in the SRAM of shot bit
       8, never at edge 1 of a photon read
   * - histogram bank
     - 1
     - passes 1 and 2
     - a read of bin b_c at edge 3 of every photon whose bin is valid
   * -
     - 0
     - pass 1
     - a write of the same bin at edge 5, mask 0011 (raw half)
   * -
     - 0
     - pass 2
     - a write of the same bin at edge 7, mask 1100 (weighted half)
   * -
     - 1
     - sweep
     - reads of bins 0 to 511 at S to S + 511
   * -
     - 0
     - sweep
     - writes of zero to bins 0 to 511 at S + 2 to S + 513, mask 1111

Port 1 of the photon buffer and of the code table is never selected, and
port 0 of a histogram bank never reads. A half is read only by the passes of
the zone that it holds, and only one half is in its passes at a time. The
clearing sweep after a core reset reads and writes like the sweep of a zone.
The parser may fill one half while the passes read the other.

Result FIFO and confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout writes a packet only when it sees the result FIFO read empty
and the host side active, also for the first packet after a core reset, so
the FIFO never holds more than one packet of its own. It holds the packet
until it sees the result FIFO read empty after the packet's last word, with
the host side active throughout. Only then does it
start the next sweep. While it holds a packet, gate 4 stays open. If it sees
the host side inactive, it stops writing and, once the host side is active
again and the FIFO is empty, writes the packet again from its header.

Physical design
---------------

Size
~~~~

The first estimate for the block was 36,000 placed cells. The trial
synthesis, with REASSIGN_CYCLES = 1 and every function in place, gave about
13,000 cells (3,745 registers), so the planned size is corrected to 13,000
synthesized cells. The sign-off limit holds twice that, 26,000, and the size
check allows 1.5 times the setting. The frozen RTL synthesizes to 12,769
cells, and the routed block has 19,791 after scan, clock trees, repair,
taps and antenna diodes. Nothing is added to reach a size.

Floorplan
~~~~~~~~~

The core is 1.5 wide for 1 high, and its area is (standard-cell area + macro
area) / 0.46, from the trial synthesis. The eight macros cover 2.09 mm2 (six
683.1 x 416.54 um and two 479.78 x 397.5 um). The trial synthesis gives
0.153 mm2 of standard cells, so the core needs 4.87 mm2, which at 1.5 to 1
is 2,703 um wide. A macro row with its three channels needs 2,709 um, so the
core is widened to that: 2,709.4 x 1,789.8 um (46.2%), in a die of
2,739.8 x 1,827.8 um. Each macro row stands 120 um inside the core edge, and
that outer strip takes the banks' write ports and the logic that drives
them. The trunk between the rows is then about 700 um high. The macros stand in two rows
with a horizontal trunk between them that carries the data flow from west to
east. Each row holds, from west to east, a photon buffer, a code table and
two histogram banks, with channels of at least 60 um between macros. The
photon buffer and code table turn port 0 to the trunk. The histogram banks
turn their read port to the trunk. Seven of the nine read-address pins of a
512 x 32 macro sit on its end edge, so the read address of each histogram bank
runs through the channel beside the bank, and its tracks count in the channel
width. Signals route on met1 to met4, and the grid uses met4 and met5 with its
block pins on met5.

The intake sits at the west end of the trunk beside the stamp pins, scoring
beside the code tables, the histogram-bank logic and reassignment in the
trunk between the four banks, and the readout and result FIFO at the east end
beside the result pins. The clock, reset and scan pins sit in the middle of
the south edge.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit 49da63c on, the commit that added the storage
gates. The outline is fixed with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 2,739.76 x 1,827.84 um
   * - core
     - 2,709.40 x 1,789.76 um, lower-left corner at (15.18, 19.04) um
   * - utilization at the floorplan
     - 46.2% (0.153 mm2 of standard cells and 2.09 mm2 of macros)

A later change of function is an ECO on the routed database. Its RTL and
test changes are a patch that the Makefile applies to a copy, and the
outline, the pins and the macro places stay as they are.

Clock structure
~~~~~~~~~~~~~~~

The core_clk root is its clock mux, placed in the trunk above the clock pins.
The four regional gates, the two core_clk storage gates and the first buffer
of the ungated branch are driven directly by the mux, so every gate is one
level below the root. Each regional enable register sits beside its gate.
The stamp FIFO's storage gate stands beside the ts_clk mux in the same way.
The muxes are sky130_fd_sc_hd__mux2_8, because the core_clk mux drives seven
cells and a mux2_4 there cost about 0.1 ns.
Each clock pin has a clkbuf_16 just inside the core that drives the wire up
to its mux.

Below each gate, the ungated root buffer and each of the ts_clk and host_clk
muxes, one clkbuf_16 beside it drives a row of clkbuf_16 cluster drivers, one
for each compact cluster of at most 200 sinks and 1,000 um. The tree builder
builds each cluster's tree from its driver, with at most 0.15 ns of skew
inside it. A small cluster farther than 1,000 um from its root (the photon
buffer's clock pins at the west end) has its driver a third of the way out.
Clusters whose sinks arrive early get whole clkbuf_8 delay buffers ahead of
their drivers, as many as fit below the latest cluster's arrival without its
own balance buffers, so that no cluster is pushed past it. The balance runs
first on placement estimates, so that timing repair sees a nearly balanced
tree, and again on the final global routes, which track extraction from
cluster to cluster within about 0.02 ns where placement estimates scatter by
0.06 ns. Trees built by the tree builder across a whole region, and trunks
of clkbuf_16 out to taps in the middle of each cluster, both reached about
3.7 ns.

.. list-table::
   :header-rows: 1

   * - core_clk insertion at ss
     - Budget
   * - pin to mux, with the pin buffer
     - 0.8 ns
   * - gate and the buffer beside it
     - 0.6 ns
   * - cluster driver
     - 0.3 ns
   * - cluster tree (four to five cells)
     - 1.6 ns
   * - total
     - 3.3 ns of 3.5 ns

Gated and ungated subtrees are balanced together to 0.6 ns of skew. The
ts_clk and host_clk trees reach their registers within 3.0 ns and 0.5 ns of
skew. Insertion delay and skew are measured without the OCV derates.

Timing budgets
~~~~~~~~~~~~~~

SRAM read to register
   Read data leave about 6.5 ns into the cycle at ss (half a period, 0.53 ns,
   10% derate). After 0.357 ns of uncertainty, skew, OCV and the setup of a
   scan flip-flop about 3.9 ns remain, so a buffer or the capturing register
   sits within 100 um of every read-data pin, whose load limit is 27.6 fF.

Photon buffer to code table address
   The same 3.9 ns for the ping-pong mux and the wire between the two macro
   columns, which stand side by side.

Gate enable
   Launched at up to 3.5 ns of insertion and needed at the gate, which sees
   the clock at about 0.8 ns, so about 7 ns remain from the enable register to
   its gate.

Scan
~~~~

Every flip-flop is replaced with a scan flip-flop in eight chains, balanced to
within 10% and ordered by placement. With 3,745 flip-flops a chain holds 468
or 469. A chain that passes from one clock tree
to another gets a lockup latch (sky130_fd_sc_hd__dlxtn_1), and no chain ends
on the first stage of a synchronizer. The scan ports exist in the RTL, with
scan_out tied low until the chains are stitched.

Releases
--------

Release 1.0 is the block as described here without PEAK_MIN. Release 1.1
adds PEAK_MIN by a functional ECO on the routed layout of 1.0, so that the
outline, pins, macros, power grid, clock trees and every cell of 1.0 keep
their places. The RTL and testbench change is a patch under ``eco/``, which
the build applies to a copy of ``rtl/`` and ``tb/``, and the sources of 1.0
stay as they are.

The ECO synthesizes the patched copy with the same script and settings, and
compares it with the synthesis of 1.0 sink by sink. A sink is a register
input, a macro input, a clock-gate enable or an output port. Both netlists
are simulated with the same random values on the register outputs, macro
outputs and ports, and a sink whose value differs, or which is new, is
changed. Its cone is copied from the new netlist into the layout, down to
nets that the layout already has with the same values. Packing the new
threshold as the leading field of the zone record keeps the bit names of
the other fields, so that only the new registers and the 25 result-word bits
that carry peak fields change.

The new registers are scan flip-flops like the others. Those of one region
are split into groups of at most 12, and each group gets a new leaf buffer,
a copy of the region's nearest leaf buffer fed from the same net, so that
its insertion delay is that of a sibling leaf. Each group enters one scan
chain as a run, ahead of the nearest flip-flop of its clock tree, and each
chain grows by at most 9% of its length, so the chains stay within the 10%
balance. New cells go into free sites next to the cells that they connect,
with every cell of 1.0 locked. Logic of the old cones that drives nothing is
removed, and only the nets whose connections changed, with those that the
router moves aside, are routed again.

The readout compares each code's best weighted count with PEAK_MIN in two
registered byte halves (high byte above, high byte equal, low byte at or
above), because the count registers of a code lie along its histogram bank
and a single 16-bit compare missed setup after routing. The best counts are
final at least two edges before a burst sends its first peak word, so the
flags are always up to date.

Spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the function of release 1.1 and adds spare cells to the base
layers, so that a later change can be made in the metal layers alone. It is
an ECO on the routed layout of 1.1: no cell of 1.1 moves or changes size, and
every net whose connections do not change keeps its wiring.

The mix comes from the metal fixes that the spares must serve. A gate
cluster holds one cell for each kind of fix below, with a second inverter
because a polarity fix often needs one at each end of a net.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
   * - polarity of a signal or an enable
     - inverter (sky130_fd_sc_hd__inv_2)
   * - reset value of a state bit
     - spare flip-flop with reset or with set, or an inverter pair round a flip-flop
   * - gating term added to an enable or a condition
     - NAND2, NOR2, and AOI21 or OAI21 for an AND-OR term (nand2_2, nor2_2, a21oi_2, o21ai_2)
   * - select between two sources
     - MUX2 (mux2_2)
   * - compare of a field with a constant or another field
     - XOR2 (xor2_2) per bit, with NAND2 or NOR2 to combine
   * - hold fix on a new or rerouted path
     - delay cell (dlygate4sd3_1)
   * - antenna repair of a long new wire
     - three unconnected diodes (diode_2), one for each input of the largest gate in the cluster
   * - constants of the fix
     - tie cell (conb_1)

A cluster holds nine gates, a tie cell and three diodes. The gates' inputs
hang on the tie's low output, their outputs stay open, and every cell of a
cluster is dont_touch. Clusters stand on free sites of the logic rows so
that every logic cell has a cluster within 200 um (Manhattan), chosen by
a greedy cover of the logic cells (tie, fill, tap and diode cells count as
no logic) within 180 um of a cluster's point, since a cluster's cells
spread up to 46 um round it where the wiring of the port paths keeps them
off. The channels between macros take a cluster only for cells that nothing
else reaches. A scan-hop buffer or delay cell of the flip-flop sites that
no cluster reaches then gets a cluster of its own, in somewhat denser wiring
if need be. On the layout of 1.1 this gives 65 clusters, and one more for a
scan-hop buffer, with 594 gates, 2.9% of the 20,341 logic cells.

Each clock tree gets spare flip-flops: the ungated core_clk tree, the trees
of gates 1 to 4, ts_clk and host_clk. A site holds a scan flip-flop with
reset (sdfrtp_2) and one with set (sdfstp_2), each beside a tie cell of its
own that holds data low and reset or set off. Sites are chosen by a greedy
cover so that every flip-flop of a tree has a spare of the same tree within
200 um, among the free-running leaves of the tree (no gate of a unit, such
as the record, field or storage gate, above them). The spare flip-flops are
not dont_touch.

A site's clock must not move the sinks that its leaf already drives by
more than the 20 ps that release 1.2 allows against 1.1. A leaf net that
gains pins keeps its wiring and gains a stub (see below), so its sinks move
only by the load that it gains: the new clock pins and a stub about twice
as long as the new cells stand from the leaf buffer, at 0.2 fF per um. The
plan reads the slow corner's rise-delay table of the leaf's buffer at the
net's present load (1.1 to 1.4 ps per fF for clkbuf_16, 1.9 to 2.3 for
clkbuf_8, 3.2 to 3.9 for clkbuf_4 near 0.2 ns of input slew) and lets a
net gain only what stays within 14 ps. In run r24 the sinks of every leaf
that gained load moved at most 3.8 ps more than this estimate, so 14 ps
keeps them 2 ps inside the 20 ps. A site hangs on a leaf net directly only
where its flip-flops fit within 20 um of the leaf buffer and within that
budget, which a clkbuf_16 leaf can take. Elsewhere the site gets a new leaf
buffer beside a leaf, within 20 um, fed from that leaf's net: clkbuf_4
(2.1 fF) for a new leaf net of up to 100 um, clkbuf_8 (3.9 fF) beyond and
clkbuf_16 (7.5 fF) past 300 um, which keeps the 150 ps clock slew limit at
tt at the far end (run r21). A leaf may feed a new leaf where the held
wiring takes up to 65% of the tracks round it, since only the stub to the
new leaf's input is routed there; the new leaf keeps to 50%.

The new leaf is one level below its feeder, so its spares see the clock
later than the tree's other sinks, and they count in the skew. The plan
reads the clock arrival of every sink of 1.1 at ss from the clock report
and expects a spare's arrival to be the latest arrival among its feeder's
sinks, plus the 14 ps, plus the new leaf's delay: 0.33 ns and 0.5 ps per um
of new leaf net for clkbuf_4, 0.31 ns and 0.27 ps per um for clkbuf_8 (and
clkbuf_16, which has no figure of its own yet), the upper bound of the 36
new leaves of r24. The length is the way across and then up from the
feeder to the site, with each um through wiring that takes more than half
the tracks counted twice, since the router's way round the held wiring
made such nets up to twice as long. A site is kept only where that arrival
is at least 20 ps inside its clock's skew limit from the earliest sink of
1.1, and where the expected length is at most 400 um: a clkbuf_8 on a net
routed in 551 um through the readout arrived 65 ps later than expected and
gave 218 ps of clock slew at tt (run r26). A new leaf fed from the feeder's parent net instead made the router
lay the upper clock nets anew (run r21). With the parent net held and only
a branch routed to the new leaf, its wiring stayed, but the leaves below
that net slowed by as much again as the parent did, since their input slew
grew with it, and their sinks moved by up to 25.4 ps (run r25). Leaves that clock a register at a
port take no site, and a new leaf only within 3 ps, since their arrival is
the port's timing.

The places for new leaves' sites come from a greedy cover of the
flip-flops that no leaf's own site reaches, among places with room where
some leaf could feed a new leaf within these budgets. The cover keeps 15 um
of reach for the flip-flops to land beside a site's point, and the
flip-flops left just beyond reach after all get a second round, on a finer
grid and judged by where a site's flip-flops would land. Those still beyond
reach get a third round, in which a leaf in wiring that takes up to 95% of
the tracks, or a leaf that clocks only lockup latches or SRAM macros, may
feed a new leaf beside it, wherever the new leaf's own metal and pins keep
clear of the held wiring. The sites of that round keep to 50% like the
others. On the layout of 1.1 it adds one gate 4 site in the result FIFO,
fed from a leaf in wiring at 58% (runs r28 and r29). Gate 4 takes its
sites first, since the readout and the result FIFO have the least room,
then the ungated tree, gates 1 to 3, ts_clk and host_clk. The order in
which a tree's sites take the feeders decides how many are built, so for
up to six sites every order is tried and the one whose sites reach the most
flip-flops is kept.

The flip-flops that every tree's rounds leave beyond reach get a last
round of sites on siblings of leaves: a new leaf beside a leaf, fed from
that leaf's parent net, where every leaf on the parent net stays within its
budget. The parent nets are driven by clkbuf_16 at about 1.05 ps per fF,
and each leaf below sees the parent's change twice, once in its input
slew, so a clkbuf_4 sibling costs the leaves on that net about 7 ps (run
r25). Leaves of port registers keep their 3 ps. Siblings and their sites keep 50 um from
the clock input nets, since a sibling between the core_clk and ts_clk
input nets moved every ts_clk sink by 3.7 ps and stamp_ready by 5.1 ps
(run r30). The parent keeps its wiring. A branch from the leaf's input pin
to the sibling is routed as a net of its own in the first session, with the
parent's shapes at that pin left out of the held wiring, which otherwise
wall the pin in, and is then joined to the parent's entry in the DEF. Where
the branch reaches the pin by a via stack beside the parent's, its stack is
dropped and its met2 runs on to the parent's via, since two stacks 0.34 um
apart break the mcon and metal spacing rules (runs r30 and r31). These
sites take their chains last, so that they take no place that an earlier
site needed.

ts_clk and host_clk have few free-running leaves that can feed a new leaf
away from crowded wiring (two and one on the layout of 1.1), and they
stand 0.39 and 0.11 ns inside their 0.5 ns skew limit, where the core_clk
trees have 0.05 ns left. There a new leaf net keeps clkbuf_4 up to 200 um,
a new leaf is clkbuf_8
wherever its feeder can take it, and a later site hangs on such a clkbuf_8
too, up to three sites on one new leaf and 250 um of wire, counted as the
sum of the new leaf's distances to its sites. Three sites with 590 um on
one clkbuf_8 reached 188 ps of clock slew at tt, over the 150 ps limit, and
three with 420 um, routed in 611 um through the result FIFO, 221 ps (run
r26). A second buffer level, a clkbuf_4 beside the leaf that
feeds several new leaves, costs the leaf only 2.1 fF, but each level adds
about 0.28 ns at ss, and it put ts_clk's skew at 0.64 ns and host_clk's at
0.73 ns (run r23).

The spare flip-flops join the scan chains without changing the stitching of
1.1. Each site goes ahead of the nearest flip-flop of its clock in a chain
that stays no longer than the longest chain of 1.1 (508), taking the place
of a scan hop of its own. The hop is looked for within 80 um first, and
within 320 um at most, away from crowded wiring. The core_clk trees are one
tree for this purpose, since they are balanced together and 1.0 already
stitches across them. A flip-flop takes one site or run at most, and none
goes ahead of a chain's first flip-flop, whose scan input is a port, or
behind a synchroniser's first stage, which must feed its second stage
alone. Outside ts_clk no logic net is cut: a site takes only a scan hop
whose net feeds the next scan input and nothing else, since logic nets
routed again under the logic's load ran along the scan-enable tree and
moved scan_en by 7 ps (run r21). Every scan input in ts_clk's chains shares
its net with the FIFO's read multiplexers, so a ts_clk site takes the scan
input's place on such a net: the net must come straight from a register,
lie on no port path, and have no pin in crowded wiring. The spare's scan
input then takes a delay cell (dlygate4sd3_1) beside it, because the spare
is clocked a buffer later than the storage register that drives the net
and would otherwise miss hold at ff in shift.

Where no chain with room lies within 320 um, the site takes a buffered hop
to the nearest flip-flop of its clock in such a chain: each leg of more
than 320 um gets a buf_4 10 um from its driver, so that a spare's output
drives a short wire only, and one every 250 um after that, and the hop
runs only where the held wiring takes at most 80% of the tracks. A spare's
own output leg of more than 160 um through wiring that takes more than
half the tracks gets the first buf_4 alone, since the router's detours
there made 297 um into 558 um and 0.84 ns of slew against the 0.75 ns
limit (run r23). A sibling's site lies in an outer strip, from which the
way across and then up crosses a macro row, so its hop takes the shortest
of three ways: across then up, up then across, or across to a channel
between two macros of a row, along it and across again, with every buffer
off the macros and in wiring under 80%. A site that finds no chain by the
first way tries the other two as well. Bank 0's site in the bottom strip
reaches chain 7 through the channel between the two lower hist banks, and
the code table's site for ``read_valid`` reaches chain 2 (run r32).
host_clk's flip-flops all lie in the longest chain,
so the host_clk spares enter a core_clk chain as one run, ending on a
lockup latch (scan_lockup_spare_0) that opens while host_clk is low,
because host_clk arrives earlier than core_clk and the next flip-flop
would otherwise miss hold. Scan enable of a spare is tied high. The spare
then shifts in every mode and captures its scan input in functional mode,
and no scan-enable net of 1.1 gains a pin. A change that puts a spare to
use ties its data to the new logic, moves SCE to the scan enable of the
flip-flop that follows it, and keeps the chain.

Only the nets that gain or lose a pin are routed: the tie nets, the cut
scan hops and the new leaf and hop nets, and the leaf nets that gain a
spare or a new leaf. The last keep their wiring. They are routed first, in
a session of their own with every other net held as special wiring, in
which the router adds the way to the new pins; the stage fails if any old
shape of theirs is not covered afterwards. The new leaf nets follow in a
second session, and the other changed nets in a third, each with the nets
of the sessions before it held. Routed together with the scan and tie
nets, a new leaf net 88 um long was pushed round them to 421 um and put the
core_clk skew at 0.686 ns (run r26). Every other net keeps its
wiring, which the router takes as fixed metal. A spare therefore stands
only where its own met1 (pins and obstructions) keeps met1 spacing from
the held met1, and where every pin has a point on the routing grid whose
via pad, grown to met1's minimum area, keeps that spacing too, with room
for a via to met2. Spares stay out of places where the held wiring takes
more than half of the signal tracks, round which the router could only
detour, and 2 um clear of the wiring between the ports and their
registers. In the second session, long runs of held clock wiring keep one
extra spacing from the new wires, and the port paths and the clock trunks
above the leaves keep 0.8 um above met1, since new wires beside them added
coupling that moved port timing (runs r19 and r21). The port paths keep
0.8 um on met1 as well, and are followed 16 buffer levels from the port,
as deep as the scan-enable tree's worst path: a scan hop on met1 along its
ninth level added 1.3 fF and moved scan_en by 7.7 ps in shift (run r23).
Held wiring does not grow over a cell whose pin is routed in that session,
since the router then found no access point to a logic pin of a cut net.

The third session may leave a few nets in violation, up to 20, after two
router calls. They lose their wiring there and are routed in a fourth
session of their own, from new global routes, with every other net held as
it is and nothing widened. In run r29 a scan hop and a cluster's tie net
in the readout shorted in both calls of the third session, and again in
the fourth while the widened wiring was held, though the same two nets had
routed clean in r27 among the same cells. Held without the widening, they
routed clean, and the clock and port comparison against 1.1 shows what
they add.
New cells keep 2 um only from the first 8 levels, because 16 levels of the
scan-enable tree left a third of the sites without room.

Some flip-flops find no spare of their tree within 200 um. ts_clk's status
synchroniser near the clock root has only clkbuf_4 leaves of two or three
registers near it, with 17 to 25 ps, the lockup latch's leaf beside them
gives 28 ps, and the last round finds no sibling for them. The host_clk result registers and the last six gate 4 storage
registers of the result FIFO stand in wiring over 50% up to the east side
of the readout, where the nearest places with room lie just over 200 um
away and no host_clk feeder lies within 400 um of them. Nearer, the free
rows lie under the held met1 and met2 of 1.1, so a flip-flop there would
short to held metal or leave a pin without access. The host_clk leaves
there clock the result registers, which are port registers. One gate 3
register of the reassignment beside the result FIFO stands 202.5 um from
its nearest spare for the same reason. The figures stand in runs r27 to
r32.

Names: ``spare_<region>_<n>_<role>``, where the region is the unit round a
gate cluster or the tree of a flip-flop site, ``eco2_clock_leaf_<n>`` for
the new leaf buffers, ``scan_hop_spare_<n>`` for the buffers of long scan
hops, ``scan_hold_spare_<n>`` for the delay cells ahead of ts_clk spares,
and ``scan_lockup_spare_<n>`` for the lockup latch.

Pointer clears (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has the function of release 1.2 with the pointer clears of
Resets together, and is a functional ECO on the routed layout of 1.2. The
RTL and testbench change is a patch under ``eco/fix/``, applied after those
of 1.1 to a copy of ``rtl/`` and ``tb/``. The copy is synthesized again and
compared with the synthesis of 1.1 sink by sink, as for 1.1, which gives 22
new flip-flops and 168 gates in the changed cones, and the old cones' cells
that drive nothing are removed. The stamp FIFO's empty flag reaches the
enable of the parser's word register, so that register's cone is among
them. No cell of 1.2 moves or changes size, and
the spares stay where they are, unused.

The new flip-flops do not get leaf buffers of their own. Each group of at
most three, of one clock tree and within 150 um, hangs on the net of the
nearest leaf of that tree and moves beside it, so that the leaf net keeps
its wiring and only gains a stub, as the spare flip-flops of 1.2 do. The
legalizer does not see the held wiring, so every new cell then moves to the
nearest free site, with a free site on each side where there is room, from
which every signal pin can be reached past the held met1 and met2, by the
rule that placed the spares.

The changed nets are routed in the scratch sessions of the spare flow, with
every other net's wiring held. A net that only gained pins starts from its
old wiring, and the router adds the way to the new pins. Round the result
FIFO the new cells sit in wiring that held nets crowd, so the unchanged
signal nets whose wiring runs within 2 um of a new cell are routed again
with the changed nets, also starting from their old wiring, and held wires
are not widened in this release. Nets left in violation after three calls
go to the repair pass, together with the held signal nets that they meet or
that pass within 2 um of the violation. Where the repair pass still leaves
violations, the held signal nets within 2 um of them join it and it runs
again, three times at most. Clock nets keep their wiring through these
passes. A last stage repairs the slew and capacitance of the new cells on
the extracted wiring, with every cell of 1.2 locked, and the router then
moves the wiring it needs round the repairs, some clock nets included.
