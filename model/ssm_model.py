"""Bit-exact reference model of the Semeru-SSM prefill engine."""

import numpy as np

CHUNK = 32
DIM = 64

# 2^-(m/64) in Q1.16, m = 0..63, rounded to nearest
POW2_TABLE = [
    65536, 64830, 64132, 63441, 62757, 62081, 61413, 60751,
    60097, 59449, 58809, 58176, 57549, 56929, 56316, 55709,
    55109, 54515, 53928, 53347, 52773, 52204, 51642, 51085,
    50535, 49991, 49452, 48920, 48393, 47871, 47356, 46846,
    46341, 45842, 45348, 44859, 44376, 43898, 43425, 42958,
    42495, 42037, 41584, 41136, 40693, 40255, 39821, 39392,
    38968, 38548, 38133, 37722, 37316, 36914, 36516, 36123,
    35734, 35349, 34968, 34591, 34219, 33850, 33486, 33125,
]

TENSOR_DECAY = 0
TENSOR_Q = 1
TENSOR_K = 2
TENSOR_V = 3

# saturation flags in STATUS, one per requantized result
STATUS_SAT_SCORE = 1 << 4
STATUS_SAT_KEY = 1 << 5
STATUS_SAT_STATE = 1 << 6
STATUS_SAT_CARRY = 1 << 7
STATUS_SAT_OUT = 1 << 8
STATUS_SAT_UPDATE = 1 << 9
STATUS_SATURATION = 0x3F0


def pow2neg(x):
    """2^-x for x in Q9.12 (21 bits), result in Q1.16 (17 bits)."""
    x = np.asarray(x, dtype=np.int64)
    if np.any(x < 0) or np.any(x >= 1 << 21):
        raise ValueError("pow2neg argument out of range")
    table = np.array(POW2_TABLE + [POW2_TABLE[0] // 2], dtype=np.int64)
    integer = x >> 12
    index = (x >> 6) & 63
    low = x & 63
    upper = table[index]
    lower = table[index + 1]
    interpolated = upper * 64 - (upper - lower) * low
    shift = 6 + integer
    # shifts past the value's width give zero
    result = np.where(shift >= 23, 0, interpolated >> np.minimum(shift, 62))
    return result


def rne(x, shift):
    """Arithmetic right shift with round half to even."""
    x = np.asarray(x, dtype=object)
    if shift == 0:
        return np.vectorize(int, otypes=[object])(x)
    half = 1 << (shift - 1)
    mask = (1 << shift) - 1

    def one(value):
        value = int(value)
        quotient = value >> shift
        remainder = value & mask
        if remainder > half or (remainder == half and (quotient & 1)):
            quotient += 1
        return quotient

    return np.vectorize(one, otypes=[object])(x)


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    x = np.asarray(x, dtype=object)
    return np.vectorize(lambda v: max(low, min(high, int(v))), otypes=[object])(x)


def beyond(x, bits):
    """True where x lies outside the signed range of the width, that is where sat() clamps it."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    x = np.asarray(x, dtype=object)
    return np.vectorize(lambda v: not low <= int(v) <= high, otypes=[bool])(x)


def to_int64(x):
    return np.asarray(x, dtype=object).astype(np.int64)


class Shifts:
    """Requantization shifts, each 0..63."""

    def __init__(self, score=0, key=0, state=0, carry=0, out=0):
        self.score = score
        self.key = key
        self.state = state
        self.carry = carry
        self.out = out

    def as_tuple(self):
        return (self.score, self.key, self.state, self.carry, self.out)


def chunk_forward(q, k, v, decay, state, first, shifts):
    """One chunk of 32 tokens (missing tokens given as zeros).

    q, k, v: int arrays 32 x 64 (INT8); decay: 32 values (Q4.12, zero for
    missing tokens); state: 64 x 64 (32-bit) carried state H; first: H reads
    as zero. Returns (out 32 x 64 INT16, new state 64 x 64, intermediates).
    """
    q = np.asarray(q, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    decay = np.asarray(decay, dtype=np.int64)
    prefix = np.cumsum(decay)
    if first:
        state = np.zeros((DIM, DIM), dtype=np.int64)
    state = np.asarray(state, dtype=np.int64)

    # scores, masked and decayed
    raw_scores = q @ k.T
    diff = prefix[:, None] - prefix[None, :]
    causal = np.tril(np.ones((CHUNK, CHUNK), dtype=bool))
    factor = pow2neg(np.where(causal, diff, 0))
    scores_rounded = rne(raw_scores.astype(object) * factor.astype(object), shifts.score)
    scores = np.where(causal, to_int64(sat(scores_rounded, 16)), 0)

    # weighted keys
    key_factor = pow2neg(prefix[-1] - prefix)
    keys_rounded = rne(k.astype(object) * key_factor[:, None].astype(object), shifts.key)
    weighted_keys = to_int64(sat(keys_rounded, 16))

    # carried term
    state_rounded = rne(state.astype(object), shifts.state)
    state_q = to_int64(sat(state_rounded, 16))
    carried = q @ state_q
    query_factor = pow2neg(prefix)
    carried_rounded = rne(carried.astype(object) * query_factor[:, None].astype(object), shifts.carry)
    carried_scaled = to_int64(sat(carried_rounded, 32))

    # intra term and output
    intra = scores @ v
    out_rounded = rne((intra + carried_scaled).astype(object), shifts.out)
    out = to_int64(sat(out_rounded, 16))

    # state update
    increment = weighted_keys.T @ v
    state_factor = int(pow2neg(prefix[-1]))
    decayed = to_int64(rne(state.astype(object) * state_factor, 16))
    updated = (decayed + increment).astype(object)
    new_state = to_int64(sat(updated, 32))

    # saturation flags
    saturation = 0
    for bit, rounded, bits, valid in (
            (STATUS_SAT_SCORE, scores_rounded, 16, causal),
            (STATUS_SAT_KEY, keys_rounded, 16, None),
            (STATUS_SAT_STATE, state_rounded, 16, None),
            (STATUS_SAT_CARRY, carried_rounded, 32, None),
            (STATUS_SAT_OUT, out_rounded, 16, None),
            (STATUS_SAT_UPDATE, updated, 32, None)):
        clamped = beyond(rounded, bits)
        if valid is not None:
            clamped &= valid
        if clamped.any():
            saturation |= bit

    inter = {
        "prefix": prefix,
        "raw_scores": raw_scores,
        "scores": scores,
        "weighted_keys": weighted_keys,
        "state_q": state_q,
        "carried": carried,
        "carried_scaled": carried_scaled,
        "intra": intra,
        "increment": increment,
        "unclamped": {
            "score": np.where(causal, scores_rounded, 0),
            "key": keys_rounded,
            "state": state_rounded,
            "carry": carried_rounded,
            "out": out_rounded,
            "update": updated,
        },
        "saturation": saturation,
    }
    return out, new_state, inter


class Head:
    """One sequence (attention head) with its register settings."""

    def __init__(self, q, k, v, decay, shifts, length=None):
        self.q = np.asarray(q, dtype=np.int64)
        self.k = np.asarray(k, dtype=np.int64)
        self.v = np.asarray(v, dtype=np.int64)
        self.decay = np.asarray(decay, dtype=np.int64)
        tokens = self.q.shape[0]
        self.length = tokens if length is None else length
        if self.length != tokens:
            raise ValueError("length must equal the number of tokens given")
        self.shifts = shifts

    def chunks(self):
        count = (self.length + CHUNK - 1) // CHUNK
        for index in range(count):
            start = index * CHUNK
            tokens = min(CHUNK, self.length - start)
            yield index, start, tokens


def pad(rows, tokens, width):
    block = np.zeros((CHUNK, width), dtype=np.int64)
    block[:tokens] = rows
    return block


def run_head(head):
    """Returns the list of output beats (data, user, last) and the final state."""
    beats = []
    state = np.zeros((DIM, DIM), dtype=np.int64)
    chunk_list = list(head.chunks())
    for index, start, tokens in chunk_list:
        end = start + tokens
        q = pad(head.q[start:end], tokens, DIM)
        k = pad(head.k[start:end], tokens, DIM)
        v = pad(head.v[start:end], tokens, DIM)
        decay = np.zeros(CHUNK, dtype=np.int64)
        decay[:tokens] = head.decay[start:end]
        out, state, _ = chunk_forward(q, k, v, decay, state, index == 0, head.shifts)
        last_chunk = index == len(chunk_list) - 1
        beats.extend(output_beats(out, tokens, last_chunk))
    return beats, state


def output_beats(out, tokens, last_chunk):
    """Output order: query block, then feature block, then token."""
    beats = []
    for query_block in range(4):
        for feature_block in range(8):
            for row in range(8):
                token = 8 * query_block + row
                if token >= tokens:
                    continue
                data = 0
                for lane in range(8):
                    value = int(out[token][8 * feature_block + lane]) & 0xFFFF
                    data |= value << (16 * lane)
                user = (feature_block << 5) | token
                beats.append([data, user, False])
    if last_chunk and beats:
        beats[-1][2] = True
    return [tuple(beat) for beat in beats]


def input_beats(head):
    """Input stream beats (data, user) for one head."""
    beats = []
    for index, start, tokens in head.chunks():
        for part in range(4):
            data = 0
            for lane in range(8):
                token = 8 * part + lane
                value = int(head.decay[start + token]) if token < tokens else 0
                data |= (value & 0xFFFF) << (16 * lane)
            user = TENSOR_DECAY
            if part == 0:
                user |= 1 << 2
                if index == 0:
                    user |= 1 << 3
            beats.append((data, user))
        for tensor, values in ((TENSOR_Q, head.q), (TENSOR_K, head.k), (TENSOR_V, head.v)):
            for token in range(tokens):
                for part in range(4):
                    data = 0
                    for lane in range(16):
                        value = int(values[start + token][16 * part + lane]) & 0xFF
                        data |= value << (8 * lane)
                    beats.append((data, tensor))
    return beats


def random_head(rng, length, shifts, decay_max=4096, value_max=127, value_min=-128):
    q = rng.integers(value_min, value_max + 1, size=(length, DIM))
    k = rng.integers(value_min, value_max + 1, size=(length, DIM))
    v = rng.integers(value_min, value_max + 1, size=(length, DIM))
    decay = rng.integers(0, decay_max + 1, size=length)
    return Head(q, k, v, decay, shifts, length)


# register map, byte addresses
REG_CONFIG = 0x00
REG_CONTROL = 0x04
REG_STATUS = 0x08
REG_SEQ_LEN = 0x0C
REG_SHIFT_SCORE = 0x10
REG_SHIFT_KEY = 0x14
REG_SHIFT_STATE = 0x18
REG_SHIFT_CARRY = 0x1C
REG_SHIFT_OUT = 0x20
REG_CHUNK_CYCLES = 0x24
REG_HANDOFF_CYCLES = 0x28
REG_CHUNKS = 0x2C

REGISTER_WIDTH = {
    REG_SEQ_LEN: 16,
    REG_SHIFT_SCORE: 6,
    REG_SHIFT_KEY: 6,
    REG_SHIFT_STATE: 6,
    REG_SHIFT_CARRY: 6,
    REG_SHIFT_OUT: 6,
}

REGISTER_RESET = {
    REG_SEQ_LEN: 32,
    REG_SHIFT_SCORE: 0,
    REG_SHIFT_KEY: 0,
    REG_SHIFT_STATE: 0,
    REG_SHIFT_CARRY: 0,
    REG_SHIFT_OUT: 0,
}

STATUS_TAG_ERROR = 1 << 1
STATUS_DISCARD = 1 << 2


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def signed8(value):
    return value - 256 if value & 0x80 else value


class StreamModel:
    """The block as seen at its ports: register copies, tag checks, resynchronization and chunk order.

    Feed it register writes, resets and accepted input beats in the order in which they happen.
    Output beats collect in segments; a core reset starts a new segment, and the beats of the
    segment before it may be cut short anywhere, because the reset drops whatever is in flight.
    """

    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.segments = [[]]
        self.chunk_ends = [[]]
        self.tag_error = False
        self.discard = False
        self.saturation = 0
        self.chunks = 0
        self.sync = True
        self.sequence = None

    # registers
    def write_register(self, address, data, strobe=0xF):
        address &= 0xFC
        mask = strobe_mask(strobe)
        if address in REGISTER_WIDTH:
            width_mask = (1 << REGISTER_WIDTH[address]) - 1
            old = self.registers[address]
            self.registers[address] = ((old & ~mask) | (data & mask)) & width_mask
        elif address == REG_STATUS:
            if strobe & 1:
                if data & STATUS_TAG_ERROR:
                    self.tag_error = False
                if data & STATUS_DISCARD:
                    self.discard = False
            self.saturation &= ~(data & mask & STATUS_SATURATION)

    def register_reset(self):
        self.registers = dict(REGISTER_RESET)

    def status(self):
        return (STATUS_TAG_ERROR if self.tag_error else 0) | (STATUS_DISCARD if self.discard else 0) | self.saturation

    # resets
    def core_reset(self):
        self.segments.append([])
        self.chunk_ends.append([])
        self.tag_error = False
        self.discard = False
        self.saturation = 0
        self.chunks = 0
        self.sync = True
        self.sequence = None

    # input beats
    def beat(self, data, user):
        tensor = user & 3
        new_sequence = (user >> 2) & 1 and (user >> 3) & 1 and tensor == TENSOR_DECAY
        if self.sync:
            if new_sequence:
                self.sync = False
                self._start_sequence()
                self._take(data)
            else:
                self.discard = True
            return
        expected = self._expected_user()
        if new_sequence:
            if expected is not None:
                self.tag_error = True
            self._start_sequence()
            self._take(data)
            return
        if expected is None or user != expected:
            self.tag_error = True
            self.sync = True
            self.sequence = None
            return
        self._take(data)

    def _start_sequence(self):
        length = self.registers[REG_SEQ_LEN] or 65536
        shifts = Shifts(
            self.registers[REG_SHIFT_SCORE],
            self.registers[REG_SHIFT_KEY],
            self.registers[REG_SHIFT_STATE],
            self.registers[REG_SHIFT_CARRY],
            self.registers[REG_SHIFT_OUT],
        )
        self.sequence = {
            "remaining": length,
            "shifts": shifts,
            "state": np.zeros((DIM, DIM), dtype=np.int64),
            "index": 0,
        }
        self._start_chunk()

    def _start_chunk(self):
        sequence = self.sequence
        tokens = min(CHUNK, sequence["remaining"])
        sequence["tokens"] = tokens
        sequence["position"] = 0
        sequence["decay"] = np.zeros(CHUNK, dtype=np.int64)
        sequence["tensors"] = {tensor: np.zeros((CHUNK, DIM), dtype=np.int64) for tensor in (1, 2, 3)}

    def _expected_user(self):
        sequence = self.sequence
        if sequence is None:
            return None
        position = sequence["position"]
        if position == 0:
            return (1 << 2) | (1 << 3 if sequence["index"] == 0 else 0)
        if position < 4:
            return TENSOR_DECAY
        return 1 + (position - 4) // (4 * sequence["tokens"])

    def _take(self, data):
        sequence = self.sequence
        position = sequence["position"]
        tokens = sequence["tokens"]
        if position < 4:
            for lane in range(8):
                token = 8 * position + lane
                if token < tokens:
                    sequence["decay"][token] = (data >> (16 * lane)) & 0xFFFF
        else:
            offset = position - 4
            tensor = 1 + offset // (4 * tokens)
            token = (offset % (4 * tokens)) // 4
            part = offset % 4
            for lane in range(16):
                sequence["tensors"][tensor][token][16 * part + lane] = signed8((data >> (8 * lane)) & 0xFF)
        sequence["position"] = position + 1
        if sequence["position"] == 4 + 12 * tokens:
            self._compute_chunk()

    def _compute_chunk(self):
        sequence = self.sequence
        tokens = sequence["tokens"]
        out, sequence["state"], inter = chunk_forward(
            sequence["tensors"][1], sequence["tensors"][2], sequence["tensors"][3],
            sequence["decay"], sequence["state"], sequence["index"] == 0, sequence["shifts"])
        self.saturation |= inter["saturation"]
        sequence["remaining"] -= tokens
        last = sequence["remaining"] == 0
        self.segments[-1].extend(output_beats(out, tokens, last))
        self.chunk_ends[-1].append(len(self.segments[-1]) - 1)
        self.chunks += 1
        if last:
            self.sequence = None
        else:
            sequence["index"] += 1
            self._start_chunk()
