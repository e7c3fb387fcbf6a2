R09 Layout, logic and power checks, and an ECO trial, on R07's database
======================================================================

Two runs on R07's routed database, both before the run of record (R10).

Sign-off groups beyond timing
-----------------------------

``signoff run signoff/fiddlehead_bmp.toml --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs -D layout=<R07's final>``,
with the feed points of signoff/power_sources.toml as they stood then (one
point on the nearest M9 strap for each bump).

.. code-block:: text

   PASS  size, structure, placement, crossings, grid, macros, routing
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed   (103 of 513 windows; 84664 markers in rules that stock blocks break too)
   N/A   antenna      the kit has no antenna rules
   PASS  power        164.4 mW: macros 111.7, internal 85.3, switching 21.3, clock 14.6, leakage 1.8
   FAIL  ir           drop/VDD 18.66 % (131 mV), drop/VSS 17.93 % (126 mV), worst at a west-edge register file
   FAIL  gatesim      the final netlist fails test=member_reset, line_faults, registers, delay_step_reset_gains
   FAIL  equiv, rtl   registers of the synthesised netlist and the RTL have no partner in the final one

gatesim, equiv and rtl fail because R07's placement was made from the RTL
before commit 82ca5da (see R07's correction): its register file resets the
gains to 0x1420 where the frozen RTL gives 0x0E20, and it has no delay stage
ahead of the skew buffer. The synthesised netlist passes all twelve runs.

The IR drop follows from the grid above M7. At 0.4 ohm a square, 1.6 um
straps every 21.6 um on M8 and M9 make a sheet of about 5.4 ohm a square for
each rail, and one feed point per bump draws each bump's 33 mA through a
1.6 um square. A point source in such a sheet drops about
R x I / 2 pi x ln(L / r), which is 130 mV here, as measured. The grid now has
2 um straps every 6 um on both layers (about 1.2 ohm a square for each rail),
and each bump feeds its 16 um pad's straps at three points each.

ECO trial
---------

flow/eco.tcl on R07's route database (FLOW_BUILD=build/lead/eco1), 8 threads,
parasitics extracted in a session of their own and read for each corner.

.. code-block:: text

   ECO: timing on extracted parasitics before the ECO
   Corner slow setup WNS   -14.5 ps TNS     -14.5 ps   hold WNS    -1.9 ps TNS      -1.9 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS   -11.9 ps TNS     -20.1 ps
   ECO: 98 pins over their slew limit with test_mode free
   [INFO RSZ-0038] Inserted 17 buffers in 7 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO: 34 new cells, 2 moved or resized, 27 nets unrouted for rerouting
   ECO: 0 detailed route violations                      (detailed route 12 minutes)
   ECO: timing on extracted parasitics after the ECO
   Corner slow setup WNS   -43.6 ps TNS     -43.6 ps   hold WNS     0.0 ps TNS       0.0 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS     0.0 ps TNS       0.0 ps
   ECO: 4 pins over their slew limit with test_mode free

Setup before the ECO equals signoff's figure of R08. The test_mode tree and
the hold repair worked, and the incremental route was clean, but the design
repair took an HB1xp67 delay cell as a wire buffer on a skew-buffer output
path (wire23025, 141 ps), which turned the setup miss into 43.6 ps. Since
then only hold repair may use the HB cells, in the clock-tree, route and ECO
stages alike.
