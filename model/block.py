from collections import deque
from dataclasses import dataclass, field

from . import aes
from .gf128 import mul, to_bytes, to_int
from .lanes import LANES, emitted, heavy, lane_of, weight

ROUNDS = 14
RING_CYCLES = 2 * ROUNDS
PARTS = 4
PEERS = 64
WINDOW_TRANSACTIONS = 16
BANK_SLOTS = 128
EGRESS_LATENCY = 44
CREDIT_RETURN = 3
CREDIT_SEEN = 2
MIN_CREDITS = EGRESS_LATENCY + CREDIT_SEEN + CREDIT_RETURN
IDLE_CLOSE_CYCLES = 256
HALF_ROW_WAIT = 128
CLOSE_SPACING = 3
CREDIT_LIMIT = 255

# packer choices the interface leaves free
TAG_WAIT = 10
HALF_BEAT_WAIT = 8

# egress slot kinds
EMPTY, DATA, LAST, TAG = 0, 1, 2, 3

# lane operations
STEP, RESTART, CLEAR = "step", "restart", "clear"

# partial that a lane operation sends to finalization
HELD, UPDATED = "held", "updated"


def pair_calendar():
    """Pair served in each cycle of the 28-cycle calendar at 7 units.

    A pair takes a new slot when the ring position at unit 0 is free, which
    it is unless the pair took a slot 14 cycles earlier.
    """
    served = []
    for cycle in range(3 * RING_CYCLES):
        taken = [pair for pair in (0, 1) if cycle >= 14 and served[cycle - 14] == pair]
        free = [pair for pair in (0, 1) if pair not in taken]
        if len(free) == 1:
            served.append(free[0])
        else:
            served.append(1 - served[-1] if served else 0)
    return served[-RING_CYCLES:]


def counter_block(iv, counter):
    return to_bytes(iv << 32 | (counter & 0xFFFFFFFF))


def window_iv(iv, window):
    return (iv & ~0xFFFFFFFF) | ((iv + window) & 0xFFFFFFFF)


@dataclass
class Slot:
    peer: int
    k: int
    window: int
    index: int
    last: bool
    text: int


@dataclass
class Close:
    window: int
    count: int
    weights: dict
    partials: dict = field(default_factory=dict)
    last_flush: int = -1
    ready: int = None
    s: int = None


@dataclass
class Peer:
    number: int
    enabled: bool = False
    pending: str = None
    in_transaction: bool = False
    dropping: bool = False
    window: int = 0
    window_transactions: int = 0
    window_slots: int = 0
    next_k: int = 0
    last_accept: int = -10**9
    staged: deque = field(default_factory=deque)
    tag_ended: dict = field(default_factory=dict)
    rotation: dict = field(default_factory=dict)
    closing: Close = None
    mask_pending: bool = False
    lane_owner: list = field(default_factory=lambda: [None] * PARTS)
    in_flight: int = 0
    idle: bool = True
    last_issue: tuple = (None, None)
    iv_loaded: bool = False


@dataclass
class Beat:
    cycle: int
    peer: int
    pair: int
    halves: list
    sent: bool
    label: str


class Block:
    def __init__(self, credits=MIN_CREDITS, tag_wait=TAG_WAIT, turnover_rule=True, last_beat_emits=True):
        self.calendar = pair_calendar()
        self.turnover_rule = turnover_rule
        self.last_beat_emits = last_beat_emits
        self.tag_wait = tag_wait
        self.peers = [Peer(p) for p in range(PEERS)]
        self.round_keys = [[bytes(16)] * (ROUNDS + 1) for _ in range(PEERS)]
        self.iv = [0] * PEERS
        self.h = [[0] * 5 for _ in range(PEERS)]
        self.acc = [[{"h4": 0, "x": 0} for _ in range(PEERS)] for _ in range(PARTS)]
        self.mask = [0] * PEERS
        self.credits = credits
        self.link_returns_credits = True
        self.cycle = 0
        self.pair = 0
        self.reserved = {}
        self.last_close = -CLOSE_SPACING
        self.round_robin = 0
        self.pipeline = deque()
        self.credit_returns = deque()
        self.egress = []
        self.issued = []
        self.lane_trace = []
        self.counter_trace = []
        self.status = {"cmd_error": 0, "ingress_error": 0, "credit_overflow": 0}
        self.dropped = 0
        self.staged_count = [0, 0]
        self.offers = deque()

    # AHB command loads

    def command(self, target, peer, load=0, round_number=0):
        if target == 0:
            if not 1 <= round_number <= ROUNDS:
                self.status["cmd_error"] = 1
                return
            self.round_keys[peer][round_number] = to_bytes(load & (2**128 - 1))
        elif target == 1:
            self.peers[peer].iv_loaded = True
            self.iv[peer] = load & (2**96 - 1)
            self.round_keys[peer][0] = to_bytes((load >> 96) & (2**128 - 1))
        elif target == 2:
            self.h[peer][1] = load & (2**128 - 1)
            self.h[peer][2] = load >> 128
        elif target == 3:
            self.h[peer][3] = load & (2**128 - 1)
        elif target == 4:
            for part in range(PARTS):
                self.acc[part][peer] = {"h4": load & (2**128 - 1), "x": 0}
        elif target in (5, 6):
            self.peers[peer].pending = "enable" if target == 5 else "disable"
        elif target == 7:
            self.status = {name: 0 for name in self.status}
        else:
            self.status["cmd_error"] = 1

    # ingress

    def offer(self, peer, slots, last=False, close=False, texts=(0, 0), not_before=0):
        self.offers.append((not_before, peer, slots, last, close, texts))

    def _ready(self):
        return all(count < BANK_SLOTS for count in self.staged_count)

    def _apply_pending(self, peer):
        if peer.in_transaction or peer.pending is None:
            return
        if peer.pending == "disable":
            peer.pending = None
            if peer.enabled:
                peer.enabled = False
                self._close_by_event(peer)
        elif peer.pending == "enable" and (peer.enabled or not peer.iv_loaded):
            # an enable without a fresh IV would restart the window sequence on a used IV
            peer.pending = None
        elif peer.pending == "enable" and peer.idle:
            peer.pending = None
            peer.iv_loaded = False
            peer.enabled = True
            peer.idle = False
            peer.window = 0
            peer.window_transactions = 0
            peer.window_slots = 0
            peer.next_k = 0
            peer.tag_ended = {}
            peer.rotation = {}
            peer.lane_owner = [None] * PARTS
            peer.mask_pending = True

    def _unpublished(self, peer):
        """Whether the peer's last slot waits in its half-filled staging row.

        A row holds an even slot and the odd one after it, and a row with its
        even slot alone is published once the peer has sent no slot for
        HALF_ROW_WAIT cycles.
        """
        return (bool(peer.staged) and peer.staged[-1].k % 2 == 0
                and self.cycle - peer.last_accept < HALF_ROW_WAIT)

    def _close_by_event(self, peer):
        """Close of the open window by the idle timer, a disable or a last beat without a slot.

        The window's last slot becomes kind last while it waits in the peer's
        unpublished row. Otherwise the close takes a row of its own and the
        window ends at its tag, behind any earlier window that does. Once all
        of the window's slots have issued, it can only end at its tag.
        """
        if not peer.window_slots:
            return
        if peer.staged:
            assert peer.staged[-1].window == peer.window
        else:
            assert not peer.tag_ended
        if self._unpublished(peer):
            peer.staged[-1].last = True
        else:
            peer.tag_ended[peer.window] = peer.window_slots
        peer.window += 1
        peer.window_transactions = 0
        peer.window_slots = 0

    def _accept(self, peer_number, slots, last, close, texts):
        peer = self.peers[peer_number]
        self._apply_pending(peer)
        if slots == 0:
            # the beat carries nothing, but its ig_last still ends the
            # transaction, or is a transaction of its own
            self.status["ingress_error"] = 1
            if not last:
                return
            if not peer.in_transaction:
                peer.dropping = not peer.enabled
            if not peer.dropping and peer.window_slots:
                peer.window_transactions += 1
                if close or peer.window_transactions == WINDOW_TRANSACTIONS:
                    self._close_by_event(peer)
            peer.in_transaction = False
            self._apply_pending(peer)
            return
        if not peer.in_transaction:
            peer.in_transaction = True
            peer.dropping = not peer.enabled
        if peer.dropping:
            self.dropped += 1
        else:
            peer.last_accept = self.cycle
            halves = [half for half in (0, 1) if slots >> half & 1]
            for position, half in enumerate(halves):
                final = last and position == len(halves) - 1
                marks_end = final and (close or peer.window_transactions + 1 == WINDOW_TRANSACTIONS)
                slot = Slot(peer_number, peer.next_k, peer.window, peer.window_slots,
                            marks_end, texts[half])
                peer.staged.append(slot)
                self.staged_count[slot.k % 2] += 1
                peer.next_k += 1
                peer.window_slots += 1
            if last:
                peer.window_transactions += 1
                if close or peer.window_transactions == WINDOW_TRANSACTIONS:
                    peer.window += 1
                    peer.window_transactions = 0
                    peer.window_slots = 0
        if last:
            peer.in_transaction = False
            self._apply_pending(peer)

    def _ingress(self):
        if self.offers and self.offers[0][0] <= self.cycle and self._ready():
            _, peer, slots, last, close, texts = self.offers.popleft()
            self._accept(peer, slots, last, close, texts)
        # the idle close comes a whole multiple of the idle time after the
        # peer's last beat with a slot, at a transaction boundary
        for peer in self.peers:
            self._apply_pending(peer)
            idle = self.cycle - peer.last_accept
            if (peer.enabled and not peer.in_transaction and peer.window_slots
                    and idle > 0 and idle % IDLE_CLOSE_CYCLES == 0):
                self._close_by_event(peer)

    # keystream and lanes

    def _keystream(self, peer, window, counter):
        iv = window_iv(self.iv[peer], window)
        self.counter_trace.append((peer, self.round_keys[peer][0], iv, counter))
        return to_int(aes.encrypt_block(counter_block(iv, counter), self.round_keys[peer]))

    def _lane(self, part, peer, operation, block, emit=None):
        self.lane_trace.append((self.cycle, part, peer.number, operation, emit))
        word = self.acc[part][peer.number]
        closing = peer.closing
        if emit == HELD:
            lane_weight = closing.weights[part]
            closing.partials[part] = (emitted(word["x"], lane_weight, word["h4"]), lane_weight)
        if operation == STEP:
            word["x"] = mul(word["x"], word["h4"]) ^ block
        elif operation == RESTART:
            word["x"] = block
        elif operation == CLEAR:
            word["x"] = 0
        if emit == UPDATED:
            # the last beat's lanes have weight 1 or 2 and leave without H^4
            lane_weight = closing.weights[part]
            if heavy(lane_weight):
                raise AssertionError(f"updated partial of peer {peer.number} lane {part} has weight {lane_weight}")
            closing.partials[part] = (word["x"], lane_weight)
        if emit:
            closing.last_flush = self.cycle

    def _finalize(self, peer):
        closing = peer.closing
        if closing.ready is not None or len(closing.partials) < len(closing.weights):
            return
        h = self.h[peer.number]
        first = 128 * closing.count
        rest = 0
        for value, lane_weight in closing.partials.values():
            if lane_weight == 4:
                first ^= value
            elif lane_weight == 3:
                rest ^= value
            else:
                rest ^= mul(value, h[lane_weight + 1])
        closing.s = mul(first, h[1]) ^ rest
        closing.ready = closing.last_flush + self.tag_wait

    def _start_close(self, peer, window, count):
        rotation = peer.rotation[window]
        last = {}
        for index in range(count):
            last[lane_of(index, rotation)] = index
        weights = {lane: weight(count, index) for lane, index in last.items()}
        peer.closing = Close(window, count, weights)

    # packer

    def _next_cycle_of(self, pair, after):
        cycle = after + 1
        while self.calendar[cycle % len(self.calendar)] != pair:
            cycle += 1
        return cycle

    def _close_slot(self, pair, cycle):
        """Cycle of the close's F1 beat, or None while a close may not start."""
        if cycle < self.last_close + CLOSE_SPACING or self.reserved:
            return None
        return self._next_cycle_of(1 - pair, cycle)

    def _blocked(self, peer, pair):
        # a peer's next op on a partition needs the result of its previous one,
        # which the two-cycle lane loop delivers only two cycles later
        return self.turnover_rule and peer.last_issue == (self.cycle - 1, pair)

    def _slot_fits(self, peer, slot, part):
        if slot.window - 1 in peer.tag_ended:
            return False
        if slot.last and peer.closing is not None:
            return False
        if slot.index == 0:
            return True
        return lane_of(slot.index, peer.rotation[slot.window]) == part

    def _data_halves(self, peer, pair, reserved_beat):
        """Slots that this peer can place in a beat on pair, by half."""
        halves = [None, None]
        staged = list(peer.staged)[:2]
        if not staged:
            return halves
        first = staged[0]
        half = first.k % 2
        if not self._slot_fits(peer, first, 2 * pair + half):
            return halves
        halves[half] = first
        if half == 1:
            return halves

        if len(staged) > 1:
            second = staged[1]
            held = second.last and (peer.closing is not None or first.last)
            waits = second.window - 1 in peer.tag_ended
            if not held and not waits:
                halves[1] = second
        elif not reserved_beat and not first.last and peer.in_transaction:
            if self.cycle - peer.last_accept < HALF_BEAT_WAIT:
                return [None, None]
        return halves

    def _issue(self, peer, pair, halves, label):
        # The beat with a window's last slot starts its close first, because its
        # slots of that window send their updated partials.
        ending = None
        for half, slot in enumerate(halves):
            if isinstance(slot, Slot):
                if slot.index == 0:
                    peer.rotation[slot.window] = 2 * pair + half
                if slot.last:
                    ending = slot
        if ending is not None:
            self._start_close(peer, ending.window, ending.index + 1)

        beat_halves = []
        sent = False
        for half in (0, 1):
            part = 2 * pair + half
            slot = halves[half]
            owner = peer.lane_owner[part]
            holds = peer.closing is not None and owner == peer.closing.window
            if isinstance(slot, Slot):
                peer.staged.popleft()
                self.staged_count[half] -= 1
                block = slot.text ^ self._keystream(peer.number, slot.window, slot.index + 2)
                if ending is not None and slot.window == ending.window:
                    emit = UPDATED if self.last_beat_emits else None
                elif holds:
                    emit = HELD
                elif owner is not None and owner != slot.window:
                    raise AssertionError(f"lane {part} of peer {peer.number} still holds window {owner}")
                else:
                    emit = None
                operation = RESTART if slot.index < LANES else STEP
                self._lane(part, peer, operation, block, emit)
                peer.lane_owner[part] = None if emit == UPDATED else slot.window
                beat_halves.append((LAST if slot.last else DATA, block, slot))
                sent = True
            else:
                # a reserved beat, or the last beat, flushes a half without data
                if holds and (slot == "flush" or (ending is not None and self.last_beat_emits)):
                    self._lane(part, peer, CLEAR, 0, HELD)
                    peer.lane_owner[part] = None
                beat_halves.append((EMPTY, 0, None))
        if peer.closing is not None:
            self._finalize(peer)
        beat = Beat(self.cycle, peer.number, pair, beat_halves, sent, label)
        self._send(peer, beat)
        return beat

    def _send(self, peer, beat):
        self.issued.append(beat)
        peer.last_issue = (self.cycle, beat.pair)
        if beat.sent:
            self.credits -= 1
            peer.in_flight += 1
            self.pipeline.append(beat)

    def _issue_reserved(self, peer_number, pair):
        peer = self.peers[peer_number]
        if self._blocked(peer, pair):
            raise AssertionError(f"reserved beat of peer {peer_number} follows its own beat on pair {pair}")
        halves = self._data_halves(peer, pair, True) if self.credits > 0 else [None, None]
        for half in (0, 1):
            if halves[half] is None:
                halves[half] = "flush"
        beat = self._issue(peer, pair, halves, "flush")
        closing = peer.closing
        if closing is not None and len(closing.partials) < len(closing.weights):
            raise AssertionError(f"peer {peer_number} window {closing.window}: partial left after F1")
        return beat

    def _issue_tag(self, peer):
        closing = peer.closing
        tag = self.mask[peer.number] ^ closing.s
        self.mask[peer.number] = self._keystream(peer.number, closing.window + 1, 1)
        peer.tag_ended.pop(closing.window, None)
        peer.closing = None
        beat = Beat(self.cycle, peer.number, self.pair, [(TAG, tag, None), (EMPTY, 0, None)], True, "tag")
        self._send(peer, beat)
        return beat

    def _issue_mask(self, peer, pair):
        self.mask[peer.number] = self._keystream(peer.number, 0, 1)
        peer.mask_pending = False
        beat = Beat(self.cycle, peer.number, pair, [(EMPTY, 0, None), (EMPTY, 0, None)], False, "mask")
        self._send(peer, beat)
        return beat

    def _pending_tag_end(self, peer):
        """A window that ends at its tag and has issued all of its slots."""
        if peer.closing is not None or not peer.tag_ended:
            return None
        window = min(peer.tag_ended)
        if peer.staged and peer.staged[0].window <= window:
            return None
        return window

    def _packer(self):
        cycle = self.cycle
        pair = self.calendar[cycle % len(self.calendar)]
        self.pair = pair

        if cycle in self.reserved:
            peer_number = self.reserved.pop(cycle)
            self._issue_reserved(peer_number, pair)
            return

        ready = [peer for peer in self.peers
                 if peer.closing is not None and peer.closing.ready is not None
                 and peer.closing.ready <= cycle and not self._blocked(peer, pair)]
        if ready and self.credits > 0:
            self._issue_tag(min(ready, key=lambda peer: peer.closing.ready))
            return

        for offset in range(PEERS):
            peer = self.peers[(self.round_robin + offset) % PEERS]
            if peer.mask_pending and not self._blocked(peer, pair):
                self._issue_mask(peer, pair)
                return

        for offset in range(PEERS):
            number = (self.round_robin + offset) % PEERS
            peer = self.peers[number]
            if self._blocked(peer, pair):
                continue

            window = self._pending_tag_end(peer)
            if window is not None:
                first = self._close_slot(pair, cycle)
                if first is None:
                    continue
                self._start_close(peer, window, peer.tag_ended[window])
                self.last_close = cycle
                self.reserved[first] = number
                self._issue(peer, pair, ["flush", "flush"], "flush")
                self.round_robin = number + 1
                return

            if peer.mask_pending or self.credits <= 0:
                continue
            halves = self._data_halves(peer, pair, False)
            if halves == [None, None]:
                continue
            closes = any(isinstance(slot, Slot) and slot.last for slot in halves)
            if closes:
                first = self._close_slot(pair, cycle)
                if first is None:
                    continue
                self.last_close = cycle
                self.reserved[first] = number
            self._issue(peer, pair, halves, "data")
            self.round_robin = number + 1
            return

    # egress and credits

    def _egress(self):
        while self.pipeline and self.pipeline[0].cycle + EGRESS_LATENCY == self.cycle:
            beat = self.pipeline.popleft()
            self.peers[beat.peer].in_flight -= 1
            self.egress.append(beat)
            if self.link_returns_credits:
                self.credit_returns.append(self.cycle + CREDIT_RETURN)
        while self.credit_returns and self.credit_returns[0] + CREDIT_SEEN <= self.cycle:
            self.credit_returns.popleft()
            if self.credits == CREDIT_LIMIT:
                self.status["credit_overflow"] = 1
            else:
                self.credits += 1

    def _idle(self):
        for peer in self.peers:
            peer.idle = (not peer.enabled and not peer.staged and peer.closing is None
                         and not peer.tag_ended and peer.in_flight == 0
                         and not peer.mask_pending and not peer.in_transaction)

    def step(self):
        self._egress()
        self._ingress()
        self._packer()
        self._idle()
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drained(self):
        return (not self.offers and not self.pipeline and not self.reserved
                and all(not peer.staged and peer.closing is None and not peer.tag_ended
                        and not peer.mask_pending and not peer.window_slots
                        for peer in self.peers))

    def run_until_drained(self, limit=100000):
        for _ in range(limit):
            self.step()
            if self.drained():
                return
        raise RuntimeError("block did not drain")
