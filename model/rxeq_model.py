#!/usr/bin/env python3
import argparse
import os
import sys

import tables

METRIC_BITS = 18
METRIC_MASK = (1 << METRIC_BITS) - 1
STEPS = 110
WORDS_PER_PACKET = 44
RING_WORDS = 512
MIDAMBLE_SAMPLE = 275
WINDOW_END = 499
PEAK_SHIFT = 18

RRC_TAP = tables.rrc_taps()
ROT_COS, ROT_SIN = tables.rotation()
TS_Q = [tables.training_q(seq) for seq in range(2)]
PINV = [tables.pseudo_inverse(seq) for seq in range(2)]
DIBIT_BITS = {m: bits for bits, m in tables.GRAY.items()}

DEFAULT_CONFIG = {"CARRIER_EN": 0xFF, "SOFT_SHIFT": 9, "TS_SEL": 3}


# FIXED-POINT HELPERS

def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return max(-32768, min(32767, x))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def jpow(q, a):
    q %= 4
    if q == 0:
        return a
    if q == 1:
        return (-a[1], a[0])
    if q == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


def symbol(q):
    return jpow(q, (1, 0))


def known_q(seq, k):
    """seq: 0 or 1; k: symbol number 109 to 120."""
    return TS_Q[seq][k - 109]


def pack_iq(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_iq(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


# MATCHED FILTER AND DEROTATION

def rrc_output(window):
    """window: 17 input samples x[n+8] down to x[n-8] as (I, Q), zeros before the first input."""
    acc_i = sum(tap * sample[0] for tap, sample in zip(RRC_TAP, window))
    acc_q = sum(tap * sample[1] for tap, sample in zip(RRC_TAP, window))
    return (sat16(rnd(acc_i, 15)), sat16(rnd(acc_q, 15)))


def derotate(f, p):
    """f: filter output (I, Q); p: slot sample number modulo 16."""
    cos_value = ROT_COS[p]
    sin_value = ROT_SIN[p]
    y_i = sat16(rnd(f[0] * cos_value + f[1] * sin_value, 14))
    y_q = sat16(rnd(f[1] * cos_value - f[0] * sin_value, 14))
    return (y_i, y_q)


# CORRELATION

# The sum |Re| + |Im| overstates a peak near 45 degrees by up to 41 percent, which lets a
# half-symbol offset win over the true start, so the offsets are ranked by energy instead.
def correlation_energy(value):
    """value: A_a(t, j) as (I, Q)."""
    return value[0] * value[0] + value[1] * value[1]


def correlate(ys, ts_sel):
    """ys: slot samples of antenna 0 and 1 (lists of (I, Q)); ts_sel: TS_SEL register value."""
    if (ts_sel & 3) == 0:
        ts_sel = 1
    sequences = [seq for seq in range(2) if (ts_sel >> seq) & 1]
    best = None
    table = []
    for offset in range(4, 36):
        for seq in sequences:
            metric = 0
            sums = []
            for samples in ys:
                acc = (0, 0)
                for k in range(109, 121):
                    acc = cadd(acc, cmul(conj(symbol(known_q(seq, k))), samples[offset + 2 * k]))
                sums.append(acc)
                metric += correlation_energy(acc)
            table.append((offset, seq, sums, metric))
            if best is None or metric > best[2]:
                best = (offset, seq, metric)
    start, seq, metric = best
    return start, seq, min(metric >> PEAK_SHIFT, 65535), table


# LEAST-SQUARES FIT

def lsfit(ys, start, seq):
    """ys: slot samples of both antennas; start: burst start b; seq: sequence found (0 or 1)."""
    real, imag = PINV[seq]
    taps = []
    for samples in ys:
        antenna_taps = []
        for l in range(3):
            acc = (0, 0)
            for k in range(111, 121):
                weight = (real[l][k - 111], imag[l][k - 111])
                acc = cadd(acc, cmul(weight, samples[start + 2 * k]))
            antenna_taps.append((sat16(rnd(acc[0], 14)), sat16(rnd(acc[1], 14))))
        taps.append(antenna_taps)

    tap_power = sum(h[0] ** 2 + h[1] ** 2 for antenna_taps in taps for h in antenna_taps)
    error_power = 0
    for samples, antenna_taps in zip(ys, taps):
        for k in range(111, 121):
            error = samples[start + 2 * k]
            for l in range(3):
                error = csub(error, jpow(known_q(seq, k - l), antenna_taps[l]))
            error_power += error[0] ** 2 + error[1] ** 2
    signal = min(65535, tap_power >> 12)
    noise = min(65535, error_power >> 12)
    return taps, signal, noise


# CHANNEL-MATCHED FILTER AND COMBINER

def combine(ys, start, taps, k):
    """ys: slot samples of both antennas; start: b; taps: h[a][l]; k: burst symbol number."""
    acc = (0, 0)
    for samples, antenna_taps in zip(ys, taps):
        for l in range(3):
            acc = cadd(acc, cmul(conj(antenna_taps[l]), samples[start + 2 * (k + l)]))
    return (sat16(rnd(acc[0], 12)), sat16(rnd(acc[1], 12)))


def rho_terms(taps):
    """taps: h[a][l] as (I, Q)."""
    rho = []
    for m in (1, 2):
        acc = (0, 0)
        for antenna_taps in taps:
            for l in range(3 - m):
                acc = cadd(acc, cmul(conj(antenna_taps[l]), antenna_taps[l + m]))
        rho.append((sat16(rnd(acc[0], 12)), sat16(rnd(acc[1], 12))))
    return rho


def pass_setup(half, ys, start, seq, taps, rho):
    """half: 0 backward, 1 forward; ys, start, seq, taps, rho: results of the units above."""
    if half == 0:
        symbols = [108 - n for n in range(STEPS)]
        before = (known_q(seq, 109), known_q(seq, 110))
        rho_pass = [conj(value) for value in rho]
    else:
        symbols = [121 + n for n in range(STEPS)]
        before = (known_q(seq, 120), known_q(seq, 119))
        rho_pass = list(rho)
    z_pass = [combine(ys, start, taps, k) for k in symbols]
    return z_pass, rho_pass, before


# SEQUENCE ESTIMATOR

def metric_larger(a, b):
    return 1 <= ((a - b) & METRIC_MASK) <= (1 << (METRIC_BITS - 1)) - 1


def branch_metric(z, rho_pass, v, u, p):
    """z: z'_n; rho_pass: rho'_1, rho'_2; v, u, p: x_n, x_n-1, x_n-2."""
    w = csub(csub(z, jpow(u, rho_pass[0])), jpow(p, rho_pass[1]))
    return jpow(-v, w)[0] >> 3


def select(candidates):
    """candidates: four 18-bit metrics for p = 0 to 3; returns the index of the largest, lowest on a tie."""
    chosen = []
    for p, value in enumerate(candidates):
        wins_lower = all(metric_larger(value, candidates[other]) for other in range(p))
        holds_upper = all(not metric_larger(candidates[other], value) for other in range(p + 1, 4))
        if wins_lower and holds_upper:
            chosen.append(p)
    if len(chosen) != 1:
        raise ArithmeticError(f"metric spread outside the modulo range: {candidates}")
    return chosen[0]


def acs_step(metrics, z, rho_pass):
    """metrics: 16 state metrics before the step; z: z'_n; rho_pass: rho'_1, rho'_2."""
    new_metrics = [0] * 16
    decisions = [0] * 16
    for v in range(4):
        for u in range(4):
            candidates = [(metrics[4 * u + p] + branch_metric(z, rho_pass, v, u, p)) & METRIC_MASK for p in range(4)]
            p = select(candidates)
            new_metrics[4 * v + u] = candidates[p]
            decisions[4 * v + u] = p
    return new_metrics, decisions


def survivor_word(decisions):
    return sum(d << (2 * state) for state, d in enumerate(decisions))


def mlse_pass(z_pass, rho_pass, before):
    """z_pass: z'_0 to z'_109; rho_pass: rho'_1, rho'_2; before: x_-1, x_-2."""
    metrics = [(-(1 << 15)) & METRIC_MASK] * 16
    metrics[4 * before[0] + before[1]] = 0
    decisions = []
    step_metrics = []
    for z in z_pass:
        metrics, step_decisions = acs_step(metrics, z, rho_pass)
        decisions.append(step_decisions)
        step_metrics.append(metrics)
    end_state = 0
    for state in range(1, 16):
        if metric_larger(metrics[state], metrics[end_state]):
            end_state = state
    return decisions, step_metrics, end_state


def traceback(decisions, end_state):
    """decisions: 16 decisions of each step; end_state: state after step 109."""
    x = [0] * STEPS
    x[STEPS - 1] = end_state >> 2
    x[STEPS - 2] = end_state & 3
    state = end_state
    for n in range(STEPS - 1, 1, -1):
        x[n - 2] = decisions[n][state]
        state = 4 * x[n - 1] + x[n - 2]
    return x


# SOFT BITS

def pass_dibit(half, previous, current):
    return (previous - current) % 4 if half == 0 else (current - previous) % 4


def soft_step(half, n, z, rho_pass, x, before, soft_shift):
    """half: 0 or 1; n: step; z: z'_n; rho_pass: rho'_1, rho'_2; x: traced x_0 to x_109; before: x_-1, x_-2; soft_shift: SOFT_SHIFT."""
    def path_symbol(index):
        if index < 0:
            return symbol(before[-index - 1])
        if index >= STEPS:
            return (0, 0)
        return symbol(x[index])

    u = z
    u = csub(u, cmul(rho_pass[0], path_symbol(n - 1)))
    u = csub(u, cmul(rho_pass[1], path_symbol(n - 2)))
    u = csub(u, cmul(conj(rho_pass[0]), path_symbol(n + 1)))
    u = csub(u, cmul(conj(rho_pass[1]), path_symbol(n + 2)))
    lam = [jpow(-v, u)[0] for v in range(4)]

    previous = before[0] if n == 0 else x[n - 1]
    hard = DIBIT_BITS[pass_dibit(half, previous, x[n])]
    softs = []
    for i in range(2):
        rival = max(lam[v] for v in range(4) if DIBIT_BITS[pass_dibit(half, previous, v)][i] != hard[i])
        reliability = lam[x[n]] - rival
        magnitude = min(31, max(0, reliability) >> soft_shift)
        softs.append(-magnitude if hard[i] else magnitude)
    return softs, hard, u


def soft_word(softs):
    return ((softs[1] & 0x3F) << 6) | (softs[0] & 0x3F)


# PACKING

def pack_half(half, step_softs):
    """half: 0 or 1; step_softs: (soft_1, soft_2) of steps 0 to 109."""
    order = range(STEPS - 1, -1, -1) if half == 0 else range(STEPS)
    stream = [soft for n in order for soft in step_softs[n]]
    words = []
    for w in range(WORDS_PER_PACKET):
        word = 0
        for i in range(5):
            word |= (stream[5 * w + i] & 0x3F) << (6 * i)
        words.append(word)
    return words


def unpack_half(words):
    """words: the 44 data words of a packet; returns its 220 soft bits as signed values."""
    softs = []
    for word in words:
        for i in range(5):
            value = word >> (6 * i) & 0x3F
            softs.append(value - 64 if value & 0x20 else value)
    return softs[:2 * STEPS]


def packet_user(carrier, half, seq, slot):
    """carrier: 0 to 7; half: 0 or 1; seq: sequence found; slot: slot number."""
    return (slot & 3) << 5 | seq << 4 | half << 3 | carrier


# ESTIMATES

def timing_word(count, seq, start, peak):
    """count: update count to write; seq, start, peak: correlation result."""
    return (count & 0xFF) << 24 | seq << 23 | ((start - 4) & 0x1F) << 16 | peak


def estimate_writes(carrier, slot, count, taps, seq, start, peak, signal, noise):
    """carrier, slot: store index; count: update count before the burst; remaining: fit and correlation results."""
    base = (carrier << 5) | (slot << 3)
    writes = [(base + 6, timing_word(count + 1, seq, start, peak))]
    for a in range(2):
        for l in range(3):
            writes.append((base + 3 * a + l, pack_iq(taps[a][l])))
    writes.append((base + 7, (noise << 16) | signal))
    writes.append((base + 6, timing_word(count + 2, seq, start, peak)))
    return writes


# BURST

def half_process(half, ys, start, seq, taps, rho, soft_shift):
    """half: 0 or 1; ys: slot samples at the pass start; start, seq, taps, rho: burst results; soft_shift: SOFT_SHIFT."""
    z_pass, rho_pass, before = pass_setup(half, ys, start, seq, taps, rho)
    decisions, step_metrics, end_state = mlse_pass(z_pass, rho_pass, before)
    x = traceback(decisions, end_state)
    step_softs = []
    hard = []
    terms = []
    for n in range(STEPS):
        softs, bits, u = soft_step(half, n, z_pass[n], rho_pass, x, before, soft_shift)
        step_softs.append(softs)
        hard.append(bits)
        terms.append(u)
    return {
        "z": z_pass,
        "rho": rho_pass,
        "before": before,
        "decisions": decisions,
        "metrics": step_metrics,
        "end_state": end_state,
        "x": x,
        "u": terms,
        "hard": hard,
        "softs": step_softs,
        "words": pack_half(half, step_softs),
    }


def process_burst(burst, count):
    """burst: capture record of one burst (see run_case); count: carrier update count before it."""
    config = burst["config"]
    first = burst["first"]
    start, seq, peak, table = correlate(first, config["TS_SEL"])
    taps, signal, noise = lsfit(first, start, seq)
    rho = rho_terms(taps)
    result = dict(burst)
    result.update(start=start, seq=seq, peak=peak, corr=table, taps=taps, signal=signal, noise=noise, rho=rho)
    result["est"] = estimate_writes(burst["carrier"], burst["slot"], count, taps, seq, start, peak, signal, noise)
    result["halves"] = [half_process(0, first, start, seq, taps, rho, config["SOFT_SHIFT"])]
    if burst["second"] is not None:
        result["halves"].append(half_process(1, burst["second"], start, seq, taps, rho, config["SOFT_SHIFT"]))
    result["packets"] = [
        (packet_user(burst["carrier"], half, seq, burst["slot"]), data["words"])
        for half, data in enumerate(result["halves"])
    ]
    return result


# TOP: STREAMS, CAPTURE AND EVENTS

class Stream:
    def __init__(self):
        self.inputs = []
        self.markers = []
        self.position = None
        self.reached = set()
        self.filtered = []


def run_case(beats, config=None, keep_filtered=False):
    """beats: (tuser, tdata) in input order from rst_n; config: register values taken at each midamble event."""
    config = dict(DEFAULT_CONFIG, **(config or {}))
    streams = [Stream() for _ in range(16)]
    rings = [[[(0, 0)] * RING_WORDS for _ in range(2)] for _ in range(8)]
    slot_number = [0] * 8
    fired = [set() for _ in range(8)]
    open_burst = [None] * 8
    bursts = []

    for index, (user, data) in enumerate(beats):
        carrier = user & 7
        antenna = user >> 3 & 1
        stream = streams[2 * carrier + antenna]
        stream.inputs.append(unpack_iq(data))
        stream.markers.append((user >> 5 & 1, user >> 4 & 1))
        n = len(stream.inputs) - 9
        if n < 0:
            continue

        window = [stream.inputs[n + 8 - i] if n + 8 - i >= 0 else (0, 0) for i in range(17)]
        f = rrc_output(window)
        frame_start, slot_start = stream.markers[n]
        if slot_start:
            stream.position = 0
            stream.reached = set()
            fired[carrier] = set()
            if antenna == 0:
                slot_number[carrier] = 0 if frame_start else (slot_number[carrier] + 1) % 4
        elif stream.position is not None:
            stream.position += 1
        p = 0 if stream.position is None else stream.position % 16
        y = derotate(f, p)
        if keep_filtered:
            stream.filtered.append((n, f, p, y, stream.position))
        if stream.position is None:
            continue

        word = stream.position % RING_WORDS
        rings[carrier][antenna][word] = y
        for event in (MIDAMBLE_SAMPLE, WINDOW_END):
            if word == event:
                stream.reached.add(event)
        other = streams[2 * carrier + 1 - antenna]

        if MIDAMBLE_SAMPLE not in fired[carrier] and MIDAMBLE_SAMPLE in stream.reached and MIDAMBLE_SAMPLE in other.reached:
            fired[carrier].add(MIDAMBLE_SAMPLE)
            open_burst[carrier] = None
            if config["CARRIER_EN"] >> carrier & 1:
                burst = {
                    "carrier": carrier,
                    "slot": slot_number[carrier],
                    "config": dict(config),
                    "first": [list(rings[carrier][0]), list(rings[carrier][1])],
                    "second": None,
                    "midamble_beat": index,
                    "close_beat": None,
                }
                bursts.append(burst)
                open_burst[carrier] = burst

        if WINDOW_END not in fired[carrier] and WINDOW_END in stream.reached and WINDOW_END in other.reached:
            fired[carrier].add(WINDOW_END)
            if open_burst[carrier] is not None:
                open_burst[carrier]["second"] = [list(rings[carrier][0]), list(rings[carrier][1])]
                open_burst[carrier]["close_beat"] = index
                open_burst[carrier] = None

    counts = [0] * 8
    results = []
    for burst in bursts:
        result = process_burst(burst, counts[burst["carrier"]])
        counts[burst["carrier"]] = (counts[burst["carrier"]] + 2) & 0xFF
        results.append(result)
    return results, streams


def final_store(results):
    store = [None] * 256
    for result in results:
        for index, word in result["est"]:
            store[index] = word
    return store


# FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(directory):
    beats = [(value >> 32 & 0x3F, value & 0xFFFFFFFF) for value in read_hex(os.path.join(directory, "stim.hex"))]
    registers = read_hex(os.path.join(directory, "config.hex"))
    config = {"CARRIER_EN": registers[0], "SOFT_SHIFT": registers[1] & 0xF, "TS_SEL": registers[2] & 3}
    return beats, config


def iq_text(value):
    return f"{value[0]} {value[1]}"


def dump_burst(path, result):
    lines = []
    lines.append(f"carrier {result['carrier']} slot {result['slot']} ts_sel {result['config']['TS_SEL']} soft_shift {result['config']['SOFT_SHIFT']}")
    lines.append(f"midamble_beat {result['midamble_beat']} close_beat {result['close_beat']}")
    for antenna in range(2):
        lines.append(f"SAMPLES antenna {antenna} (slot sample: I Q)")
        samples = result["first"][antenna] if result["second"] is None else result["second"][antenna]
        limit = MIDAMBLE_SAMPLE if result["second"] is None else WINDOW_END
        for s in range(limit + 1):
            lines.append(f"{s} {iq_text(samples[s])}")
    lines.append("CORRELATION (offset seq: A0 A1 M)")
    for offset, seq, sums, metric in result["corr"]:
        lines.append(f"{offset} {seq + 1} {iq_text(sums[0])} {iq_text(sums[1])} {metric}")
    lines.append(f"RESULT start {result['start']} seq {result['seq'] + 1} peak {result['peak']}")
    lines.append("TAPS (antenna tap: I Q)")
    for a in range(2):
        for l in range(3):
            lines.append(f"{a} {l} {iq_text(result['taps'][a][l])}")
    lines.append(f"POWER signal {result['signal']} noise {result['noise']}")
    lines.append(f"RHO rho1 {iq_text(result['rho'][0])} rho2 {iq_text(result['rho'][1])}")
    lines.append("ESTIMATE WRITES (index word, in order)")
    for index, word in result["est"]:
        lines.append(f"{index:02x} {word:08x}")
    for half, data in enumerate(result["halves"]):
        lines.append(f"PASS {half} before {data['before'][0]} {data['before'][1]} rho' {iq_text(data['rho'][0])} {iq_text(data['rho'][1])}")
        lines.append("STEPS (n: z' survivor_word x u soft1 soft2 soft_word)")
        for n in range(STEPS):
            softs = data["softs"][n]
            lines.append(
                f"{n} {iq_text(data['z'][n])} {survivor_word(data['decisions'][n]):08x} {data['x'][n]} "
                f"{iq_text(data['u'][n])} {softs[0]} {softs[1]} {soft_word(softs):03x}"
            )
        lines.append("METRICS (n: states 0 to 15 after the step)")
        for n in range(STEPS):
            lines.append(f"{n} " + " ".join(f"{m:05x}" for m in data["metrics"][n]))
        lines.append(f"END state {data['end_state']}")
        user, words = result["packets"][half]
        lines.append(f"PACKET tuser {user:02x}")
        lines.extend(f"{word:08x}" for word in words)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump_filter(path, stream):
    lines = ["n x_I x_Q frame slot f_I f_Q p y_I y_Q slot_sample"]
    for n, f, p, y, position in stream.filtered:
        frame_start, slot_start = stream.markers[n]
        lines.append(f"{n} {iq_text(stream.inputs[n])} {frame_start} {slot_start} {iq_text(f)} {p} {iq_text(y)} "
                     f"{'-' if position is None else position}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="case directory with stim.hex and config.hex")
    parser.add_argument("--dump", help="directory for the per-unit values of every burst")
    args = parser.parse_args()

    beats, config = read_case(args.case)
    results, streams = run_case(beats, config, keep_filtered=bool(args.dump))

    if args.dump:
        os.makedirs(args.dump, exist_ok=True)
        for index, stream in enumerate(streams):
            dump_filter(os.path.join(args.dump, f"rrc_c{index // 2}_a{index % 2}.txt"), stream)
        for ordinal, result in enumerate(results):
            dump_burst(os.path.join(args.dump, f"burst{ordinal:02d}_c{result['carrier']}_slot{result['slot']}.txt"), result)

    for result in results:
        print(f"carrier {result['carrier']} slot {result['slot']} start {result['start']} seq {result['seq'] + 1} "
              f"peak {result['peak']} signal {result['signal']} noise {result['noise']} packets {len(result['packets'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
