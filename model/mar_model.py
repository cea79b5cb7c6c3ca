import math

import numpy as np

USERS_PER_PARTITION = 4
PARTITIONS = 4
USERS = PARTITIONS * USERS_PER_PARTITION
ELEMENTS = 32
WEIGHT_SETS = 8
WORDS_PER_SET = 8
ELEMENTS_PER_WORD = 4
WRITER_SLOTS = WORDS_PER_SET + 1

BANK_ID = 0x4D415242

MASK_29 = (1 << 29) - 1
MASK_32 = (1 << 32) - 1
MASK_33 = (1 << 33) - 1


# ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sgn(value):
    return 1 if value >= 0 else -1


def dump_scale(acc, shift):
    if shift == 0:
        return sat(acc, 16)
    return sat((acc + (1 << (shift - 1))) >> shift, 16)


def symbol_part(value):
    return sat((value + 8) >> 4, 12)


# SINE TABLE AND ROTATOR

SINE_TABLE = [int(math.floor(255 * math.sin(2 * math.pi * (i + 0.5) / 256) + 0.5)) for i in range(64)]


def cos_sin(phase):
    q = (phase >> 24) & 0xFF
    quadrant = q >> 6
    i = q & 63
    table = SINE_TABLE
    if quadrant == 0:
        return table[63 - i], table[i]
    if quadrant == 1:
        return -table[i], table[63 - i]
    if quadrant == 2:
        return -table[63 - i], -table[i]
    return table[i], -table[63 - i]


def rotate(y_i, y_q, phase):
    cos, sin = cos_sin(phase)
    r_i = (y_i * cos + y_q * sin + 128) >> 8
    r_q = (y_q * cos - y_i * sin + 128) >> 8
    return r_i, r_q


# GOLD CODE

def gold_step(g1, g2):
    g1_feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
    g2_feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    g1 = ((g1 << 1) | g1_feedback) & 0x3FF
    g2 = ((g2 << 1) | g2_feedback) & 0x3FF
    return g1, g2


def chip_of_bit(bit):
    return -1 if bit else 1


def current_chip(g1, g2):
    return chip_of_bit(((g1 ^ g2) >> 9) & 1)


def next_chip(g1, g2):
    return chip_of_bit(((g1 ^ g2) >> 8) & 1)


def gold_bits(seed, count):
    g1, g2 = 0x3FF, seed & 0x3FF
    bits = []
    for _ in range(count):
        bits.append(((g1 ^ g2) >> 9) & 1)
        g1, g2 = gold_step(g1, g2)
    return bits


# BEAMFORMER

def beamform(weights, sample):
    w_i = weights[:, 0]
    w_q = weights[:, 1]
    x_i = sample[:, 0]
    x_q = sample[:, 1]
    y_i = int(np.dot(w_i, x_i) - np.dot(w_q, x_q))
    y_q = int(np.dot(w_i, x_q) + np.dot(w_q, x_i))
    return y_i, y_q


# REGRESSOR SNAPSHOT

def regressor_snapshot(sample, prompt_chip, phase):
    a = np.where(sample[:, 0] >= 0, 1, -1) * prompt_chip
    b = np.where(sample[:, 1] >= 0, 1, -1) * prompt_chip
    k = ((phase >> 30) + ((phase >> 29) & 1)) & 3
    if k == 0:
        pair = (a, b)
    elif k == 1:
        pair = (b, -a)
    elif k == 2:
        pair = (-a, -b)
    else:
        pair = (-b, a)
    return np.stack(pair, axis=1).astype(np.int64)


# WEIGHT STEP

def weight_step(weights, regressor, error_i_negative, error_q_negative, mu):
    sign_i = -1 if error_i_negative else 1
    sign_q = -1 if error_q_negative else 1
    r_a = regressor[:, 0]
    r_b = regressor[:, 1]
    product_i = sign_i * r_a + sign_q * r_b
    product_q = sign_q * r_a - sign_i * r_b
    step = 1 << mu
    new = weights.copy()
    new[:, 0] = np.clip(weights[:, 0] + step * product_i // 2, -2048, 2047)
    new[:, 1] = np.clip(weights[:, 1] + step * product_q // 2, -2048, 2047)
    return new


# LOOP FILTER AND LOCK

def loop_update(bank, user, dump):
    p_i, p_q, e_i, e_q, l_i, l_q = dump
    gains = bank["loop_gains"]
    kp_carrier = gains & 31
    ki_carrier = (gains >> 8) & 31
    kp_code = (gains >> 16) & 31
    ki_code = (gains >> 24) & 31
    state = bank["loop"][user]

    carrier_error = p_i * p_q
    code_error = (e_i * e_i + e_q * e_q) - (l_i * l_i + l_q * l_q)
    carrier_integrator = sat(state["carrier_integrator"] + (carrier_error >> ki_carrier), 32)
    carrier_rate = sat(carrier_integrator + (carrier_error >> kp_carrier), 29)
    code_integrator = sat(state["code_integrator"] + (code_error >> ki_code), 32)
    code_rate = max(0, min(MASK_29, code_integrator + (code_error >> kp_code)))

    update = None
    if (bank["track_enable"] >> user) & 1:
        state["carrier_integrator"] = carrier_integrator
        state["code_integrator"] = code_integrator
        update = (carrier_rate, code_rate)

    count = state["lock_count"]
    if abs(p_i) >= 2 * abs(p_q) and abs(p_i) >= bank["lock_threshold"]:
        count = min(count + 1, 15)
    else:
        count = max(count - 2, 0)
    state["lock_count"] = count
    lock_word_written(bank, user, count, True)
    locked = 1 if count >= 8 else 0

    reference = bank["reference"]
    error_i = reference * sgn(p_i) - p_i
    error_q = -p_q
    command = (error_i < 0, error_q < 0, bank["mu"])

    symbol = (locked << 31) | (user << 24) | ((symbol_part(p_i) & 0xFFF) << 12) | (symbol_part(p_q) & 0xFFF)
    return update, command, symbol


# LOCK STATUS

LOCK_LOST = 1 << 4


def lock_word_written(bank, user, count, by_loop):
    # LOCKED follows bit 3 of every lock word written. Only a loop write-back
    # that takes L from 8 or 9 below 8 sets LOCK_LOST.
    was_locked = (bank["locked"] >> user) & 1
    now_locked = (count >> 3) & 1
    if by_loop and was_locked and not now_locked:
        bank["lock_lost"] = 1
    bank["locked"] = (bank["locked"] & ~(1 << user)) | (now_locked << user)


# REGISTER MAP

def new_bank():
    bank = {
        "run": 0,
        "loop_gains": 0,
        "reference": 0,
        "lock_threshold": 0,
        "mu": 0,
        "adapt_step": 0,
        "track_enable": 0,
        "weight_set": 0,
        "locked": 0,
        "lock_lost": 0,
        "frame": 0,
        "weights": np.zeros((USERS, WEIGHT_SETS, ELEMENTS, 2), dtype=np.int64),
        "loop": [{"carrier_integrator": 0, "code_integrator": 0, "lock_count": 0} for _ in range(USERS)],
        "users": [new_user() for _ in range(USERS)],
        "writers": [{"busy_until": 0, "active": None} for _ in range(PARTITIONS)],
        "symbols": [],
        "dump_log": [],
        "accumulator_log": [],
    }
    return bank


def new_user():
    return {
        "enable": 0,
        "adapt": 0,
        "set": 0,
        "dump_shift": 0,
        "dump_chips": 0,
        "seed": 0,
        "rate_word": 0,
        "phase_word": 0,
        "g1": 0x3FF,
        "g2": 0,
        "previous_chip": 1,
        "chip_count": 0,
        "acc": [0] * 6,
        "regressor": np.ones((ELEMENTS, 2), dtype=np.int64),
        "pending": None,
    }


def start_user(user):
    user["g1"] = 0x3FF
    user["g2"] = user["seed"]
    user["previous_chip"] = 1
    user["chip_count"] = 0
    user["acc"] = [0] * 6


def config_word(user):
    return (user["enable"] | (user["adapt"] << 1) | (user["set"] << 4)
            | (user["dump_shift"] << 8) | (user["dump_chips"] << 16))


def user_register_write(user, r, data):
    if r == 0:
        was_enabled = user["enable"]
        user["enable"] = data & 1
        user["adapt"] = (data >> 1) & 1
        user["set"] = (data >> 4) & 7
        user["dump_shift"] = (data >> 8) & 31
        user["dump_chips"] = (data >> 16) & 0x3FF
        if user["enable"] and not was_enabled:
            start_user(user)
    elif r == 1:
        user["seed"] = data & 0x3FF
    elif r == 2:
        user["rate_word"] = (user["rate_word"] & MASK_32) | (data << 32)
    elif r == 3:
        user["rate_word"] = (user["rate_word"] & (MASK_32 << 32)) | data
    elif r == 4:
        user["phase_word"] = (user["phase_word"] & MASK_32) | (data << 32)
    elif r == 5:
        user["phase_word"] = (user["phase_word"] & (MASK_32 << 32)) | data


def user_register_read(user, r):
    if r == 0:
        return config_word(user)
    if r == 1:
        return user["seed"]
    if r == 2:
        return user["rate_word"] >> 32
    if r == 3:
        return user["rate_word"] & MASK_32
    if r == 4:
        return user["phase_word"] >> 32
    if r == 5:
        return user["phase_word"] & MASK_32
    return 0


def decode_user(addr, base, stride_partition, stride_user):
    offset = addr - base
    partition = offset // stride_partition
    local = (offset % stride_partition) // stride_user
    low = offset % stride_user
    return partition, local, low


def register_write(bank, addr, data):
    data &= MASK_32
    if addr == 0x001:
        bank["run"] = data & 1
    elif addr == 0x002:
        if data & LOCK_LOST:
            bank["lock_lost"] = 0
    elif addr == 0x003:
        bank["loop_gains"] = data & 0x1F1F1F1F
    elif addr == 0x004:
        bank["reference"] = data & 0xFFFF
    elif addr == 0x005:
        bank["lock_threshold"] = data & 0xFFFF
    elif addr == 0x006:
        bank["adapt_step"] = data & 15
        bank["mu"] = min(data & 15, 11)
    elif addr == 0x007:
        bank["track_enable"] = data & ((1 << USERS) - 1)
    elif addr == 0x008:
        bank["weight_set"] = data & 7
    elif 0x100 <= addr < 0x100 + 8 * USERS:
        user, r = divmod(addr - 0x100, 8)
        state = bank["loop"][user]
        if r == 0:
            state["carrier_integrator"] = wrap(data, 32)
        elif r == 1:
            state["code_integrator"] = wrap(data, 32)
        elif r == 2:
            state["lock_count"] = data & 15
            lock_word_written(bank, user, data & 15, False)
    elif 0x200 <= addr < 0x400:
        partition, local, r = decode_user(addr, 0x200, 128, 16)
        if local < USERS_PER_PARTITION:
            user_register_write(bank["users"][partition * USERS_PER_PARTITION + local], r, data)
    elif 0x800 <= addr < 0xC00:
        partition, local, element = decode_user(addr, 0x800, 256, 32)
        if local < USERS_PER_PARTITION:
            user = partition * USERS_PER_PARTITION + local
            weight = bank["weights"][user, bank["weight_set"], element]
            weight[0] = wrap(data >> 16, 12)
            weight[1] = wrap(data, 12)


def register_read(bank, addr):
    if addr == 0x000:
        return BANK_ID
    if addr == 0x001:
        return bank["run"]
    if addr == 0x002:
        return (bank["run"] << 8) | (LOCK_LOST if bank["lock_lost"] else 0)
    if addr == 0x003:
        return bank["loop_gains"]
    if addr == 0x004:
        return bank["reference"]
    if addr == 0x005:
        return bank["lock_threshold"]
    if addr == 0x006:
        return bank["adapt_step"]
    if addr == 0x007:
        return bank["track_enable"]
    if addr == 0x008:
        return bank["weight_set"]
    if addr == 0x00B:
        return bank["locked"]
    if 0x100 <= addr < 0x100 + 8 * USERS:
        user, r = divmod(addr - 0x100, 8)
        state = bank["loop"][user]
        if r == 0:
            return state["carrier_integrator"] & MASK_32
        if r == 1:
            return state["code_integrator"] & MASK_32
        if r == 2:
            return state["lock_count"]
        return 0
    if 0x200 <= addr < 0x400:
        partition, local, r = decode_user(addr, 0x200, 128, 16)
        if local < USERS_PER_PARTITION:
            return user_register_read(bank["users"][partition * USERS_PER_PARTITION + local], r)
        return 0
    if 0x800 <= addr < 0xC00:
        partition, local, element = decode_user(addr, 0x800, 256, 32)
        if local < USERS_PER_PARTITION:
            user = partition * USERS_PER_PARTITION + local
            weight_i, weight_q = bank["weights"][user, bank["weight_set"], element]
            return ((int(weight_i) & 0xFFFF) << 16) | (int(weight_q) & 0xFFFF)
        return 0
    return 0


# USER SLOT

def user_sample(bank, global_user, sample):
    user = bank["users"][global_user]
    rate_word = user["rate_word"]
    phase_word = user["phase_word"]
    carrier_rate = wrap(rate_word >> 32, 29)
    code_rate = rate_word & MASK_29
    carrier_phase = phase_word >> 32
    code_fraction = phase_word & MASK_29

    weights = bank["weights"][global_user, user["set"]]
    y_i, y_q = beamform(weights, sample)
    r_i, r_q = rotate(y_i, y_q, carrier_phase)

    prompt = current_chip(user["g1"], user["g2"])
    if code_fraction >= 1 << 28:
        early = next_chip(user["g1"], user["g2"])
        late = prompt
    else:
        early = prompt
        late = user["previous_chip"]

    acc = user["acc"]
    for index, chip in enumerate((prompt, early, late)):
        acc[2 * index] = wrap(acc[2 * index] + chip * r_i, 33)
        acc[2 * index + 1] = wrap(acc[2 * index + 1] + chip * r_q, 33)

    carrier_phase = (carrier_phase + carrier_rate) & MASK_32
    code_sum = code_fraction + code_rate
    carry = (code_sum >> 29) & 1
    user["phase_word"] = (carrier_phase << 32) | (code_sum & MASK_29)

    if not carry:
        return None
    user["previous_chip"] = prompt
    user["g1"], user["g2"] = gold_step(user["g1"], user["g2"])
    user["chip_count"] += 1
    if user["chip_count"] < max(16, user["dump_chips"]):
        return None

    shift = user["dump_shift"]
    p_i, p_q, e_i, e_q, l_i, l_q = (dump_scale(value, shift) for value in acc)
    user["regressor"] = regressor_snapshot(sample, prompt, phase_word >> 32)
    user["last_acc"] = tuple(acc)
    user["acc"] = [0] * 6
    user["chip_count"] = 0
    return (p_i, p_q, e_i, e_q, l_i, l_q)


# WEIGHT WRITER

def writer_slot(bank, partition, slot_number):
    # An update reads word j+1 at cycle 8 and writes word j at cycle 9 of the
    # next slot, so it spans nine slots, and the slot of its last write is
    # still busy.
    writer = bank["writers"][partition]
    local = slot_number % USERS_PER_PARTITION
    active = writer["active"]
    if active is not None:
        word = slot_number - active["start"] - 1
        if 0 <= word < WORDS_PER_SET:
            user = bank["users"][active["user"]]
            elements = slice(ELEMENTS_PER_WORD * word, ELEMENTS_PER_WORD * (word + 1))
            weights = bank["weights"][active["user"], active["set"]]
            weights[elements] = weight_step(weights[elements], user["regressor"][elements],
                                            active["error_i_negative"], active["error_q_negative"], active["mu"])
        if slot_number >= active["start"] + WRITER_SLOTS - 1:
            writer["active"] = None

    global_user = partition * USERS_PER_PARTITION + local
    user = bank["users"][global_user]
    pending = user["pending"]
    if writer["active"] is None and slot_number >= writer["busy_until"] and pending is not None:
        if slot_number >= pending["ready"]:
            user["pending"] = None
            if user["adapt"] and user["enable"]:
                writer["active"] = dict(pending, user=global_user, set=user["set"], start=slot_number)
                writer["busy_until"] = slot_number + WRITER_SLOTS


# FRAME

def run_frame(bank, sample):
    frame = bank["frame"]
    for local in range(USERS_PER_PARTITION):
        slot_number = frame * USERS_PER_PARTITION + local
        dumps = []
        for partition in range(PARTITIONS):
            global_user = partition * USERS_PER_PARTITION + local
            if bank["users"][global_user]["enable"]:
                dump = user_sample(bank, global_user, sample)
                if dump is not None:
                    dumps.append((global_user, dump))

        # lowest partition first
        for global_user, dump in dumps:
            update, command, symbol = loop_update(bank, global_user, dump)
            user = bank["users"][global_user]
            if update is not None:
                carrier_rate, code_rate = update
                user["rate_word"] = ((carrier_rate & MASK_29) << 32) | code_rate
            error_i_negative, error_q_negative, mu = command
            user["pending"] = {
                "ready": slot_number + USERS_PER_PARTITION,
                "error_i_negative": error_i_negative,
                "error_q_negative": error_q_negative,
                "mu": mu,
            }
            bank["symbols"].append(symbol)
            bank["dump_log"].append((frame, global_user, dump, symbol))
            bank["accumulator_log"].append((frame, global_user, user["last_acc"]))

        for partition in range(PARTITIONS):
            writer_slot(bank, partition, slot_number)
    bank["frame"] = frame + 1


def writers_idle(bank):
    return all(writer["active"] is None for writer in bank["writers"])


# ELEMENT SAMPLES

def pack_sample(sample):
    word = 0
    for element in range(ELEMENTS):
        x_i = int(sample[element, 0]) & 15
        x_q = int(sample[element, 1]) & 15
        word |= ((x_i << 4) | x_q) << (8 * element)
    return word


def unpack_sample(word):
    sample = np.zeros((ELEMENTS, 2), dtype=np.int64)
    for element in range(ELEMENTS):
        byte = (word >> (8 * element)) & 0xFF
        sample[element, 0] = wrap(byte >> 4, 4)
        sample[element, 1] = wrap(byte, 4)
    return sample
