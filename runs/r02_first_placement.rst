r02: first placement
====================

The first floorplan put both macro rows flush with the core's north and
south edges, orientations from the pin analysis (port 0 of the photon
buffers and code tables and port 1 of the banks towards the trunk), pins by
edge, the met4 and met5 grid, the scan swap (3,745 flip-flops, 1,124 of them
enable flip-flops) and timing- and routability-driven global placement.

.. code-block:: text

   worst slack max 0.402     tns max 0.000      (func, ss, ideal clocks)
   shift: worst slack 20.18
   core_clk: u_reassign.digit6[*] -> g_code[*].u_hist_bank.u_sram.u_macro/din0[*]

The worst path is the pass-2 weight write: 36 cells, mostly full adders of
about 1.05 ns, and 0.75 ns of buffering to the din0 pins.

Diagnosis. With the banks' port 1 turned to the trunk, their port 0 (din0,
wmask0 and the write address) lies on the outer edge, which was flush with
the core edge. The write data would have had only the 19 um die margin to
reach those pins. The plan asks for outer strips of about 120 um for exactly
this bus, so the next run moves each row in by 120 um. The early sign-off run
on this placement passed lock, sdc, constrained, exceptions and taps.
