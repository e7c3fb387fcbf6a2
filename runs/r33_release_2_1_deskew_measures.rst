R33 to R35 release 2.1: the deskew measures, a larger core and two timing restructures
=======================================================================================

The fill target rule's step 2 counted member words in single cycles, so the overhead column's
slot and the phase of each container cadence put up to two words of jitter into every change,
and step 4 took it into the targets. With no marker moving a target moved by a word, the sink
loop moved its client phase after it, and a group at a window of 0 re-acquired. At three members
the lowest and highest change read past their vectors. The mend (5038333) counts the overhead
column's slot as 238/239 of a word at every slot, averages each change over 512 cycles and the
release target over 4,096 cycles, and moves a target only by half a word or more. These runs lay
the mended RTL out.

The bench, before and after
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - c1716a0 (R32's RTL)
     - 6a8e05a
   * - steady_window_zero, window 0, 20 marker periods
     - fails at seeds 2 to 8 of 8
     - passes at seeds 1 to 40
   * - whole_window_step, window 8, cadences at phases of their own
     - 17 of 128 seeds failed (cadences shared)
     - passes at seeds 1 to 128 (kp 36) and 1 to 64 (kp 32)
   * - steady_targets, containers at +5 ppm, kp 36, ki 22
     - fails at seeds 1 to 4: targets move by a word, ctx_freq up to 60.9 steps off
     - passes at seeds 1 to 12
   * - three_members (make three-members)
     - fails: DESKEW_EVENTS 0x00700, 11 re-acquires
     - passes at seeds 1 to 40

R33: 5038333
------------

The floorplan stage stopped on its own utilization check::

   Floorplan: cells 14609 um2 (scan netlist), macros 13045 um2, core 188.89 x 264.33 um, 59.5% with 14% growth
   Error: floorplan.tcl, 43 the netlist would fill the fixed core to 59.5%, not 56%

The measures add 875 um2 to the scan netlist (13,734 um2 at bdf2a9a). The die goal of at most
52,500 um2 leaves room for a core of 3,546 sites by 994 rows (191.48 x 268.38 um, die 193.64 x
270.54 um, 52,388 um2), which plans 57.8% (21f0a0a); the power sources were recomputed for it.
Placement then gave -118.2 ps and a TNS of -27.8 ns at SS (ideal clocks). The paths ran through
the 29-bit accumulators, the mean and the three chained adders of step 4; the worst reached a
client NCO carry. The run was stopped in the clock tree stage.

R34: c9bca7c
------------

Each sum became a low part with a registered carry into a high part, the mean and the step 4
sums that do not hang on the group's lowest change are made ahead, and the new target is
registered before it is taken. A trace of steady_targets seed 4 also showed a joiner's change
taken against its reader's cadence phase in its join cycle (62/128 words off the first member's),
so the release reference became the mean fill. Placement: -72.8 ps, TNS -6.46 ns, design area
28,124 um2 (55%). Of the endpoints under -10 ps, 41 were ctx_data_port and 24 the SRAM address,
paths that R32 also carried into its clock tree stage, and most others were the new measure
registers, reached from another member's client NCO through the join decision::

   Startpoint: lane[1].sink.rate_loop.oscillator.carry_out$_SDFF_PP0_
   Endpoint: lane[2].sink.buffer.target[16]$_SDFFE_PP0P_
                  -70.9   slack (VIOLATED)

The run was stopped in the clock tree stage.

R35: 6a8e05a and f975789
------------------------

The measures and the provisional target now take the release or join a cycle late, from
registers. The registers this adds took the scan netlist to 14,742 um2, and the floorplan stage
stopped again::

   Floorplan: cells 14742 um2 (scan netlist), macros 13045 um2, core 191.48 x 268.38 um, 58.1% with 14% growth

The 14% growth came from R10; R32 measured 12.9% from its scan netlist to its routed cells and
taps, so the stage now plans with 13% (f975789), 57.8%, and R35 went on from the floorplan.

The whole_window_step and container_stop sweeps behind the interface document's figures (192
and 960 runs) give the same results on 6a8e05a as on c9bca7c.

R35 runs ``make handoff`` in R34's clone, pulled to 6a8e05a and then f975789, so every stage from
synthesis on was made again, 8 threads a stage. Its build folder was lost with the machine, and
no figure after its floorplan stage was kept. The layout of the mended RTL goes on in R36 and R37
(runs/r36).
