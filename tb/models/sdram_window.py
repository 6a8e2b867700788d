#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdram_window.py : expected SDRAM read capture window against the PLL shift
# ----------------------------------------------------------------------------
"""Passing CLKOS2 shifts of the SDRAM model, from the arithmetic in the
header of sdram_model.sv. Shifts are in ps after CLKOP, steps count PLL A's
dynamic phase steps from the static shift (positive is later)."""

import argparse
import math

PERIOD_PS = 1.0e12 / 122.88e6
VCO_PS = 1.0e12 / 491.52e6
STEP_PS = VCO_PS / 8.0
STATIC_SHIFT_PS = 1.5 * VCO_PS

T_IS = 1500.0
T_IH = 800.0
T_AC = 5400.0
T_OH = 2500.0
CAS_LATENCY = 3
READ_LATENCY = 4

# board figures of the testbench corners, ps
CORNERS = {
    "slow": {"clk_delay": 4000.0, "cmd_delay": 4400.0, "valid_delay": 1000.0, "hold_delay": -400.0},
    "fast": {"clk_delay": 1800.0, "cmd_delay": 1400.0, "valid_delay": 800.0, "hold_delay": -400.0},
}


def read_window(corner="slow", read_delay_ps=0.0, narrow_ps=0.0):
    """Shifts (ps) at which the DQ register takes a valid read word."""
    b = CORNERS[corner]
    offset = (READ_LATENCY - CAS_LATENCY) * PERIOD_PS
    low = b["clk_delay"] + T_AC + b["valid_delay"] + read_delay_ps + narrow_ps - offset
    high = b["clk_delay"] + T_OH + b["hold_delay"] + read_delay_ps - narrow_ps + PERIOD_PS - offset
    return low, high


def command_window(corner="slow"):
    """Shifts (ps) at which commands and write data meet tIS and tIH."""
    b = CORNERS[corner]
    low = b["clk_delay"] - b["cmd_delay"] + T_IH
    return low, low + PERIOD_PS - T_IS - T_IH


def passing_shift(corner="slow", read_delay_ps=0.0, narrow_ps=0.0):
    """Shifts (ps) at which a read test passes, or None."""
    read_low, read_high = read_window(corner, read_delay_ps, narrow_ps)
    command_low, command_high = command_window(corner)
    low, high = max(read_low, command_low), min(read_high, command_high)
    return (low, high) if low <= high else None


def passing_steps(corner="slow", read_delay_ps=0.0, narrow_ps=0.0):
    """Dynamic steps k (shift = static + k steps) at which a read test passes."""
    window = passing_shift(corner, read_delay_ps, narrow_ps)
    if window is None:
        return range(0)
    first = math.ceil((window[0] - STATIC_SHIFT_PS) / STEP_PS)
    last = math.floor((window[1] - STATIC_SHIFT_PS) / STEP_PS)
    return range(first, last + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    parser.add_argument("--read-delay", type=float, default=0.0, help="board read delay, ps")
    parser.add_argument("--narrow", type=float, default=0.0, help="read window narrowing each end, ps")
    args = parser.parse_args()

    read_low, read_high = read_window(args.corner, args.read_delay, args.narrow)
    command_low, command_high = command_window(args.corner)
    steps = passing_steps(args.corner, args.read_delay, args.narrow)
    print(f"read window     {read_low:9.1f} to {read_high:9.1f} ps")
    print(f"command window  {command_low:9.1f} to {command_high:9.1f} ps")
    if steps:
        print(f"passing steps   {steps.start} to {steps.stop - 1} (step {STEP_PS:.1f} ps, static {STATIC_SHIFT_PS:.1f} ps)")
    else:
        print("passing steps   none")


if __name__ == "__main__":
    main()
