#!/usr/bin/env python3
"""Writes tests/cases/dump_limits from the reference model, or checks it with --check."""

import argparse
import math
import os
import sys
import tempfile

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402
import mar_model as model  # noqa: E402

FOLDER = os.path.join(REPOSITORY, "tests", "cases", "dump_limits")
SAMPLES = 1000
GAINS = gen_cases.gains(31, 12, 31, 12)
LOCK_THRESHOLD = 32768
REFERENCE = 0xFFFF

# The columns are global user, element group, code seed, signal phase
# (degrees), the levels of the group's four elements, the real weights of
# the four elements, DUMP_SHIFT and DUMP_CHIPS. The fourth element carries
# a level of one, so that its weight trims the accumulators in steps finer
# than the rounding of the dump.
USERS = [
    (0, 0, 0x3FF, 45.0, [7, 7, 7, 1], [1105, 1105, 1105, 67], 4, 16),
    (5, 1, 0x001, 45.0, [-7, -7, -7, -1], [1739, 1739, 1739, 28], 7, 80),
]

# Shifted values s (the accumulator shifted right by DUMP_SHIFT - 1) that
# the case must reach: the prompt Q part of user 0 just below the upper
# limit, which rounds to 32764 to 32766, and the prompt I part of user 5 at
# -65793, the first value below the lower limit whose bit 8 is clear.
UPPER_VALUES = range(65527, 65533)
LOWER_VALUE = -65793

README = """
Dump limits
===========

Two tracked users, one in partition 0 and one in partition 1, each see
their own Gold chips on four elements at 45 degrees with no noise. Three
elements carry level 7 and the fourth level 1, whose weight trims the
accumulators finely. LOOP_GAINS is KP_CARRIER 31, KI_CARRIER 12, KP_CODE 31
and KI_CODE 12, so that a difference of one unit in a dump value reaches
the integrators.

- User 0 has DUMP_SHIFT 4 and DUMP_CHIPS 16. Its prompt Q accumulator,
  shifted right by 3, is %(upper)d in the first dump, which rounds to
  %(upper_rounded)d, a few units below the upper limit and not clamped.
- User 5 has DUMP_SHIFT 7 and DUMP_CHIPS 80 with negative levels. Its prompt
  I accumulator, shifted right by 6, is %(lower)d in the first dump, below
  the lower limit, so the value clamps to -32768. DUMP_CHIPS 80 gives 160
  samples a dump, which lets a multiple of the per-sample value fall on
  this single shifted value.

The case has %(samples)d samples and %(symbols)d symbols. The bench runs it
after the saturation case and a core reset, checks every symbol, then the
loop state (Ic, Ik, L) of both users.

| User | DUMP_SHIFT | DUMP_CHIPS | Dumps | First dump: PI, PQ, EI, EQ, LI, LQ |
|---|---|---|---|---|
%(table)s
"""


def element_samples(users, count):
    field = np.zeros((count, model.ELEMENTS), dtype=np.complex128)
    t = np.arange(count)
    for user in users:
        chip_index = np.floor(user["code_start"] + t * 0.5).astype(np.int64)
        chips = gen_cases.chip_table(user["seed"])[chip_index % gen_cases.CODE_LENGTH]
        for k, level in enumerate(user["levels"]):
            field[:, 4 * user["group"] + k] = level * chips * np.exp(1j * math.radians(user["phase"]))
    quantized = np.stack([np.round(field.real), np.round(field.imag)], axis=2)
    return np.clip(quantized, -8, 7).astype(np.int64)


def shifted(value, shift):
    return value >> (shift - 1) if shift > 0 else value


def dump_limits_case(folder):
    setup = [
        (0x003, GAINS),
        (0x004, REFERENCE),
        (0x005, LOCK_THRESHOLD),
        (0x006, 0),
        (0x007, sum(1 << row[0] for row in USERS)),
    ]
    users = []
    fraction = 1 << 27
    for number, group, seed, phase, levels, weights_real, shift, chips in USERS:
        weights = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
        weights[4 * group:4 * group + 4, 0] = weights_real
        users.append({"group": group, "seed": seed, "phase": phase, "levels": levels, "code_start": fraction / 2 ** 29})
        weight_set = 7 - group
        setup += gen_cases.weight_setup(number, weight_set, weights)
        setup += gen_cases.user_setup({"seed": seed}, number, 0, 0, gen_cases.NOMINAL_CODE_RATE, fraction,
                                      gen_cases.config(weight_set=weight_set, shift=shift, chips=chips))
    setup.append((0x001, 1))
    samples_full = element_samples(users, SAMPLES)

    read_addresses = [gen_cases.loop_register(row[0], r) for row in USERS for r in range(3)]
    samples, symbols, reads, bank = gen_cases.finish_case(setup, samples_full, gen_cases.MARGIN, read_addresses)

    first = {}
    rows = []
    for number, _, _, _, _, _, shift, chips in USERS:
        accumulators = [acc for _, user, acc in bank["accumulator_log"] if user == number]
        first[number] = [shifted(value, shift) for value in accumulators[0]]
        values = ", ".join(str(model.dump_scale(value, shift)) for value in accumulators[0])
        rows.append("| %d | %d | %d | %d | %s |" % (number, shift, chips, len(accumulators), values))
    upper = first[USERS[0][0]][1]
    lower = first[USERS[1][0]][0]
    if upper not in UPPER_VALUES or lower != LOWER_VALUE:
        raise SystemExit("dump_limits: the first dumps miss the values next to the limits (%d, %d)" % (upper, lower))

    readme = README % {
        "upper": upper, "upper_rounded": (upper + 1) >> 1, "lower": lower,
        "samples": len(samples), "symbols": len(symbols), "table": "\n".join(rows),
    }
    gen_cases.write_case(folder, setup, samples, symbols, reads, gen_cases.MARGIN, readme)
    readme_path = os.path.join(folder, "README")
    with open(readme_path) as handle:
        text = handle.read()
    with open(readme_path, "w") as handle:
        handle.write(text.replace("model/gen_cases.py (python3 model/gen_cases.py)",
                                  "tests/gen_dump_limits.py (python3 tests/gen_dump_limits.py)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--against", default=FOLDER, help="the case folder that --check compares with")
    arguments = parser.parse_args()

    if not arguments.check:
        dump_limits_case(FOLDER)
        return 0
    with tempfile.TemporaryDirectory() as temporary:
        candidate = os.path.join(temporary, "dump_limits")
        dump_limits_case(candidate)
        names = sorted(set(os.listdir(arguments.against)) | set(os.listdir(candidate)))
        differences = []
        for name in names:
            left = os.path.join(arguments.against, name)
            right = os.path.join(candidate, name)
            if not (os.path.isfile(left) and os.path.isfile(right) and open(left).read() == open(right).read()):
                differences.append(name)
    for name in differences:
        print("dump_limits/%s differs" % name)
    if differences:
        print("gen_dump_limits: the committed case differs from the generator")
        return 1
    print("gen_dump_limits: the committed case matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
