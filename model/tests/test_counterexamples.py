import random

import pytest

from standard import enabled_block, verify

from model import firmware
from model.block import CLEAR, DATA, EMPTY, HELD, LAST, MIN_CREDITS, RESTART, STEP, TAG, UPDATED, Block


def test_two_one_slot_windows_in_one_beat():
    """Slots 0 and 1 of a peer both end a window and are staged together.

    Only one window of a peer may be closing, so the beat is split: slot 0
    leaves alone, and slot 1 leaves in its own beat after the first tag.
    """
    block, key, iv = enabled_block(4, 1, credits=0)
    block.offer(4, 0b01, True, True, (11, 0))
    block.offer(4, 0b01, True, True, (12, 0))
    block.run(6)
    assert len(block.peers[4].staged) == 2
    block.credits = MIN_CREDITS
    block.run(200)

    windows = verify(block, 4, key, iv, [11, 12])
    assert [len(window.blocks) for window in windows] == [1, 1]
    data_beats = [beat for beat in block.egress if any(k in (DATA, LAST) for k, _, _ in beat.halves)]
    assert [[k for k, _, _ in beat.halves] for beat in data_beats] == [[LAST, EMPTY], [EMPTY, LAST]]


def test_reserved_beat_flushes_the_half_without_data():
    """F1 carries the next window's first slot in one half and flushes the other.

    A four-slot window ends in half 1, so its lanes of weight 3 and 4 are on
    the pair that F1 serves. The next window's first slot is staged and goes
    in half 0 of F1, but its second slot is that window's last and waits for
    the tag. If F1 left half 1 empty, the lane of weight 3 would keep its
    partial until that last slot, which never leaves.
    """
    block, key, iv = enabled_block(9, 2)
    block.offer(9, 0b11, True, False, (21, 22))
    block.offer(9, 0b11, True, True, (23, 24))
    block.offer(9, 0b01, True, False, (25, 0))
    block.offer(9, 0b01, True, True, (26, 0))
    while not block.reserved:
        block.step()
    (f1,) = block.reserved
    block.run(300)

    beat = next(beat for beat in block.issued if beat.cycle == f1)
    assert beat.label == "flush"
    assert [(kind, slot is not None) for kind, _, slot in beat.halves] == [(DATA, True), (EMPTY, False)]
    assert [(part, operation, emit) for cycle, part, peer, operation, emit in block.lane_trace
            if cycle == f1] == [(2 * beat.pair, RESTART, HELD), (2 * beat.pair + 1, CLEAR, HELD)]
    windows = verify(block, 9, key, iv, [21, 22, 23, 24, 25, 26])
    assert [len(window.blocks) for window in windows] == [4, 2]


def test_last_beat_sends_updated_partials_and_flushes_its_empty_half():
    """A five-slot window ends in half 0, with its lane of weight 4 in half 1.

    The last slot steps its lane and sends the updated partial, and half 1,
    which carries no data, flushes the lane of weight 4, so F1 only has the
    other pair's two lanes left.
    """
    block, key, iv = enabled_block(9, 3)
    block.offer(9, 0b11, True, False, (51, 52))
    block.offer(9, 0b11, True, False, (53, 54))
    block.offer(9, 0b01, True, True, (55, 0))
    block.run(300)

    last = next(beat for beat in block.issued if any(kind == LAST for kind, _, _ in beat.halves))
    assert [kind for kind, _, _ in last.halves] == [LAST, EMPTY]
    assert [(part, operation, emit) for cycle, part, peer, operation, emit in block.lane_trace
            if cycle == last.cycle] == [(2 * last.pair, STEP, UPDATED), (2 * last.pair + 1, CLEAR, HELD)]
    windows = verify(block, 9, key, iv, [51, 52, 53, 54, 55])
    assert [len(window.blocks) for window in windows] == [5]


def test_lanes_left_by_the_last_beat_are_caught_at_f1():
    """A last beat that keeps its own lanes leaves two partials that F1 cannot reach."""
    block = Block(last_beat_emits=False)
    rng = random.Random(5)
    firmware.apply(block, firmware.load_commands(9, rng.randbytes(32), rng.randbytes(12)))
    block.command(firmware.ENABLE, 9)
    block.offer(9, 0b11, True, False, (61, 62))
    block.offer(9, 0b11, True, True, (63, 64))
    with pytest.raises(AssertionError, match="partial left after F1"):
        block.run(100)


def test_idle_close_then_disable_keeps_one_window_ending_at_its_tag():
    """The first window ends at its tag while no credit is left for the tag.

    The next window is closed by disable while its one slot waits unpublished
    in half 0, so that slot becomes kind last instead of a second window
    ending at a tag.
    """
    block, key, iv = enabled_block(6, 3, credits=1)
    block.offer(6, 0b11, True, False, (31, 32))
    block.link_returns_credits = False
    block.run(300)
    assert 0 in block.peers[6].tag_ended and block.credits == 0

    block.offer(6, 0b01, True, False, (33, 0))
    block.run(3)
    block.command(firmware.DISABLE, 6)
    block.run(2)
    assert block.peers[6].staged[-1].last
    block.offer(6, 0b11, True, False, (35, 36))
    block.credits = MIN_CREDITS
    block.run(300)

    windows = verify(block, 6, key, iv, [31, 32, 33])
    assert [(len(w.blocks), w.tag_ended) for w in windows] == [(2, True), (1, False)]
    assert block.dropped == 1 and block.peers[6].idle


def test_disable_after_a_published_row_ends_behind_the_first_tag():
    """As above, but the second window's slots fill a row, which is published.

    The disable then cannot mark the last slot, so the second window also ends
    at its tag. Its slots wait for the first tag and its own tag follows them.
    """
    block, key, iv = enabled_block(6, 3, credits=1)
    block.offer(6, 0b11, True, False, (31, 32))
    block.link_returns_credits = False
    block.run(300)

    block.offer(6, 0b11, True, False, (33, 34))
    block.run(3)
    block.command(firmware.DISABLE, 6)
    block.run(2)
    assert sorted(block.peers[6].tag_ended) == [0, 1]
    assert not any(slot.last for slot in block.peers[6].staged)
    block.credits = MIN_CREDITS
    block.run(300)

    windows = verify(block, 6, key, iv, [31, 32, 33, 34])
    assert [(len(w.blocks), w.tag_ended) for w in windows] == [(2, True), (2, True)]
    kinds = [kind for beat in block.egress for kind, _, _ in beat.halves if kind != EMPTY]
    assert kinds == [DATA, DATA, TAG, DATA, DATA, TAG]
    assert block.peers[6].idle
