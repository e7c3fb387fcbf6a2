R29 release 2.1: five RTL mends, the specification's clock periods and a new layout
==================================================================================

Release 2.1 is a new spin of the base layers from corrected RTL. It takes the 2.0.1 change
(MEMBER_ENABLE resets to 0) into the RTL, mends five defects that simulation at the block's ports
showed against the interface document and the integration notes, and constrains core_clk at
941.176 ps and the member clocks at 1,241.088 ps, the periods of the specification and of the
locked limits (941.2 and 1,241.1 ps before). The 2.0.1 metal-only ECO is superseded before its run
of record. Its scripts stay in eco/, outside the build and CI, and run at 37bda06.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - defect
     - cause and mend
     - test (old RTL, new RTL)
   * - A member clock that first runs after the resets never leaves FILL
     - The write side, its synchronizers and its reset synchronizer reset only on member clock
       edges, so they start from their power-up state. The read side took a stale acknowledge and
       dropped its request unseen, or the write side was reset by its own synchronizer after the
       handshake and never armed. The read side now waits with its request low until it sees the
       acknowledge low, takes the acknowledge that answers its request, and leaves FLUSH only with
       write_armed set (a new synchronizer). A write side that loses write_armed sends the read
       side back to FLUSH. The acknowledge and write_armed synchronizers have no reset, since their
       reset value passed for a low acknowledge.
     - test=late_member_clock from random start states, all four member clocks started 3,000 to
       8,000 cycles after the resets. Old: seeds 1 to 60 fail but 25 and 37 (FIFO in FILL with
       FIFO_FILL 0 on every member at seeds 31 and 35). New: 100 of 100 seeds pass. A first mend,
       which only required the acknowledge seen low after the request rose, failed 20 of 100
       seeds (stale words, a stale flush after FLUSH), and was replaced.
   * - A delay within the window on the latest member empties its buffer
     - The release needed 8 words behind every marker, while step 3 accepts any change up to
       DESKEW_WINDOW. A release or a join now needs DESKEW_WINDOW + 4 words, and at least 8.
     - test=latest_member_delay, a hold and a delay of the window in words on the latest member
       at windows 8 and 16. Old: underrun (DESKEW_EVENTS 0x2000) on the 8-word delay at window 8.
       New: no event and markers within 2 cycles, seed 15 at d718d04 (seeds 1 to 12 at 72dce95,
       before the release target moved).
   * - A joiner's marker word leaves five cycles after the group's
     - The join was decided in the opening cycle, RUN applied a cycle later, and the joiner's NCO
       started from zero. The join is now decided in the cycle in which the first running member
       takes its marker word, the joiner takes its own marker word in that cycle, its client NCO
       follows the lowest running member's phase while it does not run, and a held member
       prefetches the row after its marker row. The release target of every member is now taken
       when its marker word is read out, so that a joiner's change compares with the group's.
     - test=join_window at windows 0, 2 and 8. Old: window miss and re-acquire at windows 0 and 2,
       marker words 5 4 4 4 4 cycles late at window 8. New: the joiner's marker word in the
       opening cycle at every window and the later groups within a cycle, seed 15 at d718d04 (seeds
       21, 31 and 41 at 72dce95).
   * - The client NCO increment wraps past 48 bits
     - The high half of the increment was a 24-bit sum that wrapped once ctx_freq passed 0x3DE1E1.
       ctx_freq is now held at or below 0x3DE1E1.
     - test=sink_frequency_bound, SINK_GAINS 0x2520 with 40 words of lead. Old: ctx_freq 0x7FFFFF
       and 33 client words in 128 cycles. New: ctx_freq peaks at 0x3DE1E1 and the client rate
       follows it, seed 16 at d718d04 (seeds 22, 32 and 42 at 72dce95).
   * - A core reset while a read's acknowledge crosses returns 0
     - ack_rdata was cleared by the core reset in the edge in which ack_level fell. It now has no
       reset. reg_port's held request fields lose their reset for the same reason (a reg_rst_n
       while the core captures them); that case cannot fail at the ports, since the fields clear
       to a read of ID, so it has no test.
     - test=read_at_core_reset, a 40-cycle core reset swept in 1 ns steps across five reads. Old:
       0x0000_0000 returned for resets 11.75 to 19.94 ns after the request. New: the value before
       or after the reset, one acknowledge each, seed 22 at d718d04 (seeds 3, 4 and 5 at 72dce95).

The six new runs are [[extra_bench]] entries of signoff/fiddlehead_bmp.toml, since the twelve runs
of design.json are full. The bench's split_ppm run failed at the new clock period on the old and
the new RTL: its check compared the marker arrival drift in whole cycles with the window in
words, while step 3 compares word counts taken at each member's phase of its container cadence.
It now computes each member's change in words from the release targets and the words at odu_rx,
and requires a miss for exactly the members more than the window below the highest. It passes
seeds 1 to 12 at both periods on both RTLs and fails when the RTL's comparison is off by one word.

Function checks at d718d04
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed, 490 s
   PASS  coverage     lines 98.2 % (1032 of 1051), branches 98.0 % (502 of 512)
   PASS  mutants      all 28 of 30 caught, control 19 of 20 caught

With the design's own twelve runs alone, lines 97.8% and branches 97.3%. A CI rehearsal of
``.ci/run`` at 9594428 in a fresh clone with an empty HOME printed ``ci: 8 passed, 0 failed`` after
2,576 s, on a machine shared with the layout run.

Layout starts
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - outcome
   * - 72dce95
     - Stopped in placement: check_setup found 15 combinational loops from the join decision
       through the joiner's own marker compare. marker_next leaves out the join term since
       768b8aa, and a Yosys ``check`` of the flattened RTL reports no loop.
   * - 768b8aa
     - Placed with -82.4 ps at SS (ideal clocks) from deskew mode through the group's marker
       compare to a joiner's ctx_data register. The marker's place at the head is registered a
       cycle ahead since 2352449, so the join decision starts from flops.
   * - 2352449
     - Stopped in the tree stage once the new tests found the two defects of the first FIFO mend
       and of the joiner's release target.
   * - a865faf
     - The layout of 2.1 (below).

Layout at a865faf
-----------------

``make handoff`` in a fresh clone of a865faf with an empty build folder and an empty HOME, 8
threads a stage, started at 20:46 on a machine shared with the bench runs.

.. list-table:: R29 stages (SS, func)
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis
     - 20:52
     - 88,471 cells
   * - placement
     - 21:11
     - worst setup -94.4 ps with ideal clocks, on lane[3]'s skew-buffer read loop from the memory
       back to its own address
   * - clock tree
     - 22:46
     - worst setup +9.1 ps (registers.enable_mask to deskew.highest_change), worst hold +4.7 ps at
       the inputs, two clock offsets made
   * - detailed routing
     - not ended
     - started 22:57; the machine was replaced before the stage ended, so R29 has no routed
       database and no routed figures

R29 is superseded by R30 (runs/r30), the layout of the same release with the mends of step 3 and
step 4 of the fill target rule, which change the RTL and so rebuild every stage.

Not done, and limits found
--------------------------

- signoff and the own checks did not run on R29, which did not finish routing.
- Step 3 compares word counts taken at each member's own phase of its container cadence, so one
  group's changes spread by up to 2 words with no marker moved. At a DESKEW_WINDOW of 0 a running
  group re-acquires at most marker groups (test=join_window +keep_window shows it at window 0,
  and test=join_window therefore sets the window to 8 after its window-0 join), and at any window
  a change of exactly the window can give a window miss (test=latest_member_delay raises the
  window by 3 after the release). This is older than 2.1 and is not mended in R29 (R30 mends it).
- A re-acquire raised at step 3 does not stop step 4 of the same group, against the interface
  document's table of requests that meet. It is older than 2.1 and is not mended in R29 (R30
  mends it).
- The release minimum follows DESKEW_WINDOW only at a release or a join, so a window raised while
  the group runs does not protect the latest member; the interface document says so.
- The reg_port mend has no test at the ports (above).
