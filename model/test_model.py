import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mar_model as model

failures = []
passes = []


def check(name, condition, detail=""):
    print("%s %s %s" % ("pass" if condition else "FAIL", name, detail))
    if condition:
        passes.append(name)
    else:
        failures.append(name)


# GOLD CODE

def test_gold_code():
    # Both registers start at all ones, so the first ten chips are 0. The
    # rest follows g1[n+10] = g1[n+7] ^ g1[n] and
    # g2[n+10] = g2[n+8] ^ g2[n+7] ^ g2[n+4] ^ g2[n+2] ^ g2[n+1] ^ g2[n].
    expected = [0] * 10 + [0, 0, 1, 1, 0, 0, 0, 1, 0, 1]
    bits = model.gold_bits(0x3FF, 20)
    check("gold code of seed 0x3FF", bits == expected, "".join(str(bit) for bit in bits))


# SINE TABLE

def test_sine_table():
    typed = {0: 3, 16: 100, 31: 178, 32: 183, 63: 255}
    table = model.SINE_TABLE
    check("sine table", all(table[i] == value for i, value in typed.items()) and len(table) == 64,
          str({i: table[i] for i in typed}))
    check("rotator quadrant 1", model.cos_sin(0x40 << 24) == (-3, 255))


# DUMP SCALING

def test_dump_scaling():
    cases = [
        (0x12345, 4, 4660),
        (-40, 4, -2),
        (-24, 4, -1),
        (24, 4, 2),
        (1 << 20, 4, 32767),
        (-(1 << 20), 4, -32768),
        (65533, 1, 32767),
        (65535, 1, 32767),
        (-65537, 1, -32768),
        (-65538, 1, -32768),
        (-40000, 0, -32768),
        (32767, 0, 32767),
    ]
    results = [model.dump_scale(acc, shift) for acc, shift, _ in cases]
    check("dump scaling", results == [value for _, _, value in cases], str(results))
    check("symbol part", [model.symbol_part(v) for v in (32767, -32768, 7, 8, -9)] == [2047, -2048, 0, 1, -1])


# SIGN-LMS DIRECTION

def test_sign_lms_direction():
    # One element with despread, derotated value z = 1+j and weight w = 1
    # gives y = 1+j. The decision wants 2, so the step must move y to 2.
    bank = model.new_bank()
    model.register_write(bank, 0x004, 2)
    model.register_write(bank, 0x006, 0)
    _, command, _ = model.loop_update(bank, 0, (1, 1, 0, 0, 0, 0))
    error_i_negative, error_q_negative, mu = command
    weights = np.array([[1, 0]], dtype=np.int64)
    regressor = np.array([[1, 1]], dtype=np.int64)
    stepped = model.weight_step(weights, regressor, error_i_negative, error_q_negative, mu)
    z = 1 + 1j
    before = abs(2 - (weights[0, 0] + 1j * weights[0, 1]) * z)
    after = abs(2 - (stepped[0, 0] + 1j * stepped[0, 1]) * z)
    check("sign-LMS step moves y towards 2", after < before, "w = %s, |2 - y| %.2f -> %.2f" % (
        stepped[0].tolist(), before, after))


# REGRESSOR

def test_regressor_quadrant():
    sample = np.array([[3, -2]], dtype=np.int64)
    quarter = model.regressor_snapshot(sample, 1, 0x40000000)
    nearest = model.regressor_snapshot(sample, -1, 0x30000000)
    check("regressor derotation", quarter.tolist() == [[-1, -1]] and nearest.tolist() == [[1, 1]],
          "%s %s" % (quarter.tolist(), nearest.tolist()))


# WEIGHT WRITER TIMING

def test_writer_timing():
    # Word j of an update that starts in frame m is first seen by the
    # user's sample of frame m + floor((j+1)/U) + 1.
    seen = []
    original = model.beamform

    def recording(weights, sample):
        seen.append(weights.copy())
        return original(weights, sample)

    bank = model.new_bank()
    local = 2
    model.register_write(bank, 0x200 + 16 * local, 0x3)
    model.register_write(bank, 0x006, 0)
    bank["users"][local]["regressor"] = np.ones((model.ELEMENTS, 2), dtype=np.int64)
    bank["users"][local]["pending"] = {"ready": 0, "error_i_negative": False, "error_q_negative": False, "mu": 0}
    model.beamform = recording
    try:
        zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
        for _ in range(5):
            model.run_frame(bank, zero)
    finally:
        model.beamform = original
    first = {}
    for frame, weights in enumerate(seen):
        for word in range(model.WORDS_PER_SET):
            if word not in first and weights[4 * word, 0] != 0:
                first[word] = frame
    expected = {word: (word + 1) // model.USERS_PER_PARTITION + 1 for word in range(model.WORDS_PER_SET)}
    check("weight writer timing", first == expected, str(first))


# RATE UPDATE TIMING

def test_rate_timing():
    # The advance of the dump's own sample uses the old rate, the next
    # sample's advance the new one.
    bank = model.new_bank()
    model.register_write(bank, 0x003, 0)
    model.register_write(bank, 0x007, 1)
    model.register_write(bank, 0x100, 1000)
    model.register_write(bank, 0x202, 0)
    model.register_write(bank, 0x203, 1 << 28)
    model.register_write(bank, 0x205, 0)
    model.register_write(bank, 0x200, 0x00100001)
    phases = []
    zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
    for _ in range(34):
        model.run_frame(bank, zero)
        phases.append(bank["users"][0]["phase_word"] >> 32)
    check("rate used from the next sample", phases[31] == 0 and phases[32] == 1000 and phases[33] == 2000,
          str(phases[30:34]))


# ADAPTATION

def test_adaptation():
    import gen_cases
    result = gen_cases.build_adapt()
    ratios = result["ratios"]
    check("adaptation reaches 0.8 of the optimum", min(ratios.values()) >= 0.8,
          " ".join("user %d %.2f" % item for item in sorted(ratios.items())))


# LOCK STATUS

PASSING = (4000, 100, 0, 0, 0, 0)
FAILING = (0, 100, 0, 0, 0, 0)


def lock_status(bank):
    return model.register_read(bank, 0x00B), (model.register_read(bank, 0x002) >> 4) & 1


def test_lock_status():
    # Each step is a loop dump that passes or fails the lock test, a lock word
    # write, or a write to STATUS or LOCKED, with LOCKED and LOCK_LOST after it.
    user = 13
    bank = model.new_bank()
    model.register_write(bank, 0x005, 1000)
    steps = [
        ("write", 6, 0x0000, 0),
        ("pass", None, 0x0000, 0),
        ("pass", None, 1 << user, 0),
        ("pass", None, 1 << user, 0),
        ("fail", None, 0x0000, 1),
        ("status", 0x0F, 0x0000, 1),
        ("status", 0x10, 0x0000, 0),
        ("write", 0xFFFFFFF7, 0x0000, 0),
        ("write", 8, 1 << user, 0),
        ("write", 7, 0x0000, 0),
        ("write", 9, 1 << user, 0),
        ("write", 0, 0x0000, 0),
        ("write", 10, 1 << user, 0),
        ("fail", None, 1 << user, 0),
        ("fail", None, 0x0000, 1),
        ("fail", None, 0x0000, 1),
        ("status", 0x10, 0x0000, 0),
        ("fail", None, 0x0000, 0),
        ("write", 15, 1 << user, 0),
        ("locked", 0xFFFFFFFF, 1 << user, 0),
        ("locked", 0, 1 << user, 0),
    ]
    seen = []
    flags = []
    for kind, data, _, _ in steps:
        if kind == "write":
            model.register_write(bank, 0x100 + 8 * user + 2, data)
        elif kind == "status":
            model.register_write(bank, 0x002, data)
        elif kind == "locked":
            model.register_write(bank, 0x00B, data)
        else:
            _, _, symbol = model.loop_update(bank, user, PASSING if kind == "pass" else FAILING)
            flags.append((symbol >> 31, (model.register_read(bank, 0x00B) >> user) & 1))
        seen.append(lock_status(bank))
    expected = [(locked, lost) for _, _, locked, lost in steps]
    check("lock status steps", seen == expected,
          " ".join("%d:%04x/%d" % (index, locked, lost) for index, (locked, lost) in enumerate(seen)
                   if (locked, lost) != expected[index]))
    check("symbol lock flag equals LOCKED", all(flag == bit for flag, bit in flags), str(flags))

    # The lock word is written back whether or not the user tracks.
    model.register_write(bank, 0x007, 0)
    model.register_write(bank, 0x100 + 8 * 2 + 2, 9)
    model.loop_update(bank, 2, FAILING)
    check("loss without TRACK_ENABLE", lock_status(bank) == (1 << user, 1), "%04x %d" % lock_status(bank))
    fresh = model.new_bank()
    check("reset lock status", lock_status(fresh) == (0, 0))


# LOCK STATUS OF THE WORKLOAD CASE

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_case_lock_status():
    # The bench takes LOCK_LOST from a fall of a user's lock flag in the
    # case's symbols and LOCKED from each user's last flag. The model's own
    # lock status after the case must agree, and with L >= 8 in reads.hex.
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "workload")
    meta = read_hex(os.path.join(folder, "meta.hex"))
    bank = model.new_bank()
    for word in read_hex(os.path.join(folder, "setup.hex")):
        model.register_write(bank, word >> 32, word & model.MASK_32)
    samples = read_hex(os.path.join(folder, "samples.hex"))
    zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
    for frame in range(meta[4]):
        model.run_frame(bank, model.unpack_sample(samples[frame]) if frame < len(samples) else zero)
    symbols = read_hex(os.path.join(folder, "symbols.hex"))
    flag = [0] * model.USERS
    fell = 0
    for symbol in symbols:
        user = (symbol >> 24) & 31
        fell |= flag[user] and not symbol >> 31
        flag[user] = symbol >> 31
    locked = sum(bit << user for user, bit in enumerate(flag))
    counts = {(word >> 32) - 0x102: word & 15 for word in read_hex(os.path.join(folder, "reads.hex"))
              if (word >> 32) >= 0x100 and (word >> 32) % 8 == 2}
    from_reads = sum((count >= 8) << (offset // 8) for offset, count in counts.items())
    check("workload lock status from its symbols", lock_status(bank) == (locked, int(fell)) and from_reads == locked,
          "model %04x/%d, symbols %04x/%d, reads %04x" % (lock_status(bank) + (locked, int(fell), from_reads)))


def main():
    test_gold_code()
    test_sine_table()
    test_dump_scaling()
    test_sign_lms_direction()
    test_regressor_quadrant()
    test_writer_timing()
    test_rate_timing()
    test_adaptation()
    test_lock_status()
    test_case_lock_status()
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
