import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fiddlehead_model as model  # noqa: E402


# HELPERS

def container(frames, payload_words=None, tx_overhead=(0, 0, 0, 0)):
    mapper = model.OverheadMapper(tx_overhead)
    words = []
    index = 0
    for _ in range(frames * model.FRAME_WORDS):
        payload = 0
        if mapper.needs_payload():
            payload = payload_words[index] if payload_words else random.getrandbits(128)
            index += 1
        words.append(mapper.emit(payload))
    return words


def framed(words, byte_offset):
    sent = [(cycle, word) for cycle, word in enumerate(words)]
    return model.sink_front(model.loopback(sent, 0, byte_offset))


@pytest.fixture(scope="module")
def stream():
    return model.MemberStream(5000, spacing=1089, marker_bit=191 % 128, seed=3)


# SOURCE MAPPING

def test_overhead_rows():
    random.seed(1)
    oh = (0x11223344, 0x55667788, 0x99AABBCC, 0xDDEEFF01)
    words = container(4, tx_overhead=oh)
    for frame in range(4):
        for row in range(4):
            word = words[frame * model.FRAME_WORDS + row * model.ROW_WORDS]
            assert word >> 96 == oh[row]
            data = model.word_bytes(word)
            if row == 0:
                assert data[0:6] == list(model.FAS)
                assert data[6] == frame
            else:
                assert data[0:6] == [0] * 6


def test_bip8_two_frames_late():
    random.seed(2)
    words = container(5)
    bips = []
    for frame in range(5):
        value = 0
        for row in range(4):
            start = frame * model.FRAME_WORDS + row * model.ROW_WORDS
            for word in words[start + 1:start + model.ROW_WORDS]:
                value ^= model.byte_fold(word)
        bips.append(value)
    sent = [model.word_bytes(words[f * model.FRAME_WORDS + 2 * model.ROW_WORDS])[10] for f in range(5)]
    assert sent[0] == 0 and sent[1] == 0
    assert sent[2:] == bips[:3]


# SINK FRAMING, BIP-8 AND PAYLOAD

@pytest.mark.parametrize("byte_offset", range(16))
def test_framing_at_every_byte_offset(byte_offset):
    random.seed(100 + byte_offset)
    payload_words = [random.getrandbits(128) for _ in range(6 * model.FRAME_WORDS)]
    words = container(6, payload_words)
    payload, framer, bip = framed(words, byte_offset)
    assert framer.state == "IN_FRAME"
    assert framer.offset == byte_offset
    extracted = [word for _, word in payload]
    start = payload_words.index(extracted[0])
    assert extracted == payload_words[start:start + len(extracted)]
    assert bip.errors == 0


def test_bip8_errors_count_bits():
    random.seed(4)
    words = container(8)
    target = 5 * model.FRAME_WORDS + 2 * model.ROW_WORDS
    words[target] ^= 0x07 << 80
    _, _, bip = framed(words, 3)
    assert bip.errors == 3


@pytest.mark.parametrize("errored, lost", [(4, False), (5, True)])
def test_fas_errors_to_out_of_frame(errored, lost):
    random.seed(5)
    words = container(12)
    for frame in range(4, 4 + errored):
        words[frame * model.FRAME_WORDS] ^= 0xFF
    _, framer, _ = framed(words, 0)
    assert (framer.oof_events == 1) == lost


# BLOCK LOCK AND MARKERS

def test_block_lock_phase(stream):
    bits = model.words_to_bits(stream.words)
    starts, losses = model.block_lock(bits)
    assert losses == 0
    assert starts
    first_marker = stream.markers[0][0] * 128 + stream.markers[0][1]
    assert all((s - first_marker) % model.BLOCK_BITS == 0 for s in starts)


def test_block_lock_lost_on_bad_headers():
    bad = set(range(2000, 2065))
    broken = model.MemberStream(3000, spacing=1056, seed=6, bad_headers=bad)
    starts, losses = model.block_lock(model.words_to_bits(broken.words))
    assert losses == 1
    clean = model.MemberStream(3000, spacing=1056, seed=6, bad_headers=set(range(2000, 2064)))
    assert model.block_lock(model.words_to_bits(clean.words))[1] == 0


def test_markers_tagged_at_same_bit(stream):
    bits = model.words_to_bits(stream.words)
    starts, _ = model.block_lock(bits)
    tags, losses, lock = model.marker_detect(bits, starts, stream.spacing)
    assert losses == 0
    assert lock is not None
    assert all(tag % 128 == stream.marker_bit for tag in tags)
    words = stream.marker_words()
    tagged = [tag // 128 for tag in tags]
    assert tagged == words[words.index(tagged[0]):]


@pytest.mark.parametrize("dropped, lost", [(3, 0), (4, 1)])
def test_marker_lock_loss(dropped, lost):
    gone = model.MemberStream(9000, spacing=1056, seed=7, drop_markers=range(4, 4 + dropped))
    bits = model.words_to_bits(gone.words)
    starts, _ = model.block_lock(bits)
    _, losses, _ = model.marker_detect(bits, starts, gone.spacing)
    assert losses == lost


# DESKEW AND CLIENT WORDS

def test_end_to_end_deskew():
    assert model.self_test(verbose=False) == []


def test_skew_beyond_buffer_overflows():
    # skew of about 760 words, beyond the buffer and short of spacing minus the buffer
    streams = [model.MemberStream(10000, spacing=2112, seed=20 + n) for n in range(2)]
    outputs, events, releases, _ = model.expected_client(streams, (0, 1000), (0, 0), 12000, [True, True])
    assert any(kind == "overflow" for _, _, kind in events)
    assert releases == []
    assert outputs == [[], []]


def test_members_idle_until_enabled():
    assert model.MEMBER_ENABLE_RESET == 0
    streams = [model.MemberStream(6000, spacing=1056, seed=30 + n) for n in range(2)]
    outputs, events, releases, _ = model.expected_client(streams, (0, 40), (0, 3), 6000)
    assert releases == []
    assert events == []
    assert outputs == [[], []]
    outputs, _, releases, details = model.expected_client(streams, (0, 40), (0, 3), 6000, [True, True])
    assert releases != []
    for n in range(2):
        assert model.check_client(streams[n], details[n], outputs[n]) is None


def test_client_check_rejects_lost_and_repeated_word(stream):
    marker = stream.marker_words()[1]
    good = [(k, stream.words[marker + k]) for k in range(50)]
    detail = {"first_member": 0}
    assert model.check_client(stream, detail, good) is None
    lost = good[:20] + good[21:]
    repeated = good[:20] + good[19:]
    assert model.check_client(stream, detail, lost) is not None
    assert model.check_client(stream, detail, repeated) is not None
    assert model.check_client(stream, detail, good[1:]) is not None


# FILL TARGET PER MARKER GROUP

RELEASE_TARGETS = [466, 11, 239, 352]


def sampled(moved_words):
    # words behind each marker at the group sample, each member moved later by its entry
    return [target - 9 - moved for target, moved in zip(RELEASE_TARGETS, moved_words)]


def test_group_targets_hold_without_change():
    targets, miss, overflow = model.group_targets(RELEASE_TARGETS, sampled([0, 0, 0, 0]), RELEASE_TARGETS, 8)
    assert targets == RELEASE_TARGETS
    assert miss == [] and overflow == []


def test_group_targets_follow_the_latest_mover():
    targets, miss, overflow = model.group_targets(RELEASE_TARGETS, sampled([0, 5, 0, 0]), RELEASE_TARGETS, 8)
    assert targets == [466 + 5, 11, 239 + 5, 352 + 5]
    assert miss == [] and overflow == []
    targets, _, _ = model.group_targets(RELEASE_TARGETS, sampled([4, 5, 0, 0]), targets, 8)
    assert targets == [466 + 1, 11, 239 + 5, 352 + 5]


def test_group_targets_never_below_release():
    for moved in ([3, 0, 0, 0], [0, 0, 0, -6], [2, 7, 1, 0]):
        targets, _, _ = model.group_targets(RELEASE_TARGETS, sampled(moved), RELEASE_TARGETS, 8)
        assert all(t >= r for t, r in zip(targets, RELEASE_TARGETS))
        assert min(targets) >= model.RELEASE_BEHIND


@pytest.mark.parametrize("moved, missed", [(8, []), (9, [1])])
def test_group_targets_window_in_words(moved, missed):
    _, miss, overflow = model.group_targets(RELEASE_TARGETS, sampled([0, moved, 0, 0]), RELEASE_TARGETS, 8)
    assert miss == missed
    assert overflow == []


@pytest.mark.parametrize("moved, full", [(45, []), (46, [0])])
def test_group_targets_past_the_buffer(moved, full):
    targets, miss, overflow = model.group_targets(RELEASE_TARGETS, sampled([0, moved, 0, 0]), RELEASE_TARGETS, 80)
    assert overflow == full
    assert miss == []
    assert targets[0] == (RELEASE_TARGETS[0] if full else RELEASE_TARGETS[0] + moved)


# FILL WATERMARK

def test_watermark_reset_and_hold_outside_run():
    mark = model.FillWatermark()
    assert mark.word() == model.WATERMARK_RESET
    for fill in (0, 12, 40, 64):
        mark.step(fill, running=False)
    assert mark.word() == model.WATERMARK_RESET


def test_watermark_first_run_cycle_sets_both():
    mark = model.FillWatermark()
    mark.step(33, running=True)
    assert (mark.lowest, mark.highest) == (33, 33)
    assert mark.word() == 0x0021_0021
    for fill, running in ((30, True), (20, False), (45, True), (60, False)):
        mark.step(fill, running)
    assert (mark.lowest, mark.highest) == (30, 45)


@pytest.mark.parametrize("running, expected", [(False, 0x7F), (True, 0x0028_0028)])
def test_watermark_clear(running, expected):
    mark = model.FillWatermark()
    for fill in (5, 56, 31):
        mark.step(fill, running=True)
    mark.step(40, running, write=True)
    assert mark.word() == expected


def test_watermark_core_reset():
    mark = model.FillWatermark()
    mark.step(17, running=True)
    mark.reset()
    assert mark.word() == model.WATERMARK_RESET


def test_watermark_against_trace():
    random.seed(9)
    mark = model.FillWatermark()
    since_clear = []
    for _ in range(5000):
        fill = random.randint(0, 64)
        running = random.random() < 0.7
        write = random.random() < 0.02
        if write:
            since_clear = []
        if running:
            since_clear.append(fill)
        mark.step(fill, running, write)
        expected = (max(since_clear) << 16 | min(since_clear)) if since_clear else model.WATERMARK_RESET
        assert mark.word() == expected


# SINK RATE LOOP ROUNDING

def test_increment_low_bits_are_nominal():
    random.seed(8)
    for _ in range(2000):
        p_term = random.randint(-(1 << 40), 1 << 40)
        i_term = random.randint(-(1 << 44), 1 << 44)
        frequency, increment = model.sink_increment(p_term, i_term)
        assert increment & 0xFFFFFF == model.NOMINAL_SINK & 0xFFFFFF
        signed = frequency - (1 << 24) if frequency >> 23 else frequency
        assert increment == (model.NOMINAL_SINK + (signed << 24)) & model.NCO_MASK


def test_increment_stays_within_48_bits():
    assert model.FREQ_TOP == 0x3DE1E1
    for p_term in (0, 1 << 46, (1 << 47) - 1, -(1 << 47)):
        for i_term in (0, (1 << 47) - 1, -(1 << 47)):
            frequency, increment = model.sink_increment(p_term, i_term)
            signed = frequency - (1 << 24) if frequency >> 23 else frequency
            assert signed <= model.FREQ_TOP
            assert model.NOMINAL_SINK + (signed << 24) == increment < 1 << 48
    frequency, increment = model.sink_increment(1 << 47, 1 << 47)
    assert frequency == model.FREQ_TOP and increment >> 24 == 0xFFFFFF


@pytest.mark.parametrize("window, minimum", [(0, 8), (3, 8), (4, 8), (5, 9), (8, 12), (255, 259)])
def test_release_minimum_follows_the_window(window, minimum):
    assert model.release_minimum(window) == minimum


def test_command_line_self_test():
    assert model.main(["--self-test"]) == 0


def test_command_line_rejects_skew_beyond_buffer():
    bad = ["--self-test", "--delays", "0", "0", "0", "1000", "--spacing", "2112", "--cycles", "12000"]
    assert model.main(bad) == 1
