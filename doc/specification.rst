.. ----------------------------------------------------------------------------
.. specification.rst : alavus-pim canceller datasheet
.. ----------------------------------------------------------------------------

=========================================
alavus-pim four-branch PIM canceller
=========================================

-----------------------------------------
Specification, release 1
-----------------------------------------

.. sectnum::

.. contents::
   :depth: 2

Design
======

The canceller removes passive intermodulation (PIM) from the receive
streams of a four-branch FDD macro radio unit. Each branch transmits two
noncontiguous carriers. The canceller delays both carriers to match the
passive path, forms the third- and fifth-order intermodulation terms that
land in the receive channel, shifts each term to the receive channel with
an NCO, decimates it to the receive rate, filters it with an 8-tap complex
FIR per term and subtracts the sum from the receive stream. A block LMS
engine shared by the four branches tracks drift of the PIM channel, and a
delay and phase estimator aligns the transmit reference with the receive
feedback.

The prototype runs the silicon RTL on one LFE5U-85F (grade 8, CABGA756)
at one fifth of the silicon clock. The LVDS links run at their full lane
rate and carry the silicon framing, and a speed bridge in each link port
paces the payload to the prototype's time scale with credits to the far
end. Trace capture to SDR SDRAM and a USB 2.0 synchronous FIFO bridge for
the register bus and the trace readout complete the prototype.

The source is split in three layers. The silicon RTL (``rtl/core``)
contains the canceller, the link framing and the bypass and relock
control, and reaches SRAMs, clock gates, the divide-by-two, reset
synchronizers and synchronizer flops only through cell wrappers
(``rtl/cells``). Each cell wrapper has a behavioral body of the silicon
cell and an FPGA body that reproduces it cycle for cycle. The FPGA shell
(``rtl/shell``) holds the top level, the PLLs and I/O cells, the link
PHYs and speed bridges, trace capture with its SDRAM controller, and the
host bridge. Timing fixes go into the FPGA
bodies, the shell and the floorplan, never into the silicon RTL.

The reference documents are cited by title and section:

* *Sub-Band Digital Predistortion for Noncontiguous Carriers:
  Implementation and Testing* (the thesis), for the basis functions
  (Section 2.2), the block LMS update (Section 2.3.1) and the alignment of
  time and phase (Sections 3.1.1, 4.2.2 and 4.2.3).
* *Augmented Envelope Neural Network for Self-Interference Cancellation*
  (the envelope network paper), for background on cancellation in the
  receive band only. No part of its network is used in release 1.

Units
-----

The units are listed below with the layer and clock of each.

=============================================  =====  ==================  =====================
Unit                                           Count  Layer               Clock
=============================================  =====  ==================  =====================
Link port: PHY, deskew, framing, speed bridge  3 + 1  shell, silicon      its link clock, core
Delay lines and basis generator                4      silicon             core
NCO and half-band decimator                    4      silicon             core
Complex FIR, coefficient SRAM and subtract     4      silicon             core
Block LMS update engine                        1      silicon             lms (core / 2)
Delay and phase estimator                      1      silicon             core
Branch control: bypass, hold and relock        4      silicon             core
Trace capture and SDRAM controller             1      shell               core, sdram
Host bridge and register bus                   1      shell, silicon      usb, core
=============================================  =====  ==================  =====================

The estimator is specified here and is not connected in release 1 of the
RTL (see the README's known-issues list). The reference model contains
the estimator.

Clocks and Rates
================

The silicon core runs at 245.76 MHz, eight cycles per 30.72 MS/s sample.
The prototype core runs at one fifth of that. The table below gives every
rate in both time scales.

==========================  ================  ================
Item                        Silicon           Prototype
==========================  ================  ================
Core clock                  245.76 MHz        49.152 MHz
Core cycles per sample      8                 8
Branch sample rate          30.72 MS/s        6.144 MS/s
Basis and NCO sub-samples   61.44 MS/s        12.288 MS/s
LMS engine clock            122.88 MHz        24.576 MHz
LVDS lane rate              552.96 Mb/s       552.96 Mb/s
Link edge clock (ECLK)      276.48 MHz        276.48 MHz
Link system clock (SCLK)    138.24 MHz        138.24 MHz
SDRAM clock                 n/a               122.88 MHz
USB bridge clock            n/a               60 MHz
Reference                   30.72 MHz         30.72 MHz
==========================  ================  ================

The core sample index *n* is a 32-bit counter in the core domain. It is 0
for the first sample after a core reset, advances once every eight core
cycles and wraps modulo 2^32. The core cycle within a sample is its phase,
0 to 7. Every schedule in the canceller (LMS slots, staged commands,
estimator capture, NCO phase) is anchored to *n*.

Number Formats and Arithmetic
=============================

All arithmetic is in two's complement and is bit-exact between the RTL and
the reference model. Two operators are used throughout::

    rnd(v, s) = floor((v + 2^(s-1)) / 2^s)     s >= 1, round half up
    rnd(v, 0) = v
    satW(v)   = min(max(v, -2^(W-1)), 2^(W-1) - 1)

Note that rnd(-v, s) differs from -rnd(v, s) when the discarded bits are
exactly one half, so a product shared between two terms with opposite sign
is rounded separately for each.

The formats are listed below. Qm.f denotes m integer bits including the
sign and f fractional bits.

=================================  ======  =======  ===================================
Signal                             Bits    Format   Note
=================================  ======  =======  ===================================
Carrier and receive IQ, each part  16      Q1.15    I in bits 31:16, Q in bits 15:0
Interpolated carrier X             16      Q1.15
Squares s1, s2c, cube s3           18      Q1.17
Terms T0, T1, T2                   18      Q1.17    after the plan gain
Envelope factor mm                 18      Q4.14
NCO table entry C, S               16      Q1.15    32767 = 1.0
Mixed term v                       18      Q1.17
FIR input u (basis sample)         18      Q1.17
FIR coefficient c                  18      Q3.15    re and im, 36 bits per coefficient
FIR accumulator                    44      exact    never saturates
Estimate est                       18      Q3.15
Residual r                         16      Q1.15    saturated
NCO phase                          18      turns    2^18 = one turn
=================================  ======  =======  ===================================

Branch Datapath
===============

Each branch is time-multiplexed over the eight core cycles of a sample.
The blocks below are given in signal order. Carrier 1 and carrier 2 of the
branch are x1 and x2.

Delay Lines
-----------

Both carriers of a branch pass a delay line of the same integer delay *D*,
0 to DEPTH - 1 with DEPTH = 1,024 in release 1. The carrier sample of index
*n* is written at *n*. While the branch is absent at *n* (either of its
carrier groups or its receive sample missing, section `Presence, Bypass
and Relock`_), both carriers are written as 0, so a branch's datapath
never mixes samples of different outages. The delayed carrier is::

    e(n) = tx(n - D)    if n - D >= 0
    e(n) = 0            otherwise

so that slots not written since the core reset read as zero. A delay of 0
returns the sample written in the same sample period, which the
write-through collision rule of the SRAM cell provides.

Interpolator
------------

Each carrier is interpolated by two with a fixed half-band filter built
from shifts and adds, taps (3, 0, -25, 0, 150, 256, 150, 0, -25, 0,
3) / 256. The even sub-sample is a copy, so the interpolator adds a delay
of three samples::

    X(2n)   = e(n - 3)
    X(2n+1) = sat16(rnd(150 (e(n-3) + e(n-2)) - 25 (e(n-4) + e(n-1))
                        + 3 (e(n-5) + e(n)), 8))

I and Q are filtered separately.

Basis Generator
---------------

The basis generator forms the three terms of the sub-band model of the
thesis, Section 2.2. T0 is the third-order basis function of the IM3 spur
(Equation 2.5), T1 its fifth-order companion (Equation 2.6) and T2 the
fifth-order basis function of the IM5 spur at 3f1 - 2f2, derived in the
same way by collecting the terms of the fifth-order nonlinearity at that
frequency.

==========  =====  =====  ==========================================
Term        Spur   Order  Definition (upper side)
==========  =====  =====  ==========================================
T0          IM3    3      x1^2 x2*
T1          IM3    5      T0 (2 abs(x1)^2 + 3 abs(x2)^2)
T2          IM5    5      x1^3 conj(x2)^2
==========  =====  =====  ==========================================

The plan gives each term a side bit. T0 and T1 use the side bit of T0,
and T2 uses its own. For the upper side p = X1 and q = X2, for the lower
side p = X2 and q = X1. With p = a + jb and q = c + jd, per sub-sample::

    s1    = p^2      s1.re = sat18(rnd(a a - b b, 13))    s1.im = sat18(rnd(2 a b, 13))
    T0raw = s1 q*    re = s1.re c + s1.im d               im = s1.im c - s1.re d
    T0    = sat18(rnd(T0raw, 15 - g0))
    mm    = sat18(rnd(2 (a a + b b) + 3 (c c + d d), 16))
    T1    = sat18(rnd(T0 mm, 14 - g1))
    s3    = sat18(rnd(s1 p, 15))
    s2c   = (q*)^2   s2c.re = sat18(rnd(c c - d d, 13))   s2c.im = sat18(rnd(-2 c d, 13))
    T2raw = s3 s2c
    T2    = sat18(rnd(T2raw, 17 - g2))

For T2, p and q follow T2's own side bit. The plan gains g0 and g2 (0 to
15) and the relative gain g1 (0 to 7) scale each term to the 18-bit range
for the carrier level in use. A term that its plan disables is zero from
here on.

NCO
---

Each term is shifted to the centre of the receive channel by its own NCO
at the sub-sample rate. The phase is a function of the absolute sample
index and never an accumulator, so returning to a frequency plan restores
exactly the phase that its stored coefficients assume::

    mi   = (2n + s) mod 2^18            s = 0 for the even, 1 for the odd sub-sample
    phi  = (W * mi + O) mod 2^18        W: NCO word of the term, O: phase offset
    addr = phi >> 8
    v.re = sat18(rnd(T.re C[addr] - T.im S[addr], 15))
    v.im = sat18(rnd(T.re S[addr] + T.im C[addr], 15))

The offset O is the branch's IM3 offset for T0 and T1 and its IM5 offset
for T2. The phase resolution is 61.44 MHz / 2^18 = 234.375 Hz, so every
frequency on the 15 kHz raster is exact (64 LSB). The table holds 1,024
pairs C[a] = floor(32767 cos(2 pi a / 1024) + 0.5) and S[a] = floor(32767
sin(2 pi a / 1024) + 0.5), one pair per word, read through two ports. Its
image ``rtl/core/nco_table.hex`` is generated by ``model/gen_tables.py``.

Half-band Decimator
-------------------

Each mixed term is decimated by two with the same half-band taps as the
interpolator, scaled to unity gain, I and Q separately::

    u(n) = sat18(rnd(256 v(2n-4) + 150 (v(2n-5) + v(2n-3)) - 25 (v(2n-7) + v(2n-1))
                     + 3 (v(2n-9) + v(2n+1)), 9))

u is the basis sample of the term, the input of its FIR.

FIR, Subtract and Saturation
----------------------------

Each term is filtered by an 8-tap complex FIR with the coefficients of the
active set A, and the estimate is subtracted from the receive sample::

    acc = sum over t = 0..2, k = 0..7 of c(t,k) u_t(n - k)
    est = sat18(rnd(acc, 17))
    r   = sat16(rx - est)       I and Q separately

In bypass the residual is the receive sample, r = rx. An absent receive
sample is taken as zero.

Coefficient Storage and Frequency Plans
=======================================

A frequency plan holds, per term, an enable bit, the side bit, the gain
and the 18-bit NCO word. Each branch has a plan table PT of 64 plans and a
coefficient bank B in SRAM of 64 plans x 3 terms x 8 taps. The bank is the
store of the plans, not the FIR's source: its single read port gives eight
words per sample and the FIR needs 24. The FIR reads the active set A of
24 coefficients. The host writes a shadow set H. A and H are swapped or
loaded only at a sample boundary.

The operations on the coefficient storage are listed below.

===========================  ==========  =================================================
Operation                    Staged      Effect
===========================  ==========  =================================================
Host write to H              no          H changes at once
Host write to B[p]           no          p is not the active plan: B[p] changes at once.
                                         p is the active plan: error response, no change
Host write to PT[p]          no          Takes effect the next time p is selected
COMMIT at n                  yes         A = H from sample n on
PLAN_SELECT p at n           yes         B[old] = A (as before n), then A = B[p], plan
                                         parameters = PT[p], active plan = p, from n on
LMS update at A_j            schedule    A = sat18(A + delta) from sample A_j on
===========================  ==========  =================================================

Selecting the active plan again writes A back and loads it unchanged, so
it is a no-op on A. After a core reset the active plan is 0, A and H are
zero, the latched plan parameters disable every term, the delay and both
phase offsets are zero, bypass is forced and every LMS enable is clear.
The contents of B and PT are undefined after power-up, because they are
SRAM, so the host writes every plan before selecting it. The reference
model takes them as zero.

Staged Commands
===============

Every host command that changes the datapath is staged and applied at a
sample index written with it, so the RTL and the model apply it at the
same sample whatever the clock drift between the USB and core domains.
Commands enter a 16-entry queue in the core. The stager pops the head when
the current index n_cur satisfies n_cur >= index - 4, at most one command
per core cycle, and gives it the applied index::

    a = max(index, n_cur + 2, last PLAN_SELECT applied on the branch + 8)

The last term applies to PLAN_SELECT only, because the write-back and load
of a plan occupy the bank's port for about three samples. A command whose
applied index differs from its requested index is late: it sets the late
flag of its log entry and the sticky late bit of CMD_STATUS. A command is
not popped while a command of the same class is pending on the same
branch. The classes are {PLAN_SELECT, COMMIT}, {DELAY}, {PHASE},
{BYPASS}, {LMS_EN} and {ESTIMATE}. Commands applied at the same index
take effect in queue order. Every applied command writes an entry
{sequence number, late, applied index} to a 32-entry log that the host
reads. The testbench gives the model the logged indices.

The command types are listed below.

===========  ====  ===============================================
Type         Code  Arguments
===========  ====  ===============================================
PLAN_SELECT  1     plan
COMMIT       2     none
DELAY        3     DATA0 = D
PHASE        4     DATA0 = IM3 offset, DATA1 = IM5 offset (18 bits each)
BYPASS       5     DATA0 bit 0 = force
LMS_EN       6     DATA0 bit 0 = enable
ESTIMATE     7     DATA0 = nominal delay
===========  ====  ===============================================

Block LMS Engine
================

The engine follows the block method of the thesis, Section 2.3.1
(Equation 2.24), with the sign written for an estimate that is subtracted
from the receive stream. It serves the branches in a fixed round robin
anchored to the sample index. Slot j covers the samples 256 j to 256 j +
255 and serves branch b = j mod 4. The schedule of a slot is listed below.

==================  ===============================  =======================================
Phase               Samples                          Action
==================  ===============================  =======================================
Learning block      n0 = 256 j to n0 + 63            capture u of the three terms and r
History             n0 - 7 to n0 - 1                 capture u for the taps
Compute             after the last residual arrives  E, g, den, rec, kk, deltas
Apply               A_j = n0 + 248                   A = sat18(A + delta) if the block is valid
Padding             until the branch's next slot     1,024 - 248 samples before its next capture
==================  ===============================  =======================================

The padding before the same branch's next learning block is far longer
than the loop delay of six samples plus the compute time, as the block
method requires. The update is::

    E     = sum over i = 0..L-1, t, k = 0..7 of abs(u_t(n0 + i - k))^2      (exact)
    Es    = E >> 18
    den   = min(max(Es + LMS_C, 1), 2^24 - 1)
    rec   = min(floor(2^30 / den), 2^24 - 1)
    kk    = (rec LMS_MU) >> 16
    g     = sum over i = 0..L-1 of conj(u_t(n0 + i - k)) r(n0 + i)         (exact, per t, k)
    gr    = sat24(rnd(g, 8))
    delta = sat24(rnd(gr kk, 23))
    A     = sat18(A + delta)

with L = 64. Es and LMS_C are scaled so that 2^16 is 1.0, rec and kk so
that 2^14 is 1.0, LMS_MU so that 2^16 is 1.0 and gr so that 2^24 is 1.0.
The step is therefore LMS_MU / (E + C) in real units, the normalized block
update of the thesis. The energy keeps 16 fractional bits because a plan
with only the IM5 term has a block energy near 0.01, and the gradient keeps
24 fractional bits so that updates near convergence are not lost in
rounding. A first draft with Es = E >> 24, a reciprocal of 2^34 and the
gradient rounded by 16 bits clipped the step in every block of such a plan
and missed both model targets (section `Model Figures`_).

T1 is not orthogonalized against T0 (thesis Section 2.3, Equation 2.11).
The model figures show the canceller meets its suppression target over
the measurement span without it. Orthogonalization raises the worst
window of the IM3 plan, which is listed as a known weakness.

A block is valid when all of the following hold from n0 - 7 to A_j: the
global and the branch LMS enables are set and unchanged, the branch is not
in bypass, no PLAN_SELECT, COMMIT, DELAY, PHASE, BYPASS or LMS_EN command
is applied to the branch, and the lms domain is not reset. An invalid
block is discarded without a write and counted in LMS_STATUS.

The basis-to-error latency is exactly 48 core cycles (six samples): the
basis sample u(n) enters the FIR at core cycle c and its residual r(n)
reaches the LMS capture at c + 48. The silicon RTL holds this as the
parameter LOOP_LATENCY, the engine pairs samples with it, and the FPGA
bodies of the cells add no cycle to it. The pipeline is given in section
`Latency Pipeline`_.

Delay and Phase Estimator
=========================

The estimator follows the thesis, Sections 3.1.1, 4.2.2 and 4.2.3: the
integer delay is found by correlation and the constant phase is measured
and removed. It runs on a staged ESTIMATE command and after a relock. It
captures N = 512 receive samples and N + W - 1 samples of the reference
term of one branch, starting at a given sample index, and correlates them
over W = 256 lags.

The reference term is T0 if the active plan enables it, else T1, else T2,
so that a plan with only the IM5 term in the receive channel still aligns.
A plan with no enabled term refuses the request. The window starts at
D0 = min(max(Dnom - W/2, 0), DEPTH - W), so it is clipped to the delay
range and a peak can never wrap the delay. The terms are captured from the
live datapath at the current delay D, so the lags k' run from D0 - D to
D0 - D + W - 1::

    R(k') = sum over i = 0..N-1 of rx(n0 + i) conj(u_ref(n0 + i - k'))
    k*    = the lag of the largest |R|^2 (the smallest lag on a tie)
    D_new = min(max(D + k* - 3, 0), DEPTH - 1)
    lock  = abs(R(k*))^2 2^16 >= LAMBDA Erx Eu  and  abs(R(k*))^2 > 0

Erx and Eu are the energies of the receive block and of the reference term
at k*. The new delay places the correlation peak at FIR tap 3, so that the
FIR has three taps ahead of the peak for the fractional part of the
passive delay. With the peak at tap 0 the LMS has to build those
precursor taps from its slowest modes. The phase offsets are measured separately for the IM3 and the IM5
terms, because a change of the path delay turns each spur by its own RF
frequency times the change (10 MHz between the spurs and one sample of
delay are 117 degrees). The IM3 offset is taken from the angle of the
reference IM3 term's correlation at k*, and the IM5 offset from T2's own
correlation at k*, each corrected for the NCO's phase ramp over the lag::

    O_new = O + angle(R(k*)) - 2 W (D_new - D)      (mod 2^18)

The angle is computed by a 22-step CORDIC in 2^24 turns and rounded to
2^18 turns, within one LSB of the exact angle.

Without lock, the delay and offsets are left unchanged and the estimate is
retried after 4,096 samples. The branch does not wait for the estimator to
leave bypass: it leaves bypass with its held delay, offsets and
coefficients once its delay lines are full (section `Presence, Bypass and
Relock`_).

Presence, Bypass and Relock
===========================

A stream sample is present when its link delivered it for index n. A
branch is present at n when the sample of both its carriers and its
receive sample are present. With run(n) the number of consecutive present
samples ending at n, the branch is in bypass when::

    bypass(n) = force(n) or run(n) < D(n) + 16

so that after an outage the branch leaves bypass only when its delay line
and every filter history hold valid samples again. In bypass the residual
equals the receive sample, the LMS engine skips the branch, the
coefficients, the delay and the phase offsets are held, and the datapath
keeps running on what it receives.

A link error (section `Errors and Retraining`_) makes the group's samples
absent from the first sample tick after the core sees the error, so every
branch that uses the group enters bypass within 16 samples (128 core
cycles) of the error. Loss of RX affects the four branches, loss of TXA
branches 0 and 1, and loss of TXB branches 2 and 3. The port then retrains
without the host, and the branch leaves bypass by the rule above, with its
held coefficients.

Links
=====

Each of the four groups has eight data lanes and one forwarded clock, LVDS
at 2.5 V, DDR at 552.96 Mb/s. x2 gearing gives four bits per lane per
138.24 MHz system clock, 32 bits per group. The forwarded clock is
centre-aligned to the data at the pins in both directions. Each receive
lane has a dynamic input delay for bit alignment.

Frame
-----

A frame lasts nine system clocks and carries 36 bits per lane, 288 bits
per group, as nine 32-bit group words. Bit 4l + b of a group word is bit b
of lane l, and bit 3 is first on the wire. Word 0 is the header and words
1 to 8 the payload P0 to P7. Four streams of 32-bit IQ at 30.72 MS/s need
3,932.16 Mb/s, exactly 8/9 of the 4,423.68 Mb/s line rate, so in silicon
every frame carries data and the header cannot grow.

The header fields are listed below.

=======  ===========================================================
Bits     Field
=======  ===========================================================
31:30    type: 00 idle, 01 data, 10 and 11 reserved
29:8     sample index n of the first sample, bits 21:0 (data frames)
7:0      CRC-8
=======  ===========================================================

The CRC-8 has the polynomial x^8 + x^2 + x + 1, initial value 0xFF, no
reflection and no final inversion. It covers header bits 31:8 and P0 to
P7, 280 bits, most significant bit first. A data frame carries the samples
n and n + 1 of its four streams, P0 to P3 at n and P4 to P7 at n + 1, with
n even. The stream mapping of the groups is listed below.

=====  =========  ==================  ==================  ==================  ==================
Group  Direction  Stream 0            Stream 1            Stream 2            Stream 3
=====  =========  ==================  ==================  ==================  ==================
TXA    in         branch 0 carrier 1  branch 0 carrier 2  branch 1 carrier 1  branch 1 carrier 2
TXB    in         branch 2 carrier 1  branch 2 carrier 2  branch 3 carrier 1  branch 3 carrier 2
RX     in         receive branch 0    receive branch 1    receive branch 2    receive branch 3
OUT    out        residual branch 0   residual branch 1   residual branch 2   residual branch 3
=====  =========  ==================  ==================  ==================  ==================

Training
--------

A training frame sends the nibble 1100 on every lane in word 0 and 1010
in words 1 to 8. It is recognized by its whole pattern, not by its type
bits (its word 0, 0xCCCCCCCC, has the reserved type 11). The nibble 1100 occurs at no other bit offset of a lane's
36-bit period, so one pattern gives each lane its bit slip and frame
phase, and the lanes are deskewed by aligning their frame phases.

A transmitter sends a burst of 256 training frames after its reset, when
its partner's status changes to not aligned, every 4,096 frames while the
partner's status stays not aligned, and every 4,096 frames while it has
received no valid idle frame from its partner. The repeat while not
aligned covers a burst lost in an outage, after which no new status edge
would come. The silence rule ends the case in which both directions are
down and neither side can hear the other's request. The core's OUT
transmitter counts valid idle frames from any receive group, so one failed
group does not retrain OUT and disturb the other two.

A receive port has three states. In HUNT only training frames are
decoded. In ALIGNED the lanes are aligned, training frames are tolerated
and data frames are discarded while the port waits for the far end's echo
of its epoch. In UP data frames are accepted, and a training frame or a
bad frame retrains the port. The aligned bit of the status is set in
ALIGNED and UP.

Speed Bridge and Idle Frames
----------------------------

In the prototype one frame in five carries data: a core pair lasts 16
core cycles, 325.5 ns, which is exactly five frame times. The other frames
are idle. The speed bridge uses the payload of idle frames for its own
fields, protected by a CRC-16 (x^16 + x^12 + x^5 + 1, initial value
0xFFFF, most significant bit first) over P0 to P6, held in P7[15:0]. The
idle OUT frame carries the credits and epochs of the three receive groups
and the core sample index, as listed below.

=========  ====================================================================
Word       Content
=========  ====================================================================
P0, P1,    TXA, TXB, RX: status[31:24], epoch[23:16], credit[15:0]; status bit 0
P2         receiver aligned, bit 1 group up
P3         core sample index n when the frame was built
P4 to P6   zero
P7         CRC-16 in bits 15:0
=========  ====================================================================

The idle frames of the receive groups carry the far end's status, as
listed below.

=========  ====================================================================
Word       Content
=========  ====================================================================
P0         status[31:24] (bit 0: the far end's OUT receiver is aligned, bit 1:
           echo valid), echoed epoch[23:16], sent count[15:0]
P1 to P6   zero
P7         CRC-16 in bits 15:0
=========  ====================================================================

Credits and Epochs
------------------

Each receive port writes whole data frames into an asynchronous FIFO of
16 frames read by the core. The credit of a group is a cumulative frame
count modulo 2^16: 16 plus the number of frames the core has freed since
the group's epoch began. The far end sends a data frame only while
(credit - sent) modulo 2^16 lies in 1 to 2^15. A lost or corrupted idle
frame cannot leak a credit, because the next one carries the cumulative
count.

A retrain restarts the group's credit at 16 and resets its FIFO as a
unit. The 8-bit epoch of the group advances when the port aligns again,
and only if the port reached UP in the current epoch. An alignment that
follows a retrain before the echo keeps the epoch. The far end's echo is
therefore always the port's epoch or the one before, and the epoch can
never wrap back to a stale echo, however many alignments fail in a row.

On an idle OUT frame with a new epoch for its group, the far end sets its
sent count to zero, adopts and echoes the epoch, sets the echo-valid bit
and resumes. The echo-valid bit is clear after the far end's reset until
it adopts an epoch, so a reset value is never taken as an echo. The port
discards data frames of the group until an idle frame carrying the new
echo arrives. On that frame it takes the far end's sent count as its
freed count, so data frames sent ahead of the echo and discarded do not
leak credit. Once UP, the port retrains when an idle frame's sent count
differs from the number of data frames it has received in the epoch. A
data frame lost on the link is caught by this count even when no later
data frame shows an index gap.

Without the epoch the far end could not tell a restarted count from a
stale one: with 205 frames sent against 216 allowed, a restart to 16 reads
as 16 - 205 modulo 2^16 credits. Order is kept on a link, so no data frame
sent under the old count follows the echo.

Resumption
----------

Each group is paced by its own credits, so after a stall a group falls
behind the others. The far end therefore resumes every group at the core
sample index of the latest idle OUT frame plus 32, rounded up to even. The
core drops frames older than its read index at frame rate (one per core
cycle), waits on frames from the future and takes the head frame at the
even sample tick when its index equals n. The index is compared modulo
2^22 as a signed 22-bit difference. The same rule aligns the groups at
start-up, whatever order they finish training in.

Errors and Retraining
---------------------

The events listed below retrain the group. An underrun, in which the head
frame is not at n at the sample tick, is not an error: the samples are
absent and the branches bypass by the presence rule.

===================================  ================================================
Event                                Detected in
===================================  ================================================
Header CRC-8 error                   link domain, deframer
Idle CRC-16 error                    link domain, deframer
Training frame or word alignment     link domain, deframer
lost while up
Index gap (a data frame not at the   link domain, after the first frame that follows
previous index + 2)                  the echo
FIFO overflow (a frame without       link domain, speed bridge write side
credit)
Sent count in an idle frame differs  link domain, speed bridge write side
from the frames received
Lost forwarded clock                 core domain, activity monitor: no toggle for
                                     32 core cycles
===================================  ================================================

The port then retrains without the host: bit alignment, word alignment,
lane deskew, credit resynchronization under a new epoch, resumption at the
core sample index, and a refill of the delay lines.

Clocks, Crossings and Resets
============================

Clocks
------

The clocks are listed below. PLL A and PLL B both take the 30.72 MHz
reference. No single VCO in the 400 to 800 MHz range is a common multiple
of 49.152 and 276.48 MHz, so two PLLs are needed.

==============================  ==========  ==========================================
Clock                           Frequency   Source
==============================  ==========  ==========================================
ref                             30.72 MHz   board oscillator on the GPLL input of bank 0
core                            49.152 MHz  PLL A, VCO 491.52 MHz
lms                             24.576 MHz  cell_clkdiv2 on core
sdram, sdram shifted            122.88 MHz  PLL A
out eclk, out sclk              276.48,     PLL B (VCO 552.96 MHz), ECLKSYNCB, CLKDIVF
                                138.24 MHz
txa, txb, rx eclk and sclk      276.48,     forwarded clock pin, ECLKSYNCB, CLKDIVF
                                138.24 MHz
usb                             60 MHz      bridge CLKOUT on the GPLL input of bank 1,
                                            PLL C
==============================  ==========  ==========================================

The lms clock is a gated copy of the core clock whose enable alternates,
so its rising edges coincide with every second core edge. No silicon RTL
uses a falling edge. Every port between core and lms carries the lms
phase signal in the core domain. nextpnr reports paths between these nets
as cross-domain paths without checking them, so the core-derived domains
are constrained at the core period and their paths are bounded from the
routed timing report against one core period, setup and hold.

Crossings
---------

The asynchronous crossings are listed below, each with its synchronizer.
The routed bounds are recorded in the run records.

==============================  ==========  ============================================
From                            To          Crossing
==============================  ==========  ============================================
txa, txb, rx sclk               core        frame FIFO, Gray pointers via cell_sync
link status and error events    core        cell_sync, event toggles
forwarded clock activity        core        divided toggle via cell_sync
core (credits, epochs, status)  out sclk    Gray counts and held fields via cell_sync
core                            out sclk    frame FIFO, Gray pointers via cell_sync
usb                             core        register request toggle, data held stable
core                            usb         register response toggle, data held stable
core, link resets               usb         RESET_STATUS via cell_sync
core                            sdram       trace FIFO, Gray pointers via cell_sync
core (arm, end, size, count)    sdram       arm and end toggles via cell_sync, fields held
sdram (arm and end echoes)      core        toggles via cell_sync
usb (block address, count)      sdram       request toggle via cell_sync, fields held
sdram (block answer)            usb         answer toggle via cell_sync, result held
sdram                           usb         readout FIFO, Gray pointers via cell_sync
core, sdram, usb resets         each other  trace crossing resets, cell_rstsync per side
==============================  ==========  ============================================

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously by cell_rstsync. The board reset button resets every domain.
The host resets a domain alone through RESET_CTRL (every domain but usb).
While a domain is in reset, every port that leads into it refuses
transfers. The effect of each reset alone is listed below.

=========  ===========================================================================
Domain     Effect of its reset alone
=========  ===========================================================================
core       Sample index to 0, datapath state, A, H, plan parameters, delays, offsets
           and LMS enables to their reset values, forced bypass, command queue and
           log emptied. Every receive FIFO is reset as a unit, so each receive group
           retrains under a new epoch. Core register accesses get an error response.
           Trace capture ends and its registers return to their reset values. The
           SDRAM keeps its contents and its refresh, and a block read is served.
lms        The engine's block is discarded and counted, the capture restarts at the
           next slot. The datapath is not affected.
txa, txb,  The port's PHY, deframer and FIFO write side reset. The FIFO is reset as a
rx         unit, the group is down (its branches bypass) and retrains under a new
           epoch. The port sends no credit for the group while in reset.
out        OUT framer and PHY reset, the far end loses OUT alignment and the
           training rules restore it. The residual frames of that time are lost.
sdram      Trace capture ends (state IDLE, positions cleared) and the trace FIFO is
           reset as a unit. The controller holds CKE low and then initializes the
           SDRAM again, which takes 200 us without refresh, so the contents are kept.
           The trace configuration registers keep their values. Arm and block reads
           get status 1. A block read in flight is completed with zero words.
usb        Only by the button: the bridge, its local registers, the host protocol
           and the readout side of a block read.
=========  ===========================================================================

An asynchronous FIFO is reset as a unit: a reset on either side holds the
other side and clears both pointers before either side transfers again.

Trace capture has no reset domain of its own. Its registers and capture
control belong to the core domain, and its writer, readout and SDRAM
controller to the sdram domain, so RESET_CTRL bits 7 and up stay unused.
Each trace crossing is reset whenever either of its domains is. A write
burst that the controller has started when a core or sdram reset ends a
capture is finished with stale words.

Latency Pipeline
================

The pipeline from the basis sample to the LMS capture is listed below.
The stages add up to LOOP_LATENCY = 48 core cycles.

The basis sample u(n) of every term is ready 32 core cycles after the
tick of sample n: the delay-line read takes 1 cycle, the history write 1,
the interpolator cycles 3 to 5, the basis cycles 3 to 20 (even and odd
sub-samples overlapped), the NCO mixing up to cycle 26 and the half-band
decimator cycles 27 to 31. The stages from the FIR input to the LMS
capture are listed below.

=====================================  ======
Stage                                  Cycles
=====================================  ======
FIR taps, one tap of the three terms   8
per cycle
Multiply                               1
Pair sums                              1
Accumulate                             1
Estimate rounding and saturation       1
Estimate ring hold                     34
Ring read                              1
Subtract, saturate, bypass select      1
Total, LOOP_LATENCY                    48
=====================================  ======

The ring hold is derived from LOOP_LATENCY, and elaboration fails if it is
too short or overruns the rings. The branch testbench and the top-level
testbench measure the distance between ``fir_in_strobe`` and
``err_strobe`` for every sample of every branch.

Trace Capture
=============

Trace capture writes up to ten streams of the core into the SDRAM, which
it uses as a circular buffer, and stops a programmed number of samples
after a trigger. The host reads the held trace back through the USB bridge
while capture is stopped. The unit is in the FPGA shell. Its registers and
capture control run on the core clock, the writer, the readout and the
SDRAM controller on the shifted 122.88 MHz clock, and the readout hands
its words to the bridge on the usb clock.

Sources
-------

The trace tap of pim_core offers 32 sources, eight per branch b. Every
source is taken at the datapath tick of sample n, the trace index of the
sample, and holds its stream's value of sample n minus its lag, as listed
below.

=========  =========  ===  ===========================================================
Source     Stream     Lag  Word
=========  =========  ===  ===========================================================
8 b        carrier 1  0    I [31:16] and Q [15:0] as taken from the link, Q1.15, zero
                           while the sample is absent
8 b + 1    carrier 2  0    as carrier 1
8 b + 2    receive    0    as carrier 1
8 b + 3    T0         4    FIR input u, bits 17:2 of I and of Q (Q1.15, truncated)
8 b + 4    T1         4    as T0
8 b + 5    T2         4    as T0
8 b + 6    estimate   6    est, bits 17:2 of I and of Q (Q3.13, truncated)
8 b + 7    residual   10   the word sent on OUT, Q1.15
=========  =========  ===  ===========================================================

The lags follow from the schedule. u(n) enters the FIR 32 core cycles
after the tick of n, the estimate of n is written 44 cycles after it and
held for eight, and the residual leaves LOOP_LATENCY after u(n).

Capture and Trigger
-------------------

The host sets the number of streams k, the source of each stream, the
buffer size of 2^s words, the trigger sources and the post-trigger count
P, and then arms the unit. From the first sample after the arm, each
sample writes its k words in stream order to consecutive word addresses,
modulo 2^s, from address 0. The configuration is latched at the arm, so a
register written during a capture takes effect at the next arm.

A trigger is the host's trigger bit, or an enabled event: a branch
entering bypass, a receive group going down, or a rising edge on the
trig_in pin (two-flop synchronizer). The trigger sample is the first
sample taken at or after the event. With P >= 1 it is written as the first
of P post-trigger samples, and with P = 0 it is not written and the
sample before it is the last. trig_out is high for seven core cycles from
the trigger. A host stop ends the capture without a trigger, and an arm
during a capture ends it and starts a new one. A trigger, stop or event
that arrives while the unit is ARMING is ignored.

The states of the capture are listed below.

=====  =======  ===========================================================
Value  State    Meaning
=====  =======  ===========================================================
0      IDLE     after a reset, nothing captured
1      ARMING   waiting for the sdram side to take the arm
2      PRE      writing samples and waiting for a trigger
3      POST     writing the post-trigger samples
4      ENDING   last words into the trace FIFO, word count to the sdram side
5      DRAIN    the sdram side writes the rest of the trace
6      STOPPED  trace complete, readout allowed
=====  =======  ===========================================================

Buffer and Positions
--------------------

The buffer holds C = floor(2^s / k) samples. Once C samples are written,
the full bit of TRACE_STATUS is set, and from then on the buffer holds the
last C samples. Because 2^s is not a multiple of k in general, the words of the
oldest, partly overwritten sample are not counted. P = 0 gives the
largest pre-trigger depth, C samples ending just before the trigger, and
P = C the smallest, with the trigger as the first held sample. A P above
C overwrites the trigger sample itself.

The unit records the positions of the held trace, which obey the rules
below (word addresses modulo 2^s).

* END_INDEX - START_INDEX + 1 = HELD, and HELD = C when the full bit is set.
* END_ADDR = START_ADDR + k HELD, the next word address to be written.
* START_ADDR = 0 until the buffer is full.
* After a trigger, END_INDEX = TRIG_INDEX + P - 1, and when the trigger
  sample is held, TRIG_ADDR = START_ADDR + k (TRIG_INDEX - START_INDEX).

Trace FIFO and Overflow
-----------------------

The core side packs the words of a sample two at a time into the 64-bit
trace FIFO of 512 entries, five core cycles for ten streams, and the
writer sends whole 512-word rows to the controller until the end of a
capture, then the rest. If the writer falls behind, entries are dropped,
the overflow bit of TRACE_STATUS is set and TRACE_LOST counts them. The
words after the first lost entry are then out of place, while the
positions still count every sample. At ten streams the controller's
capacity leaves a margin of 1.86 Gb/s (section `Trace Bandwidth`_), so an
overflow needs the writes to be held off, which the top-level testbench
does to test it.

Readout
-------

A block read (interface document, section Host Protocol) reads count
words from word address 256 addr, in chunks of up to 64 words that stop
at row ends. It is refused with status 1 while a capture is armed or runs
and while the sdram domain is in reset. The host splits a read at the end
of the buffer. An sdram reset during a block read ends the SDRAM reads,
and the rest of the block is sent as zero words, so every accepted block
is answered in full. At the bridge's 30 MB/s the whole 64 MB takes 2.2 s.

SDRAM Controller
----------------

The controller drives a 64 MB x32 SDR SDRAM of four banks of 8,192 rows
of 512 words. The word address is {row, bank, column}, so consecutive
rows change bank. The settings are listed below.

===========================  ============================================
Item                         Setting
===========================  ============================================
Clock                        122.88 MHz, shifted copy (section `SDRAM`_)
Mode                         burst length 1, CAS latency 3
Initialization               200 us with CKE low, PRECHARGE ALL, eight
                             AUTO REFRESH, MODE REGISTER SET
Refresh                      one AUTO REFRESH every 936 cycles (7.617 us),
                             8,192 rows in 62.4 ms, up to 15 owed
Bursts                       one READ or WRITE a cycle within one row
tRCD, tRP, tRAS, tRC         3, 3, 6 and 8 cycles
tWR, tRFC, tMRD              2, 9 and 2 cycles
===========================  ============================================

Owed refreshes go ahead of every burst, and a write waits until the
last read word is back, so the SDRAM has released DQ first.

Memories
========

The SRAMs are listed below. Each is a cell wrapper with one-cycle read
latency and a write-through collision rule: a read of the address written
in the same cycle returns the new data.

=================================  ==========  ======================  ========
Memory                             Per         Size                    Ports
=================================  ==========  ======================  ========
Carrier delay line                 carrier     1,024 x 32              1R1W
Coefficient bank                   branch      1,536 x 36              1R1W
Plan table                         branch      192 x 24                1R1W
NCO table                          branch      1,024 x 32              ROM, 2R
LMS capture, double buffered       engine      2 x (L + 7) x 3 x 36    1R1W
                                               and 2 x L x 32
Estimator capture                  estimator   N x 32, 2 (N + W) x 36  1R1W
Link frame FIFO                    link port   16 frames               async
Trace FIFO                         shell       512 x 64 in, 32 out     async
Readout FIFO                       shell       512 x 32                async
=================================  ==========  ======================  ========

Derived Sizes
=============

Receive FIFO Depth
------------------

The FIFO must hold the frames in flight during the credit round trip. A
slot freed by the core reaches the OUT domain through a Gray synchronizer
(two OUT system clocks plus one core cycle, 35 ns), waits for the next
idle OUT frame (at most two frame times, 130 ns, because data frames are
one in five), travels in it (one frame, 65 ns), is decoded and acted on by
the far end (assumed 100 ns), waits for the far end's next frame slot (65
ns), travels in the data frame (65 ns), crosses the receive PHY, deskew
and deframer (assumed 15 system clocks, 109 ns) and the FIFO's Gray
synchronizer into the core (three core cycles, 61 ns). The sum is about
630 ns, under two core pairs of 325.5 ns, so two frames of credit keep the
far end from ever waiting on the round trip. The resumption lead of 32
samples (16 frames) is chosen so that a resumed frame is never stale when
it arrives, and 16 frames of depth hold the whole lead, so the far end is
not held back at resumption either. A far-end clock error of 100 ppm
drifts by one frame in 10,000 frames, which the credits absorb.

Trace Bandwidth
---------------

Trace capture takes up to ten 32-bit streams at 6.144 MS/s, 1.966 Gb/s,
within the 2 Gb/s of the requirements. The SDRAM gives 32 bits at 122.88
MHz, 3.93 Gb/s raw, and about 2.75 Gb/s usable after refresh, row changes
and bus turnaround, so capture keeps a margin of 0.78 Gb/s. Ten words every
eight core cycles exceed a 32-bit write per cycle (1.57 Gb/s), so the
trace FIFO is written 64 bits wide. 64 MB at 1.966 Gb/s hold 0.27 s of
prototype time.

With whole-row bursts the controller writes 3.83 Gb/s in its unit test
(``make trace-test``), so the measured margin is 1.86 Gb/s. The top-level
run ``make tb-trace_long`` sustained 1.9663 Gb/s of ten streams for 64.1
ms, over one full refresh period and 3.8 wraps of a 4 MB buffer, with the
trace FIFO at most 261 of 512 entries full and no entry lost
(``runs/release/trace_long.md``).

Delay Line
----------

The canceller taps its transmit reference ahead of the radio's transmit
chain, so the passive path includes the transmit chain, the feeder and
antenna round trip and the receive chain. With a digital and converter
latency of 28 us (860 samples, assumed figure) and a feeder of 150 m
(round trip 1.14 us at 0.88 c, 35 samples, assumed figure), the nominal
delay reaches 895 samples, and the search window must still reach 128
samples beyond it, which gives 1,023, so DEPTH = 1,024. The next release
lengthens the delay line and the window by a tenth for longer feeder
runs: 1,127 samples and 282 lags, clipped to 0 to 1,126.

Resources, Pins and Banks
=========================

The resources of the whole design after packing onto the device
(``make pack`` on the RTL of commit 50c9fba, with trace capture and
without the estimator, which is not connected yet) are listed below
against the plan.

===================  ========  ==========  ======  ======
Resource             Plan      Packed      Device  Use
===================  ========  ==========  ======  ======
LUT4 and carry       49,000    55,104      83,640  66 %
(TRELLIS_COMB)
Flip-flops           n/a       48,951      83,640  59 %
EBR (DP16KD)         112       99          208     48 %
MULT18X18D           106       96          156     62 %
PLL                  3         3           4
CLKDIVF              4         4           4
DCC                  7 or      10          56
                     fewer
SDRAM pin registers  57        57          141
(SIOLOGIC)
LVDS pairs           36        36
===================  ========  ==========  ======  ======

The packed count is over the plan by 6,100 before the estimator (about
2,700) is added. Trace capture took the count from 50,596 to 55,104,
about 4,500 as in the unit estimates. The DCC count is
10, against 7 at commit 41305f1, within the 16 primary clocks. Each branch
takes 9,640 against the 6,600 of the unit estimates
(``runs/ooc/branch.md``).

The bank plan is listed below. Each receive group sits in its own bank
with its forwarded clock on a PCLK pair of that bank, and the OUT group
uses true LVDS outputs on A/B pairs. Each side's two CLKDIVF take one ECLK
index each, so RX reaches bank 6 ECLK1 through the left ECLK bridge and the
OUT clock lane uses bank 3 ECLK0 from the 90-degree output of PLL B while
its data use ECLK1.

=====  ======  =====  =========================================================
Bank   Side    VCCIO  Use
=====  ======  =====  =========================================================
7      left    2.5 V  TXA, 9 pairs in, clock on PCLKT7_0 (P6), ECLK0, CLKDIV_L0
6      left    2.5 V  RX, 9 pairs in, clock on PCLKT6_0 (R7), ECLK1, CLKDIV_L1
2      right   2.5 V  TXB, 9 pairs in, clock on PCLKT2_0 (P27), ECLK0, CLKDIV_R0
3      right   2.5 V  OUT, 9 pairs out on A/B pairs, ECLK1 data, ECLK0 clock,
                      CLKDIV_R1
0      top     3.3 V  SDRAM data and masks, reference clock on the GPLL input
                      (B3) of PLL A
1      top     3.3 V  SDRAM address, bank, command and clock, USB bridge, USB
                      clock on the GPLL input (B29) of PLL C
4      bottom  3.3 V  trigger in and out, LEDs, reset button
=====  ======  =====  =========================================================

PLL A is the upper-left PLL fed from B3, PLL B the lower-right PLL fed
from the reference through the fabric (only the corner PLLs of a side
reach its ECLKs, and the upper-right PLL serves USB), and PLL C the
upper-right PLL fed from B29. The pin of every port, its I/O standard and
its bank are in ``constraints/alavus.lpf``, generated with its table by
``scripts/gen_pins.py`` from the Trellis database.

Interface Timing Budgets
========================

Each external interface has a budget below. Figures marked (A) are
assumed, because no board or far-end device exists yet. nextpnr models no
pad delays, so each budget is closed on paper and, for the SDRAM, by the
testbench corners of the trace unit.

LVDS Links
----------

A bit lasts 1.808 ns at 552.96 Mb/s. The forwarded clock is centre-aligned
at the pins, and DELAYF on each receive lane moves the data by up to 127
taps of 25 ps, so bit alignment centres each lane in its eye regardless of
the clock's insertion delay. The receive budget is listed below.

=========================================  ==========
Item                                       Value
=========================================  ==========
Unit interval                              1,808 ps
Far-end clock-to-data skew (A)             +-200 ps
Board skew between lanes and clock (A)     +-150 ps
Jitter, peak to peak (A)                   200 ps
Input setup plus hold window (A)           450 ps
DELAYF step                                25 ps
Margin, each side                          216 ps
=========================================  ==========

The margin is (1,808 - 400 - 300 - 200 - 450 - 25) / 2. The OUT clock
leaves through the same ODDRX2F cell as the data, from a copy of the edge
clock shifted by 90 degrees in PLL B (half a bit), so it is centre-aligned
to its data within the skew of the bank's output cells (A: +-150 ps).

SDRAM
-----

Commands, address and write data leave I/O registers on the 122.88 MHz
clock shifted by +3.05 ns (PLL A CLKOS2), and read data are captured on the
same shifted clock one cycle later. The figures are listed below.

==============================================  ====================
Item                                            Value
==============================================  ====================
Clock period                                    8.138 ns
Clock shift, CLKOS2 against CLKOP               +3.05 ns
PLL phase error and jitter (A)                  +-0.2 ns
Clock to pad, LVCMOS33 8 mA fast (A)            1.5 to 3.5 ns
Skew between outputs (A)                        +-0.4 ns
Board trace, each way, matched to +-0.2 ns (A)  0.3 to 0.5 ns
FPGA input setup and hold (A)                   0.5 and 0.7 ns
SDRAM tIS and tIH (A)                           1.5 and 0.8 ns
SDRAM tAC at CL 3 and tOH (A)                   5.4 and 2.5 ns
Command setup and hold slack at the SDRAM       2.79 and 1.45 ns
Read data window at the FPGA pin                9.9 to 12.74 ns
Read capture setup and hold slack               0.59 and 0.65 ns
==============================================  ====================

On the unshifted clock the read setup would miss by 2.3 ns, which is why
the capture uses the shifted copy. The shift can lie anywhere from 2.46 to
3.70 ns. Ten trace streams take 1.97 Gb/s of the controller's 3.83 Gb/s
measured with row-sized bursts.

USB Bridge
----------

The bridge chip's 60 MHz clock enters on the GPLL input of bank 1 and PLL C
cancels the clock's insertion delay, so the I/O registers switch at the
pin edge. The figures are listed below.

=========================================================  ==========
Item                                                       Value
=========================================================  ==========
Clock period                                               16.67 ns
Bridge output valid after its clock, max and min (A)       9.0, 1.0 ns
Bridge input setup and hold (A)                            7.5, 0 ns
FPGA clock to pad from an I/O register (A)                 4.0 ns max
Board delay (A)                                            0.5 ns
FPGA input setup and hold (A)                              0.5, 0.7 ns
Output setup slack at the bridge                           4.7 ns
Input setup slack at the FPGA                              6.7 ns
Input hold slack at the FPGA                               0.8 ns
=========================================================  ==========

Without PLL C the insertion delay of a global clock (A: 4 ns) would cut the
output slack to 0.7 ns.

Model Figures
=============

.. The figures below come from the model runs in runs/model/, commit 170213a
   (suppression, drift, orthogonal) and 3208860 (review cases).

The suppression figures come from the model, never from RTL runs. Each
scenario has two noncontiguous noise-like carriers per branch at 30.72
MS/s, a PIM source in the Parallel Hammerstein form of the thesis, Section
2.2 (orders 3 and 5 with memory) at -40 dBFS in the receive channel, with
coefficients that drift by 10 % in amplitude and 0.25 rad in phase over
2^20 samples, a passive delay with a fractional part, a phase and receive
noise at -80 dBFS. The canceller converges from zero coefficients with
LMS_MU = 0xE000. The figure is the PIM power over the residual PIM power in
the receive channel over the last 393,216 of 1,310,720 samples, with the
worst 16,384-sample window after it. Each run record gives its command,
seeds and commit.

The smallest figure of the four branches per plan is listed below.

===========  ==============================  ===========  ============  ===================
Plan         Terms in the receive channel    Fixed point  Worst window  Fixed minus float
===========  ==============================  ===========  ============  ===================
im3          T0, T1                          27.6 dB      22.9 dB       -0.04 dB or better
im5          T2                              37.2 dB      34.0 dB       -0.05 dB or better
im3im5       T0, T1, T2 (three NCO words)    29.4 dB      26.5 dB       -0.09 dB or better
===========  ==============================  ===========  ============  ===================

Every branch of every plan meets the 25 dB target over the span, and the
fixed-point model stays within 0.5 dB of the floating-point twin. The
worst window of the im3 plan (branch 2, 22.9 dB) is under 25 dB. With the
PIM drifting four times faster, the im3 plan gives 26.2 to 27.1 dB over
the span and 22.2 to 24.3 dB in its worst windows, and with the LMS
stopped at the start of the measurement 15.1 to 18.2 dB, so tracking is
what holds the figure. Orthogonalizing T1 against T0 in the floating-point
model raises the smallest worst window of the im3 plan from 22.9 to 28.2
dB (``runs/model/orthogonal_im3.md``). It is listed as an open item.

The first draft of the LMS scaling and an estimator that placed the peak
at FIR tap 0 missed both targets, with 21.3 dB on im3, 14.1 dB on im5 and
fixed point up to 15.7 dB below float. Those runs are kept in the records
as the variant plan.

The review cases of the plan are shown by the runs listed below.

===========================================  ======================================================
Case                                         Figure
===========================================  ======================================================
Plan with T2 only                            locks on T2 at the right delay; after a no-lock result
                                             the delay, offsets and coefficients are held, the
                                             branch leaves bypass at once and the retry 4,096
                                             samples later locks again
Return to a plan after 1,008 samples         50.9 dB before, 50.6 dB after; a phase accumulator
                                             would give -6.0 dB
IM3 and IM5 in band, path one sample longer  IM3 24.4 dB and IM5 28.7 dB after the estimate with
                                             separate offsets; with one common offset IM5 is
                                             -4.8 dB, worse than bypass
===========================================  ======================================================

Protocol Model
==============

The credit and relock protocol was model-checked in Murphi (rumur)
before its RTL was finished, with ``make model`` (``formal/credit_relock.m``).
The model holds one receive group with its far end, the receive FIFO and
its read side, the OUT link back to the far end, both receivers with their
training rules, and links that lose frames, corrupt them (the receiver
retrains) and lose their clock. A message that a state does not expect is
an error. The model checks that no FIFO overflows, that no sample is lost
or taken twice, that order is kept, that no old-epoch sample is taken, and
that the group delivers again once faults stop (rumur's liveness, which is
reachability from every state and not a bound on recovery time).

The run record is ``runs/murphi/README.md``. The first runs found four
faults in the protocol of the plan, each fixed as listed below. Each fix has
a model variant that removes it, and each variant fails.

=====  ============================================================  =========================================
Fault  Failing case                                                  Fix
=====  ============================================================  =========================================
P1     The training burst that answers a status edge is lost (a      Repeat the burst every 4,096 frames while
       clock stop). The status stays not aligned, no new edge        the partner reports not aligned.
       comes, and the group never retrains.
P2     Data frames sent between the far end's adoption of an epoch   The far end's idle frames carry its sent
       and its echo are discarded and their credit never returns.    count. The port takes it as its freed count
       Sixteen frames lost with no later frame leave the group up    on the echo frame, and retrains when it
       with no credit and no error.                                  differs from the frames received.
P3     After 256 failed alignments the epoch wraps to the far end's  The epoch advances only after it was
       stale echo, and old frames are accepted.                      echoed.
P4     The far end echoes its reset value before adopting an epoch,  Echo-valid bit in the far end's status.
       and the value matches the port's epoch.
=====  ============================================================  =========================================

The model is cut down to stay under five minutes: a FIFO of two frames,
credits modulo 4, an epoch modulo 2, two frames in flight towards the core
and one on OUT. It leaves out the other two receive groups and their
sharing of OUT, OUT data frames, the length of a training burst and the
steps of alignment, CRC escapes, the 22-bit index wrap (the far end must
stay within 2^21 samples of the core) and single-domain resets other than
as a lost clock. A larger model (credits modulo 8, epoch modulo 4) passed
its safety checks over 124.6 million states, and its liveness pass did not
finish within five minutes. Every counterexample is a test case in
``tests/cases/cex_*.inject``. One known weakness remains: after a retrain
before the echo, the epoch is kept, so the far end does not resume at a
new index and catches up by the core's stale drops alone.

Release 2
=========

Release 2 lengthens each carrier delay line to 1,127 samples and the
search window to 282 lags, clipped to 0 to 1,126, and closes the design
again. Both are parameters (DEPTH and W) from release 1 on, and no block
assumes a power of two for DEPTH. The delay lines then need three 512-word
blocks per carrier instead of two.
