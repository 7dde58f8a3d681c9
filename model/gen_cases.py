#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import okara_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
UNITY = 2047


# symbols and channel

def burst_symbols(rng, eight_psk):
    alphabet = range(8) if eight_psk else (0, 4)
    while True:
        symbols = [0] * 148
        for n in range(3, 145):
            symbols[n] = rng.choice(alphabet)
        data = symbols[3:61] + symbols[87:145]
        if set(data) == set(alphabet):
            return symbols


def point(p):
    return cmath.rect(1.0, p * math.pi / 4)


def random_phase(rng, magnitude):
    return cmath.rect(magnitude, rng.uniform(-math.pi, math.pi))


def random_channel(rng, h0_low, h0_high, spread):
    # echoes stay below the main tap, so the channel is minimum phase
    h0 = rng.uniform(h0_low, h0_high)
    taps = [random_phase(rng, h0)]
    for i in range(1, 7):
        taps.append(random_phase(rng, h0 * rng.uniform(0.0, spread) * 0.6 ** (i - 1)))
    return taps


def small_tap(rng, size):
    return (rng.randint(-size, size), rng.randint(-size, size))


def to_complex(tap):
    return complex(tap[0], tap[1]) / 2048


def quantize(value, bits=12):
    return (model.saturate(round(value.real), bits), model.saturate(round(value.imag), bits))


# prefilters

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def maximum_phase_prefilter(channel, gain):
    # least-squares fir all-pass: q * c ~ conj(c) time reversed, nothing past the window
    target = [channel[6 - n].conjugate() * gain for n in range(7)] + [0j] * 7
    columns = [[channel[n - j] if 0 <= n - j <= 6 else 0j for n in range(14)] for j in range(8)]
    normal = [[sum(columns[a][n].conjugate() * columns[b][n] for n in range(14)) for b in range(8)]
              for a in range(8)]
    right = [sum(columns[a][n].conjugate() * target[n] for n in range(14)) for a in range(8)]
    return solve(normal, right)


def effective_channel(prefilter, channels, direction):
    taps = []
    for m in range(7):
        total = 0j
        for antenna in range(2):
            for j in range(8):
                i = j + m if direction == model.FORWARD else 6 - m - j
                if 0 <= i <= 6:
                    total += to_complex(prefilter[antenna][j]) * channels[antenna][i]
        taps.append(quantize(total))
    return taps


# burst

def make_burst(rng, eight_psk, h0_range=(40, 100), noise_range=(0.05, 0.22), noise_scale=None, small=12, start=None):
    symbols = burst_symbols(rng, eight_psk)
    if start is not None:
        # start states (t0, t1) of the forward and the backward engine, set in the training sequence
        symbols[86], symbols[85], symbols[61], symbols[62] = start
    channels = [random_channel(rng, h0_range[0], h0_range[1], 0.35),
                random_channel(rng, h0_range[0] * 0.5, h0_range[1] * 0.5, 0.35)]
    noise = abs(channels[0][0]) * rng.uniform(*noise_range)
    if noise_scale is None:
        noise_scale = rng.randint(8, 255)

    # forward: unity main tap, so h = c; backward: all-pass towards the time-reversed conjugate channel
    forward = [[(UNITY, 0)] + [small_tap(rng, small) for _ in range(7)],
               [small_tap(rng, small) for _ in range(8)]]
    allpass = maximum_phase_prefilter(channels[0], 0.9)
    backward = [[quantize(tap * 2048) for tap in allpass],
                [small_tap(rng, small) for _ in range(8)]]
    prefilter = [forward, backward]
    channel = [effective_channel(forward, channels, model.FORWARD),
               effective_channel(backward, channels, model.BACKWARD)]
    training = [[symbols[86 - i] for i in range(6)], [symbols[61 + i] for i in range(6)]]

    samples = []
    for n in range(model.SAMPLES):
        beat = []
        for antenna in range(2):
            value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            for i in range(7):
                if 0 <= n - i < len(symbols):
                    value += channels[antenna][i] * point(symbols[n - i])
            beat.append(quantize(value))
        samples.append(model.build_sample_beat(beat[0], beat[1]))

    return {
        "beats": model.build_header(eight_psk, noise_scale, training, prefilter, channel) + samples,
        "symbols": symbols,
        "eight_psk": eight_psk,
        "noise": noise,
        "noise_scale": noise_scale,
        "h0": abs(channels[0][0]),
        "llr_shift": model.DEFAULT_LLR_SHIFT,
        "rel_cap": model.DEFAULT_REL_CAP,
        "cut": None,
        "note": "",
    }


def make_typed_burst(rng, eight_psk):
    # gmsk needs far more noise before its metric differences leave the clip
    if eight_psk:
        return make_burst(rng, True)
    return make_burst(rng, False, noise_range=(0.3, 0.6))


def replace_channel(burst, channel):
    header = model.parse_header(burst["beats"][:model.HEADER_BEATS])
    burst["beats"][:model.HEADER_BEATS] = model.build_header(
        header.eight_psk, header.noise_scale, header.training, header.prefilter, [channel, channel])


def transmitted_bits(burst):
    bits = []
    for j in list(range(3, 61)) + list(range(87, 145)):
        bits.extend(model.symbol_bits(burst["symbols"][j], burst["eight_psk"]))
    return bits


def decided_bits(result, eight_psk):
    bits = []
    for records in (result.records[model.BACKWARD], result.records[model.FORWARD]):
        for record in sorted(records, key=lambda r: r.index):
            bits.extend(model.symbol_bits(record.symbol, eight_psk))
    return bits


def sign_agreement(llrs, bits):
    half = len(bits) // 2
    counts = []
    for part in (slice(0, half), slice(half, None)):
        counts.append(sum(int(llr < 0) == bit for llr, bit in zip(llrs[part], bits[part])))
    return counts, half


# files

def write_set(name, bursts):
    in_lines = []
    out_lines = []
    cfg_lines = []
    info = [f"{name}: generated by model/gen_cases.py, do not edit", f"bursts started: {len(bursts)}"]
    agree = 0
    total = 0
    for number, burst in enumerate(bursts):
        beats = burst["beats"] if burst["cut"] is None else burst["beats"][:burst["cut"]]
        for index, data in enumerate(beats):
            in_lines.append(f"{(int(index == 0) << 48) | data:013x}")
        cfg_lines.append(f"{(burst['rel_cap'] << 4) | burst['llr_shift']:02x}")
        kind = "8PSK" if burst["eight_psk"] else "GMSK"
        line = (f"burst {number}: {kind}{burst['note']}, ns {burst['noise_scale']}, |c0| {burst['h0']:.0f},"
                f" noise {burst['noise']:.1f}, llr_shift {burst['llr_shift']}, rel_cap {burst['rel_cap']}")
        if burst["cut"] is not None:
            info.append(line + f", cut after beat {burst['cut'] - 1} ({burst['cut']} beats sent), aborted")
            continue
        result = model.run_burst(burst["beats"], burst["llr_shift"], burst["rel_cap"])
        for first, last, data in result.beats:
            out_lines.append(f"{(first << 49) | (last << 48) | data:013x}")
        bits = transmitted_bits(burst)
        (left, right), half = sign_agreement(result.llrs, bits)
        decisions = sum(a == b for a, b in zip(decided_bits(result, burst["eight_psk"]), bits))
        agree += left + right
        total += 2 * half
        saturated = sum(abs(llr) == 31 for llr in result.llrs)
        zero = sum(llr == 0 for llr in result.llrs)
        info.append(line + f", dshift fwd {result.trellis[0].dshift} bwd {result.trellis[1].dshift},"
                    f" {len(result.beats)} beats, signs right {left}/{half} left {right}/{half} right,"
                    f" hard decisions right {decisions}/{len(bits)},"
                    f" |LLR| 31 on {saturated} and 0 on {zero} of {len(result.llrs)}")

    rate = f"{agree / total:.3f}" if total else "none"
    info.append(f"input beats {len(in_lines)}, output beats {len(out_lines)}, sign agreement {rate}")
    files = {
        "in.hex": [f"{len(in_lines):013x}"] + in_lines,
        "out.hex": [f"{len(out_lines):013x}"] + out_lines,
        "cfg.hex": [f"{len(cfg_lines):02x}"] + cfg_lines,
        "info.txt": info,
    }
    for suffix, lines in files.items():
        with open(os.path.join(CASES, f"{name}.{suffix}"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{name:10s} bursts {len(bursts)}  in {len(in_lines):5d}  out {len(out_lines):4d}"
          f"  sign agreement {rate} ({agree}/{total})")


# sets

def workload():
    rng = random.Random(101)
    return [make_burst(rng, True) for _ in range(8)]


def idle():
    return []


def paced():
    rng = random.Random(202)
    return [make_typed_burst(rng, eight_psk) for eight_psk in (True, False, True, False)]


def mixed():
    rng = random.Random(303)
    bursts = []
    for number, (shift, cap) in enumerate(zip((0, 1, 2, 3, 3, 2, 1, 0), (4, 15, 7, 12, 9, 5, 14, 10))):
        burst = make_typed_burst(rng, number % 2 == 0)
        burst["llr_shift"] = shift
        burst["rel_cap"] = cap
        bursts.append(burst)
    return bursts


def gmsk():
    # a low noise scale keeps rel 15 below the 6-bit clip
    rng = random.Random(404)
    return [make_burst(rng, False, noise_range=(0.45, 0.65), noise_scale=rng.randint(8, 30)) for _ in range(4)]


def truncated():
    rng = random.Random(505)
    bursts = [make_typed_burst(rng, number % 2 == 0) for number in range(5)]
    bursts[1]["cut"] = 10
    bursts[3]["cut"] = 121
    return bursts


def saturate():
    # every wrong candidate of a large channel clips its residual, on both components
    rng = random.Random(606)
    loud = make_burst(rng, True, h0_range=(900, 1200), noise_range=(0.02, 0.04))
    loud["note"] = " large channel"

    quiet = make_burst(rng, True)
    replace_channel(quiet, [(1, -1), (0, 1), (-1, 0), (0, 0), (1, 1), (0, -1), (-1, 1)])
    quiet["note"] = " near-zero channel in the header"

    extreme = make_burst(rng, True, h0_range=(1500, 2000), small=800)
    replace_channel(extreme, [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048),
                              (1500, -1500), (-900, 900), (600, 600)])
    extreme["note"] = " full-scale channel taps and antenna 1 taps"

    # every start state of both engines, each in two bursts running so that it goes into either metric bank
    starts = []
    for number in range(128):
        forward = number // 2
        backward = 63 - number // 2
        start = (forward // 8, forward % 8, backward // 8, backward % 8)
        starts.append(make_burst(rng, True, start=start))
        starts[-1]["note"] = f" start states forward ({start[0]}, {start[1]}), backward ({start[2]}, {start[3]})"
    return [loud, quiet, extreme] + starts


def ring():
    # a high noise scale keeps the shifted magnitudes away from zero
    rng = random.Random(707)
    bursts = [make_burst(rng, True, noise_scale=rng.randint(128, 255)) for _ in range(2)]
    for burst in bursts:
        burst["llr_shift"] = 2
        burst["rel_cap"] = 9
    return bursts


SETS = {
    "workload": workload,
    "idle": idle,
    "paced": paced,
    "mixed": mixed,
    "gmsk": gmsk,
    "truncated": truncated,
    "saturate": saturate,
    "ring": ring,
}


def main():
    os.makedirs(CASES, exist_ok=True)
    for name, build in SETS.items():
        write_set(name, build())


if __name__ == "__main__":
    main()
