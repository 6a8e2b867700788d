#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_planted.py : link unit tests against copies with one planted fault
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shlex
import subprocess
import sys

# name, file, text replaced, replacement, testbench that must fail
PLANTS = [
    ("clock_loss_ignored", "rtl/shell/link_rx_group.sv",
     "|| !clock_active);", ");", "bridge"),
    ("epoch_moves_unechoed", "rtl/shell/link_rx_group.sv",
     "&& !down_event && echoed)", "&& !down_event)", "bridge"),
    ("sent_count_ignored", "rtl/shell/link_rx_group.sv",
     "(end_idle && (!echo_ok || !sent_ok))", "(end_idle && !echo_ok)", "bridge"),
    ("write_clear_lost", "rtl/shell/link_frame_fifo.sv",
     "end else if (w_clear) begin", "end else if (1'b0) begin", "fifo"),
    ("read_address_late", "rtl/shell/link_frame_fifo.sv",
     "word_q <= mem[r_ptr_next[DEPTH_BITS-1:0]];", "word_q <= mem[r_ptr[DEPTH_BITS-1:0]];", "fifo"),
    ("lane_order_reversed", "rtl/shell/link_rx_phy.sv",
     "{lane_q[l][0], lane_q[l][1], lane_q[l][2], lane_q[l][3]}",
     "{lane_q[l][3], lane_q[l][2], lane_q[l][1], lane_q[l][0]}", "phy"),
]

TOPS = {"bridge": "tb_link_bridge", "fifo": "tb_link_fifo", "phy": "tb_link_phy"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", required=True)
    for kind in TOPS:
        parser.add_argument("--" + kind, required=True, help="source files of the testbench")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    caught = 0
    for name, path, old, new, kind in PLANTS:
        text = pathlib.Path(path).read_text()
        if text.count(old) != 1:
            print("run_planted: %s: the text to replace occurs %d times in %s" % (name, text.count(old), path))
            return 1
        work = out / name
        work.mkdir(parents=True, exist_ok=True)
        planted = work / pathlib.Path(path).name
        planted.write_text(text.replace(old, new))

        top = TOPS[kind]
        sources = [str(planted) if src == path else str(pathlib.Path(src).resolve())
                   for src in getattr(args, kind).split()]
        build = subprocess.run(shlex.split(args.verilator) + ["--top-module", top, "-Mdir", str(work / "obj")] + sources,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (work / "build.log").write_text(build.stdout)
        if build.returncode != 0:
            print("run_planted: %s does not build" % name)
            return 1

        run = subprocess.run([str(work / "obj" / ("V" + top)), "+tx_hex=%s/tx.hex" % out,
                              "+rx_hex=%s/rx.hex" % out, "+samples=1500"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        (work / "run.log").write_text(run.stdout)
        if run.returncode == 0 and ("%s PASSED" % top) in run.stdout:
            print("run_planted: %s NOT caught by %s" % (name, top))
            return 1
        first = next((line for line in run.stdout.splitlines() if "FAIL" in line or "time-out" in line), "no FAIL line")
        print("run_planted: %s caught by %s: %s" % (name, top, first.strip()))
        caught += 1

    print("run_planted: %d of %d planted faults caught" % (caught, len(PLANTS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
