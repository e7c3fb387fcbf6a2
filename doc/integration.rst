fiddlehead-bmp integration notes
================================

fiddlehead-bmp maps four FlexE member streams into ODUflex containers and back, with deskew of the members on the return side. The chip carries four of these blocks. These notes give what the chip team must provide around each one and what it can expect from it. The ports, registers and behaviour are in the interface document, and the derivations of the figures below are in the plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Clock
     - Source
     - Frequency
     - Notes
   * - core_clk
     - On-chip PLL
     - 1.0625 GHz
     - Enters at the middle of the east edge, on M6, between the east bands of members 1 and 2. Drives containers, mappers, skew buffers and client transmit.
   * - mrx_clk0 to mrx_clk3
     - Member PHY receive, recovered clock
     - 805.664 MHz ±100 ppm
     - One per member on the west edge, each asynchronous to every other clock. A member clock may stop.
   * - reg_clk
     - Chip management
     - 250 MHz
     - North edge. Asynchronous to the others.
   * - All, shift mode
     - Tester
     - 100 MHz
     - test_mode and scan_en both 1.

The setup uncertainty is 3% of each period (28 ps core, 37 ps member, 120 ps register port) and is meant to cover the source jitter. The hold uncertainty is 10 ps. Inside the block each tree is built to at most 80 ps of skew and 350 ps of insertion at SS, apart from the scheduled offsets on SRAM clock pins and loop registers, which no port register carries. The Liberty view gives the insertion delay, so the chip can balance core_clk with the neighbouring blocks at their port registers. In the release 2.0 views of R27 (the functional mode's Liberty views at SS and FF, timed without derates or port drivers), the clock reaches the register and macro clock pins after these delays from the port, the earliest and latest of rising and falling edges:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - core_clk
     - 133.2 to 286.2
     - 99.9 to 206.3
   * - mrx_clk0 to mrx_clk3
     - 64.5 to 118.0
     - 45.0 to 85.8
   * - reg_clk
     - 87.2 to 104.1
     - 62.3 to 72.9

The scheduled offsets of the macro clock pins and loop registers, which the ranges include, are in doc/offsets.rst. At SS with the 5% derate and the port driver of the constraints, the latest core_clk register was at 304.1 ps in R17 (release 1.0); that figure was not measured again for 2.0. Each clock pin whose loads lie more than 40 um away drives a BUFx16f beside it, so the member clocks and reg_clk arrive about 20 ps later than in R13's views.

In functional mode test_mode and scan_en must be 0. The sixteen scan chains run from scan_in[N] to scan_out[N] on the south edge, shifting at up to 100 MHz with test_mode and scan_en at 1. At four members chains 0 to 3 run on the member clocks (172 flops each), chain 4 on reg_clk (91 flops) and chains 5 to 15 on core_clk (1,569 flops each, 1,570 on chain 15), 18,039 flops in all in R27 (release 2.0). Every scan stage inverts (SDFH has only QN). The placement stage writes the stitched order of each chain to scan_chains.txt beside the database, and the clock tree stage, which orders each chain by clock leaf, writes the final order to cts_scan_chains.txt. The spare flops are on no chain.

Release 2.1
-----------

Release 2.1 is a new spin of the base layers from corrected RTL. Its ports and pin order are those of 2.0, 1.1 and 1.0.1, but its outline is 2.59 um wider and 4.05 um taller (a die of 193.64 x 270.54 um, 52,388 um2), because the deskew measures of 2.1 add about 6% to the cells and the core keeps 56% utilization. The chip's floorplan must make room for it, and the pins keep their edges and order at slightly wider spacing. Its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are in build/handoff (``make handoff``). The chip's test patterns must be generated again from the 2.1 netlist.

The software contract changes. MEMBER_ENABLE resets to 0 (the interface document, Register map), so after every core reset, and only then, no member runs until software enables it:

- Enable all members of the group in one write, after the other settings (Reset sequencing below), and read MEMBER_ENABLE back. A member enabled later joins a running group, and a late joiner makes the group acquire again.
- Clear EVENTS and DESKEW_EVENTS after the settings and before the MEMBER_ENABLE write, since a MARKER_SPACING write still costs a member in AM lock its lock.
- A core reset that the chip raises without software, from a watchdog for example, leaves every member disabled until software writes MEMBER_ENABLE again. A member reset or a register-port reset leaves MEMBER_ENABLE as it is.
- ID is the same in 2.0 and 2.1. Read after a core reset and before any write, MEMBER_ENABLE gives 0xF on 2.0 and 0 on 2.1.

The other changes of 2.1 are corrections that software and the chip see only in corner cases: a member clock that first runs after the resets now starts its FIFO, the release and a join wait for DESKEW_WINDOW + 4 words (at least 8) behind every marker, a joiner's marker word leaves with the group's, ctx_freqN stays within the range that the client word rate follows, and a read whose acknowledge is crossing when the core reset comes returns its value. The interface document gives each rule.

Spare cells
~~~~~~~~~~~

Spare groups lie over the standard-cell area so that every register has a spare of each type within 15 um. Each group has its own tie cells. Every flop input (CLK, D, SI, SE) is on the group's TIELO and every logic input on its TIEHI, and the outputs float. The logic spares, the tie cells and the tie nets are dont_touch, and the spare flops are on no clock tree and no scan chain. Instance names are ``spare_gNNN_TYPE_K`` (group NNN, type in lower case, copy K).

.. list-table:: Spares on the release 2.0 database (R27, final database, own check spare_cells)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Type
     - Per group
     - Count
     - Area (um2)
   * - SDFHx1 LVT
     - 1
     - 116
     - 42.28
   * - INVx1 SLVT
     - 2
     - 232
     - 10.15
   * - BUFx2, NAND2x1, NOR2x1, AO21x1 SLVT
     - 1 each
     - 116 each
     - 38.89
   * - AOI21x1, OAI21x1, OA211x2 SLVT
     - 1 each
     - 116 each
     - 40.59
   * - XNOR2x2 SLVT
     - 1
     - 116
     - 18.61
   * - HB4xp67 RVT
     - 1
     - 116
     - 11.84
   * - TIEHIx1, TIELOx1 RVT
     - 1 each
     - 116 each
     - 10.15
   * - All
     - 14
     - 1,624
     - 172.52

In R27 every one of the 18,039 registers lies within 14.30 um of a spare of each type. The spares serve small fixes: a few gates and at most a flop or two, taken from one or two groups beside the registers concerned. A change of the size of 1.1 needs a base-layer spin.

A metal-only fix on the 2.1 routed database follows these steps.

1. Synthesize the corrected RTL and take the fan-in cones of the changed registers. Map the patch by hand or with the synthesis restricted to the spare types, and count it against the free spares near its registers.
2. In a session on the signed-off database, start the incremental global route (global_route -start_incremental) first, since the router routes only the nets edited after it starts. Then take the spare's inputs off its group's tie nets and connect them to the patch nets, and connect its output. Inputs that the patch does not use stay on the tie cells. Lift dont_touch from the cells and nets that change first, since OpenROAD refuses to edit them otherwise. A net left with its driver alone has no route guide and stops the detailed router (DRT-0222), so remove it and let the old gate's output float. No cell is added, removed, moved or resized, and the fill stays.
3. A spare flop takes its clock from the nearest leaf net of its clock's register tree, and its reset in logic as every register has it. Put it into the scan chain of its nearest flop of the same domain with the group's HB4xp67 on the link where hold needs it, or leave it off the chains and list the lost coverage.
4. Route only the touched nets incrementally (destroy the wires of the touched nets, global_route -end_incremental, detailed_route), with no diode insertion. Check that every touched net has guides before the detailed route and wires after it, since the detailed router passes over a net without guides with no message. A timing miss is mended only with spare buffers and inverters or by rerouting.
5. Sign off with a [frozen] table against the 2.1 database that keeps base_layers, ports, pins, pin order and outline, with the new register sinks listed as exceptions, and the resynthesized netlist as files.synth.

Reset sequencing
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - Clocks that must run
   * - core_rst_n
     - 32 core_clk cycles (30.1 ns)
     - core_clk, and reg_clk for the register handshake
   * - mrx_rst_nN
     - 16 mrx_clkN cycles (19.9 ns)
     - mrx_clkN and core_clk
   * - reg_rst_n
     - 8 reg_clk cycles (32 ns)
     - reg_clk and core_clk

The resets are asynchronous and active low, and may come in any order. At power-up we expect all three held for at least 32 ns with every clock running, then released in any order. A member clock that is not yet running does not block the others. That member's container carries the replacement payload until its clock runs, and its FIFO then clears itself by handshake.

After a core reset every register holds its reset value. Software then sets, in this order:

#. MARKER_SPACING, if the line does not use the 100GBASE-R spacing.
#. The overhead fields TX_OH0 to TX_OH3.
#. Any gain changes.
#. MEMBER_ENABLE, with a bit set for each member to run.

The deskew starts by itself once the enabled members have marker lock. From release 2.1 MEMBER_ENABLE resets to 0, so no member enters the deskew before the last step. Up to release 2.0 it reset to all ones, so a member could enter the deskew as soon as it had marker lock, before software had set the spacing, the overhead fields and the gains.

A member PHY that restarts needs only its own member reset, and the other members carry on undisturbed. A member reset is not needed when a member clock stops and returns. The block sends the replacement meanwhile and resumes by itself.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Order
     - Pins
     - Layers
   * - West
     - Member 0 at the north to member 3 at the south. In each band, north to south: mrx_clkN, mrx_rst_nN, mrx_validN, mrx_dataN[0] to [127], ctx_validN, ctx_dataN[0] to [127], ctx_freqN[0] to [23]
     - 1,136
     - M4 and M6
   * - East
     - Member 0 at the north to member 3 at the south. In each band, north to south: odu_tx_validN, odu_tx_dataN[0] to [127], odu_rx_validN, odu_rx_dataN[0] to [127]. core_clk stands alone at the middle of the edge, in a gap of 1 um between the bands of members 1 and 2.
     - 1,033
     - M4 and M6
   * - North
     - West to east: reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - 85
     - M5 and M7
   * - South
     - West to east: scan_in[0] to [7], scan_out[0] to [7], core_rst_n, test_mode, scan_en, scan_in[8] to [15], scan_out[8] to [15]
     - 35
     - M5 and M7

doc/pins.rst gives every port's edge, layer, position and order along its edge. flow/pin_table.tcl generates it from the routed database (``make pin-table``), and ``make check-pins`` fails when the two differ. On the die of 193.64 x 270.54 um each member band is 67.6 um high, so the west pins stand about 0.23 um apart and the east pins about 0.26 um.

The OTN mux and demux abut the east edge. The member PHYs and client PHYs are reached from the west edge, across the die. The block's signals use M1 to M7 and its power mesh uses M8 and M9, so chip signals do not cross the block on those layers.

Port timing budgets
-------------------

The budgets are shares of each clock period, measured from the mean clock arrival at the block's port registers. Every input is registered and every output comes from a register at the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Ports
     - Clock
     - Outside the block
     - Load or driver assumed
   * - odu_tx, odu_rx
     - core_clk
     - 40%, 376 ps
     - 5 fF, BUFx2 driver
   * - ctx_valid, ctx_data, ctx_freq
     - core_clk
     - 50%, 470 ps
     - 10 fF
   * - mrx_valid, mrx_data
     - mrx_clkN
     - 45%, 559 ps
     - BUFx2 driver
   * - reg port
     - reg_clk
     - 50%, 2 ns
     - 5 fF, BUFx2 driver
   * - scan_in, scan_out
     - chain clock
     - 50%, 5 ns in shift mode
     - 5 fF, BUFx2 driver

The minimum input delay is 0, so the chip may deliver an input as early as the clock edge itself.

Power
-----

For the static IR analysis signoff adds the specification's 8 mW for each 256x256 SRAM and 3 mW for each 64x64 register file (56 mW) to the macros' own Liberty power, and takes the logic from the workload activity. In R10 that gave 166.5 mW, or 238 mA at 0.7 V per block: 54.8 mW of logic and 111.7 mW of macros. The macro figures are thus counted about twice, and the analysis is pessimistic. If the chip budgets the macros at exactly 8 and 3 mW, about 111 mW per block is the figure to plan for.

The block's static drop is held to 3% per rail (21 mV at 0.7 V) below its feed points. The chip's drop from its bumps down to those points is not part of it and must come out of the chip's own share.

We assume that the chip's bump array covers the whole block at a 60 um checkerboard, VDD and VSS alternating. The analysis places as few columns and rows as keep every core edge within half a pitch of one, centred on the core: 4 columns and 5 rows on the core of 191.48 x 268.38 um, the first bump 5.74 um east of the core's west edge and 14.19 um north of its south edge, ten bumps on each rail. We take a 16 um square pad for each bump, which reaches every M9 strap of its rail that runs under it (2 um straps every 6 um, so two or three), and feed each such strap at the pad's centre line and 6 um above and below it. flow/power_sources.tcl computes the points from the power grid (``make power-sources``) and writes them to signoff/power_sources.toml, which the sign-off configuration includes as the IR analysis's sources. The register files at the west edge draw the most current per area, so a bump column within half a pitch of that edge matters most.

If the chip's bumps are sparser over the block, the block's share of the drop grows and the analysis must be run again with the real positions.

Hand-off views
--------------

``make handoff`` writes the views from the final database into build/handoff, each Liberty view in an OpenROAD session of its own with only that corner's libraries loaded, so that the fast view cannot take the slow clock-to-output:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - fiddlehead_bmp.gds
     - The layout, with the kit's cells merged and the SRAMs as abstracts
   * - fiddlehead_bmp.lef
     - Abstract with pins and obstructions, size equal to the die
   * - fiddlehead_bmp.v
     - The routed netlist
   * - fiddlehead_bmp_slow.spef, fiddlehead_bmp_fast.spef
     - Extracted parasitics of each corner's session (the kit has one extraction model, so both carry the same values)
   * - fiddlehead_bmp_slow_func.lib, _fast_func.lib, _slow_shift.lib, _fast_shift.lib
     - Timing models at SS and FF for each mode
   * - fiddlehead_bmp.func.sdc, fiddlehead_bmp.shift.sdc
     - The block's constraints as the chip reads them, with the port budgets resolved to their reference pins
   * - pins.rst
     - The pin table, the same as doc/pins.rst

The timing models are written from constraints without set_driving_cell, because write_timing_model would otherwise count the port driver into every arc. The chip applies its own drivers. The shift models are timed with test_mode free: OpenSTA passes no rising edge through a clock gate whose SE is held at 1, and with test_mode at 1 the gated registers would have no arcs in the view. Every clock pin of a model carries the insertion delay measured on the database at that corner, which the chip uses to balance its own tree. ``make check-handoff`` holds the views consistent: the LEF's pins, the netlist's ports, every Liberty view's pins, both SPEF files' ports and the pin table are one set, the LEF's size is the die, and each Liberty clock pin's clock-tree path equals the measured insertion delay within 1 ps.

Client PHY synthesizer
----------------------

ctx_freqN tells the transmit synthesizer of client PHY N its word rate. The block's own client word enable adds NOMINAL_SINK + (ctx_freqN << 24) to a 48-bit accumulator each core_clk cycle, so the synthesizer must produce

    word rate = 1.0625 GHz x (213,434,610,097,694 + ctx_freqN x 2^24) / 2^48

and a serial rate of 128 times that. ctx_freqN is two's complement. One step is 63.33 Hz of word rate (0.0786 ppm), and ±100 ppm is about ±1,272 steps.

We expect these of the synthesizer:

- It takes its reference from the same source as core_clk, so that its rate and the ctx_valid cadence come from one number and do not drift apart.
- It keeps the full 48-bit ratio, including the low 24 bits of the nominal (0x1E1E1E). Dropping them leaves it up to 63 words/s slow.
- It averages ctx_freqN. The word changes at most once per core cycle and carries the loop's proportional term, which moves it by 256 steps (20 ppm) per word of skew-buffer fill error at the reset gains.
- It accepts ctx_valid and ctx_data on core_clk into a client FIFO of at least 32 words, which covers the NCO pattern and the synthesizer's averaging.

While a member is held or the group re-acquires, ctx_freqN stays at its last value and ctx_validN keeps its cadence with the replacement word.

Known limits
------------

- Deskew assumes that the members of a group share one frequency, as FlexE group members do. Members at different frequencies give a window miss and a re-acquire at each marker group.
- After the release, a change of differential delay is taken up by the fill targets at the next marker group. Until then it reaches the client ports, so a member's markers can leave up to the change apart for one marker period (0.16 ms at the 100GBASE-R spacing). A change of DESKEW_WINDOW + 1 words or more gives a window miss and a re-acquire (the interface document, Fill target).
- The members leave aligned to the word that holds each marker's first bit. Up to 127 bits of skew within a word remain for the client side to remove.
- The skew buffer covers about 500 ns (403 words) of differential delay with margin at the reset window of 8 cycles, and about 1.76 words less for each cycle of window above 8. Above about 498 words at the reset window the early member overflows while it waits and the group re-acquires.
- The container input must be aligned to whole bytes.
- The replacement word is all ones, which a far end sees as a loss of block lock.
- Marker spacings must be multiples of 33 words and at least 1,056 words.
- At the reset gains both loops have a damping of 1.0 and a natural frequency of 1.29 kHz.
- At the reset gains ctx_freqN moves in steps of 256 (20.1 ppm, or 16.2 kHz of word rate) for each word of skew-buffer fill error, because its proportional part is the error shifted up by 32 and divided by 2^24. The fill moves a word at each buffer write and client read, so ctx_freqN can change by 256 from one core cycle to the next with the member on frequency, and by up to three times that where a two-word buffer write meets a client read. The integral part adds one step per 1,024 cycles for each word of error. In the bench workload (test=workload on the RTL of release 2.1) each member's ctx_freqN changed 15,592 to 15,642 times in 40 us, about 390 times per microsecond or 461 times per container frame, and every step was 256 (20.1 ppm). The specification sets no bound on the step of the frequency word, so the synthesizer must filter it. Each step down of the kp shift halves the step and also halves the damping at the same ki shift.
- The SRAM figures rest on typical-only Liberty with a 10% derate and are estimates.
- Each input's hold counts from its budget's reference register at that register's early clock arrival, against the first register's late arrival, with no common-path credit, so every input carries the reference's own spread of about 27 ps at FF (the plan, Hold at the input ports). The flow holds every timed input to at least 5 ps of hold in both modes at TT and FF against a minimum input delay of 0 ps: the route stage's hold repair and, for inputs still under 5 ps, delay cells placed at the port by the ECO (three in R21). A chip whose inputs may change before the block's mean clock arrival at FF has only that margin.
- At three members the ports of member 3 remain, with its outputs at 0 and its inputs ignored, its registers are unmapped, and ID reads 0x4642_0003.
- The clock tree is routed with the default rule. A rule of double spacing on the trunk and the upper levels would cut their coupling, but the sign-off flow has no crosstalk analysis to show what it gains, and no routed trial of it has been made (the plan, Clock trees).
- The ECO on the routed database repairs setup only by sizing and by swapping threshold flavours (``repair_timing -skip_buffering -skip_gate_cloning -skip_buffer_removal``). With buffering allowed, the resizer stopped in R17 on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9748/Y' and net 'net9723' at grid (90915, 232845): found route to 1 pins, expected 25``. A setup miss after routing that needs a new buffer is not repaired there, and signoff reports it.
