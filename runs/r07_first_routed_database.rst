R07 First routed database and GDS
=================================

flow/route.tcl and flow/final.tcl after R06, on the clock-tree database of
R06 (RTL before commit 82ca5da, see the correction below), on 8 threads. Detailed route took about 40
minutes, and the GDS was streamed with the kit's cell GDS (the SRAMs stay
abstract).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Route: 0 detailed route violations

A second report on the routed database, from a scratch script that is not in
the repository, with extracted parasitics and scan_en left free so that the
scan paths' hold is timed too:

.. code-block:: text

   Corner slow setup WNS     0.0 ps TNS       0.0 ps   hold WNS   -25.0 ps TNS    -414.8 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS   -33.6 ps TNS   -5463.2 ps
   Clock core_clk  registers 16511  insertion 147.1 to 209.6 ps  skew  62.5 ps  (slow corner, late)
   Clock core_clk  port registers within  30.5 ps of the mean arrival
   memory lane[2].sink.buffer.memory.memory/clk              offset  -67.1 ps
   cells 94246, cell area 14554 um2, hold buffers 8956, 914.0 um2 (6.3%), SLVT 7371 (7.8%)

Setup closes at both corners. Hold misses by up to 33.6 ps at FF (5.5 ns in
all). The route stage's own report, with scan_en held at 0, showed 0.0 ps, so
the misses are likely on scan paths, which the flow's hold repair does not see
while the SDC holds scan_en. The paths were not read before the session ended. The next step is an
ECO hold repair on this routed database with each corner's parasitics read
separately. The core_clk port registers lie 30.5 ps from the mean arrival,
just over signoff's 30 ps for ASAP7, so the port-register taps need balancing
in the same ECO. Skew (62.5 ps) and insertion (at most 210 ps) are within 80
ps and 350 ps. The skew-buffer SRAM clocks run 43 to 67 ps early, within the
150 ps bound. Hold buffers take 6.3% of cell area and SLVT 7.8% of cells.

Not run: signoff's whole run on this database, the project's clock and offset
checks, the offset table, DRC and LVS of the GDS.


Correction
----------

The placement behind R06, R07 and R08 was made before commit 82ca5da, so its
netlist lacks that commit's three RTL fixes. R09 found it: signoff's gate-level
simulation of its final netlist fails the runs that cover those fixes, and the
equivalence checks find registers that the later RTL does not have. The
physical figures stand for that netlist only; the run of record is R10.
