R20: the ECO's view of hold at the inputs, on R19's database
============================================================

R19's signoff missed hold at one scan input, scan_in[7], by 5.9 ps at FF and 1.6 ps at TT in func
and shift, while the flow's ECO had reported hold met. R20 finds why the two differed, and tries
the ECO that judges signoff's six views and repairs the inputs at the port side, on R19's routed
database (build folder of R19, rebuilt from nothing else). Every session here is
flow/timing_view.tcl or the ECO stage, run on this machine at 8 threads for the ECO and one
thread for each view.

Why the flow did not see the miss
---------------------------------

Views of R19's final database at FF in func mode, one corner loaded:

.. list-table::
   :header-rows: 1

   * - view
     - parasitics
     - order
     - setup (ps)
     - hold (ps)
     - core_clk reference register, early / late arrival (ps)
   * - A
     - signoff's FF extraction
     - parasitics, then SDC
     - 190.4
     - -5.9
     - lane[3].sink.buffer.marker_mask[245], 160.5 / 187.5
   * - B
     - the ECO's extraction
     - parasitics, then SDC
     - 190.4
     - -5.9
     - the same
   * - C
     - the ECO's extraction
     - SDC, then parasitics
     - 178.9
     - -15.2
     - registers.lane[1].sink_ki[0], 151.2 / 176.0

- Parasitics: the ECO's SPEF of the ECO'd database and signoff's FF SPEF of the final database are
  equal byte for byte below the date line. They are not a cause.
- Order: the port budgets count from the register nearest the mean arrival, chosen as the SDC is
  read. The ECO read the SDC straight after the database, before any parasitics, so its reference
  registers were chosen on a tree without wires. In C that put scan_in[7] at -15.2 ps, scan_in[8]
  at -7.7 ps and scan_in[5] at -2.6 ps. In the ECO's own session, with the slow and fast corners
  both loaded, the choice fell otherwise again, and it reported hold met at FF before and after
  its repair (R19's ECO log: hold WNS 0.0 ps at both corners).
- Corners: the ECO loaded SS and FF only. signoff also judges TT, where R19 missed by 1.6 ps.
- Modes: the ECO read the func SDC with scan_en free, and never timed shift mode. Timed in shift,
  the stock ASAP7 libraries leave every register behind a clock gate without a clock: OpenSTA
  passes no rising edge through an ICG whose SE is held at 1 (a trap listed in signoff's closing
  notes). Such a view read a shift setup of 4470.1 ps and a worst hold of +0.6 ps, with a core_clk
  mean of 176.3 ps over the ungated registers only, where signoff reads 4447.8 and -5.9 ps. With
  run-time copies of the sequential libraries whose falling CLK to GCLK arc of the clock gates has
  no condition (flow/libraries.tcl), the shift view at FF read setup 4447.8 ps, hold -5.9 ps and
  signoff's reference registers, mean 174.0 ps.
- Reference register: signoff's FF report launches scan_in[7] from marker_mask[245], the register
  nearest the mean, at its early arrival of 160.5 ps, with no common-path credit. The chain's first
  flop has an early arrival of 154.4 ps, 6.1 ps before the reference's, and a late one of 181.3 ps,
  20.8 ps after the reference's early arrival. The exposure is the reference's own spread of
  27 ps between its early and late arrivals (5% derates, rise and fall), not a late branch. The
  plan (Timing plan, Hold at the input ports) takes this up.

The ECO stage as changed
------------------------

The ECO now extracts the routed database, runs the six views (func and shift at SS, TT and FF)
side by side, each in a session of its own with one corner and the parasitics read before the SDC,
and reads the same parasitics for all three corners before the SDC in its repair session. Inputs
under the 5 ps hold margin in any view get delay cells at the port side. After routing it extracts
again and runs the six views on the ECO'd database.

.. code-block:: text

   ECO: timing of the repair session before the ECO
   Corner slow setup WNS    -6.2 ps TNS      -6.2 ps   hold WNS     0.0 ps TNS       0.0 ps
   Corner typ  setup WNS     0.0 ps TNS       0.0 ps   hold WNS    -1.1 ps TNS      -1.1 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS    -6.1 ps TNS      -6.1 ps
   ECO: views of eco_before (worst setup and hold in ps, pins over their slew limit)
   ECO:   func  slow setup    -6.2  hold     3.0  slew misses 0
   ECO:   func  typ  setup   127.4  hold    -1.0  slew misses 0
   ECO:   func  fast setup   190.4  hold    -5.9  slew misses 0
   ECO:   shift slow setup  4275.6  hold     3.0  slew misses 0
   ECO:   shift typ  setup  4384.8  hold    -1.0  slew misses 0
   ECO:   shift fast setup  4447.8  hold    -5.9  slew misses 0
   ECO: 14 input ports under the hold margin of 5.0 ps in some view
   ECO: input scan_in[7]       hold   -5.9 ps in the views, 1 delay cells at the port,  15.6 ps more hold and setup  265.7 ps here
   ECO: input scan_in[8]       hold    1.6 ps in the views, 1 delay cells at the port,  14.6 ps more hold and setup  256.9 ps here
   ECO: input mrx_data0[119]   hold    0.6 ps in the views, 1 delay cells at the port,  23.7 ps more hold and setup  458.8 ps here
   ECO: 14 delay cells at 14 input ports

The repair session, which now reads the parasitics first, read -6.1 ps at FF and -1.1 ps at TT,
within 0.5 ps of signoff's -5.9 and -1.6 ps. The other eleven inputs under the margin are
member-0, member-2 and member-3 data inputs at 2.0 to 4.7 ps. Each took one HB1 cell, which gave
13.5 to 25.3 ps of hold in the session.

FF tree slew above SS
---------------------

R19's own clock check read the worst core_clk tree pin at 84.8 ps at SS and 87.7 ps at FF, on the
same pin, clkbuf_leaf_27_core_clk_regs/A. Its net, clknet_5_16__leaf_core_clk_regs, runs from a
BUFx16f at (36, 175) um to seven leaf buffers up to 50 um away at the west edge. Read in one-corner
sessions on R19's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - driver output slew (ps)
     - leaf buffer input capacitance (fF)
     - net capacitance, pins and wire (fF)
     - slew at clkbuf_leaf_27 (ps)
   * - SS
     - 28.0
     - 1.72 to 2.34
     - 27.4 to 31.8
     - 84.8
   * - FF
     - 9.2
     - 2.21 to 2.83
     - 30.9 to 35.4
     - 87.7

The wire's resistance and capacitance are the same at every corner, since ASAP7 has one set of
extraction rules. The slew at the far loads is set by the wire's RC, not by the driver, and the FF
library gives the BUFx16f input 28% more capacitance than the SS library. The larger load on the
same wire makes the far pins slower at FF although the driver is three times faster. The check
measures what the timer computes; nothing is wrong in it.
