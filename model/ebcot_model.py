import random
import sys

# probability estimation, ITU-T T.800 Table C.2: (qe, next mps, next lps, switch)
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

NUM_CONTEXTS = 19
CONTEXT_RUN = 17
CONTEXT_UNIFORM = 18
INITIAL_STATE = {0: 4, CONTEXT_RUN: 3, CONTEXT_UNIFORM: 46}

BAND_LL = 0
BAND_HL = 1
BAND_LH = 2
BAND_HH = 3

# Five bytes past the final ones hold every code register bit of the pass even with bit stuffing.
# The customary three bytes fail on sparse blocks, where long runs of MPS decisions follow the pass.
LENGTH_MARGIN = 5

SIZE = 32
STRIDE = SIZE + 2
MAX_PASSES = 43

# revision A1 adds STATUS[2] TRUNCATED and sets ID[7:4] to 1
REVISIONS = ("A0", "A1")
DEFAULT_REVISION = "A0"
STATUS_CONFIGURED = 0x1
STATUS_FINISHED = 0x2
STATUS_TRUNCATED = 0x4

T_SIG = tuple(60 + 24 * v for v in range(8))
T_REF = (40, 24, 8, 0, 0, 8, 24, 40)


def _zero_context(band, h, v, d):
    if band == BAND_HH:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else 4 if hv == 1 else 3
        return 2 if hv >= 2 else 1 if hv == 1 else 0
    if band == BAND_HL:
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    return 2 if d >= 2 else d


# zero coding, ITU-T T.800 Table D.1, indexed [band][h * 15 + v * 5 + d]
ZC_TABLE = tuple(
    tuple(_zero_context(band, index // 15, (index // 5) % 3, index % 5) for index in range(45))
    for band in range(4)
)

# sign coding, ITU-T T.800 Table D.3, indexed [(h + 1) * 3 + v + 1] -> (context, xor bit)
SC_TABLE = (
    (13, 1), (12, 1), (11, 1),
    (10, 1), (9, 0), (10, 0),
    (11, 0), (12, 0), (13, 0),
)

# scan order of a 32x32 block: stripe, column, then the 4 rows
COLUMNS = tuple(
    tuple((4 * stripe + row + 1) * STRIDE + column + 1 for row in range(4))
    for stripe in range(SIZE // 4)
    for column in range(SIZE)
)


def _fresh_states():
    index = [0] * NUM_CONTEXTS
    for context, state in INITIAL_STATE.items():
        index[context] = state
    return index, [0] * NUM_CONTEXTS


class MqEncoder:
    def __init__(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.buffer = [0]
        self.index, self.mps = _fresh_states()
        self.decisions = 0

    def encode(self, context, decision):
        self.decisions += 1
        state = self.index[context]
        qe, next_mps, next_lps, switch = QE_TABLE[state]
        a = self.a - qe
        if decision == self.mps[context]:
            if a & 0x8000:
                self.a = a
                self.c += qe
                return
            if a < qe:
                a = qe
            else:
                self.c += qe
            self.index[context] = next_mps
        else:
            if a < qe:
                self.c += qe
            else:
                a = qe
            if switch:
                self.mps[context] ^= 1
            self.index[context] = next_lps
        self._renormalize(a)

    def _renormalize(self, a):
        c = self.c
        ct = self.ct
        while True:
            a = (a << 1) & 0xFFFF
            c <<= 1
            ct -= 1
            if ct == 0:
                self.c = c
                self._byte_out()
                c = self.c
                ct = self.ct
            if a & 0x8000:
                break
        self.a = a
        self.c = c
        self.ct = ct

    def _byte_out(self):
        buffer = self.buffer
        if buffer[-1] == 0xFF:
            buffer.append(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            buffer.append(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            buffer[-1] += 1
            if buffer[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                buffer.append(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                buffer.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def final_bytes(self):
        # buffer[0] is the byte before the codeword start, the last entry is the byte in progress
        return max(0, len(self.buffer) - 2)

    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        codeword = self.buffer[1:]
        if codeword and codeword[-1] == 0xFF:
            codeword.pop()
        return bytes(codeword)


class MqDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.index, self.mps = _fresh_states()
        self.c = self._byte(0) << 16
        self.ct = 0
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        # reads past the end see 0xFF, as a truncated codeword padded with 0xFF
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self._byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def decode(self, context):
        state = self.index[context]
        qe, next_mps, next_lps, switch = QE_TABLE[state]
        mps = self.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = mps
                self.index[context] = next_mps
            else:
                decision = 1 - mps
                if switch:
                    self.mps[context] = 1 - mps
                self.index[context] = next_lps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                decision = 1 - mps
                if switch:
                    self.mps[context] = 1 - mps
                self.index[context] = next_lps
            else:
                decision = mps
                self.index[context] = next_mps
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break
        return decision


def _neighbour_sum(sig, i):
    h = sig[i - 1] + sig[i + 1]
    v = sig[i - STRIDE] + sig[i + STRIDE]
    d = sig[i - STRIDE - 1] + sig[i - STRIDE + 1] + sig[i + STRIDE - 1] + sig[i + STRIDE + 1]
    return h * 15 + v * 5 + d


def _any_neighbour(sig, i):
    return (sig[i - 1] | sig[i + 1] | sig[i - STRIDE] | sig[i + STRIDE]
            | sig[i - STRIDE - 1] | sig[i - STRIDE + 1] | sig[i + STRIDE - 1] | sig[i + STRIDE + 1])


def _sign_context(sig, neg, i):
    h = sig[i - 1] * (1 - 2 * neg[i - 1]) + sig[i + 1] * (1 - 2 * neg[i + 1])
    v = sig[i - STRIDE] * (1 - 2 * neg[i - STRIDE]) + sig[i + STRIDE] * (1 - 2 * neg[i + STRIDE])
    h = max(-1, min(1, h))
    v = max(-1, min(1, v))
    return SC_TABLE[(h + 1) * 3 + v + 1]


def log2q(x):
    n = x.bit_length() - 1
    if n >= 8:
        fraction = (x >> (n - 8)) & 0xFF
    else:
        fraction = (x << (8 - n)) & 0xFF
    return 256 * n + fraction


def distortion16(acc, weight, plane):
    linear = ((acc * weight) << (2 * plane)) >> 16
    if linear == 0:
        return 0
    n = linear.bit_length() - 1
    if n < 10:
        return linear
    exponent = n - 9
    return (exponent << 10) | (linear >> exponent)


def distortion_value(d16):
    return (d16 & 0x3FF) << (d16 >> 10)


def _check_samples(samples):
    if len(samples) != SIZE or any(len(row) != SIZE for row in samples):
        raise ValueError("a code-block is 32 rows of 32 samples")
    for row in samples:
        for value in row:
            if abs(value) > 0x7FFF:
                raise ValueError("sample magnitude exceeds 15 bits")


def encode_block(samples, band, weight, tag=0):
    _check_samples(samples)
    mag = [0] * (STRIDE * STRIDE)
    neg = [0] * (STRIDE * STRIDE)
    for y in range(SIZE):
        for x in range(SIZE):
            i = (y + 1) * STRIDE + x + 1
            mag[i] = abs(samples[y][x])
            neg[i] = 1 if samples[y][x] < 0 else 0
    largest = max(mag)
    result = {
        "tag": tag,
        "band": band,
        "weight": weight,
        "msb": 0,
        "passes": 0,
        "bytes": b"",
        "length": 0,
        "records": [],
        "marks": [],
        "decisions": 0,
        "trace": [],
        "positions": [],
        "pass_decisions": [],
        "final_bytes": [],
        "acc": [],
    }
    if largest == 0:
        return result

    msb = largest.bit_length() - 1
    passes = 3 * msb + 1
    coder = MqEncoder()
    zc = ZC_TABLE[band]
    sig = [0] * (STRIDE * STRIDE)
    visited = [0] * (STRIDE * STRIDE)
    refined = [0] * (STRIDE * STRIDE)
    trace = []
    positions = []

    def code(context, decision, i):
        trace.append((context, decision))
        positions.append((i // STRIDE - 1, i % STRIDE - 1))
        coder.encode(context, decision)

    def significance(plane):
        acc = 0
        for column in COLUMNS:
            for i in column:
                if sig[i] or not _any_neighbour(sig, i):
                    continue
                bit = (mag[i] >> plane) & 1
                code(zc[_neighbour_sum(sig, i)], bit, i)
                visited[i] = 1
                if bit:
                    context, xor = _sign_context(sig, neg, i)
                    code(context, neg[i] ^ xor, i)
                    sig[i] = 1
                    acc += T_SIG[((mag[i] << 3) >> plane) & 7]
        return acc

    def refinement(plane):
        acc = 0
        for column in COLUMNS:
            for i in column:
                if not sig[i] or visited[i]:
                    continue
                if refined[i]:
                    context = 16
                else:
                    context = 15 if _any_neighbour(sig, i) else 14
                code(context, (mag[i] >> plane) & 1, i)
                refined[i] = 1
                acc += T_REF[((mag[i] << 2) >> plane) & 7]
        return acc

    def cleanup(plane):
        acc = 0
        for column in COLUMNS:
            start = 0
            if all(not sig[i] and not visited[i] and not _any_neighbour(sig, i) for i in column):
                bits = [(mag[i] >> plane) & 1 for i in column]
                if 1 not in bits:
                    code(CONTEXT_RUN, 0, column[0])
                    continue
                start = bits.index(1)
                code(CONTEXT_RUN, 1, column[0])
                code(CONTEXT_UNIFORM, start >> 1, column[0])
                code(CONTEXT_UNIFORM, start & 1, column[0])
                i = column[start]
                context, xor = _sign_context(sig, neg, i)
                code(context, neg[i] ^ xor, i)
                sig[i] = 1
                acc += T_SIG[((mag[i] << 3) >> plane) & 7]
                start += 1
            for i in column[start:]:
                if sig[i] or visited[i]:
                    continue
                bit = (mag[i] >> plane) & 1
                code(zc[_neighbour_sum(sig, i)], bit, i)
                if bit:
                    context, xor = _sign_context(sig, neg, i)
                    code(context, neg[i] ^ xor, i)
                    sig[i] = 1
                    acc += T_SIG[((mag[i] << 3) >> plane) & 7]
        for column in COLUMNS:
            for i in column:
                visited[i] = 0
        return acc

    schedule = [(cleanup, msb)]
    for plane in range(msb - 1, -1, -1):
        schedule += [(significance, plane), (refinement, plane), (cleanup, plane)]

    records = []
    final_bytes = []
    pass_decisions = []
    accs = []
    for coding_pass, plane in schedule:
        acc = coding_pass(plane)
        accs.append(acc)
        pass_decisions.append(coder.decisions)
        final_bytes.append(coder.final_bytes())
        records.append([final_bytes[-1] + LENGTH_MARGIN, distortion16(acc, weight, plane)])
    codeword = coder.flush()
    records[-1][0] = len(codeword)
    marks = [1 if r < len(codeword) and codeword[r - 1] == 0xFF else 0 for r, _ in records]

    result.update({
        "msb": msb,
        "passes": passes,
        "bytes": codeword,
        "length": len(codeword),
        "records": [tuple(record) for record in records],
        "marks": marks,
        "decisions": coder.decisions,
        "trace": trace,
        "positions": positions,
        "pass_decisions": pass_decisions,
        "final_bytes": final_bytes,
        "acc": accs,
    })
    return result


def decode_block(codeword, band, msb, passes, stop=None):
    """Decode passes 1..stop (default all) and return magnitudes, signs and decisions."""
    if stop is None:
        stop = passes
    mag = [0] * (STRIDE * STRIDE)
    neg = [0] * (STRIDE * STRIDE)
    sig = [0] * (STRIDE * STRIDE)
    visited = [0] * (STRIDE * STRIDE)
    refined = [0] * (STRIDE * STRIDE)
    trace = []
    pass_decisions = []
    if passes == 0:
        return {"magnitude": [[0] * SIZE for _ in range(SIZE)], "negative": [[0] * SIZE for _ in range(SIZE)],
                "trace": trace, "pass_decisions": pass_decisions}

    decoder = MqDecoder(codeword)
    zc = ZC_TABLE[band]

    def decode(context):
        decision = decoder.decode(context)
        trace.append((context, decision))
        return decision

    def become_significant(i, plane):
        context, xor = _sign_context(sig, neg, i)
        neg[i] = decode(context) ^ xor
        sig[i] = 1
        mag[i] |= 1 << plane

    def significance(plane):
        for column in COLUMNS:
            for i in column:
                if sig[i] or not _any_neighbour(sig, i):
                    continue
                visited[i] = 1
                if decode(zc[_neighbour_sum(sig, i)]):
                    become_significant(i, plane)

    def refinement(plane):
        for column in COLUMNS:
            for i in column:
                if not sig[i] or visited[i]:
                    continue
                if refined[i]:
                    context = 16
                elif _any_neighbour(sig, i):
                    context = 15
                else:
                    context = 14
                mag[i] |= decode(context) << plane
                refined[i] = 1

    def cleanup(plane):
        for column in COLUMNS:
            start = 0
            if all(not sig[i] and not visited[i] and not _any_neighbour(sig, i) for i in column):
                if not decode(CONTEXT_RUN):
                    continue
                start = decode(CONTEXT_UNIFORM) << 1
                start |= decode(CONTEXT_UNIFORM)
                become_significant(column[start], plane)
                start += 1
            for i in column[start:]:
                if sig[i] or visited[i]:
                    continue
                if decode(zc[_neighbour_sum(sig, i)]):
                    become_significant(i, plane)
        for column in COLUMNS:
            for i in column:
                visited[i] = 0

    schedule = [(cleanup, msb)]
    for plane in range(msb - 1, -1, -1):
        schedule += [(significance, plane), (refinement, plane), (cleanup, plane)]
    for coding_pass, plane in schedule[:stop]:
        coding_pass(plane)
        pass_decisions.append(len(trace))

    magnitude = [[mag[(y + 1) * STRIDE + x + 1] for x in range(SIZE)] for y in range(SIZE)]
    negative = [[neg[(y + 1) * STRIDE + x + 1] for x in range(SIZE)] for y in range(SIZE)]
    return {"magnitude": magnitude, "negative": negative, "trace": trace, "pass_decisions": pass_decisions}


def beats(samples):
    _check_samples(samples)
    words = []
    for stripe in range(SIZE // 4):
        for column in range(SIZE):
            word = 0
            for row in range(4):
                value = samples[4 * stripe + row][column]
                half = abs(value) | (0x8000 if value < 0 else 0)
                word |= half << (16 * row)
            words.append(word)
    return words


def pass_lengths(records, marks):
    """Included length L_k of every pass: min(R_k, R_n), one less where that length would end on 0xFF."""
    if not records:
        return []
    last = records[-1][0]
    return [r - mark if r < last else last for (r, _), mark in zip(records, marks)]


def hull(records, marks):
    """Prune raw pass records [(R, D16), ...] to the 43 bank words [(L, slope), ...]."""
    passes = len(records)
    words = [(0, 0)] * MAX_PASSES
    if passes == 0:
        return words
    length = [0] + pass_lengths(records, marks)
    total = [0]
    for _, d16 in records:
        total.append(total[-1] + distortion_value(d16))

    j = 0
    while True:
        best = None
        best_slope = -1
        for i in range(j + 1, passes + 1):
            gain = total[i] - total[j]
            if gain <= 0:
                continue
            cost = length[i] - length[j]
            if cost == 0:
                slope = 0xFFFE
            else:
                slope = max(1, min(0xFFFE, log2q(gain) - log2q(cost) + 4096))
            if slope >= best_slope:
                best = i
                best_slope = slope
        if best is None:
            break
        for k in range(j + 1, best):
            words[k - 1] = (length[k], 0)
        words[best - 1] = (length[best], best_slope)
        j = best
    for k in range(j + 1, passes + 1):
        words[k - 1] = (length[k], 0)
    return words


def _point(words, threshold):
    for k in range(len(words), 0, -1):
        if words[k - 1][1] > threshold:
            return k, words[k - 1][0]
    return 0, 0


def _total(hulls, threshold):
    return sum(_point(words, threshold)[1] for words in hulls)


def rate_search(blocks, budget):
    """Truncate one group of encoded blocks to its budget and return the truncation records."""
    hulls = [hull(block["records"], block["marks"]) for block in blocks]

    # the 16 steps find the last threshold that still exceeds the budget, so one more is the answer
    threshold = 0
    for bit in range(15, -1, -1):
        if _total(hulls, threshold | (1 << bit)) > budget:
            threshold |= 1 << bit
    if _total(hulls, threshold) > budget:
        threshold += 1

    points = [_point(words, threshold) for words in hulls]
    words = []
    for block, (passes, length) in zip(blocks, points):
        words.append((block["tag"] << 16) | (passes << 8) | block["msb"])
        words.append(length)
    return {
        "threshold": threshold,
        "truncated": threshold > 0,
        "total": sum(length for _, length in points),
        "points": points,
        "words": words,
        "hulls": hulls,
    }


def revision_number(revision=DEFAULT_REVISION):
    if revision not in REVISIONS:
        raise ValueError("revision %s is not one of %s" % (revision, ", ".join(REVISIONS)))
    return REVISIONS.index(revision)


def register_id(num_coders=4, revision=DEFAULT_REVISION):
    """ID register: 0xEB in [15:8], the revision in [7:4], the coder count in [3:0]."""
    if not 3 <= num_coders <= 5:
        raise ValueError("the block has 3 to 5 coders")
    return 0xEB00 | (revision_number(revision) << 4) | num_coders


def group_status(search, revision=DEFAULT_REVISION):
    """STATUS register once a group has finished and its status has crossed to the ring."""
    status = STATUS_CONFIGURED | STATUS_FINISHED
    if revision_number(revision) >= 1 and search["truncated"]:
        status |= STATUS_TRUNCATED
    return status


def register_resets(num_coders=4, revision=DEFAULT_REVISION):
    """Reset values of the ring registers by address."""
    return {
        0x00: register_id(num_coders, revision),
        0x01: (1 << num_coders) - 1,
        0x02: 0xFFFF,
        0x03: 0x0000,
        0x04: 0x0000,
        0x05: 0x0000,
        0x06: 0x0000,
    }


def laplacian_block(rng, planes, sparsity=0.0):
    """Random 32x32 block with exactly the given number of coded planes (0 gives all zero)."""
    if planes == 0:
        return [[0] * SIZE for _ in range(SIZE)]
    top = (1 << planes) - 1
    scale = max(0.35, (1 << (planes - 1)) / 5.0)
    samples = []
    for _ in range(SIZE):
        row = []
        for _ in range(SIZE):
            if sparsity and rng.random() < sparsity:
                row.append(0)
                continue
            magnitude = min(top, int(rng.expovariate(1.0 / scale)))
            row.append(-magnitude if rng.random() < 0.5 else magnitude)
        samples.append(row)
    y = rng.randrange(SIZE)
    x = rng.randrange(SIZE)
    magnitude = rng.randint(1 << (planes - 1), top)
    samples[y][x] = -magnitude if rng.random() < 0.5 else magnitude
    return samples


VISITED_COLUMNS = ((0, 3), (2, 10), (2, 20), (5, 0), (7, 31), (4, 16))
STRIPE_EDGE_COLUMNS = ((2, 10), (3, 0), (5, 31), (6, 17))
OPEN_SUMMARY_SAMPLES = ((0, 4), (1, 4), (3, 2), (0, 6), (1, 6), (2, 6), (3, 6))


def visited_block(rng):
    """Columns whose row 0 becomes significant in SPP after rows 1 to 3 (design review case R1)."""
    samples = [[0] * SIZE for _ in range(SIZE)]
    for stripe, column in VISITED_COLUMNS:
        top = 4 * stripe
        samples[top][column] = rng.choice((1, -1)) * rng.randint(0x10, 0x1F)
        for row in range(1, 4):
            samples[top + row][column] = rng.choice((1, -1)) * rng.randint(0x40, 0xFF)
    for stripe, column in ((1, 7), (6, 25)):
        top = 4 * stripe
        samples[top][column] = rng.choice((1, -1)) * rng.randint(0x04, 0x07)
        samples[top + 1][column] = rng.choice((1, -1)) * rng.randint(0x20, 0x3F)
        samples[top + 2][column] = rng.choice((1, -1)) * rng.randint(0x20, 0x3F)
        samples[top + 3][column] = rng.choice((1, -1)) * rng.randint(0x08, 0x0F)
    return samples


def corner_block(rng):
    """Row 30 of column 31 becomes significant in a later SPP beside row 31 (review case C3)."""
    samples = [[0] * SIZE for _ in range(SIZE)]
    samples[31][31] = -0x1D3
    samples[30][31] = 0x025
    samples[31][30] = -0x009
    samples[29][31] = 0x003
    return samples


def stripe_edge_block(rng):
    """Full columns skipped in SPP between an insignificant row above and a single-neighbour row below (review case C5)."""
    samples = [[0] * SIZE for _ in range(SIZE)]
    for stripe, column in STRIPE_EDGE_COLUMNS:
        top = 4 * stripe
        for row in range(3):
            samples[top + row][column] = rng.choice((1, -1)) * rng.randint(0x100, 0x1FF)
        samples[top + 3][column] = rng.choice((1, -1)) * rng.randint(0x40, 0x7F)
        samples[top - 1][column] = rng.choice((1, -1)) * rng.randint(0x04, 0x07)
        samples[top + 4][column] = rng.choice((1, -1)) * rng.randint(0x08, 0x0F)
    return samples


def open_summary_block(rng):
    """Row 3 of column 4 becomes significant in the last cleanup, after columns 3 to 5 are all coded in SPP."""
    samples = [[0] * SIZE for _ in range(SIZE)]
    filler = laplacian_block(rng, 10)
    for row in range(8, SIZE):
        samples[row] = list(filler[row])
    for row, column in OPEN_SUMMARY_SAMPLES:
        samples[row][column] = rng.choice((1, -1)) * 3
    samples[3][4] = rng.choice((1, -1))
    return samples


def unit_distortion_block(rng):
    """Odd magnitudes and one lone sample of magnitude 1, so only the last cleanup pass has distortion."""
    samples = laplacian_block(rng, 9)
    for row in range(SIZE):
        for column in range(SIZE):
            magnitude = abs(samples[row][column])
            if magnitude:
                magnitude = max(3, magnitude | 1)
            if 12 <= row <= 16 and 12 <= column <= 16:
                magnitude = 0
            samples[row][column] = -magnitude if samples[row][column] < 0 else magnitude
    samples[14][14] = 1
    return samples


def pass_kind(msb, number):
    """Kind ("cleanup", "significance", "refinement") and plane of pass number 1..n."""
    if number == 1:
        return "cleanup", msb
    kind = ("significance", "refinement", "cleanup")[(number - 2) % 3]
    return kind, msb - 1 - (number - 2) // 3


def sample_events(block, row, column):
    """Decisions of one sample as (pass number, context, decision)."""
    events = []
    number = 1
    for index, position in enumerate(block["positions"]):
        while index >= block["pass_decisions"][number - 1]:
            number += 1
        if position == (row, column):
            context, decision = block["trace"][index]
            events.append((number, context, decision))
    return events


def _became_significant(block, row, column):
    for number, context, _ in sample_events(block, row, column):
        if 9 <= context <= 13:
            return pass_kind(block["msb"], number), number
    return None, None


def _check_directed(visited, corner, stripe_edge):
    errors = []

    # visited flag: row 0 found in SPP, column then silent in cleanup, row 0 refined in the next plane
    for stripe, column in VISITED_COLUMNS:
        top = 4 * stripe
        (kind, plane), number = _became_significant(visited, top, column)
        if kind != "significance":
            errors.append("R1 column %d/%d: row 0 not found in SPP" % (stripe, column))
            continue
        cleanup = number + 2
        for row in range(4):
            if any(event[0] == cleanup for event in sample_events(visited, top + row, column)):
                errors.append("R1 column %d/%d: cleanup codes a decision" % (stripe, column))
        if not any(event[0] == number + 4 and 14 <= event[1] <= 16 for event in sample_events(visited, top, column)):
            errors.append("R1 column %d/%d: row 0 not refined in the next plane" % (stripe, column))

    # row 30 of column 31 becomes significant in a later SPP beside row 31
    (kind, plane), number = _became_significant(corner, 30, 31)
    if kind != "significance" or _became_significant(corner, 31, 31)[1] != 1:
        errors.append("C3 block: row 30 column 31 not found in a later SPP")

    # a full column skipped in SPP while both stripe neighbours are coded in that SPP
    for stripe, column in STRIPE_EDGE_COLUMNS:
        top = 4 * stripe
        seen = False
        for number in range(2, stripe_edge["passes"] + 1, 3):
            below = [e for e in sample_events(stripe_edge, top + 4, column) if e[0] == number and e[1] <= 8]
            above = [e for e in sample_events(stripe_edge, top - 1, column) if e[0] == number and e[1] <= 8]
            inside = [e for row in range(4) for e in sample_events(stripe_edge, top + row, column) if e[0] == number]
            if below and above and not inside:
                seen = True
        if not seen:
            errors.append("C5 column %d/%d: pattern not reached" % (stripe, column))
    return errors


def _check_summary_and_unit(summary, unit):
    errors = []

    # open column between closed columns
    last = summary["passes"]
    (kind, plane), number = _became_significant(summary, 3, 4)
    if (kind, plane, number) != ("cleanup", 0, last):
        errors.append("open column: row 3 column 4 not found in the last cleanup")
    for row, column in ((2, 4), (0, 3), (1, 3), (2, 3), (3, 3), (0, 5), (1, 5), (2, 5), (3, 5)):
        if not any(event[0] == last - 2 for event in sample_events(summary, row, column)):
            errors.append("open column: row %d column %d not coded in the last SPP" % (row, column))

    # distortion of the last three passes
    if [d16 for _, d16 in unit["records"][-3:]] != [0, 0, 1]:
        errors.append("unit distortion: last records %s" % (unit["records"][-3:],))
    return errors


def _compare(block, decoded, samples, passes_checked):
    trace = block["trace"][:block["pass_decisions"][passes_checked - 1]] if passes_checked else []
    if decoded["trace"] != trace:
        return "decisions differ"
    if passes_checked == block["passes"]:
        for y in range(SIZE):
            for x in range(SIZE):
                value = samples[y][x]
                if decoded["magnitude"][y][x] != abs(value):
                    return "magnitude differs at row %d column %d" % (y, x)
                if value and decoded["negative"][y][x] != (value < 0):
                    return "sign differs at row %d column %d" % (y, x)
    return None


def check_block(samples, band, weight, truncations=True):
    block = encode_block(samples, band, weight)
    if block["passes"] != (3 * block["msb"] + 1 if any(any(row) for row in samples) else 0):
        return block, "wrong pass count"
    if block["decisions"] != len(block["trace"]):
        return block, "decision count differs from the trace"
    if block["passes"] == 0:
        if block["bytes"] or block["records"]:
            return block, "all-zero block produced output"
        return block, None
    if block["length"] and block["bytes"][-1] == 0xFF:
        return block, "codeword ends with 0xFF"

    decoded = decode_block(block["bytes"], band, block["msb"], block["passes"])
    error = _compare(block, decoded, samples, block["passes"])
    if error:
        return block, "full decode: " + error
    if not truncations:
        return block, None

    lengths = pass_lengths(block["records"], block["marks"])
    for k in range(1, block["passes"] + 1):
        if lengths[k - 1] and block["bytes"][lengths[k - 1] - 1] == 0xFF:
            return block, "pass %d length %d ends on 0xFF" % (k, lengths[k - 1])
        if k > 1 and lengths[k - 1] < lengths[k - 2]:
            return block, "pass %d length %d below the length of pass %d" % (k, lengths[k - 1], k - 1)
    for k in range(1, block["passes"]):
        length = lengths[k - 1]
        decoded = decode_block(block["bytes"][:length], band, block["msb"], block["passes"], stop=k)
        error = _compare(block, decoded, samples, k)
        if error:
            return block, "truncated to pass %d (%d bytes): %s" % (k, length, error)
    return block, None


def _check_rate_search(rng):
    blocks = []
    for slot in range(8):
        planes = rng.choice((0, 2, 4, 6, 7))
        block = encode_block(laplacian_block(rng, planes), rng.randrange(4), rng.randint(0x100, 0xFFFF), tag=slot)
        blocks.append(block)
    full = rate_search(blocks, 0xFFFF)["total"]
    for budget in (0, 1, full // 7, full // 3, full // 2, full - 1, full, 0xFFFF):
        search = rate_search(blocks, budget)
        thresholds = [t for t in range(0x10000) if _total(search["hulls"], t) <= budget]
        if search["threshold"] != thresholds[0]:
            return "rate search threshold %d, expected %d for budget %d" % (search["threshold"], thresholds[0], budget)
        if search["total"] > budget:
            return "rate search total %d exceeds budget %d" % (search["total"], budget)

        # TRUNCATED: total(0) over the budget, so that some code-block leaves out a hull point
        over = _total(search["hulls"], 0) > budget
        dropped = any(point != _point(words, 0) for point, words in zip(search["points"], search["hulls"]))
        if search["truncated"] != over or search["truncated"] != dropped:
            return "rate search TRUNCATED %d for budget %d, total(0) %d" % (search["truncated"], budget,
                                                                            _total(search["hulls"], 0))
        expected = {"A0": 0x3, "A1": 0x7 if over else 0x3}
        for revision, status in expected.items():
            if group_status(search, revision) != status:
                return "revision %s STATUS %04x for budget %d, expected %04x" % (
                    revision, group_status(search, revision), budget, status)
    return None


def _check_registers():
    expected = {("A0", 3): 0xEB03, ("A0", 4): 0xEB04, ("A0", 5): 0xEB05,
                ("A1", 3): 0xEB13, ("A1", 4): 0xEB14, ("A1", 5): 0xEB15}
    for (revision, coders), value in expected.items():
        if register_id(coders, revision) != value:
            return "revision %s ID %04x with %d coders, expected %04x" % (
                revision, register_id(coders, revision), coders, value)
    if register_id() != 0xEB04:
        return "default revision ID %04x, expected EB04" % register_id()
    return None


# test sequence of ITU-T T.88, Annex H.2 (one context from state 0), without its closing marker
MQ_TEST_INPUT = "00020051000000c00352872aaaaaaaaa82c02000fcd79ef6bf7fed904f46a3bf"
MQ_TEST_OUTPUT = "84c73bfce1a1430402200000410dbb86f4317fff88ff37471adb6adf"


def _check_mq_sequence():
    encoder = MqEncoder()
    encoder.index = [0] * NUM_CONTEXTS
    bits = [(byte >> k) & 1 for byte in bytes.fromhex(MQ_TEST_INPUT) for k in range(7, -1, -1)]
    for bit in bits:
        encoder.encode(0, bit)
    if encoder.flush().hex() != MQ_TEST_OUTPUT:
        return "MQ encoder differs from the test sequence"
    decoder = MqDecoder(bytes.fromhex(MQ_TEST_OUTPUT))
    decoder.index = [0] * NUM_CONTEXTS
    if [decoder.decode(0) for _ in bits] != bits:
        return "MQ decoder differs from the test sequence"
    return None


def selftest(count=60, seed=1):
    rng = random.Random(seed)
    cases = []
    for number in range(count):
        planes = 1 + number % 15
        sparsity = (0.0, 0.0, 0.9, 0.99)[number % 4]
        cases.append(("laplacian %d planes sparsity %.2f" % (planes, sparsity),
                      laplacian_block(rng, planes, sparsity), number % 4))
    cases.append(("all zero", [[0] * SIZE for _ in range(SIZE)], 0))
    full_scale = laplacian_block(rng, 15)
    full_scale[17][5] = -0x7FFF
    cases.append(("43 passes, magnitude 0x7FFF", full_scale, 3))
    low_top = laplacian_block(rng, 3)
    low_top[0][0] = 0x4000
    cases.append(("43 passes, magnitude 0x4000", low_top, 1))
    single = [[0] * SIZE for _ in range(SIZE)]
    single[0][0] = 1
    cases.append(("single sample of magnitude 1", single, 0))
    directed = [
        ("visited flag, review case R1", visited_block(rng), 2),
        ("row 31 column 31, case C3", corner_block(rng), 3),
        ("skipped full columns, case C5", stripe_edge_block(rng), 0),
    ]
    cases += directed
    summary = open_summary_block(rng)
    unit = unit_distortion_block(rng)
    cases += [("open column after SPP", summary, 2), ("last pass distortion 1", unit, 0)]

    errors = []
    checks = 0
    decisions = 0
    for name, samples, band in cases:
        checks += 1
        block, error = check_block(samples, band, rng.randint(0x100, 0xFFFF))
        decisions += block["decisions"]
        if error:
            errors.append("%s band %d: %s" % (name, band, error))
        if name.startswith("43 passes") and block["passes"] != MAX_PASSES:
            errors.append("%s: %d passes" % (name, block["passes"]))

    # directed blocks must really show their patterns
    checks += 1
    errors += _check_directed(*[encode_block(samples, band, 0x100) for _, samples, band in directed])

    checks += 1
    errors += _check_summary_and_unit(encode_block(summary, 2, 0x100), encode_block(unit, 0, 0x5DC))

    for check in (_check_mq_sequence, lambda: _check_rate_search(rng), _check_registers):
        checks += 1
        error = check()
        if error:
            errors.append(error)

    for error in errors:
        print("FAIL " + error)
    if errors:
        print("SELFTEST FAIL: %d failures in %d checks" % (len(errors), checks))
        return 1
    print("SELFTEST PASS: %d checks, %d blocks, %d decisions, every truncation length decoded"
          % (checks, len(cases), decisions))
    return 0


def print_registers(num_coders, revision):
    names = ("ID", "ENABLE", "BUDGET", "STATUS", "GROUP", "GROUP_BUDGET", "GROUP_TOTAL")
    for address, value in register_resets(num_coders, revision).items():
        print("%02x %-12s %04x" % (address, names[address], value))


def _option(name, default):
    if name in sys.argv:
        return sys.argv[sys.argv.index(name) + 1]
    return default


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(selftest(int(_option("--count", 60))))
    if "--registers" in sys.argv:
        print_registers(int(_option("--coders", 4)), _option("--revision", DEFAULT_REVISION))
        sys.exit(0)
    print("usage: ebcot_model.py --selftest [--count N]")
    print("       ebcot_model.py --registers [--revision A0|A1] [--coders N]")
    sys.exit(2)
