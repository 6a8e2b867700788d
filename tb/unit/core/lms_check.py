#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lms_check.py : LMS engine deltas against the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model.fixed import LMS_BLOCK, LMS_HISTORY, TAPS, TERMS, lms_delta, rnd, sat  # noqa: E402

MAX_SAMPLES = 16384
MAX_SLOTS = 64
SLOT = 256

# slot kinds understood by tb_lms.sv
KIND_VALID, KIND_BLOCK_OK, KIND_GLOBAL, KIND_RESET, KIND_NOT_STARTED = 0, 1, 2, 3, 4

STYLES = ("full", "typical", "small", "extreme_pos", "extreme_neg", "sparse", "tiny", "peak", "forced")

# gradient, reciprocal and energy shifts of the specification
SCALES = (8, 30, 18)
LIMIT = 1 << 23

# the small style steers den onto the reciprocal saturation edge, then one
# random C in three
SMALL_DEN = (64, 65, None)


# ============================================================================
# Stimulus
# ============================================================================

def slot_plan(rng, slots):
    """Style, kind, offset, mu and c for every slot."""
    plan = []
    for j in range(MAX_SLOTS):
        style = STYLES[j % len(STYLES)] if j <= slots else "typical"
        kind, at = KIND_VALID, 0
        if j >= 7 and j % 5 == 2:
            kind = (KIND_BLOCK_OK, KIND_GLOBAL, KIND_RESET, KIND_NOT_STARTED)[(j // 5) % 4]
            at = int(rng.integers(0, 241 if kind == KIND_RESET else 255))
            if kind == KIND_GLOBAL:
                # the window's edges: A_j, decided a sample ahead, and n0 - 7
                at = (255, 0)[(j // 20) % 2]
        mu = int(rng.integers(0, 1 << 16))
        c = int(rng.integers(0, 1 << 20))
        if j % 6 == 1:
            mu = 0xFFFF
        if j % 7 == 3:
            c = 0
        if style == "small":
            c = int(rng.integers(0, 2048))
        if style == "tiny":
            c = int(rng.integers(0, 256))
        if style in ("peak", "forced"):
            mu, c = 0xFFFF, 0
        plan.append({"style": style, "kind": kind, "at": at, "mu": mu, "c": c,
                     "override": style == "forced"})
    return plan


def steer_small(plan, u, scales):
    """C of the small-style slots, so that den lands on 64 and 65."""
    seen = 0
    for j, entry in enumerate(plan):
        if entry["style"] != "small" or j == 0 or SLOT * j + LMS_BLOCK > u.shape[1]:
            continue
        target = SMALL_DEN[seen % len(SMALL_DEN)]
        seen += 1
        if target is not None:
            u_block = np.transpose(u[j % 4, SLOT * j - LMS_HISTORY:SLOT * j + LMS_BLOCK], (1, 0, 2))
            entry["c"] = max(target - (block_energy(u_block) >> scales[2]), 0)


def stream(rng, style, count):
    """u (count, 3, 2) in 18 bits and r (count, 2) in 16 bits."""
    if style == "typical":
        u = np.clip(np.rint(rng.normal(0, 1 << 14, size=(count, TERMS, 2))), -(1 << 17), (1 << 17) - 1)
        r = np.clip(np.rint(rng.normal(0, 1 << 12, size=(count, 2))), -(1 << 15), (1 << 15) - 1)
    elif style == "small":
        u = rng.integers(-64, 64, size=(count, TERMS, 2))
        r = rng.integers(-(1 << 15), 1 << 15, size=(count, 2))
    elif style == "tiny":
        # T2 only, E about 0.01
        u = np.zeros((count, TERMS, 2), dtype=np.int64)
        u[:, 2] = np.clip(np.rint(rng.normal(0, 410, size=(count, 2))), -(1 << 17), (1 << 17) - 1)
        r = np.clip(np.rint(rng.normal(0, 1 << 11, size=(count, 2))), -(1 << 15), (1 << 15) - 1)
    elif style == "peak":
        # Tap 0 sees the samples n0 .. n0+63, which fewer taps see near the
        # block end. Amplitudes in inverse proportion to that count maximise
        # |g| for the energy, which gives about the largest |delta| reachable.
        u = np.zeros((count, TERMS, 2), dtype=np.int64)
        r = np.full((count, 2), -(1 << 15), dtype=np.int64)
        for m in range(min(LMS_BLOCK, count - LMS_HISTORY)):
            u[LMS_HISTORY + m, 0] = -((128 * TAPS) // min(TAPS, LMS_BLOCK - m))
    elif style in ("full", "forced"):
        u = rng.integers(-(1 << 17), 1 << 17, size=(count, TERMS, 2))
        r = rng.integers(-(1 << 15), 1 << 15, size=(count, 2))
    elif style == "extreme_pos":
        u = np.full((count, TERMS, 2), -(1 << 17))
        r = np.full((count, 2), -(1 << 15))
        r[:, 1] = -(1 << 15)
    elif style == "extreme_neg":
        u = np.full((count, TERMS, 2), -(1 << 17))
        u[:, :, 1] = (1 << 17) - 1
        r = np.zeros((count, 2), dtype=np.int64)
        r[:, 0] = (1 << 15) - 1
        r[:, 1] = -(1 << 15)
    else:
        u = np.zeros((count, TERMS, 2), dtype=np.int64)
        r = np.zeros((count, 2), dtype=np.int64)
        hits = rng.integers(0, count, size=count // 16)
        u[hits] = rng.integers(-(1 << 17), 1 << 17, size=(len(hits), TERMS, 2))
        r[hits] = rng.integers(-(1 << 15), 1 << 15, size=(len(hits), 2))
    return u.astype(np.int64), r.astype(np.int64)


def build_streams(rng, plan, samples):
    u = np.zeros((4, samples, TERMS, 2), dtype=np.int64)
    r = np.zeros((4, samples, 2), dtype=np.int64)
    # each slot's window, history included, gets the slot's style
    for j in range(samples // SLOT + 1):
        first = max(0, SLOT * j - LMS_HISTORY)
        last = min(samples, SLOT * (j + 1) - LMS_HISTORY)
        if first >= last:
            continue
        for b in range(4):
            u_part, r_part = stream(rng, plan[min(j, MAX_SLOTS - 1)]["style"], last - first)
            u[b, first:last] = u_part
            r[b, first:last] = r_part
    return u, r


def u_word(u_terms):
    word = 0
    for t in range(TERMS):
        re, im = int(u_terms[t, 0]) & 0x3FFFF, int(u_terms[t, 1]) & 0x3FFFF
        word |= ((re << 18) | im) << (36 * t)
    return word


def write_stimulus(folder, plan, u, r):
    samples = u.shape[1]
    with open(folder / "u.hex", "w") as handle:
        for b in range(4):
            handle.write("@%x\n" % (b * MAX_SAMPLES))
            handle.writelines("%027x\n" % u_word(u[b, n]) for n in range(samples))
    with open(folder / "r.hex", "w") as handle:
        for b in range(4):
            handle.write("@%x\n" % (b * MAX_SAMPLES))
            handle.writelines("%08x\n" % (((int(r[b, n, 0]) & 0xFFFF) << 16) | (int(r[b, n, 1]) & 0xFFFF))
                              for n in range(samples))
    with open(folder / "slots.hex", "w") as handle:
        for entry in plan:
            word = ((int(entry["override"]) << 56) | (entry["kind"] << 48) | (entry["at"] << 40)
                    | (entry["c"] << 16) | entry["mu"])
            handle.write("%016x\n" % word)


# ============================================================================
# Check
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parse(path):
    blocks, counts, margin, errors = {}, None, None, None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "block":
            slot, branch, mu, c = (int(x) for x in fields[1:5])
            words = [int(x, 16) for x in fields[5:29]]
            blocks[slot] = {"branch": branch, "mu": mu, "c": c, "words": words}
        elif fields[0] == "counts":
            counts = (int(fields[1]), int(fields[2]))
        elif fields[0] == "margin":
            margin = int(fields[1])
        elif fields[0] == "errors":
            errors = int(fields[1])
    if counts is None or errors is None:
        raise SystemExit("lms_check: %s is incomplete" % path)
    return blocks, counts, margin, errors


def block_energy(u_block):
    energy = 0
    for t in range(TERMS):
        for k in range(TAPS):
            energy += int(np.sum(u_block[t, LMS_HISTORY - k:LMS_HISTORY - k + LMS_BLOCK] ** 2))
    return energy


def gradient(u_block, r_block):
    rr, ri = r_block[:, 0], r_block[:, 1]
    g = np.zeros((TERMS, TAPS, 2), dtype=np.int64)
    for t in range(TERMS):
        for k in range(TAPS):
            u = u_block[t, LMS_HISTORY - k:LMS_HISTORY - k + LMS_BLOCK]
            g[t, k, 0] = np.sum(u[:, 0] * rr + u[:, 1] * ri)
            g[t, k, 1] = np.sum(u[:, 0] * ri - u[:, 1] * rr)
    return g


def scaled(g, energy, mu, c, scales):
    """The specification's scaling from g and E; E is free for override slots."""
    grad_shift, rec_bits, energy_shift = scales
    den = min(max((energy >> energy_shift) + c, 1), (1 << 24) - 1)
    rec = min((1 << rec_bits) // den, (1 << 24) - 1)
    kk = (rec * mu) >> 16
    gr_wide = rnd(g, grad_shift)
    gr = sat(gr_wide, 24)
    delta_wide = rnd(gr * kk, rec_bits - grad_shift + energy_shift - 17)
    return sat(delta_wide, 24), {"den": den, "kk": kk, "gr_wide": gr_wide, "delta_wide": delta_wide}


def saturated(values):
    return int(np.sum(values >= LIMIT)), int(np.sum(values < -LIMIT))


def check(plan, u, r, slots, blocks, counts, corrupt, scales):
    failures = []
    expected_valid = [j for j in range(1, slots + 1) if plan[j]["kind"] == KIND_VALID]
    expected_discard = [j for j in range(1, slots + 1)
                        if plan[j]["kind"] in (KIND_BLOCK_OK, KIND_GLOBAL, KIND_RESET)]

    if corrupt and blocks:
        first = min(blocks)
        blocks[first]["words"][5] ^= 1 << 30

    if sorted(blocks) != expected_valid:
        failures.append("committed slots %s, expected %s" % (sorted(blocks), expected_valid))
    if counts != (len(expected_valid), len(expected_discard)):
        failures.append("LMS_STATUS applied %d discarded %d, expected %d and %d"
                        % (counts + (len(expected_valid), len(expected_discard))))

    compared = 0
    cover = {"gr": [0, 0], "delta": [0, 0], "den": [], "tiny": [], "override": 0, "largest": 0}
    for j in sorted(set(blocks) & set(expected_valid)):
        block, entry = blocks[j], plan[j]
        b, n0 = j % 4, SLOT * j
        if block["branch"] != b:
            failures.append("slot %d committed to branch %d" % (j, block["branch"]))
            continue
        if (block["mu"], block["c"]) != (entry["mu"], entry["c"]):
            failures.append("slot %d used mu %d c %d, planned %d %d"
                            % (j, block["mu"], block["c"], entry["mu"], entry["c"]))
        u_block = np.transpose(u[b, n0 - LMS_HISTORY:n0 + LMS_BLOCK], (1, 0, 2))
        r_block = r[b, n0:n0 + LMS_BLOCK]
        delta, info = lms_delta(u_block, r_block, entry["mu"], entry["c"], *scales)

        # The restated scaling stands in for the model on an override slot, so
        # it must first agree with the model on the real energy.
        g = gradient(u_block, r_block)
        energy = block_energy(u_block)
        own, own_info = scaled(g, energy, entry["mu"], entry["c"], scales)
        if energy != info["energy"] or not np.array_equal(own, delta):
            failures.append("slot %d: restated scaling disagrees with model.fixed" % j)
        if entry["override"]:
            delta, info = scaled(g, 0, entry["mu"], entry["c"], scales)
            cover["override"] += 1
            for side, count in enumerate(saturated(info["delta_wide"])):
                cover["delta"][side] += count
        else:
            info = own_info
            cover["den"].append(info["den"])
            cover["largest"] = max(cover["largest"], int(np.max(np.abs(delta))))
            if entry["style"] == "tiny":
                cover["tiny"].append(energy / 2.0 ** 34)
        for side, count in enumerate(saturated(info["gr_wide"])):
            cover["gr"][side] += count

        for t in range(TERMS):
            for k in range(TAPS):
                word = block["words"][8 * t + k]
                got = (signed(word >> 24, 24), signed(word, 24))
                want = (int(delta[t, k, 0]), int(delta[t, k, 1]))
                if got != want:
                    failures.append("slot %d term %d tap %d: got %s, model %s (den %d, kk %d)"
                                    % (j, t, k, got, want, info["den"], info["kk"]))
        compared += 1
    return failures, compared, cover


def coverage(cover):
    """Summary line, and the directed cases that missed their target."""
    dens = cover["den"]
    line = ("gr saturated +%d/-%d, rec saturated in %d blocks (den 64: %d, den 65: %d), tiny E %s, "
            "override blocks %d with delta saturated +%d/-%d, largest other |delta| %d (%.2f of the limit)"
            % (cover["gr"][0], cover["gr"][1], sum(d <= 64 for d in dens), dens.count(64), dens.count(65),
               "/".join("%.4f" % e for e in cover["tiny"]) or "none", cover["override"],
               cover["delta"][0], cover["delta"][1], cover["largest"], cover["largest"] / LIMIT))
    missed = []
    if min(cover["gr"]) == 0:
        missed.append("gr saturation on both sides")
    if 64 not in dens or 65 not in dens:
        missed.append("den 64 and den 65")
    if not any(0.005 <= e <= 0.02 for e in cover["tiny"]):
        missed.append("a T2-only block with E near 0.01")
    if min(cover["delta"]) == 0:
        missed.append("delta saturation on both sides")
    return line, missed


# ============================================================================
# Blocks captured through pim_core from the branch test double
# ============================================================================

MASK = 0xFFFFFFFF


def mix(value):
    x = (value ^ 0x9E3779B9) & MASK
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK
    x ^= x >> 16
    return x


def double_streams(branch, first, last):
    """u and r that branch_double.sv presents for indices first .. last - 1."""
    u = np.zeros((last - first, TERMS, 2), dtype=np.int64)
    r = np.zeros((last - first, 2), dtype=np.int64)
    for i, n in enumerate(range(first, last)):
        for t in range(TERMS):
            a = mix((n * 8 + branch * 3 + t) & MASK)
            c = mix(a)
            u[i, t] = (signed(a, 18), signed(c, 18))
        word = mix((n * 8 + branch + 100) & MASK)
        r[i] = (signed(word >> 16, 16), signed(word, 16))
    return u, r


def check_core_blocks(path, corrupt):
    blocks, failures = read_blocks(path, corrupt), []
    for j, block in sorted(blocks.items()):
        n0 = SLOT * j
        u, r = double_streams(block["branch"], n0 - LMS_HISTORY, n0 + LMS_BLOCK)
        failures += compare_block("core slot %d" % j, block, np.transpose(u, (1, 0, 2)), r[LMS_HISTORY:])
    return failures, len(blocks)


def read_blocks(path, corrupt=False):
    blocks = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "block":
            slot, branch, mu, c = (int(x) for x in fields[1:5])
            blocks[slot] = {"branch": branch, "mu": mu, "c": c,
                            "words": [int(x, 16) for x in fields[5:29]]}
    if corrupt and blocks:
        blocks[min(blocks)]["words"][5] ^= 1 << 30
    return blocks


def compare_block(label, block, u_block, r_block):
    failures = []
    delta, _ = lms_delta(u_block, r_block, block["mu"], block["c"])
    for t in range(TERMS):
        for k in range(TAPS):
            word = block["words"][8 * t + k]
            got = (signed(word >> 24, 24), signed(word, 24))
            want = (int(delta[t, k, 0]), int(delta[t, k, 1]))
            if got != want:
                failures.append("%s term %d tap %d: got %s, model %s" % (label, t, k, got, want))
    return failures


def check_recorded(stream_path, block_path, corrupt):
    """Blocks recorded by tb_core_branch against its recorded capture streams."""
    u_seen, r_seen = {}, {}
    for line in open(stream_path):
        fields = line.split()
        if fields[0] == "u":
            b, n = int(fields[1]), int(fields[2])
            terms = []
            for word in fields[3:6]:
                value = int(word, 16)
                terms.append((signed(value >> 18, 18), signed(value, 18)))
            u_seen[(b, n)] = terms
        elif fields[0] == "r":
            b, n, value = int(fields[1]), int(fields[2]), int(fields[3], 16)
            r_seen[(b, n)] = (signed(value >> 16, 16), signed(value, 16))
    blocks, failures = read_blocks(block_path, corrupt), []
    for j, block in sorted(blocks.items()):
        b, n0 = block["branch"], SLOT * j
        try:
            u = np.array([u_seen[(b, n)] for n in range(n0 - LMS_HISTORY, n0 + LMS_BLOCK)], dtype=np.int64)
            r = np.array([r_seen[(b, n)] for n in range(n0, n0 + LMS_BLOCK)], dtype=np.int64)
        except KeyError as missing:
            failures.append("slot %d: stream sample %s not recorded" % (j, missing))
            continue
        failures += compare_block("slot %d branch %d" % (j, b), block, np.transpose(u, (1, 0, 2)), r)
    return failures, len(blocks)


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="run tb_lms and compare with model.fixed")
    parser.add_argument("--sim", help="Verilator binary of tb_lms")
    parser.add_argument("--dir", help="work folder")
    parser.add_argument("--slots", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starve", type=int, default=-1,
                        help="withhold the residuals of this slot (the deadline check must fire)")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one RTL delta bit before comparing (the check must fail)")
    parser.add_argument("--scales", type=int, nargs=3, default=SCALES, metavar=("GRAD", "REC", "ENERGY"),
                        help="model shifts to compare against (other than 8 30 18 the check must fail)")
    parser.add_argument("--core-blocks", help="check blocks recorded by tb_core instead of running tb_lms")
    parser.add_argument("--recorded", nargs=2, metavar=("STREAMS", "BLOCKS"),
                        help="check blocks recorded by tb_core_branch against its recorded streams")
    args = parser.parse_args(argv)

    if args.core_blocks or args.recorded:
        if args.recorded:
            failures, count = check_recorded(*args.recorded, args.corrupt)
        else:
            failures, count = check_core_blocks(args.core_blocks, args.corrupt)
        if count == 0:
            failures.append("no block recorded")
        for line in failures[:20]:
            print("lms_check: " + line)
        print("lms_check: %d blocks from pim_core compared, %d failures" % (count, len(failures)))
        return 1 if failures else 0

    folder = pathlib.Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    samples = (args.slots + 1) * SLOT
    plan = slot_plan(rng, args.slots)
    u, r = build_streams(rng, plan, samples)
    steer_small(plan, u, args.scales)
    write_stimulus(folder, plan, u, r)

    out = folder / "blocks.txt"
    command = [args.sim, "+u=%s" % (folder / "u.hex"), "+r=%s" % (folder / "r.hex"),
               "+slots=%s" % (folder / "slots.hex"), "+out=%s" % out, "+samples=%d" % samples,
               "+starve=%d" % args.starve]
    run = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    sys.stderr.write(run.stderr)
    if run.returncode != 0:
        print("lms_check: simulation failed (exit %d)" % run.returncode)
        return 1

    blocks, counts, margin, errors = parse(out)
    failures, compared, cover = check(plan, u, r, args.slots, blocks, counts, args.corrupt, args.scales)
    line, missed = coverage(cover)
    print("lms_check: " + line)
    failures += ["directed case missed: " + item for item in missed]
    if errors:
        failures.append("testbench reported %d errors" % errors)
    if compared == 0:
        failures.append("no block was compared")
    for line in failures[:20]:
        print("lms_check: " + line)
    print("lms_check: %d blocks compared bit-exactly, %d failures, worst compute margin %s samples"
          % (compared, len(failures), margin))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
