R12 development runs to the clock tree
======================================

``make route`` in the development build folder, 8 threads a stage, from the
commits between 46879fa and de3749c (the case 2 RTL, the fixed outline, the
register-file grid and the leaf-ordered scan). Each run was stopped at or
after the clock-tree stage; none reached global route.

Placement
---------

.. code-block:: text

   Floorplan: cells 13273 um2 (scan netlist), macros 13045 um2, core 188.89 x 264.33 um, 56.4% with 14% growth
   Design area 26469 um^2 53% utilization.
   wns max -18.48   (reg_clk port register to the register file's access address, before the tree)

The scan netlist is 171 um2 larger than R10's with the fill-target logic of
second review case 2. The register-file grid left the placement unchanged
(same area and slack with and without it).

Clock gates
-----------

The gate balance of R10 moved a late gate's clock pin to an earlier tap and
inserted delay buffers for early gates in one loop, gate by gate.

- With the search for a tap widened to 60 and 120 um, the second pass stopped
  with EST-0104: insert_buffer found connection changes from the same pass
  without new parasitics.
- With an estimate of the parasitics before each insertion, the first pass
  stopped on a gated register that no clock reached
  (lane[1].sink.front.framer.oa1_previous[7]).
- Judging every gate on the timing at the start of the pass, inserting all
  delay buffers first and moving the late gates afterwards ran through in five
  passes. Removing a delay buffer now also moves every other gate that had
  taken its net as a tap.

.. code-block:: text

   CTS: tree built
   Clock core_clk  registers 17204  insertion 256.2 to 368.8 ps  skew 112.6 ps  (slow corner, late)
   CTS: gate balance pass 5, 0 gates changed
   Clock core_clk  registers 17204  insertion 280.2 to 362.9 ps  skew  82.7 ps  (slow corner, late)
   CTS: clock balance done, 140 delay buffers
   CTS: scan order by clock leaf, 10115 leaf changes along the chains before, 1262 after

The balanced tree was worse than R10's at the same stage (267.2 to 332.3 ps,
65.1 ps). Two port registers that the tree had hung on long upper nets set
both ends (lane[0]'s odu_tx_valid at 280.2 ps and two of lane[2]'s
odu_tx_data registers on the mapper's gated branch at 362.9 ps); without
them the registers spread from 295.6 to 349.7 ps, with the late end on two
leaves of the main tree at lane 1's sink rate loop.

Leaf trim
---------

flow/clock_trim.tcl was tried on this tree (its tree database, read in a
scratch session with the stage's procedures):

.. list-table::
   :header-rows: 1

   * - Trim
     - core_clk insertion
     - Skew
   * - None (gate balance only)
     - 280.2 to 362.9 ps
     - 82.7 ps
   * - Window 22 ps, registers moved beyond 33 ps
     - 297.2 to 351.4 ps
     - 54.2 ps
   * - Window 18 ps, registers moved beyond 27 ps
     - 301.2 to 405.9 ps
     - 104.7 ps

With the narrower window about 200 registers a pass moved one by one, and
each move loaded the upper nets that others hang on, so the tree got worse.
The flow keeps the 22 ps window. Most late leaves of the main tree find no
earlier tap within 80 um, so the late end stays near 350 ps at the tree
stage, and R10 added 13 ps there from the tree stage to the routed database.
Core_clk insertion is the figure at risk in R13.

Not run
-------

No development run went on to global or detailed route; the run of record
R13 is the first with these changes past the tree stage.
