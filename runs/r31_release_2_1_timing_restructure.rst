R31 and R32 release 2.1: two deskew timing restructures, and the layout of record
==================================================================================

R30's layout of 660df79 missed setup at SS by 63.9 ps. R31 and R32 lay out 2.1 again after two
changes to deskew_control that keep its behaviour and shorten its paths, and R32 is the run of
record. CI on d2fb999 had also failed at the floorplan check, which is mended here.

What R30 showed
---------------

A static timing run on R30's ECO database with its extracted parasitics (SS, func, propagated
clocks, every register endpoint of core_clk) gave 66 failing endpoints. The ones that signoff
reported all end on deskew.highest_change or deskew.lowest_change, through the four-way serial
minimum and maximum of the 18-bit changes. The same run showed what the compare had hidden:
lane[3].sink.rate_loop.oscillator.carry_out at -37.1 ps and the other lanes' NCO carries and top
accumulator bits at -27 to -9 ps. Those paths start at deskew.mode, decode the running members,
pick the lowest running member's NCO phase by priority, and add it in each lane's 48-bit client
NCO.

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - commit
     - change
     - check
   * - 56b3a7c
     - The lowest and highest changes are a tree of pairs: a member that does not report stands in
       as the top value for the lowest and the bottom value for the highest, so two compares lie
       between the mask and the registers instead of four.
     - yosys equiv_make, equiv_simple -seq 2, equiv_induct: 395 of 395 equivalences proven
       against 660df79's deskew_control.
   * - 56b3a7c
     - flow/check_floorplan.tcl judged the placed cells with the 14% growth that the outline
       allows from the scan netlist to routing, so placement's own repairs counted twice: CI
       failed at 58.33% while R30's routed database measured 57.33%. The placed cells are now
       judged with the growth from the placed database to the routed one measured on R30, 10.5%
       (14,104 to 15,581 um2 of cells).
     - CI on 56b3a7c in a clean clone with an empty HOME: 8 passed (57.33% with 10.5% growth).
   * - bdf2a9a
     - The client NCOs' leader (the lowest running member, one-hot) and the follow flag are
       registered from the next member modes, so the follow phase is one AND-OR of flops. The
       group state's next value is written once, in a combinational block, for both.
     - equiv_induct -seq 2 against 660df79's deskew_control: 363 of 363 proven (the loop
       variable left out). A copy whose leader keeps every running member, not the lowest,
       fails the same proof (48 unproven). CI on bdf2a9a in a clean clone with an empty HOME:
       8 passed, with bench 20 of 20, coverage and mutants.

Layout
------

Each run is ``make handoff`` in a fresh clone with an empty build folder, 8 threads a stage. R31
(56b3a7c) started at 20:59 and R32 (bdf2a9a) at 21:51, side by side with two CI runs.

.. list-table:: R31, 56b3a7c (SS, func)
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis
     - 21:02
     - synthesized netlist written
   * - placement
     - 21:14
     - 54.36% utilization placed; worst setup -37.2 ps with ideal clocks, from deskew.mode[1]
       through the follow select to lane[0]'s NCO carry; the changes' tree is off the top twelve
   * - clock tree
     - stopped
     - stopped at 22:57 in the clock tree stage's offset and tap rounds (1 h 43 min in), once R32
       had its tree; its follow path was the one R32 mends

.. list-table:: R32, bdf2a9a (SS, func)
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis
     - 21:53
     - synthesized netlist written
   * - placement
     - 22:04
     - 54% utilization (27,138 um2 with the macros); worst setup -99.5 ps with ideal clocks, from
       lane[3]'s skew-buffer SRAM read data through the marker compare to its address, a path
       whose SRAM clock the tree's schedule moves
   * - clock tree
     - 22:47
     - setup +1.2 ps and hold met; 57% utilization (28,468 um2)
   * - routing
     - 23:41
     - global route overflow 0; at global route -32.6 ps before repair and met after; 0
       detailed-route violations; on extracted parasitics setup -32.3 ps at SS (34 endpoints,
       TNS -155 ps) and hold -2.7 ps at FF
   * - ECO and final
     - 00:50
     - 9 cells resized (Vt) for setup and 70 new hold cells, 0 detailed-route violations; the
       six views after the ECO: setup +19.0 ps at SS, hold +3.8 ps at FF, 0 slew misses
   * - hand-off views
     - 01:09
     - written

The ECO's views (flow/timing_view.tcl, one session a corner and mode)::

   ECO:   func  slow setup    19.0  hold    23.8  slew misses 0
   ECO:   func  typ  setup   159.0  hold    13.6  slew misses 0
   ECO:   func  fast setup   212.9  hold     3.8  slew misses 0
   ECO:   shift slow setup  4322.1  hold    23.8  slew misses 0
   ECO:   shift typ  setup  4416.4  hold    13.6  slew misses 0
   ECO:   shift fast setup  4470.3  hold     3.8  slew misses 0

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in R32's clone, started at 01:09 once the hand-off views
were written (the stages were up to date, so it ran signoff and the own checks alone)::

   SIGNOFF PASS fiddlehead_bmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check was not compared, since the run wrote the rows (22 figures of fiddlehead_bmp in
runs/signoff.csv). Among the groups: slack 36 of 36, clocks 40 of 40, crossings 10 of 10 (with
write_armed declared), equiv 6 of 6, gatesim 24 of 24, lvs 7 of 7, drc 3 of 3 (108 of 540
windows), ir 2 of 2, power 8 of 8, mutants 2 of 2 (all 93.3%, control 95.0% by the design's own
bench), coverage 3 of 3 (lines 97.8%, branches 97.3%), faults 5 of 5. Figures: setup +18.99 ps,
hold +3.76 ps, 90,935 cells synthesized, 15,322.5 um2 of cells, 78,616 timed endpoints, 857,140
um of wire, 168.10 mW, container 103.56 and client 103.12 Gb/s; IR drop 2.32% VDD, 2.70% VSS.

The own checks: every one passed but offset_table, since doc/offsets.rst at bdf2a9a still held R27's offsets; the table was rewritten from R32's routed database by make offset-table, and check-offsets on R32's database then passed (offset_plan: 20 entries within 20 ps of their plan).

Not done, and limits found
--------------------------

- The step 3 mend stays partial, as in R30: test=steady_window_zero fails at seeds 2 to 8 and
  test=whole_window_step at 17 of 128 seeds (the README's list). The RTL changes here prove
  equal to 660df79's deskew_control, so those results stand unchanged.
- The equivalence proofs were run by hand with yosys and are not a target of the repository.
- The duplicates tool reports the RUN and ACQUIRE branches of the new next-state block as one
  shape (both write the flush state and zero modes on a fault, else the next modes); they are
  kept apart as the states they describe.
