fiddlehead-bmp design review
============================

The plan was reviewed twice by reviewers who had only the specification and the plan. They worked concrete cases through it and reported the faults they could show. The first review of the plan gave DR-1 to DR-13 and the second review of the plan gave cases 1 to 5. The fixes below are in the plan and the interface document. The plan of the fill watermark ECO of release 1.1 had a review of its own, by a reviewer with no part in that plan, before its patch was written (ECO-1 to ECO-4), and so did the plan of the 2.0.1 ECO (ME-1 to ME-11).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Deskew realigned at every marker group. With members at +100 and -100 ppm and 403 words of skew, the early member holds 33.8 words more at each group and passes 512 words at the fourth (0.84 ms). Even at one frequency each group adds to the early fill.
     - Serious
     - Hold and release only at the first group after acquisition, then check later groups against a window. The sink target is captured once.
     - Partly. test=workload runs about 30 marker groups at a spacing of 1,089 words, and test=ppm_plus and test=ppm_minus run shorter stretches at +100 and -100 ppm. The client checker fails on any replacement word after the release, and trace_fills holds each skew-buffer fill within 24 words of its target (the runs stay within 3). The 2-word bound and the default spacing are not run, and the reference model does not run this case.
   * - DR-2
     - Member 2 out of frame for 3 frames stalls the group. The other members overflow after at most 675 cycles and lose about 168,000 words each.
     - Serious
     - Wait only for members that are enabled and in marker lock. Lock loss, a window miss or a hold overflow starts a re-acquire with flush, frozen sink integrators and replacement at cadence.
     - Partly. test=line_faults cuts member 2's container input for three and a half frames, errors its FAS in six frames, breaks its block lock and drops five of its marker groups, all in mid-traffic. During the cut the loss of signal takes member 2 out of frame and the others re-acquire without it. No other member overflows or sets a FIFO event, and member 2 must be back in the group within two frames and two marker periods of the end of the cut (4.6 us against a bound of 5.4 us at a spacing of 1,089 words). After the lost markers it must be back within two marker periods of its marker lock. test=join enables member 3 while 0 to 2 run, and every run starts with the members locking at different times. Two points stay open. While member 2 keeps marker lock with fewer than four markers missing, it is still a candidate, so the group waits for it and the held members overflow, as the interface allows. A member that regained marker lock while the group ran used to miss the marker that completes its lock, because its skew buffer was still idle when that marker was written. The word stream now reaches the skew buffer one cycle later than the lock, so the marker is recorded and the member joins. test=line_cut, an extra bench run in the sign-off configuration, checks the strict case (no event on the others, no re-acquire, member 2 back within two marker periods). At start-up the members that lock after the first release now join late and give one re-acquire, which the interface allows.
   * - DR-3
     - Members at +100 and -100 ppm drift 1.52e-4 words per core cycle apart and overflow the buffer after 718,000 cycles from 403 words of skew, whatever the gains.
     - Serious
     - Deskew assumes one frequency per group, as FlexE groups have. Unequal ppm must give the skew status and a re-acquire, never a lost or repeated word.
     - test=ppm_plus and test=ppm_minus run the group at a common +100 and -100 ppm. test=split_ppm runs the members at +100, -100, 0 and +50 ppm with a window of 2 cycles. At the reset gains each loop follows its member's rate over about 65,000 cycles, so the buffers take up the drift at first and the first client break comes 69 us after the group runs with all four members. The run expects a window miss or an overflow at that break, a marker outside the window as seen by the bench when the event is a window miss, a re-acquire and a realigned group. The client checker holds every client word to the member stream, so a lost or repeated word without a break fails the run.
   * - DR-4
     - The latest member was released about 6 cycles after its marker row was written, with 2 readable words. The overhead gap and the NCO pattern then took the reader past the last written row.
     - Serious
     - Release only when the latest member has at least 8 words behind its marker, the sink loop's smallest set point.
     - Partly. test=ppm_minus sets member 1's loopback delay to 640 cycles (about 485 words of skew) and expects the latest member's fill target between 8 and 24 words and the earliest's between 470 and 511, with no underrun and no client word missed for about 20 us. The odd spacing of test=ppm_plus puts each marker in both halves of a row. Each overhead phase is not covered, and the runs are far shorter than 10,000 rows.
   * - DR-5
     - The group spacing is a whole number of rows, so the marker starts at the same bit p of its row each group. For p of 191 or more (65 of 256 offsets) it runs into the next row and a one-row compare never matches. A literal compare also fails on BIP3 and BIP7.
     - Serious
     - Record the marker's row and bit offset and compare the fixed fields at that offset, masked to the bits in each row. A mismatch is a deskew error.
     - test=ppm_plus places the markers at word bits 0, 62, 63 and 72 with an odd spacing, so each member compares at row bits p and p+128 (0, 62, 190, 191 and 200 among them). test=line_faults moves member 2's markers to word bit 127 (row bits 127 and 255). Each gives a release and aligned client words.
   * - DR-6
     - Write pointer 45, read pointer 13, mrx_rst_n0 alone. The core side sees a fill of 115, reads 19 stale words, drops about 51 and kicks the NCO by 83 words of error. With mrx_clk0 stopped the write side is not reset and odu_tx_valid0 stays unknown in the four-state run.
     - Serious
     - Each FIFO side is cleared together with the other, and the mapper keeps its cadence with the replacement payload while either side is in reset. The second review of the plan replaced the crossed reset with the flush handshake (case 4).
     - Partly. test=member_reset applies mrx_rst_n0 alone at its minimum length 16 times in traffic, at write-pointer phases 13k modulo 64 (16 of the 64 phases), and once with mrx_clk0 stopped. The source checker holds odu_tx0 to the member stream with no stale word after a reset and no word lost or repeated between resets, and members 1 to 3 keep their streams and their FIFO events clear. test=reset_each adds a STATUS read in the first access after each member reset, and test=lockstep resets all members at random lengths.
   * - DR-7
     - After power-up or scan, core_rst_n arrives with no register traffic. The clock gates stay shut, so marker spacing, gains and enables stay random and the BIP counters unknown.
     - Serious
     - Each clock gate's enable is ORed with its domain's reset, and the minimum reset length allows for the gate.
     - Partly. test=reset_all starts from random register contents and reads the reset values of ID, SCRATCH, MEMBER_ENABLE, DESKEW_WINDOW and MARKER_SPACING with no write before. Signoff's gate-level check repeats every run from three random starts and from all ones at the full sign-off run. The four-state reset check and the scan shift compare are the project scripts four_state and scan_shift under signoff/checks/, which are being written.
   * - DR-8
     - (8,000 + 13,045) / 0.56 gives a core of 163.8 x 229.4 um. The regions planned at 33, 33.25, 34, 33.25 and 32 um plus four 2 um halos add up to 173.5 um, which leaves the east region 22 um at 56% local density.
     - Serious
     - After the columns and their halos (74.5 um), 89.3 um remain. The west region, court and east region start in the ratio of 29 to 30 to 30 and are set from the synthesized area of what each holds.
     - Not by the bench. The floorplan check in CI and global placement in CI cover it.
   * - DR-9
     - 4 + 1 + 10 = 15 chains for 16 scan port pairs, so scan_in[15] is unread and scan_out[15] constant.
     - Moderate
     - 15 minus MEMBERS core chains, eleven at four members.
     - Not by the bench. The scan shift simulation through all 16 chains (the project script scan_shift, being written) and signoff's structure check on the scanned netlist cover it.
   * - DR-10
     - The increment kept 48 bits but ctx_freqN only the upper 24. The dropped bits leave the synthesizer up to 63 words/s slower than ctx_valid, and a 32-word client FIFO overflows within a second.
     - Moderate
     - Round the PI output to 24 bits, so the increment is the nominal plus ctx_freqN shifted up by 24.
     - test=workload and every deskew run. The bench follows the phase of each client NCO from ctx_valid and fails when the cadence disagrees with the nominal plus ctx_freqN shifted up by 24 at every lag from -4 to 8 cycles. An increment that kept one more bit of the loop output than ctx_freqN failed test=workload within 36,000 cycles. The low 24 bits of the increment are not visible at the ports, so the fault shows only through the cadence.
   * - DR-11
     - Two synchronizer flops and six stages make exactly 8. A test counted from the synchronizer output would pass 9 or 10.
     - Moderate
     - Count from the capture in the first synchronizer flop, with at most six stages after the synchronizer.
     - The unit testbench tb/src_loop_latency_tb.sv, run by ``make latency`` in CI. Two source members see the same clocks and words, and one misses a single word, so its write pointer steps one behind. The testbench compares the first synchronizer flops, the increment registers and the NCO accumulators of the two and counts core_clk edges from the first flop that differs. In 16 steps, which flip every Gray bit of the write pointer, fall in every quarter of the core period and use three gain settings, the increment register changes at edge 7 and the NCO adds it at edge 8, exactly at the limit of 8. Copies of the RTL with one more register in the synchronizer, between the fill and the loop, inside the loop or in front of the NCO gave 9 and failed it.
   * - DR-12
     - ctx_freqN taken straight from a loop register that may carry up to 150 ps of offset. Signoff holds port registers near the mean arrival (5% or 30 ps in ASAP7), and a late offset over about 70 ps also misses the 50% output budget.
     - Moderate
     - Every port register, ctx_freqN included, sits at the edge on the balanced tree and carries no offset.
     - Not by the bench. It waits for the full sign-off run (timing at SS and FF with the offsets applied, port skew and the ctx_freq output delay) and for the offset table from the routed database.
   * - DR-13
     - The plan's "twice the estimate" was read as a ceiling of 75,000 logic cells.
     - Moderate
     - None to the design. The limits set cells to 100,000, twice the required 50,000, so the size check allows 150,000 logic cells. The 50,000 target and the MEMBERS rule stay as they were, and the plan says so.
     - The first synthesis gave 89,362 cells at four members (about 80,700 without the buffers that ABC adds), and three members would give about 68,600. MEMBERS stays 4, because the chip carries four of these blocks for its 1.6 Tb/s and three members would give 1.2 Tb/s. The count is within the specification's 150,000-cell limit. Signoff's size check holds it at the full sign-off run.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A member that reaches marker lock after the release has no defined way into the alignment. It seeks and holds, but no rule releases it, and its buffer overflows.
     - Serious
     - Joining rule. A joiner seeks, and at the group's next window opening a held joiner runs from that cycle. A joiner not held then is late, which sets the late joiner event and re-acquires the group.
     - test=join. Member 2 is enabled while 0, 1 and 3 run, with its marker about 100 cycles later than the group's, and must set its late joiner flag alone and cause one to three re-acquires. Member 3 is then disabled and enabled again just after a marker exit, with its marker earlier than the group's. It must join on the group's next marker group with every marker of that group inside the window (5 of 8 cycles in the run), with no event and no re-acquire.
   * - 2
     - After the release a member's differential delay changes by less than the window. The change passes to the client ports as skew with no event, because each buffer keeps a fixed delay.
     - Moderate
     - The fill target follows each marker group. Once every running member has written the group's marker, each takes its words behind the marker less its release target. The member with the lowest value (its marker moved latest) keeps its release target, and every other member's target rises by its lead on it, so no target falls below the 8 words of the release. A member more than DESKEW_WINDOW words behind the highest value sets its window miss, and a target above 511 words sets that member's overflow instead. Either re-acquires the group. The interface gives the rule under Fill target, with the bound of 2 core cycles.
     - test=delay_step_after_release, at the reset gains: member 1 (latest) 6 cycles later raises the other targets by 3 words and leaves its own, then member 0 5 cycles later lowers its own by 3. In every marker group after each step the stepped member's markers stay within 0.75 cycles of their offset before it (2 asserted), with no event and no re-acquire. Member 1 then drifts later by a cycle a microsecond with a window of 80, and at 69 cycles member 0's target passes 511, which gives the overflow of member 0 alone and a re-acquire. test=ppm_plus at kp 36: a 4-cycle step of member 0 moves its markers by 0.11 cycles (2 asserted), and a further 20 cycles gives the window miss of member 0 alone and a re-acquire. test=split_ppm now gets its window miss from the arrivals, 35 us after the group runs, with the client markers still together.
   * - 3
     - During a re-acquire the proportional path sees the emptied buffer against the old target. At a target of 400 words it drives ctx_freq about 8,000 ppm off for the whole re-acquire.
     - Serious
     - The phase error is forced to 0 until the new fill is captured at release. ctx_freq stays at the frozen integrator value.
     - test=ppm_plus forces four re-acquires by starving member 3 for 60 cycles. On every member ctx_freqN must hold one value from 10 cycles after its client stream breaks until its release, within 768 steps of the integrator value before the trigger (ctx_freqN less its proportional part, from a SKEW_FILL read). The runs stay within 261 steps. A loop whose error is not forced to 0 fails it within 12 cycles of the break.
   * - 4
     - A reset while a member clock is stopped clears only one side of the source FIFO. When the clock returns the write side still holds its old pointer and the container carries stale words.
     - Serious
     - Flush request and acknowledge handshake. The write side holds its pointer at 0 while the request is up, and the container carries the replacement until both sides are clear.
     - test=member_reset stops mrx_clk0, applies mrx_rst_n0 and core_rst_n and releases both while the clock is stopped. The FIFO must read FLUSH and odu_tx0 must carry only the replacement. After the clock returns, odu_tx0 must carry no member word older than the clock's return, and its first member word must have at least 32 words written behind it. A write side that ignores the flush fails it.
   * - 5
     - The source FIFO has no rule for running empty or for restarting without a reset, so after a member clock stops the mapper reads stale words or loses its cadence.
     - Serious
     - FILL state. The read side resumes at half full (32 words). An underrun goes back to FILL, and a fill of 56 or more skips 32 words and goes to FILL. The source loop is frozen meanwhile.
     - test=member_reset stops mrx_clk0 for 300 ns with no reset. The FIFO must read FILL with the underrun event set, and odu_tx0 must resume with the next member word once 32 to 44 words are written behind it. The same run then takes member 1 out of the group and runs mrx_clk1 2,000 ppm fast with the source gains at 0. The read side must skip exactly 32 words twice with no other word lost or repeated, FIFO_FILL must never read above 56 (55 in the run), and of the FIFO events only the overflow is set. Member 1 then returns to 0 ppm and the reset gains and rejoins the group.

Every run of the testbench passes on the design as it stands, and test=line_cut runs as an extra bench beside the twelve runs of the bench's list.

Review of the fill watermark ECO
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The [frozen] exceptions named the member_stage registers and the timing ECO's cells. Signoff compares placement only for start cells and the clock tree by its sinks and buffers, so neither changes a kept item, and an exception that matches no change fails. A resized start cell that the timing ECO moves in legalization fails placement, and its name cannot be listed in advance, so the goal of at most P moved cells could not hold beside the kept placement.
     - Serious
     - The only exception is the new flops, under the one name pattern that the functional stage gives them. The goal on moved cells is 0.
     - The frozen and goals checks of the ECO configuration. In the development run R23 (attempt 3) frozen passed 7 of 7 items with 56 excepted clock-tree changes, and goals 7 of 7 with 611 cells added and none removed or moved.
   * - ECO-2
     - A new flop stitched after its neighbour with SI on the neighbour's QN strands any hold cell already on that link. 707 of the 17,983 SI pins of the 1.0.1 database are fed through a cell, for example lane 3's odu_tx_data[43] to fill[0] through hold17968, so about two dead cells were expected over 56 insertions.
     - Moderate
     - The new flop goes in at the following flop's SI pin, after the hold cells on the link, and that flop's SI takes the new flop's QN.
     - The structure check (no unloaded cell), which passed in R23, and the scan shift check with the ECO's chain listing.
   * - ECO-3
     - The plan put the member_stage registers in the north channel at 11% density. They lie in the court at 58%, the north channel is at 35%, and the fill and state registers of members 1 to 3 lie up to 50 um apart, so a mean location can fall on a skew-buffer macro.
     - Minor
     - The plan quotes the measured densities and distances. The legalizer moves cells off the macros, and the long wires rest on the design repair and the views' slack.
     - The functional stage's largest legalization move (19.3 um in R23, attempt 4) and the setup of the six views on the ECO database (+14.7 ps at SS there).
   * - ECO-4
     - The interface document had no B+0x11 row, no outcome for a clear that meets a RUN-cycle update, and nothing on the watermark under a member reset.
     - Minor
     - The register's row, a row under Where requests meet, and the member reset's effect in the interface document.
     - test=watermark, which checks clears in RUN, a clear outside RUN (0x0000_007F) and a member reset (the fields hold), and the watermark checks of test=registers. That a clear keeps its own cycle's fill is not seen at the ports, and rests on the model's test and the RTL (the plan, Fill watermark ECO).

Review of release 2.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The spares cannot make a change of the 1.1 size in metal. Built from the first group mix, the 494 gates of the 1.1 patch need about 1,070 spare cells, more than half of the block's logic spares, while they take a quarter of its spare flops, so logic runs out first. The 56 watermark flops lie in the court, where only 9 to 14 of them get a spare flop within 15 um, and the 56 read cells rebuilt from the nearest free AOI21 and INV spares miss setup by 184 ps (30 of 56 bits) on the 1.1 database. OA211, the fourth most used logic cell, takes three spares to build, and a new flop on a scan link needs about 38 ps of hold delay at FF, which a BUFx2 gives only 11 ps of.
     - Serious
     - The plan states the size of fix the spares serve (a few gates and a flop or two beside their registers) and that a change of the 1.1 size needs a base-layer spin. The group trades its second flop for AO21, OA211 and an HB4xp67 delay cell, and its logic spares are SLVT.
     - Partly. The 2.0.1 change (MEMBER_ENABLE resets to 0) was made in metal alone from six spares of one group on R27's database, with the base layers frozen. In the development run R28 signoff passed every group but record (no row yet), with frozen 7 of 7 and the six views as in 2.0, and every own check passed. 2.0.1 had no run of record, since release 2.1 makes the same change in the RTL with a new spin of the base layers. A spare flop on a clock leaf and a scan link was not needed and stays untried.
   * - SP-2
     - The group count of the plan did not come from its stated grid of 26 by 22 um with a 14 um reach. That grid's circumradius is 14.84 um, so nearly every gap that holds a register takes a group of its own, and on the 1.1 database it gives 130 to 157 groups depending on its phase. The quoted 108 groups came from the script's grid, whose pitches are divided evenly over the core.
     - Moderate
     - The plan states the grid as the script builds it: at most 24 by 21 um, divided evenly to 23.61 by 20.33 um, a circumradius of 13.6 um and a reach of 13.5 um, with the counts measured again.
     - The placement stage's printout of the grid and group count, and the spare_cells item of ``make check-floorplan``.
   * - SP-3
     - The distance was measured to a group's centre, while a fix needs a cell of a given type. With the 1.1 cells locked a group's cells land up to 6.6 um from its centre, and the farthest register was 14.35 um from the nearest spare of some type, which left 0.65 um for every later move of a register.
     - Minor
     - The check measures from every register to the nearest spare of each type. The reach for adding groups is 13.5 um against the 15 um limit, and detailed placement legalizes the groups among the unlocked cells, which spread them by 3.4 um at most on the 1.1 database.
     - spare_distance in ``make check-floorplan`` on the placed database and in ``make check-cells`` on the final database.
   * - SP-4
     - Folding the watermark sequence into test=ppm_minus as a plain continuation breaks that run's own checks: the member reset, the stopped member clocks and the overflow at +10,000 ppm each break a member's alignment, which the run fails once the members have been aligned for 3 us.
     - Moderate
     - ppm_minus runs to the end of its own checks unchanged. A core reset with member 3 held then starts the watermark sequence from the state that a power-up gives, under the sequence's own rules. The run's figures and the power window are the workload run's and are not touched.
     - test=ppm_minus +seed=3 on the RTL (bench, coverage and mutants) and on the netlists (gate-level simulation at sign-off). The five watermark faults are caught by test=registers, and by the watermark part of ppm_minus too.
   * - SP-5
     - OpenSTA's check_setup reports the spare flops' tied clock pins as unclocked register pins, 2 for each group of the first mix, and the placement stage stops on any check_setup message.
     - Minor
     - The spares are placed after check_setup in the placement stage. signoff's constraint check passed on a placed database with the spares (19 of 19 items). The own clock checks follow the trees from the clock ports, which never reach a tied clock pin.
     - ``make early`` in CI, and the own clock checks on the final database.
   * - SP-6
     - If the spares came after the placement stage, CI, which runs the flow to placement, would never see them, and the spare script would first run in a full sign-off.
     - Minor
     - None needed: the spares are part of the placement stage, which CI runs.
     - ``make check-floorplan`` and ``make check-spare-faults`` in CI.
   * - SP-7
     - Groups added at registers land on the densest spots of the block: 8 to 12 of them in the 5 um strips along the skew buffers' pin edges, where the read loop is placed, with one group's window at 96% density.
     - Minor
     - A group centre within 5 um of a macro moves out to 5 um from the macro's nearest edge.
     - The read loop's setup slack at the tree stage against 1.1's.

Review of release 2.0.1
-----------------------

The plan of the 2.0.1 ECO was reviewed once before its scripts were written, by a reviewer who had only that plan section, the interface document and the integration notes. The reviewer checked every spare cell's function and the polarity of each net and found them right. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - Software written for 1.x or 2.0 never writes MEMBER_ENABLE, since it resets to all ones there. On 2.0.1 no member becomes a candidate, every client port sends the replacement, and no event or count shows why.
     - Serious
     - The interface document's register table gives the reset value by release (0xF up to 2.0, 0 from 2.0.1), its bring-up text ends with the MEMBER_ENABLE write, and the integration notes have a 2.0.1 section that says the software contract changes while ports, pins and outline do not.
     - The interface document and the integration notes. test=reset_all reads 0 with no write before, and every bench run that needs members enables them after each core reset.
   * - ME-2
     - A core reset that the chip raises without software (a watchdog, say) used to resume traffic by itself, and now leaves every member disabled. Enabling members one at a time makes the later ones joiners, and a late joiner forces a re-acquire. Software cannot read the release from ID.
     - Moderate
     - The integration notes tell software to enable all members of the group in one write after every core reset, to read MEMBER_ENABLE back, and that MEMBER_ENABLE read after a core reset and before any write tells 2.0.1 (0) from 2.0 (0xF). ID stays as it is, since the change is MEMBER_ENABLE's reset value alone.
     - The integration notes. test=join keeps the case of a member enabled while the others run.
   * - ME-3
     - make rebuilds the 2.0 database and the [frozen] table compares against that rebuild, so a rebuild that differs from the taped-out 2.0 (another tool version, an edited script) would go unseen, since the net names would still match.
     - Serious
     - The start is the 2.0 final database rebuilt from stage inputs whose digests equal R27's, with runs that are deterministic at eight threads, and the 2.0.1 run record compares the rebuilt DEF with R27's. signoff's base_layers item defines the base layers as the same cells in the same places, fill included.
     - Not done. Release 2.1 makes the change in the RTL and supersedes 2.0.1, so the 2.0.1 run of record, which held this comparison, was not made. The 2.0.1 ECO still rebuilds at 37bda06.
   * - ME-4
     - The plan named no DRC, LVS or antenna check of the merged layout, let the router use every signal layer, and did not say whether 2.0 has metal fill that new wires would meet.
     - Moderate
     - signoff's DRC, LVS and routing checks run on the ECO configuration's GDS. ASAP7 has no antenna rules. The signal layers stay M2 to M7, since a lower top layer on a routed database stops at its old guides, and the run record lists the layers that differ. The flow writes no metal fill.
     - signoff on the ECO configuration (drc, lvs, routing).
   * - ME-5
     - The changed nets are rerouted whole, net11911 with 33 loads among them, so the router may rip up more neighbours than the bound of 64 allows, and may move clock wires, which changes the published latencies.
     - Moderate
     - The plan says that the nets are rerouted whole and why. The bound stays at four times the changed nets. A moved clock wire shows in signoff's clock checks and in the own checks of the tree, the offset table and the hand-off views on the ECO database.
     - The goal nets_rerouted: 16 in R28, the changed nets alone, with no neighbour rerouted (the final DEF files compared net by net). The own checks of the tree, the offset table and the hand-off views passed on R28's database.
   * - ME-6
     - The timing estimate took straight-line distances, missed that bits 0 and 1 move to a reset branch one buffer later (about 100 ps), and said wrongly which bit's reset path has two cells.
     - Minor
     - The estimate is corrected (Manhattan distances, about +290 ps left on bits 0 and 1), and the ECO's six views with the slack into the four registers and through every changed net decide, before and after.
     - The ECO stage's views and signoff's slack (36 of 36) in R28: setup +276.2 to +305.0 ps and hold +56.4 to +89.8 ps into the four registers, every view's worst as in 2.0.
   * - ME-7
     - The faults are RTL faults, and a bench that enables with 0xF would not see swapped or inverted data bits. No test holds members in AM lock with MEMBER_ENABLE at 0. window[3] shares bit 3's old D gate.
     - Moderate
     - signoff runs every bench run on the ECO's final netlist and proves it equivalent to the patched RTL register by register, window[3] included. The patched bench's bring-up and test=reset_all cover MEMBER_ENABLE at 0 with members in AM lock.
     - gatesim (24 of 24) and equiv (6 of 6) on the ECO configuration in R28, and the patched bench.
   * - ME-8
     - A chip test pattern that captures with the core reset asserted expects 1 in the four registers and now gets 0, and the chip needs the ECO's netlist and views, not only its GDS.
     - Moderate
     - The block hands off no test patterns, and the plan and integration notes say that the chip's patterns must be generated again from the 2.0.1 netlist. The hand-off views are written from the ECO database.
     - The hand-off views' own check on R28's database (44 items).
   * - ME-9
     - The plan said the tie net of group 060 loses ten of fourteen pins, while its TIEHI drives 23 inputs. Group 060 is left with no free INV, NOR2, AOI21, OAI21 or OA211, and the spare table and coverage figure change.
     - Minor
     - The plan gives 23 inputs, ten moved and 13 left. The integration notes' spare table is restated from the ECO database, and the spare check reports the distance over the free spares there.
     - spare_used and spare_distance on R28's database: 6 used, 18.10 um to the farthest free spare.
   * - ME-10
     - The tie net is dont_touch too, and choosing bit 3's D pin by its net could move window[3] instead.
     - Minor
     - The script lifts and restores dont_touch on the six cells and the tie net, sets it on the six new nets, moves each D pin by the register's instance name, and fails if an old D net loses any other load.
     - The ECO stage's checks in R28, and equiv (6 of 6) on the ECO configuration.
   * - ME-11
     - The plan said the change prevents a loss of AM lock. Marker lock does not depend on MEMBER_ENABLE, so a MARKER_SPACING write still loses it.
     - Minor
     - The plan says that the change keeps the group from being acquired before the configuration ends, and the integration notes tell software to clear EVENTS and DESKEW_EVENTS after configuring and before enabling.
     - The plan and the integration notes.
