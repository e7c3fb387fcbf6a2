R06 Clock trees, scheduled offsets and global route
===================================================

flow/cts.tcl, flow/offsets.tcl and flow/route.tcl on a placed database of
the RTL before commit 82ca5da (see the correction below). The SRAM clock pins are taken off the tree builder's macro tree
and hung on the register tree, and the offsets are made after the tree by
moving each SRAM clock pin to an earlier tap. Clock wires are estimated on M5.

.. code-block:: text

   Clock core_clk  registers 16511  insertion 293.3 to 336.6 ps  skew  43.2 ps  (slow corner, late)
   Clock core_clk  port registers within  18.9 ps of the mean arrival
   Corner slow setup WNS     0.0 ps TNS       0.0 ps   hold WNS     0.0 ps TNS       0.0 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS     0.0 ps TNS       0.0 ps
   CTS: setup repair added 1.0 um2, hold repair 8200 cells, 836.9 um2 (5.8% of 14477 um2 of cells)

The member and register-port trees have 5 to 17 ps of skew and at most 115 ps
of insertion. The skew-buffer SRAMs take early clocks (for example -68.1 ps on
member 0 and -92.0 ps on member 2 at the tree stage), which relieves the hold
at their inputs. The register-file read clocks were planned 50 ps early but
not made, since no path needed them. Hold repair took 8,200 cells (5.8% of
cell area against the 10% budget), most of them at the SRAM inputs and on the
short member-domain paths, as the specification's risks foresaw.

Global route had no overflow. Timing on the global-route parasitics before
the repair at that stage:

.. code-block:: text

   Route: global route overflow 0
   Corner slow setup WNS   -11.9 ps TNS     -13.3 ps   hold WNS    -4.0 ps TNS      -4.0 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS   -16.4 ps TNS   -1117.2 ps

and after it, 0.0 ps at both corners for setup and hold. Detailed routing then
ended with no violations in 25 minutes on 8 threads, but the run stopped at
filler placement (DPL-0050: no filler for the LVT implant), before the routed
database was written. The fillers of all three flavors are now given, and the
routed database is written before fill.

Not checked here: timing on extracted parasitics, the full sign-off run, the
project's clock-tree check on the routed database.


Correction
----------

The placement behind R06, R07 and R08 was made before commit 82ca5da, so its
netlist lacks that commit's three RTL fixes. R09 found it: signoff's gate-level
simulation of its final netlist fails the runs that cover those fixes, and the
equivalence checks find registers that the later RTL does not have. The
physical figures stand for that netlist only; the run of record is R10.
