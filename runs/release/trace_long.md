# Trace Capture at the Full Rate, Top Level

## 1 Run

`make tb-trace_long` (part of `make tb-long`) runs the top-level
testbench of commit 52ffcda (RTL of 4068a06) with the SDRAM model and its
timing checks on the board in the slow corner. After the usual start
script the host selects ten streams (sources 0 to 7, 31 and 22), a
buffer of 2^20 words (4 MB) and POST 16, arms the unit, waits until
sample 396,000 and triggers. A 64 MB buffer would take 0.27 s to wrap and
more than four hours to simulate, so the 4 MB setting of TRACE_SIZE is
used. It is a register setting of the hardware, not a testbench
parameter. The run is reproduced by

    make tb-trace_long

which generates a 401,408-sample case (`model.gen_case --scenario
ci_short`), so the far ends send live carriers and receive samples for the
whole run, and runs

    tb_top +timeout_us=70000 +samples=401000 +trace_keep=120000

with the configuration, the start script and tests/cases/tb_trace_long.script.

## 2 Checks

Every word the controller wrote to the SDRAM model was compared with the
recorded stream it must come from and the address it must go to. At the
end the host read the first and last 2,048 words of the held trace back
over USB and compared them the same way. The SDRAM model checked every
command against its timing figures (assumed, those of the interface
budget) and each row's refresh against 64 ms, during the run and at its
end. The residuals of all four branches were compared with the model.

## 3 Result

The run passed after 4,176 s of wall time, with other jobs on the machine.
The lines below are from sim.log and host.log.

    tb: SDRAM 3941070 writes scored, 0 errors, 8544 refreshes, 0 violations
    tb: trace rate 1.9663 Gb/s over 64.139 ms (3941070 words), trace FIFO peak 261 of 512 entries
    396130 #! trace long ... -> status 00000136, 10 streams, buffer 1048576 words, trigger 396015 at 795182,
        start 291174 at 795348, end 396030 at 795342, held 104857, lost 0
    401066 #! trace long ... -> 4096 words read back and compared
    PASS trace_long (4176 s): PASS: 401008 residual lines, 0 mismatching words

The figures are listed below.

| Item | Figure |
|---|---|
| sustained trace rate, first to last SDRAM write | 1.9663 Gb/s (ten streams at 6.144 MS/s are 1.9661 Gb/s) |
| span of the capture | 64.139 ms, 3,941,070 words |
| buffer wraps | 3.76 (1,048,576-word buffer) |
| refreshes, all rows within 64 ms | 8,544, no retention or timing violation |
| trace FIFO peak | 261 of 512 entries |
| lost entries, overflow bit | 0, clear |
| words read back over USB | 4,096, all equal |
| residuals equal to the model | 401,008 samples, four branches |

The rate is measured between the first and the last write, so it counts
the burst granularity at both ends and lies 0.01 % above the stream rate.

## 4 Not Checked

Only 4,096 of the 1,048,560 held words were read back over USB, because
the bridge's 30 MB/s needs 140 ms for 4 MB. The rest is covered by the
write scoreboard, which sees the data and addresses at the SDRAM model
but not the read path. The run used the slow board corner only. The
SDRAM timing figures are assumed.
