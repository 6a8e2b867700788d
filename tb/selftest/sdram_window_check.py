#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdram_window_check.py : SDRAM model's read window against its arithmetic
# ----------------------------------------------------------------------------
"""Runs sdram_selftest at every PLL step from -16 to +15 in both corners,
with a board read delay and a narrowed window, and requires that exactly
the steps of sdram_window.passing_steps pass and that every step outside
the command window stops on a tIS or tIH error. Then runs each board
fault at the static shift, which must fail."""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "models"))
import sdram_window  # noqa: E402

STEPS = range(-16, 16)

# corner, read delay, narrowing
WINDOW_CASES = [("slow", 0, 0), ("fast", 0, 0), ("slow", 600, 0), ("slow", 0, 400), ("fast", 500, 300)]

# plusargs, the line the log must hold
FAULT_CASES = [
    (["+sdram_stuck_dq=5,1"], r"words wrong, bits 00000020,"),
    (["+sdram_stuck_dq=30,0"], r"words wrong, bits 40000000,"),
    (["+sdram_short_a11_a12=and"], "SDRAM SELFTEST FAILED"),
    (["+sdram_short_a11_a12=or"], "SDRAM SELFTEST FAILED"),
    (["+sdram_ba1=low"], "SDRAM SELFTEST FAILED"),
    (["+sdram_ba1=high"], "SDRAM SELFTEST FAILED"),
    (["+sdram_ba1=ba0"], "SDRAM SELFTEST FAILED"),
    (["+mrs_cl2"], "SDRAM SELFTEST FAILED"),
    (["+dq_late_ps=3500"], "write data changed"),
]


def run(binary, args):
    result = subprocess.run([binary] + args, capture_output=True, text=True, timeout=120)
    return result.stdout + result.stderr


def classify(log):
    if "SDRAM SELFTEST PASSED" in log:
        return "pass"
    if "%Error" in log and ("tIS" in log or "tIH" in log):
        return "timing"
    if "SDRAM SELFTEST FAILED" in log:
        return "read"
    return "broken"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("--offset-steps", type=int, default=0,
                        help="move the expected window, to show the check failing")
    args = parser.parse_args()

    failures = 0
    for corner, delay, narrow in WINDOW_CASES:
        expected = {k + args.offset_steps for k in sdram_window.passing_steps(corner, delay, narrow)}
        command_low, command_high = sdram_window.command_window(corner)
        row = []
        for k in STEPS:
            shift = sdram_window.STATIC_SHIFT_PS + k * sdram_window.STEP_PS
            log = run(args.binary, [f"+shift_ps={shift:.1f}", f"+corner={corner}",
                                    f"+sdram_read_delay_ps={delay}", f"+sdram_read_narrow_ps={narrow}"])
            outcome = classify(log)
            safe = command_low <= shift <= command_high
            want = "pass" if k in expected else ("read" if safe else "timing")
            row.append("P" if outcome == "pass" else "t" if outcome == "timing" else "." if outcome == "read" else "?")
            if outcome != want:
                failures += 1
                print(f"FAIL {corner} delay {delay} narrow {narrow} step {k} ({shift:.1f} ps): {outcome}, expected {want}")
        passed = [k for k, mark in zip(STEPS, row) if mark == "P"]
        span = f"{passed[0]} to {passed[-1]}" if passed else "none"
        print(f"{corner} read delay {delay:4d} narrow {narrow:4d}: steps {STEPS.start}..{STEPS.stop - 1} "
              f"{''.join(row)}  passing {span}, expected {min(expected) if expected else '-'} to "
              f"{max(expected) if expected else '-'}")

    baseline = run(args.binary, ["+corner=slow"])
    if classify(baseline) != "pass":
        failures += 1
        print("FAIL fault-free run at the static shift did not pass")
    for plusargs, needle in FAULT_CASES:
        log = run(args.binary, ["+corner=slow"] + plusargs)
        caught = classify(log) != "pass" and needle in log
        summary = [line for line in log.splitlines() if line.startswith("SDRAM SELFTEST corner") or "%Error" in line]
        print(f"{'caught' if caught else 'FAIL missed'} {' '.join(plusargs)}: {summary[0] if summary else 'no summary'}")
        failures += not caught

    print("SDRAM WINDOW CHECK PASSED" if failures == 0 else f"SDRAM WINDOW CHECK FAILED: {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
