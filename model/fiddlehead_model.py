import argparse
import sys

import numpy as np

# CONTAINER FORMAT
ROW_WORDS = 239
ROWS = 4
FRAME_WORDS = ROW_WORDS * ROWS
WORD_BITS = 128
WORD_BYTES = 16
WORD_MASK = (1 << WORD_BITS) - 1
REPLACEMENT = WORD_MASK
FAS = (0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28)
FAS_ERRORED_FRAMES = 5

# 66B BLOCKS AND MARKERS
BLOCK_BITS = 66
LOCK_HEADERS = 64
LOCK_WINDOW = 1024
LOCK_BAD = 65
AM_MISSES = 4
# fixed marker bytes by bit offset in the block, BIP3 and BIP7 excluded
MARKER_FIELDS = ((2, 0xC1), (10, 0x68), (18, 0x21), (34, 0x3E), (42, 0x97), (50, 0xDE))
MARKER_GROUP = 20
MIN_SPACING = 1056

# SKEW BUFFER AND LOOPS
SKEW_WORDS = 512
RELEASE_BEHIND = 8              # the least words behind a marker for a release or a join
RELEASE_WINDOW_MARGIN = 4       # words beyond DESKEW_WINDOW that a release or a join needs
NCO_BITS = 48
NCO_MASK = (1 << NCO_BITS) - 1
NOMINAL_SRC = 214331394173735
NOMINAL_SINK = 213434610097694
FREQ_BITS = 24
# the highest frequency word whose increment stays within 48 bits
FREQ_TOP = (1 << FREQ_BITS) - 1 - (NOMINAL_SINK >> FREQ_BITS)
FIFO_WORDS = 64
FIFO_START = 32

# REGISTER RESET VALUES
MEMBER_ENABLE_RESET = 0x0

# CLOCKS
CORE_MHZ = 1062.5
MEMBER_MHZ = 805.6640625


def word_bytes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(WORD_BYTES)]


def byte_fold(word):
    value = 0
    for byte in word_bytes(word):
        value ^= byte
    return value


def words_to_bits(words):
    raw = b"".join(w.to_bytes(WORD_BYTES, "little") for w in words)
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")


def bits_to_words(bits):
    packed = np.packbits(bits.astype(np.uint8), bitorder="little").tobytes()
    return [int.from_bytes(packed[i:i + WORD_BYTES], "little") for i in range(0, len(packed), WORD_BYTES)]


def bits_value(bits, start, width):
    chunk = bits[start:start + width]
    return int.from_bytes(np.packbits(chunk, bitorder="little").tobytes(), "little")


# MEMBER STREAM

def marker_block(lane_zero=True, bip=0):
    # sync header 1,0 then M0..M2, BIP3, M4..M6, BIP7, each byte LSB first
    if lane_zero:
        payload = [0xC1, 0x68, 0x21, bip, 0x3E, 0x97, 0xDE, bip ^ 0xFF]
    else:
        payload = [0x00] * 8
    bits = [1, 0]
    for byte in payload:
        bits += [(byte >> i) & 1 for i in range(8)]
    return bits


class MemberStream:
    """66b blocks packed bit-serially into 128-bit words, with a marker group every spacing words."""

    def __init__(self, words, spacing=MIN_SPACING, marker_bit=0, first_group_word=40, seed=1,
                 drop_markers=(), bad_headers=()):
        if spacing % 33 != 0 or spacing < MIN_SPACING:
            raise ValueError("marker spacing must be a multiple of 33 words, at least 1056")
        rng = np.random.default_rng(seed)
        total_bits = words * WORD_BITS
        bits = rng.integers(0, 2, total_bits + 2 * BLOCK_BITS, dtype=np.uint8)
        group_bits = spacing * WORD_BITS
        first_bit = first_group_word * WORD_BITS + marker_bit
        phase = first_bit % BLOCK_BITS
        self.markers = []
        block = 0
        position = phase
        group_blocks = group_bits // BLOCK_BITS
        first_block = (first_bit - phase) // BLOCK_BITS
        while position + BLOCK_BITS <= total_bits + BLOCK_BITS:
            index = block - first_block
            if index >= 0 and index % group_blocks < MARKER_GROUP:
                group = index // group_blocks
                lane = index % group_blocks
                if lane == 0 and group not in drop_markers:
                    bits[position:position + BLOCK_BITS] = marker_block(True, group & 0xFF)
                    self.markers.append((position // WORD_BITS, position % WORD_BITS))
                elif lane == 0:
                    bits[position] = 0
                    bits[position + 1] = 1
                else:
                    bits[position:position + BLOCK_BITS] = marker_block(False)
                    bits[position + 2:position + 10] = [(lane >> i) & 1 for i in range(8)]
            else:
                control = rng.integers(0, 8) == 0
                bits[position] = 1 if control else 0
                bits[position + 1] = 0 if control else 1
            if block in bad_headers:
                bits[position + 1] = bits[position]
            block += 1
            position += BLOCK_BITS
        self.words = bits_to_words(bits[:total_bits])
        self.marker_bit = marker_bit
        self.spacing = spacing

    def marker_words(self):
        return [word for word, _ in self.markers]


# SOURCE: FIFO, NCO AND MAPPER

class OverheadMapper:
    def __init__(self, tx_overhead=(0, 0, 0, 0)):
        self.tx_overhead = tx_overhead
        self.row = 0
        self.column = 0
        self.frame = 0
        self.bip_now = 0
        self.bip_history = [0, 0]

    def overhead(self):
        word = (self.tx_overhead[self.row] & 0xFFFFFFFF) << 96
        if self.row == 0:
            for k, byte in enumerate(FAS):
                word |= byte << (8 * k)
            word |= (self.frame & 0xFF) << 48
        if self.row == 2:
            word |= self.bip_history[0] << 80
        return word

    def emit(self, payload_word):
        """Return the next container word; payload_word is used only in a payload column."""
        if self.column == 0:
            word = self.overhead()
        else:
            word = payload_word
            self.bip_now ^= byte_fold(word)
        self.column += 1
        if self.column == ROW_WORDS:
            self.column = 0
            self.row += 1
            if self.row == ROWS:
                self.row = 0
                self.frame += 1
                self.bip_history = [self.bip_history[1], self.bip_now]
                self.bip_now = 0
        return word

    def needs_payload(self):
        return self.column != 0


def core_cycles_per_member_word(ppm):
    return CORE_MHZ / (MEMBER_MHZ * (1.0 + ppm * 1e-6))


def source_side(stream_words, cycles, ppm=0.0, tx_overhead=(0, 0, 0, 0), write_start=5.0):
    """Member words through the two-clock FIFO and the mapper; returns [(cycle, word)] and the first member word sent."""
    step = core_cycles_per_member_word(ppm)
    mapper = OverheadMapper(tx_overhead)
    fifo = []
    next_write = 0
    state = "FILL"
    accumulator = 0
    sent = []
    first_member = None
    for cycle in range(cycles):
        while next_write < len(stream_words) and write_start + next_write * step <= cycle:
            if len(fifo) < FIFO_WORDS:
                fifo.append(next_write)
            next_write += 1
        accumulator += NOMINAL_SRC
        enable = accumulator >> NCO_BITS
        accumulator &= NCO_MASK
        if state == "FILL" and len(fifo) >= FIFO_START:
            state = "RUN"
        if not enable:
            continue
        payload = REPLACEMENT
        if mapper.needs_payload() and state == "RUN":
            if fifo:
                index = fifo.pop(0)
                payload = stream_words[index]
                if first_member is None:
                    first_member = index
            else:
                state = "FILL"
        sent.append((cycle, mapper.emit(payload)))
    return sent, first_member


# FILL WATERMARK

WATERMARK_RESET = 0x0000007F
FILL_LIMIT = 127


class FillWatermark:
    """FIFO_WATERMARK of one member, stepped once per core cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lowest = FILL_LIMIT
        self.highest = 0

    def step(self, fill, running, write=False):
        """One core cycle: the FIFO's fill and whether its read side is in RUN, and a write to the register."""
        lowest = FILL_LIMIT if write else self.lowest
        highest = 0 if write else self.highest
        if running:
            lowest = min(lowest, fill)
            highest = max(highest, fill)
        self.lowest = lowest
        self.highest = highest

    def word(self):
        return (self.highest << 16) | self.lowest


# LOOPBACK

def loopback(sent, delay, byte_offset):
    """Per-member delay in core cycles and a byte offset realized across the valid words."""
    if not 0 <= byte_offset < WORD_BYTES:
        raise ValueError("byte offset must be 0..15")
    shift = 8 * byte_offset
    previous = 0
    received = []
    for cycle, word in sent:
        if shift:
            shifted = ((word << shift) | (previous >> (WORD_BITS - shift))) & WORD_MASK
        else:
            shifted = word
        previous = word
        received.append((cycle + delay, shifted))
    return received


# SINK: FRAMER, BIP-8 CHECK, PAYLOAD EXTRACTION

class Framer:
    def __init__(self):
        self.state = "OOF"
        self.offset = 0
        self.previous = 0
        self.count = 0
        self.errored = 0
        self.row = 0
        self.column = 0
        self.oof_events = 0
        self.rx_overhead = [0, 0, 0, 0]

    def fas_at(self, window, k):
        return all(((window >> (8 * (k + i))) & 0xFF) == FAS[i] for i in range(len(FAS)))

    def push(self, word):
        """Take one received word; return (aligned word, row, column) while in frame, else None."""
        window = self.previous | (word << WORD_BITS)
        self.previous = word
        aligned = (window >> (8 * self.offset)) & WORD_MASK
        if self.state == "OOF":
            for k in range(WORD_BYTES):
                if self.fas_at(window, k):
                    self.state = "VERIFY"
                    self.offset = k
                    self.count = 0
                    break
            return None
        if self.state == "VERIFY":
            self.count += 1
            if self.count < FRAME_WORDS:
                return None
            if self.fas_at(window, self.offset):
                self.state = "IN_FRAME"
                self.row = 0
                self.column = 0
                self.errored = 0
            else:
                self.state = "OOF"
                return None
        else:
            self.column += 1
            if self.column == ROW_WORDS:
                self.column = 0
                self.row = (self.row + 1) % ROWS
            if self.row == 0 and self.column == 0:
                if self.fas_at(window, self.offset):
                    self.errored = 0
                else:
                    self.errored += 1
                    if self.errored == FAS_ERRORED_FRAMES:
                        self.state = "OOF"
                        self.oof_events += 1
                        return None
        aligned = (window >> (8 * self.offset)) & WORD_MASK
        if self.column == 0:
            self.rx_overhead[self.row] = aligned >> 96
        return aligned, self.row, self.column


class BipCheck:
    def __init__(self):
        self.errors = 0
        self.started = False
        self.current = 0
        self.history = []

    def push(self, word, row, column, restarted):
        if restarted:
            self.started = False
            self.current = 0
            self.history = []
        if row == 0 and column == 0:
            if self.started:
                self.history.append(self.current)
            self.current = 0
            self.started = True
        if column != 0:
            self.current ^= byte_fold(word)
        elif row == 2 and len(self.history) >= 2:
            received = (word >> 80) & 0xFF
            differing = bin(received ^ self.history[-2]).count("1")
            self.errors = min(self.errors + differing, 0xFFFFFFFF)


def sink_front(received):
    """Framer, BIP-8 check and payload extraction; returns payload [(cycle, word)], framer and BIP check."""
    framer = Framer()
    bip = BipCheck()
    payload = []
    was_in_frame = False
    for cycle, word in received:
        result = framer.push(word)
        if result is None:
            was_in_frame = False
            continue
        aligned, row, column = result
        bip.push(aligned, row, column, not was_in_frame)
        was_in_frame = True
        if column != 0:
            payload.append((cycle, aligned))
    return payload, framer, bip


# BLOCK LOCK AND MARKER DETECTION

def block_lock(bits):
    """Clause 82 style lock; returns the header positions seen in lock and the lock losses."""
    position = 0
    locked = False
    good = 0
    window = 0
    bad = 0
    losses = 0
    starts = []
    while position + BLOCK_BITS <= len(bits):
        valid = bits[position] != bits[position + 1]
        if not locked:
            if not valid:
                good = 0
                position += 1
                continue
            good += 1
            if good == LOCK_HEADERS:
                locked = True
                window = 0
                bad = 0
        else:
            window += 1
            bad += 0 if valid else 1
            if bad == LOCK_BAD:
                locked = False
                losses += 1
                good = 0
                position += 1
                continue
            if window == LOCK_WINDOW:
                window = 0
                bad = 0
            starts.append(position)
        position += BLOCK_BITS
    return starts, losses


def is_lane_zero_marker(bits, position):
    if bits[position] != 1 or bits[position + 1] != 0:
        return False
    return all(bits_value(bits, position + offset, 8) == value for offset, value in MARKER_FIELDS)


def marker_detect(bits, starts, spacing):
    """Search, verify and lock on lane-0 markers; returns tagged marker positions and lock losses."""
    step = spacing * WORD_BITS
    state = "SEARCH"
    expected = None
    misses = 0
    tags = []
    losses = 0
    lock_position = None
    index = 0
    while index < len(starts):
        position = starts[index]
        if expected is not None and position > expected:
            # expected block start missing: header lock moved
            present = False
            check = expected
        elif expected is not None and position == expected:
            present = is_lane_zero_marker(bits, position)
            check = expected
            index += 1
        else:
            if state == "SEARCH" and is_lane_zero_marker(bits, position):
                state = "VERIFY"
                expected = position + step
            index += 1
            continue
        if state == "VERIFY":
            if present:
                state = "AM_LOCK"
                misses = 0
                tags.append(check)
                lock_position = check
                expected = check + step
            else:
                state = "SEARCH"
                expected = None
        else:
            if present:
                misses = 0
                tags.append(check)
            else:
                misses += 1
                if misses == AM_MISSES:
                    state = "SEARCH"
                    losses += 1
                    expected = None
                    continue
            expected = check + step
    return tags, losses, lock_position


# DESKEW

class MemberSink:
    def __init__(self, payload, tags, lock_position):
        self.cycles = [cycle for cycle, _ in payload]
        self.words = [word for _, word in payload]
        self.tag_words = {position // WORD_BITS: position % WORD_BITS for position in tags}
        self.lock_word = None if lock_position is None else lock_position // WORD_BITS
        self.reset_buffer()

    def reset_buffer(self):
        self.mode = "IDLE"
        self.first_written = None
        self.written = 0
        self.record = None
        self.read = None
        self.accumulator = 0
        self.output = []

    def arrived_by(self, cycle):
        # number of payload words that reached the skew buffer by this cycle
        low, high = 0, len(self.cycles)
        while low < high:
            middle = (low + high) // 2
            if self.cycles[middle] <= cycle:
                low = middle + 1
            else:
                high = middle
        return low

    def locked_at(self, cycle):
        return self.lock_word is not None and self.arrived_by(cycle) > self.lock_word


def reset_enable(count):
    """MEMBER_ENABLE after a core reset, one flag per member."""
    return [bool(MEMBER_ENABLE_RESET >> n & 1) for n in range(count)]


def deskew(members, cycles, enable=None, window=8, latency=2):
    """Group hold and release; returns per member [(cycle, word)] on the client side, events and releases.

    With no enable given, MEMBER_ENABLE keeps its reset value.
    """
    count = len(members)
    enable = reset_enable(count) if enable is None else enable
    group = "ACQUIRE"
    events = []
    releases = []
    for member in members:
        member.reset_buffer()
    for cycle in range(cycles):
        candidates = [n for n in range(count) if enable[n] and members[n].locked_at(cycle - latency)]
        for n in range(count):
            member = members[n]
            arrived = member.arrived_by(cycle)
            if member.mode == "IDLE" and n in candidates and group == "ACQUIRE":
                member.mode = "SEEK"
                member.first_written = arrived
            if member.mode == "IDLE":
                continue
            member.written = arrived - member.first_written
            if member.mode == "SEEK" and member.record is None:
                for index in range(member.first_written, arrived):
                    if index in member.tag_words:
                        member.record = index
                        break
        if group == "ACQUIRE" and candidates:
            held = []
            overflow = False
            for n in candidates:
                member = members[n]
                if member.mode != "SEEK" or member.record is None:
                    continue
                slot = member.record - member.first_written
                row_start = slot - (slot % 2)
                if member.written - row_start > SKEW_WORDS:
                    overflow = True
                    events.append((cycle, n, "overflow"))
                if member.written > (slot | 1):
                    held.append((n, member.written - slot - 1))
            if overflow:
                for member in members:
                    member.reset_buffer()
                continue
            if len(held) == len(candidates) and min(b for _, b in held) >= release_minimum(window):
                group = "RUN"
                marker = {}
                for n in candidates:
                    member = members[n]
                    member.mode = "RUN"
                    member.read = member.record
                    member.accumulator = 0
                    marker[n] = member.record
                releases.append((cycle, marker))
            continue
        if group == "RUN":
            exits = {}
            for n in range(count):
                member = members[n]
                if member.mode != "RUN":
                    continue
                member.accumulator += NOMINAL_SINK
                if member.accumulator >> NCO_BITS:
                    member.accumulator &= NCO_MASK
                    if member.read >= member.arrived_by(cycle):
                        events.append((cycle, n, "underrun"))
                        group = "ACQUIRE"
                        break
                    member.output.append((cycle, member.words[member.read]))
                    if member.read in member.tag_words:
                        exits[n] = cycle
                    member.read += 1
            if exits and max(exits.values()) - min(exits.values()) > window:
                events.append((cycle, None, "window"))
                group = "ACQUIRE"
            if group == "ACQUIRE":
                for member in members:
                    kept = member.output
                    member.reset_buffer()
                    member.output = kept
    return [member.output for member in members], events, releases


# FILL TARGET PER MARKER GROUP

def release_minimum(window):
    """Words that every member must have behind its marker for a release or a join."""
    return max(RELEASE_BEHIND, window + RELEASE_WINDOW_MARGIN)


def group_targets(release_targets, behind, targets, window):
    """Fill targets after a complete marker group of the running members.

    behind holds the words written behind each member's marker when the group is sampled. Returns
    the new targets and the members that set a window miss or an overflow.
    """
    changes = [b - r for b, r in zip(behind, release_targets)]
    lowest = min(changes)
    highest = max(changes)
    window_miss = [n for n, change in enumerate(changes) if highest - change > window]
    overflow = []
    corrected = list(targets)
    for n, change in enumerate(changes):
        target = release_targets[n] + change - lowest
        if target > SKEW_WORDS - 1:
            overflow.append(n)
        else:
            corrected[n] = target
    return corrected, window_miss, overflow


# RATE LOOP ARITHMETIC

def sink_increment(p_term, i_term):
    """ctx_freq is the PI sum rounded to 24 bits and kept at most FREQ_TOP; the increment is nominal
    plus ctx_freq shifted up by 24, which then stays within 48 bits."""
    total = p_term + i_term
    frequency = (total + (1 << (FREQ_BITS - 1))) >> FREQ_BITS
    limit = 1 << (FREQ_BITS - 1)
    frequency = max(-limit, min(FREQ_TOP, frequency))
    increment = (NOMINAL_SINK + (frequency << FREQ_BITS)) & NCO_MASK
    return frequency & ((1 << FREQ_BITS) - 1), increment


# TOP LEVEL

def member_to_client(stream, delay, byte_offset, cycles, ppm=0.0):
    sent, first_member = source_side(stream.words, cycles, ppm)
    received = loopback(sent, delay, byte_offset)
    payload, framer, bip = sink_front(received)
    bits = words_to_bits([word for _, word in payload])
    starts, block_losses = block_lock(bits)
    tags, am_losses, lock_position = marker_detect(bits, starts, stream.spacing)
    sink = MemberSink(payload, tags, lock_position)
    return sink, {"first_member": first_member, "framer": framer, "bip": bip,
                  "block_losses": block_losses, "am_losses": am_losses, "payload": payload,
                  "sent": sent}


def expected_client(streams, delays, byte_offsets, cycles, enable=None, window=8):
    """Expected client words of every member for given streams, delays and byte offsets."""
    sinks = []
    details = []
    for stream, delay, offset in zip(streams, delays, byte_offsets):
        sink, detail = member_to_client(stream, delay, offset, cycles)
        sinks.append(sink)
        details.append(detail)
    outputs, events, releases = deskew(sinks, cycles, enable, window)
    return outputs, events, releases, details


def check_client(stream, detail, output):
    """Client words must be the member words from a marker word on, none lost or repeated."""
    if not output:
        return "no client words"
    first = output[0][1]
    try:
        start = stream.words.index(first)
    except ValueError:
        return "first client word is not a member word"
    if start not in stream.marker_words():
        return "first client word %d does not hold a marker" % start
    for k, (_, word) in enumerate(output):
        if start + k >= len(stream.words) or word != stream.words[start + k]:
            return "client word %d differs from member word %d" % (k, start + k)
    return None


def self_test(verbose=True, delays=(10, 150, 400, 60), offsets=(0, 5, 15, 9), marker_bits=(0, 62, 63, 127),
              spacing=MIN_SPACING, cycles=9000):
    streams = []
    for n, bit in enumerate(marker_bits):
        words = int(cycles * 0.8) + 200
        streams.append(MemberStream(words, spacing=spacing, marker_bit=bit, seed=11 + n))
    # software enables every member once the rest is set
    enable = [True] * len(streams)
    outputs, events, releases, details = expected_client(streams, delays, offsets, cycles, enable)
    failures = []
    if not releases:
        failures.append("no release")
    for n in range(len(streams)):
        problem = check_client(streams[n], details[n], outputs[n])
        if problem:
            failures.append("member %d: %s" % (n, problem))
        if details[n]["bip"].errors:
            failures.append("member %d: %d BIP-8 errors" % (n, details[n]["bip"].errors))
    if releases:
        cycle, marker = releases[0]
        groups = set()
        for n, index in marker.items():
            payload_word = details[n]["payload"][index][1]
            member_word = streams[n].words.index(payload_word)
            groups.add(streams[n].marker_words().index(member_word))
        if len(groups) != 1:
            failures.append("members released on different marker groups %s" % sorted(groups))
        if verbose:
            print("release at cycle %d, marker words %s" % (cycle, marker))
    if verbose:
        for n in range(len(streams)):
            print("member %d: %d client words, events %s" % (
                n, len(outputs[n]), [e for e in events if e[1] == n]))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="fiddlehead-bmp reference model")
    parser.add_argument("--self-test", action="store_true", help="run the end-to-end check")
    parser.add_argument("--delays", type=int, nargs=4, default=[10, 150, 400, 60], help="loopback delays, core cycles")
    parser.add_argument("--offsets", type=int, nargs=4, default=[0, 5, 15, 9], help="byte offsets, 0 to 15")
    parser.add_argument("--marker-bits", type=int, nargs=4, default=[0, 62, 63, 127], help="marker bit in its word")
    parser.add_argument("--spacing", type=int, default=MIN_SPACING, help="marker spacing, words")
    parser.add_argument("--cycles", type=int, default=9000, help="core cycles to model")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        failures = self_test(True, arguments.delays, arguments.offsets, arguments.marker_bits,
                             arguments.spacing, arguments.cycles)
        for failure in failures:
            print("FAIL", failure)
        print("model self-test %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
