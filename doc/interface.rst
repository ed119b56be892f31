cdm_engine interface
====================

The ``cdm_engine`` block talks to the outside world through two streaming
ports and a test port. The sensor die sends photon timestamps, configuration
and zone markers as 32-bit words on the timestamp (stamp) port, clocked by
ts_clk. The block returns one result packet of nine words per zone on the
result port, clocked by host_clk. Everything in between runs on core_clk, and
each port crosses into it through a small asynchronous FIFO. There is no
register read port. All configuration is written in-band on the stamp port,
and its effect is seen only in the packets.

The arithmetic behind a packet (scoring, reassignment and peak search) is
defined in the cdm_engine specification, section Function. This document
covers what a testbench drives and checks at the pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 11 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing at the pin
   * - core_clk
     - in
     - 1
     -
     - south
     - 11.9 ns period (84 MHz)
   * - ts_clk
     - in
     - 1
     -
     - south
     - 11.9 ns period, mesochronous with core_clk and treated as
       asynchronous
   * - host_clk
     - in
     - 1
     -
     - south
     - 20.0 ns period (50 MHz), asynchronous
   * - scan_clk
     - in
     - 1
     -
     - south
     - 50.0 ns period, used in shift only
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - active low, at least 400 ns, held high in shift
   * - ts_rst_n
     - in
     - 1
     - async
     - south
     - active low, at least 400 ns, held high in shift
   * - host_rst_n
     - in
     - 1
     - async
     - south
     - active low, at least 400 ns, held high in shift
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in shift
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - 0 in func, arrives 0 to 10.0 ns after scan_clk in shift
   * - scan_in
     - in
     - 8
     - scan_clk
     - south
     - arrives 0 to 10.0 ns after scan_clk in shift
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - output delay 10.0 ns in shift, tied low until the chains are stitched
   * - stamp_data
     - in
     - 32
     - ts_clk
     - west
     - arrives 0.6 ns min and 5.4 ns max after ts_clk
   * - stamp_valid
     - in
     - 1
     - ts_clk
     - west
     - arrives 0.6 ns min and 5.4 ns max after ts_clk
   * - stamp_ready
     - out
     - 1
     - ts_clk
     - west
     - output delay 5.4 ns
   * - result_data
     - out
     - 32
     - host_clk
     - east
     - output delay 8.0 ns
   * - result_valid
     - out
     - 1
     - host_clk
     - east
     - output delay 8.0 ns
   * - result_ready
     - in
     - 1
     - host_clk
     - east
     - arrives 0 to 8.0 ns after host_clk

Timing is signed off at the periods in the table. ts_clk has core_clk's
frequency, within the 1.3% by which the testbench runs it faster to sweep
its phase, and it may be up to 25% slower (a period of up to 14.875 ns), in
which case the stamp port takes words at the rate of ts_clk. host_clk must
not be faster than 50 MHz, and it may be as slow as 40 MHz (25 ns), a range
over which the function, the reset handshakes and the minimum reset lengths
hold.

The clock, reset and scan pins sit in the middle of the south edge, the stamp
port on the west edge and the result port on the east edge.

Input times are the arrival at the pin after the edge of the port's clock at
the clock pin. Output delays are the external setup time before the next edge,
with an external hold time of 0 ns. For example, stamp_ready must settle at its
pin within 6.5 ns of the ts_clk edge at the ts_clk pin, and result_data within
12.0 ns of host_clk. The budgets are taken against the clock at the pin, so the
clock insertion delay inside the block counts against them. Every input, the
clocks included, is driven by a sky130_fd_sc_hd__buf_4, and every output is
loaded with 20 fF.

The block has two timing modes. In func, test_mode and scan_en are 0, and the
stamp and result ports are timed on ts_clk and host_clk. The scan ports are
false paths in func. In shift, test_mode is 1 and scan_clk replaces all three
functional clocks. Only scan_in, scan_en and scan_out are timed then, and the
stamp and result ports are false paths. The reset ports are asynchronous in
func, because every reset is synchronized inside the block.

The parameter REASSIGN_CYCLES (1 or 2, default 1) sets the number of core_clk
cycles per photon in the second pass. It changes only the throughput.

Handshakes
----------

Stamp port
~~~~~~~~~~

A word is transferred at every rising edge of ts_clk at which stamp_valid and
stamp_ready are both 1. stamp_ready does not depend on stamp_valid. It can
fall at any edge, with or without a transfer at that edge, and it is low
while:

* the 16-word stamp FIFO is full as seen from the ts side,
* a ts reset is seen in the ts domain,
* a core reset is in progress, and until the histogram-clearing sweep after
  its release has ended.

The ts side sees the FIFO read pointer through two flip-flops, so stamp_ready
rises a few cycles after the parser has made room. The block puts no rule on
stamp_valid beyond its timing. The sender can raise or withdraw it at any
edge, and stamp_data is used only at a transfer.

While the parser keeps up, the port takes one word per ts_clk cycle. The
parser stalls on two kinds of word only: a start marker that waits for a
buffer half, and a code-table write that waits for the zones before it. The
FIFO then fills and stamp_ready falls (see Requests that meet).

Result port
~~~~~~~~~~~

A word is transferred at every rising edge of host_clk at which result_valid
and result_ready are both 1. result_valid does not depend on result_ready.
Once result_valid is 1, it stays 1 and result_data stays unchanged until the
word is taken.

The only exception is a host reset. result_valid falls two to three host_clk
edges after host_rst_n falls, whether the word has been taken or not. A word
taken in those edges is an ordinary transfer, so a host that discards words
during its own reset should hold result_ready low while host_rst_n is low.
After the reset, a packet cut by it is sent again from its header (see
Resets).

The host can change result_ready at any edge and can hold it low for as long
as it likes. result_valid can be low between two words of one packet, so the
host must find the packets from bit 31 of each word and never from gaps.

Stream words
------------

Every word on the stamp port carries its type in bits 31:30. Bits that are
not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Type
     - Word
     - Fields
     - Example
   * - 00
     - photon
     - shot index 21:13 (0 to 511), fine time 12:0 in 125 ps steps
     - 0x0025_9234, shot 300, fine time 0x1234
   * - 01
     - register write
     - address 29:24, data 15:0
     - 0x4200_012C, PEAK_LAST = 300
   * - 10
     - code-table write
     - shot 20:12, code 11:10, offset 7:0
     - 0x8012_C828, shot 300, code 2, offset 40
   * - 11
     - zone marker
     - bit 29 set for a start marker, clear for an end marker
     - 0xE000_0000 start, 0xC000_0000 end

The photon in the table has a coarse time of 0x1234 >> 4 = 291 (582 ns).
With the code-table write of the table, it falls in bin 291 - 40 = 251 of
code 2. A photon whose bin is negative for a code, or whose code is
disabled, is still stored and counted in the header, and that code skips
it.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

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
     - smallest weighted count reported as a peak (release 1.1)

A register write takes effect at its place in the stream and never stalls
it. Writes to addresses 0x04 to 0x3F and the unused data bits are ignored.
When a zone closes, it takes a copy of all four registers, and that copy
governs the whole processing of the zone, whatever is written afterwards. A
write between a zone's end marker and its packet therefore changes only the
zones that close after it. The registers cannot be read back. A core reset
restores the reset values, PEAK_MIN to 0.

Release 1.0 has no PEAK_MIN and ignores a write to 0x03. Release 1.1 with
PEAK_MIN at 0 sends every packet bit for bit as release 1.0 does, with the
same zone cycles and port timing. Release 1.2 adds only spare cells, which
nothing at the ports or registers can see: it behaves as release 1.1.

Code table
----------

The code table holds four 8-bit emission offsets for each of the 512 shots,
and a code-table write replaces the offset of one code for one shot. Loading
the whole table therefore takes 2,048 writes. The contents are undefined
after power-up and are kept through every reset, so the host loads the full
table once after power-up, before the first zone. A write is applied only
when no closed zone is queued or in one of its passes (see Requests that
meet).

Result packet
-------------

Every zone that closes gives one packet of nine words: a header, then a peak
word and a weight word for each code in the order 0 to 3. Only a header has
bit 31 set, and all bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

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
     - photons dropped outside a zone before the zone's start marker (0 to
       127)
   * -
     - 15:10
     - photons dropped past 512 in the zone (0 to 63)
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

The peak of a code is the first bin with the largest weighted count between
PEAK_FIRST and PEAK_LAST of the zone's register copy. When every weighted
count in that window is 0, this is PEAK_FIRST, with whatever raw count it
holds, as long as PEAK_MIN is 0. When PEAK_FIRST is greater than PEAK_LAST, the window is empty and the
code reports bin 0 with zero counts. A code whose peak weighted count is
below PEAK_MIN of the zone's copy is reported in the same way, as for an
empty window: bin 0, raw count 0 and weighted count 0. A peak equal to
PEAK_MIN is reported as usual.

As an example, take zone 5 with three photons dropped before its start
marker, 512 photons stored and none dropped past 512, in which code 2 peaks
in bin 251 with a raw count of 40 and a weighted count of 4,700:

.. code-block:: text

   header                0x8283_0200
   peak word, code 2     0x40FB_0028
   weight word, code 2   0x5000_125C

Zones and throughput
--------------------

A zone is the photons between a start marker and an end marker. The block
stores up to 512 photons of a zone in one half of a ping-pong buffer, and it
fills the halves alternately, starting with half 0 after a core reset. When
the end marker arrives, the zone gets the next zone number and its register
copy and is queued. Zones are processed in the order in which they closed,
and their packets leave in the same order. The zone number is 8 bits wide,
counts from 0 after a core reset and wraps from 255 to 0, so consecutive
packets carry consecutive numbers except across a core reset.

Pass 1 takes one photon per core_clk cycle and pass 2 one photon every
REASSIGN_CYCLES cycles. With the stamp port saturated and the previous packet
already confirmed, the zone interval, from the first pass-1 read of one zone
to that of the next, is as follows for a zone of n photons (n at least 1). An
empty zone takes 524 cycles at either setting. Small zones back to back take
longer, even with result_ready high, because the sweep of a zone waits for
the confirmation of the packet before it, and the host needs at least nine
host_clk cycles to read that packet. Zones of fewer than 16 photons then take
up to 542 cycles, or the interval below where that is larger.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - REASSIGN_CYCLES
     - Interval (core_clk cycles)
     - 512 photons
   * - 1
     - 2n + 525
     - 1,549
   * - 2
     - 3n + 524
     - 2,060

The limit for a 512-photon zone is 1,600 cycles, which only
REASSIGN_CYCLES = 1 meets. The testbench measures the
interval between the last result words of consecutive 512-photon zones and
prints it as ``FIGURE zone_cycles N``. A full zone is 514 stamp words (start
marker, 512 photons, end marker), so at REASSIGN_CYCLES = 1 the stamp port
is busy for about a third of each zone interval and is held off by
stamp_ready for the rest.

Requests that meet
------------------

Histogram bins
~~~~~~~~~~~~~~

Photons of one zone that fall in the same bin of a code give exactly the
histogram they would give if they were processed one at a time in stream
order, in both passes. For example, three consecutive photons in bin 251 of
code 2 leave a raw count of 3 after pass 1. In pass 2 each of the three is
weighted with that final raw count of 3, and the three weights are added to
the weighted count in turn, saturating at 0xFFFF.

Inside a bank, the read port and the write port can meet on one bin at one
edge, which makes the SRAM return an undefined word. The bank forwards its
recent writes, so this is never visible. The testbench checks it with an
SRAM model that returns X on such a collision. No X may reach result_data,
and the packets must match the reference model.

Configuration against zones
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration words are applied in stream order. A register write applies at
once, and a zone sees the register values written before its end marker. A
code-table write waits in the parser, and the stream behind it stalls, until
no closed zone is queued or in one of its passes. A zone that is still open
when the write arrives is scored with the new table, including the photons
that came before the write.

In the streams below, Zk and Ek are the start and end markers of what becomes
zone k, P is a photon, R a register write and W a code-table write.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stream
     - Outcome
   * - Z0 P R P E0
     - Zone 0 uses the value written by R.
   * - Z0 P E0 R Z1 P E1
     - Zone 0 uses the old value and zone 1 the new one. R is applied
       at once, even while zone 0 is in its passes.
   * - Z0 P E0 Z1 P E1 W Z2 P E2
     - Zones 0 and 1 are scored with the old table. W waits until zone 1 has
       finished pass 2, the FIFO fills behind it and stamp_ready falls. Zone
       2 is scored with the new table.
   * - Z0 P E0 Z1 P W P E1
     - W waits until zone 0 has finished pass 2. Zone 1 is scored with the
       new table, both photons included.
   * - W W with no zone queued or in a pass
     - Both writes are applied at once, in order. A later write to the same
       shot and code wins, and so does a later register write to the same
       address.

A code-table write and the sweep of an earlier zone can run at the same time,
because the sweep does not use the table. Their order is free and has no
visible effect.

Buffer halves and back pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A half is freed when pass 2 has read its last photon. When both halves hold
closed zones, one in process and one queued, the parser stalls on the next
start marker until the next half in turn is freed. Words before that marker
are handled as usual (photons outside a zone are counted, register writes
are applied, end markers are ignored). The 16-word FIFO then fills behind
the marker and stamp_ready falls.

The passes of a zone wait for the sweep of the zone before it, and a sweep
waits until the previous packet has been confirmed (see Resets). If
the host stops reading while the packet of zone k waits, the passes of zone
k+1 still run, and zones k+2 and k+3 can still be received and closed. The
parser then stalls on the start marker after E(k+3), and a code-table write
after E(k+2) waits as well, until the host reads on.

Stream cases
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - photon outside a zone
     - Dropped and counted in the outside counter, which saturates at 127.
       The next zone opened by a start marker outside a zone reports the
       count in its header, and the counter clears. 200 photons before a
       start marker are reported as 127.
   * - photon past 512
     - Dropped and counted in the zone's overflow counter, which saturates
       at 63. A zone of 600 photons reports 512 stored and 63 dropped.
   * - start marker inside a zone
     - The open zone is abandoned and a new zone opens in the same half,
       without a stall. The abandoned zone gives no packet, uses no zone
       number and does not move the turn of the halves on. Its photons and
       its outside count are lost, so the new zone reports 0 photons dropped
       outside.
   * - end marker outside a zone
     - Ignored and counted nowhere.
   * - empty zone (Z E)
     - One packet with 0 photons stored. Every code reports bin PEAK_FIRST
       with zero counts, or bin 0 when the window is empty or PEAK_MIN is
       above 0. The zone uses a zone number.
   * - empty peak window
     - PEAK_FIRST greater than PEAK_LAST in the zone's copy. Every code
       reports bin 0 with zero counts, and the header is as usual.
   * - code disabled
     - The code skips every photon, and its histogram stays empty. It
       reports bin PEAK_FIRST with zero counts, and its n_c is 0 in the sum
       S of the other codes. With PEAK_MIN above 0 it reports bin 0.
   * - peak below PEAK_MIN
     - The code reports bin 0 with zero counts. With PEAK_MIN = 4,700, a
       peak of weighted count 4,699 in bin 251 gives the peak word
       0x4000_0000 for code 2 and the weight word 0x5000_0000, and a peak of
       4,700 is reported as found.
   * - one code enabled
     - A photon's weight is 127 or 128, not always 128. With a hit count of
       512 and a raw count of 40, n_0 is 19,968 and the weight is 127.

Resets
------

Every reset port is active low and asynchronous and must be held low for at
least 400 ns. core_clk, ts_clk and host_clk must run while any reset is held.
At power-up the three resets must be held low together for at least 500 ns,
because the pointers of each FIFO are cleared only when the resets of both
its sides overlap by that much. Inside the block each reset passes two flip-flops of every
domain that uses it, for assertion and for release, and test_mode bypasses
these synchronizers.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Stamp port
     - Result port
     - Inside
   * - core
     - stamp_ready falls two to three ts_clk edges after core_rst_n falls.
       Words accepted before that and not yet taken by the parser are
       discarded. stamp_ready rises again after the clearing sweep, 523
       core_clk cycles (6.2 us) after core_rst_n rises at nominal clocks,
       within the two to three edges of each synchronizer on the way
       (core_clk for the release, ts_clk for the end of the sweep).
     - A packet whose writing has begun is completed. Packets already in the
       result FIFO are delivered, and none is sent again. Zones whose packet
       has not begun give none, and the next packet carries zone number 0.
     - Registers return to their reset values and the outside counter
       clears. The code table is kept, and a code-table write is applied
       whole or not at all.
   * - ts
     - stamp_ready falls two to three ts_clk edges after ts_rst_n falls and
       rises three to four edges after it rises, when the FIFO has room.
       Words accepted before stamp_ready falls are kept and processed. The
       first word accepted after the reset carries a restart flag.
     - Not affected.
     - When the restart flag reaches the parser, the open zone, if any, is
       abandoned. The outside counter is kept.
   * - host
     - Not affected, except that a long host reset stalls the zones and
       then the stamp port, as in Buffer halves and back pressure.
     - result_valid falls two to three host_clk edges after host_rst_n
       falls, and the words in the result FIFO are discarded. After the
       release, a packet not yet confirmed is sent again from its header,
       followed by the later packets in order.
     - Not affected.

A packet is confirmed when the core sees the result FIFO read empty after
the packet's last word, with the host side active all along. While a packet
waits for confirmation, the sweep of the next zone does not start, so at most
one packet can be sent twice.

In mid-transfer
~~~~~~~~~~~~~~~

A core reset in the middle of a zone drops the zone, and the parser then
drops photons until the next start marker. A sensor that resumes with the
rest of a cut zone therefore produces no short zone. For example, if the
core reset comes after photon 200 of a zone and the sensor then sends the
remaining 311 photons and E, the photons are counted as outside, E is
ignored, and the next zone's header reports 127 photons dropped outside.

A ts reset in the middle of a zone works through the restart flag. In the
stream below, the last packet before it was zone 4, the reset falls after two
photons of the open zone, and the sensor resumes with two photons and the end
marker.

.. code-block:: text

   Z P P | ts reset | P* P E Z P E

The first word after the reset (P*) carries the restart flag. The parser
abandons the open zone, counts P* and P as outside, ignores the first E and
opens a new zone at the next Z. That zone gets zone number 5, because the
abandoned zone used none, and its header reports 2 photons dropped outside.
When the end marker had been accepted before stamp_ready fell, the zone is
not cut and is processed as usual.

A host reset in the middle of a packet discards the words that were still in
the FIFO, and after the release the host receives the whole packet again from
its header. A complete packet is sent again only when its last word was
taken after host_rst_n fell, in the edges before result_valid falls. Such a
packet can arrive twice with the same zone number, and the host can drop the
copy by its number.

Zone numbers start again at 0 after a core reset, so the number alone does
not tell a copy from the first packets of a new stream. Only the first
packet after a host reset can be a copy, and only of the last packet
received before result_valid fell. This holds also when a core reset follows
the host reset as a separate reset (Resets together), and the copy then
arrives after core_rst_n has fallen, ahead of zone 0 of the new stream. If
the last packet received was zone 0 and the core reset began inside the
window where either outcome can happen, the number does not tell the copy
from the new stream's zone 0.

Resets together
~~~~~~~~~~~~~~~

When a core reset and a host reset are held together, the packets in the
result FIFO are lost, nothing is sent again, and the first packet after both
releases carries zone number 0.

When a core reset and a ts reset are held together, the pointers of the
stamp FIFO are cleared, which has the same visible effect as a core reset
alone at the stamp port. stamp_ready rises at the later of 523 core_clk
cycles after core_rst_n rises and the end of the FIFO's clear handshake, 7
to 13 cycles after ts_rst_n rises at nominal clocks (specification, Resets
together). The resets count as held together when ts_rst_n falls at least
13 cycles before core_rst_n rises (12 ts_clk and one core_clk cycle) and
rises at least 21 core_clk cycles after core_rst_n falls, and as separate
when ts_rst_n falls less than 7 cycles before core_rst_n rises or rises
before core_rst_n falls. In between, either can happen. For separate resets
each acts as alone, and stamp_ready rises at the later of 523 cycles after
core_rst_n rises and three to four ts_clk edges after ts_rst_n rises.

When a host reset ends just as a core reset begins, the order is free. The
packet held by the readout can then arrive once more, complete, or be lost,
and in either case no word arrives without its header and the next packet
carries zone number 0. The outcome depends on whether the core sees the host
side active again before it sees the stamp port blocked for its own reset.
The host side turns active on the sixth or seventh host_clk edge after
host_rst_n rises, and the core sees it on the second or third core_clk edge
after that. The stamp port is blocked on the third or fourth ts_clk edge
after core_rst_n falls, and the core sees it on the second or third core_clk
edge after that. The bounds below follow from these edge counts, which take
every synchronizer at two or three edges, and hold over the allowed clock
ranges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - core_rst_n falls, from the rise of host_rst_n
     - Packet held by the readout
   * - while host_rst_n is low, or up to five host_clk cycles less four
       ts_clk and two core_clk cycles after (28 ns at nominal clocks, 16 ns
       at the least)
     - lost, as for resets held together
   * - seven host_clk cycles or more after (140 ns at nominal clocks)
     - sent once more, complete, as for separate resets
   * - in between
     - either, depending on the phases of the clocks

A packet that was in the result FIFO at a core reset is lost if a host reset
follows before the host has read it, because the readout no longer holds it.

What the host sees
~~~~~~~~~~~~~~~~~~

After a host reset, the first word that the host receives is a header, and
its packet can repeat the last packet received (see In mid-transfer). After
a core reset alone, the host first receives the rest of the packets already
written, complete, and the first new packet carries zone number 0. No reset
delivers words without their header.

On the stamp port, the sender resumes after a core or ts reset with a start
marker, because photons before one are dropped. A code-table write accepted
after the end marker of the last zone whose packet has arrived can be lost in
a core reset, so the host repeats such writes after the reset, together with
the registers.

Test mode
---------

When test_mode is 1, scan_clk replaces core_clk, ts_clk and host_clk through
the clock muxes, and the reset ports reach the flip-flops directly. scan_en
also opens the four clock gates through their test enable. The eight scan
chains run from scan_in[i] to scan_out[i].

With test_mode at 1 and scan_en at 0, the block works as in func with
scan_clk as its only clock. After the three resets have been held low
together for at least 30 scan_clk cycles (1.5 us), the stamp and result
handshakes of Handshakes run on scan_clk, and
each zone gives the same packet as in func. The other clocks may stop.
