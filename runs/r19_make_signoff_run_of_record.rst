R19 make signoff: the run of record for release 1.0
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f58579b with an empty build
folder and an empty HOME, 8 threads a stage, started at 05:27. Its tree stage missed the bar
(below), so the run was stopped in global routing at 06:22. After commit ff8d0e9, which changes
only flow/cts.tcl and flow/clock_trim.tcl, the same command ran again in the same folder at
06:24: make compares the content of each stage's inputs, so it kept synthesis to placement and
redid the tree stage and everything after it. The run's commit is ff8d0e9.

The tree stage rewrites the scan chain listing (build/flow/scan_chains.txt) in place when it
orders each chain by clock leaf, so the second tree stage read the listing that the first had
written. It holds the same flops and the same first and last flop of each chain, and the order
of the flops between is made anew from their leaves and locations, so only ties in distance can
differ from a clean run. A stage that rewrites another stage's output is a weakness of the flow
and is listed in the integration notes.

First tree stage (f58579b)
--------------------------

.. code-block:: text

   CTS: level round 1, clknet_1_0_0_core_clk split into 3 groups
   CTS: level round 1, clknet_1_1_0_core_clk split into 4 groups
   CTS: clock balance done, 130 delay buffers
   Clock core_clk  registers 17204  insertion 206.9 to 292.8 ps  skew  85.9 ps  (slow corner, late)
   Clock slew at SS, tree buffer and gate inputs: worst 87.3 ps at lane[3].sink.front.framer.window_gate.gate/CLK, 0 of 2089 over 100 ps

The early end was a leaf of lane 1's skew-buffer row gate (29 registers at 206.9 ps) whose
builder dummy load, a BUFx8 named clkload318, kept it from the leaf trim, which takes only
leaves of registers. The trim's third and last pass still delayed 15 leaves, so others were left
early too. The worst tree pin was lane 3's window gate, which the balance had hung on a
register-tree net 113 um from its driver. The far-tap rule measured the distance to the tap's
nearest pin. Lane 3's marker-detect gate hung on the same net 39 um from the window gate, and
itself 35 um from another load of the net, so neither move counted as far and no halfway buffer
was added. ff8d0e9 lets the builder's dummy loads stand beside a leaf's registers in the trim, runs
the trim up to six passes, and measures a far tap from its driver.

Stages
------

.. code-block:: text

   Tree        levels: clknet_1_0_0_core_clk into 3 groups, clknet_1_1_0_core_clk into 4 (7 buffers)
               gates balanced 237.3 to 301.1 ps; trim converged in 6 passes
               read clocks: lane 2's two by a level of their own (+0.6 and -0.4 ps), lane 0's two
               and lane 3's skew-buffer SRAM by timed taps and delay buffers
               core_clk 243.7 to 295.8 ps, skew 52.0 ps (R17: 245.0 to 294.6, 49.6)
               port registers within 28.6 ps of the mean; hold repair 2,326 cells (1.6%)
               Clock slew at SS, tree buffer and gate inputs: worst 81.0 ps at clkbuf_leaf_27_core_clk_regs/A, 0 of 2071 over 100 ps
   Route       global route overflow 0; setup -25.2 ps at global route before repair (R17: -21.6)
               detailed route 0 violations
               extracted: setup -6.2 ps (SS), hold met (FF); core_clk 239.9 to 295.2 ps, skew 55.3 ps
               (R17: 236.4 to 303.9, 67.5); port registers within 31.8 ps of the mean
               Clock slew at SS, tree buffer and gate inputs: worst 84.8 ps at clkbuf_leaf_27_core_clk_regs/A, 0 of 2071 over 100 ps
               Clock slew at TT, clock pins: worst 49.1 ps at lane[0].sink.buffer.row0[110]$_DFF_P_/CLK, 0 of 18003 over 55 ps
   ECO         59 new cells, 1 moved or resized; round 1 left 0 detailed route violations
               after, extracted: setup 0.0, hold 0.0 at SS and FF; core_clk 239.9 to 295.2 ps, skew 55.3 ps;
               port registers within 31.8 ps of the mean

Tree stage and routed figures against R17
-----------------------------------------

.. list-table:: core_clk at SS and the clock-tree slew, flow figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17
     - R19
   * - insertion, tree stage
     - 245.0 to 294.6 ps
     - 243.7 to 295.8 ps
   * - skew, tree stage
     - 49.6 ps
     - 52.0 ps
   * - insertion, routed and extracted
     - 236.4 to 303.9 ps
     - 239.9 to 295.2 ps
   * - skew, routed and extracted
     - 67.5 ps
     - 55.3 ps
   * - worst tree pin at SS, routed
     - 278.3 ps (gate tree, lane 3's window gate)
     - 84.8 ps (register-tree leaf buffer)
   * - worst register clock pin at TT, routed
     - 51.5 ps
     - 49.1 ps
   * - port registers from the mean, routed
     - 25.7 ps
     - 31.8 ps
   * - hold repair at the tree stage
     - 2,550 cells (1.8%)
     - 2,326 cells (1.6%)

The clock check (``make check-clocks``) was also run by hand on this run's final database while
its signoff ran, 168 items, all passed:

.. code-block:: text

   PASS core_clk_skew SS/func 55.3 ps (limit 80) over 17212 sinks
   PASS core_clk_insertion SS/func 295.2 ps (limit 350) at lane[0].sink.delayed_data[102]$_SDFF_PP0_/CLK, mean 262.3 ps
   PASS core_clk_tree_slew SS/func 84.8 ps (limit 100) at clkbuf_leaf_27_core_clk_regs/A over 21032 pins
   PASS core_clk_tree_slew TT/func 84.2 ps (limit 100) at clkbuf_leaf_27_core_clk_regs/A over 21032 pins
   PASS core_clk_tree_slew FF/func 87.7 ps (limit 100) at clkbuf_leaf_27_core_clk_regs/A over 21032 pins

The worst tree pin is now an input of a register-tree leaf buffer at the west edge, on an H-tree
net that drives seven leaves over 48 um (81.8 ps in R17 too). The gate tree's worst pin is under
it. The offset table, written from this run's final database, has every entry within 17 ps of
its plan and the eight read clocks within 12 ps:

.. code-block:: text

   PASS offset_plan 20 entries within 20 ps of their plan at every sink

signoff
-------

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.005935 ns (at least 0), scan_in[7] to lane[3].sink.front.framer.overhead_capture[1].captured[3]$_DFF_P_/SI; 1 of 37731 endpoints miss
           (the same endpoint in hold/func/TT, -0.001583 ns, and in shift at TT and FF)
   PASS  clocks       40 of 40 items passed (slew at TT 49.114 ps; core_clk port registers within 29.3 ps of the mean, limit 47.06)
   PASS  electrical, drc, lvs, ir (2.30% VDD, 2.71% VSS), gatesim 24 of 24, routing, power, mutants, coverage
   SIGNOFF FAIL fiddlehead_bmp (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is met by 15.4 ps at SS. Hold misses at one endpoint, the SI pin of the first flop of scan
chain 7, from the port scan_in[7]. The port's input delay counts from a register at the mean
(lane 3's skew-buffer mask register, 160.5 ps at FF), and the flop's clock comes 20.8 ps later
(181.3 ps) through lane 3's framer overhead row gate. Only an input buffer (BUFx2) lies between
the port and the pin. The flow's ECO reported hold met at FF on its own parasitics and
constraints, so its view of this path differs from signoff's; that was not investigated. The
row stands in signoff/pending as a first attempt; the next step is a hold buffer on that input
in the ECO. The power is 166.4 mW on the bench workload.

Own checks
----------

The own checks of ``make signoff`` all passed except check-offsets:

.. code-block:: text

   PASS core_clk_skew SS/func 55.3 ps (limit 80) over 17212 sinks
   PASS core_clk_tree_slew FF/func 87.7 ps (limit 100) at clkbuf_leaf_27_core_clk_regs/A over 21032 pins
   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   FAIL offset_table doc/offsets.rst differs from build/flow/final.odb (35 lines)
   PASS slvt_share 7.07% (limit 35%), 6462 of 91433 cells
   PASS hold_area 1.96% of cell area (limit 10%), 2787 buffers, 284.4 of 14498.3 um2
   PASS barred_cells 0 cells (limit 0)
   PASS utilization 55.54% (target 56 +- 2), 27731.9 of 49929.8 um2
   PASS scan_shift chained flops 17983 of 17983
   own-checks: failed: check-offsets

The table comparison read the generated table of R17, which was still committed at the run's
commit. The release commit holds the table written from this run's final database, and at that
commit the same checks on this run's database pass:

.. code-block:: text

   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   PASS offset_table doc/offsets.rst matches build/flow/final.odb (21 entries)
   PASS pin_order west edge in member order, members 0, 1, 2, 3 north to south (1136 ports)
   PASS pin_table doc/pins.rst matches build/flow/final.odb (2289 ports)

The clock check (168 items), four-state outputs, cells, scan shift through all 16 chains and the
hand-off views passed in the run itself.

Release commit
--------------

The release commit adds only documents, the generated tables and pictures, runs/signoff.csv and
the pending list. Its stage input digests, computed by the Makefile's own rules in a folder that
held the run's digest files, equal the run's (first 12 digits):

.. code-block:: text

   synth.inputs 6d909895f3d5 equal      place.inputs 5f4ea9e8f91d equal
   floorplan.inputs a1e4797d3d9d equal  cts.inputs 7cf11b6c6bde equal
   pdn.inputs fc5e59faaa49 equal        route.inputs 6f1980521c58 equal
   scan.inputs ee8fcf73c21f equal       eco.inputs 88a1c1894c22 equal
                                        final.inputs 22b6544f2852 equal

A digest file overwritten with other text was rewritten to the run's value by the same rule, so
the comparison can fail.

Release run
-----------

``signoff run signoff/fiddlehead_bmp.toml --release`` ran at the release commit 5426d56 in the
project checkout, where the lock is compared, on this run's build:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  slack        32 of 36 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL fiddlehead_bmp (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the pending row for the scan_in[7] hold miss fails the
release run as it fails the run of record. The locked limits match, and runs/signoff.csv agrees
with the release run's figures. CI passed at 5426d56 on a clean clone with an empty HOME (21 min).
