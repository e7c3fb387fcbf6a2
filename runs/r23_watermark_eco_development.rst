R23 fill watermark ECO: development runs on R21's routed database
=================================================================

The release 1.1 ECO (the plan, Fill watermark ECO) was developed on R21's routed database, which
equals R22's in every figure. Each attempt ran the functional stage (eco/watermark.tcl) into a
build folder of its own, then the release flow's timing ECO (flow/eco.tcl) and final stage on that
folder. None of these is a run of record: the stages were started by hand, not by make, and the
patched RTL's synthesis was made by ``make eco-synth`` in the development checkout.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - patch's worst setup, estimated
     - views after the timing ECO
     - outcome
   * - 1
     - clear from the read gate's enable (access or reset), no repair in the functional stage
     - -890.8 ps at SS in the timing ECO's first view, 170 slew misses
     - not reached
     - stopped: the reset tree reaches the register file at about 830 ps at SS, and the mapping put it eight gates deep in the clear; a 56-load decode net drove the read cells unbuffered
   * - 2
     - design repair in the functional stage
     - -855.3 ps
     - not reached
     - stopped: the same reset path
   * - 3
     - not-access from the enable's NAND2, reset at the last gate (kept wires), only the patch's 112 endpoints repaired, margin 20 ps
     - -452.1 before, +21.3 ps after the repair
     - setup -1.6 ps (func SS), hold +5.0 ps (FF); the first timing ECO was killed by the kernel for memory beside R22 and gave the database up, the second completed
     - signoff ran in full (below); slack fails by 1.6 ps
   * - 4
     - read cells anchored at their member_stage registers, margin 50 ps
     - -473.3 before, +48.7 ps after the repair
     - setup +14.7 ps (func SS), hold +5.0 ps (FF), no slew miss, in both modes
     - the first functional stage was killed by the kernel for memory; the second completed (below)

Attempt 3 in signoff
--------------------

``signoff run signoff/fiddlehead_bmp_watermark.toml`` on attempt 3's final database:

.. code-block:: text

   PASS  structure, design, bench 20 of 20, equiv 6 of 6, coverage, frozen 7 of 7, placement, lvs,
         crossings, drc, rtl, macros, ir, gatesim 24 of 24, constrained, clocks 40 of 40,
         exceptions, sdc, routing, goals 7 of 7, faults 5 of 5, mutants, power, electrical, corners
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001571 ns (at least 0), registers.access_addr[1]$_SDFF_PP0_/QN to
           registers.member_stage[37]$_SDFF_PP0_/D; 1 of 37853 endpoints miss, by 0.001571 ns in all
   ERROR record       runs/signoff.csv has no row for fiddlehead_bmp-watermark
   SIGNOFF FAIL fiddlehead_bmp-watermark (not signed off): 29 passed; failed: slack, record

   frozen figures: cells_added 611, cells_removed 0, cells_moved 0, cells_resized 32, nets_rerouted 954
   hold +5.0 ps at FF; 92,091 placed cells, utilization 55.71%; IR drop 2.71%; power 166.63 mW
   coverage 98.2% of lines, 97.5% of branches; mutants 26 of 30 and 18 of 20

The miss is the 1.0.1 member read mux path (access_addr through the decode buffers, OA22, two AND4
and AOI21) with the new AO21 after it. The functional stage had placed that AO21 at the mean of its
pins, between the member_stage register and the watermark register, so both its input and its
output wire were long (8.6 and 8.1 fF). Attempt 4 places each read cell at its register and repairs
with a margin of 50 ps, since attempt 3's estimate from placement (+21.3 ps) was 49 ps better than
its routed view before the timing ECO (-27.8 ps).

Attempt 4
---------

The functional stage mapped the patch to 550 cells (56 flops), legalized them at most 19.3 um from
their mean locations, hung the 56 flops on 17 leaves of the ungated register tree at most 18.5 um
from the leaf buffer, and stitched them ahead of their nearest core_clk flops, so chains 11, 12 and
13 grew to 1,591, 1,577 and 1,580 flops. Its repair, timing only the patch's 112 endpoints, added 63
buffers and resized 36 cells, none of them made wider; 807 nets were routed with no violation.

The timing ECO's views before and after its repair:

.. code-block:: text

   before  func  slow setup    14.7  hold    -5.2      after  func  slow setup    14.7  hold    16.5
           func  typ  setup   149.3  hold   -17.1             func  typ  setup   149.3  hold     9.4
           func  fast setup   205.3  hold   -25.8             func  fast setup   205.3  hold     5.0
           (shift mode the same, setup +4307 ps and more)

   ECO: 0 start cells made wider, 0 of them given their old master back
   ECO: 21 new cells, 0 moved or resized, 0 nets unrouted for rerouting
   ECO: round 1 left 0 detailed route violations on 0 nets

The hold misses before the repair were all at scan inputs, of the new flops and of the flops that
now follow them (the worst -25.8 ps at FF, lane 2's watermark_lowest[2]/SI from registers.window[2]),
since a new flop often hangs on another leaf than its chain neighbour. 21 hold cells closed them to
the ECO's margin of 5 ps. Setup at SS is +14.7 ps against the 1.0.1 database's
+15.1 ps.

Attempt 4 in signoff and the own checks
---------------------------------------

``signoff run signoff/fiddlehead_bmp_watermark.toml -D layout=build/watermark_b/final`` (the
development folder of attempt 4) and ``make eco-checks`` on the same database, with its hand-off
views (``make eco-handoff``) and the offset and pin tables that ``make eco-tables`` wrote from it:

.. code-block:: text

   PASS  size, structure, design, bench 20 of 20, equiv, coverage, frozen 7 of 7, placement, lvs,
         crossings, parasitics, slack 36 of 36, corners, power, grid, mutants, drc, rtl, ir, macros,
         gatesim 24 of 24, clocks 40 of 40, constrained, exceptions, sdc, routing, goals 7 of 7,
         faults 5 of 5
   ERROR record       runs/signoff.csv has no row for fiddlehead_bmp-watermark
   SIGNOFF FAIL fiddlehead_bmp-watermark (not signed off): 30 passed; failed: record

   own checks: 256 PASS, 0 FAIL
   PASS core_clk_skew SS/func 55.1 ps (limit 80)
   PASS core_clk_insertion SS/func 296.2 ps (limit 350)
   PASS core_clk_tree_slew SS/func 83.8 ps, TT 83.2 ps, FF 86.7 ps (limit 100)
   PASS hold_area 2.00% of cell area (limit 10%), 2853 buffers
   PASS utilization 55.72% (target 56 +- 2)
   PASS scan_shift chained flops 18039 of 18039, every chain shifted with 0 mismatches
   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   PASS offset_table doc/offsets_watermark.rst matches build/watermark_b/final.odb (21 entries)
   PASS pin_table doc/pins_watermark.rst matches build/watermark_b/final.odb (2289 ports)
   handoff_views: 44 items, 0 failed

Against release 1.1's targets on this development database: setup +14.7 ps at SS (at least +10),
hold met in both modes at SS, TT and FF, core_clk skew 55.1 ps (at most 70) and insertion 296.2 ps
(at most 330) at SS, every clock-tree pin at most 86.7 ps, hold buffers 2.00% of cell area,
utilization 55.72%, scan shift through every chain with the new flops. The run of record must
show them again from synthesis.

The record check needs a row of the ECO configuration in runs/signoff.csv, which only a run with
``--record`` writes. The run of record does.

Memory
------

The functional stage's detailed route and the timing ECO each take about 20 GB, and R22 ran beside
them on the same 47 GB. The kernel killed the ECO's processes twice (they ran with a raised OOM
score so that R22 would not be hit). The timing ECO then gave the database up and passed the routed
database on unchanged, as it does for any stopped route. ``make -j2 signoff`` runs at most the
ECO's stages beside the 1.0.1 sign-off (about 12 GB), which fits.
