fiddlehead-bmp interface
========================

fiddlehead-bmp takes four member streams in on the west edge and sends them out as ODUflex containers on the east edge. The containers come back in on the east edge, and the member streams leave again on the west edge, deskewed, as client words with a frequency word for each client PHY. A register port on the north edge sets the overhead fields, loop gains and deskew window and reads the status and counters.

This document gives what can be seen at the ports and registers. A testbench is written from it and from the plan. Rates, loop gains and sizes are derived in the plan and are given here only where a check needs them.

Ports
-----

N is the member number, 0 to MEMBERS - 1 (MEMBERS is 4, or 3 if the first synthesis chooses it). At three members the ports of member 3 remain, with its outputs at 0 and its inputs ignored. Every input is registered before use and every output comes straight from a register.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - 1.0625 GHz core clock
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - mrx_clkN
     - in
     - 1
     -
     - Member receive clock, 805.664 MHz ±100 ppm
   * - mrx_rst_nN
     - in
     - 1
     - async
     - Member reset, active low
   * - mrx_validN
     - in
     - 1
     - mrx_clkN
     - A member word is present
   * - mrx_dataN
     - in
     - 128
     - mrx_clkN
     - Member word
   * - odu_tx_validN
     - out
     - 1
     - core_clk
     - A container word is present
   * - odu_tx_dataN
     - out
     - 128
     - core_clk
     - Container word
   * - odu_rx_validN
     - in
     - 1
     - core_clk
     - A container word is present
   * - odu_rx_dataN
     - in
     - 128
     - core_clk
     - Container word
   * - ctx_validN
     - out
     - 1
     - core_clk
     - A client word is present
   * - ctx_dataN
     - out
     - 128
     - core_clk
     - Client word
   * - ctx_freqN
     - out
     - 24
     - core_clk
     - Client word-rate offset, two's complement
   * - reg_clk
     - in
     - 1
     -
     - 250 MHz register port clock
   * - reg_rst_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - Request level
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - reg_clk
     - Register number
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - Acknowledge level
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - Read data, valid while reg_ack is high after a read
   * - test_mode
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - scan_in
     - in
     - 16
     - shift clocks
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - shift clocks
     - Scan chain outputs

The data outputs (odu_tx_dataN, ctx_dataN, reg_rdata) carry meaning only while their valid or acknowledge is high. The chains are stitched in the layout, so scan_out is 0 in the RTL.

Conventions
-----------

In every 128-bit word bit 0 is first on the line. Byte k is bits 8k+7 to 8k, and byte 0 is first. Byte values are written as stored, so the first FAS byte is 0xF6 in bits 7 to 0.

Streams are qualified by their valid and have no back-pressure. A word is transferred in each cycle of its clock in which its valid is 1.

Member stream
-------------

A member stream is a 100GBASE-R FlexE PHY stream of 66b blocks, 128 bits at a time on mrx_clkN. The source side carries it unchanged and the sink side checks only its block framing and its alignment markers.

A block starting at bit p of the stream has its sync header in bits p and p+1, and the header is valid when the two bits differ. The sink side uses the lane-0 alignment marker of 100GBASE-R, which is a block with these fields:

.. list-table:: Lane-0 alignment marker
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Stream bits
     - Value
   * - Sync header
     - p, p+1
     - 1, 0
   * - M0, M1, M2
     - p+9:p+2, p+17:p+10, p+25:p+18
     - 0xC1, 0x68, 0x21
   * - BIP3
     - p+33:p+26
     - Not checked
   * - M4, M5, M6
     - p+41:p+34, p+49:p+42, p+57:p+50
     - 0x3E, 0x97, 0xDE
   * - BIP7
     - p+65:p+58
     - Not checked

The first lane-0 marker of each marker group follows the previous one by MARKER_SPACING words of the member stream, at the same bit position in its word. The 100GBASE-R spacing is 168,960 words, the reset value. Shorter spacings serve in tests. They must be multiples of 33 words and at least 1,056 words.

Container
---------

A container row is 239 words (columns 0 to 238). Column 0 is the overhead word and columns 1 to 238 carry member words in order. A frame is 4 rows (rows 0 to 3), which is 956 words. MFAS counts frames modulo 256.

.. list-table:: Overhead word of each row (bytes not listed are 0)
   :header-rows: 1
   :widths: 12 28 60

   * - Row
     - Bytes
     - Content
   * - 0
     - 0, 1, 2
     - 0xF6 (FAS)
   * - 0
     - 3, 4, 5
     - 0x28 (FAS)
   * - 0
     - 6
     - MFAS
   * - 0 to 3
     - 12 to 15
     - TX_OHr of the member (byte 12 is bits 7:0 of the register, byte 15 bits 31:24)
   * - 2
     - 10
     - BIP-8 of the frame two before

BIP-8 is the XOR of every byte of every payload word (columns 1 to 238, rows 0 to 3) of frame i, replacement words included. It is sent in row 2, byte 10 of frame i+2. Frames 0 and 1 after the mapper leaves reset carry a BIP-8 of 0. After a core reset the first container word is the overhead word of row 0 of frame 0, with MFAS 0.

The container word enable is the carry of the source NCO. Each enable sends one word, with odu_tx_validN high for that cycle. At the nominal rate the valid is high on 76.15% of core cycles, and it is never low for two cycles in a row at the rates of normal operation.

On the receive side odu_rx_validN may be high in any pattern, every cycle included. After a release, the release measure included, a member's container words may stop for up to (release minimum / 0.758) - 2 core cycles, rounded down and at most 62 (the release minimum of Skew buffer and deskew; 63 cycles is a loss of signal at the framer), without an underrun, provided they then come at more than the container rate until they have caught up before the next stop. That is 8 cycles at windows below 4, 13 at the reset window of 8 and 24 at 16, at any phase of the container cadences (test=container_stop at four members, seeds 1 to 200 at each window from 0 to 40, each stop after the release target is measured: every run whose words caught up between stops held, and one cycle more underran in 28 of 8,200 runs). A stop after which the words come at the container rate again delays that member's stream for good, which step 3 of the fill target rule judges as a change (Skew buffer and deskew). The stream must be aligned to whole bytes, because the framer searches byte offsets only.

Replacement words
-----------------

The replacement word is 128 ones. It takes the place of member words in these cases:

- On the container, in every payload column while the member's source FIFO is not in RUN, and in the payload column of an underrun. The overhead word is always sent normally.
- On the client port, in every client word slot while the member is not in RUN in the skew buffer, and in a slot where the buffer has no word.

Because its sync headers are invalid (1, 1), a far end sees the replacement as a loss of block lock.

Source side
-----------

Each member has a FIFO of 64 words from mrx_clkN into core_clk. Its read side has three states, which STATUS shows.

.. list-table:: Source FIFO read states
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Behaviour
     - Leaves for
   * - FLUSH (0)
     - Payload columns carry the replacement. The read side waits until it sees the acknowledge low and then raises a flush request. The write side, seeing it, holds its pointer at 0, writes nothing, arms itself for writing and acknowledges. The read side, seeing the acknowledge, clears its pointer and drops the request.
     - FILL, once the acknowledge has fallen with the write side armed
   * - FILL (1)
     - Payload columns carry the replacement while member words collect.
     - RUN, at a fill of 32 or more. FLUSH, if the write side is no longer armed
   * - RUN (2)
     - Each payload column reads one FIFO word.
     - FILL, on an underrun or an overflow. FLUSH, if the write side is no longer armed

The read side enters FLUSH on a core reset and on a reset of its member, and stays there while the member reset is held. If the member clock is stopped, the acknowledge does not come and FLUSH lasts until the clock returns. The write side and its synchronizers have no reset without member clock edges, so they may start from any state when the clock first runs, and a reset may reach the write side from its own synchronizer after the handshake. An acknowledge left high from power-up keeps the read side waiting, with its request low, until the write side has seen the request low. If the acknowledge falls with the write side not armed, the read side raises the request again. A write side that is reset later loses its arming, and the read side then returns to FLUSH and repeats the handshake. The read side therefore leaves FLUSH only with the write side flushed and armed, whatever state the write side starts from.

In RUN a payload column that finds the FIFO empty is an underrun. That column carries the replacement, the FIFO underrun event is set and the read side goes to FILL. A fill of 56 or more is an overflow. The read side sees the write pointer two synchronizer stages late, and the write side stops at 64 by its own late copy of the read pointer, so 56 is the fullest fill that the read side can be sure to see. The read pointer then skips 32 words, the FIFO overflow event is set and the read side goes to FILL. Apart from that skip and a flush, FIFO_FILL moves by at most one word in a core cycle, because member words arrive more slowly than core cycles. The first RUN cycle after FILL therefore sees a fill of 32 or 33, and an overflow is seen at a fill of exactly 56.

The write side drops a member word that arrives while the FIFO holds 64 words by its own view of the read pointer, and sets the FIFO write overflow event. Member words that arrive during a member reset, or before the write side has seen its first flush request after one, are not written.

Between these events the container carries the member words in order, none lost and none repeated. After each return to RUN the stream resumes with a later member word.

The source loop runs only in RUN. Outside RUN its phase error is forced to 0 and its integrator holds, so the container keeps the last good rate. A member reset clears the integrator, and the container then runs at the nominal rate. The loop sets the increment from the fill with the gains of SRC_GAINS (P = error << kp, I = I + (error << ki), both 48-bit two's complement and saturating). The new increment is registered no later than 7 core_clk edges after the first synchronizer flop captures a changed write pointer, and the NCO adds it from the next edge, 8 cycles after the capture. At the ports, a member word sampled on mrx_dataN at one mrx_clkN edge changes the write pointer at the next mrx_clkN edge. An NCO add that carries is seen as odu_tx_validN high from the second core_clk edge after that add.

Sink side
---------

Framer
~~~~~~

The framer keeps a window of two container words (the previous word as bytes 0 to 15 and the current word as bytes 16 to 31) and looks for the FAS bytes F6 F6 F6 28 28 28 at window byte offsets 0 to 15. The aligned word is window bytes k to k+15.

.. list-table:: Framer states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - OOF
     - Searches all offsets in each word. A match at offset k moves the framer to VERIFY with that offset. If several offsets match in one window, the lowest is taken.
   * - VERIFY
     - The FAS must appear at offset k again 956 valid words later. Then IN_FRAME, else back to OOF.
   * - IN_FRAME
     - Checks the FAS once per frame at the expected position. A FAS is errored when any bit of its six bytes differs. Five frames in a row with an errored FAS return it to OOF and set the OOF event. 63 core cycles without a container word (loss of signal) also return it to OOF at once, from VERIFY or IN_FRAME, and set the OOF event when it was in frame.

In frame, each aligned word has a known row and column. Bytes 12 to 15 of the overhead word of row r are captured into RX_OHr. Out of frame RX_OHr keeps its last value.

BIP-8 check
~~~~~~~~~~~

The check recomputes BIP-8 over the payload of each frame and compares it with byte 10 of row 2 two frames later. It adds the number of differing bits (0 to 8) to BIP_ERRORS, which saturates at 0xFFFF_FFFF. It compares only after two whole frames have been seen in frame since the last OOF.

Payload, block lock and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In frame, the payload columns (238 words per row) form the member stream again, word for word as it entered the source side.

Block lock works on that bit stream in the manner of IEEE 802.3 clause 82. Out of lock it tests one candidate phase, and an invalid header slips the candidate by one bit and restarts the count. After 64 valid headers in a row the member is in block lock. In lock, 65 invalid headers in a window of 1,024 lose the lock, set the block lock lost event and slip.

Marker lock works on the locked block stream. A loss of block lock also loses AM lock and sets the AM lock lost event. A lane-0 marker found at a block start starts a verify, in which the next marker must appear MARKER_SPACING words later at the same bit. If it does, the member is in AM lock, and if not the search starts again. In AM lock, four missing markers in a row at the expected position lose the lock and set the AM lock lost event. Each marker at its expected position, the one that completes the lock included, is recorded for the skew buffer.

Skew buffer and deskew
----------------------

Each member has a skew buffer of 512 words. It writes every member word that comes out of marker detection and reads under one of three modes, which STATUS shows.

.. list-table:: Member sink modes
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Behaviour
   * - IDLE (0)
     - The buffer is flushed and kept empty and no marker record is kept. The client port carries the replacement.
   * - SEEK (1)
     - Words before the marker row are read and discarded. At the marker row a matching compare stops the reader, and the member is held. A held member's buffer keeps filling. The client port carries the replacement.
   * - RUN (2)
     - Entered from held only. The client port starts with the word that holds the marker's first bit. From the cycle that this word is read out of the buffer, the member's fill is averaged over 4,096 cycles in 1/128 words, and the mean becomes its release target and its fill target. Until then its fill target is its fill in the cycle after the release or that read-out, and its sink loop does not steer.

The marker compare checks the fixed fields of the lane-0 marker at the recorded bit offset, across two rows where the marker straddles them. A mismatch is a deskew error. While a member is held, a write that would overwrite its marker row is an overflow. In RUN, a client word slot with no word in the buffer is an underrun and carries the replacement, and a write onto a row not yet read is an overflow.

``deskew_control`` runs the group of members. A member is a candidate when it is enabled in MEMBER_ENABLE and in AM lock. From release 2.1 no member is enabled after a core reset, so the deskew does not start until software writes MEMBER_ENABLE.

Acquire
~~~~~~~

1. Every candidate gets SEEK and every other member IDLE.
2. When every candidate (at least one) is held with at least the release minimum of words written behind its marker, all of them get RUN in the same cycle, and the group runs. The release minimum is DESKEW_WINDOW + 4 words, and 8 words at windows below 4. The latest member's release target (RUN in the table above) then comes to about 4 words more than the release minimum, 16 words at the reset window of 8 and 24 at 16 (test=latest_member_delay, seed 15), since words keep arriving until its marker word is read out.
3. Their client NCOs start from zero together, so their marker words leave on the client ports in the same core cycle.

A member that stops being a candidate during acquire goes to IDLE and is no longer waited for. A deskew error of a seeking member, or an overflow of a held one, restarts the group (a re-acquire). If the release and such an error come in the same cycle, the re-acquire wins.

Running group
~~~~~~~~~~~~~

After the release no member is held again at a marker. Each later marker group is checked against the deskew window instead:

- The first running member to send a marker word on its client port opens the window. Every running member must send its marker word no later than DESKEW_WINDOW core cycles after that cycle. A member that sends it exactly DESKEW_WINDOW cycles later passes. A window of 0 means the same cycle.
- A member that misses the window sets its window miss event, and the group re-acquires.
- A running member that is disabled goes to IDLE and leaves the group without a re-acquire. When no member runs any more, the group returns to acquire.

Fill target
~~~~~~~~~~~

The sink rate loop of each running member holds its skew-buffer fill at a target. The target is first the member's release target, its mean fill over the 4,096 cycles after its first marker word after the release or join is read out (RUN in the table above). After that it follows each marker group, so a change of a member's differential delay is taken up by the buffers and does not reach the client ports:

1. A marker group is complete in the cycle after every running member has written its marker into its skew buffer. A joiner that joins while its group is incomplete counts that group's marker as written.
2. In the next cycle each running member starts to measure its change. Its count of the words written behind its marker's first bit, in 1/128 words, is raised by floor(137 (238 - c) / 256), about (238 - c) / 239 of a word, where c is the column of the last container slot received (0 for the overhead column), so that the count grows by 238/239 of a word at every container slot whether or not the slot carries a member word. The change is the mean of that count over 512 cycles less the member's fill, counted the same way and averaged over the 512 cycles after its release or join, so that it holds what the member's reader has taken since then and not the phase of the reader's cadence in its release cycle. The changes of one group differ by how far each member's marker has moved against the others since the release. Where no marker moved they agree within a few 1/128 words at any phase of the container cadences. A member whose group measure would start while its release measure runs, or that writes its next marker during the measure, does not report in that group.
3. In the cycle after the measures end, with L the lowest and H the highest change of the group, a member whose change is DESKEW_WINDOW + 1/2 words or more below H (H - change >= DESKEW_WINDOW + 1/2) sets its window miss event, and the group re-acquires. A change of up to the window is never a miss, and a change of the window + 1 words or more always is.
4. In the cycle after that, unless the group re-acquires in it, every running member's target becomes its release target plus its change less L, in 1/128 words, where that differs from its target by half a word or more. A smaller difference leaves the target as it is, so the few 1/128 words by which the changes of unmoved markers differ never move it. The member whose marker moved latest keeps its release target, and every other member buffers its lead on it. A member whose release target is still being measured keeps its target.
5. A target that would exceed 511 words is not taken. The member sets its overflow event instead, and the group re-acquires.

A target is never below its release target, so the latest member keeps the words of its release, and a change of up to the window leaves it with enough words that its buffer does not run empty. Where the marker spacing is short against the settling time of the sink loops, the targets move before the loops have moved the fills. At a spacing of 1,089 words the testbench shows steps of 4 to 6 core cycles on a member that is not the latest leaving each member's markers within 2 core cycles of their offset against the others, in every marker group after the step, with no event, at sink gains of kp 32 and kp 36, and a delay of the release's window on the latest member doing the same at kp 32. A change of the whole window on a member that is not the latest, with each container cadence at a phase of its own, left every marker word within 1 core cycle of its offset against the mean of the other members' marker words, in the first marker group after the change and in every later one, with no event (test=whole_window_step at the window of 8, seeds 1 to 128 at kp 36 and 1 to 64 at kp 32). The test makes each change while the group before it is being measured, so that the targets take it up about 500 cycles later. A change made just after a group's measure waits about 1,900 cycles for the next one, which has not been simulated. At the 100GBASE-R spacing the loops settle within one marker period, so the markers of the first group after a change can leave up to the change apart before the targets follow; they are expected back together from the next group on, which has not been simulated at that spacing. A sudden step of the window + 1 words or more is seen at step 3 as a window miss. A slow drift, as from members at different frequencies, is seen at step 3 once the markers have moved DESKEW_WINDOW + 1/2 words since the release. A step that delays a member's words by more than its buffer holds runs that buffer empty and sets its underrun event.

Joining
~~~~~~~

A candidate that appears while the group runs (a joiner) gets SEEK.

- At the group's next window opening, a joiner that is held with at least the release minimum of words behind its marker gets RUN in that cycle, and its marker word leaves in that cycle with the first of the group's. The join is decided in the cycle before, in which the first running member takes its marker word from its buffer, and the joiner takes its own marker word in that cycle.
- A joiner that is not held at that moment, because its marker is later than the group's or has not come since it was enabled, sets its late joiner event, and the group re-acquires.

While the group runs, the client NCO of every member that does not run follows the lowest running member's, so a joiner's client words come in step with the group's from its first word on.
- A joiner that has a deskew error or an overflow before it joins is flushed alone and seeks again, and the running members are not disturbed.

Re-acquire
~~~~~~~~~~

Any of these events on a running member restarts the group: loss of AM lock, a deskew error, an overflow, an underrun, a window miss, or a late joiner. The re-acquire puts every member in IDLE for at least one cycle, which flushes the buffers, adds one to REACQUIRE_COUNT, and returns the group to acquire. During a re-acquire the client ports carry the replacement at their usual cadence.

Deskew assumes that the members of a group share one frequency. Members at different frequencies drift apart, and this shows as a window miss or an overflow followed by a re-acquire. No word is lost or repeated on a client port without one of the events above.

Client port and frequency word
------------------------------

ctx_validN is high for one cycle on each carry of the member's client NCO, in every sink mode, about 75.83% of core cycles. In RUN ctx_dataN carries the next buffered word, and otherwise the replacement. While the group runs, a member that does not run takes the top 24 bits of its NCO phase from the lowest running member in each cycle (Joining), so its ctx_validN keeps that member's cadence. A joiner's marker word is sent in the opening cycle even where its NCO does not carry in the cycle before.

The client NCO adds NOMINAL_SINK + (ctx_freqN << 24) each cycle, with NOMINAL_SINK = 213,434,610,097,694. The client word rate is therefore 1.0625 GHz x (NOMINAL_SINK + ctx_freqN x 2^24) / 2^48. One step of ctx_freqN is 63.33 Hz of word rate (0.0786 ppm), and ±100 ppm is about ±1,272 steps.

ctx_freqN is round((P + I) / 2^24), held between -2^23 and 0x3D_E1E1 (4,055,521), where P = error << kp and I = I + (error << ki) with the gains of SINK_GAINS and error = fill - target in words with 7 fraction bits, since the target is held in 1/128 words (the fill target of the deskew section). Each shifted term drops the fraction bits that remain below its binary point, rounding towards minus infinity. Outside RUN, and in RUN until the member's release target has been measured, the error is forced to 0, so ctx_freqN holds the rounded integrator value through a hold and a re-acquire. The low 24 bits of the increment are always those of NOMINAL_SINK. At the upper bound the increment is 2^48 - 1 or just under, which is one word a cycle, so the increment never passes 48 bits and the client word rate follows ctx_freqN over its whole range.

Register port
-------------

The port uses a four-phase handshake on reg_clk:

1. The requester sets reg_we, reg_addr and reg_wdata and raises reg_req. It holds all four until reg_ack is high.
2. The block performs the access and raises reg_ack. After a read, reg_rdata holds the data from then until the next acknowledge. After a write it is 0.
3. The requester lowers reg_req.
4. The block lowers reg_ack. The next request may start once reg_ack is low.

The latency is not fixed by the interface. It is about seven reg_clk cycles from reg_req to reg_ack, and about as long from reg_req falling to reg_ack falling. A testbench should allow 16 reg_clk cycles before it calls a request lost. A request that is withdrawn before its acknowledge is still performed and acknowledged.

Addresses are register numbers, not byte addresses. An unmapped address reads 0 and ignores writes, and it is acknowledged. Bits not listed in a register read 0 and ignore writes. A read returns the value of one core cycle, all 32 bits together.

Register map
------------

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4642_0004
     - 31:0 0x4642_0000 plus MEMBERS
   * - 0x001
     - SCRATCH
     - RW
     - 0
     - 31:0 any value
   * - 0x002
     - MARKER_SPACING
     - RW
     - 168,960 (0x2_9400)
     - 19:0 marker group spacing in member words
   * - 0x003
     - DESKEW_WINDOW
     - RW
     - 8
     - 7:0 window in core cycles
   * - 0x004
     - MEMBER_ENABLE
     - RW
     - 0 (all ones, 0xF, up to release 2.0)
     - 3:0 one bit per member (MEMBERS bits)
   * - 0x005
     - DESKEW_STATUS
     - RO
     - 0
     - 0 group running, 7:4 held mask, 11:8 running mask, 15:12 AM lock mask
   * - 0x006
     - DESKEW_EVENTS
     - RW1C
     - 0
     - 3:0 deskew error, 7:4 window miss, 11:8 overflow, 15:12 underrun, 19:16 late joiner (bit N of each field for member N)
   * - 0x007
     - REACQUIRE_COUNT
     - RO, write clears
     - 0
     - 15:0 re-acquires, saturating at 0xFFFF

The per-member registers of member N start at B = 0x100 + 0x20 x N (0x100, 0x120, 0x140 and 0x160). At three members the block of member 3 is unmapped.

.. list-table:: Per-member registers
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - B+0x00
     - SRC_GAINS
     - RW
     - 0x0000_0E20
     - 5:0 kp shift (32), 13:8 ki shift (14)
   * - B+0x01
     - SINK_GAINS
     - RW
     - 0x0000_0E20
     - 5:0 kp shift (32), 13:8 ki shift (14)
   * - B+0x02 to B+0x05
     - TX_OH0 to TX_OH3
     - RW
     - 0
     - 31:0 bytes 12 to 15 of the overhead word of rows 0 to 3
   * - B+0x06 to B+0x09
     - RX_OH0 to RX_OH3
     - RO
     - 0
     - 31:0 the same bytes as received, captured in frame
   * - B+0x0A
     - STATUS
     - RO
     - 0
     - 0 in frame, 1 block lock, 2 AM lock, 5:4 FIFO state (0 FLUSH, 1 FILL, 2 RUN), 9:8 sink mode (0 IDLE, 1 SEEK, 2 RUN), 10 held
   * - B+0x0B
     - EVENTS
     - RW1C
     - 0
     - 0 OOF, 1 block lock lost, 2 AM lock lost, 3 FIFO underrun, 4 FIFO overflow, 5 FIFO write overflow
   * - B+0x0C
     - BIP_ERRORS
     - RO, write clears
     - 0
     - 31:0 BIP-8 bit errors, saturating
   * - B+0x0D
     - FIFO_FILL
     - RO
     - 0
     - 6:0 source FIFO fill as the read side sees it
   * - B+0x0E
     - SKEW_FILL
     - RO
     - 0
     - 9:0 skew-buffer fill in words, 25:16 fill target rounded to whole words
   * - B+0x0F
     - CTX_FREQ
     - RO
     - 0
     - 23:0 the value on ctx_freqN
   * - B+0x10
     - SRC_INTEGRATOR
     - RO
     - 0
     - 31:0 bits 47:16 of the source loop integrator
   * - B+0x11
     - FIFO_WATERMARK
     - RO, write clears
     - 0x0000_007F
     - 6:0 lowest and 22:16 highest FIFO_FILL since the last clear (from release 1.1)

Both loops have a damping of 2^(kp - ki/2 - 25) (the plan, Rate loops), 1.0 at the reset gains. The loops are specified for kp from 32 to 36 with ki no more than 2 x kp - 50 (14 at kp 32, 22 at kp 36), which gives a damping of 1.0 or more. Every other pair of shifts from 0 to 63 is accepted, and the block keeps the increment within 48 bits, but the loop behaviour is then not specified, and pairs with much less damping can give a loop that never settles. A sink integrator that winds up under such gains holds outside RUN, so only a core reset clears it.

An RW1C bit is set by its event and cleared by writing 1 to it. Writing 0 has no effect. A write-clear counter is cleared by any write, whatever the data.

Up to release 2.0 MEMBER_ENABLE reset to all ones, so every member became a deskew candidate as soon as it had AM lock, before software had set the spacing and the overhead fields. Software must enable the members after it has set MARKER_SPACING, the overhead fields TX_OH0 to TX_OH3 and any gain changes. The write, the read and the other effects of MEMBER_ENABLE are the same in every release.

FIFO_WATERMARK is present from release 1.1, and release 1.0.1 reads 0 at B+0x11. In each core cycle in which the member's source FIFO read side is in RUN, the lowest field takes that cycle's FIFO_FILL if it is lower and the highest field takes it if it is higher. Outside RUN both fields hold. A clear, by any write whatever the data, sets the lowest field to 127 and the highest to 0, as a core reset does, so the first RUN cycle after it sets both.

Settings take effect as follows:

- SRC_GAINS and SINK_GAINS from the next loop update.
- TX_OHr from the next overhead word of row r. A write in the cycle that the word is built gives the old or the new value, never a mix.
- MARKER_SPACING from the next expected marker. A change while a member is in AM lock will normally lose the lock, so the spacing is set before traffic starts or while the members are disabled.
- DESKEW_WINDOW from the next window opening, and for the check of a marker group's changes from its next complete group. The release minimum follows it at the next release or join, so a window raised while the group runs does not give the latest member more words.
- MEMBER_ENABLE at once, by the rules of the deskew section.

Resets
------

Each reset port is asynchronous and active low. Its release is synchronized inside the block. The minimum lengths hold with every clock running that the reset must clear. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum length
     - Effect
     - Ports
   * - core_rst_n
     - 32 core_clk cycles
     - All core_clk logic and every register take their reset values. Every FIFO read side goes to FLUSH, which clears its write side by handshake. A register request not yet acknowledged waits and is served after the reset.
     - During reset odu_tx_validN, ctx_validN, ctx_dataN, ctx_freqN and odu_tx_dataN are 0, and odu_rx is ignored. Afterwards the container starts at row 0 of frame 0 with replacement payload, and the client ports send the replacement at their cadence with ctx_freqN at 0.
   * - mrx_rst_nN
     - 16 mrx_clkN cycles
     - The write side of member N's FIFO and its input register are reset. The read side is held in FLUSH and the source loop integrator of member N is cleared, so its container runs at the nominal rate until the FIFO is back in RUN. FIFO_WATERMARK of member N is not reset and holds while the read side is out of RUN. Other members and the whole sink side are not disturbed.
     - mrx words of member N are ignored. odu_txN keeps its cadence and carries replacement payload until the FIFO returns to RUN.
   * - reg_rst_n
     - 8 reg_clk cycles
     - reg_port is reset. An access in progress is withdrawn, and a write in progress may or may not have taken effect.
     - reg_ack and reg_rdata are 0. reg_req is ignored during reset. A request held high when the reset ends is taken as a new request.

An access in the first cycle after a reset ends is served normally. A register request raised in the first reg_clk cycle after reg_rst_n or core_rst_n rises is acknowledged once both reg_port and the core logic are out of reset. A member word in the first mrx_clkN cycle after mrx_rst_nN rises is not written, because the write side accepts words only after the next flush handshake.

Resets may be asserted and released in any order and together. After a core reset the register values are the reset values, so software programs the registers again and writes MEMBER_ENABLE last. A member reset and a register port reset leave MEMBER_ENABLE as it is.

Where requests meet
-------------------

.. list-table:: Outcomes where requests meet on one resource
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - RW1C clear and its event in the same cycle
     - The bit stays set.
   * - Counter clear (BIP_ERRORS, REACQUIRE_COUNT) and an increment in the same cycle
     - The counter holds that cycle's increment, 0 if there is none.
   * - Counter at its limit and a further increment
     - It stays at the limit.
   * - FIFO_WATERMARK clear and a RUN cycle in the same cycle
     - Both fields take that cycle's FIFO_FILL. A clear outside RUN gives 0x0000_007F.
   * - Register request during a core reset
     - Not acknowledged during the reset. It is served once the core logic leaves reset, so a write lands on top of the reset values and a read returns the value after reset.
   * - Core reset while a request is in progress
     - A request whose acknowledge has reached reg_ack is complete, and the reset overrides its write. A request whose acknowledge has not yet crossed is served again after the reset and acknowledged once. In the few cycles while the acknowledge is crossing, either outcome can occur.
   * - Register request during reg_rst_n
     - Ignored. If reg_req is still high after the reset, the request is served as a new one.
   * - Register access during a member reset
     - Served normally.
   * - Read of a register that changes in the cycle it is read
     - The old or the new value, all 32 bits from one cycle.
   * - FIFO write at full and a read in the same cycle
     - The write side decides on its delayed copy of the read pointer, so the read does not make room. The word is dropped and the write overflow event is set.
   * - FIFO read at empty and a write in the same cycle
     - The read side decides on its delayed copy of the write pointer, so the new word is not seen. The slot is an underrun.
   * - FIFO overflow at the read side and a drop at the write side
     - Both events can occur, in either order.
   * - Flush handshake while the member clock is stopped
     - FLUSH lasts until the clock returns, and payload columns carry the replacement. The handshake then completes, and FILL and RUN follow.
   * - Member reset during a flush handshake
     - The read side returns to the start of FLUSH, and the handshake runs again after the reset.
   * - Core reset and member reset together
     - Each has its own effect. The FIFO leaves FLUSH only when both have ended and the handshake has completed.
   * - Skew-buffer write and read
     - They use alternate core cycles and never meet on the macro. A row completed in a read cycle is written in the next write cycle, and the reader reads only rows that are written.
   * - Release and a re-acquire event in the same cycle
     - The re-acquire wins.
   * - Joiner release and a re-acquire event in the same cycle
     - The re-acquire wins, and the joiner seeks again with the whole group in the next acquire.
   * - Member disabled in the cycle of a release or a join
     - It goes to IDLE and takes no part.
   * - Window miss and a late joiner in the same cycle
     - Both events are set and one re-acquire follows.
   * - Re-acquire while a marker group's targets are being set
     - The re-acquire wins and no target changes.
   * - Window miss at the client ports and at a marker group's changes in the same cycle
     - The window miss events of both are set and one re-acquire follows.
