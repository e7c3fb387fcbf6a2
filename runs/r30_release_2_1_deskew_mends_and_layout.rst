R30 release 2.1: the deskew counts of steps 3 and 4, and the layout of record
=============================================================================

R30 lays out release 2.1 with the five mends of R29 and three more changes, so that 2.1 is laid
out once. R29's layout (a865faf) did not carry them and was cut short in routing.

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - defect
     - cause and mend
     - test (old RTL, new RTL)
   * - Step 3 flags a spread of up to 2 words where no marker moved
     - Each member's count of words behind its marker was taken in the cycle of group_sample at
       its own phase of the container cadence, and its release target at the marker's read-out at
       another phase. The marker's word index also moves by 561 or 562 words a period, according
       to where its first bit falls. The change is now counted in 1/128 words from the marker's
       first bit at both ends, which leaves the cadence phase of the two counts, less than a word
       either way for each member. Step 3 flags a lag of DESKEW_WINDOW + 2 words or more. The
       block sees the cadence's word slots but not its phase, so no count can be closer.
     - (in progress)
   * - Step 4 sets targets in a group that re-acquires
     - group_apply followed apply alone, and run_reacquire cleared apply only at the next edge.
       group_apply is now gated by run_reacquire, for every cause of a re-acquire in that cycle.
     - (in progress)
   * - write_armed is not declared as a crossing
     - The new write_armed_crossing synchronizer of R29's FIFO mend brings write_armed into
       core_clk. It is now declared with the FIFO's other handshake levels.
     - signoff crossings (below)

Layout
------

``make handoff`` in a fresh clone of 660df79 with an empty build folder, 8 threads a stage,
started at 14:44 on a machine shared with the bench runs.

.. list-table:: R30 stages (SS, func)
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis
     - 14:46
     - synthesized netlist written
   * - placement
     - 14:56
     - 91,578 cells, 54% utilization; worst setup -128.0 ps with ideal clocks, from deskew.mode[0]
       through the follow select of lane[3]'s client NCO to its carry (a 48-bit add)
   * - clock tree
     - running
     -
