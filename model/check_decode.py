#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import gen_cases
import rxeq_model


def run(snr, slots, seed):
    rng = np.random.default_rng(seed + 1000)
    bursts = [[int(seq) for seq in rng.integers(0, 2, size=8)] for _ in range(slots)]
    _, truth, results = gen_cases.build_case(seed, [True] + [False] * (slots - 1), bursts, snr, {})

    decoded = {(gen_cases.burst_ordinal(result), result["carrier"]): result for result in results}
    failures = []
    misses = []
    errors = 0
    bits = 0
    zero_softs = 0
    if len(results) != len(truth):
        failures.append(f"{len(results)} bursts decoded, {len(truth)} sent")
    for expected in truth:
        name = f"slot {expected['ordinal']} carrier {expected['carrier']}"
        result = decoded.get((expected["ordinal"], expected["carrier"]))
        if result is None or len(result["packets"]) != 2:
            failures.append(f"{name}: no burst or a packet missing")
            continue
        if (result["start"], result["seq"]) != (expected["start"], expected["seq"]):
            misses.append(f"{name}: found start {result['start']} sequence {result['seq'] + 1}, "
                          f"sent {expected['start']} and {expected['seq'] + 1}")
        for half, (user, words) in enumerate(result["packets"]):
            softs = np.array(rxeq_model.unpack_half(words))
            sent = expected["bits"][0:220] if half == 0 else expected["bits"][242:462]
            errors += int(np.sum((softs < 0).astype(int) != sent))
            bits += 220
            zero_softs += int(np.sum(softs == 0))
            if user != rxeq_model.packet_user(expected["carrier"], half, result["seq"], expected["ordinal"] % 4):
                failures.append(f"{name} half {half}: tuser {user:02x}")
    return failures, misses, errors, bits, zero_softs, len(truth)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slots", type=int, default=16, help="slots of eight bursts at each SNR")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--max-ber", type=float, default=2e-3, help="bit error rate allowed at 15 dB")
    parser.add_argument("--fault", choices=["none", "rho-sign"], default="none")
    args = parser.parse_args()

    # Negating rho is a known-bad equalizer, used to show that the check can fail.
    if args.fault == "rho-sign":
        good_rho_terms = rxeq_model.rho_terms
        rxeq_model.rho_terms = lambda taps: [(-value[0], -value[1]) for value in good_rho_terms(taps)]

    passed = True
    for snr in (30.0, 15.0):
        failures, misses, errors, bits, zero_softs, count = run(snr, args.slots, args.seed + int(snr))
        ber = errors / bits if bits else 1.0

        # At 30 dB every burst must be found and decoded exactly, at 15 dB only the error rate counts.
        if snr == 30.0:
            ok = not failures and not misses and bits > 0 and errors == 0
        else:
            ok = not failures and bits > 0 and ber <= args.max_ber
        passed &= ok
        print(f"{snr:4.1f} dB: {count} bursts, {len(misses)} timing misses, {bits} bits, {errors} errors "
              f"(BER {ber:.2e}), {zero_softs} zero soft bits, {'PASS' if ok else 'FAIL'}")
        for line in (failures + misses)[:10]:
            print(f"  {line}")
    print("decode check " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
