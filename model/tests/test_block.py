import random
from collections import Counter

import pytest
from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESGCM
from standard import check_block, enabled_block, verify, window_nonce

from model import aes, firmware, scenario
from model.gf128 import to_bytes, to_int
from model.lanes import ghash_by_positions
from model.block import CLEAR, DATA, HELD, LAST, MIN_CREDITS, RESTART, TAG, Block, pair_calendar
from model.receiver import split_windows


def run(seed, **options):
    credits = options.pop("credits", MIN_CREDITS)
    turnover_rule = options.pop("turnover_rule", True)
    case = scenario.generate(seed, **options)
    return case, scenario.simulate(case, credits=credits, turnover_rule=turnover_rule)


def test_calendar_matches_issue_rule():
    calendar = pair_calendar()
    assert [c for c in range(28) if calendar[c] == 0] == [0, 2, 4, 6, 8, 10, 12, 15, 17, 19, 21, 23, 25, 27]
    for cycle in range(28):
        assert calendar[(cycle + 14) % 28] != calendar[cycle]


@pytest.mark.parametrize("seed,options", [
    (1, dict(peers=4, transactions=16)),
    (2, dict(peers=8, transactions=10, max_slots=3, credits=5)),
    (3, dict(peers=2, transactions=20, one_slot=True, credits=1)),
    (4, dict(peers=5, transactions=14, pauses=2)),
    (5, dict(peers=3, transactions=16, rekey=True, credits=10)),
])
def test_windows_decrypt_with_standard_receiver(seed, options):
    case, block = run(seed, **options)
    assert check_block(case, block) > 0
    assert block.status == {"cmd_error": 0, "ingress_error": 0, "credit_overflow": 0}


def test_every_rotation_and_straddled_tags_occur():
    case, block = run(11, peers=6, transactions=24, max_slots=6)
    assert check_block(case, block) > 0
    rotations = Counter(r for peer in block.peers for r in peer.rotation.values())
    assert set(rotations) == {0, 1, 2, 3}

    straddled = 0
    for peer in range(64):
        open_window = 0
        data_window = 0
        for beat in block.egress:
            if beat.peer != peer:
                continue
            for kind, _, slot in beat.halves:
                if kind in (DATA, LAST):
                    data_window = slot.window
                elif kind == TAG:
                    straddled += data_window > open_window
                    open_window += 1
    assert straddled > 10


def test_position_lanes_fail_on_a_real_stream():
    case, block = run(11, peers=6, transactions=24, max_slots=6)
    rejected = 0
    for peer, epochs in case.epochs.items():
        stream = []
        for beat in block.egress:
            if beat.peer == peer:
                for kind, value, slot in beat.halves:
                    if kind in (DATA, LAST):
                        stream.append((slot.window, value))
                    elif kind == TAG:
                        stream.append(("tag", None))
        key = epochs[0].key
        h = to_int(aes.encrypt(key, bytes(16)))
        windows = split_windows(block.egress)[peer]
        for number, window in enumerate(windows):
            positions = [i for i, (owner, _) in enumerate(stream) if owner == number]
            if not any(stream[i][0] == "tag" for i in range(positions[0], positions[-1])):
                continue
            nonce = window_nonce(epochs[0].iv, number)
            j0 = to_int(aes.encrypt(key, nonce + b"\x00\x00\x00\x01"))
            tag = to_bytes(j0 ^ ghash_by_positions(stream, number, h))
            sealed = b"".join(to_bytes(c) for c in window.blocks)
            with pytest.raises(InvalidTag):
                AESGCM(key).decrypt(nonce, sealed + tag, None)
            rejected += 1
    assert rejected > 5


def test_beats_hold_consecutive_slots_of_one_peer():
    case, block = run(12, peers=6, transactions=16)
    for beat in block.issued:
        slots = [slot for _, _, slot in beat.halves if slot is not None]
        for half, (_, _, slot) in enumerate(beat.halves):
            if slot is not None:
                assert slot.peer == beat.peer and slot.k % 2 == half
        if len(slots) == 2:
            assert slots[1].k == slots[0].k + 1


def test_no_counter_block_repeats():
    case, block = run(13, peers=4, transactions=20, rekey=True)
    assert len(block.counter_trace) == len(set(block.counter_trace))


def closest_meeting(block):
    """Fewest cycles between two lane operations of one peer on one partition."""
    last = {}
    distances = Counter()
    for cycle, part, peer, _, _ in block.lane_trace:
        if (part, peer) in last:
            distances[cycle - last[part, peer]] += 1
        last[part, peer] = cycle
    return min(distances)


def test_same_peer_never_meets_a_partition_in_consecutive_cycles():
    _, block = run(6, peers=3, transactions=14, max_slots=6, credits=10)
    assert closest_meeting(block) >= 2


@pytest.mark.parametrize("turnover_rule", [True, False])
def test_last_beat_at_the_turnover(turnover_rule):
    """The calendar serves pair {2,3} in cycles 13 and 14.

    A peer's slot 0 leaves alone in half 0 in cycle 13, and its window's last
    slot is staged for cycle 14. Without the turnover rule the last beat
    issues in cycle 14 and flushes half 0, so partition 2 sends the partial
    one cycle after it took slot 0, before the two-cycle lane loop is done.
    """
    block, key, iv = enabled_block(7, 4)
    block.turnover_rule = turnover_rule
    block.offer(7, 0b01, True, False, (41, 0), not_before=28 + 13)
    block.offer(7, 0b01, True, True, (42, 0), not_before=28 + 14)
    block.run(300)

    verify(block, 7, key, iv, [41, 42])
    trace = [(cycle, part, operation, emit) for cycle, part, peer, operation, emit in block.lane_trace if peer == 7]
    if turnover_rule:
        assert closest_meeting(block) >= 2
    else:
        assert trace[:2] == [(41, 2, RESTART, None), (42, 2, CLEAR, HELD)]


def directed(commands, beats, credits=MIN_CREDITS):
    block = Block(credits=credits)
    for command in commands:
        block.command(*command)
    for beat in beats:
        block.offer(*beat)
    return block


def loaded(peer, rng):
    key = rng.randbytes(32)
    iv = rng.randbytes(12)
    commands = [(target, p, load, r) for target, p, load, r in firmware.load_commands(peer, key, iv)]
    return key, iv, commands + [(firmware.ENABLE, peer, 0, 0)]


def test_sixteenth_transaction_closes_the_window():
    rng = random.Random(7)
    key, iv, commands = loaded(9, rng)
    beats = [(9, 0b01, True, False, (n, 0), n) for n in range(20)]
    block = directed(commands, beats)
    block.run(200)
    kinds = [kind for beat in block.egress for kind, _, _ in beat.halves]
    data = [kind for kind in kinds if kind in (DATA, LAST)]
    assert len(data) == 20 and data.index(LAST) == 15


def test_idle_close_ends_window_at_tag():
    rng = random.Random(8)
    key, iv, commands = loaded(3, rng)
    block = directed(commands, [(3, 0b11, True, False, (1, 2), 0)])
    block.run(250)
    assert not any(kind == TAG for beat in block.egress for kind, _, _ in beat.halves)
    block.run(150)
    windows = split_windows(block.egress)[3]
    assert len(windows) == 1 and windows[0].tag_ended and len(windows[0].blocks) == 2


def test_disable_drops_later_beats_and_sets_idle():
    rng = random.Random(9)
    key, iv, commands = loaded(5, rng)
    block = directed(commands, [(5, 0b11, False, False, (1, 2), 0), (5, 0b11, True, False, (3, 4), 1)])
    block.run(1)
    block.command(firmware.DISABLE, 5)
    block.run(2)
    assert block.peers[5].enabled is False
    block.offer(5, 0b11, True, False, (5, 6), 3)
    block.run(200)
    assert block.dropped == 1
    assert block.peers[5].idle
    windows = split_windows(block.egress)[5]
    assert len(windows) == 1 and len(windows[0].blocks) == 4 and windows[0].tag is not None


def test_empty_beat_and_bad_command_set_errors():
    block = Block()
    block.command(8, 0)
    block.command(firmware.ROUND_KEY, 0, 0, 15)
    assert block.status["cmd_error"] == 1
    block.offer(0, 0b00, True, False)
    block.run(2)
    assert block.status["ingress_error"] == 1
    block.command(firmware.CLEAR_ERRORS, 0)
    assert block.status["cmd_error"] == 0


def test_wrong_round_key_is_caught():
    case = scenario.generate(14, peers=2, transactions=6)
    peer = next(iter(case.epochs))
    case.commands.append((0, (firmware.ROUND_KEY, peer, 1, 7), False))
    block = scenario.simulate(case)
    with pytest.raises(AssertionError, match="rejected"):
        check_block(case, block)


def test_credits_bound_the_beats_in_flight():
    case, block = run(15, peers=4, transactions=12, credits=3)
    check_block(case, block)
    sent = sorted(beat.cycle for beat in block.issued if beat.sent)
    gaps = [sent[index] - sent[index - 3] for index in range(3, len(sent))]
    assert min(gaps) == 49


def test_enable_needs_a_fresh_iv():
    rng = random.Random(10)
    key, iv, commands = loaded(2, rng)
    block = directed(commands, [(2, 0b11, True, True, (1, 2), 0)])
    block.run(100)
    assert len(split_windows(block.egress)[2]) == 1

    block.command(firmware.DISABLE, 2)
    block.run(100)
    block.command(firmware.ENABLE, 2)
    block.run(2)
    assert not block.peers[2].enabled
    block.offer(2, 0b11, True, True, (3, 4), block.cycle)
    block.run(100)
    assert block.dropped == 1

    block.command(firmware.IV_K0, 2, to_int(aes.expand_key(key)[0]) << 96 | to_int(rng.randbytes(12)))
    block.command(firmware.ENABLE, 2)
    block.run(2)
    assert block.peers[2].enabled
