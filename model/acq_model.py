#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import filter as acq_filter

N = 2048
SNAPSHOT_WORDS = 4096
SNAPSHOT_SAMPLES = SNAPSHOT_WORDS * 16
DEFAULT_TAPS = 8
NODE_ADDRESS = 0x41
DEFAULT_THRESHOLD = 0x30000

COS_TABLE = np.array([24, 22, 17, 9, 0, -9, -17, -22, -24, -22, -17, -9, 0, 9, 17, 22], dtype=np.int64)
SIN_TABLE = np.array([0, 9, 17, 22, 24, 22, 17, 9, 0, -9, -17, -22, -24, -22, -17, -9], dtype=np.int64)
LOG_ALPHA = [175, 155, 142, 129, 119, 110, 102, 95]
LOG_BETA = [0, 20, 46, 84, 123, 167, 215, 264]

OP_CAPTURE = 1
OP_FREEZE = 2
OP_SEARCH = 3
OP_STATUS = 4

RSP_CAPTURE_DONE = 1
RSP_FROZEN = 2
RSP_HYPOTHESIS = 3
RSP_STATUS = 4
RSP_ERROR = 14

ERR_MALFORMED = 1
ERR_BUSY = 2
ERR_NOT_READY = 3

TARGET_SETTINGS = 0
TARGET_TWIDDLE = 1
TARGET_CODE = 2
SETTING_THRESHOLD = 0
SETTING_SECONDARY_CODE = 1


# integer helpers

def sat16(x):
    return np.clip(x, -32768, 32767)


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def wrap(x, bits):
    mask = (1 << bits) - 1
    return ((x + (1 << (bits - 1))) & mask) - (1 << (bits - 1))


def wrap16(x):
    return ((np.asarray(x, dtype=np.int64) + 32768) & 0xFFFF) - 32768


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def bitrev11(x):
    return int(f"{x:011b}"[::-1], 2)


BITREV = np.array([bitrev11(x) for x in range(N)], dtype=np.int64)


# sample capture

def sample_value(code):
    code = np.asarray(code)
    magnitude = np.where(code & 1, 3, 1)
    return np.where(code & 2, -magnitude, magnitude)


def quantize(x, threshold):
    """Two-bit sign/magnitude code of a real value."""
    x = np.asarray(x)
    return np.where(x < 0, 2, 0) | np.where(np.abs(x) >= threshold, 1, 0)


def pack_words(codes_i, codes_q):
    codes_i = np.asarray(codes_i, dtype=np.uint64)
    codes_q = np.asarray(codes_q, dtype=np.uint64)
    nibbles = ((codes_q & 3) << np.uint64(2)) | (codes_i & 3)
    nibbles = nibbles.reshape(-1, 16)
    words = np.zeros(nibbles.shape[0], dtype=np.uint64)
    for k in range(16):
        words |= nibbles[:, k] << np.uint64(4 * k)
    return [int(w) for w in words]


def unpack_words(words):
    codes_i = []
    codes_q = []
    for word in words:
        for k in range(16):
            nibble = (word >> (4 * k)) & 15
            codes_i.append(nibble & 3)
            codes_q.append(nibble >> 2)
    return np.array(codes_i), np.array(codes_q)


class Capture:
    """Main-side capture state, fed with word numbers as they are written."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.capturing = True
        self.frozen = False
        self.count = 0
        self.last_word = 0
        self.physical = [None] * SNAPSHOT_WORDS

    def capture(self):
        self.capturing = True
        self.frozen = False
        self.count = 0

    def word(self, number, data, searching=False):
        if not self.capturing or searching:
            return
        self.physical[number % SNAPSHOT_WORDS] = data
        self.last_word = number & 0xFFFFFFF
        self.count = min(self.count + 1, SNAPSHOT_WORDS)

    @property
    def full(self):
        return self.count == SNAPSHOT_WORDS

    def freeze(self):
        self.capturing = False
        self.frozen = True
        first_word = (self.last_word - (SNAPSHOT_WORDS - 1)) & 0xFFFFFFF
        first_sample = (first_word * 16) & 0xFFFFFFFF
        return first_sample, self.full

    @property
    def base(self):
        return (self.last_word + 1) % SNAPSHOT_WORDS

    def logical_words(self):
        return [self.physical[(self.base + w) % SNAPSHOT_WORDS] for w in range(SNAPSHOT_WORDS)]


# resampler

def filter_matrix(taps):
    return np.array(acq_filter.coefficient_table(taps), dtype=np.int64)


def resample(xi, xq, pos_start, step, carrier, theta, taps=DEFAULT_TAPS):
    """One period of 2,048 points from logical sample values xi, xq; returns (i, q, theta)."""
    n = np.arange(N, dtype=np.int64)
    pos = [(pos_start + int(k) * step) & ((1 << 40) - 1) for k in range(N)]
    pos = np.array(pos, dtype=object)
    index = np.array([p >> 24 for p in pos], dtype=np.int64)
    phase = np.array([(p >> 20) & 15 for p in pos], dtype=np.int64)

    coeffs = filter_matrix(taps)[phase]
    o = (taps - 1) >> 1
    fi = np.zeros(N, dtype=np.int64)
    fq = np.zeros(N, dtype=np.int64)
    for k in range(taps):
        sample = (index - o + k) % SNAPSHOT_SAMPLES
        fi += coeffs[:, k] * xi[sample]
        fq += coeffs[:, k] * xq[sample]

    thetas = (theta + n * carrier) & 0xFFFFFFFF
    idx = thetas >> 28
    out_i = sat16(fi * COS_TABLE[idx] + fq * SIN_TABLE[idx])
    out_q = sat16(fq * COS_TABLE[idx] - fi * SIN_TABLE[idx])
    theta = (theta + N * carrier) & 0xFFFFFFFF
    return out_i, out_q, theta


# fft

def twiddle_words():
    k = np.arange(512)
    wr = np.round(32767 * np.cos(2 * np.pi * k / N)).astype(np.int64)
    wi = np.round(-32767 * np.sin(2 * np.pi * k / N)).astype(np.int64)
    return [((int(i) & 0xFFFF) << 16) | (int(r) & 0xFFFF) for r, i in zip(wr, wi)]


def twiddle_parts(words):
    words = np.array(words, dtype=np.int64)
    wr = wrap16(words & 0xFFFF)
    wi = wrap16((words >> 16) & 0xFFFF)
    return wr, wi


def twiddle(words, e, inverse):
    wr, wi = twiddle_parts(words)
    e = np.asarray(e, dtype=np.int64)
    r = wr[e % 512]
    i = wi[e % 512]
    upper = e >= 512
    r, i = np.where(upper, i, r), np.where(upper, wrap16(-r), i)
    if inverse:
        i = wrap16(-i)
    return r, i


def fft_forward(xr, xi, tw):
    xr = np.array(xr, dtype=np.int64)
    xi = np.array(xi, dtype=np.int64)
    positions = np.arange(N, dtype=np.int64)
    for s in range(11):
        h = 1024 >> s
        a = positions[(positions >> (10 - s)) & 1 == 0]
        b = a + h
        e = (a % h) << s
        wr, wi = twiddle(tw, e, False)
        hf = 1 if s <= 6 else 0
        sum_r = xr[a] + xr[b]
        sum_i = xi[a] + xi[b]
        diff_r = xr[a] - xr[b]
        diff_i = xi[a] - xi[b]
        pr = diff_r * wr - diff_i * wi
        pi = diff_r * wi + diff_i * wr
        xr[a] = sat16(rnd(sum_r, hf))
        xi[a] = sat16(rnd(sum_i, hf))
        xr[b] = sat16(rnd(pr, 15 + hf))
        xi[b] = sat16(rnd(pi, 15 + hf))
    return xr, xi


def code_multiply(xr, xi, ci, cq):
    """ci, cq indexed by frequency k; xr, xi by position."""
    k = BITREV
    c_i = ci[k]
    c_q = cq[k]
    yr = xr * c_i + xi * c_q
    yi = xi * c_i - xr * c_q
    return sat16(rnd(yr, 6)), sat16(rnd(yi, 6))


def fft_inverse(xr, xi, tw):
    xr = np.array(xr, dtype=np.int64)
    xi = np.array(xi, dtype=np.int64)
    positions = np.arange(N, dtype=np.int64)
    for s in range(11):
        h = 1 << s
        a = positions[(positions >> s) & 1 == 0]
        b = a + h
        e = (a % h) << (10 - s)
        wr, wi = twiddle(tw, e, True)
        hi = 1 if s <= 9 else 0
        tr = xr[b] * wr - xi[b] * wi
        ti = xr[b] * wi + xi[b] * wr
        ar = xr[a] << 15
        ai = xi[a] << 15
        xr[a] = sat16(rnd(ar + tr, 15 + hi))
        xi[a] = sat16(rnd(ai + ti, 15 + hi))
        xr[b] = sat16(rnd(ar - tr, 15 + hi))
        xi[b] = sat16(rnd(ai - ti, 15 + hi))
    return xr, xi


def code_lanes(code_words):
    """Code spectrum memory words to ci, cq arrays indexed by frequency."""
    ci = np.zeros(N, dtype=np.int64)
    cq = np.zeros(N, dtype=np.int64)
    for w, word in enumerate(code_words):
        for lane in range(4):
            field = (word >> (16 * lane)) & 0xFFFF
            ci[4 * w + lane] = signed(field & 0xFF, 8)
            cq[4 * w + lane] = signed(field >> 8, 8)
    return ci, cq


def code_words_from_lanes(ci, cq):
    words = []
    for w in range(512):
        word = 0
        for lane in range(4):
            k = 4 * w + lane
            word |= (((int(cq[k]) & 0xFF) << 8) | (int(ci[k]) & 0xFF)) << (16 * lane)
        words.append(word)
    return words


def correlate(out_i, out_q, tw, ci, cq):
    xr, xi = fft_forward(out_i, out_q, tw)
    yr, yi = code_multiply(xr, xi, ci, cq)
    return fft_inverse(yr, yi, tw)


# aligner and detector

def align(acc_i, acc_q, corr_i, corr_q, shift, sign_lo, sign_hi, first):
    k = np.arange(N, dtype=np.int64)
    j = (k + shift) % N
    ri = rnd(corr_i[j], 4)
    rq = rnd(corr_q[j], 4)
    negate = np.where(j < 1024, sign_lo, sign_hi).astype(bool)
    ri = np.where(negate, -ri, ri)
    rq = np.where(negate, -rq, rq)
    if first:
        return ri, rq
    return sat16(acc_i + ri), sat16(acc_q + rq)


def log2_convert(x):
    if x == 0:
        return 0
    k = x.bit_length() - 1
    f = ((x << 16) >> k) & 0xFFFF
    seg = f >> 13
    return (k << 16) + ((LOG_ALPHA[seg] * f) >> 7) + (LOG_BETA[seg] << 6)


def magnitudes(acc_i, acc_q):
    a = np.abs(acc_i)
    b = np.abs(acc_q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def detect(acc_i, acc_q, threshold):
    mag = magnitudes(acc_i, acc_q)
    peak = int(mag.max())
    peak_bin = int(np.argmax(mag))
    total = int(mag.sum())
    assert total < (1 << 28)
    ratio = log2_convert(peak) - log2_convert(total) + (11 << 16)
    assert -(1 << 21) <= ratio < (1 << 21)
    return dict(peak_bin=peak_bin, peak=peak, ratio=ratio, detected=peak != 0 and ratio >= signed(threshold, 22),
                total=total)


# sequencer

class SearchParams:
    def __init__(self, periods, hypotheses, sec_phase, start, code_step, code_step_inc=0,
                 carrier=0, carrier_inc=0):
        self.periods = periods
        self.hypotheses = hypotheses
        self.sec_phase = sec_phase
        self.start = start
        self.code_step = code_step
        self.code_step_inc = code_step_inc
        self.carrier = carrier
        self.carrier_inc = carrier_inc

    def beats(self):
        beat0 = (OP_SEARCH << 60) | (0 << 58) | (self.periods << 54) | ((self.hypotheses - 1) << 46)
        beat0 |= (self.sec_phase << 41) | (self.start << 25)
        beat1 = (OP_SEARCH << 60) | (1 << 58) | ((self.code_step_inc & 0x3FFFF) << 40)
        beat1 |= self.code_step & ((1 << 40) - 1)
        beat2 = (OP_SEARCH << 60) | (2 << 58) | ((self.carrier_inc & 0xFFFFFF) << 32)
        beat2 |= self.carrier & 0xFFFFFFFF
        return [beat0, beat1, beat2]


def period_schedule(params, step_h, p):
    drift = ((step_h << 10) - (2046 << 24))
    drift = wrap(drift, 52)
    acc_drift = wrap(p * drift, 52)
    shift = ((acc_drift + (1 << 23)) >> 24) % N
    pos_start = ((params.start << 24) + p * (4092 << 24)) & ((1 << 40) - 1)
    return pos_start, shift


class Engine:
    """Main-domain state that a search reads: tables, settings and the frozen snapshot."""

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.twiddles = [None] * 512
        self.code = [None] * 512
        self.threshold = DEFAULT_THRESHOLD
        self.sec_code = 0
        self.snapshot_words = None
        self.trace = None

    def ring_write(self, target, address, data):
        if target == TARGET_SETTINGS and address == SETTING_THRESHOLD:
            self.threshold = data & 0x3FFFFF
        elif target == TARGET_SETTINGS and address == SETTING_SECONDARY_CODE:
            self.sec_code = data & 0xFFFFF
        elif target == TARGET_TWIDDLE:
            self.twiddles[address] = data & 0xFFFFFFFF
        elif target == TARGET_CODE:
            self.code[address] = data
        else:
            raise ValueError("not a valid ring write")

    def set_snapshot(self, words):
        self.snapshot_words = list(words)
        codes_i, codes_q = unpack_words(self.snapshot_words)
        self.xi = sample_value(codes_i).astype(np.int64)
        self.xq = sample_value(codes_q).astype(np.int64)

    def hypothesis(self, params, h, threshold=None):
        threshold = self.threshold if threshold is None else threshold
        ci, cq = code_lanes(self.code)
        step_h = (params.code_step + h * params.code_step_inc) & ((1 << 40) - 1)
        carrier_h = (params.carrier + h * params.carrier_inc) & 0xFFFFFFFF
        theta = 0
        acc_i = acc_q = None
        trace = []
        for p in range(params.periods):
            pos_start, shift = period_schedule(params, step_h, p)
            sign_lo = (self.sec_code >> ((params.sec_phase + p) % 20)) & 1
            sign_hi = (self.sec_code >> ((params.sec_phase + p + 19) % 20)) & 1
            out_i, out_q, theta = resample(self.xi, self.xq, pos_start, step_h, carrier_h, theta,
                                           self.taps)
            corr_i, corr_q = correlate(out_i, out_q, self.twiddles, ci, cq)
            acc_i, acc_q = align(acc_i, acc_q, corr_i, corr_q, shift, sign_lo, sign_hi, p == 0)
            trace.append(dict(resampled=(out_i, out_q), corr=(corr_i, corr_q), shift=shift,
                              signs=(sign_lo, sign_hi)))
        result = detect(acc_i, acc_q, threshold)
        result["acc"] = (acc_i, acc_q)
        self.trace = trace
        return result

    def search(self, params, threshold=None):
        responses = []
        for h in range(params.hypotheses):
            result = self.hypothesis(params, h, threshold)
            responses.append(hypothesis_response(h, h == params.hypotheses - 1, result))
        return responses


# command and response words

def command(opcode, beat=0, payload=0):
    return (opcode << 60) | (beat << 58) | payload


def hypothesis_response(h, last, result):
    word = RSP_HYPOTHESIS << 60
    word |= int(last) << 59
    word |= int(result["detected"]) << 58
    word |= h << 50
    word |= result["peak_bin"] << 39
    word |= result["peak"] << 22
    word |= result["ratio"] & 0x3FFFFF
    return word


def decode_hypothesis(word):
    return dict(last=(word >> 59) & 1, detected=(word >> 58) & 1, h=(word >> 50) & 0xFF,
                peak_bin=(word >> 39) & 0x7FF, peak=(word >> 22) & 0x1FFFF,
                ratio=signed(word & 0x3FFFFF, 22))


def capture_done_response():
    return RSP_CAPTURE_DONE << 60


def frozen_response(first_sample, full):
    return (RSP_FROZEN << 60) | (int(full) << 32) | (first_sample & 0xFFFFFFFF)


def status_response(searching, frozen, full, ring_dropped, ring_malformed, ring_late, main_dropped,
                    malformed_commands):
    word = RSP_STATUS << 60
    word |= int(searching) << 59
    word |= int(frozen) << 58
    word |= int(full) << 57
    word |= (ring_dropped & 0xFF) << 49
    word |= (ring_malformed & 0xFF) << 41
    word |= (ring_late & 0xFF) << 33
    word |= (main_dropped & 0xFF) << 25
    word |= (malformed_commands & 0xFF) << 17
    return word


def error_response(code, beat):
    return (RSP_ERROR << 60) | (code << 56) | (beat & ((1 << 56) - 1))


def check_command(beat, in_search=False, expected_beat=0):
    """Error code of a beat checked as it arrives, or 0 when it is well formed."""
    opcode = beat >> 60
    index = (beat >> 58) & 3
    if in_search:
        if opcode != OP_SEARCH or index != expected_beat:
            return ERR_MALFORMED
        if expected_beat == 2 and (beat >> 56) & 3:
            return ERR_MALFORMED
        return 0
    if opcode not in (OP_CAPTURE, OP_FREEZE, OP_SEARCH, OP_STATUS) or index != 0:
        return ERR_MALFORMED
    if opcode == OP_SEARCH:
        periods = (beat >> 54) & 15
        sec_phase = (beat >> 41) & 31
        if periods == 0 or sec_phase > 19 or beat & ((1 << 25) - 1):
            return ERR_MALFORMED
        return 0
    if beat & ((1 << 58) - 1):
        return ERR_MALFORMED
    return 0


# register ring frames

def ring_frame(target, address, data, length=None, node=NODE_ADDRESS):
    if length is None:
        length = 8 if target == TARGET_CODE else 4
    payload = [node, target, address & 0xFF, (address >> 8) & 0xFF]
    payload += [(data >> (8 * b)) & 0xFF for b in range(length)]
    return payload


def frame_valid(frame):
    """Whether the engine's decoder takes a frame, and the write it makes."""
    if not frame or frame[0] != NODE_ADDRESS:
        return None
    if len(frame) < 4:
        return "malformed"
    target = frame[1]
    address = frame[2] | (frame[3] << 8)
    data = sum(byte << (8 * b) for b, byte in enumerate(frame[4:]))
    lengths = {TARGET_SETTINGS: 4, TARGET_TWIDDLE: 4, TARGET_CODE: 8}
    limits = {TARGET_SETTINGS: 2, TARGET_TWIDDLE: 512, TARGET_CODE: 512}
    if target not in lengths or len(frame) - 4 != lengths[target] or address >= limits[target]:
        return "malformed"
    return (target, address, data)


# signals

def gold_code(g2_taps=(2, 6)):
    """A 1,023-chip Gold code from the two ten-stage register definition, chips as +1/-1."""
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        g2_out = g2[g2_taps[0] - 1] ^ g2[g2_taps[1] - 1]
        chips.append(g1[9] ^ g2_out)
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return 1 - 2 * np.array(chips)


NH20 = [0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0]


def secondary_word(bits=NH20):
    return sum(b << k for k, b in enumerate(bits))


def code_spectrum(chips, amplitude):
    """Code spectrum lanes of the replica sampled at 2,048 points a code period."""
    n = np.arange(N)
    replica = chips[(n * 1023) // N].astype(float)
    spectrum = np.fft.fft(replica) / np.sqrt(N)
    ci = np.clip(np.round(amplitude * spectrum.real), -128, 127).astype(np.int64)
    cq = np.clip(np.round(amplitude * spectrum.imag), -128, 127).astype(np.int64)
    return ci, cq


SAMPLE_RATE = 4.092e6
CHIP_RATE = 1.023e6
L1 = 1575.42e6
NOMINAL_STEP = 4092 << 13


def make_signal(chips, count, cn0_dbhz, doppler_hz, code_delay_samples, sec_bits, sec_start,
                rng, noise_sigma=1.0, amplitude=None, phase=0.3):
    """Complex baseband samples: code, secondary code, carrier and noise, at the sample rate."""
    t = np.arange(count) / SAMPLE_RATE
    code_rate = CHIP_RATE * (1 + doppler_hz / L1)
    chip_time = (t - code_delay_samples / SAMPLE_RATE) * code_rate
    chip_index = np.floor(chip_time).astype(np.int64)
    period = np.floor_divide(chip_index, 1023)
    primary = chips[chip_index % 1023]
    secondary = 1 - 2 * np.array(sec_bits)[(period + sec_start) % len(sec_bits)]
    if amplitude is None:
        snr = 10 ** (cn0_dbhz / 10) / SAMPLE_RATE
        amplitude = noise_sigma * np.sqrt(2 * snr)
    carrier = np.exp(1j * (2 * np.pi * doppler_hz * t + phase))
    signal = amplitude * primary * secondary * carrier
    noise = noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return signal + noise


def search_steps(doppler_hz):
    step = int(round(NOMINAL_STEP / (1 + doppler_hz / L1)))
    output_rate = SAMPLE_RATE * (1 << 24) / step
    carrier = int(round(doppler_hz / output_rate * (1 << 32)))
    return step, carrier


# checks

def check_fft_scale():
    rng = np.random.default_rng(1)
    tw = twiddle_words()
    xr = rng.integers(-4000, 4000, N)
    xi = rng.integers(-4000, 4000, N)

    # forward: numpy's transform over 128, frequency k at position bitrev(k)
    fr, fi = fft_forward(xr, xi, tw)
    reference = np.fft.fft(xr + 1j * xi) / 128
    error = (fr + 1j * fi)[BITREV] - reference
    forward_rms = float(np.sqrt(np.mean(np.abs(error) ** 2)))
    relative = float(np.max(np.abs(error)) / np.max(np.abs(reference)))

    # inverse of the forward output gives the input times 2048 / (128 * 1024)
    ir, ii = fft_inverse(fr, fi, tw)
    inverse_error = np.abs((ir + 1j * ii) - (xr + 1j * xi) / 64)
    inverse_max = float(inverse_error.max())
    print(f"forward transform against numpy: error {forward_rms:.2f} LSB rms, "
          f"largest {relative:.2%} of full scale (rounding bias gathers near frequency 0)")
    print(f"inverse of forward against the input over 64: largest error {inverse_max:.2f} LSB")
    return forward_rms < 5 and relative < 0.02 and inverse_max < 4


def check_capture():
    capture = Capture()
    for number in range(4200):
        capture.word(number, number * 3)
    first_sample, full = capture.freeze()
    capture.word(4200, 0)
    ok = first_sample == (4200 - 1 - 4095) * 16 and full and capture.base == 4200 % 4096
    ok &= capture.logical_words() == [w * 3 for w in range(4200 - 4096, 4200)]

    # a short capture after a restart reports a first word before zero
    capture.reset()
    for number in range(10):
        capture.word(number, 0)
    first_sample, full = capture.freeze()
    ok &= first_sample == (((9 - 4095) & 0xFFFFFFF) * 16) & 0xFFFFFFFF and not full
    print(f"capture word numbers {'agree' if ok else 'DISAGREE'}")
    return ok


def weak_signal_demo(periods=15, seed=7, verbose=True):
    rng = np.random.default_rng(seed)
    chips = gold_code()
    doppler = 1250.0
    code_delay = 1234.5
    sec_start = 3
    threshold = 0x24000
    x = make_signal(chips, SNAPSHOT_SAMPLES, 40.0, doppler, code_delay, NH20, sec_start, rng)
    codes_i = quantize(x.real, 1.0)
    codes_q = quantize(x.imag, 1.0)
    engine = Engine()
    engine.twiddles = twiddle_words()
    ci, cq = code_spectrum(chips, 40.0)
    engine.code = code_words_from_lanes(ci, cq)
    engine.sec_code = secondary_word()
    engine.set_snapshot(pack_words(codes_i, codes_q))
    step, carrier = search_steps(doppler)

    params = SearchParams(periods, 1, sec_start, 0, step, 0, carrier, 0)
    result = engine.hypothesis(params, 0, threshold)
    expected_bin = int(round(code_delay * N / 4092)) % N
    corr_i, corr_q = engine.trace[0]["corr"]
    out_i, out_q = engine.trace[0]["resampled"]
    figures = dict(resampler_rms=float(np.sqrt(np.mean(out_i.astype(float) ** 2))),
                   aligner_rms=float(np.sqrt(np.mean(corr_i.astype(float) ** 2))),
                   peak_bin=result["peak_bin"], expected_bin=expected_bin,
                   ratio=result["ratio"] / 65536, detected=result["detected"], peak=result["peak"])
    if verbose:
        print(f"resampler output noise {figures['resampler_rms']:.0f} rms, "
              f"aligner input noise {figures['aligner_rms']:.1f} rms LSB")
        print(f"peak bin {figures['peak_bin']} (code delay gives {expected_bin}), peak "
              f"{figures['peak']}, ratio {figures['ratio']:.3f}, detected {figures['detected']}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="reference model checks")
    parser.add_argument("--periods", type=int, default=15)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    ok = check_fft_scale()
    ok &= check_capture()
    figures = weak_signal_demo(args.periods, args.seed)
    ok &= figures["detected"] and abs(figures["peak_bin"] - figures["expected_bin"]) <= 1
    print("model checks " + ("pass" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
