#!/usr/bin/env python3
"""Write the recovery test cases of tests/cases from the reference model."""

import argparse
import filecmp
import functools
import itertools
import sys
import tempfile
import textwrap
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tgr_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Channel
AMPLITUDE = 40
COUPLING_LEFT = 0.25
COUPLING_RIGHT = 0.20
CORRECTION = 0.5


# Tiles

def codeword(rng):
    """Random bits that satisfy every row and column check."""
    bits = rng.randint(0, 2, size=(model.TRACKS, model.STRIPES, model.STRIPE_WORDS, model.WORD_SIZE))
    bits[:3, :, 15, :] = np.bitwise_xor.reduce(bits[:3, :, :15, :], axis=2)
    bits[3] = bits[0] ^ bits[1] ^ bits[2]
    return bits.reshape(model.TRACKS, model.POSITIONS)


def read_back(bits, rng, sigma, amplitude=AMPLITUDE):
    """Soft values of a codeword with interference from the neighbouring tracks and noise."""
    symbols = amplitude * (1 - 2 * bits.astype(float))
    interference = np.zeros_like(symbols)
    interference[1:] += COUPLING_LEFT * symbols[:-1]
    interference[:-1] += COUPLING_RIGHT * symbols[1:]
    noise = sigma * rng.standard_normal(symbols.shape)
    return model.sat(np.rint(symbols + interference + noise)).astype(np.int64)


def matched_tables():
    """ITI tables that take out CORRECTION of the interference seen by each track.

    Edge tracks see their one neighbour in both index bits, so their entries
    with two different neighbour bits are never used and are left at zero.
    """
    tables = np.zeros((model.TRACKS, model.TABLE_SIZE), dtype=np.int64)
    for track in range(model.TRACKS):
        for x in range(model.TABLE_SIZE):
            left = 1 - 2 * ((x >> 2) & 1)
            right = 1 - 2 * (x & 1)
            if track == 0:
                seen = COUPLING_RIGHT * right if left == right else 0.0
            elif track == model.TRACKS - 1:
                seen = COUPLING_LEFT * left if left == right else 0.0
            else:
                seen = COUPLING_LEFT * left + COUPLING_RIGHT * right
            tables[track, x] = int(np.rint(-CORRECTION * AMPLITUDE * seen))
    return tables


def rng_for(seed):
    # The legacy generator keeps its stream across NumPy releases, which
    # Generator does not promise, and the case files must not change.
    return np.random.RandomState(seed)


def noisy_tile(seed, sigma):
    rng = rng_for(seed)
    return read_back(codeword(rng), rng, sigma), matched_tables()


def zero_tile(seed, sigma):
    """All-zero channel with random tables of -24 to 24."""
    rng = rng_for(seed)
    tables = rng.randint(-24, 25, size=(model.TRACKS, model.TABLE_SIZE))
    return np.zeros((model.TRACKS, model.POSITIONS), dtype=np.int64), tables


SATURATED_ERROR_RATE = 1 / 512


def saturated_tile(seed, sigma):
    """Codeword at full scale with a few positions inverted, still at full scale."""
    rng = rng_for(seed)
    bits = codeword(rng)
    errors = rng.random_sample(bits.shape) < SATURATED_ERROR_RATE
    symbols = np.where(bits ^ errors, -model.SOFT_MAX, model.SOFT_MAX)
    return symbols.astype(np.int64), matched_tables()


FULL_SCALE_STRIPES = (2, 9)
SMALL_STRIPES = (5, 12)


def mixed_magnitude_tile(seed, sigma):
    """Noisy tile with two stripes at full scale and two of small values.

    The full-scale stripes have alternating track signs, so every neighbour
    has the opposite sign, the matched offsets push the channel further out
    and L' stays at 127. That puts 127 into the scale in iteration 0.

    In the small stripes tracks 2 and 3 are the inverse of tracks 0 and 1,
    which keeps every check and gives each inner track two neighbours of
    opposite sign, so its offsets are only -1 or 1. We pick L' directly
    (magnitudes 1 to 8 on the inner tracks, 6 to 12 on the edge tracks,
    signs of the codeword) and store L = L' - T[x]. Where that would turn a
    -1 into a zero channel value, which reads as positive, L = L' instead.
    """
    rng = rng_for(seed)
    bits = codeword(rng)
    grouped = model.as_stripes(bits)
    for stripe in SMALL_STRIPES:
        grouped[2:, stripe] = 1 - grouped[:2, stripe]
    channel = read_back(bits, rng, sigma)
    tables = matched_tables()

    values = model.as_stripes(channel)
    for stripe in FULL_SCALE_STRIPES:
        for track in range(model.TRACKS):
            values[track, stripe] = model.SOFT_MAX if track % 2 == 0 else -model.SOFT_MAX

    signs = 1 - 2 * grouped
    offsets = model.as_stripes(tables[np.arange(model.TRACKS)[:, None], model.iti_index(bits)])
    for stripe in SMALL_STRIPES:
        target = np.empty_like(signs[:, stripe])
        target[1:3] = rng.randint(1, 9, size=target[1:3].shape)
        target[0::3] = rng.randint(6, 13, size=target[0::3].shape)
        target *= signs[:, stripe]
        stored = target - offsets[:, stripe]
        wrong_sign = (stored < 0) != (target < 0)
        values[:, stripe] = np.where(wrong_sign, target, stored)
    return channel, tables


# An edge track reads its one neighbour in both index bits, so only entries
# 0, 2, 5 and 7 are used. The others hold distinct values to expose a wrong
# index.
EDGE_TABLES = {
    0: [4, -77, -128, 55, -66, 127, 33, -4],
    3: [127, 91, -60, -38, 17, 60, -101, -128],
}


def edge_extreme_tile(seed, sigma):
    channel, tables = noisy_tile(seed, sigma)
    for track, entries in EDGE_TABLES.items():
        tables[track] = entries
    return channel, tables


def move_word(channel, word, target):
    """Swap the stripes of two words, then the two words inside their stripe.

    Both swaps map every row and column check onto another, so recovery
    runs the same way with the positions renamed.
    """
    order = np.arange(model.WORDS)
    stripe = word // model.STRIPE_WORDS
    target_stripe = target // model.STRIPE_WORDS
    stripes = order.reshape(model.STRIPES, model.STRIPE_WORDS)
    stripes[[stripe, target_stripe]] = stripes[[target_stripe, stripe]]
    member = word % model.STRIPE_WORDS
    target_member = target % model.STRIPE_WORDS
    stripes[target_stripe, [member, target_member]] = stripes[target_stripe, [target_member, member]]
    words = channel.reshape(model.TRACKS, model.WORDS, model.WORD_SIZE)
    return words[:, order, :].reshape(model.TRACKS, model.POSITIONS)


def flip_at_turn_tile(seed, sigma):
    """Noisy tile whose first flip after convergence is moved into the word read first at the turn."""
    channel, tables = noisy_tile(seed, sigma)
    outcome = run(channel, tables, model.MAX_LIMIT)
    if not outcome.converged or not len(outcome.flips_after):
        return channel, tables
    word = outcome.flips_after[0][1] // model.WORD_SIZE
    return move_word(channel, word, first_word(outcome.iterations)), tables


# Tiles for single-message faults
#
# A tile that converges a few iterations later corrects a wrong message, so
# these tiles stop before they converge or never converge, and some place
# posteriors exactly at the decision threshold.

LANES = 8
LOUD_AMPLITUDE = 100
LOUD_OFFSET = 100
RANDOM_OFFSET = 40


def random_tables(rng, largest):
    return rng.randint(-largest, largest + 1, size=(model.TRACKS, model.TABLE_SIZE))


def noisy_random_tables_tile(seed, sigma):
    """Noisy tile with random tables, so that the table entries differ in every bit."""
    rng = rng_for(seed)
    return read_back(codeword(rng), rng, sigma), random_tables(rng, RANDOM_OFFSET)


def loud_tile(seed, sigma):
    """Noisy tile at a large amplitude with large offsets, so that L + T saturates often."""
    rng = rng_for(seed)
    return read_back(codeword(rng), rng, sigma, LOUD_AMPLITUDE), random_tables(rng, LOUD_OFFSET)


STRONG_LEVELS = (64, 128)
DISPUTED_WEAK = (1, 31)
DISPUTED_MODERATE = (20, 64)


def disputed_rows_tile(seed, sigma, weak_share):
    """Codeword at magnitudes 64 to 127 with one disputed column per stripe and byte.

    In the disputed column one track is wrong at 64 to 127. Either one other
    track is weak, which leaves its row with a single small member, or the
    other three are moderate. Row minima of 64 and more therefore meet
    members that only those minima can correct. The tables are zero.
    """
    rng = rng_for(seed)
    bits = model.as_stripes(codeword(rng))
    signs = 1 - 2 * bits
    values = signs * rng.randint(*STRONG_LEVELS, size=signs.shape)
    for stripe in range(model.STRIPES):
        for byte in range(model.WORD_SIZE):
            word = rng.randint(model.STRIPE_WORDS)
            tracks = rng.permutation(model.TRACKS)
            wrong = tracks[0]
            values[wrong, stripe, word, byte] = -signs[wrong, stripe, word, byte] * rng.randint(*STRONG_LEVELS)
            if rng.random_sample() < weak_share:
                weak = tracks[1]
                values[weak, stripe, word, byte] = (1 - 2 * rng.randint(2)) * rng.randint(*DISPUTED_WEAK)
            else:
                for track in tracks[1:]:
                    values[track, stripe, word, byte] = signs[track, stripe, word, byte] * rng.randint(*DISPUTED_MODERATE)
    tables = np.zeros((model.TRACKS, model.TABLE_SIZE), dtype=np.int64)
    return values.reshape(model.TRACKS, model.POSITIONS), tables


# Sums L + T placed at the threshold. The negative ones below -127 and the
# ones at -128 + 2^b meet every input of the negative saturation, the
# positive ones the positive saturation.
THRESHOLD_SUMS = (-128, -126, -124, -120, -112, -96, -64, -160, -150, -20, 128, 160, 150, 127, 64, 20)

# Each track reaches two entries for either sign of its own decision, one
# low and one high, which gives every listed sum a channel value.
THRESHOLD_TABLES = (
    (38, 0, -38, 0, 0, -10, 0, 10),
    (38, 5, -38, -5, -10, -30, 10, 30),
    (30, -10, -30, 10, 5, 38, -5, -38),
    (-10, 0, 10, 0, 0, 38, 0, -38),
)
STRONG = 127


def unscale(scaled):
    """A magnitude m with scale(m) = scaled, for scaled up to 95."""
    return scaled + scaled // 3


def iti_entry(negative, track):
    """Table index of a track from the decisions of one column."""
    left = negative[1] if track == 0 else negative[track - 1]
    right = negative[2] if track == model.TRACKS - 1 else negative[track + 1]
    return 4 * left + 2 * negative[track] + right


def channel_for(adjusted, offset):
    """Channel value L with L + offset = adjusted and the sign of adjusted, or None."""
    value = adjusted - offset
    if -127 <= value <= 127 and value != 0 and (value < 0) == (adjusted < 0):
        return value
    return None


def parity_word(bits, stripe, byte):
    """Restore the row parity word and the parity track of one stripe and byte."""
    bits[:3, stripe, model.STRIPE_WORDS - 1, byte] = np.bitwise_xor.reduce(bits[:3, stripe, :-1, byte], axis=1)
    bits[3, stripe, :, byte] = np.bitwise_xor.reduce(bits[:3, stripe, :, byte], axis=0)


def place_threshold_targets(rng, bits, tables, stripe, byte, target_sum):
    """Pick one target word per track and set the codeword bits of its column.

    The target's decision in iteration 0 is wrong, and the bits of its
    neighbours choose the table entry, so a column is picked whose entry
    gives a channel value for target_sum. Word 15 holds the row parity and
    is never a target.
    """
    negative = target_sum < 0
    words = rng.permutation(model.STRIPE_WORDS - 1)[:model.TRACKS]
    chosen = {}
    for track, word in zip(range(model.TRACKS), words):
        for pattern in rng.permutation(8):
            column = np.array([(pattern >> 2) & 1, (pattern >> 1) & 1, pattern & 1, 0])
            column[3] = column[0] ^ column[1] ^ column[2]
            if column[track] != (0 if negative else 1):
                continue
            decisions = column.copy()
            decisions[track] ^= 1
            value = channel_for(target_sum, tables[track, iti_entry(decisions, track)])
            if value is not None:
                bits[:3, stripe, word, byte] = column[:3]
                chosen[track] = (word, value)
                break
        else:
            return None
    parity_word(bits, stripe, byte)
    return chosen


def threshold_tile(seed, sigma):
    """Tile whose iteration-1 posteriors sit exactly at the threshold, 1,024 of them.

    Every stripe and byte gets one wrong word in each track (a target). Its
    L + T in iteration 1 is one of THRESHOLD_SUMS, and its column and row
    messages, which come from iteration 0 alone, add up to the opposite, so
    the posterior is 0 (stripes 0 to 7) or -1 (stripes 8 to 15). A larger
    or smaller value anywhere on the way flips the decision. Every other
    position is strong, except one word in each target's column and one in
    its row, which set the two minima. Bytes l and l + 8 take the sums in
    opposite halves, so lane l sees every sum at 0 and at -1. LIMIT must be 2.
    """
    rng = rng_for(seed)
    bits = model.as_stripes(codeword(rng)).copy()
    tables = np.array(THRESHOLD_TABLES, dtype=np.int64)
    plans = []
    for stripe in range(model.STRIPES):
        offset = -(stripe // 8)
        for byte in range(model.WORD_SIZE):
            target_sum = THRESHOLD_SUMS[(stripe + byte) % len(THRESHOLD_SUMS)]
            for _ in range(20):
                chosen = place_threshold_targets(rng, bits, tables, stripe, byte, target_sum)
                plan = chosen and threshold_plan(rng, bits, tables, stripe, byte, target_sum, offset, chosen)
                if plan:
                    break
            else:
                raise ValueError(f"no threshold plan for stripe {stripe}, byte {byte}")
            plans.append((stripe, byte, plan))
    values = (1 - 2 * bits) * STRONG
    for stripe, byte, plan in plans:
        for (track, word), value in plan.items():
            values[track, stripe, word, byte] = value
    return values.reshape(model.TRACKS, model.POSITIONS), tables


def threshold_plan(rng, bits, tables, stripe, byte, target_sum, offset, chosen):
    """Channel values of the targets and of the words that set their minima."""
    signs = 1 - 2 * bits
    adjusted = int(model.sat(target_sum))
    total = offset - adjusted if target_sum < 0 else adjusted - offset
    column_minimum = unscale((total + 1) // 2)
    row_minimum = unscale(total // 2)
    plan = {(track, word): value for track, (word, value) in chosen.items()}
    free = [word for word in range(model.STRIPE_WORDS) if word not in [w for w, _ in chosen.values()]]
    for track, (word, _) in chosen.items():
        decisions = bits[:, stripe, word, byte].copy()
        decisions[track] ^= 1
        for other in rng.permutation(model.TRACKS):
            if other == track:
                continue
            entry = tables[other, iti_entry(decisions, other)]
            value = channel_for(int(signs[other, stripe, word, byte]) * column_minimum, entry)
            if value is not None:
                plan[(other, word)] = value
                break
        else:
            return None
        for word in rng.permutation(free):
            if (track, word) in plan:
                continue
            entry = tables[track, iti_entry(bits[:, stripe, word, byte], track)]
            value = channel_for(int(signs[track, stripe, word, byte]) * row_minimum, entry)
            if value is not None:
                plan[(track, word)] = value
                break
        else:
            return None
    return plan


# Turn tiles
#
# The first word of an iteration takes its row message from the check state
# that the last word of the iteration before is still updating. In these
# tiles every check of the last stripe ends with its min1 at one word of
# TURN_WORDS, and word 0 of one track per byte has a posterior that flips
# if word 0 is taken for the min1 member, or the min1 member for word 0.

TURN_WORDS = (8, 4, 2, 1)
TURN_SECOND = {8: 13, 4: 9, 2: 7, 1: 6}
TURN_LEVELS = (
    ((5, 15), (8, 16), (50, 80)),
    ((5, 15), (1, 8), (16, 32)),
    ((5, 15), (1, 8), (30, 50)),
    ((30, 50), (8, 16), (50, 80)),
    ((5, 15), (1, 8), (50, 80)),
)
TURN_ATTEMPTS = 12


def turn_plan(limit):
    """Track and min1 word of the target in each byte, shifted per limit so that the tiles differ."""
    targets = []
    for byte in range(model.WORD_SIZE):
        lane_and_part = byte % LANES + byte // LANES
        track = (lane_and_part + 2 - limit) % model.TRACKS
        word = TURN_WORDS[(byte // 4 + limit + 1) % len(TURN_WORDS)]
        targets.append((track, word))
    return targets


def turn_stripe_values(rng, bits, targets, levels):
    """A strong stripe with a weak column at the min1 word, a weaker second one, and moderate word 0."""
    moderate, weak, second = levels
    signs = 1 - 2 * bits
    values = signs * STRONG
    for byte, (target, word) in enumerate(targets):
        for track in range(model.TRACKS):
            values[track, word, byte] = signs[track, word, byte] * rng.randint(*weak)
            values[track, TURN_SECOND[word], byte] = signs[track, TURN_SECOND[word], byte] * rng.randint(*second)
            if track != target:
                values[track, 0, byte] = signs[track, 0, byte] * rng.randint(*moderate)
    return values


def turn_flips(stripes, tables, final, targets):
    """For each stripe and byte, whether the role swap at word 0 flips its final decision."""
    channel = np.asarray(stripes).reshape(model.TRACKS, model.POSITIONS)
    for step in model.iterate(channel, tables):
        if step.number == final - 1:
            before = step
        if step.number == final:
            break
    posterior = model.sat(channel + step.offsets) + before.column + before.row
    posterior = model.as_stripes(posterior)
    row = model.as_stripes(before.row)
    state = before.row_state
    flips = np.zeros((model.STRIPES, model.WORD_SIZE), dtype=bool)
    for stripe in range(model.STRIPES):
        for byte, (track, word) in enumerate(targets):
            index = state.index[track, stripe, byte]
            low = model.scale(state.min1[track, stripe, byte])
            high = model.scale(state.min2[track, stripe, byte])
            message = row[track, stripe, 0, byte]
            if index != word or low == high or message == 0:
                continue
            swapped = posterior[track, stripe, 0, byte] - message + np.sign(message) * high
            flips[stripe, byte] = (posterior[track, stripe, 0, byte] < 0) != (swapped < 0)
    return flips


def turn_tile(seed, sigma, limit):
    """Noisy tile whose last stripe before the final iteration is a turn stripe.

    For each byte the channel value of the target at word 0 is searched over
    every value, 16 at a time: stripes do not interact, so each stripe of a
    trial tile holds one candidate.
    """
    rng = rng_for(seed)
    bits = model.as_stripes(codeword(rng))
    targets = turn_plan(limit)
    tables = matched_tables()
    final = limit - 1
    turn = np.zeros((model.TRACKS, model.STRIPE_WORDS, model.WORD_SIZE), dtype=np.int64)
    pending = list(range(model.WORD_SIZE))
    candidates = [value for value in range(-127, 128) if value != 0]
    for attempt in range(TURN_ATTEMPTS):
        stripe = turn_stripe_values(rng, bits[:, attempt], targets, TURN_LEVELS[attempt % len(TURN_LEVELS)])
        found = {}
        for start in range(0, len(candidates), model.STRIPES):
            trial = np.repeat(stripe[:, None], model.STRIPES, axis=1)
            chunk = candidates[start:start + model.STRIPES]
            for index, value in enumerate(chunk):
                for byte in pending:
                    trial[targets[byte][0], index, 0, byte] = value
            flips = turn_flips(trial, tables, final, targets)
            for index, value in enumerate(chunk):
                for byte in pending:
                    if flips[index, byte]:
                        found.setdefault(byte, []).append(value)
        for byte, values in found.items():
            turn[:, :, byte] = stripe[:, :, byte]
            turn[targets[byte][0], 0, byte] = values[len(values) // 2]
        pending = [byte for byte in pending if byte not in found]
        if not pending:
            break
    for byte in pending:
        turn[:, :, byte] = stripe[:, :, byte]
    channel = model.as_stripes(read_back(codeword(rng), rng, sigma)).copy()
    channel[:, last_stripe(final - 1)] = turn
    return channel.reshape(model.TRACKS, model.POSITIONS), tables


# Outcome of a case

@dataclass
class Outcome:
    decisions: np.ndarray
    iterations: int
    converged: bool
    history: list
    flips_after: np.ndarray = None
    scale_inputs: dict = field(default_factory=dict)
    last_word_min1: list = field(default_factory=list)
    zero_posteriors: int = 0
    extreme_offsets: int = 0
    coverage: dict = field(default_factory=dict)
    min1_words: np.ndarray = None


def last_stripe(number):
    return model.STRIPES - 1 if number % 2 == 0 else 0


def lanes_and_tracks(mask):
    """Where a property of (track, ..., byte) data occurs, as tracks x lanes (lane = byte mod LANES)."""
    per_byte = np.asarray(mask).reshape(model.TRACKS, -1, model.WORD_SIZE).any(axis=1)
    return per_byte.reshape(model.TRACKS, model.WORD_SIZE // LANES, LANES).any(axis=1)


def row_message_magnitudes(state):
    """Unscaled magnitude of the row message of every position: min2 for the min1 member, else min1."""
    member = np.arange(model.STRIPE_WORDS)[None, None, :, None] == state.index[:, :, None, :]
    chosen = np.where(member, state.min2[:, :, None, :], state.min1[:, :, None, :])
    return chosen.reshape(model.TRACKS, model.POSITIONS)


COVERAGE = (
    "L + T above 127",
    "L + T below -127",
    "column message of 32 or more",
    "column message of 64 or more",
    "row message of 32 or more",
    "row message of 64 or more",
    "tie of min1 and min2",
    "final posterior of 0 or -1",
)


def cover(outcome, step, previous, channel, last):
    """Adds the properties of one iteration to the outcome's coverage."""
    sums = channel + step.offsets
    found = {
        "L + T above 127": sums > model.SOFT_MAX,
        "L + T below -127": sums < -model.SOFT_MAX,
    }
    if not last:
        row = row_message_magnitudes(step.row_state)
        found["column message of 32 or more"] = step.column_minimum >= 32
        found["column message of 64 or more"] = step.column_minimum >= 64
        found["row message of 32 or more"] = row >= 32
        found["row message of 64 or more"] = row >= 64
        found["tie of min1 and min2"] = step.row_state.min1 == step.row_state.min2
        for word in range(model.STRIPE_WORDS):
            outcome.min1_words[:, :, word] |= lanes_and_tracks(step.row_state.index == word)
    if last and previous is not None:
        posterior = model.sat(sums) + previous.column + previous.row
        found["final posterior of 0 or -1"] = (posterior == 0) | (posterior == -1)
    for name, mask in found.items():
        outcome.coverage[name] |= lanes_and_tracks(mask)


def run(channel, tables, limit):
    """Recover a tile, and run one iteration more to see what would have changed."""
    decisions, iterations, converged, history = model.recover(channel, tables, limit)
    outcome = Outcome(decisions, iterations, converged, history)
    outcome.coverage = {name: np.zeros((model.TRACKS, LANES), dtype=bool) for name in COVERAGE}
    outcome.min1_words = np.zeros((model.TRACKS, LANES, model.STRIPE_WORDS), dtype=bool)
    inputs = {"column": set(), "row min1": set(), "row min2": set()}
    previous = None
    for step in model.iterate(channel, tables):
        if step.number == iterations:
            outcome.flips_after = np.argwhere(step.decisions != history[-1].astype(bool))
            break
        cover(outcome, step, previous, channel, step.number == iterations - 1)
        previous = step
        inputs["column"].update(np.unique(step.column_minimum).tolist())
        inputs["row min1"].update(np.unique(step.row_state.min1).tolist())
        inputs["row min2"].update(np.unique(step.row_state.min2).tolist())
        outcome.zero_posteriors += int((step.posterior == 0).sum())
        outcome.extreme_offsets += int(((step.offsets == -128) | (step.offsets == 127)).sum())

        # last member of a check in the iteration's last stripe holds its unique min1
        state = step.row_state
        stripe = last_stripe(step.number)
        unique = state.min1[:, stripe] < state.min2[:, stripe]
        last = state.index[:, stripe] == model.STRIPE_WORDS - 1
        outcome.last_word_min1.append(int((unique & last).sum()))
    outcome.scale_inputs = inputs
    return outcome


def first_word(number):
    """Word address that iteration `number` reads first."""
    return model.STRIPE_WORDS * last_stripe(number - 1)


# Requirements of the cases

B4_MAGNITUDES = set(range(1, 8)) | {127}


def iterations_between(low, high, converged=True):
    def accept(outcome, channel, tables):
        if outcome.converged != converged:
            return f"converged is {outcome.converged}"
        if not low <= outcome.iterations <= high:
            return f"{outcome.iterations} iterations, wanted {low} to {high}"
        return None
    return accept


def never_converges(outcome, channel, tables):
    if outcome.converged:
        return "converges"
    if model.recover(channel, tables, model.MAX_LIMIT)[2]:
        return f"converges with LIMIT {model.MAX_LIMIT}"
    return None


def flips_at_turn(outcome, channel, tables):
    if not outcome.converged:
        return "does not converge"
    word = first_word(outcome.iterations)
    flipped_words = set((outcome.flips_after[:, 1] // model.WORD_SIZE).tolist())
    if word not in flipped_words:
        return f"no flip in word {word}"
    return None


def min1_at_both_turns(outcome, channel, tables):
    if outcome.iterations < 3:
        return f"only {outcome.iterations} iterations"
    even = sum(outcome.last_word_min1[0::2])
    odd = sum(outcome.last_word_min1[1::2])
    if not even or not odd:
        return "no unique min1 in the last word of both turn directions"
    return None


def small_and_full_magnitudes(outcome, channel, tables):
    if not outcome.converged or outcome.iterations < 3:
        return f"{outcome.iterations} iterations, converged {outcome.converged}"
    for kind, magnitudes in outcome.scale_inputs.items():
        missing = B4_MAGNITUDES - magnitudes
        if missing:
            return f"{kind} misses {sorted(missing)}"
    return None


def zero_ties(outcome, channel, tables):
    if (tables[:, 0] == tables[:, 7]).any():
        return "a table does not tell a zero from a negative channel value"
    if outcome.iterations < 3 or not outcome.zero_posteriors:
        return "too short or no zero posterior"
    return None


def all_of(*requirements):
    def accept(outcome, channel, tables):
        for requirement in requirements:
            reason = requirement(outcome, channel, tables)
            if reason:
                return reason
        return None
    return accept


def everywhere(*names, every_min1_word=False):
    """Each named property occurs in every lane and track."""
    def accept(outcome, channel, tables):
        for name in names:
            missing = np.argwhere(~outcome.coverage[name])
            if len(missing):
                track, lane = missing[0]
                return f"no {name} in lane {lane}, track {track}"
        if every_min1_word and not outcome.min1_words.all():
            track, lane, word = np.argwhere(~outcome.min1_words)[0]
            return f"min1 never at word {word} in lane {lane}, track {track}"
        return None
    return accept


def threshold_posteriors(channel, tables):
    """L + T and the full posterior of iteration 1."""
    first, second = itertools.islice(model.iterate(channel, tables), 2)
    sums = channel + second.offsets
    return sums, model.sat(sums) + first.column + first.row


def sums_at_threshold(outcome, channel, tables):
    if outcome.iterations != 2:
        return f"{outcome.iterations} iterations, wanted 2"
    sums, posterior = threshold_posteriors(channel, tables)
    for target_sum in THRESHOLD_SUMS:
        for level in (0, -1):
            missing = np.argwhere(~lanes_and_tracks((sums == target_sum) & (posterior == level)))
            if len(missing):
                track, lane = missing[0]
                return f"L + T = {target_sum} never gives a posterior of {level} in lane {lane}, track {track}"
    return None


def turn_flips_everywhere(outcome, channel, tables):
    limit = outcome.iterations
    if outcome.converged:
        return "converges"
    flips = turn_flips(channel, tables, limit - 1, turn_plan(limit))[last_stripe(limit - 2)]
    if not flips.all():
        return f"byte {int(np.argmin(flips))} does not flip at the turn"
    return None


# Cases

@dataclass
class Case:
    name: str
    build: Callable
    seed: int
    sigma: float | None
    limit: int
    accept: Callable
    covers: str


STOPPED_EARLY = all_of(never_converges, everywhere("tie of min1 and min2", "final posterior of 0 or -1"))
STOPPED_LATE = all_of(never_converges, everywhere("tie of min1 and min2", "final posterior of 0 or -1",
                                                  every_min1_word=True))
NEVER_SETTLES = all_of(never_converges, everywhere("tie of min1 and min2", every_min1_word=True))
STRONG_MESSAGES = all_of(never_converges, everywhere("column message of 64 or more", "row message of 64 or more"))

# Seeds are the first that serve each case, searched with --search from a
# start of 100 times the case's row number, so that no two tiles share one.
CASES_MADE = [
    Case("converge_first", noisy_tile, 100, 7, 16, iterations_between(1, 1),
         "every check holds after iteration 0"),
    Case("converge_second", noisy_tile, 200, 10, 8, iterations_between(2, 2),
         "converges in iteration 1"),
    Case("converge_at_limit", noisy_tile, 321, 12, 4, iterations_between(4, 4),
         "converges in the iteration that reaches LIMIT"),
    Case("converge_late", noisy_tile, 405, 14, 16, iterations_between(8, 12),
         "converges after eight or more iterations"),
    Case("stuck_limit_1", noisy_tile, 500, 20, 1, never_converges,
         "never converges, stopped by LIMIT 1"),
    Case("stuck_limit_16", noisy_tile, 600, 17, 16, never_converges,
         "never converges, stopped by LIMIT 16"),
    Case("flip_after_converge", flip_at_turn_tile, 717, 13, 16, flips_at_turn,
         "decisions would flip in the first word of the next iteration"),
    Case("last_word_min1", noisy_tile, 800, 12, 16, min1_at_both_turns,
         "the last word of an iteration holds a unique min1"),
    Case("small_magnitudes", mixed_magnitude_tile, 900, 12, 16, small_and_full_magnitudes,
         "magnitudes 1 to 7 and 127 into the scale"),
    Case("edge_iti_extremes", edge_extreme_tile, 1001, 10, 16, iterations_between(4, 16),
         "offsets of -128 and 127 at the edge tracks"),
    Case("all_zero", zero_tile, 1105, None, 16, zero_ties,
         "all channel values zero, ties in every check"),
    Case("all_saturated", saturated_tile, 1207, None, 16, iterations_between(4, 16),
         "all channel values -127 or 127"),
    Case("workload_0", noisy_tile, 1300, 11, 16, iterations_between(2, 2),
         "workload tile"),
    Case("workload_1", noisy_tile, 1400, 11, 16, iterations_between(3, 3),
         "workload tile"),
    Case("workload_2", noisy_tile, 1582, 12, 16, iterations_between(4, 4),
         "workload tile"),
    Case("workload_3", noisy_tile, 1656, 13, 16, iterations_between(6, 6),
         "workload tile"),
    Case("noisy_limit_3", noisy_tile, 1700, 45, 3, STOPPED_EARLY,
         "stopped by LIMIT 3 far from convergence"),
    Case("noisy_limit_8", noisy_random_tables_tile, 1800, 45, 8, STOPPED_LATE,
         "stopped by LIMIT 8, random tables"),
    Case("noisy_limit_16", noisy_tile, 1918, 30, 16, NEVER_SETTLES,
         "never converges, stopped by LIMIT 16"),
    Case("loud_limit_16", loud_tile, 2005, 60, 16,
         all_of(never_converges, everywhere("L + T above 127", "L + T below -127",
                                            "column message of 64 or more", "row message of 64 or more")),
         "amplitude 100 and offsets up to 100, L + T saturates"),
    Case("disputed_rows", functools.partial(disputed_rows_tile, weak_share=1.0), 2100, None, 16,
         STRONG_MESSAGES, "strong rows with one wrong member, weak columns"),
    Case("disputed_rows_mixed", functools.partial(disputed_rows_tile, weak_share=0.5), 2200, None, 16,
         STRONG_MESSAGES, "strong rows with one wrong member, weak or moderate columns"),
    Case("threshold_limit_2", threshold_tile, 2300, None, 2, sums_at_threshold,
         "1,024 posteriors at 0 or -1 in iteration 1"),
    Case("turn_limit_2", functools.partial(turn_tile, limit=2), 2400, 45, 2, turn_flips_everywhere,
         "word 0 at the turn decided by the min1 member"),
    Case("turn_limit_3", functools.partial(turn_tile, limit=3), 2500, 45, 3, turn_flips_everywhere,
         "word 0 at the turn decided by the min1 member"),
    Case("turn_limit_4", functools.partial(turn_tile, limit=4), 2600, 45, 4, turn_flips_everywhere,
         "word 0 at the turn decided by the min1 member"),
]


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(folder, name, channel, tables, limit, outcome):
    (folder / f"{name}.image.hex").write_text(hex_lines(model.image_beats(channel), 32))
    config = [limit - 1] + [model.table_word(table) for table in tables]
    (folder / f"{name}.config.hex").write_text(hex_lines(config[:1], 1) + hex_lines(config[1:], 16))
    (folder / f"{name}.result.hex").write_text(hex_lines(model.result_beats(outcome.decisions), 16))
    (folder / f"{name}.summary.hex").write_text(hex_lines([outcome.iterations], 2) + hex_lines([int(outcome.converged)], 1))


def make_case(case, seed):
    channel, tables = case.build(seed, case.sigma)
    outcome = run(channel, tables, case.limit)
    return channel, tables, outcome, case.accept(outcome, channel, tables)


def generate(folder):
    results = []
    images = {}
    for case in CASES_MADE:
        seed = case.seed
        channel, tables, outcome, reason = make_case(case, seed)
        if reason:
            raise SystemExit(f"make_cases: {case.name} with seed {seed} misses its purpose: {reason}")
        image = channel.tobytes()
        if image in images:
            raise SystemExit(f"make_cases: {case.name} has the same tile as {images[image]}")
        images[image] = case.name
        write_case(folder, case.name, channel, tables, case.limit, outcome)
        results.append((case, seed, tables, outcome))
    index = "".join(f"{case.name} {outcome.iterations} {int(outcome.converged)} {case.limit}\n"
                    for case, _, _, outcome in results)
    (folder / "index.txt").write_text(index)
    (folder / "README.rst").write_text(readme(results))
    return results


def magnitude_list(values):
    return ", ".join(str(value) for value in sorted(values))


def table_text(table):
    return ", ".join(str(int(offset)) for offset in table)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76).split("\n") + [""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def readme(results):
    made = {case.name: (case, tables, outcome) for case, _, tables, outcome in results}
    lines = ["Recovery test cases", "===================", ""]
    lines += paragraph(
        "Each case is one tile with its configuration and the outcome of recovery "
        "as the reference model computes it. Every file in this folder, this page "
        "included, is written by ``model/make_cases.py`` and must not be edited by "
        "hand. The script uses fixed seeds, so ``python3 model/make_cases.py`` "
        "writes identical files again, and ``python3 model/make_cases.py --check`` "
        "fails if any file here differs from what it would write.")

    lines += ["Files", "-----", ""]
    lines += paragraph(
        "Every file is read with ``$readmemh`` and holds one hexadecimal value per "
        "line, with no prefix and no comment.")
    lines += list_table(["File", "Lines", "Line n"], [
        ["``NAME.image.hex``", "1,024",
         "broadcast beat n (32 digits), word n / 4 of track n mod 4, with the soft "
         "value of position 16 word + k in byte k (bits 8k+7 to 8k)"],
        ["``NAME.config.hex``", "5",
         "line 0 is LIMIT_M1 (one digit), lines 1 to 4 the ITI tables of tracks 0 "
         "to 3 (16 digits, T_t[x] in bits 8x+7 to 8x)"],
        ["``NAME.result.hex``", "256", "expected result beat n (16 digits)"],
        ["``NAME.summary.hex``", "2", "iterations run, then converged (0 or 1)"],
    ])
    lines += paragraph(
        "``index.txt`` has one line per case with its name, iterations run, "
        "converged and LIMIT, in decimal.")

    lines += ["Tiles", "-----", ""]
    lines += paragraph(
        "A random tile starts from random bits that satisfy every row and column "
        f"check. Bit 0 is sent as +{AMPLITUDE} and bit 1 as -{AMPLITUDE}. Track t picks up "
        f"{COUPLING_LEFT:.2f} of the symbol of track t-1 and {COUPLING_RIGHT:.2f} of the "
        "symbol of track t+1, where those tracks exist. Gaussian noise of the "
        "listed sigma is added, and the sum is rounded and saturated to -127..127. "
        f"The matched ITI tables take out {CORRECTION:.0%} of that interference. "
        "Seeds are those of NumPy's legacy ``RandomState``, whose streams do not "
        "change between releases. The matched tables of tracks 0 to 3 are:")
    for track, table in enumerate(matched_tables()):
        lines.append(f"* track {track}: {table_text(table)}")
    lines.append("")

    lines += ["Cases", "-----", ""]
    lines += paragraph(
        "Iteration numbers count from 0, so a tile that converges in iteration k "
        "has run k + 1 iterations.")
    rows = []
    for case, seed, _, outcome in results:
        sigma = "none" if case.sigma is None else case.sigma
        rows.append([f"``{case.name}``", seed, sigma, case.limit, outcome.iterations,
                     int(outcome.converged), case.covers])
    lines += list_table(["Case", "Seed", "Sigma", "LIMIT", "Iterations run", "Converged", "Covers"], rows)

    _, _, outcome = made["flip_after_converge"]
    iterations = outcome.iterations
    word = first_word(iterations)
    flips = outcome.flips_after
    in_word = int((flips[:, 1] // model.WORD_SIZE == word).sum())
    lines += ["Convergence followed by flips", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"``flip_after_converge`` converges in iteration {iterations - 1}. Had recovery "
        f"gone on, iteration {iterations} would change {len(flips)} decisions, {in_word} of "
        f"them in word {word}, which is the first word that iteration {iterations} reads. "
        "A bank write of the iteration after convergence would therefore show in "
        "the result (design review item O1). The tile is a random tile in which "
        "the stripe and the word of the first flip were swapped into that place. "
        "Such swaps map every check onto another, so recovery runs the same way "
        "on renamed positions.")

    _, _, outcome = made["last_word_min1"]
    lines += ["Minimum in the last word", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "In ``last_word_min1`` the last word of an iteration (w = 15 of stripe 15 "
        "in even iterations, of stripe 0 in odd ones) holds the unique min1 of the "
        "numbers of row checks below, over all four tracks. The next iteration "
        "forms its first row messages from exactly these accumulators (design "
        "review item O3).")
    lines += list_table(["Iteration", "Last stripe", "Checks"],
                        [[number, last_stripe(number), count]
                         for number, count in enumerate(outcome.last_word_min1)])

    _, _, outcome = made["small_magnitudes"]
    lines += ["Scale inputs", "~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"``small_magnitudes`` has stripes {FULL_SCALE_STRIPES[0]} and {FULL_SCALE_STRIPES[1]} "
        "at full scale with alternating track signs, which keeps L' at 127, and "
        f"stripes {SMALL_STRIPES[0]} and {SMALL_STRIPES[1]} with L' of 1 to 8 on the inner "
        "tracks. The magnitudes 1 to 7 and 127 enter the scale in every role "
        "(design review item B4). Over its iterations these magnitudes occur:")
    for kind, magnitudes in outcome.scale_inputs.items():
        small = magnitudes & B4_MAGNITUDES
        lines.append(f"* {kind}: {magnitude_list(small)} (range {min(magnitudes)} to {max(magnitudes)})")
    lines.append("")

    _, tables, outcome = made["edge_iti_extremes"]
    lines += ["Other cases", "~~~~~~~~~~~", ""]
    lines += paragraph(
        "``edge_iti_extremes`` is a random tile whose edge tracks use the tables "
        f"{table_text(tables[0])} (track 0) and {table_text(tables[3])} (track 3). "
        "An edge track reads its one neighbour in both index bits, so only entries "
        "0, 2, 5 and 7 are used, and the others hold distinct values so that a "
        f"wrong index shows. An offset of -128 or 127 is applied {outcome.extreme_offsets} "
        "times over the run.")

    _, tables, outcome = made["all_zero"]
    lines += paragraph(
        "``all_zero`` has every channel value at 0 and random tables, so every "
        "position of a track sees the same values and every row check ties. Its "
        "tables are:")
    for track, table in enumerate(tables):
        lines.append(f"* track {track}: {table_text(table)}")
    lines.append("")
    lines += paragraph(
        "No table has T[0] equal to T[7], so a zero channel value read as negative "
        f"changes the first offsets. A posterior of exactly 0 occurs {outcome.zero_posteriors} "
        "times and must give the decision 0.")
    lines += paragraph(
        "``all_saturated`` is a codeword at -127 and 127 with one position in "
        f"{round(1 / SATURATED_ERROR_RATE)} inverted, also at full scale.")
    lines += paragraph(
        "The workload tiles converge after different numbers of iterations, so "
        "the time per iteration can be measured from their recovery times when "
        "they are sent back to back.")
    lines += fault_tiles_text(made)
    return "\n".join(lines[:-1]) + "\n"


FAULT_TILES = ("noisy_limit_3", "noisy_limit_8", "noisy_limit_16", "loud_limit_16", "disputed_rows",
               "disputed_rows_mixed", "threshold_limit_2", "turn_limit_2", "turn_limit_3", "turn_limit_4")


def pairs(mask):
    return str(int(np.asarray(mask).sum()))


def fault_tiles_text(made):
    """README section of the tiles for single-message faults."""
    lines = ["Tiles for single-message faults", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "A tile that converges a few iterations after a wrong message has usually "
        "corrected it, so a fault in one message of one lane shows only in tiles "
        "that stop early or never converge. The tiles below are of that kind. "
        f"Lane l holds the bytes k with k mod {LANES} = l. The table counts the "
        f"{LANES * model.TRACKS} lane and track pairs in which each property occurs "
        "over the iterations that ran. Messages count when a later iteration uses "
        "them, and are given unscaled. The script fails when a case loses a "
        "property that its check names.")
    rows = []
    for name in FAULT_TILES:
        _, _, outcome = made[name]
        coverage = outcome.coverage
        rows.append([f"``{name}``",
                     f"{pairs(coverage['L + T above 127'])} / {pairs(coverage['L + T below -127'])}",
                     pairs(coverage["column message of 64 or more"]),
                     pairs(coverage["row message of 32 or more"]),
                     pairs(coverage["row message of 64 or more"]),
                     pairs(coverage["tie of min1 and min2"]),
                     pairs(outcome.min1_words.all(axis=2)),
                     pairs(coverage["final posterior of 0 or -1"])])
    lines += list_table(["Case", "L + T above 127 / below -127", "Column 64 or more", "Row 32 or more",
                         "Row 64 or more", "min1 tie", "min1 at every word", "Final posterior 0 or -1"],
                        rows)

    lines += paragraph(
        "``noisy_limit_3``, ``noisy_limit_8`` and ``noisy_limit_16`` are random "
        "tiles at sigma 45, 45 and 30, far more noise than recovery can correct, "
        "so messages keep changing until the limit. "
        f"``noisy_limit_8`` has random tables of -{RANDOM_OFFSET} to {RANDOM_OFFSET}, "
        "so that every table bit reaches the decisions. ``loud_limit_16`` is a "
        f"random tile at amplitude {LOUD_AMPLITUDE} with random tables of "
        f"-{LOUD_OFFSET} to {LOUD_OFFSET}, which saturates L + T at both ends.")
    lines += paragraph(
        "``disputed_rows`` and ``disputed_rows_mixed`` are codewords at magnitudes "
        f"{STRONG_LEVELS[0]} to {STRONG_LEVELS[1] - 1} with zero tables. Each stripe "
        "and byte has one disputed column, in which one track is wrong at the same "
        "magnitudes. In ``disputed_rows`` one other track of that column is weak "
        f"({DISPUTED_WEAK[0]} to {DISPUTED_WEAK[1] - 1}, either sign), so its row has a "
        "single small member and a min2 of 64 or more. In ``disputed_rows_mixed`` "
        "half of the disputed columns instead have the other three tracks at "
        f"{DISPUTED_MODERATE[0]} to {DISPUTED_MODERATE[1] - 1}, which gives the wrong "
        "member a small column message next to a row min1 of 64 or more.")

    case, tables, _ = made["threshold_limit_2"]
    sums, posterior = threshold_posteriors(case.build(case.seed, case.sigma)[0], tables)
    lines += paragraph(
        "``threshold_limit_2`` runs two iterations. In every stripe and byte each "
        "track has one wrong word whose L + T in iteration 1 is a chosen sum, and "
        "whose column and row messages, formed in iteration 0 from minima set by "
        "one word of its column and one of its row, add up to minus that sum. Its "
        "posterior is therefore 0 in stripes 0 to 7 and -1 in stripes 8 to 15, "
        "and any error on the way, in the offset, the saturation of L + T, either "
        "message or the posterior, flips the decision. Byte k of stripe s takes "
        f"sum n = (s + k) mod {len(THRESHOLD_SUMS)} of the list below, so every lane "
        "has every sum at 0 and at -1 in every track. The sums at -128 + 2^b and at "
        "-128 meet each input of the saturation. "
        f"{int(((posterior == 0) | (posterior == -1)).sum())} posteriors of iteration 1 "
        "are 0 or -1. The sums are:")
    lines.append("* " + ", ".join(str(value) for value in THRESHOLD_SUMS))
    lines.append("")
    lines += paragraph("Its tables are:")
    for track, table in enumerate(tables):
        lines.append(f"* track {track}: {table_text(table)}")
    lines.append("")

    lines += paragraph(
        "In the turn tiles the last stripe before the final iteration (stripe 15 at "
        "LIMIT 2 and 4, stripe 0 at LIMIT 3) is built so that, in one track per "
        "byte, the row check ends that iteration with its min1 at word 8, 4, 2 or "
        "1 and word 0 has a posterior in the final iteration that flips if word 0 "
        "is taken for the min1 member. Word 0 is the first word that the final "
        "iteration reads, while the last word of the iteration before still updates "
        "the same check state. The channel value of word 0 was searched over every "
        "value. The "
        "other stripes are noisy at sigma 45, so the tile never converges. The "
        "accumulating check-state set at that turn differs between the three "
        "limits. Track and min1 word per byte:")
    rows = []
    for byte in range(model.WORD_SIZE):
        row = [byte, byte % LANES]
        for limit in (2, 3, 4):
            track, word = turn_plan(limit)[byte]
            row.append(f"track {track}, word {word}")
        rows.append(row)
    lines += list_table(["Byte", "Lane", "LIMIT 2", "LIMIT 3", "LIMIT 4"], rows)
    return lines


def search(name, start, count):
    case = next(case for case in CASES_MADE if case.name == name)
    for seed in range(start, start + count):
        outcome, reason = make_case(case, seed)[2:]
        print(f"{name} seed {seed}: {outcome.iterations} iterations, "
              f"converged {int(outcome.converged)}: {reason or 'accepted'}")
        if not reason:
            return 0
    return 1


def check():
    """Regenerate into a scratch folder and compare with tests/cases."""
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        expected = sorted(path.name for path in fresh.iterdir())
        # Sub-folders hold the inputs of other checks (scan, views), not cases
        present = sorted(path.name for path in CASES.iterdir() if path.is_file()) if CASES.is_dir() else []
        problems = [f"missing {name}" for name in expected if name not in present]
        problems += [f"not generated: {name}" for name in present if name not in expected]
        problems += [f"differs: {name}" for name in expected
                     if name in present and not filecmp.cmp(fresh / name, CASES / name, shallow=False)]
    for problem in problems:
        print(f"make_cases --check: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if tests/cases differs from what would be written")
    parser.add_argument("--search", metavar="CASE",
                        help="try seeds for one case and stop at the first that serves it")
    parser.add_argument("--start", type=int, default=0)
    parser.add_argument("--count", type=int, default=200)
    arguments = parser.parse_args()
    if arguments.search:
        return search(arguments.search, arguments.start, arguments.count)
    if arguments.check:
        return check()
    CASES.mkdir(parents=True, exist_ok=True)
    for case, seed, _, outcome in generate(CASES):
        print(f"{case.name}: seed {seed}, {outcome.iterations} iterations, converged {int(outcome.converged)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
