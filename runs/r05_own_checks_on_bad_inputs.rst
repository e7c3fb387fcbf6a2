R05 The project's own checks on bad inputs
==========================================

Each check that the project writes was run once on an input made wrong on
purpose, in a scratch folder, to see it fail. None of these inputs is kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flow/check_floorplan.tcl
     - a placed database with one SRAM turned, a pin moved to the north edge and a chain link cut
     - exit 1 with 18 findings
   * - flow/place.tcl (CI stage)
     - an endpoint left unconstrained, an SDC line that matches nothing, an SRAM turned R90, a grid without the macro straps
     - exit 1 on each (check_setup, STA-0366, the macro check, PSM-0069)
   * - signoff/checks/cells.tcl
     - 40,000 cells swapped to SLVT, buffers renamed as hold buffers, the core cut to 80% of its height
     - fails all four: SLVT 47.1%, hold buffers 12.7%, utilization 71.2%, aspect 1.12
   * - signoff/checks/clock_tree.tcl
     - a database with no tree; an SDC with a 60 ps clock-path slew limit; an offset entry on a port register; an entry that matches nothing; no offset file
     - fails on each (skew 22,315 ps; slew 282 ps; 24 port registers; no clock sink; missing file)
   * - signoff/checks/offset_table.tcl
     - the table checked against another database; a hand-edited hold-buffer count
     - fails and lists the differing lines
   * - signoff/checks/scan_shift.py
     - two flops of chain 6 swapped, chain 9 cut at position 100
     - fails on the order of chain 6, the trace and the shift of chain 9, and the count of chained flops
   * - signoff/checks/four_state.sh
     - the reset of odu_tx_valid removed from odu_mapper
     - odu_tx_valid0 to 3 unknown after reset
   * - tests/test_model.py
     - member 3 delayed 1,000 cycles at spacing 2,112, expected to release
     - FAIL no release, 1 failed

The bench's own checks were seen to fail on edited copies of the RTL (a
truncated ctx_freq, a longer deskew window, no late-joiner re-acquire, loss of
frame after four errored frames, a FIFO fill bound of 50, a zero delay step),
and signoff's mutant check exercises them on every landing.

Checks changed for the routed database
--------------------------------------

The offset file that the clock-tree stage writes became a tab-separated table
with a header, and the offset and clock checks were changed to read it and to
run on a routed database (R07's). Each changed check was run again on bad
inputs, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - clock_tree.tcl, offset_table.tcl (check and write)
     - an offset file in the old list format; a row cut to eight fields; a missing database
     - fails on each, naming the line or the file
   * - offset_table.tcl (check)
     - a table whose lane 2 planned value reads -17 where the database gives -117
     - fails, the table differs from the database
   * - offset_table.tcl (write)
     - an endpoint renamed to lane 4; an existing page without the generated markers
     - fails on each (no clock sink; no generated table)
   * - clock_tree.tcl
     - an offset entry on the 128 port registers of lane 0's container output, and the lane 3 SRAM renamed
     - fails on port registers among offset sinks (128), on the entry that matches no sink, and on core_clk skew (138.8 ps with that SRAM back among the balanced sinks)

On R07's database the clock check then failed in shift mode alone: the shift
SDC holds test_mode at 1, so every clock gate's SE is constant and OpenSTA drops
the gate's clock arc, leaving 8,865 core_clk registers without a clock. The
check now frees test_mode in its shift sessions, since a gate with SE at 1
passes the clock, and reads only arrivals there.
