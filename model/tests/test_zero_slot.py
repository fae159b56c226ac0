import pytest
from standard import check_block, enabled_block, verify

from model import scenario
from model.block import HALF_ROW_WAIT, MIN_CREDITS, WINDOW_TRANSACTIONS
from model.receiver import split_windows


def shape(windows):
    return [(len(window.blocks), window.tag_ended) for window in windows]


def test_last_beat_without_a_slot_ends_its_transaction_and_window():
    """Slots 0 and 1 arrive without ig_last, and a beat without a slot brings
    ig_last and ig_close. The window holds those two slots, and the next slot
    starts a new window. Slot 1 went in a full row, so the window ends at its
    tag.
    """
    block, key, iv = enabled_block(5, 21)
    block.offer(5, 0b11, False, False, (1, 2))
    block.offer(5, 0b00, True, True)
    block.offer(5, 0b01, True, False, (3, 0))
    block.offer(5, 0b01, True, True, (4, 0))
    block.run(400)
    windows = verify(block, 5, key, iv, [1, 2, 3, 4])
    assert shape(windows) == [(2, True), (2, False)]
    assert block.status["ingress_error"] == 1


@pytest.mark.parametrize("distance,last", [(1, True), (HALF_ROW_WAIT - 1, True), (HALF_ROW_WAIT, False)])
def test_close_marks_the_last_slot_only_in_its_unpublished_row(distance, last):
    """A lone slot 0 waits in half 0 of its row until the row is published.

    No credit is held, so the slot is still staged when the beat without a
    slot closes the window, distance cycles after the slot's own beat.
    """
    block, key, iv = enabled_block(8, 22, credits=0)
    block.offer(8, 0b01, True, False, (7, 0), not_before=0)
    block.offer(8, 0b00, True, True, not_before=distance)
    block.run(distance + 2)
    assert block.peers[8].staged[-1].last == last
    block.credits = MIN_CREDITS
    block.run(300)
    assert shape(verify(block, 8, key, iv, [7])) == [(1, not last)]


def test_sixteenth_transaction_may_be_a_beat_without_a_slot():
    block, key, iv = enabled_block(9, 23)
    block.offer(9, 0b01, True, False, (1, 0))
    for _ in range(WINDOW_TRANSACTIONS - 1):
        block.offer(9, 0b00, True, False)
    block.offer(9, 0b10, True, True, (0, 2))
    block.run(400)
    assert shape(verify(block, 9, key, iv, [1, 2])) == [(1, True), (1, False)]


def test_transaction_without_a_slot_in_an_empty_window_changes_nothing():
    """After enable and after a close, beats without a slot that carry ig_last
    and ig_close find no slot in the window. They are not counted, so the next
    window still takes 16 transactions.
    """
    block, key, iv = enabled_block(3, 24)
    block.offer(3, 0b00, True, True)
    block.offer(3, 0b01, True, True, (1, 0))
    block.offer(3, 0b00, True, True)
    block.offer(3, 0b00, True, True)
    for number in range(WINDOW_TRANSACTIONS):
        block.offer(3, 0b01, True, False, (10 + number, 0))
    block.run(400)
    texts = [1] + [10 + number for number in range(WINDOW_TRANSACTIONS)]
    assert shape(verify(block, 3, key, iv, texts)) == [(1, False), (WINDOW_TRANSACTIONS, False)]


def test_beats_without_a_slot_or_ig_last_do_not_hold_off_the_idle_close():
    block, key, iv = enabled_block(4, 25)
    block.offer(4, 0b11, True, False, (1, 2), not_before=0)
    for cycle in range(1, 300):
        block.offer(4, 0b00, False, False, not_before=cycle)
    block.offer(4, 0b01, True, True, (3, 0), not_before=320)
    block.run(800)
    assert shape(verify(block, 4, key, iv, [1, 2, 3])) == [(2, True), (1, False)]


@pytest.mark.parametrize("last_at,next_at,windows", [
    (200, 300, [(1, True), (1, False)]),
    (300, 400, [(2, False)]),
    (300, 600, [(1, True), (1, False)]),
])
def test_idle_close_counts_from_the_last_beat_with_a_slot(last_at, next_at, windows):
    """A transaction's slot comes at cycle 0 and its ig_last on a beat without
    a slot at last_at. The idle close can only come at a boundary a whole
    multiple of the idle time after cycle 0, so a transaction that ends at 300
    is closed at 512 and not at once, and one that ends at 200 at 256.
    """
    block, key, iv = enabled_block(6, 26)
    block.offer(6, 0b01, False, False, (1, 0), not_before=0)
    block.offer(6, 0b00, True, False, not_before=last_at)
    block.offer(6, 0b10, True, True, (0, 2), not_before=next_at)
    block.run(next_at + 400)
    assert shape(verify(block, 6, key, iv, [1, 2])) == windows


@pytest.mark.parametrize("seed", [31, 32, 33])
def test_random_traffic_with_beats_without_a_slot(seed):
    case = scenario.generate(seed, peers=4, transactions=40, zero_rate=0.3, pauses=2, close_rate=0.2)
    block = scenario.simulate(case)
    assert check_block(case, block) > 0
    assert block.status["ingress_error"] == 1
    windows = split_windows(block.egress)
    assert any(window.tag_ended for peer in windows.values() for window in peer)
