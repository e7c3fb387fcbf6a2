R11 closure trials on R10's databases
=====================================

R10 failed slew, IR drop and the utilization check, and left little margin on
core_clk skew and insertion. Before the next full run each class was measured
on R10's own databases (the clean clone of R10, read only), so that every fix
in the flow rests on a figure. Scratch scripts did the measuring; the flow
scripts named below are the committed ones.

Hold cells by endpoint class
----------------------------

``report_hold_classes`` (flow/reports.tcl) follows each HB cell through any
further delay cells and logic to the endpoints it serves. Read on R10's
databases:

.. list-table::
   :header-rows: 1

   * - Class
     - R10 tree stage
     - R10 routed
   * - Scan shift, into SI
     - 5,766
     - 9,743
   * - core_clk registers (data inputs)
     - 1,019
     - 1,336
   * - Memory inputs
     - 534
     - 614
   * - Member-clock registers
     - 460
     - 466
   * - reg_clk registers
     - 37
     - 43
   * - Several kinds
     - 483
     - 625
   * - Total
     - 8,299
     - 12,827

Three quarters of the hold cells were on the scan stitch. The placement
stage had stitched by location before the tree existed, so successive flops
often hung on different leaves. On R10's built tree (placement parasitics,
FF, scan enable free) the shift paths split cleanly:

.. code-block:: text

   SI hold slack, successive flops on one leaf:        7,859 pins, none below 10 ps
   SI hold slack, successive flops on different leaves: 2,247 negative, 3,887 from 0 to 10 ps

flow/restitch.tcl, run after the tree is built, keeps each chain's flops and
its first and last flop and orders the others by leaf. On the same tree it
left 365 SI pins with negative slack and 436 from 0 to 10 ps (801 below the
10 ps margin, against 6,134). Twelve outliers from -65 to -290 ps are port
paths that the order does not touch.

The route stage's margin of 15 ps repaired most of the rest: the reordered
chains put 6,406 SI pins between 10 and 15 ps. Hold slack at R10's global
route (route_global.odb, global-route parasitics) and on its extracted
parasitics (route.spef) were compared at the 19,722 endpoints within 30 ps of
zero: extracted less global route was -7.3 ps at the 1st percentile, -3.8 ps
at the 5th, -0.7 ps at the median and -30.5 ps at the worst one. The route
margin is now 8 ps and the tree stage's 5 ps; what the extraction still
finds goes to the ECO, which repairs on extracted parasitics.

Slew
----

The 13 pins of R10 are on one net of fanout 112 (net9714, a BUFx10 from
placement repair) and one OA211 input. At global route the worst pin read
281.9 ps at FF, and 327.3 ps extracted, 16% more, so the route stage's slew
margin of 10% missed it. The margins are now 20% for slew and capacitance.

Outline
-------

From the scan netlist (13,102 um2) to the routed database (15,476 um2 of
cells and taps) R10 grew 18%, 8.6 points of it in hold cells, and the
floorplan had assumed 8%. With the reordered chains taking about 4 points of
hold cells away, the outline is fixed at 3,498 sites by 979 rows (core
188.89 x 264.33 um, die 191.05 x 266.49 um, 50,913 um2) for 56% at 14% growth.
The floorplan stage fails if the netlist would fill it more than 2 points
away from 56%.

ECO route
---------

flow/eco.tcl on R10's route.odb, in a scratch build folder: 13 slew pins on
extracted parasitics, repaired with 5 new cells and 1 resized cell, 10 nets
unrouted. The first detailed route stopped on DRT-1231 at
lane[1].sink.buffer.marker_mask[66]/SE and went on with that net unrouted.
Every later round ended with the same 13 shorts on 18 nets, also after the
nets that the router's report names had been unrouted twice, so the shorts do
not come from the old wires of those nets. The stage now unroutes every
signal net in its third round and routes the block on its guides; if that
still leaves violations it gives the ECO up and passes the routed database on
unchanged, so that a dirty database never goes on. The result of the full
reroute on R10 is given in R13.

IR drop
-------

signoff's R10 voltage maps and an OpenROAD model of the same analysis (which
reproduced R10 to 0.01 mV) gave the drop layer by layer at the worst point,
lane[0]'s high-half register file on VDD (25.9 mV, 3.70%):

.. list-table::
   :header-rows: 1

   * - Stage
     - mV
   * - Bump to M9 over the macro (lateral in M9 and M8)
     - 19.0
   * - M9 to M7
     - 0.5
   * - M7 to M6
     - 2.1
   * - M6 to M5
     - 1.5
   * - M5 to the macro's M4 bars
     - 2.9

Only the eight register files were over 21 mV; the worst standard cell was at
19.2 mV and the SRAMs at 11.2 mV or less. The west edge lay 33 um from the
outermost bump column of the array centred on the core, more than half the
60 um pitch, and the two west VDD bumps carried 48% of the rail's 237.8 mA.
Each register file had one M7 strap of each rail over it. signoff's
``--only ir`` on R10's layout, with other grids and feed points (scratch
configurations that include other sources files):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - R10 as run
     - 3.70%
     - 3.64%
   * - 60 um array covering the block
     - 3.12%
     - 3.15%
   * - 50 um array covering the block
     - 2.81%
     - 2.64%
   * - 60 um covering array, register-file grid (M5 at 1.08 um, M7 at 2.7 um)
     - 2.57%
     - 2.55%

The last pair is in the flow now (flow/pdn.tcl, flow/power_sources.tcl). The
grid variants were made by pdngen on a copy of R10's database for the IR
analysis only; their DRC and routing are first seen in R13. Power was
166.5 mW, of which 111.7 mW in the macros: signoff adds the specification's
8 and 3 mW to each macro's own Liberty power (55.7 mW), so the macro share is
counted about twice. With each macro at exactly 8 or 3 mW, R10's grid and
bumps would have given 1.65% and 1.79% in the model.

Clock tree
----------

On R10's routed database the latest core_clk registers (345 ps at SS) were
all below the skew buffers' clock gates of lanes 2 and 3 (mask, row 0 and
row 1 branches), which the tree stage had reported late with no earlier tap
within 30 um. The earliest (269 ps) were on ten leaves of the main tree. The
gate balance now widens the search to 60 and then 120 um before it leaves a
gate late.

Not run
-------

None of these trials ran detailed routing on a changed flow, and none
checked DRC, LVS or timing of the grid variants. The ECO's full reroute on
R10 was still running when this record was written.
