#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generates the Kortrijk-SPN replay cases
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import spn_model as model
from spn_model import IDLE, STRIPE_WIDTH, Beat, Config

CONFIG_FIELDS = 0x7FF | (1 << 16) | (1 << 17)


# ============================================================================
# Beat builders
# ============================================================================

def packet(hop, payload, sos=0, eor=0):
    return Beat(1, sos, eor, 1, hop, payload)


def config_packet(rng, height, bypass, reinject):
    reserved = rng.getrandbits(128) & ~CONFIG_FIELDS
    return packet(0, reserved | height | (bypass << 16) | (reinject << 17))


def junk_idle(rng):
    # Fields of an idle cycle are don't-care, so some gaps carry noise with
    # in_valid low to show that only beats count.
    return Beat(0, rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1),
                rng.getrandbits(16), rng.getrandbits(128))


def pack_guidance(affinity, row_offset, col_offset, measured=0):
    guide = 0
    for k in range(8):
        guide |= (affinity[k] & 0xFF) << (8 * k)
        guide |= (row_offset[k] & 0x7) << (64 + 6 * k)
        guide |= (col_offset[k] & 0x7) << (64 + 6 * k + 3)
    return guide | (measured << 112)


def stripe_beats(depths, guides):
    beats = []
    for row, (depth_row, guide_row) in enumerate(zip(depths, guides)):
        for col in range(STRIPE_WIDTH):
            beats.append(Beat(1, int(row == 0 and col == 0), int(col == STRIPE_WIDTH - 1),
                              0, depth_row[col], guide_row[col]))
    return beats


# ============================================================================
# Random fields
# ============================================================================

def random_affinity(rng, zero_rate=0.2):
    return [0 if rng.random() < zero_rate else rng.randint(-128, 127) for _ in range(8)]


def random_measured(rng, rate):
    return rng.randint(1, 0xFFFF) if rng.random() < rate else 0


def random_guidance(rng, measured_rate=0.1):
    if rng.random() < 0.03:
        affinity = [0] * 8
    else:
        affinity = random_affinity(rng)
    row_offset = [rng.randint(-4, 3) for _ in range(8)]
    col_offset = [rng.randint(-4, 3) for _ in range(8)]
    return pack_guidance(affinity, row_offset, col_offset, random_measured(rng, measured_rate))


def random_depths(rng, height):
    depths = []
    for row in range(height):
        base = rng.randint(2000, 60000)
        depth_row = []
        for col in range(STRIPE_WIDTH):
            if rng.random() < 0.25:
                depth_row.append(rng.randint(0, 0xFFFF))
            else:
                depth_row.append(min(max(base + 8 * col - 2048 + rng.randint(-500, 500), 0), 0xFFFF))
        depths.append(depth_row)
    return depths


def random_stripe(rng, height, measured_rate=0.1):
    depths = random_depths(rng, height)
    guides = [[random_guidance(rng, measured_rate) for _ in range(STRIPE_WIDTH)]
              for _ in range(height)]
    return stripe_beats(depths, guides)


# ============================================================================
# Edge stripes
# ============================================================================

NORTH_WEST = [-4, -3, -2]
SOUTH_EAST = [2, 3]


def edge_offsets(rng, pattern):
    if pattern == 0:
        return ([rng.choice(NORTH_WEST) for _ in range(8)],
                [rng.choice(NORTH_WEST) for _ in range(8)])
    if pattern == 1:
        return ([rng.choice(SOUTH_EAST) for _ in range(8)],
                [rng.choice(SOUTH_EAST) for _ in range(8)])
    if pattern == 2:
        row_offset = []
        col_offset = []
        for k in range(8):
            if k % 2:
                row_offset.append(rng.choice(NORTH_WEST))
                col_offset.append(rng.choice(SOUTH_EAST))
            else:
                row_offset.append(rng.choice(SOUTH_EAST))
                col_offset.append(rng.choice(NORTH_WEST))
        return row_offset, col_offset
    return ([rng.randint(-4, 3) for _ in range(8)],
            [rng.randint(-4, 3) for _ in range(8)])


def contrast_depths(rng, height, high):
    depths = []
    for _ in range(height):
        depth_row = []
        for _ in range(STRIPE_WIDTH):
            spike = rng.random() < 0.0625
            level_high = high != spike
            depth_row.append(rng.randint(0xFF00, 0xFFFF) if level_high else rng.randint(0, 0xFF))
        depths.append(depth_row)
    return depths


def is_tie(numerator, divisor):
    return divisor > 0 and (2 * abs(numerator)) % (2 * divisor) == divisor


def tie_affinity(rng, depths, row, col, row_offset, col_offset, config):
    # Small weights on two or three neighbours make a half-way quotient
    # likely. Give up after a bounded search and keep random weights.
    for _ in range(64):
        affinity = [0] * 8
        for k in rng.sample(range(8), rng.randint(2, 3)):
            affinity[k] = rng.choice([-4, -3, -2, -1, 1, 2, 3, 4])
        guidance = model.unpack_guidance(pack_guidance(affinity, row_offset, col_offset))
        numerator, divisor, _, _, _ = model.pixel_depth(depths, row, col, guidance, config)
        if is_tie(numerator, divisor):
            return affinity
    return random_affinity(rng)


def edge_stripe(rng, config, high):
    height = config.height
    depths = contrast_depths(rng, height, high)
    guides = []
    for row in range(height):
        guide_row = []
        for col in range(STRIPE_WIDTH):
            near_edge = col < 4 or col >= STRIPE_WIDTH - 4
            pattern = (row + col) % 4 if near_edge else rng.randrange(4)
            row_offset, col_offset = edge_offsets(rng, pattern)

            choice = rng.random()
            if choice < 0.15:
                affinity = tie_affinity(rng, depths, row, col, row_offset, col_offset, config)
            elif choice < 0.18:
                affinity = [0] * 8
            else:
                affinity = random_affinity(rng)

            guide_row.append(pack_guidance(affinity, row_offset, col_offset,
                                           random_measured(rng, 0.05)))
        guides.append(guide_row)
    return stripe_beats(depths, guides)


# ============================================================================
# Cases
# ============================================================================

def case_cfg_random(rng):
    beats = [config_packet(rng, height=4, bypass=0, reinject=1)]
    beats += random_stripe(rng, 4)
    return beats


def case_packets(rng):
    beats = []

    def forwarded(hop):
        return packet(hop, rng.getrandbits(128), rng.getrandbits(1), rng.getrandbits(1))

    def gap(length):
        beats.extend(junk_idle(rng) if rng.random() < 0.5 else IDLE for _ in range(length))

    # forwarded hops back to back
    hops = [1, 2, 3, 4, 5, 6, 7, 0xFFFF]
    rng.shuffle(hops)
    beats += [forwarded(hop) for hop in hops]
    gap(2)

    # H = 1, plain propagation
    beats.append(config_packet(rng, height=1, bypass=0, reinject=0))
    beats += random_stripe(rng, 1, measured_rate=0.2)

    # two configuring packets in a row, later one keeps H = 2
    beats.append(config_packet(rng, height=2, bypass=1, reinject=1))
    beats.append(config_packet(rng, height=0, bypass=0, reinject=1))
    beats.append(forwarded(1)._replace(sos=1, eor=1))
    gap(4)
    beats += random_stripe(rng, 2, measured_rate=0.2)

    # bypass with a consumed packet carrying flags
    beats.append(forwarded(rng.randint(1, 7)))
    gap(1)
    beats.append(config_packet(rng, height=1, bypass=1, reinject=0)._replace(sos=1))
    beats.append(forwarded(0xFFFF))
    beats += random_stripe(rng, 1, measured_rate=0.2)

    # H = 0 keeps the height, bypass ahead of reinject
    gap(7)
    beats.append(config_packet(rng, height=0, bypass=1, reinject=1))
    beats += random_stripe(rng, 1, measured_rate=0.2)

    # H = 0 with both off, packets on either side
    for hop in rng.sample(range(1, 8), 3):
        beats.append(forwarded(hop))
        gap(rng.randint(0, 3))
    beats.append(config_packet(rng, height=0, bypass=0, reinject=0)._replace(eor=1))
    gap(3)
    beats += random_stripe(rng, 1, measured_rate=0.2)

    # trailing packets
    beats.append(forwarded(0xFFFF))
    beats.append(config_packet(rng, height=7, bypass=0, reinject=1))
    gap(2)
    beats += [forwarded(hop) for hop in (7, 1)]
    return beats


def case_edges(rng):
    beats = []
    settings = [
        (1, 0, False),
        (2, 1, True),
        (3, 0, False),
        (5, 1, True),
    ]
    for height, reinject, high in settings:
        config = Config(bypass=0, reinject=reinject, height=height)
        beats.append(config_packet(rng, height, config.bypass, reinject))
        beats += edge_stripe(rng, config, high)
    return beats


CASES = [
    ("cfg_random", 1, case_cfg_random),
    ("packets",    2, case_packets),
    ("edges",      3, case_edges),
]


# ============================================================================
# Chain cases
# ============================================================================

CHAIN_INSTANCES = 6
CHAIN_SEED      = 6

# Bypass and reinject of each position, with bypass at position 2 and
# re-injection off at position 4
CHAIN_SETTINGS = [(0, 1), (0, 1), (1, 1), (0, 1), (0, 0), (0, 1)]

# Packets of hop count 6 and 7 pass every position and leave the chain with 0
# and 1, and 65535 leaves with 65529
CHAIN_EXIT_HOPS = [6, 7]

CHAIN_CASES = [
    ("chain_short", 8),
    ("chain_full",  64),
]


def case_chain(rng, height):
    hops = list(range(CHAIN_INSTANCES)) + CHAIN_EXIT_HOPS
    rng.shuffle(hops)
    beats = []
    for hop in hops:
        if hop < CHAIN_INSTANCES:
            bypass, reinject = CHAIN_SETTINGS[hop]
            beats.append(config_packet(rng, height, bypass, reinject)._replace(depth=hop))
        else:
            beats.append(packet(hop, rng.getrandbits(128)))
    beats += random_stripe(rng, height)
    beats.append(packet(0xFFFF, rng.getrandbits(128), sos=1, eor=1))
    return beats, hops


# ============================================================================
# Output
# ============================================================================

def summary(name, beats, outputs, trace):
    rules = Counter(result.rule for result in trace)
    ties = sum(1 for result in trace if result.rule == 4 and is_tie(result.numerator, result.divisor))
    low = sum(1 for result in trace
              if result.rule == 4 and result.centre + result.quotient < 0)
    high = sum(1 for result in trace
               if result.rule == 4 and result.centre + result.quotient > model.DEPTH_MAX)
    packets = sum(1 for beat in beats if beat.valid and beat.pkt)
    valid_out = sum(1 for beat in outputs if beat.valid)
    return (f"{name:<12} cycles {len(beats):>6}  packets {packets:>3}  out beats {valid_out:>6}  "
            f"rules {rules[1]}/{rules[2]}/{rules[3]}/{rules[4]}  "
            f"ties {ties}  clamp low {low}  clamp high {high}")


def chain_summary(name, beats, outputs, hops):
    packets = sum(1 for beat in beats if beat.valid and beat.pkt)
    valid_out = sum(1 for beat in outputs if beat.valid)
    order = " ".join(str(hop) for hop in hops)
    return (f"{name:<12} cycles {len(beats):>6}  packets {packets:>3}  out beats {valid_out:>6}  "
            f"instances {CHAIN_INSTANCES}  seed {CHAIN_SEED}  hop order {order}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Kortrijk-SPN replay cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases",
                        help="output folder (default tests/cases)")
    args = parser.parse_args(argv)

    args.out.mkdir(parents=True, exist_ok=True)
    for name, seed, build in CASES:
        rng = random.Random(seed)
        beats = build(rng)
        trace = []
        outputs = model.run_instance(beats, trace=trace)
        model.write_input_hex(args.out / f"{name}.in.hex", beats)
        model.write_output_hex(args.out / f"{name}.out.hex", outputs)
        print(summary(name, beats, outputs, trace))

    for name, height in CHAIN_CASES:
        rng = random.Random(CHAIN_SEED)
        beats, hops = case_chain(rng, height)
        outputs = model.run_chain(beats, CHAIN_INSTANCES)[-1]
        model.write_input_hex(args.out / f"{name}.in.hex", beats)
        model.write_output_hex(args.out / f"{name}.out.hex", outputs)
        print(chain_summary(name, beats, outputs, hops))


if __name__ == "__main__":
    main()
