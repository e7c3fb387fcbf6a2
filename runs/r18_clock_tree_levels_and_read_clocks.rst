R18 clock tree levels and read clocks (tree stage)
==================================================

Tree-stage trials for two misses of R17: the slew on the gate tree's upper nets, which signoff
does not judge (278 ps at SS routed on lane 3's framer window gate), and the five register-file
read clocks that arrive 21 to 30 ps after the mean against a plan of 0 ps. Every trial ran
flow/cts.tcl on R17's placed database in a development folder, 4 threads each, side by side.
Figures are at SS with placement parasitics unless a line says otherwise; routing added about a
fifth to the slew of the long nets in R17 (228 ps at the tree stage, 277 ps routed, at TT).

Where the slew came from
------------------------

A net-by-net reading of R17's routed tree (extracted, SS) found two nets over 100 ps, both one
level below the gate tree's root:

.. code-block:: text

   NET core_clk  L3 clknet_1_0_0_core_clk  BUFx16f  fo b9 g4 r1  hpwl 215.3  slew 278.3
   NET core_clk  L3 clknet_1_1_0_core_clk  BUFx16f  fo b10 g2 r0 hpwl 221.1  slew 154.7

Each drives the gate-tree leaf buffers of half the block, and the gate balance had hung further
gates on them from up to 120 um away. Every other clock net was at 85 ps or less, the register
tree's H-tree levels and leaves included.

Trials
------

- exp: the split alone on the builder's tree (written to a database before the gate balance).
  Halving at the median into four groups with a buffer at each centre fixed the two wide nets
  but split a tight group of three mapper registers from its neighbour. Cutting at the widest
  gap kept the group whole but left the parent nets at 78 to 97 ps, since centre buffers lie far
  from the driver. Cutting at the widest gap in the middle half, buffering far single loads too,
  and placing each buffer halfway to its group's centre left no gate-tree net over 75 ps, with
  the builder's tree at 217.7 to 319.2 ps (334.6 before).
- V0: R17's tree, with the span limit of 90 um on every tap move and the timed read-clock taps.
  The balance found no tap in reach for two late gates (lane 0's skew-buffer row gates, 44.5 ps
  late) and ended at 231.2 to 312.3 ps, skew 81.2 ps. Stopped at the scan restitch, since the
  development folder lacked the scan chain list.
- V1: the split on every tree net over 75 ps, the register tree included, far gate taps behind a
  halfway buffer, a second split after the balance, and the timed read-clock taps.
- V2: V1 with the split at 65 ps, which split eight nets after the balance, register-tree leaves
  among them. Skew 95.3 ps after the balance; stopped.

.. code-block:: text

   V1  CTS: tree built, 12 level buffers
       Clock core_clk  registers 17204  insertion 224.4 to 308.7 ps  skew  84.3 ps  (slow corner, late)
       Clock core_clk  port registers within  43.4 ps of the mean arrival
       Clock slew at SS, tree buffer and gate inputs: worst 73.4 ps at lane[0].sink.buffer.mask_gate.gate/CLK, 0 of 2050 over 100 ps
       Clock slew at TT, clock pins: worst 45.8 ps at lane[0].sink.buffer.row1[195]$_DFF_P_/CLK, 0 of 18003 over 55 ps
       CTS: hold repair 2078 cells, 212.1 um2 (1.5% of 14413 um2 of cells)

V1 met the slew bar with margin, but its skew was 35 ps over R17's tree stage. Its late end
(308.7 ps) was a register-tree net (clknet_5_16__leaf_core_clk_regs) that the split had given a
level, and its early end (224.4 ps, lane 1's mapper port registers) a net inside a gated subtree
that the split had cut in two. Commit f58579b, the flow of the run of record (R19), splits only
the gate tree: the nets above a clock gate as the builder made them and the levels below them.

Read clocks
-----------

The timed search tries the eight likeliest earlier taps of a late memory clock one at a time,
each with its wire and load, and a pin that stays more than 10 ps late gets a BUFx16f of its own
halfway to an earlier tap up to 180 um away. In V1 it gave:

.. code-block:: text

   CTS: lane\[1\].source.fifo.high_half.memory timed tap clknet_5_16__leaf_core_clk_regs, 10.7 ps from its target
   CTS: lane\[1\].source.fifo.high_half.memory timed level tap clknet_4_9_0_core_clk_regs, 4.6 ps from its target
   CTS: lane\[2\].source.fifo.high_half.memory timed tap clknet_4_2_0_core_clk_regs, -17.4 ps from its target
   CTS: lane\[3\].source.fifo.high_half.memory timed level tap clknet_4_2_0_core_clk_regs, 5.7 ps from its target

After the delay buffers of the early ones and the timing repair, the eight read clocks of V1's
tree lay between -10.5 and +8.3 ps of the mean (R17's tree stage: up to +32.3). The search adds
about 2 minutes a pin to the tree stage.

Not done
--------

The variants were judged at the tree stage only, with placement parasitics. None was taken to
global route apart from the run of record, which reached the tree stage while the gate-tree-only
trial ran and so stood in for it.
