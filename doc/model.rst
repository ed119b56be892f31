Reference model and test cases
==============================

The reference model (``model/cdm_model.py``) computes, bit for bit, the
result packets that the cdm_engine sends for a stream of stamp words. It is
written from the cdm_engine specification and the cdm_engine interface, in
Python 3 with the standard library only, and it knows nothing of the RTL.
Its expected results are written into case files, and the testbench compares
the words that the block sends with them.

Model
-----

The model is functional. It parses the stamp words in stream order, and when
an end marker closes a zone it scores the zone, reassigns its weights and
builds its packet at once, with the register copy and the code table of that
moment. The block reaches the same result later, because a code-table write
waits until no closed zone is queued or in a pass, and a zone takes its
register copy when it closes. So the model needs no buffer halves, queues or
stalls.

The model covers releases 1.0 and 1.1, chosen with ``release`` and 1.1 by
default. Release 1.1 adds PEAK_MIN (0x03, 16 bits, reset 0). A code whose
peak weighted count is below PEAK_MIN of the zone's copy gets bin 0 with zero
counts, as for an empty search window, and that includes a disabled code
whenever PEAK_MIN is above 0. Release 1.0 ignores a write to 0x03, so its
register copy holds only the other three registers. At PEAK_MIN = 0 both
releases give the same packets.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``run(stream, table=None, release="1.1")``
     - runs a list of stamp words, each an int or a ``(word, restart)`` pair,
       with ``CORE_RESET`` items between them, and returns the ``Engine``
   * - ``Engine.accept(word, restart=False)``
     - parses one word; ``restart`` marks the first word accepted after a
       ts reset
   * - ``Engine.core_reset()``
     - a core reset after the packet of every closed zone
   * - ``Engine.zones``
     - the closed zones in order, each with its number, photons, counters,
       register copy, histograms, hit counts, peaks and the codes that
       PEAK_MIN suppressed
   * - ``Engine.words``
     - the result words of all packets, nine a zone
   * - ``Zone.interval(reassign_cycles)``
     - the zone interval of the zone schedule, in core_clk cycles
   * - ``weights(counts)``, ``reciprocal(total)``
     - the pass-2 arithmetic for one photon
   * - ``photon``, ``register_write``, ``table_write``, ``zone_start``,
       ``zone_end``
     - stamp word encoders

The pass-2 arithmetic uses Python integers with the shifts and clamps of the
specification, so its weights are those of the block and not the ideal
128 n_c / S.
For the worked example of the specification (raw counts 40, 3, 2 and 1 with
hit counts 512, 470, 430 and 400) the model gives S = 21740, p = 14, m = 339,
R = 773 and weights 117, 6, 3 and 0.

The zone interval follows the zone schedule table, which gives 2n + 525 at
REASSIGN_CYCLES = 1 and 3n + 524 at 2 for n of 1 or more. For an empty zone
the sweep starts at P1 + 8, so its interval is 524 at either setting. These
are the intervals with the stamp port saturated and the previous packet
already confirmed, which is the case for the 512-photon zones that the
testbench measures. A small zone can take longer while its predecessor's
packet is still being read.

Special cases
~~~~~~~~~~~~~

The model follows the cdm_engine interface, sections Stream cases and
Resets, where the specification leaves an outcome open. A start marker inside a zone loses the photons and
the outside count of the abandoned zone, so the new zone reports 0 photons
dropped outside. The restart flag of a ts reset abandons the open zone and
keeps the outside counter. Two more points are worth knowing.

* The weighted count of a bin can never reach 0xFFFF in a real zone. A bin
  that holds all 512 photons of a code gets a weight of 127 from each
  (n = 261632, p = 17, m = 511, R = 513), so the largest weighted count is
  0xFE00. The saturating add is therefore checked on its own in the unit
  tests, and the ``edges`` case checks the 0xFE00 limit.
* The code table has no defined contents after power-up. The model raises an
  error when an enabled code reads a byte that the stream never wrote, so a
  case cannot depend on it by accident.

A core reset is modelled only at a quiet point, after the packet of every
closed zone has left the block. It restores the registers, clears the
outside counter, drops an open zone and starts the zone numbers at 0 again,
and it keeps the code table. A reset that meets a zone in its passes or a
packet on its way can lose zones, so the ``reset`` case, whose resets come
at any time, is checked packet by packet instead (see Cases).

Case files
----------

``model/gen_cases.py`` writes every case from fixed seeds, and the files are
committed with it. The cases of release 1.0 are in ``tests/cases/``, and
those of release 1.1 in ``tests/cases/release_1.1/``. Every file begins with a
``//`` comment line that names the generator, and for release 1.1 the
release as well. The hex files are read with ``$readmemh``. An entry is 9 hex
digits (36 bits), and bits 35:32 give its kind.

.. list-table:: NAME.stream.hex
   :header-rows: 1

   * - Kind
     - Bits 31:0
   * - 0
     - a stamp word to send
   * - 1
     - an idle gap of this many ts_clk cycles with stamp_valid low
   * - 2
     - a core reset once the packets of all zones before it have arrived
       (bits 31:0 are 0)
   * - F
     - end of the case (last entry, bits 31:0 are 0)

.. list-table:: NAME.result.hex
   :header-rows: 1

   * - Kind
     - Bits 31:0
   * - 0
     - the next expected result word
   * - F
     - end of the results (last entry, bits 31:0 are 0)

``NAME.info.txt`` lists every closed zone with its number, stored photons,
overflow and outside counts, its scheduled interval at both settings of
REASSIGN_CYCLES, and a short description. For release 1.1 it also gives the
PEAK_MIN of the zone's copy and the codes reported as bin 0 because of it.

Cases
-----

Every case first writes the whole code table (2048 code-table writes),
except ``table`` and ``peak_min``. No case holds more than 12 x 512 photon
words, and the scheduled intervals of a case add up to at most 23,500
core_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Case
     - Zones
     - Contents
   * - workload
     - 8
     - 512-photon zones back to back, each a uniform background with one
       return per code spread over a few bins, random shots. It gives the
       sustained throughput (FIGURE zone_cycles, 1549 cycles at
       REASSIGN_CYCLES = 1) and the activity for power. One register write
       per zone, and three between the code-table writes, each writing a
       register's reset value, show that register writes never stall.
   * - random
     - 12
     - zone sizes 0 to 600, one register write per zone (before, inside or
       after it, unused addresses and data bits included), a code-table
       write after every zone, photons outside zones and idle gaps of 1 to
       2000 cycles. Release 1.1 has the same stream, in which one write of
       60,238 to 0x03 suppresses every code of the last three zones.
   * - edges
     - 21
     - zones of 0, 1, 512, 513 and 600 photons, the outside counter at 127,
       the overflow counter at 63, bins below 0, one bin hit by every photon,
       a zero weight sum, code 0 alone with 512 photons in one bin (0xFE00),
       a background-only zone, weak returns, PEAK_FIRST above PEAK_LAST and
       narrow windows, a start marker inside a zone after outside photons,
       an end marker outside a zone, all codes disabled, and ignored bits set
       in markers, register writes and photons
   * - collide
     - 7
     - one bin hit 512 times in a row, bins repeating at distances of 1 to 5
       photons, runs of 1 to 24 photons, one bin of code 0 from varying
       shots, neighbouring bins, to exercise the forwarding of both passes
   * - ordering
     - 8
     - code-table and register writes right after end markers while earlier
       zones are queued, register writes just before an end marker, and
       code-table writes inside an open zone
   * - reset
     - 6
     - full zones with distinct packets and idle gaps, for core, ts and host
       resets applied by the testbench, and a burst of 48 code-table writes
       that rewrite 12 shots with the values they hold, for core resets
       during table writes. Every zone has a photon of each code from those
       shots and from shots 0 and 256 in its peak bin, so any corrupted
       table byte changes a packet.
   * - registers
     - 27
     - every CODE_ENABLE value, search windows at the ends of the bin range,
       equal weighted counts in two bins, register writes inside a zone
   * - table
     - 5
     - byte writes to the code table on shots 0, 1, 254 to 257, 510 and 511,
       on both sides of the shot 255 to 256 boundary, between zones and
       inside an open zone. Only these shots are written and used.
   * - peak_min
     - 29
     - PEAK_MIN one below, equal to and one above the peak of each code,
       0x8001 and 0xFFFF, writes to addresses that differ from 0x03 in one
       bit, a stronger return outside the search window, raw counts without
       weight, an empty zone, disabled codes at PEAK_FIRST = 20, the largest
       weighted count (0xFE00), writes inside a zone and right after end
       markers, and a core reset entry between zones. Only shots 0 to 16 are
       written and used, and the case exists for release 1.1 only.

The ``reset`` case is not compared word for word. The testbench may apply
resets once the first packet has been received, because the code table is
then complete and every reset keeps it. Packets can then be lost or
repeated, but every packet received must still equal one of the packets of
``reset.result.hex``, apart from the zone number and the outside count in the
header (bits 30:16).

Running
-------

The cases are regenerated with ``python3 model/gen_cases.py``, and the unit
tests run with ``python3 -m unittest discover -s model``. Besides the model
itself (worked example, packet format, saturation, search windows, abandoned
zones, counters, the ordering of code-table and register writes, and
PEAK_MIN with its register copy, core reset and both releases), the tests
check that the committed case files equal what the generator writes, that
every result file follows from its stream file, and that the 1.0 cases that
write no PEAK_MIN above 0 give the same results in release 1.1.
