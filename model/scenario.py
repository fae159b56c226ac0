import random
from dataclasses import dataclass, field

from . import firmware
from .block import MIN_CREDITS, TAG_WAIT, Block

REKEY_QUIET = 600


@dataclass
class Epoch:
    key: bytes
    iv: bytes
    texts: list = field(default_factory=list)


@dataclass
class Scenario:
    seed: int
    epochs: dict = field(default_factory=dict)
    commands: list = field(default_factory=list)
    beats: list = field(default_factory=list)


def _transaction_beats(rng, slots, close, zero_last=False):
    beats = []
    remaining = slots
    while remaining:
        count = 2 if remaining >= 2 and rng.random() < 0.8 else 1
        mask = 0b11 if count == 2 else rng.choice((0b01, 0b10))
        remaining -= count
        ends = remaining == 0 and not zero_last
        beats.append([mask, ends, close and ends])
    if zero_last:
        beats.append([0b00, True, close])
    return beats


def generate(seed, peers=6, transactions=24, max_slots=5, close_rate=0.3,
             pauses=0, rekey=False, one_slot=False, zero_rate=0.0):
    """A random scenario: loads, enables and interleaved traffic of several peers.

    With zero_rate, that share of the transactions ends on a beat without a
    slot, and half of those have no slot at all.
    """
    rng = random.Random(seed)
    scenario = Scenario(seed)
    numbers = rng.sample(range(64), peers)

    for peer in numbers:
        epoch = Epoch(rng.randbytes(32), rng.randbytes(12))
        scenario.epochs[peer] = [epoch]
        for command in firmware.load_commands(peer, epoch.key, epoch.iv):
            scenario.commands.append((0, command, False))
        scenario.commands.append((0, (firmware.ENABLE, peer, 0, 0), False))

    paused = set(rng.sample(numbers, min(pauses, peers)))
    rekeyed = rng.choice(numbers) if rekey else None
    timeline = []
    for peer in numbers:
        time = 1 + rng.randrange(8)
        epochs = scenario.epochs[peer]
        for number in range(transactions):
            if peer in paused and number == transactions // 2:
                time += 300
            if peer == rekeyed and number == transactions // 2:
                time += 200
                scenario.commands.append((time, (firmware.DISABLE, peer, 0, 0), False))
                time += REKEY_QUIET
                epoch = Epoch(epochs[0].key if rng.random() < 0.5 else rng.randbytes(32),
                              rng.randbytes(12))
                epochs.append(epoch)
                for command in firmware.load_commands(peer, epoch.key, epoch.iv):
                    scenario.commands.append((time, command, True))
                scenario.commands.append((time, (firmware.ENABLE, peer, 0, 0), True))
                time += 100
            slots = 1 if one_slot else rng.randint(1, max_slots)
            close = rng.random() < close_rate
            zero_last = zero_rate > 0 and rng.random() < zero_rate
            if zero_last and rng.random() < 0.5:
                slots = 0
            for mask, last, closes in _transaction_beats(rng, slots, close, zero_last):
                texts = (rng.getrandbits(128), rng.getrandbits(128))
                for half in (0, 1):
                    if mask >> half & 1:
                        epochs[-1].texts.append(texts[half])
                timeline.append((time, peer, mask, last, closes, texts, len(epochs) > 1))
                time += 1 + rng.randrange(peers)
    timeline.sort(key=lambda beat: beat[0])
    scenario.beats = timeline
    scenario.commands.sort(key=lambda command: command[0])
    return scenario


def simulate(scenario, credits=MIN_CREDITS, tag_wait=TAG_WAIT, turnover_rule=True, limit=200000):
    """Run a scenario to the end.

    A load marked to wait is held until the peer reads idle, as firmware does,
    and a rekeyed peer's traffic waits for its enable, as the transaction
    layer does.
    """
    block = Block(credits=credits, tag_wait=tag_wait, turnover_rule=turnover_rule)
    beats = list(scenario.beats)
    commands = list(scenario.commands)
    while block.cycle < limit:
        while beats and not block.offers:
            time, peer, mask, last, close, texts, after_enable = beats[0]
            if time > block.cycle:
                break
            if after_enable and (not block.peers[peer].enabled or block.peers[peer].pending):
                break
            beats.pop(0)
            block.offer(peer, mask, last, close, texts, not_before=time)
        while commands and commands[0][0] <= block.cycle:
            _, (target, peer, load, round_number), wait_idle = commands[0]
            if wait_idle and not block.peers[peer].idle:
                break
            commands.pop(0)
            block.command(target, peer, load, round_number)
        block.step()
        if not commands and not beats and block.drained():
            return block
    raise RuntimeError(f"scenario {scenario.seed} did not drain in {limit} cycles")
