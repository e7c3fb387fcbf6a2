fiddlehead-bmp plan
===================

fiddlehead-bmp carries four 100GBASE-R FlexE member streams over an OTN line in ODUflex containers. On the source side each member stream, recovered by its own PHY at 805.664 MHz, is mapped bit-synchronously (BMP) into a container that leaves the block on core_clk at 1.0625 GHz. On the sink side the block finds the container frame at any byte offset, checks BIP-8, takes the member stream back out, locks to its 66b blocks and alignment markers, and holds the early members in skew buffers until the markers of all members leave together.

Each member has a rate loop in each direction. The source loop sets the container word rate from the fill of a small two-clock FIFO. The sink loop sets the client word rate from the fill of the skew buffer and drives a 24-bit frequency word to the transmit synthesizer of the client PHY.

The block is one flat level in ASAP7, top module ``fiddlehead_bmp``, closed at 1.0625 GHz at SS, 0.63 V, 100 C with hold also at FF. We estimate about 56,000 cells and it holds 12 SRAM macros. The chip, a 1.6 Tb/s OTN line-card processor, carries four of these blocks.

Every figure in this plan is a planning estimate until the routed database gives a measured one. Figures that rest on the SRAM models are estimates in any case, because both macros have a typical Liberty view only.

Rates
-----

A member word is 128 bits at 805.6640625 MHz, which is the 103.125 Gb/s of 100GBASE-R. A container row is 239 words of 16 bytes. Word 0 of the row carries the overhead and words 1 to 238 carry member words in order. The container therefore runs at 239/238 of the member rate and BMP needs no justification.

.. list-table:: Rates and NCO constants
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Derivation
     - Value
   * - Member word rate
     - 103.125 Gb/s / 128
     - 805.664 MHz
   * - Container word rate
     - 805.664 MHz x 239/238
     - 809.049 MHz
   * - Container bit rate
     - 809.049 MHz x 128
     - 103.558 Gb/s (about 103.6)
   * - Container word enable
     - 809.049 / 1062.5
     - 76.15% of core cycles
   * - Client word enable
     - 805.664 / 1062.5 = 825/1088
     - 75.83% of core cycles
   * - Source NCO nominal increment
     - round(2^48 x 0.7614581)
     - 214,331,394,173,735 (0xC2EE_EA9D_2B27)
   * - Sink NCO nominal increment
     - round(2^48 x 825/1088)
     - 213,434,610,097,694 (0xC21E_1E1E_1E1E)
   * - ctx_freq step
     - 1062.5 MHz / 2^24, as word rate
     - 63.33 Hz, 0.0786 ppm
   * - Frame
     - 4 rows of 239 words
     - 956 words, 1.182 us
   * - Marker spacing, 100GBASE-R
     - 20 lanes x 16,384 blocks x 66 / 128
     - 168,960 words, 209.7 us
   * - Minimum marker spacing
     - 2,048 blocks x 66 / 128
     - 1,056 words

At +100 ppm the container takes 76.16% of core cycles, well short of one word a cycle. At -100 ppm a member still gives 103.548 Gb/s of container and 103.115 Gb/s of client stream, above the 103.4 and 103.0 Gb/s that the limits ask of the workload figures.

The NCOs are 48 bits wide, so one increment step is 1062.5 MHz / 2^48, or 3.8 uHz. The sink increment is the nominal plus ctx_freq shifted up by 24 bits. Its low 24 bits (0x1E1E1E) never change, and the client synthesizer and the client word enable follow one number.

Data path, per member
---------------------

The source direction runs west to east and the sink direction east to west. Both are per member, in the member's band of the floorplan.

Source, member stream to container:

1. ``mrx_input`` registers mrx_validN and mrx_dataN on mrx_clkN.
2. ``src_fifo`` holds 64 words of 128 bits in two ``fakeregfile_64x64`` macros side by side (bits 63:0 and 127:64), written on mrx_clkN and read on core_clk. Its 7-bit pointers cross in Gray code through two-flop synchronizers. The read side has three states (FLUSH, FILL and RUN) and the two sides are cleared together by a flush handshake.
3. ``src_rate_loop`` takes the fill in core_clk, subtracts half full (32), filters the error with a PI filter whose gains are powers of two, and adds the result to the nominal increment of a 48-bit NCO. The NCO carry is the container word enable.
4. ``odu_mapper`` advances a row and column count on each word enable. Column 0 is the overhead word and columns 1 to 238 each read one FIFO word, or the replacement word while the FIFO is not in RUN. It computes BIP-8 per frame.
5. odu_tx_validN and odu_tx_dataN are port registers at the east edge.

BIP-8 covers the payload columns of all four rows of a frame, 952 words, replacement words included. The sum of frame i is complete at its last word and goes out in byte 10 of the row 2 overhead word of frame i+2, two frames late as in OTN. Both ends therefore keep two finished sums, and the first two frames after a reset carry 0.

Sink, container to client:

1. ``odu_framer`` registers odu_rxN, keeps a two-word window, searches the frame alignment signal (FAS) at all 16 byte offsets, and rotates the stream by whole bytes once in frame.
2. ``bip_check`` recomputes BIP-8 per frame and counts differing bits in a 32-bit saturating counter.
3. ``payload_extract`` drops the overhead word and passes 238 words per row.
4. ``block_lock`` finds the 66b sync header phase in the payload bit stream in the manner of IEEE 802.3 clause 82 and marks the block starts in each word.
5. ``am_detect`` finds the lane-0 alignment markers and tags the word that holds the first bit of each expected marker.
6. ``skew_buffer`` writes the words into one ``fakeram7_256x256``, two words per 256-bit row, records the marker row and bit offset, and reads under the command of ``deskew_control``.
7. ``sink_rate_loop`` compares the skew-buffer fill with the member's fill target and drives the client NCO and ctx_freqN. The target is the fill at release, raised at each later marker group by the member's lead on the member whose marker moved latest.
8. ctx_validN, ctx_dataN and ctx_freqN are port registers at the west edge.

Shared units
------------

``reg_port`` is the reg_clk side of the register handshake. ``reg_file`` holds every register in core_clk. ``deskew_control`` commands the four skew buffers. Reset synchronizers serve core_clk and reg_clk, and each member has one in mrx_clkN and one in core_clk for its member reset.

Every SRAM, clock gate and synchronizer stands behind a wrapper: ``sram_sp_256x256``, ``sram_2p_64x64``, ``clock_gate`` (ICGx1 with its SE pin on test_mode), ``sync_bit`` and ``reset_sync``. The NCO is ``nco48``.

Memories
--------

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 8 30 14 28

   * - Macro
     - Count
     - Use
     - Size (um)
     - Timing (typical view)
   * - fakeram7_256x256
     - 4
     - Skew buffer, 256 rows of two words
     - 33.25 x 84.0
     - 218 ps clock to data, 50 ps setup and hold
   * - fakeregfile_64x64
     - 8
     - Source FIFO, two per member
     - 8.36 x 28.0
     - 218 ps clock to data, 50 ps setup and hold

The macros cover 4 x 2,793 + 8 x 234.1 = 13,045 um2. All signal pins of both macros are on their left edge on M4, and M1 to M4 are blocked over them, so wires cross them on M5 to M7. The 256x256 macro has 523 signal pins on its 84 um edge and the register file 208 on 28 um, of which the 64 write-mask pins are tied high.

The register file in the kit comes with a simulation model whose ports do not match its LEF, so we keep our own model beside the RTL for simulation only. Timing through both macros takes a 10% derate on top of the 5% on-chip variation, and every figure that rests on them is marked as an estimate.

Source FIFO
-----------

The FIFO runs around half full. The source loop holds the fill at 32 words, so 31 words of margin remain on each side for the NCO pattern, the two or three cycles of synchronizer lag, and the loop transient when RUN starts.

The read side starts in FLUSH after any reset, with its request low. Once it sees the acknowledge low it raises a flush request. The write side, seeing the request, holds its pointer at 0, writes nothing, sets write_armed and acknowledges. The read side then clears its pointer, drops the request and waits for the acknowledge to fall. It enters FILL if write_armed, which crosses on a synchronizer of its own, is set, and otherwise raises the request again.

The write side's flops, its synchronizers and the member's reset synchronizer in mrx_clkN reset only on member clock edges, so a member clock that first runs after the resets starts them in whatever state they powered up in. The read side's four phases make that harmless. A stale high acknowledge holds it before the request, until the write side has seen the request low, and the acknowledge it then takes is the answer to its own request. The acknowledge and write_armed synchronizers have no reset, since a reset value of 0 would pass for a low acknowledge. A reset that the member's synchronizer releases after the handshake clears write_armed, and the read side then goes back to FLUSH from FILL or RUN and repeats the handshake.

In FILL the payload columns carry the replacement word while the FIFO fills. It takes 32 member words, or 39.7 ns (about 42 core cycles), to reach half full and enter RUN.

In RUN an empty FIFO at a payload column is an underrun. The column carries the replacement word and the read side goes back to FILL. A fill of 56 or more is an overflow, and the read pointer skips 32 words and the read side goes to FILL. The write side drops a word that finds the FIFO full by its own view of the read pointer. Outside RUN the loop's phase error is forced to 0 and its integrator holds, so the container keeps the last good rate. A member reset clears the integrator, which returns the container to the nominal rate.

If a member clock stops, the FIFO runs empty and the read side falls back to FILL. After a reset it stays in FLUSH until the clock returns. The container keeps its cadence throughout and carries the replacement payload.

Rate loops
----------

Both loops have the same structure. The phase error is a fill against a set point in words. The proportional term is the error shifted up by kp, the integral term adds the error shifted up by ki each core cycle, and both are 48-bit two's complement with saturation. The increment is the nominal plus both terms.

.. list-table:: Source loop latency, edges of core_clk
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - First synchronizer flop captures the Gray write pointer
   * - 1
     - Second synchronizer flop
   * - 2
     - Binary write pointer and fill
   * - 3
     - Phase error
   * - 4
     - Shifted proportional and integral terms
   * - 5
     - Integrator, and the proportional term delayed to match
   * - 6
     - Correction (proportional plus integral)
   * - 7
     - Increment register (nominal added)
   * - 8
     - First NCO accumulation with the new increment

The specification allows 8 core cycles from the pointer sample to the new increment, counted from the capture in the first synchronizer flop. That is two synchronizer flops and at most six stages after them, so the increment register changes at edge 7 at the latest and the NCO adds the new increment from edge 8. The loop uses all six stages, so the design sits exactly at the bound. The unit testbench of the source loop (tb/src_loop_latency_tb.sv, ``make latency``) counts the edges and fails above 8.

At the reset gains (kp shift 32, ki shift 14) one word of error moves the rate by 2^32 / 2^48 = 2^-16 words per cycle, which is 20 ppm. The integral gain is 2^-34 per cycle squared. The loop therefore has a natural frequency of 2^-17 rad per cycle, or 1.29 kHz, and a damping of 2^-16 / (2 x 2^-17) = 1.0. In general the damping is 2^(kp-48) / (2 x 2^((ki-48)/2)) = 2^(kp - ki/2 - 25), so ki at most 2 x kp - 50 keeps it at 1.0 or more. The 8-cycle latency costs 8 x 2^-17 rad at that frequency, so the latency bound has a wide margin.

A member 100 ppm off nominal at the start of RUN is 7.6e-5 words per cycle off. The proportional path holds the fill about 5 words from its set point until the integrator takes over, in about 1 / 2^-17 cycles, or 123 us. The first reset values (ki shift 20) gave a damping of 0.125, and a 5-cycle delay step inside the deskew window then overshot into a window miss, so the reset value was changed to 14.

The sink loop's set point is the fill captured when the member is released, at least the release minimum (Skew buffer), and from the next marker group on it follows the group as the interface document gives under Fill target. A change of differential delay after the release then moves the targets instead of being pulled back by the loops, so the markers stay together at the client ports. Its phase error is forced to 0 outside RUN, so ctx_freq holds at the rounded integrator value while a member is held or re-acquired. Its output is rounded to 24 bits before it is added, which makes the increment exactly NOMINAL_SINK + (ctx_freq << 24). The rounded value is held at or below 0x3DE1E1, at which the upper half of the increment is 0xFF_FFFF, so the increment never wraps past 48 bits and a higher ctx_freq never gives a slower client.

Skew buffer
-----------

The skew buffer holds 512 words in one 256x256 macro, two words per row. A row is written once both of its words are in, because the macro has no write mask. At the member word period of 1.2412 ns the buffer spans 635.5 ns.

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Words
   * - Capacity, 256 rows of two words
     - 512
   * - Marker row, which the early member keeps while held
     - -2
   * - Release minimum behind the latest member's marker, at the reset window of 8
     - -12
   * - Deskew window, 8 core cycles at 0.758 words a cycle
     - -6
   * - Reserve for pipeline depth and sink loop wander
     - -89
   * - Differential delay covered
     - 403 (500 ns)

Above about 498 words of skew at the reset window (510 words less the release minimum) the early member's writes reach its own marker row while it waits, which raises an overflow and a re-acquire.

Write and read alternate by core cycle. Each side gets one 256-bit access every two cycles, which is one word a cycle against the 0.758 words a cycle that each side needs at +100 ppm, a margin of 32%.

The release waits until the latest member has at least DESKEW_WINDOW + 4 words behind its marker, and at least 8. The latest member's reader can run a word or two ahead of its writer across the overhead gap (one word in 239) and the NCO pattern, so 4 words beyond the window let it absorb any change that the window accepts at a marker group. Eight words is also the smallest set point of the sink loop. Each core cycle of window above 8 takes about 1.76 words from the differential delay covered, 0.76 for the window row and 1 for the release minimum.

The marker spacing is a register, reset to the 100GBASE-R value of 168,960 words. Its minimum of 1,056 words is more than twice the buffer, so the buffer never holds two marker groups of one member and one marker record per member is enough. Spacings are multiples of 33 words (64 blocks), so that each group's marker starts at the same bit of its word.

A marker starts at bit p of its row (0 to 255) and is 66 bits long. For p of 191 or more it runs into the next row. The recorded pattern and mask are therefore computed when the record is made, shifted to the offset and masked to the bits in that row. The compare checks the sync header, M0 to M2 and M4 to M6 and ignores BIP3 and BIP7.

Skew-buffer read loop
~~~~~~~~~~~~~~~~~~~~~

The read data, the marker compare and the read-pointer decision reach the next SRAM address in one core cycle, as the specification fixes. This is the hardest path of the block and it cannot be pipelined. A scheduled offset on the SRAM clock pin does not help it, because it starts and ends on the same pin.

.. list-table:: Read loop budget at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - -28
   * - SRAM clock to read data, 218 ps with 10% derate
     - -240
   * - SRAM address setup, 50 ps with 10% derate
     - -55
   * - Left for field select, 66-bit compare, decision, address mux and wire
     - 618

We expect about 420 ps of logic and wire, or 441 ps with the 5% late derate, which leaves about 177 ps. The read data spans the 84 um pin edge, so the compare logic is placed along that edge in the court.

Deskew
------

``deskew_control`` aligns the members once per acquisition. It waits for every member that is enabled and in marker lock. Each such member reads up to its marker row and holds there. When all of them hold and the latest has at least DESKEW_WINDOW + 4 words behind its marker (8 at windows below 4), all of them are released in the same cycle and their client NCOs start from zero together, so their marker words leave in the same core cycle.

After the release each later marker group is only checked. Every running member must send its marker within the deskew window (8 core cycles at reset) of the first one. A member that locks after the release joins at the group's next marker if it is already holding then, and otherwise it starts a re-acquire. The join is decided in the cycle in which the first running member takes its marker word, one cycle ahead of the window opening, and the joiner takes its own marker word in the same cycle. While it does not run, its client NCO takes the top half of its phase from the lowest running member's, so its words come in step with the group's from the join on. A held member prefetches the row after its marker row into its second row register, and a joiner keeps the read that refills its first row register in the join cycle, so its reader is as far ahead of its client port as a released member's three cycles after the release.

A lost marker lock, a deskew error, an overflow, an underrun, a window miss or a late joiner starts a re-acquire. The buffers are flushed, the sink integrators hold, the client ports carry the replacement word at their cadence, and alignment restarts at the next markers.

Deskew assumes that all members of a group share one frequency, as FlexE group members do. Members at +100 and -100 ppm drift apart by 1.5e-4 words per core cycle and leave the window within about 40,000 cycles, so a split frequency shows up as a window miss and a re-acquire at the first marker group after release, with no word lost or repeated unseen. The interface document gives the full rules.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 24 16 18 26

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - core_clk
     - On-chip PLL, 1.0625 GHz
     - 941.18 ps
     - 28 / 10 ps
     - Everything but the FIFO write sides and reg_port
   * - mrx_clk0 to mrx_clk3
     - Member PHYs, 805.664 MHz ±100 ppm
     - 1241.1 ps (+100 ppm)
     - 37 / 10 ps
     - mrx_input and the FIFO write side of member N
   * - reg_clk
     - Chip management, 250 MHz
     - 4 ns
     - 120 / 10 ps
     - reg_port
   * - All, shift mode
     - Tester
     - 10 ns
     - 300 / 10 ps
     - Scan chains

Each clock is asynchronous to the others. Every register has a synchronous reset from its domain's reset synchronizer, because the ASAP7 scan flop has no asynchronous reset. Each reset port reaches only synchronizers.

.. list-table:: Reset minimum lengths
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum, clocks running
     - What the length covers
   * - core_rst_n
     - 32 core_clk cycles (30.1 ns)
     - Two synchronizer stages, one cycle for the clock gates to open, and the drop of the register acknowledge seen through two reg_clk flops (about 13 core cycles), with a factor of two to spare
   * - mrx_rst_nN
     - 16 mrx_clkN cycles (19.9 ns)
     - Two synchronizer stages and a gate cycle in mrx_clkN, and its copy in core_clk, which is faster
   * - reg_rst_n
     - 8 reg_clk cycles (32 ns)
     - Two synchronizer stages, and the withdrawn request seen by core_clk

A reset of one domain alone also clears the other side of each crossing that it feeds. The source FIFO uses the flush handshake for this, so that a member reset while the member clock is stopped still leaves both sides clear once the clock returns.

Crossings
---------

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Method
   * - FIFO write pointer
     - mrx_clkN to core_clk
     - 7-bit Gray code, two flops per bit
   * - FIFO read pointer
     - core_clk to mrx_clkN
     - 7-bit Gray code, two flops per bit
   * - Flush request and acknowledge
     - Both ways
     - Levels, two flops each
   * - FIFO write overflow
     - mrx_clkN to core_clk
     - Toggle, two flops
   * - Member reset copy
     - mrx_rst_nN to core_clk
     - Reset synchronizer
   * - Register request with address and data
     - reg_clk to core_clk
     - Request level through two flops, bus held stable by the protocol
   * - Register acknowledge with read data
     - core_clk to reg_clk
     - Acknowledge level through two flops, data held while it is up

Each crossing has a set_max_delay of one core period (941.2 ps, the smaller period at every crossing) with clock latency ignored, and a false hold path. One core period keeps the skew between the bits of a Gray pointer under one cycle of either clock. There are no clock groups in functional mode.

Clock gating and scan
---------------------

Clock gates from the ``clock_gate`` wrapper sit on the 256-bit write row and read-side registers of the skew buffers, the framer window, the counters and the register file. Each gate's enable is ORed with its domain's reset, so gated registers take their synchronous reset. Its test enable is held on in test mode.

Every flop becomes an SDFH after synthesis, and placement stitches the chains by location. Once the clock tree is built, each chain keeps its flops and its first and last flop, and the flops between are put in the order of their clock leaves, so that nearly every shift path starts and ends on one leaf (R13: 10,115 changes of leaf along the chains before, 1,255 after). There are 16 chains and none mixes clock domains.

.. list-table:: Scan chains at four members
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Flops, estimate
   * - 0 to 3
     - mrx_clk0 to mrx_clk3
     - About 170 each (input register, write pointer, synchronizers)
   * - 4
     - reg_clk
     - About 90
   * - 5 to 15
     - core_clk
     - About 1,160 each, about 12,800 in all

The core chains number 15 minus MEMBERS, so that all 16 scan port pairs carry a chain at either member count. A core chain of 1,160 flops shifts in 11.6 us at 100 MHz. In functional mode test_mode and scan_en are 0 by case analysis, and in shift mode both are 1.

Clock trees
-----------

Each clock is built by the tree builder from its port, with BUFx16f SLVT at every level (it was offered BUFx4 to BUFx16f and took BUFx16f throughout), register sinks clustered in groups of up to 30 within 25 um, and clock wires estimated at M5's resistance. SLVT keeps a branch balanced at SS balanced at FF too. The project's scripts then change the built tree in the steps below (flow/cts.tcl and flow/clock_trim.tcl), and the tree is routed on M4 to M7 with the default rule.

- Root: a clock whose loads all lie more than 40 um from its pin gets a BUFx16f beside the pin, since the chip's driver (the SDC's BUFx4) is weak for the trunk. core_clk's trunk runs 95 um from the middle of the east edge to the two roots in the court, one for the register tree and one for the clock gates. The builder puts the register tree behind a split buffer of fanout one beside its root, which is removed, so the port buffer drives both roots.
- Ungated registers: the port buffer, the register tree's root, five H-tree levels of fanout 2 to 4 and a leaf of up to 30 registers, eight buffers in all.
- Gated registers: the port buffer, the gate tree's root, one level of the builder's over half the block, the gate tree levels below, a gate-tree leaf of up to 4 gates, the delay buffers of the gate balance, the ICGx4 SLVT beside its registers, and one to three levels of its own subtree.
- Gate tree levels: the builder drives the gate tree's leaf buffers from one net for each half of the block, about 220 um across with up to 14 loads, whose edge reached 280 ps at SS in R17. Every tree net whose edge at SS is over 75 ps with placement parasitics (routing added about a fifth in R17) has its loads cut in two at the widest gap across their longer side, each half over 40 um wide once more, and each group gets a BUFx16f halfway from the driver to the group's centre, so that the wire is shared between the two levels. A new net still over 75 ps is split the same way once more.
- Clock gates: 87, all on core_clk. Each gate is balanced one by one against the mean arrival of the ungated registers. A gated branch may arrive up to 20 ps early or 8 ps late, since the latest register sets the insertion. An early gate takes a BUFx2 SLVT delay buffer in front of its clock pin for each pass (about 22 ps), and a late one gives one back or moves to an earlier tap of the tree, searched up to 120 um away, in up to ten passes. Six passes were enough through 1.1. On the 2.0 netlist the sixth pass still moved 20 gates and left lane 3's marker-mask gate about 60 ps late (core_clk skew 115 ps at the tree stage), since the moves of a last pass are never timed again. Many of those moves were no moves at all: a gate behind a level buffer found the buffer's own tap again, and the level was built anew each pass. Such a gate now stays as it is and counts as having no earlier tap. A tap whose driver lies more than 45 um from the gate drives it through a BUFx16f halfway along the wire. A gate-tree net that the balance and the trim leave over 75 ps is split once more as above.
- Leaf trim: a leaf whose registers arrive more than 20 ps before the clock's mean takes a delay buffer at its buffer's input, in up to six passes. The builder's dummy loads (clkload) beside a leaf's registers do not keep it from the trim. Late leaves are not moved, because moving a leaf onto an earlier net loads the nets above the late subtree and makes it later still.
- Registers left by the builder on nets that also drive its buffers get a BUFx4 SLVT of their own beside them, so that none sees the slow edge of an upper net.
- Register-tree clones: a level in the register tree would make its registers late, so a register-tree net whose loads see more than 75 ps at SS after the levels gets a copy of its driver for the half of its loads farther from it, halfway towards that half and on the driver's own input net, so that no level is added. On the 2.0 netlist this splits one net, nine leaf buffers over 30 x 42 um from a driver at one corner, at 81 ps with placement parasitics, which routed came to 95.9 ps at SS and 101.0 ps at FF (runs, R26). A loop offset's delay buffer takes no tap whose loads would pass 70 ps.
- Memories: their 20 clock pins are taken off before the tree is built, since the builder would give them a macro tree of their own, and hung back on the register tree, each behind a BUFx16f of its own beside the pin (a memory clock pin loads as much as a leaf of 30 registers). The buffer's input goes on the tap that brings the pin to its wanted arrival, once after the tree is built and again after the trim. A net behind a delay buffer is no tap for it, since it belongs to the gate or offset that the buffer delays, and its BUFx2 cannot drive a long wire to another buffer (two memory buffers of lane 2's FIFO hung so on a delay net 68 um away came to 118.8 ps at SS on the first 2.0 tree). The second time, a pin still more than 10 ps late tries the eight likeliest earlier taps one at a time, each timed with its wire and load, and where none brings it within 10 ps it gets a BUFx16f of its own halfway to an earlier tap up to 180 um away (a level of its own). An early pin takes delay buffers.
- Scheduled offsets (flow/offsets.tcl): a skew-buffer SRAM's clock is made early by choosing an earlier tap for its buffer, and a group of loop registers late by delay buffers. doc/offsets.rst lists each one from the routed database.
- A loop group's offset is measured, not counted in buffers. Through 1.1 no loop group took one. On the 2.0 netlist lane 2's source-loop increment group (48 registers on seven leaves) asks for +17 ps, and one BUFx2 SLVT in front of a leaf adds 27 to 45 ps at SS (any of BUFx2 to BUFx12 on those leaves, R25). The gate balance and the leaf trim then made the group another 15 to 20 ps later against the mean, so that it came out at +26 to +46 ps at the end of the stage and +18 to +54 ps routed, 37 ps from its plan. Each net of a group's registers now takes one delay buffer and is mended against the plan twice, after insertion and after the balance, in up to four rounds each. A net more than 20 ps early takes one more delay buffer. A net more than 10 ps off its plan, early or late, hangs its first delay buffer on another net of the same tree: of the six likeliest within 100 um, each is timed with the buffer on it (the new wire's delay is not in a net's arrival), and the one nearest the plan is kept. The BUFx4 that the slow-pin step below gives a group of the offset's registers moves to the tap that brings them to the mean plus their planned offset, not to the mean.
- The tree stage and the route stage read the slew at every clock-tree pin at SS, TT and FF, each corner in a session of its own (flow/clock_slew.tcl), so that a register clock pin over 55 ps at TT or a tree pin over the SDC's clock-path limit shows before GDS.
- The tree stage reads the tree's wires by estimate, and routing can make a level net much slower: clock_level_816601/A read 46.8 ps at SS in the tree stage and 101.0 ps on R38's and R39's routed databases. The ECO therefore judges every tree pin against the SDC's clock-path limit on the extracted parasitics (flow/clock_tree_slew.tcl), and a pin within 5 ps of it gets a BUFx16f of its own halfway from its net's driver, as the tree stage splits its level nets. The ECO's views count the tree's pins over the limit among their slew misses, since sta's own count leaves them out once the clocks are propagated.

Every clock carries ``set_max_transition -clock_path 100`` in both modes. The limit is about a tenth of the core period (941.2 ps). A clock edge slower than that makes the delay of the next buffer or gate depend on the edge more than on the cell, and the flat 5% derate is not meant to cover that. At 100 ps the gate tree needs levels of a few short branches, while the register tree's leaves and the H-tree levels, whose nets span up to about 85 um, meet it as built. It applies at every corner, and SS is where it binds. The own check ``make check-clocks`` reads the slew at every pin of every clock tree (port buffers, tree and delay buffers, clock gates and every sink clock pin) at SS, TT and FF in both modes on the final database and fails on a pin over the SDC's value, or when the SDC sets none. On R17's database it fails at 278.3 ps (lane 3's framer window gate, SS).

No non-default rule is used. ASAP7's M4 to M7 allow only the minimum width or five times it and more (their LEF width tables), so a rule of double width is not legal, and the upper nets are few enough that their wire delay is small beside the buffers. A rule of double spacing at minimum width is legal and would cut the coupling on the trunk and the upper levels. We do not take it in this release, because the sign-off flow has no crosstalk analysis that would show what it gains against the routing tracks it takes, and no routed trial of it has been made. The tree builder's own rule for root nets is off as well (``-apply_ndr none``). The choice is listed in the integration notes' known limits.

.. list-table:: core_clk at SS, late arrival at the registers
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Insertion
     - Skew
   * - R13, tree built
     - 256.2 to 368.8 ps
     - 112.6 ps
   * - R13, gates balanced
     - 280.2 to 363.0 ps
     - 82.8 ps
   * - R13, leaves trimmed
     - 298.1 to 345.8 ps
     - 47.7 ps
   * - R13, routed
     - 305.2 to 366.1 ps
     - 60.9 ps
   * - R15 E, tree built
     - 215.6 to 334.6 ps
     - 119.1 ps
   * - R15 E, gates balanced
     - 233.6 to 299.3 ps
     - 65.7 ps
   * - R15 E, leaves trimmed, memories placed
     - 245.0 to 294.6 ps
     - 49.6 ps
   * - R17, tree stage (R15 with slow pins buffered)
     - 245.0 to 294.6 ps
     - 49.6 ps
   * - R17, routed
     - 236.4 to 303.9 ps
     - 67.5 ps
   * - R19, gates balanced (gate tree levels)
     - 237.3 to 301.1 ps
     - 63.7 ps
   * - R19, leaves trimmed, memories placed
     - 243.7 to 295.8 ps
     - 52.0 ps
   * - R19, routed
     - 239.9 to 295.2 ps
     - 55.3 ps

In R13 the trunk from the south pin and the split buffer took about 60 ps before the register tree's first level, the gated branches were balanced 15 ps after the mean, and the trim moved single registers onto upper nets, where four of them saw 84 ps of slew at TT. The tree of R17 is 51 ps earlier at its late end at the tree stage and 62 ps earlier routed, with 67.5 ps of skew routed (runs R14 to R17 give the attempts that led to it). Routing added 9 ps at the late end and took 9 ps off the early end.

R19 adds the gate tree levels. Its worst tree pin at SS is 84.8 ps routed, a leaf buffer input of the register tree at the west edge, where R17's was 278.3 ps on the gate tree. The levels are about as fast as the long nets they replace, so the tree's late end is 8.7 ps earlier than R17's routed and its skew 12.2 ps smaller (runs R18 and R19).

Timing plan
-----------

Setup is closed at SS, 0.63 V, 100 C and hold at SS and FF, with extracted parasitics, 5% early and late derates on cells and nets, and a further 10% on the macros. The setup uncertainty is 3% of each period and the hold uncertainty 10 ps. Each clock tree is held to 80 ps of skew and 350 ps of insertion, with the scheduled offsets below set apart. Signoff also holds the slew at every clock pin to 60 ps at the typical corner.

Port budgets count from the mean clock arrival at the port registers. Port registers sit at the edge on the balanced tree and never carry an offset. Signoff holds them within 5% of the period or 30 ps of the mean arrival.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Ports
     - Clock
     - Outside
     - Inside, less uncertainty
     - Inside path
   * - odu_tx, odu_rx
     - core_clk
     - 40%, 376 ps
     - 537 ps
     - Port register and pin driver, or pin to port register
   * - ctx_valid, ctx_data, ctx_freq
     - core_clk
     - 50%, 470 ps
     - 443 ps
     - Port register and pin driver into 10 fF
   * - mrx_valid, mrx_data
     - mrx_clkN
     - 45%, 559 ps
     - 645 ps
     - Pin to mrx_input register
   * - reg port
     - reg_clk
     - 50%, 2 ns
     - 1.88 ns
     - Port register and pin
   * - scan_in, scan_out
     - shift clocks
     - 50%, 5 ns
     - 4.7 ns
     - First or last flop of a chain

The tightest port is ctx. A port register takes about 71 ps from clock to output at SS with the late derate, the pin driver and the wire to the edge about 40 ps, and the register may sit 30 ps after the mean arrival. That leaves about 300 ps of the 443 ps.

Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~

An input's budget counts from one reference register, the one nearest its clock's mean arrival at the corner timed. In a hold check the port's data leaves at that register's early clock arrival and the first register captures at its own late arrival, and the two share no clock path in the timer, so no common-path credit comes back. At FF the reference register's own early and late arrivals lie 27 ps apart (160.5 and 187.5 ps for core_clk in R19), from the 5% derates and the spread of rise and fall through the tree. Every input therefore carries that spread, give or take its first register's branch, against its own path delay and the hold time. In R19 scan_in[7] reached the SI pin of its chain's first flop with too little wire: the flop's early arrival was 6.1 ps before the reference register's, its late arrival 20.8 ps after the reference's early one, and hold missed by 5.9 ps at FF and 1.6 ps at TT in both modes.

The ECO repairs such inputs at the port side: an input whose worst hold slack in any of the six views (func and shift at SS, TT and FF) is under the ECO's hold margin of 5 ps gets HB1 delay cells between the port and its loads, placed at the port, until its slack has risen by the shortfall (flow/eco.tcl). No clock arrival moves, and the scan chains keep their order. Reordering the chains was the other candidate and is not taken: it could only change which flop is first in a scan chain, every flop carries the same spread, and the member, container and register inputs have first registers fixed by the RTL. The repair's cells count with the hold buffers.

The ECO judges each of signoff's six views in a session of its own with one corner loaded, reading the parasitics before the mode's SDC (flow/timing_view.tcl). Up to R19 it timed one session with both corners, the func SDC read before the parasitics, and no shift mode: its reference registers were chosen on a tree without wires, which put the same input at -15.2 ps in one such view and met in the two-corner session, and in shift mode the timer clocked no register behind a clock gate (see the libraries' note in flow/libraries.tcl). The repair session now reads the parasitics of all three corners before the SDC, and again once the incremental global route has started, since under that route's own estimates R26's first routed database met setup where its extracted parasitics missed by 23.9 ps and the repair found nothing to do; on R19's routed database it read -6.1 ps at FF and -1.1 ps at TT for this input, against signoff's -5.9 and -1.6 (runs, R20). In R21 the ECO's six views equal signoff's worst setup and hold in every mode and corner, and every timed input has at least 6.0 ps of hold at FF (runs, R21). The repair session times a new net without its wire until it is routed, so the ECO runs twice, the second round on the first round's database with its own extraction and views, and passes a database on unchanged when its views leave nothing to repair. In R39 the first round's new clock buffer left hold at -0.4 ps at FF, which the second round took to +5.0 ps. Only the first round changes the clock tree, by clock-slew buffers and offset leaves; the second leaves it as it is (ECO_TREE=0), since no round after it would repair what a new clock net does to hold: in R40's third try a second-round leaf made the first round's leaf on the same feed 5.5 ps later and left hold at -10.3 ps at FF.

The NCO accumulates and wraps in one cycle. A 48-bit sum at SS takes about 250 ps, with 71 ps clock to output and 28 ps uncertainty, which leaves more than half the period. The PI stages have a cycle each.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Offsets go only on SRAM clock pins and loop registers, each within 150 ps of its tree's balanced arrival. An offset moves slack between the stages on either side, so each entry names the stage that pays. A script moves each sink to an earlier or later tap after clock tree synthesis. The offset record lists each one with its endpoint, the path it serves, its planned and achieved value read from the routed database and the slack taken from the adjacent stage, and it reports the hold-buffer area against its budget.

.. list-table:: Planned offsets
   :header-rows: 1
   :widths: 22 8 10 30 30

   * - Endpoints
     - Count
     - Planned
     - Serves
     - Pays
   * - Skew-buffer SRAM clock pins
     - 4
     - 50 ps early
     - Hold at the SRAM inputs, and read data to the output word and record registers
     - Write row register and read and write pointers to the SRAM inputs
   * - Register-file read clock pins
     - 8
     - 0 (none)
     - 
     - 
   * - NCO and PI registers of both loops
     - 8 sets
     - 0, up to 150 ps
     - 48-bit carry paths, if the routed timing needs it
     - The neighbouring PI stage, which has a whole cycle

The early SRAM offset comes from the hold check at the macro inputs. With the derate the macro needs 55 ps of hold plus 10 ps of uncertainty, and a flop at FF gives about 32 ps from clock to output. The 50 ps early clock covers that gap on all 1,064 input pins of the four skew buffers without hold buffers. The tree stage starts from 50 ps and makes the offset as large as the hold miss at the inputs, as long as the setup into the inputs keeps 10 ps (flow/offsets.tcl), so each SRAM gets its own planned value, between 50 and 101 ps early so far.

The register-file read clocks were planned 50 ps early, but the routed timing of R13 showed that they need no offset. Their read data reaches the mapper with over 300 ps of setup slack at SS, and at the tree stage the read address met hold or missed it by at most 17 ps, which hold buffers cover. They now stay on the balanced tree with a plan of 0 ps. The write clocks of the register files also stay balanced, and their 568 input pins take one hold buffer each.

Every entry of the offset record, made or not, must lie within 20 ps of its plan at each of its sinks on the routed database (a plan of 0 ps for an entry that was not made). The tree stage places each memory clock pin to within 6 ps of its plan where a tap allows, and an early pin that no tap can bring late enough takes delay buffers, so the 20 ps cover what the leaf trim and routing change afterwards. ``make check-offsets`` fails on an entry outside it. The tree stage places and checks only the offsets that it makes; an entry that it does not make stays wherever the balanced tree puts it. The ECO therefore reads the record on the extracted parasitics, through the same measure as the check (flow/offset_mend.tcl), and where a register of an entry that was not made lies more than 15 ps late, its late registers move in shares of up to 20 to BUFx16f leaves of their own, in the first ECO round only. Each leaf stands next to the nearest pin of a lightly loaded level net of the same tree, at most two new leaves a net, chosen by a model of the routed tree taken from tries on R39's routed database: 2 ps on the feed for each new leaf, 28 ps through the leaf and 0.15 ps for each um that it drives. Leaves fed from the late level net itself, or placed at their registers at the end of a long feed wire, ended 17 to 32 ps late there (runs, R40). In R17 five register-file read clocks missed it, 21 to 30 ps late: their buffers sat on level-5 nets at the west edge, and no net earlier by the buffer's own 35 ps lay within the tap search's 50 um (runs R16 and R17). The timed tap search and the read clocks' own level brought the eight read clocks within 12 ps of their plan in R19. The entry nearest the tolerance there is lane 3's low write clock on mrx_clk3, at -17 ps.

Hold buffers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area, which is 800 um2 of the planned 8,000 um2. Fast-corner hold on the member inputs and the scan links draws on the same budget.

.. list-table:: Hold-buffer estimate at FF
   :header-rows: 1
   :widths: 40 14 24 22

   * - Endpoints
     - Pins
     - Buffering
     - Area (um2)
   * - Input ports, all domains, where the register is late
     - 1,082
     - One HB4 (47 ps) on half
     - 55
   * - Register-file write pins
     - 568
     - One HB4 each
     - 58
   * - Skew-buffer and register-file read inputs
     - 1,120
     - None, early clock
     - 0
   * - Scan and short functional links
     - About 13,600
     - One HB1 on 10%
     - 79
   * - Total
     -
     -
     - About 190 (2.4%)

The estimate above missed by a factor of six. R10 needed 12,827 hold cells (1,309 um2, 8.56% of cell area), three quarters of them on the scan stitch: the chains were stitched by location at placement, before the tree existed, so successive flops often hung on different leaves and each such shift path needed delay for the skew between them. Successive flops on one leaf all had 10 ps of hold slack or more. The tree stage now orders each chain's flops by clock leaf, keeping its first and last flop (flow/restitch.tcl), and the hold margins are set from measured figures: 5 ps at the tree stage and 8 ps at global route, where the extracted hold slack was 7.3 ps below the global-route one at the 1st percentile of the endpoints near zero (R11).

.. list-table:: Hold cells by endpoint class
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - R10 tree stage
     - R10 routed
     - R13 tree stage
   * - Scan shift, into SI
     - 5,766
     - 9,743
     - 619
   * - core_clk registers
     - 1,019
     - 1,336
     - 1,326
   * - Memory inputs
     - 534
     - 614
     - 321
   * - Member-clock registers
     - 460
     - 466
     - 345
   * - reg_clk registers
     - 37
     - 43
     - 12
   * - Several kinds
     - 483
     - 625
     - 47
   * - Total
     - 8,299
     - 12,827
     - 2,670

The route stage of R13 added 368 more at its 8 ps margin, against 4,069 at R10's 15 ps.

The cells are mapped to LVT and RVT, with SLVT only where a path needs it (the read loop and the NCO carries). SLVT stays under 35% of cells by a wide margin.

Size
----

.. list-table:: Size estimate
   :header-rows: 1
   :widths: 60 40

   * - Unit (per member unless shared)
     - Cells
   * - mrx_input and FIFO control
     - 700
   * - src_rate_loop
     - 1,200
   * - odu_mapper
     - 1,300
   * - odu_framer
     - 3,000
   * - bip_check and payload_extract
     - 700
   * - block_lock and am_detect
     - 2,800
   * - skew_buffer
     - 2,300
   * - sink_rate_loop
     - 1,200
   * - One member
     - 13,200
   * - Four members
     - 52,800
   * - reg_port, reg_file and deskew_control
     - 3,500
   * - Block
     - About 56,000

MEMBERS is planned at 4 and may be 3. We count cells at the first synthesis and set MEMBERS to the value whose total comes nearer the specification's 50,000, with no padding and no function cut. With m cells per member and s shared, four members are nearer when 4m + s - 50,000 < 50,000 - (3m + s), that is when 7m + 2s < 100,000. At s = 3,500 the break point is m = 13,290, just above our estimate of 13,200, so the first synthesis decides.

The limits set cells to 100,000, twice the required size, because synthesis settings alone move the count by half. The size check therefore fails above 150,000 logic cells. That bound is not the target.

We expected about 13,600 flops. As SDFH cells at 0.3645 um2 they alone take about 5,000 um2, and the other cells about 3,200 um2.

The first synthesis gave 89,362 cells at four members, about 80,700 without the buffers that ABC leaves, and 17,057 flops. That is 20,800 cells a member against the 13,290 break point, so the rule above would choose three members (about 68,600 cells). We keep four. The chip carries four of these blocks for its 1.6 Tb/s, and three members would leave it at 1.2 Tb/s, which no integration can make up. The count stays well within the 150,000-cell limit. The excess over the estimate is mostly in the skew buffer (two 256-bit output rows, the 256-bit marker pattern and mask, and a reset gate on every data register) and in the sink rate loop. The outline follows the synthesized area, so the core is about 185 x 259 um instead of 164 x 229 um.

Floorplan
---------

Outline
~~~~~~~

.. list-table:: Outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after scan, tree and repair
     - 8,000 um2
   * - Macros, 4 x 2,793 + 8 x 234.1
     - 13,045 um2
   * - Core at 56% utilization, 21,045 / 0.56
     - 37,580 um2
   * - Width, sqrt(37,580 / 1.4)
     - 163.8 um
   * - Height, 1.4 x width
     - 229.4 um

The first complete run (R10) showed the 8% growth assumed here to be wrong by about a factor of two. From the scan netlist (13,102 um2) to the routed database (15,476 um2 of cells and taps) the area grew 18%, 8.6 points of it in hold cells. Ordering the scan chains by clock leaf removes about 4 points of those, so the outline now allows 14% and is fixed in the floorplan script at 3,498 sites by 979 rows: a core of 188.89 x 264.33 um (aspect 1.399) and, with a margin of four rows (1.08 um) around it for the pins, a die of 191.05 x 266.49 um, or 50,913 um2 against the goal of at most 52,500 um2. Release 2.1's deskew measures took the scan netlist from 13,734 to 14,609 um2, which would have planned 59.5%, so from 2.1 the core is 3,546 sites by 994 rows (191.48 x 268.38 um, aspect 1.402) and the die 193.64 x 270.54 um (52,388 um2). R32 had measured 12.9% growth from the scan netlist (13,734 um2) to its routed cells and taps (15,511 um2), so the floorplan stage now plans with 13%: the 14,742 um2 scan netlist of 2.1 plans 57.8%, close to the top of the 56% +- 2 band, since the die goal leaves no larger core. A fixed outline keeps the power grid and the bump feed points in place while the logic changes a little. The floorplan stage computes the utilization that the scan netlist would give at 14% growth and stops if it lies more than 2 points from 56%.

Regions
~~~~~~~

The data flows west to east on the source side and east to west on the sink side, in four member bands stacked north to south in member order. The skew buffers stand in two columns of two that face each other across a central court.

::

                        north edge, register port
    +-----------+-------------+----------------+-------------+-----------+
    |           |   north channel, member 0 streams, register logic      |
    | west      | +---------+ |                | +---------+ | east      |
    | band 0    | | SB 0  MY|>|     court      |<|R0  SB 1 | | band 0    |
    |           | |         | |                | |         | |           |
    | band 1    | +---------+ | SB controllers | +---------+ | band 1    |
    |           | +---------+ | deskew_control | +---------+ |           |
    | band 2    | | SB 2  MY|>| block_lock     |<|R0  SB 3 | | band 2    |
    |           | |         | | am_detect      | |         | |           |
    | band 3    | +---------+ |                | +---------+ | band 3    |
    |           |   south channel, member 3 streams                      |
    +-----------+-------------+----------------+-------------+-----------+
      29.1 um      37.25 um        30.1 um        37.25 um    30.1 um
                 south edge, core_rst_n, test and scan (core_clk at the middle of the east edge)

Each column is 33.25 um of macro and two 2 um halos, so the two columns take 74.5 um and leave 89.3 um for the three logic regions. They start in the ratio of 29 to 30 to 30 (29.1, 30.1 and 30.1 um at the planned outline) and are then set from the synthesized area of what each holds.

.. list-table:: Region contents and density at the start widths
   :header-rows: 1
   :widths: 14 42 14 14 16

   * - Region
     - Holds
     - Cells
     - Area free of macros (um2)
     - Cell density
   * - West, 29.1 um
     - Register files, mrx_input, FIFO control, both rate loops, client output stage
     - 12,400
     - 3,750
     - 47%
   * - Court, 30.1 um
     - Skew-buffer controllers at their pin edges, deskew_control, block_lock, am_detect
     - 19,700
     - 6,900
     - 41%
   * - East, 30.1 um
     - Container ports, framers, bip_check, payload_extract, mappers
     - 20,000
     - 6,950
     - 41%
   * - North and south channels
     - reg_port, reg_file, member 0 and 3 streams
     - 3,000
     - 4,000
     - 11%

The cell areas take the planned average of 0.143 um2 per cell. The west region is the densest because the register files and their halos take 44% of its area. It gets whatever width the court and the east region give up after the first synthesis.

Macros
~~~~~~

.. list-table:: Macro placement at the planned outline
   :header-rows: 1
   :widths: 24 20 20 36

   * - Macro
     - Lower left (um)
     - Orientation
     - Pins face
   * - Skew buffer, member 0
     - 31.1, 116.7
     - MY
     - East, into the court
   * - Skew buffer, member 1
     - 98.5, 116.7
     - R0
     - West, into the court
   * - Skew buffer, member 2
     - 31.1, 28.7
     - MY
     - East, into the court
   * - Skew buffer, member 3
     - 98.5, 28.7
     - R0
     - West, into the court
   * - Register files, member N
     - 0.0 and 12.36, band centre less 14
     - MY
     - East

Each column is centred, with its two macros 4 um apart and about 26 um of channel north and south. The register files of a member sit side by side at the west edge of its band, centred in the band, 4 um apart. Every macro keeps a 2 um halo, lies on the placement grid and keeps its pins on a vertical edge (R0 or MY only), because the pins are small M4 shapes that only horizontal wires reach.

The western register file faces its neighbour across the 4 um of halos. Its 144 live pins climb to M5 in that gap (83 tracks) and leave east on M6 over the eastern file. Together with the west pins that cross the pair, this uses about 75% of the M6 tracks over the pair, and we watch it at the first global route.

Pins
~~~~

.. list-table:: Pin edges and order
   :header-rows: 1
   :widths: 12 56 12 20

   * - Edge
     - Order
     - Pins
     - Layers
   * - West
     - Per member band, north to south: mrx_clkN, mrx_rst_nN, mrx_validN, mrx_dataN[0] to [127], ctx_validN, ctx_dataN[0] to [127], ctx_freqN[0] to [23]
     - 1,136
     - M4 and M6 alternating
   * - East
     - Per member band, north to south: odu_tx_validN, odu_tx_dataN[0] to [127], odu_rx_validN, odu_rx_dataN[0] to [127]. core_clk at the middle of the edge, between the bands of members 1 and 2
     - 1,033
     - M4 and M6 alternating
   * - North
     - West to east: reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - 85
     - M5 and M7 alternating
   * - South
     - West to east: scan_in[0] to [7], scan_out[0] to [7], core_rst_n, test_mode, scan_en, scan_in[8] to [15], scan_out[8] to [15]
     - 35
     - M5 and M7 alternating

The west edge is the densest. Each band of 57.3 um takes 284 pins, one every 0.20 um, so each layer has a pin every 0.40 um, which is about 8 M4 tracks or 6 M6 tracks. core_clk enters at the middle of the east edge, between the east bands of members 1 and 2, which leave it a gap of 1 um. The tree's root stands near the centre of its registers, in the court, and that point lies 95 um from the middle of the east or west edge against 133 um from the middle of the south edge, so the trunk is shorter by a third. The east side was taken because the container port registers sit there. Until R13 core_clk entered at the south edge, and the trunk from there to the root took 84 ps of the routed insertion delay.

Routing across the columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The source streams of members 0 and 3 run through the north and south channels. Those of members 1 and 2 cross both columns on M5 to M7, and so do the sink streams on their way from the east region to the court and the client words on their way to the west edge. Over each half of a column about 415 wires cross on M6. An 84 um macro gives 1,312 M6 tracks, about 1,130 after the power straps, so the crossing uses about 37% of them.

Power grid
----------

The grid follows the kit's pattern and adds the top layers:

- M1 and M2 follow-pin rails on every row pair (0.54 um pitch).
- M5 vertical straps, 0.12 um at 5.4 um pitch, and M6 horizontal straps, 0.288 um at 5.4 um pitch, over the cell regions.
- M7 vertical straps that connect M6 to the main mesh.
- M8 horizontal and M9 vertical straps, the main mesh, fed at the bump points given in the integration notes.
- Macro grids on M5 over each macro, which connect its M4 supply rails to M6 and above. The macro halos keep the cell rails clear of the macro pins.
- Over each register file, M5 straps at 1.08 um and M7 straps at 2.7 um in a grid of its own, connected down to M4 and up to M8. A register file draws about 8.3 mW in the analysis through a footprint 8.4 um wide at the west edge, and with one M7 strap of each rail over it the stack from M7 to its bars took 7 mV (R11).

The chip's bumps feed the M9 straps from a 60 um checkerboard that covers the whole block: as few columns and rows as keep every core edge within half a pitch of one, centred on the core (4 x 5 bumps). R10's array, centred on the core's middle bump, left the west edge 33 um beyond its outermost column, and 19 of the 25.9 mV at the worst register file was lateral spread in M9 and M8.

Signals route on M1 to M7 only, and M8 and M9 carry power only.

Static IR drop is limited to 3% per rail, 21 mV of the 0.7 V typical supply at which signoff runs the check. The grid was first planned for 56 mW of macros (8 mW per skew buffer and 3 mW per register file, as the specification gives) and 60 mW of logic, 116 mW in all. The workload power of R10 is 166.5 mW, or 238 mA per rail: 54.8 mW of logic and 111.7 mW of macros. signoff adds the specification's 8 and 3 mW to each macro's own Liberty power (55.7 mW), so the macro share is counted about twice and the analysis is pessimistic. With each macro at exactly 8 or 3 mW, R10's grid would have dropped 1.65% and 1.79% (R11). The budget below is for the measured 166.5 mW.

.. list-table:: Drop at the worst register file (VDD, lane 0 high half), mV
   :header-rows: 1
   :widths: 52 24 24

   * - Share
     - R10 grid and bumps
     - Budget
   * - Bump to M9 over the macro, lateral in M9 and M8
     - 19.0
     - 14
   * - M9 down to M7
     - 0.5
     - 1
   * - M7 to M6 and M6 to M5
     - 3.6
     - 3
   * - M5 to the macro's M4 bars
     - 2.9
     - 2
   * - Total
     - 25.9
     - 20

The covering bump array takes the lateral share down and the register-file grid the stack below M7. On R10's layout the two together gave 2.57% on VDD and 2.55% on VSS, about 18 mV (R11). Standard cells and the SRAMs were at 19.2 mV and 11.2 mV with R10's bumps, below the limit. The chip's own drop above the feed points is not in this budget.

Verification
------------

The RTL is frozen at commit 82ca5da, after the fixes that the review-case tests called for (FIFO overflow threshold, loss of signal in the framer, the lock lead ahead of the skew buffer, the reset loop gains). Coverage and mutants are held from there on. A later RTL change needs a reason from a report, a review or a failing test.

A reference model of both directions, written from the specification in Python, gives the expected client words for any member stream, skew and byte offset.

The top-level testbench is written from this specification and the interface document by someone other than the RTL's author. It loops each odu_tx into its odu_rx with a delay and byte offset per member and checks every client word against the member input. Member clocks share one ppm offset in the deskew runs (+100 ppm in one, -100 ppm in another) and take separate offsets where the source side or the skew status is under test. Its workload run prints the lowest container and client rates as ``FIGURE odu_gbps`` and ``FIGURE ctx_gbps`` and gives the activity for power. The bench has at most twelve runs and stays under 40 s, so the runs use a short marker spacing.

The runs cover:

- Sustained traffic on all members at +100 ppm and at -100 ppm, with the throughput figures.
- Each reset alone in mid-traffic, with a register access in the first cycle after it ends. A member reset at each of the 64 FIFO pointer phases and with its clock stopped.
- All resets together at their minimum length from a random state, and each reset in each cycle of a transfer between clocks.
- Loss and recovery of frame, block lock and marker lock on one member, with the others undisturbed.
- A member enabled while the others run, early and late against the group.
- Markers at every row offset, those that straddle two rows included, and skew at the buffer limit.
- Split ppm between members, which must raise a window miss and a re-acquire.
- Register port collisions of the kinds listed in the interface document.

The workload run reports one break on member 0, and it comes from the start-up. Member 0 has the shortest loopback delay, reaches AM lock 78 core cycles before member 1 and, as the only candidate, acquires the group alone (released at cycle 2,996 on marker group 2). Members 1 to 3 lock while it runs and seek as joiners. Each is held at the marker that completed its lock, overflows before the group's next marker and is flushed alone. Each then seeks its next marker, which arrives after member 0's, so none of them is held at member 0's next marker exit. They set their late joiner events, the group re-acquires, and from cycle 4,435 member 0's client port carries the replacement. An overflow of the held members in the next acquire gives a second re-acquire, and all four are released together at cycle 6,092 on marker group 4, with DESKEW_EVENTS at 0x000E0E00 and REACQUIRE_COUNT at 2. This is what the interface document requires. The group waits only for enabled members in AM lock (Acquire), a joiner that is not held at the group's next window opening is late and re-acquires the group (Joining), and the client ports carry the replacement during a re-acquire (Re-acquire). The run therefore prints such a break as expected at the start-up re-acquire, and fails when a member breaks more often than the group re-acquires. Once the four members have stayed aligned for 3 us, any break fails the run.

Unit-level checks step the FIFO write pointer and count the edges to the new source increment, and hold the low 24 bits of the sink increment to the nominal's in every cycle.

Mutants, coverage and gate-level runs are signoff's. Our own scripts add a scan shift simulation through all 16 chains, a four-state simulation in which no control output is unknown after reset, and the floorplan and scan targets that signoff does not measure (skew and insertion per domain, offsets within 150 ps, hold-buffer area, SLVT share, utilization and aspect ratio).

Mutant survivors
~~~~~~~~~~~~~~~~

Signoff's mutant check leaves four survivors in its draw over all modules and one in its draw over control logic. We read each one in the RTL and found no input within the specification that shows it at a port.

- Bit 6 of the member 2 source NCO accumulator inverted (``nco48``). The inversion adds 64 units (of 2^-48 word) to the phase or takes them away, by the value of the bit, in each cycle. The nominal increment ends in 0x27 in its low seven bits, and the loop leaves those bits alone at gain shifts of 7 or more, so the low seven bits of the accumulator pass through all 128 values in turn. The moves then cancel over every 128 cycles, and the phase stays within a few hundred units of the true one. A carry moves only when the accumulator lies that close to its wrap, less than once in 10^11 cycles. Where a gain shift under 7 changes those bits (test=lockstep sets ki to 2), the moves no longer cancel exactly, but over a whole run they still add up to less than 2^-25 of a word.
- Bit 6 of the first byte pair of the member 3 BIP-8 parity inverted (``odu_mapper``). The parity of every payload word then has bit 6 flipped. A frame holds 952 payload words, an even number, so the flips cancel in each sum and every BIP-8 sent is unchanged.
- The REQUEST case of ``reg_port`` matched in every phase for reg_ack. reg_ack then also rises in IDLE whenever the synchronized acknowledge is high, and in IDLE it is always low. A transfer leaves DONE only after the acknowledge has fallen, and the core side drops it within a few core_clk cycles of the request falling, which a reset of reg_port at its minimum of 8 reg_clk cycles outlasts. Only a reg_rst_n pulse of one or two reg_clk cycles could end with the acknowledge still high.
- The seek mismatch no longer clearing check_pending (``skew_buffer``, member 3). In SEEK the marker row is compared when the reader reaches it and in every cycle while the member is held. Its fixed fields are the ones that ``am_detect`` matched before it tagged the word, so the row matches unless it has been overwritten. A held marker row is overwritten only by a write 256 rows on, which raises the overflow. ``deskew_control`` then sets the member IDLE in the cycle that compares the overwritten row, and the flush clears check_pending anyway.
- In the control draw, ``reg_port`` taking reg_we, reg_addr and reg_wdata in every phase instead of in IDLE only. The core side captures them once, a few core_clk cycles after the request crosses, and the requester must hold them until reg_ack is high, so a requester that keeps the handshake cannot see the difference.

Fill watermark ECO
------------------

Release 1.1 adds one read-only register to each member's block, FIFO_WATERMARK at B+0x11, so that the source loop's fill excursion can be read in a system. Its fields are the lowest (6:0) and highest (22:16) FIFO_FILL seen since the last clear, and it resets to 0x0000_007F. In every core cycle in which the member's FIFO read side is in RUN, both fields follow that cycle's FIFO_FILL. Outside RUN they hold. Any write clears the register, as for BIP_ERRORS, and a write in a RUN cycle counts that cycle's fill, so both fields then hold it. The change is made on the signed-off 1.0.1 database, as an ECO, and nothing else in the block changes.

RTL and configuration
~~~~~~~~~~~~~~~~~~~~~

The 1.0.1 RTL, testbench and scripts stay as they are, so ``make`` still rebuilds the 1.0.1 database and its configuration still passes. The RTL, model and testbench changes are a patch in eco/, which make applies to a copy under build/. The copy is synthesized by the same flow settings, and that netlist is what signoff's equivalence check compares the ECO database with. The ECO has its own signoff configuration, which includes the same locked limits and has a [frozen] table against the 1.0.1 routed database.

In ``reg_file`` each member gains two 7-bit registers on the free core_clk, their next-state logic and one case of the member read mux. The clear is decoded as the other member writes are (write access, member region, member select, offset 0x11).

Logic in the database
~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the ECO's logic is written once more in terms of the registers that the database already has, synthesized alone with the flow's cells and dont-use list, and instanced into the database by script. Register names match between the database and the new netlist, and the equivalence check proves the result against the synthesized RTL copy.

- Watermark, for each member: the two registers (14 SDFH), two 7-bit compares against the base value (127 or 0 after a clear, else the register) and a select. The inputs are the FIFO's fill and state registers (their QN), the core reset and the clear.
- Clear: access_we, access_addr[15:5] for the member and access_addr[4:0] = 0x11, ANDed with access. The read stage's clock gate is enabled by access or reset, a NAND2 of not access and not reset, and its input that is off the reset tree is the patch's not access.
- Reset: the core reset tree reaches the register file about 830 ps after the clock edge at SS in the 1.0.1 database, so the reset enters each watermark register only at the last gate of its next state. The patch keeps the next-state and clear wires (Yosys keep), so that ABC cannot move the reset deeper. A first mapping that took the gate's enable (access or reset) for the clear put the reset eight gates deep and missed setup by 855 ps.
- Read: the 1.0.1 mux gives 0 at offset 0x11 (its default), so the new next state of member_stage bits 6:0 and 22:16 of each member is the old one ORed with the field bit, ANDed with the decode of offset 0x11 and not reset. This is one AO21 for each of the 56 bits in front of the register's D pin, and one decode for all members. The old mux stays in place.

The sizes below were estimated from a synthesis of one member's watermark alone (ABC, SS RVT cells). The patch as the functional stage maps it for the 1.0.1 database has 550 cells, 56 of them flops, and that count P sets the [frozen] bounds below.

.. list-table:: Patch size estimate
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells
   * - Watermark, per member (14 flops)
     - About 100
   * - Clear decode, per member
     - About 4
   * - Read, 56 AO21 and the shared decode
     - About 60
   * - Patch, four members
     - About 480

The patch is then repaired in the functional stage for slew, capacitance and setup, with its wires estimated from placement. Only the patch's 112 endpoints (the new flops and the 56 member_stage registers) are timed there, since the estimate would show misses on routed paths that meet, and the timing ECO judges every path on the routed database afterwards. The read cells stay at the member_stage registers that they feed, since the old next state arrives late, and the margin is 50 ps. On R21's database a first attempt with the read cells at the mean of their pins and a margin of 20 ps came out at +21.3 ps so estimated and -1.6 ps at SS in signoff (runs, R23). With both changes the repair took the patch's estimated worst setup from -473.3 to +48.7 ps with 63 buffers and 36 resized cells.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Fill is taken out first. Each new cell then starts at the mean location of the cells it connects (the driver of a tapped net, and every other cell on a new net), refined over six passes, and is legalized by detailed placement with every cell of the start database locked, so that only new cells move. The member_stage registers lie in the court between the skew-buffer columns, where the cells take 58% of the area free of macros, and the north channel above them is at 35%. Each member's fill and state registers lie in its band, up to 50 um apart for members 1 to 3 and about 150 um south of the read stage for member 3. A mean location can fall on a macro, and the legalizer then moves the cell to the nearest free site.

Each new flop is clocked from the nearest leaf net of the ungated register tree of core_clk (the leaf of up to 30 registers). A leaf counts as ungated when no clock gate lies between it and the port. At most four new flops go onto one leaf, so that no leaf's arrival moves by more than a few ps. Each new flop is an SDFH and is stitched into the core_clk chain of its nearest core_clk flop, directly ahead of it: the new flop's SI takes the net on that flop's SI pin, after any hold cells already on the link, and that flop's SI takes the new flop's QN. The first flop of a chain is never chosen, so each chain keeps its first flop. SE takes the scan enable net of that flop. No chain changes domain, and the chain listing that the scan shift check reads is rewritten with the new lengths.

The nets of the new and changed pins lose their wires and are routed by incremental global and detailed route. The release flow's timing ECO (six views, hold margin 5 ps, port delay cells) then runs on the result, and the final stage writes fill, GDS and the hand-off views.

Hazards
~~~~~~~

- Setup on the read: the member_stage D path gains one AO21 level. Setup on the watermark: the fill registers lie in the member's band, so either the compare or the 14 watermark outputs run the long wire. The timing ECO's setup repair only resizes cells, so long wires rest on the design repair (slew and capacitance) and on the slack of the views.
- Hold on the new flops: each shift path starts at its chain neighbour on the same or a nearby leaf, so it needs delay, which the timing ECO's hold repair gives.
- A clear that meets an update gives both fields that cycle's fill. A clear outside RUN gives 127 and 0. A member reset holds the FIFO read side in FLUSH, so the fields hold, and only a core reset restores 0x0000_007F.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gains the register, with tests of its reset, clear and update rule. The bench's new run test=watermark reads FIFO_FILL, STATUS and FIFO_WATERMARK through the register port in mid-traffic: a member reset, a stop of every member clock (underrun, FILL, then RUN again), a member clock stepped to +10,000 ppm with the gains at 0 (overflow), clears in RUN and in FILL, a member reset, a core reset and a register-port reset each alone, and an access in the first cycle after each reset. Every watermark read must cover the fill reads in RUN since the last clear and never move back without a clear. test=watermark +seed=15 is one of the patched design's own runs, so the bench check and the gate-level simulations of the ECO configuration run it, and at a release it counts for coverage and mutants. The bench holds twelve runs at most and 1.0.1 uses all twelve, so in the patched design it takes the place of test=ppm_minus (eco/design_json.py writes the list). ppm_minus stays one of 1.0.1's own runs, on logic that the patch leaves alone, and the ECO configuration keeps it as an extra bench, which counts for coverage and mutants outside a release only. Together the patched design's twelve runs took 19 s of the 40 s that the bench allows (the watermark run 0.6 s), so the time stays as 1.0.1 gives it. test=registers also checks the register exactly with members held in reset, and the five faults of the ECO configuration (a one-bit change each in the new logic) are caught there.

One rule is not seen at the ports: a clear keeps the fill of its own cycle. A clear in RUN meets an update in every case, and the register differs from a clear that drops that cycle's fill only if RUN ends in the next cycle, which the bench cannot place from the ports, since the clear's core cycle follows the register port's crossing. A fault that drops the fill of the clear cycle passes the bench on four seeds. The rule rests on the model's test and on the RTL, where a clear only replaces the base of the compares.

[frozen] bounds
~~~~~~~~~~~~~~~

The ECO configuration keeps ports, pins, pin order, outline, placement and the clock tree of the 1.0.1 routed database. Signoff compares placement only for cells of the start database and the clock tree by its sinks and buffers, and an exception that matches no change fails. The only exceptions are therefore the new flops, which are new sinks of the register tree. The patch's gates, the timing ECO's hold cells and the member_stage registers (whose D pins change but not their place or clock) are seen by no kept item. The timing ECO legalizes only new and resized cells, so a resized start cell could move, and no name for it can be given in advance: the goal on moved cells is 0, and a run that moves one fails it.

The goals bound the change by the patch's synthesized size P, which the functional stage prints (550 cells on the 1.0.1 database):

- Cells added at most 2 P (1,100): the patch, its repair buffers, and hold cells for about 112 new shift links and the new read and watermark paths. In R21 the timing ECO added 67 cells on its own.
- Cells removed at most 0.1 P (55): nothing in the change removes a cell, and fill is physical and not counted.
- Cells moved: 0. In the functional stage and in the timing ECO on the ECO database (ECO_KEEP_PLACES=1), a repair that makes a start cell wider keeps it only where it still fits in its place, and otherwise gives it its old master back (flow/keep_places.tcl). The 1.0.1 flow's timing ECO still lets resized cells move, so that make rebuilds the 1.0.1 database as it was signed off.
- Nets rerouted at most 4 P (2,200): about three nets for each new cell and the tapped nets that gain pins. In R21 the timing ECO changed about 2.1 nets for each cell it added, and no clock net.

Release 2.0
-----------

Release 2.0 is the next spin of the base layers. It takes the 1.1 change into the RTL and adds spare cells, so that a later functional fix can be made in metal alone. Ports, pin order and outline stay those of 1.1, so the chip takes 2.0 as a drop-in.

Roll-in
~~~~~~~

FIFO_WATERMARK becomes ordinary RTL: the module ``fill_watermark`` (one per member, in ``reg_file``'s member block), with the clear decode and the read case as the 1.1 patch had them. The RTL was frozen before 1.0.1, and the reason to change it now is the 1.1 change itself, which the silicon of a new spin must carry. The 1.1 ECO's logic in the database, its configuration and its make targets leave the head, and the flow synthesizes the watermark with the rest.

The bench holds twelve runs and 1.0.1 uses all twelve, so the watermark sequence of 1.1's test=watermark moves into the run test=ppm_minus, which already drives the FIFO fill. That run does its ppm_minus part as before, to the end of its checks, and then a core reset with member 3 held starts the watermark sequence from the state that a power-up gives, under the sequence's own rules. Every check of both runs so stays on one of the twelve, on the RTL and on every gate-level netlist. The watermark part takes its random values from where seed 3 stands after ppm_minus, and none of its checks depends on them. test=watermark still runs the sequence alone after a power-up, outside the twelve runs. The five one-bit faults of the 1.1 ECO configuration become faults of the design's own configuration, planted in ``fill_watermark`` and ``reg_file``, and test=registers catches each of them.

Spare cells
~~~~~~~~~~~

A metal-only fix needs gates and flops already in the base layers near the logic it changes. We place spare groups over the standard-cell area so that every register has a spare of each type within 15 um, which keeps a patch wire near the length of the block's ordinary local nets (a leaf of the register tree spans 25 um).

The spares serve small fixes: a wrong condition, a missing term, an inverted or swapped signal, or one or two new register bits, that is a few gates and at most a flop or two from one or two groups beside the registers concerned. A change of the size of 1.1 (56 flops and 494 gates, all four members' logic in the court) cannot be made from spares. It would take more than half of the block's logic spares, most of them 30 um or more from its registers, and the read path alone missed setup by about 180 ps when built from spares at those distances. Such a change needs a base-layer spin, as 2.0 is.

Each group holds the cells below. The mix follows the synthesized netlist: its flops are all SDFHx1 with the reset in logic (no register of the block has an asynchronous reset), and its most used logic cells are AND2, INV, BUF, OA211, NOR2, NAND2, AO21 and OA21 and the XOR and XNOR of the parity and BIP logic. The inverting AOI21 and OAI21 with an inverter make either the AND-OR or the OR-AND form, and AO21 and OA211 are there because the netlist uses them most. A flop added in a fix needs delay on its scan link as often as not (17 of the 56 links of 1.1 took a hold cell), so each group has an HB4xp67. The logic spares are SLVT, since a patch wire is longer than the net it replaces and the SLVT share stays far under its limit. The flop is LVT like every register of the block, and the delay cell RVT, for its delay.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 15 20 25

   * - Cell
     - Per group
     - Area (um2)
     - Inputs tied to
   * - SDFHx1 LVT (D, SI, SE, CLK)
     - 1
     - 0.3645
     - TIELO
   * - INVx1 SLVT
     - 2
     - 0.0875
     - TIEHI
   * - BUFx2, NAND2x1, NOR2x1, AO21x1 SLVT
     - 1 each
     - 0.3353
     - TIEHI
   * - AOI21x1, OAI21x1, OA211x2 SLVT
     - 1 each
     - 0.3499
     - TIEHI
   * - XNOR2x2 SLVT
     - 1
     - 0.1604
     - TIEHI
   * - HB4xp67 RVT
     - 1
     - 0.1021
     - TIEHI
   * - TIEHIx1, TIELOx1 RVT
     - 1 each
     - 0.0875
     - 
   * - Group
     - 14
     - 1.4872
     - 

Grid. Group centres lie on a staggered grid over the core, at most 24 um apart along a row and 21 um between rows, each pitch divided evenly over the core: 8 centres a row at 23.61 um and 13 rows at 20.33 um, with alternate rows shifted by half a pitch and the shifted rows ending on the core edges. The farthest point from every centre of such a grid lies at the circumcentre of its triangles, (20.33^2 + 11.81^2) / (2 x 20.33) = 13.6 um from three of them. A centre on a macro or within 1 um of one is dropped, since no register lies there. A register near a macro's corners and edges can then lie farther from every centre, so each register farther than 13.5 um from every centre gets a group at its own place, one at a time, the farthest first, until none is left. The registers are where the logic is, so these groups also go where a fix is likeliest. A centre within 5 um of a macro moves out to 5 um from the macro's nearest edge, so that no group lands among the read-loop cells along a skew buffer's pin edge.

Detailed placement spreads a group's cells around its centre, by 0.9 um at the median and 3.4 um at most on the 1.1 database, so the 1.5 um between 13.5 um and the 15 um target is for that spread and for the registers that later stages move. The target is checked from each register to the nearest spare of each type, not to a group's centre.

Measured on the 1.1 routed database (R24) with the registers where they lie there: 80 grid centres and 29 more at registers, 109 groups in all. On the first 2.0 placement the script gave 111 groups, 1,554 cells and 165.1 um2, 1.1% of the logic cells, and every register had a spare of each type within 14.47 um after detailed placement.

Area and utilization. The spares add 0.33 points of utilization on the 49,930 um2 core, and the watermark logic, now synthesized with the rest instead of patched, about as much as it did in 1.1. 1.1 stood at 55.72%, so 2.0 is expected at about 56.1% in the same outline, within the 56 +- 2 target, and the outline is kept. The floorplan stage's projection of the scan netlist and the check on the placed database count the spares.

Congestion. Over the 36,885 um2 of the core free of macros the spares add 0.45 points of density on average. The worst region is the court between the skew-buffer columns, where the 1.0.1 and 1.1 cells take about 56 to 58% of the area free of macros. The court holds the densest registers, so about 22 groups land in it, 33 um2 on its 7,350 um2, or 0.45 points. We judge the effect at placement and global route on the 2.0 netlist, by the overflow, the congestion map and the worst paths, before detailed routing.

Placement and ties. The groups are placed in the placement stage after global placement, the scan stitching and the constraint check, and before the design repair and detailed placement (flow/spares.tcl), so that the legalizer fits them among the placed cells. OpenSTA's check_setup calls a register with a tied clock unclocked, so the spares come after it. Each group has a TIELO and a TIEHI of its own. The TIELO holds the flop's clock, data, scan input and scan enable low, so the spare flop is never clocked and never shifts. The TIEHI drives every input of the logic spares, so both tie cells have loads and a fix can take either constant from its group. The outputs float. Each spare's instance name starts with ``spare_`` and names its group, so scripts and checks find the spares by name.

Repair, trees and scan. The logic spares, the tie cells and the two tie nets of each group are dont_touch, so that no repair or resizer step removes, buffers or sizes them. The global connection skips dont_touch cells, so the supplies are connected first. The spare flops stay free of dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370). They are still kept out of the trees, because their clock pin is on a tie net and the builder takes its sinks from the clock nets. They are kept out of the scan chains, because the stitching comes before them and the restitching after the tree follows the stitched chains. Since their clock is constant, no repair sees a timing path through them. The own checks count the spares by type on the placed and on the final database, so a spare that a stage removes or resizes fails there.

Equivalence. A spare drives nothing, so it lies in the fan-in of no output or register, and signoff's equivalence and RTL checks compare the same points as without spares. signoff needs no entry for them, and its constraint check passed on a placed database with spares (19 of 19 items).

Checks. ``make check-floorplan`` (placed database) and ``make check-cells`` (final database, one of the own checks) count the spares by type and hold every group to the group table, find every spare input on its own group's tie cell, every output floating, the logic spares and ties dont_touch and the flops not, and measure the largest distance from a register to the nearest spare of each type, which must be at most 15 um. ``make check-spare-faults`` runs the same check on a copy of the placed database with one spare removed, one input moved off its tie and the groups near one register taken out, and passes only when all three fail. The scan shift check counts the spare flops apart from the chained ones, so that every other flop must still be on a chain, and the spare flops' tied scan pins keep them off every chain. The four-state check simulates the RTL, which has no spares.

Bench
~~~~~

The twelve runs of 1.0.1 stay, with the same names and seeds, and test=ppm_minus carries the watermark sequence as above. test=line_cut stays an extra bench. The twelve runs run on the RTL and on the netlists, so every 1.1 function is checked at gate level on the 2.0 netlist, ppm_minus included, which 1.1's netlist lacked.

Release 2.0.1
-------------

Release 2.0.1 changes the reset value of MEMBER_ENABLE (0x004) from all ones to 0, as a metal-only ECO on the signed-off 2.0 routed database built from its spare cells. With all ones every member becomes a deskew candidate as soon as it has marker lock, so a group can be acquired and released before software has set MARKER_SPACING, the overhead fields and the gains, and the configuration writes that follow then break it again. Marker lock itself does not depend on MEMBER_ENABLE: a MARKER_SPACING write still costs a locked member its AM lock, as the interface says. With 0 no member is a deskew candidate until software enables it at the end of the bring-up, so the group is first acquired with its final settings. The write, the read and every other effect of MEMBER_ENABLE stay as they are.

The 2.0 RTL, flow and configuration stay as they are, so ``make`` still rebuilds the 2.0 database first, from the same stage inputs as R27, the run of record of 2.0. The RTL, model and testbench changes are a patch in eco/, applied to a copy under build/member_enable, whose synthesized netlist is what the ECO configuration's equivalence check compares the ECO database with. The ECO configuration includes the same locked limits and has a [frozen] table against the 2.0 final database.

The 2.0 cone
~~~~~~~~~~~~

Read from the 2.0 final database of R27 by query. The four registers are SDFHx1 LVT flops of ``reg_file`` behind the clock gate ``registers.enable_mask_gate.gate`` (ICGx4), two on each of its two leaves. Each D pin is driven by a NAND2x1 RVT of two inverted signals: the QN of ``registers.access_wdata[i]`` through one placement buffer, and the QN of ``core_reset.stage2`` (the core reset, so the inverted reset) through the reset buffer tree. The register so loads reset OR write data, as the RTL says. Bit 3's D net also drives ``registers.window[3]``, whose reset value bit is 1 too, so synthesis shares the gate.

.. list-table:: MEMBER_ENABLE registers in the 2.0 database (slack from signoff's R27 parasitics)
   :header-rows: 1
   :widths: 14 16 14 18 14 12 12

   * - Bit
     - Place (um)
     - D driver
     - Inverted data net
     - Inverted reset net
     - Setup SS (ps)
     - Hold FF (ps)
   * - 0
     - 90.42, 206.42
     - _091775_
     - net9765
     - net11912
     - +437.7
     - +64.8
   * - 1
     - 91.50, 206.15
     - _091774_
     - net9762
     - net11912
     - +437.2
     - +57.3
   * - 2
     - 90.10, 211.28
     - _091773_
     - net9759
     - net11911
     - +335.1
     - +52.7
   * - 3
     - 91.45, 208.85
     - _091772_
     - net9756
     - net11911
     - +325.1
     - +76.6

The worst setup path of each bit starts at ``core_reset.stage2``, and the worst hold path at ``access_wdata[i]``. net11911 is the output of the buffer ``place11928`` at (91.80, 217.22), which net11912 drives, so bits 2 and 3 see the reset one buffer later and have about 100 ps less setup slack. The clock gate's enable is a NAND2 of the inverted reset and the inverted address decode (write or reset), which the change leaves alone, since the registers must still load at reset. The reset net that the patch taps is net11911, with 33 loads, the branch nearest the spares. Its worst setup path has +214.8 ps at SS and its worst hold path +217.2 ps at FF. The four inverted data nets have at least +394.0 ps of setup at SS, and +43.2 ps of hold at FF (net9759, into the event register of member 0).

The patch
~~~~~~~~~

The new next state is the write data AND NOT reset. With the inverted data (wn) and the inverted reset (rn) at hand, that is NOR(reset, wn), or rn AND NOT wn. Spare group 060 at (83.4, 215.0) holds the nearest spare of every type to the four registers, 9.0 to 10.9 um in a straight line from their mean place (90.87, 208.17), and 10 to 17 um of Manhattan distance from each register. Its NOR2, AOI21 and OAI21 each serve as a NOR, with the unused AND or OR input left on the group's TIEHI, and one inverter makes the reset. The fourth bit is an AND of rn and the true data, from the group's OA211 with both OR inputs left on TIEHI and the second inverter on the data. The six cells come from one group.

.. list-table:: Patch on spare group 060
   :header-rows: 1
   :widths: 26 30 44

   * - Spare
     - Function
     - Pins
   * - spare_g060_invx1_0
     - reset = NOT rn
     - A from net11911, Y to the new net member_enable_reset
   * - spare_g060_nor2x1_0
     - bit 0
     - A reset, B net9765, Y to bit 0's D
   * - spare_g060_invx1_1
     - true data of bit 1
     - A net9762, Y to the new net member_enable_data_1
   * - spare_g060_oa211x2_0
     - bit 1 = rn AND data
     - A1 and A2 on TIEHI, B net11911, C member_enable_data_1, Y to bit 1's D
   * - spare_g060_aoi21x1_0
     - bit 2 = NOT (reset AND 1 OR wn)
     - A1 reset, A2 on TIEHI, B net9759, Y to bit 2's D
   * - spare_g060_oai21x1_0
     - bit 3 = NOT ((reset OR wn) AND 1)
     - A1 reset, A2 net9756, B on TIEHI, Y to bit 3's D

Bit 1 takes the OA211, so its reset path has one cell and its data path two, and bits 0, 2 and 3 have two cells on the reset path and one on the data path. The data paths have the most setup slack, so the second data cell goes where it costs least. Each D pin moves to a new net (member_enable_d_0 to 3), chosen by the register's instance name, and the script checks that every other load of the old D net stays on it. The old NAND2 stays in place, and for bit 3 it still drives ``window[3]``. For bits 0 to 2 its net is left with the driver alone, which the router takes for a fault (DRT-0222, a pin that no guide visits), so the script removes that net and the gate's output floats, as a free spare's does.

We compared a second mapping, four NOR2 from the four nearest groups (060, 055, 061 and 086, 10.3 to 19.4 um away) with one inverter. It takes five cells instead of six, but from four groups, so the registers around three more groups lose their nearest NOR2, and its wires are longer. The script takes the nearest group that has all six cells free, and fails if the netlist around the registers is not the one above.

Nets that change, 16 in all:

- New: member_enable_reset, member_enable_data_1 and the four D nets (6).
- Tapped: net11911 (two pins) and the four inverted data nets (5).
- Left by a D pin: the four old D nets (4). Those of bits 0 to 2 keep only their driver and are removed.
- spare_g060_high, whose TIEHI drives 23 inputs of the group. Ten move to the patch nets, and 13 stay, four of them the tied inputs of the used cells (1).

The spares' tie net and cells are dont_touch. The script lifts dont_touch from the six cells and the tie net for the connection and sets it again afterwards, and the six new nets get it too, so that no later repair sizes or buffers the patch.

Timing estimate
~~~~~~~~~~~~~~~

At SS an SLVT INVx1 and a NOR-type gate take about 15 and 20 ps, and a patch wire of 10 to 17 um a few ps. The reset paths of bits 2 and 3 gain the inverter and the wires to the group and back, about 30 to 50 ps, and keep more than +270 ps. Bits 0 and 1 move from net11912 to net11911, one buffer later, and lose about 120 to 150 ps, keeping about +290 ps. The data paths gain about 25 to 35 um of wire and swap an RVT NAND2 for an SLVT gate, so hold at FF changes by a few ps either way, and bit 1 gains the inverter's delay, so every bit is expected above +45 ps. net11911 gains two pins and about 10 um of wire, so ``place11928`` drives 35 loads and its other loads see a few ps more, against +214.8 ps of setup. The four data nets are rerouted whole with one more pin each, so the hold of their other loads (+43.2 ps at the least) can move by a few ps in either direction. No changed net is on the block's worst setup (+8.2 ps at SS) or hold path (+5.0 ps at FF).

The estimate only sizes the risk. The ECO times signoff's six views (func and shift at SS, TT and FF, flow/timing_view.tcl) on parasitics extracted from the database before and after, with the slack into the four registers and through every changed net at SS and FF, and signoff judges slack, slew and capacitance on the result. A miss can be mended only with free spare buffers and inverters or by rerouting.

Routing
~~~~~~~

The router keeps a net's wires only whole, so every changed net loses its wires and is routed again by incremental global route (global_route -start_incremental, the wires destroyed, -end_incremental) and detailed route. That takes net11911 and the data nets with all their loads, not only the new branches. There is no diode insertion (ASAP7 has no antenna rules), no repair that adds, moves or resizes a cell, and no new fill: no cell moves, the filler cells of 2.0 stay, and the flow writes no metal fill. The signal layers stay M2 to M7 as in 2.0, since a lower top layer on a routed database stops at its old guides (DRT-0155), and the run record lists the metal and via layers that differ from 2.0, the masks of the change. The cells and M1 inside them are base layers, which signoff's base_layers item compares. The router can also move wires of neighbouring nets, clock nets among them. signoff's clock checks, the own checks of the clock tree and the offset table on the ECO database, and the hand-off views' check show such a change. The final stage then writes the GDS from the ECO database.

[frozen] bounds and goals
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO configuration keeps ports, pins, pin order, outline, placement, the clock tree and the base layers of the 2.0 final database, with no exceptions: the patch adds, removes, moves and resizes no cell, so cells_added, cells_removed, cells_moved and cells_resized are each at most 0. The start is the 2.0 final database that ``make`` rebuilds, whose stage inputs equal R27's, and the runs on this machine are deterministic at eight threads. The run record compares its DEF with R27's. The detailed router can rip up and reroute wires of other nets in the routing cells that the changed nets cross, so nets_rerouted is bounded at four times the 16 changed nets, 64.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench enables the members by a register write after each core reset, as software must, and test=reset_all expects 0 at MEMBER_ENABLE with no write before. The ECO configuration's faults are one bit that still resets to 1, a write in the first cycle after the core reset that is lost, and MEMBER_ENABLE cleared by a member reset or by reg_rst_n alone, each caught by a named run. signoff runs every bench run on the ECO's final netlist and proves it equivalent, register by register and ``window[3]`` among them, to the synthesized patched RTL.

The spare check reads the list of the spares that the ECO took (eco/member_enable_spares.tsv, written by the ECO script), checks that each is connected as listed and every other spare is on its group's ties, and counts what is left by type. A used spare may keep inputs on its own group's TIEHI as constants, and its output may not drive a tie net. On the ECO database the check reports the register-to-spare distance over the free spares, where the 15 um figure, the base spin's target, is not a bar.

The block hands off no test patterns. A chip pattern that captures while the core reset is asserted now loads 0 into the four registers instead of 1, and the old NAND2s of bits 0 to 2 lose their loads, so the chip's patterns must be generated again from the 2.0.1 netlist. The scan chains are those of 2.0.
