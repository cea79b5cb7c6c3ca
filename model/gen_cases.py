import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mar_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
U = model.USERS_PER_PARTITION

NOMINAL_CODE_RATE = 1 << 28
QUIET_FRAMES = 8
CODE_LENGTH = 1023


# REGISTER ADDRESSES

def user_register(user, r):
    partition, local = divmod(user, U)
    return 0x200 + 128 * partition + 16 * local + r


def loop_register(user, r):
    return 0x100 + 8 * user + r


def weight_register(user, element):
    partition, local = divmod(user, U)
    return 0x800 + 256 * partition + 32 * local + element


def config(enable=1, adapt=0, weight_set=0, shift=0, chips=16):
    return enable | (adapt << 1) | (weight_set << 4) | (shift << 8) | (chips << 16)


def gains(kp_carrier, ki_carrier, kp_code, ki_code):
    return kp_carrier | (ki_carrier << 8) | (kp_code << 16) | (ki_code << 24)


def weight_word(weight_i, weight_q):
    return ((int(weight_i) & 0xFFF) << 16) | (int(weight_q) & 0xFFF)


# ARRAY AND SIGNALS

def steering(u, v):
    column = np.arange(model.ELEMENTS) % 8
    row = np.arange(model.ELEMENTS) // 8
    return np.exp(1j * math.pi * (column * u + row * v))


def steering_weights(u, v, amplitude):
    vector = np.conj(steering(u, v)) * amplitude
    weights = np.stack([np.round(vector.real), np.round(vector.imag)], axis=1)
    return np.clip(weights, -2048, 2047).astype(np.int64)


def chip_table(seed):
    return np.array([1 - 2 * bit for bit in model.gold_bits(seed, CODE_LENGTH)], dtype=np.float64)


def user_waveform(user, samples):
    t = np.arange(samples)
    code_phase = user["code_start"] + t * user["code_speed"]
    chip_index = np.floor(code_phase).astype(np.int64)
    chips = chip_table(user["seed"])[chip_index % CODE_LENGTH]
    bit_index = np.floor_divide(chip_index, user["chips"]) + 1
    data = user["data"][np.clip(bit_index, 0, len(user["data"]) - 1)]
    carrier = np.exp(1j * (2 * math.pi * user["frequency"] * t + user["phase"]))
    return user["amplitude"] * data * chips * carrier


def element_samples(users, samples, noise, rng):
    field = np.zeros((samples, model.ELEMENTS), dtype=np.complex128)
    for user in users:
        field += np.outer(user_waveform(user, samples), steering(user["u"], user["v"]))
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    quantized = np.stack([np.round(field.real), np.round(field.imag)], axis=2)
    clipped = np.count_nonzero((quantized > 7) | (quantized < -8))
    return np.clip(quantized, -8, 7).astype(np.int64), clipped / quantized.size


def spread_directions(count, rng, separation=0.25, radius=0.85):
    directions = []
    while len(directions) < count:
        u, v = rng.uniform(-radius, radius, 2)
        if u * u + v * v > radius * radius:
            continue
        if all(math.hypot(u - a, v - b) >= separation for a, b in directions):
            directions.append((u, v))
    return directions


# SETUP

def phase_units(radians):
    return int(round(radians / (2 * math.pi) * 2 ** 32)) & model.MASK_32


def user_setup(user, global_user, carrier_rate, carrier_phase, code_rate, code_fraction, config_word):
    writes = [
        (loop_register(global_user, 0), carrier_rate & model.MASK_32),
        (loop_register(global_user, 1), code_rate),
        (loop_register(global_user, 2), 0),
        (user_register(global_user, 1), user["seed"]),
        (user_register(global_user, 2), carrier_rate & model.MASK_29),
        (user_register(global_user, 3), code_rate),
        (user_register(global_user, 4), carrier_phase),
        (user_register(global_user, 5), code_fraction),
        (user_register(global_user, 0), config_word),
    ]
    return writes


def weight_setup(global_user, weight_set, weights):
    writes = [(0x008, weight_set)]
    for element in range(model.ELEMENTS):
        writes.append((weight_register(global_user, element), weight_word(*weights[element])))
    return writes


# RUNNING A CASE

def trial_run(setup, samples, extra_frames):
    bank = model.new_bank()
    for addr, data in setup:
        model.register_write(bank, addr, data)
    zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
    for sample in samples:
        model.run_frame(bank, sample)
    for _ in range(extra_frames):
        model.run_frame(bank, zero)
    return bank


def quiet_end(bank, limit, window):
    # End the data right after a round of dumps, so that the zero frames that
    # follow hold no dump.
    frames = sorted({frame for frame, _, _, _ in bank["dump_log"]})
    for index in range(len(frames) - 1, -1, -1):
        frame = frames[index]
        if frame >= limit:
            continue
        following = frames[index + 1] if index + 1 < len(frames) else None
        if following is None or following > frame + window:
            return frame + 1
    raise SystemExit("no quiet window for the margin")


def run_case(setup, samples, margin, read_addresses):
    bank = model.new_bank()
    for addr, data in setup:
        model.register_write(bank, addr, data)
    for sample in samples:
        model.run_frame(bank, sample)
    symbols = list(bank["symbols"])

    zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
    for _ in range(margin):
        model.run_frame(bank, zero)
    if len(bank["symbols"]) != len(symbols):
        raise SystemExit("a dump falls in the margin frames")
    if not model.writers_idle(bank):
        raise SystemExit("a weight update is still running at the end of the margin")
    reads = [(addr, model.register_read(bank, addr)) for addr in read_addresses]

    for _ in range(QUIET_FRAMES):
        model.run_frame(bank, zero)
    if len(bank["symbols"]) != len(symbols):
        raise SystemExit("a dump falls in the quiet frames after the margin")
    if reads != [(addr, model.register_read(bank, addr)) for addr in read_addresses]:
        raise SystemExit("a register read changes in the quiet frames after the margin")
    return symbols, reads, bank


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, setup, samples, symbols, reads, margin, readme):
    os.makedirs(folder, exist_ok=True)
    meta = [len(samples), len(symbols), len(setup), len(reads), len(samples) + margin]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta])
    write_lines(os.path.join(folder, "setup.hex"), ["0%03x%08x" % (addr, data) for addr, data in setup])
    write_lines(os.path.join(folder, "samples.hex"), ["%064x" % model.pack_sample(sample) for sample in samples])
    write_lines(os.path.join(folder, "symbols.hex"), ["%08x" % symbol for symbol in symbols])
    write_lines(os.path.join(folder, "reads.hex"), ["0%03x%08x" % (addr, data) for addr, data in reads])
    header = "Generated by model/gen_cases.py (python3 model/gen_cases.py), do not edit.\n\n"
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(header + readme.strip() + "\n")


# WORKLOAD

MAX_SAMPLES = 2000
MARGIN = 12
WORKLOAD_SEED = 2024
WORKLOAD_CHIPS = 16
WORKLOAD_SHIFT = 6
WORKLOAD_GAINS = gains(5, 9, 6, 10)
WORKLOAD_NOISE = 0.8
WORKLOAD_WEIGHT = 1000
WORKLOAD_REFERENCE = 11500
WORKLOAD_LOCK_THRESHOLD = 3000
FREQUENCY_ERROR = 5e-4
PHASE_ERROR = math.radians(45)


def signal_users(rng, count, amplitudes, chips):
    users = []
    seeds = rng.choice(np.arange(1, 1024), size=count, replace=False)
    for index, (u, v) in enumerate(spread_directions(count, rng)):
        users.append({
            "seed": int(seeds[index]),
            "u": u,
            "v": v,
            "amplitude": rng.uniform(*amplitudes),
            "frequency": rng.uniform(-0.004, 0.004),
            "phase": rng.uniform(0, 2 * math.pi),
            "code_offset": rng.uniform(-0.3, 0.3),
            "code_speed": 0.5 * (1 + rng.uniform(-100e-6, 100e-6)),
            "chips": chips,
            "data": rng.choice([-1.0, 1.0], size=MAX_SAMPLES // (2 * chips) + 4),
        })
    return users


def tracking_setup(users, rng):
    # The integrators start at the rates that software writes, because the
    # first update replaces the rate word with integrator plus proportional
    # term.
    setup = []
    for user in users:
        setup += weight_setup(user["number"], user["weight_set"], user["weights"])
    for user in users:
        fraction = (1 << 27) + int(rng.integers(-(1 << 24), 1 << 24))
        user["code_start"] = fraction / 2 ** 29 + user["code_offset"]
        carrier_rate = int(round((user["frequency"] + rng.uniform(-1, 1) * FREQUENCY_ERROR) * 2 ** 32))
        carrier_phase = phase_units(user["phase"] + rng.uniform(-1, 1) * PHASE_ERROR)
        setup += user_setup(user, user["number"], carrier_rate, carrier_phase, NOMINAL_CODE_RATE, fraction,
                            user["config"])
    return setup


def user_dumps(bank, user):
    return [(frame, dump, symbol) for frame, number, dump, symbol in bank["dump_log"] if number == user]


def lock_dump(bank, user):
    flags = [symbol >> 31 for _, _, symbol in user_dumps(bank, user)]
    for index in range(len(flags)):
        if all(flags[index:]):
            return index
    return None


def contended_slots(bank):
    slots = {}
    for frame, user, _, _ in bank["dump_log"]:
        key = (frame, user % U)
        slots[key] = slots.get(key, 0) + 1
    return sum(1 for count in slots.values() if count == model.PARTITIONS)


def finish_case(setup, samples_full, margin, read_addresses):
    trial = trial_run(setup, samples_full, 0)
    end = quiet_end(trial, len(samples_full) - margin - QUIET_FRAMES, margin + QUIET_FRAMES)
    samples = samples_full[:end]
    symbols, reads, bank = run_case(setup, samples, margin, read_addresses)
    return samples, symbols, reads, bank


def workload(folder):
    rng = np.random.default_rng(WORKLOAD_SEED)
    users = signal_users(rng, model.USERS, (0.65, 0.85), WORKLOAD_CHIPS)

    setup = [
        (0x003, WORKLOAD_GAINS),
        (0x004, WORKLOAD_REFERENCE),
        (0x005, WORKLOAD_LOCK_THRESHOLD),
        (0x006, 0),
        (0x007, (1 << model.USERS) - 1),
    ]
    for number, user in enumerate(users):
        user["number"] = number
        user["weights"] = steering_weights(user["u"], user["v"], WORKLOAD_WEIGHT)
        user["weight_set"] = number % model.WEIGHT_SETS
        user["config"] = config(weight_set=user["weight_set"], shift=WORKLOAD_SHIFT, chips=WORKLOAD_CHIPS)
    setup += tracking_setup(users, rng)
    setup.append((0x001, 1))
    samples_full, clipped = element_samples(users, MAX_SAMPLES, WORKLOAD_NOISE, rng)

    read_addresses = [loop_register(user, r) for user in range(model.USERS) for r in range(3)]
    samples, symbols, reads, bank = finish_case(setup, samples_full, MARGIN, read_addresses)

    lock_points = [lock_dump(bank, user) for user in range(model.USERS)]
    if None in lock_points:
        raise SystemExit("workload: a user is not locked at the end")
    dumps = [len(user_dumps(bank, user)) for user in range(model.USERS)]
    rms = math.sqrt(float(np.mean(samples.astype(np.float64) ** 2)))
    table = "\n".join("| %2d | %2d | 0x%03x | %d | %2d | %2d |" % (
        user, user // U, users[user]["seed"], users[user]["weight_set"], dumps[user], lock_points[user])
        for user in range(model.USERS))
    readme = WORKLOAD_README % {
        "samples": len(samples), "symbols": len(symbols), "margin": MARGIN, "quiet": QUIET_FRAMES,
        "seed": WORKLOAD_SEED, "rms": rms, "clipped": 100 * clipped, "contended": contended_slots(bank),
        "latest": max(lock_points), "table": table,
    }
    write_case(folder, setup, samples, symbols, reads, MARGIN, readme)


WORKLOAD_README = """
Workload
========

All 16 users are active, each a BPSK stream with one data bit per dump of 16
chips, its own Gold seed, direction of arrival on the 8 by 4 array, carrier
offset (within 0.004 cycles a sample), code phase (within 0.3 chip) and code
Doppler (within 100 ppm). The users and complex Gaussian noise are summed per
element and rounded to 4-bit I and Q. The RMS element value is %(rms).2f LSB,
and %(clipped).3f%% of the values are clipped. The random generator seed is
%(seed)d.

Every user has steering weights of amplitude 1000, in weight set ``user mod 8``,
DUMP_SHIFT 6, DUMP_CHIPS 16 and TRACK_ENABLE set. Software starts the carrier
rate within 5e-4 cycles a sample and the carrier phase within 45 degrees of
the truth, and the code rate at the nominal two samples a chip. LOOP_GAINS
is KP_CARRIER 5, KI_CARRIER 9, KP_CODE 6, KI_CODE 10, REFERENCE 11500 and
LOCK_THRESHOLD 3000. ADAPT is clear, so no weight changes.

All users start together with equal dump lengths, so the four partitions dump
in the same slot. That happens in %(contended)d slots of the run.

The case has %(samples)d samples and %(symbols)d symbols. The bench checks
every symbol in order per user and the count, and then the loop state of
every user (Ic, Ik and L) in ``reads.hex``. After the last sample the bench
runs %(margin)d more frames with zero samples (or with underrun, which sends
zeros too) and then clears CONTROL.RUN. No dump falls within %(quiet)d frames
after that, so the reads do not depend on when RUN takes effect.

Every user is locked from the dump given below to the end (the lock flag is
set in each of its later symbols). The latest is dump %(latest)d.

| User | Partition | Seed | Set | Dumps | Locked from dump |
|---|---|---|---|---|---|
%(table)s
"""


# ADAPTATION

ADAPT_SEED = 77
ADAPT_ACTIVE = [0, 1, 2, 3, 5, 7, 9, 14]
ADAPT_USERS = [0, 1, 2, 5]
ADAPT_SET = 5
ADAPT_MU = 6
ADAPT_AMPLITUDE = 1.5
OTHER_AMPLITUDE = 0.5
ADAPT_NOISE = 0.4
ADAPT_PHASE_SPREAD = 1.0
ADAPT_WEIGHT_SCALE = 0.7
POWER_DUMPS = 10


def beam_efficiency(weights, user):
    complex_weights = weights[:, 0] + 1j * weights[:, 1]
    gain = abs(np.sum(complex_weights * steering(user["u"], user["v"]))) ** 2
    return gain / (np.sum(abs(complex_weights) ** 2) * model.ELEMENTS)


def prompt_power(bank, user, first, last):
    powers = [dump[0] ** 2 + dump[1] ** 2 for _, dump, _ in user_dumps(bank, user)]
    return float(np.mean(powers[first:last]))


def adapt_setup(users, weights_of, adapt, reference):
    rng = np.random.default_rng(ADAPT_SEED + 1)
    setup = [
        (0x003, WORKLOAD_GAINS),
        (0x004, reference),
        (0x005, WORKLOAD_LOCK_THRESHOLD),
        (0x006, ADAPT_MU),
        (0x007, sum(1 << user["number"] for user in users)),
    ]
    for user in users:
        user["weights"] = weights_of[user["number"]]
        user["config"] = config(adapt=int(adapt and user["number"] in ADAPT_USERS), weight_set=user["weight_set"],
                                shift=WORKLOAD_SHIFT, chips=WORKLOAD_CHIPS)
    setup += tracking_setup(users, rng)
    setup.append((0x008, ADAPT_SET))
    setup.append((0x001, 1))
    return setup


def adapt_case(folder):
    result = build_adapt()
    if min(result["ratios"].values()) < 0.8:
        raise SystemExit("adapt: a user stays below 0.8 of the optimum prompt power")
    write_case(folder, result["setup"], result["samples"], result["symbols"], result["reads"], MARGIN,
               result["readme"])


def build_adapt():
    rng = np.random.default_rng(ADAPT_SEED)
    users = signal_users(rng, len(ADAPT_ACTIVE), (0.9, 1.1), WORKLOAD_CHIPS)
    steering_of = {}
    perturbed_of = {}
    for number, user in zip(ADAPT_ACTIVE, users):
        user["number"] = number
        adapted = number in ADAPT_USERS
        user["amplitude"] = ADAPT_AMPLITUDE if adapted else OTHER_AMPLITUDE
        user["weight_set"] = ADAPT_SET if adapted else number % ADAPT_SET
        steering_of[number] = steering_weights(user["u"], user["v"], WORKLOAD_WEIGHT)
        perturbed_of[number] = steering_of[number]
        if adapted:
            spread = np.exp(1j * rng.uniform(-ADAPT_PHASE_SPREAD, ADAPT_PHASE_SPREAD, model.ELEMENTS))
            vector = np.conj(steering(user["u"], user["v"])) * WORKLOAD_WEIGHT * ADAPT_WEIGHT_SCALE * spread
            perturbed_of[number] = np.stack([np.round(vector.real), np.round(vector.imag)], axis=1).astype(np.int64)

    # The optimum is the same signal with steering weights and no
    # adaptation. Its mean prompt amplitude sets REFERENCE.
    optimum_setup = adapt_setup(users, steering_of, False, 0)
    samples_full, clipped = element_samples(users, MAX_SAMPLES, ADAPT_NOISE, rng)
    optimum = trial_run(optimum_setup, samples_full, 0)
    amplitude = np.mean([abs(dump[0]) for number in ADAPT_USERS for _, dump, _ in user_dumps(optimum, number)[20:]])
    reference = int(round(amplitude))

    setup = adapt_setup(users, perturbed_of, True, reference)
    read_addresses = [loop_register(number, 2) for number in ADAPT_ACTIVE]
    read_addresses += [weight_register(number, element) for number in ADAPT_USERS for element in range(model.ELEMENTS)]
    samples, symbols, reads, bank = finish_case(setup, samples_full, MARGIN, read_addresses)

    fixed = trial_run(adapt_setup(users, perturbed_of, False, reference), samples, 0)
    optimum = trial_run(optimum_setup, samples, 0)
    rows = []
    ratios = {}
    for number in ADAPT_USERS:
        user = next(user for user in users if user["number"] == number)
        best = prompt_power(optimum, number, -POWER_DUMPS, None)
        start = prompt_power(fixed, number, -POWER_DUMPS, None)
        end = prompt_power(bank, number, -POWER_DUMPS, None)
        ratio = end / best
        ratios[number] = ratio
        powers = [dump[0] ** 2 + dump[1] ** 2 for _, dump, _ in user_dumps(bank, number)]
        reached = next((index + 4 for index in range(len(powers) - 4)
                        if np.mean(powers[index:index + 5]) >= 0.8 * best), None)
        final_weights = bank["weights"][number, ADAPT_SET]
        rows.append("| %2d | %d | %.3g | %.3g | %.3g | %.2f | %.2f | %s | %.2f | %.2f | %d |" % (
            number, number // U, start, end, best, start / best, ratio, reached,
            beam_efficiency(perturbed_of[number], user), beam_efficiency(final_weights, user),
            int(abs(final_weights).max())))
    readme = ADAPT_README % {
        "active": ", ".join(str(number) for number in ADAPT_ACTIVE),
        "adapted": ", ".join(str(number) for number in ADAPT_USERS),
        "seed": ADAPT_SEED, "reference": reference, "mu": ADAPT_MU, "set": ADAPT_SET,
        "samples": len(samples), "symbols": len(symbols), "margin": MARGIN, "quiet": QUIET_FRAMES,
        "dumps": len(user_dumps(bank, ADAPT_USERS[0])), "window": POWER_DUMPS, "table": "\n".join(rows),
        "clipped": 100 * clipped,
    }
    return {"setup": setup, "samples": samples, "symbols": symbols, "reads": reads, "readme": readme,
            "ratios": ratios, "bank": bank}


ADAPT_README = """
Weight adaptation
=================

Users %(active)s are active, with the signals of the workload case (BPSK, one
bit per 16-chip dump, own seed, direction, carrier and code offsets). The
adapted users %(adapted)s have element amplitude 1.5 LSB, the others 0.5, and
the noise is 0.4 LSB per part (%(clipped).3f%% of the values clipped). The
random generator seed is %(seed)d.

The adapted users have ADAPT set and start in weight set %(set)d from the
steering weights scaled by 0.7 and turned by a random phase within 1 radian
per element. ADAPT_STEP is %(mu)d. REFERENCE is %(reference)d, the mean prompt
amplitude of these users with steering weights. Every active user has
TRACK_ENABLE set and the loop gains of the workload case. Users 0, 1 and 2
share the weight writer of partition 0, so their updates queue.

The case has %(samples)d samples and %(symbols)d symbols, %(dumps)d dumps per user.
The bench checks every symbol, the lock counts of the active users and the
final weights of the adapted users (WEIGHT_SET is left at %(set)d by the setup).
After the last sample the bench runs %(margin)d more frames with zero samples
(or underrun) and then clears CONTROL.RUN. Every weight update has finished
by then, and no dump falls within %(quiet)d frames after that.

Prompt power is PI^2 + PQ^2 averaged over the last %(window)d dumps of a user.
Start is the power with the perturbed weights held fixed, end is the power
of this case, and the optimum is the power with steering weights, each from
the model on the same samples. Beam efficiency is
``|sum(w*a)|^2 / (32*sum(|w|^2))`` for steering vector a (1 for steering
weights), and it shows how much of the gain comes from the beam shape rather
than from larger weights. The dump at 0.8 is the last of the first five
consecutive dumps whose mean power reaches 0.8 of the optimum.

| User | Partition | Start | End | Optimum | Start ratio | End ratio | Dump at 0.8 | Efficiency start | Efficiency end | Largest weight part |
|---|---|---|---|---|---|---|---|---|---|---|
%(table)s
"""


# SATURATION

SATURATION_SAMPLES = 1100
SATURATION_GAINS = gains(0, 0, 20, 20)
SATURATION_LOCK_THRESHOLD = 32768
SATURATION_REFERENCE = 0xFFFF
SATURATION_STEP = 15
SWEEP = [8, -8, 7, -7, 6, -6, 5, -5, 4, -4, 3, -3, 2, -2, 1, -1]

# Each user owns four elements. The columns are global user, element group,
# weight amplitude, DUMP_SHIFT, DUMP_CHIPS, signal phase (degrees), carrier
# rate (cycles a sample), code offset (chips), ADAPT, TRACK_ENABLE, the
# carrier and code integrators at the start, and the levels of the dumps.
SATURATION_USERS = [
    (0, 0, 2047, 0, 16, 45.0, 0.0, 0.0, 0, 0, 0, NOMINAL_CODE_RATE, SWEEP),
    (1, 1, 2047, 5, 16, 0.0, 0.0, 0.0, 1, 0, 0, NOMINAL_CODE_RATE, SWEEP[1:] + SWEEP[:1]),
    (4, 2, 128, 1, 16, 10.0, 0.0, 0.0, 0, 0, 0, NOMINAL_CODE_RATE, SWEEP[2:] + SWEEP[:2]),
    (5, 3, 256, 2, 16, 0.0, 1.0 / 512, 0.0, 0, 0, 0, NOMINAL_CODE_RATE, SWEEP[3:] + SWEEP[:3]),
    (8, 4, -2048, 5, 5, 0.0, 0.0, 0.0, 0, 0, 0, NOMINAL_CODE_RATE, [8]),
    (9, 5, 2047, 0, 16, 30.0, 0.0, 0.2, 0, 1, (1 << 31) - (1 << 20), NOMINAL_CODE_RATE, SWEEP[5:] + SWEEP[:5]),
    (12, 6, 2047, 31, 16, 0.0, 0.0, 0.0, 0, 1, 0, -(1 << 30), SWEEP),
    (13, 7, 1500, 4, 64, 80.0, 0.0, 0.0, 0, 1, 0, 1 << 30, SWEEP),
]


def saturation_samples(users, samples):
    field = np.zeros((samples, model.ELEMENTS), dtype=np.complex128)
    t = np.arange(samples)
    for user in users:
        code_phase = user["code_start"] + t * 0.5
        chip_index = np.floor(code_phase).astype(np.int64)
        chips = chip_table(user["seed"])[chip_index % CODE_LENGTH]
        levels = np.array(user["sweep"], dtype=np.float64)
        level = levels[np.floor_divide(chip_index, user["chips"]) % len(levels)]
        values = level * chips * np.exp(1j * math.radians(user["phase"]))
        field[:, 4 * user["group"]:4 * user["group"] + 4] = values[:, None]
    quantized = np.stack([np.round(field.real), np.round(field.imag)], axis=2)
    return np.clip(quantized, -8, 7).astype(np.int64)


SATURATION_README = """
Saturation
==========

Eight users, two in each partition, each own four elements and see no other
user. The element values are a sweep of levels (8 down to 1 with both signs,
one level per dump) times the user's Gold chips at a fixed signal phase, with
no noise. The weights are large on the user's own four elements and zero
elsewhere, each user in its own weight set. LOOP_GAINS is KP_CARRIER 0,
KI_CARRIER 0, KP_CODE 20, KI_CODE 20, REFERENCE 0xFFFF, LOCK_THRESHOLD 32768
(only a PI of -32768 can pass it) and ADAPT_STEP 15 (which acts as 11).

- Users 0 and 9 have DUMP_SHIFT 0, so most of their dump values clamp at
  32767 or -32768 (PI, PQ, EI, EQ, LI and LQ, both signs).
- Users 1, 4, 5 and 13 have shifts of 5, 1, 2 and 4 and levels that put the
  rounded values on both sides of the limits, including rounding ties.
- User 8 has negative weights, a constant level and DUMP_CHIPS 5 (which acts
  as 16), so PI is -32768 in every dump and the user locks.
- User 1 has ADAPT set with step 2^11, so its weights clamp at the 12-bit
  limits. Its final weights are in ``reads.hex``.
- Users 9, 12 and 13 have TRACK_ENABLE set. User 9 starts its carrier
  integrator at 2^31 - 2^20 with zero gain shifts, so the integrator clamps
  (it ends at %(carrier_integrator)d) and the carrier rate clamps to 29 bits.
  User 12 starts its code integrator at -2^30, so its code rate clamps to
  0 after the first dump and it never dumps again (DUMP_SHIFT 31). User 13
  starts it at 2^30, so its code rate clamps to 2^29-1 (code rate word
  0x%(code_rate_high)08x at the end).

The case has %(samples)d samples and %(symbols)d symbols. The bench checks every
symbol, then the loop state (Ic, Ik, L) of the eight users and the weights
of user 1. After the last sample the bench runs %(margin)d more frames with zero
samples (or underrun) and then clears CONTROL.RUN. No dump falls within
%(quiet)d frames after that.

In the table, high and low count the dump values that clamp, ties the values
whose accumulator lies exactly halfway between two results (rounded up),
symbol limits the 12-bit symbol parts at 2047 or -2048, and locked the symbols
with the lock flag.

| User | DUMP_SHIFT | DUMP_CHIPS | Dumps | High | Low | Ties | Symbol limits | Locked | Final L |
|---|---|---|---|---|---|---|---|---|---|
%(table)s
"""


def saturation_case(folder):
    setup = [
        (0x003, SATURATION_GAINS),
        (0x004, SATURATION_REFERENCE),
        (0x005, SATURATION_LOCK_THRESHOLD),
        (0x006, SATURATION_STEP),
        (0x007, sum(1 << row[0] for row in SATURATION_USERS if row[9])),
    ]
    users = []
    seeds = [0x3FF, 0x001, 0x2A5, 0x15A, 0x000, 0x0F0, 0x333, 0x1C7]
    for index, row in enumerate(SATURATION_USERS):
        (number, group, amplitude, shift, chips, phase, rate, offset, adapt, track, carrier_integrator,
         code_integrator, sweep) = row
        weights = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
        weights[4 * group:4 * group + 4, 0] = amplitude
        weights[4 * group:4 * group + 4, 1] = amplitude // 7
        fraction = 1 << 27
        user = {"number": number, "group": group, "seed": seeds[index], "phase": phase,
                "chips": max(16, chips), "code_start": fraction / 2 ** 29 + offset,
                "sweep": sweep}
        users.append(user)
        weight_set = 7 - group
        setup += weight_setup(number, weight_set, weights)
        carrier_rate = int(round(rate * 2 ** 32))
        setup += [
            (loop_register(number, 0), (carrier_integrator or carrier_rate) & model.MASK_32),
            (loop_register(number, 1), code_integrator & model.MASK_32),
            (loop_register(number, 2), 0),
            (user_register(number, 1), user["seed"]),
            (user_register(number, 2), carrier_rate & model.MASK_29),
            (user_register(number, 3), NOMINAL_CODE_RATE),
            (user_register(number, 4), 0),
            (user_register(number, 5), fraction),
            (user_register(number, 0), config(adapt=adapt, weight_set=weight_set, shift=shift, chips=chips)),
        ]
    adapted = [row for row in SATURATION_USERS if row[8]]
    setup.append((0x008, 7 - adapted[0][1]))
    setup.append((0x001, 1))
    samples_full = saturation_samples(users, SATURATION_SAMPLES)

    read_addresses = [loop_register(row[0], r) for row in SATURATION_USERS for r in range(3)]
    read_addresses += [weight_register(row[0], element) for row in adapted for element in range(model.ELEMENTS)]
    samples, symbols, reads, bank = finish_case(setup, samples_full, MARGIN, read_addresses)

    rows = []
    totals = {"high": 0, "low": 0, "ties": 0}
    for row in SATURATION_USERS:
        number, shift = row[0], row[3]
        accumulators = [acc for _, user, acc in bank["accumulator_log"] if user == number]
        high = low = ties = 0
        for acc in accumulators:
            for value in acc:
                rounded = value if shift == 0 else (value + (1 << (shift - 1))) >> shift
                high += rounded > 32767
                low += rounded < -32768
                ties += shift > 0 and value % (1 << shift) == 1 << (shift - 1)
        dumps = user_dumps(bank, number)
        parts = sum(1 for _, _, symbol in dumps for part in (symbol >> 12, symbol) if part & 0xFFF in (0x7FF, 0x800))
        locked = sum(symbol >> 31 for _, _, symbol in dumps)
        totals["high"] += high
        totals["low"] += low
        totals["ties"] += ties
        rows.append("| %2d | %d | %d | %d | %d | %d | %d | %d | %d | %d |" % (
            number, row[3], row[4], len(dumps), high, low, ties, parts, locked, bank["loop"][number]["lock_count"]))
    for total in totals.values():
        if total == 0:
            raise SystemExit("saturation: a corner is not reached")
    loop = bank["loop"]
    readme = SATURATION_README % {
        "samples": len(samples), "symbols": len(symbols), "margin": MARGIN, "quiet": QUIET_FRAMES,
        "table": "\n".join(rows),
        "carrier_integrator": loop[9]["carrier_integrator"],
        "code_rate_low": model.wrap(model.register_read(bank, user_register(12, 3)), 32),
        "code_rate_high": model.register_read(bank, user_register(13, 3)),
    }
    write_case(folder, setup, samples, symbols, reads, MARGIN, readme)


# NCO CORNERS

CORNERS_SEED = 31
CORNERS_SAMPLES = 2000
CORNERS_PATTERN = 24

# The columns are global user, code seed, carrier rate, carrier phase, code
# rate, code fraction, DUMP_CHIPS, DUMP_SHIFT and ADAPT.
CORNERS_USERS = [
    (0, 0x3FF, 0, 0x00000000, 1 << 28, 0, 960, 16, 0),
    (2, 0x000, (1 << 28) - 1, 0x20000000, 1 << 26, 0, 16, 8, 0),
    (5, 0x155, -(1 << 28), 0x7FFFFFFF, 1 << 28, 0, 16, 5, 1),
    (7, 0x2AA, (1 << 24) + 1, 0xC0000000, 1 << 28, 1 << 28, 0, 5, 0),
    (10, 0x001, -((1 << 24) + 3), 0x9FFFFFFF, (1 << 28) + 12345, 0, 16, 5, 1),
    (15, 0x200, 12345, 0xE0000000, (1 << 29) - 1, (1 << 29) - 1, 31, 6, 0),
]


def corners_samples(rng):
    samples = rng.integers(-8, 8, size=(CORNERS_SAMPLES, model.ELEMENTS, 2))
    chips = chip_table(0x3FF)[(np.arange(CORNERS_SAMPLES) // 2) % CODE_LENGTH].astype(np.int64)
    samples[:, :CORNERS_PATTERN, 0] = np.clip(-8 * chips, -8, 7)[:, None]
    samples[:, :CORNERS_PATTERN, 1] = np.clip(7 * chips, -8, 7)[:, None]
    return samples


def corners_case(folder):
    rng = np.random.default_rng(CORNERS_SEED)
    setup = [
        (0x003, gains(31, 31, 31, 31)),
        (0x004, 3000),
        (0x005, 0),
        (0x006, 3),
        (0x007, 0),
    ]
    for number, seed, carrier_rate, carrier_phase, code_rate, fraction, chips, shift, adapt in CORNERS_USERS:
        weights = rng.integers(-2048, 2048, size=(model.ELEMENTS, 2))
        if number == 0:
            weights[:] = -2048
        weight_set = (number * 3) % model.WEIGHT_SETS
        setup += weight_setup(number, weight_set, weights)
        setup += [
            (loop_register(number, 0), carrier_rate & model.MASK_32),
            (loop_register(number, 1), code_rate),
            (loop_register(number, 2), 0),
            (user_register(number, 1), seed),
            (user_register(number, 2), carrier_rate & model.MASK_29),
            (user_register(number, 3), code_rate),
            (user_register(number, 4), carrier_phase),
            (user_register(number, 5), fraction),
            (user_register(number, 0), config(adapt=adapt, weight_set=weight_set, shift=shift, chips=chips)),
        ]
    adapted = [row for row in CORNERS_USERS if row[8]]
    setup.append((0x008, (adapted[-1][0] * 3) % model.WEIGHT_SETS))
    setup.append((0x001, 1))
    samples_full = corners_samples(rng)

    read_addresses = [loop_register(row[0], 2) for row in CORNERS_USERS]
    read_addresses += [weight_register(adapted[-1][0], element) for element in range(model.ELEMENTS)]
    samples, symbols, reads, bank = finish_case(setup, samples_full, MARGIN, read_addresses)

    rows = []
    for number, seed, carrier_rate, carrier_phase, code_rate, fraction, chips, shift, adapt in CORNERS_USERS:
        accumulators = [acc for _, user, acc in bank["accumulator_log"] if user == number]
        largest = max(abs(value) for acc in accumulators for value in acc)
        rows.append("| %2d | 0x%03x | %d | 0x%08x | %d | %d | %d | %d | %d | %d | %d |" % (
            number, seed, carrier_rate, carrier_phase, code_rate, fraction, chips, shift, adapt,
            len(user_dumps(bank, number)), largest))
    readme = CORNERS_README % {
        "samples": len(samples), "symbols": len(symbols), "margin": MARGIN, "quiet": QUIET_FRAMES,
        "seed": CORNERS_SEED, "table": "\n".join(rows), "adapted": adapted[-1][0],
    }
    write_case(folder, setup, samples, symbols, reads, MARGIN, readme)


CORNERS_README = """
NCO and code corners
====================

Six users run fixed rates at the corners of the carrier and code NCOs with
random full-scale weights (random generator seed %(seed)d). No user tracks
(TRACK_ENABLE is 0), so the rates stand as written. Elements 0 to 23 carry
the Gold code of seed 0x3FF at two samples a chip, as -8+7j for chip +1 and
7-7j for chip -1 (the value 8 is clipped). Elements 24 to 31 are drawn
uniformly from -8 to 7.

- User 0 despreads that pattern with every weight at -2048-2048j and
  DUMP_CHIPS 960. Its one dump spans 1920 samples, so the prompt
  accumulator reaches 2^30 and DUMP_SHIFT 16 scales it to 16 bits.
- User 2 has the code seed 0 (the code is g1 alone), the code rate 2^26
  (eight samples a chip) and the largest positive carrier rate.
- User 5 has the most negative carrier rate. Users 0, 2, 5 and 10 start from
  code fraction 0 at rates of about 2^28, so the code fraction meets 2^28
  exactly, the boundary at which the early and late chips change.
- User 7 has DUMP_CHIPS 0 (acts as 16), starts at code fraction 2^28, and its
  carrier rate 2^24+1 walks the phase through all 256 rotator steps, one a
  sample.
- User 15 has the largest code rate (2^29-1, a carry in almost every
  sample), starts at code fraction 2^29-1 and has DUMP_CHIPS 31.
- Users 5 and 10 have ADAPT set with ADAPT_STEP 3. Their carrier phases
  turn quickly, so the regressor snapshot meets every quadrant k and the
  phase[29] rounding. The final weights of user %(adapted)d are in ``reads.hex``.

The case has %(samples)d samples and %(symbols)d symbols. The bench checks every
symbol, the lock counts and the weights of user %(adapted)d. After the last sample
the bench runs %(margin)d more frames with zero samples (or underrun) and then
clears CONTROL.RUN. No dump falls within %(quiet)d frames after that.

| User | Seed | Carrier rate | Carrier phase | Code rate | Code fraction | DUMP_CHIPS | DUMP_SHIFT | ADAPT | Dumps | Largest accumulator |
|---|---|---|---|---|---|---|---|---|---|---|
%(table)s
"""


# MAIN

GENERATORS = {
    "workload": workload,
    "adapt": adapt_case,
    "saturation": saturation_case,
    "corners": corners_case,
}


def generate(root):
    for name, generator in GENERATORS.items():
        generator(os.path.join(root, name))


def compare(reference, candidate):
    differences = []
    for name in GENERATORS:
        left = os.path.join(reference, name)
        right = os.path.join(candidate, name)
        if not os.path.isdir(left):
            differences.append("%s: missing" % name)
            continue
        files = sorted(set(os.listdir(left)) | set(os.listdir(right)))
        for file_name in files:
            a = os.path.join(left, file_name)
            b = os.path.join(right, file_name)
            if not (os.path.isfile(a) and os.path.isfile(b) and filecmp.cmp(a, b, shallow=False)):
                differences.append("%s/%s differs" % (name, file_name))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--only", help="generate one case")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as temporary:
            generate(temporary)
            differences = compare(CASES, temporary)
        for line in differences:
            print(line)
        if differences:
            print("gen_cases: committed cases differ from the generator")
            return 1
        print("gen_cases: %d cases match" % len(GENERATORS))
        return 0

    if arguments.only:
        GENERATORS[arguments.only](os.path.join(CASES, arguments.only))
    else:
        generate(CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
