.. ----------------------------------------------------------------------------
.. specification.rst : alavus-pim canceller datasheet
.. ----------------------------------------------------------------------------

=========================================
alavus-pim four-branch PIM canceller
=========================================

-----------------------------------------
Specification, release 2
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

Identification
--------------

The host identifies the image through the bridge registers ID, VERSION,
CONFIG0, CONFIG1 and BUILD_ID, which answer in the usb domain while the
other domains are in reset (interface, section Bridge Registers). VERSION
is 0x00030000 for release 3. CONFIG0 and CONFIG1 hold the sizes that the
top level passes to the core, the bridge and the trace unit, so a build
with another delay line depth or search window reports it.

BUILD_ID is formed by the flow. Before synthesis, ``make synth`` takes a
SHA-256 digest over the name and the SHA-256 of every source file that
synthesis reads: the FPGA file list, each file it names and the ROM image
of ``rtl/core``. The first 32 bits of the digest are written to
``build_id.txt`` in the flow's build folder and reach the top-level
parameter BUILD_ID (default 0) through a read_slang option file. The
synthesis stage hash covers the option file's name but not its value, and
the value changes only when a source's content changes, which changes the
stage hash as well. Two builds of one commit therefore give one BUILD_ID,
and a second ``make synth`` on the same sources does not synthesize again.

Images with different BUILD_ID values were built from different sources.
An equal value means equal sources only up to a chance match of 32 bits,
and it says nothing of the tools, the netlist edits, the constraints or
the placement seed. The top-level testbench is built with the BUILD_ID of
the same digest, although it simulates the cells' silicon bodies, and
tb-ident reads it back over the host port.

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

The LMS engine clock is the core clock with every second edge passed. The
placed FPGA design has no clock of that rate: the LMS flip-flops run on the
core clock, enabled on every second cycle (section `Clocks`_).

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
Orthogonalization constant R       17      UQ3.14   unsigned, LSB of mm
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
0 to DEPTH - 1 with DEPTH = 1,127 (1,024 in release 1). The carrier sample of index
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
T1          IM3    5      T0 (2 abs(x1)^2 + 3 abs(x2)^2 - rho)
T2          IM5    5      x1^3 conj(x2)^2
==========  =====  =====  ==========================================

The plan gives each term a side bit. T0 and T1 use the side bit of T0,
and T2 uses its own. For the upper side p = X1 and q = X2, for the lower
side p = X2 and q = X1. With p = a + jb and q = c + jd, per sub-sample::

    s1    = p^2      s1.re = sat18(rnd(a a - b b, 13))    s1.im = sat18(rnd(2 a b, 13))
    T0raw = s1 q*    re = s1.re c + s1.im d               im = s1.im c - s1.re d
    T0    = sat18(rnd(T0raw, 15 - g0))
    mm    = sat18(rnd(2 (a a + b b) + 3 (c c + d d), 16)) - R
    T1    = sat18(rnd(T0 mm, 14 - g1))
    s3    = sat18(rnd(s1 p, 15))
    s2c   = (q*)^2   s2c.re = sat18(rnd(c c - d d, 13))   s2c.im = sat18(rnd(-2 c d, 13))
    T2raw = s3 s2c
    T2    = sat18(rnd(T2raw, 17 - g2))

For T2, p and q follow T2's own side bit. The plan gains g0 and g2 (0 to
15) and the relative gain g1 (0 to 7) scale each term to the 18-bit range
for the carrier level in use. A term that its plan disables is zero from
here on. T1 is formed from T0 before T0's own enable is applied.

T1 is orthogonalized against T0 as in the thesis, Section 2.3 (Equation
2.11), by subtracting its projection on T0. The plain T1 of Equation 2.6
is T0 m with the real envelope factor m = 2 abs(p)^2 + 3 abs(q)^2, so its
projection is rho T0 with rho = <T0 m, T0> / <T0, T0>, the mean of m
weighted by abs(T0)^2, in units of full-scale power. The projection is
therefore removed by subtracting the constant R = rho 2^14 from mm before
the product, which needs one 18-bit subtraction and no multiplier. R is
word 3 of the plan in the plan table, 17 bits unsigned with the LSB of mm. mm lies in 0 to 2^17 - 1, so mm - R always fits 18
bits and is not saturated. R = 0 gives the plain T1.

The host computes R for each plan from its transmit carriers::

    R = floor(2^14 sum(abs(T0)^2 m) / sum(abs(T0)^2) + 1/2)

with p, q and T0 in full-scale units at the sub-sample rate. For complex
Gaussian carriers of powers P1 and P2 this is 6 (P1 + P2) 2^14, about
4,400 for two carriers at -16.5 dBFS. The gain g1 is chosen for T1 with R
applied, because the orthogonal part has a lower peak than T1. The
scenario generator takes R from the first 65,536 samples of the carriers.

R is a plan register and not computed in the branch. The projection
depends only on the carrier levels and statistics of the plan, which the
host knows, and the thesis notes that it can be held in a table. An
on-line estimate would need a running correlation and a divider in every
branch, and a rho that moves while the LMS runs changes the meaning of the
coefficients that are already trained.

Because rho is proportional to the carrier power, an R set for one level
leaves part of the correlation of T1 with T0 when the level changes. On
the model's carriers it is 0.37 to 0.55 at -1 dB, 0.86 to 0.94 at -3 dB
(about that of the plain T1, 0.90 to 0.92), 0.98 to 0.99 at -6 dB and
0.74 to 0.76 at +3 dB. The basis still spans the same space, so only the
convergence rate suffers. In the model, a step of both carriers by -6,
-3, -1 or +3 dB with R kept
still meets 25 dB in every window after convergence (section `Model
Figures`_). To follow a lasting change of level, the host writes the new
R into word 3 of the active plan and stages PLAN_SELECT of the same plan,
which loads it at a known index and discards the LMS block whose window
it falls in. The branch
has no measurement of the carrier level, so the host takes R from the
configured carrier powers.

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
and the 18-bit NCO word, and the orthogonalization constant R of T1. Each
branch has a plan table PT of 64 plans and a coefficient bank B in SRAM
of 64 plans x 3 terms x 8 taps. The bank is the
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
branch. The branch classes are {PLAN_SELECT, COMMIT}, {DELAY}, {PHASE},
{BYPASS}, {LMS_EN} and {ESTIMATE}. Commands applied at the same index
take effect in queue order. Every applied command writes an entry
{sequence number, late, applied index} to a 32-entry log that the host
reads. The entry is written when the datapath reaches the applied index,
at the clock edge at which the command takes effect or later, never at
the pop, so a register read that follows the entry returns the new value.
The testbench gives the model the logged indices.

The command types are listed below. Codes 0 and 11 to 15 are refused at
CMD_ISSUE.

===========  ====  =======  ===============================================
Type         Code  Scope    Arguments
===========  ====  =======  ===============================================
PLAN_SELECT  1     branch   plan
COMMIT       2     branch   none
DELAY        3     branch   DATA0 = D, clipped to DEPTH - 1
PHASE        4     branch   DATA0 = IM3 offset, DATA1 = IM5 offset (18 bits each)
BYPASS       5     branch   DATA0 bit 0 = force
LMS_EN       6     branch   DATA0 bit 0 = enable
ESTIMATE     7     branch   DATA0 = nominal delay, clipped to DEPTH - 1
LMS_MU       8     global   DATA0[15:0] = step size LMS_MU
LMS_C        9     global   DATA0[19:0] = constant LMS_C
LMS_CTRL     10    global   DATA0 bit 0 = global LMS enable
===========  ====  =======  ===============================================

The three global types set the parameters of the shared LMS engine, which
the registers of the same names only read back. They ignore the branch
and plan fields of CMD_ISSUE and the unused bits of DATA0 and DATA1. Each
global type is a class of its own across all branches. A second LMS_MU
is therefore not popped while an earlier LMS_MU is pending, even with
other branch fields, while an LMS_MU and an LMS_C for the same index are
both applied on time. A global command takes effect from its applied
index on and is logged like a branch command.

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

The basis generator orthogonalizes T1 against T0 (section `Basis
Generator`_). The plain T1 has a correlation of about 0.92 with T0, so
the normalized update converges slowly along their difference, and the
worst 16,384-sample window of the im3 plan falls to 23.5 dB. With R set
for the carriers the correlation is below 0.001 in the model test, and
every window of every plan meets 25 dB after convergence (section `Model
Figures`_).

The step size, the constant and the global enable change only through
the staged commands LMS_MU, LMS_C and LMS_CTRL, so the model knows the
sample from which each value holds. A block computes with the LMS_MU and
LMS_C in effect at its first history sample n0 - 7. A command applied at
or before n0 - 7 is used by that block, and one applied at n0 - 6 or later
is used first by the next block whose first history sample is at or after
its applied index. Neither command makes a block invalid.

A block is valid when all of the following hold at every sample from
n0 - 7 to A_j, both included:

* the global LMS enable and the branch's LMS enable are set,
* the branch is not in bypass,
* no PLAN_SELECT, COMMIT, DELAY, PHASE, BYPASS or LMS_EN command is
  applied to the branch,
* no LMS_CTRL command is applied, whatever its value,
* the lms domain is not in reset.

An LMS_CTRL command therefore discards the block in whose window it is
applied (the windows of consecutive slots tile the index, so there is
exactly one), even when it writes the value already in effect. An invalid
block is discarded without a write. A block's capture starts at n0 - 7
when both enables were set at n0 - 8 and the lms domain is out of reset.
Every started block is counted in LMS_STATUS, as applied when its update
was written and as discarded otherwise. A block whose capture did not
start is not counted.

The basis-to-error latency is exactly 48 core cycles (six samples): the
basis sample u(n) enters the FIR at core cycle c and its residual r(n)
reaches the LMS capture at c + 48. The silicon RTL holds this as the
parameter LOOP_LATENCY, the engine pairs samples with it, and the FPGA
bodies of the cells add no cycle to it. The pipeline is given in section
`Latency Pipeline`_.

Step Size
---------

The host writes LMS_MU = 0xFFFF, the largest value the register holds, at
every drift rate up to four times the specification's. The table below
gives the smallest worst window of the four branches in the model, fixed
point, from the records named in section `Model Figures`_.

==============================  ======  =======  =======  ======================
PIM drift period                LMS_MU  im3      im3im5   25 dB in every window
==============================  ======  =======  =======  ======================
2^20 samples, specification's   0xFFFF  29.8 dB  31.7 dB  met on every branch
2^18 samples, four times        0xFFFF  24.5 dB  25.5 dB  missed on im3 branch 0
==============================  ======  =======  =======  ======================

The step follows from the tracking lag of the update. Let kappa be an
eigenvalue of the mean of R_k / E_k over a branch's blocks, where R_k is
the correlation matrix of the block's taps and E_k its trace (the engine's
E), and let mu = LMS_MU / 2^16. An error of the coefficients along the
eigenvector of kappa shrinks by the factor 1 - mu kappa at each update,
and a branch updates once every 1,024 samples. A drift of period P turns
the coefficients by omega = 2 pi 1,024 / P per update. The model's drift
has periods P, 1.21 P, 1.37 P and 1.66 P for the order-3 amplitude and
phase and the order-5 amplitude and phase, so at P = 2^18 omega is
0.0245, 0.0203, 0.0179 and 0.0148 rad. A first-order loop follows such a
drift with an error of omega / sqrt(omega^2 + (mu kappa)^2) of the
drifting component. Where mu kappa is well above omega the error is omega
/ (mu kappa), and its power falls as 1/mu^2 (1.16 dB from 0xE000 to
0xFFFF). Where mu kappa is below omega the mode does not track.

On the im3 plan the largest eigenvalue is 0.71 to 0.73, and its mode (T0
across its taps) carries most of the PIM. The order-5 drift lies mostly
on a mode with kappa of 0.021 to 0.023 on branches 1 to 3 and 0.0059 on
branch 0. That mode is T1, whose share of the block energy is set by its
gain g1: 1 on branches 1 to 3 and 0 on branch 0, whose carriers give T1 a
higher peak. At mu = 1 the loop gain of that mode on branch 0 is 0.0059,
about a third of the order-5 drift of 0.0148 to 0.0179 rad per update at P =
2^18, so no value of LMS_MU makes it track.

The gradient noise is far smaller than the lag. A white error of power J
in the residual adds mu J mean(E) mean(1/E) / 2L to it in steady state.
With L = 64, the receive noise 40 dB below the PIM and mean(E) mean(1/E)
at most 6.9 (2.8 to 3.0 on im3), this is at least 52 dB below the PIM at
mu = 1. The drifting optimum itself leaves at least 71 dB. With a lag
power a / mu^2 and a noise power b mu, the best step is mu = (2 a /
b)^(1/3). The weakest branch that tracks (im3im5 branch 3, 25.6 dB of lag
at mu = 1) gives a = 2.8 x 10^-3, and with b = 5.4 x 10^-6 the best step
is about 10. That is beyond the register (mu < 1) and beyond the
stability of the largest mode (mu kappa < 2, so mu < 2.6). The best value
the register holds is therefore the largest.

The model confirms it. With the drift four times faster, 0x8000 misses 25
dB on 5 of the 8 branches of im3 and im3im5, 0xE000 on two (im3 branch 0
and im3im5 branch 3, 25.0 dB) and 0xFFFF on one (im3 branch 0). From
0xE000 to 0xFFFF the worst window of every other branch rises by 0.4 to
0.7 dB, and the weakest of them goes from 25.0 to 25.5 dB. A noise-free
recursion of the same update on each branch's own blocks, towards the
drifting optimum, gives worst windows up to 0.8 dB above the model's at
0xE000 and 0xFFFF, with the same trend in mu. At the specification's
drift every branch meets 25 dB at 0xFFFF (worst window 29.8 dB), as it
did at 0xE000 in the records of commit 18a26de (28.2 dB). These figures
are from the release run of commit 0cd22ca, at release 2's sizes and
passive delays.

Im3 branch 0 is limited by its T1 gain, not by the step. Its worst window
is 24.7 dB at 0x8000 and 24.5 dB at both 0xE000 and 0xFFFF, flat in the
step as the loop gain predicts, and the recursion gives 25.1 to 25.8 dB at
every step up to 2.5, 0.8 dB above the model. With g1 raised by one on
that branch it gives 29.5 dB at 0xFFFF, and T1 then peaks at 0.93
of full scale, inside the 18-bit range but above the 0.8 that the model's
host keeps as headroom when it chooses the gains. That rule was not
changed.

Delay and Phase Estimator
=========================

The estimator follows the thesis, Sections 3.1.1, 4.2.2 and 4.2.3: the
integer delay is found by correlation and the constant phase is measured
and removed. One estimator is shared by the four branches and runs one
estimate at a time. An estimate captures N = 512 receive samples and N +
W - 1 samples of the reference term of one branch and correlates them
over W lags (W = 282, 256 in release 1).

Measurement
-----------

The reference term is T0 if the active plan enables it, else T1, else T2,
so that a plan with only the IM5 term in the receive channel still aligns.
The window starts at D0 = min(max(Dnom + 3 - W/2, 0), DEPTH - W + 3). It
is centred on the new delay that the nominal delay gives (D_new = Dnom at
the window's lag W/2), and it is clipped so that the new delays it can
give run from 0 to exactly DEPTH - 1 and a peak can never wrap the delay.
The terms
are captured from the live datapath at the FIR input, at the delay D in
force at the grant, so the lags k' run from D0 - D to D0 - D + W - 1. The
receive samples are the branch's receive input rx, before the subtraction.
With the capture start n0::

    R(k')  = sum over i = 0..N-1 of rx(n0 + i) conj(u_ref(n0 + i - k'))
    Eu(k') = sum over i = 0..N-1 of abs(u_ref(n0 + i - k'))^2
    k*     = the lag of the largest abs(R)^2 / Eu (the smallest lag on a tie)
    D_new  = min(max(D + k* - 3, 0), DEPTH - 1)
    lock   = abs(R(k*))^2 2^16 >= EST_LAMBDA Erx Eu(k*)  and  abs(R(k*))^2 > 0

Erx is the energy of the receive block. The peak is the largest squared
correlation coefficient, because the energy of the reference over N
samples varies strongly from lag to lag: T0 is a product of three carrier
samples, and at release 2 sizes a burst in it let a lag with a coefficient
of 0.17 beat the true peak with 0.98 on abs(R)^2 alone (path case of
section `Recovery after a Path Change`_, seed 225). Lag j replaces the
best lag b when abs(R(j))^2 Eu(b) > abs(R(b))^2 Eu(j), formed exactly, and
a lag with abs(R)^2 = 0 never replaces one. The new delay places the
correlation peak at FIR tap 3, so that the FIR has three taps ahead of the
peak for the fractional part of the passive delay. With the peak at tap 0
the LMS has to build those precursor taps from its slowest modes.

The phase offsets are measured separately for the IM3 and the IM5 terms,
because a change of the path delay turns each spur by its own RF
frequency times the change (10 MHz between the spurs and one sample of
delay are 117 degrees). When the reference is T0 and the plan enables T1,
the IM3 phase is that of the T0 weight a0 of the least-squares fit of T0
and T1 at k* to the receive block. The determinant of the 2 x 2 normal
equations is real and positive, so the angle of a0 is that of::

    P3 = E1 R(k*) - G01 R1,   R1 = sum rx conj(T1),  G01 = sum conj(T0) T1,  E1 = sum abs(T1)^2

with every sum over the N samples at lag k*. T1 is orthogonal to T0 only
in expectation (section `Basis Generator`_), and over 512 samples the
receive block's T1 part leaks into R(k*) through their sample correlation.
The fit takes that leak out. R(k*) and R1 are cut to 18 bits signed by one
right shift, E1 and G01 by another, each the least shift that keeps all of
its values within 18 bits, and P3 is formed from the cut values. If E1 is
cut to zero, P3 is R(k*). With any other reference P3 is R(k*) of the
reference. The IM5 phase is that of T2's own correlation at k*, P5 = sum
rx conj(T2). Each offset is corrected for the NCO's phase ramp over the
lag::

    O_new = O + angle(P) - 2 W (D_new - D)      (mod 2^18)

with P = P3 for the IM3 offset and P = P5 for the IM5 offset.
The angle is computed by a 22-step CORDIC in 2^24 turns and rounded to
2^18 turns, within one LSB of the exact angle. An offset whose group has
no enabled term is left unchanged.

The estimator has three lanes of two 18 x 18 multipliers. A pass
correlates three lags over the N samples in 2 (N + 3) cycles, and the
serial unit forms each lag's abs(R)^2 and its comparison with the best lag
behind the next pass (116 cycles for abs(R)^2, 3 for the two prefix reads
and 46 for the comparison, one energy bit per cycle from the top). The
capture squares each reference sample in lane 0 and writes the running sum
to a prefix memory, so Eu(j) is the difference of two of its words. After
the passes a pair pass at k* forms R1, G01 and E1 when the fit applies, a
final pass forms R(k*), P5, Erx and Eu(k*), and lane 0 forms P3 in four
cycles after the cut, which shifts each group right by one bit per cycle
(at most 29 cycles). The six multipliers are those of the single-lag
measurement. The fit and the energy comparison add 152 samples to the
longest estimate, five EBR (the reference capture widens from two terms to
three, and the prefix memory holds N + W - 1 words of 46 bits) and about
1,500 LUT4. Synthesized alone at release 2 sizes (yosys synth_ecp5, commit
f978d0a), pim_est takes 3,023 LUT4, 696 CCU2C, 3,716 flip-flops, 10 DP16KD
and 6 MULT18X18D, against 1,505, 516, 2,584, 5 and 6 with the single-lag
measurement (commit d336b4b).

Requests and Grants
-------------------

A request for branch b is raised at sample index n by one of three
sources, listed below in priority order. At most one request is raised per
branch and index, by the first source that applies.

=========  ==============================================  =================
Source     Raised at                                       Nominal delay
=========  ==============================================  =================
host       the applied index a of an ESTIMATE command      DATA0, clipped as
                                                           for DELAY
relock     the index at which run(n) reaches 16, unless    the delay D at n
           this is the first time since the core reset
retry      4,096 samples after an estimate of the branch   the nominal delay
           ended without lock                              of that estimate
=========  ==============================================  =================

A branch holds at most one request, pending or running. A request raised
while the branch's own request is pending or running is dropped and has no
other effect. A request that is accepted clears a waiting retry of its
branch. A grant takes the first branch with a pending request in rotating
order, starting after the branch of the last grant (after a core reset, at
branch 0), when the estimator is free, at most one grant per index. A
request therefore waits for the running estimate and for at most two
others, and is granted within 3 x 16,384 samples of being raised. Two
branches that never lock cannot hold off a third. The grant index g
fixes what the estimate measures: the delay D, both offsets, the plan
parameters and EST_LAMBDA in force at g, after the commands applied at g.
A plan with no enabled term refuses the request at g: the estimate ends at
once and the next grant can follow at g + 1.

Capture starts at n0 = g + DEPTH + 3. The earliest reference sample
needed is u(n0 - (D0 - D + W - 1)), and D0 - D + W - 1 reaches DEPTH + 2
for D0 = DEPTH - W + 3 and D = 0, so DEPTH + 3 is the smallest fixed lead
at which every lag's reference samples are captured live after the grant.
The last captured sample is u(n0 + N - 1 + D - D0) at most, that is g + 2
DEPTH + N + 1.

Results
-------

The result index of an estimate granted at g is R = g + 16,384. The
estimate's outcome is one of the following.

==========  ==================================================================
Outcome     Effect at its end index
==========  ==================================================================
applied     Lock. At R the delay becomes D_new and the offsets the values given
            below, as if a DELAY and a PHASE command were applied at R. An LMS
            block whose span from n0 - 7 to its apply index contains R is
            invalid.
no lock     At R nothing changes. A retry is raised at R + 4,096.
refused     At g nothing changes. No retry.
cancelled   At the cancelling index nothing changes. No retry.
==========  ==================================================================

An estimate is cancelled at the first index n with g < n <= R at which a
DELAY, PHASE or PLAN_SELECT command is applied to its branch or the branch
is absent. The host's command then stands, and an outage leads to a relock
request once the branch is present again. Within one index the events are
taken in the order listed below.

1. Staged commands and presence of index n, and a result due at n unless
   step 1 cancels it.
2. The end of the running estimate (R = n, or a cancel at n).
3. Requests raised at n, accepted or dropped.
4. A grant at n, if the estimator is free after step 2.

The RTL takes 12,901 to 14,064 samples from the grant to the end of the
computation in release 1 and up to 15,465 samples in release 2 (``make
est-test``, the longest capture with the im3im5 plan), so the fixed result
index leaves at least 919 samples (7,352 core cycles) of margin. Because the index does not depend on the
computation time, the model follows every result at the same sample
without a log entry. The host reads the grant and end indices of the last
estimate of each branch in its EST_GRANT and EST_END registers.

An applied result changes the delay, and the offsets by source, as listed
below. A retry is applied as the request it repeats.

========  ===================================================================
Source    Offsets at R, each group with an enabled term
========  ===================================================================
host      O_new = O + angle(R(k*)) - 2 W (D_new - D), the measured phase
relock    O - 2 W (D_new - D), the NCO's phase ramp over the delay change only
========  ===================================================================

The active set A is never changed by a result. A relock estimate keeps the
measured phase out, because the LMS has tracked the drift of the PIM phase
into A since the last estimate, and turning the reference by that phase as
well would turn the estimate twice (0.25 rad of drift takes 28 dB of
suppression down to 12 dB). Its delay change with the ramp correction
leaves every term at its old alignment when the link latency is unchanged
(k* = 3 gives D_new = D and no change at all), and restores the alignment
when the latency has changed, because the PIM path behind the links is the
same. In the model case of a branch whose PIM phase drifts about 1 rad
between its host estimate and a TXA relock (``review_relock_drift``, run
by ``make model-test``), suppression is 16.6 dB before the relock result
and 16.5 dB after it, against -2.8 dB with the measured phase.

A host request re-frames the reference on the measured path, and the host
then owns A: it commits a set fitted to the new frame, or lets the LMS
converge. A relock estimate is exact only in the estimator's frame. On a
branch whose delay was set by hand one tap off, with the LMS having moved A
by that tap, it moves the delay by the tap and leaves A misaligned by one
tap until the LMS moves it back. A host ESTIMATE after a delay set by hand
avoids that case.

A host request also forces bypass from the sample after its applied index
up to and including the end index of its estimate, because the estimate
is asked for when the alignment is in doubt and a misaligned canceller can
be worse than bypass. A dropped request forces nothing. Relock and retry
requests never force bypass: without lock the branch runs with its held
delay, offsets and coefficients, and leaves bypass by the presence rule
alone (section `Presence, Bypass and Relock`_).

Sharing one estimator makes a relock of the RX group costly: its four
requests are granted one after the other, so the last result arrives
4 x 16,384 samples after the relock.

Recovery after a Path Change
----------------------------

When the passive path changes, the coefficients of a branch stay aligned
to the old path, and the branch can cancel worse than bypass. A host
estimate realigns the reference on whole samples and measures the phase
of each spur, while the host keeps A. The fractional part of the change
stays in A as a delay error, which the LMS takes up at its own rate.

The suppression target of 25 dB applies to steady state only (section
`Model Figures`_). The figure that an estimate must restore is derived
from the steady-state suppression of the held coefficients on the changed
path. In the model case of the top-level test (plan im3im5, path 1 3/8
samples longer) the held coefficients give 42 to 53 dB before the change
over 32 seeds of the PIM source. Realigned exactly on the best whole
sample, with the phase of each spur set by search, they give 20.2 to 24.1
dB after it, because the 3/8 sample stays in them. A delay error d leaves
(2 pi f d)^2 of the power of a spur whose rms bandwidth about its centre
is f. For the IM3 spur of this case (f = 0.86 MHz, d = 12.2 ns) that is
-23.6 dB, in line with those runs. An estimate must restore the lowest
of the realigned figures, rounded down to 20 dB.

The span starts at R + 1, where the forced bypass ends. It is 2,048
samples long, enough for eight 256-point spectra, and the branch gets two
LMS updates in it, so the figure is that of the estimate and not of the
LMS. The figures are listed below. The first row is the condition for the
second. The top-level test of the path change checks both on the model
run that its RTL residual matches word for word.

=================  ==================  ===========
Item               Span                Suppression
=================  ==================  ===========
Before the change  steady state        25 dB
After the result   R + 1 to R + 2,048  20 dB
=================  ==================  ===========

An IM3 phase error phi adds phi^2 of the IM3 power to the residual, so on
the median realignment of 23.1 dB the figure allows phi up to
sqrt(10^-2.0 - 10^-2.31) = 0.071 rad (4.1 degrees), and on the lowest of
20.2 dB only 1.2 degrees. The error of the measured phase has these
parts, measured over the 32 seeds of the method's choice
(``runs/model/path_causes.md``):

* Receive noise gives 1 / sqrt(2 N SNR) = 0.018 degrees rms at the 40 dB
  of PIM over noise, and taking the noise out changes no figure.
* T1 leaks into R(k*) through its sample correlation with T0 over N
  samples. With the PIM drift taken out, the IM3 error is 4.4 degrees rms
  from the single lag and 1.4 degrees from the T0 and T1 fit (variants C
  and I of the record).
* The PIM coefficients drift between the capture and the span. Their
  phase moves at up to 0.25 x 2 pi / (1.21 x 262,144) = 4.95 x 10^-6 rad
  per sample, and the centre of the span lies 16,023 samples after that
  of the capture, because R is fixed 16,384 samples after the grant. That
  is up to 0.079 rad (4.5 degrees), 3.2 degrees rms over the drift's
  phase, which no measurement before R can see. With it the fit leaves
  3.1 degrees rms, 6.5 at most.

The delay has one part that the estimate cannot remove. The first path
lies about half a sample past a whole lag, so the estimate that framed the
starting coefficients takes either neighbour. When it takes the earlier
one, the coefficients hold the path one sample later in their taps, and
the new estimate moves the delay by two samples where one is best (5/8
sample left in them instead of 3/8). The estimate does not know in which
frame the coefficients were fitted.

Over the 32 seeds on which the method was chosen the estimate meets the
figure in 26. It misses it in 3 by the frame (17.6 to 19.8 dB) and in 3 by
the IM3 phase: seeds 213 and 227 (18.2 and 19.8 dB) with the PIM drifting
4.5 degrees, and seed 205 (18.3 dB) with 5.5 degrees of error, of which
the drift gives 1.3 (20.2 dB with the drift taken out). Over 64 further
seeds, first run with the method fixed, it misses in 8: 2 by the frame
(18.1 and 19.1 dB) and 6 by the IM3 phase with the PIM drifting 4.1 to 4.5
degrees (17.9 to 19.7 dB). The single-lag measurement with the peak on
abs(R)^2 misses in 13 of the 32 seeds at release 2 sizes, down to -3.7 dB
(``runs/model/path_causes.md``), against 9 of 32 at release 1 sizes.

Presence, Bypass and Relock
===========================

A stream sample is present when its link delivered it for index n. A
branch is present at n when the sample of both its carriers and its
receive sample are present. With run(n) the number of consecutive present
samples ending at n, the branch is in bypass when::

    bypass(n) = force(n) or efor(n) or run(n) < D(n) + 16

so that after an outage the branch leaves bypass only when its delay line
and interpolator hold valid samples again, and every FIR history two
samples later. efor(n) is the bypass forced by a host estimate request
(section `Delay and Phase Estimator`_). In bypass the residual equals the
receive sample, the LMS engine skips the branch, the coefficients, the
delay and the phase offsets are held, and the datapath keeps running on
what it receives.

A link error (section `Errors and Retraining`_) makes the group's samples
absent from the first sample tick after the core sees the error, so every
branch that uses the group enters bypass within 16 samples (128 core
cycles) of the error. Loss of RX affects the four branches, loss of TXA
branches 0 and 1, and loss of TXB branches 2 and 3. The port then retrains
without the host, and the branch leaves bypass by the rule above, with its
held coefficients.

An outage cancels a running estimate of the branch. When run(n) reaches
16 again, the branch raises a relock request, so an estimate follows every
relock. A plan with no enabled term refuses it. Without lock the branch
keeps its held delay, offsets and coefficients, having left bypass once
its delay lines were full, and the estimate is retried 4,096 samples after
its result index until one locks or another request replaces it.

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

Framing Pipeline
----------------

The framer and the deframer run on the link system clock at 138.24 MHz.
Both CRCs are linear, so every CRC step is split in two: the contribution
of a 32-bit word is formed into a register a clock ahead, and the step
itself only advances the state and adds that contribution. Each result bit
is the parity of a masked state and word, a balanced XOR tree, with the
masks taken from the bit-serial form in ``link_pkg``.

The framer takes the next frame when its load strobe is high, at phase 0
of the nine-clock frame period, and builds it while the previous frame
leaves. Its stages are listed below.

=======  =====================================================  ========================
Stage    Holds                                                  Clocks
=======  =====================================================  ========================
Build    type, index and payload of the next frame, the         phases 1 to 8 and 0
         payload rotated one word per clock, both CRC states
         and the contributions of the word in hand
Send     the finished frame with P7 replaced by the CRC-16 of   next phases 1 to 8 and 0
         an idle frame, the header and the contribution of P7
         to the CRC-8
Output   the group word and its first-word flag                 one clock
=======  =====================================================  ========================

The CRC-8 takes the header at phase 1 and P0 to P6 at phases 2 to 8, as
does the CRC-16 for P0 to P6. The contribution of P7 is added from the send
stage in the clock that registers the header, so the header carries the
CRC-8 over all 280 bits without a further stage. A frame's header is on the
framer output 11 clocks after the clock that loaded the frame, and its P7
19 clocks after it.

The deframer's stages are listed below. Its CRC registers step every clock
and only their start is selected, from the header for the CRC-8 and from
P0 for the CRC-16.

===============  =========================================================  ============================
Stage            Holds                                                      Clocks after the input word
===============  =========================================================  ============================
Input            word position, header, P0, P7, the contributions of the    1
                 word to both CRCs (each in two halves), the training
                 pattern match of the word
CRC state        CRC-8 and CRC-16 of the frame so far                       2
Frame end        header, CRC-8 with P7 added, CRC-16 compare, training      2 after the last word
                 flag and P0 (``last_index``, ``last_p0``)
Result           ``frame_done`` with type, index, training flag, both CRC   3 after the last word
                 results and P0
Payload stream   each payload word with the type and slot of its frame      3
===============  =========================================================  ============================

``frame_done`` is high three clocks after the frame's last word, in the
clock in which P7 leaves the payload stream and two clocks before the next
frame's first payload word does. The receive port registers the aligned
word once ahead of the deframer and registers the frame-end events once
more before its state machine takes them, which still leaves a clock before
the next frame's first payload word reaches the FIFO. The unit test of the
framing (``make link-frames``) checks both latencies on every frame.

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

In the idle OUT frames (status bit 0 of its group), a receive port reports
its receiver as not aligned only while it hunts. While the port is held in
reset, waits to restart after an error or has lost its forwarded clock,
that bit reports aligned, so the status falls when the port starts to
hunt and the burst that answers the fall is not spent while the port
cannot receive it. Without this rule the burst after a link-domain reset
fell into the reset, and the port waited 4,096 frames for the next one
(about 1,640 samples).

A receive port has three states. In HUNT only training frames are
decoded. In ALIGNED the lanes are aligned, training frames are tolerated
and data frames are discarded while the port waits for the far end's echo
of its epoch. In UP data frames are accepted, and a training frame or a
bad frame retrains the port. The aligned bit of LINK_STATUS is set in
ALIGNED and UP only.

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
P2         receiver aligned, bit 1 group up, bit 2 test pattern requested
P3         core sample index n when the frame was built
P4         bit 0: OUT test pattern follows (section `Test Mode`_), other bits zero
P5, P6     zero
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
and only if the port reached UP in the current epoch. An up period counts
however short it was, because the link side holds a flag from UP until
the port is held, and the core sets its echo flag from it. An alignment
that follows a retrain before the echo keeps the epoch. The far end's echo
is therefore always the port's epoch or the one before, and the epoch can
never wrap back to a stale echo, however many alignments fail in a row.

A link-domain reset of the group clears the reached flag at once, and the
core stops looking at it from the next core edge on. The core samples the
flag through two flops, so a reset that asserts less than one core cycle
and one link clock (27.6 ns) after the port reaches UP always loses the
echo flag, and one that asserts two core cycles and one link clock
(47.9 ns) or more after UP never does. A lost echo flag makes the next
alignment keep the epoch, as a retrain before the echo does, although the
far end adopted and echoed it, and the epoch then has a second up period.
The cut up period passes no frame to the core, which takes frames only
after three core cycles of UP, and the far end never sends an index twice
in an epoch. The relock time is that of a retrain before the echo.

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

After every training burst it sends, the far end sends an idle frame
first, because the port discards data frames until it has the echo. If its
next index is then not ahead of the core sample index of the first idle
OUT frame that follows the burst, it resumes at that index plus 32,
rounded up to even. It keeps its epoch and sent count and never goes back,
so no index is sent twice in an epoch. A burst means that the port will
align again, so a retrain before the echo, which keeps the epoch, still
resumes the far end at the core index instead of leaving it to catch up
through stale drops. A far end that adopted a new epoch during the burst
is ahead of the core and keeps its resumption point.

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

Relock Time
-----------

A branch leaves bypass within D + 167 samples of a link error on a group
it uses, of the end of a link-domain reset of that group, or of the return
of its lost forwarded clock, when no further fault follows. The bound is
the sum of the terms listed below, in samples of 162.76 ns (a frame is 0.4
samples).

===================  =========  =====================================================
Term                 Samples    Made of
===================  =========  =====================================================
Restart and request  10         detection, synchronizers and the 8-cycle hold (0.5
                                us), the PHY restart after a lost clock (0.6 us), the
                                idle-field handshake into the OUT domain, the next
                                idle OUT frame, the framer, far-end decode (A: 100
                                ns) and the next frame slot (0.62 us)
Training burst       102.4      256 frames, within which the port aligns
Resumption           5          new epoch or burst end to the far end's resumption
Lead                 33         32, rounded up to even
First frame          1          FIFO pointer crossing into the core
Refill               D + 15     first present sample to run(n) >= D + 16
Total                D + 166.4
===================  =========  =====================================================

The terms up to the first frame bound the time to the first present sample
at 151.4 samples. The port aligns about 200 frames into the burst, so the
far end adopts the new epoch before the burst ends. A retrain before the
echo, or a link-domain reset that loses the echo flag, keeps the epoch,
and the far end's resumption after the burst (section `Resumption`_) gives
the same bound. A burst that is lost to a further fault adds the repeat
period of 4,096 frames (1,638.4 samples) for each loss.

An OUT outage delays every group, because the far end hears no credit,
epoch or status until OUT has trained again, which takes one more restart
and burst (113 samples) after OUT returns. A group that must train after
that leaves bypass within D + 280 samples of OUT's return. A group that
stayed up through an outage of L samples shorter than the far end's
silence period of 4,096 frames (1,638 samples) keeps its epoch and has no
credit during the outage, so its far end continues from the frame its
credit stopped at and catches up through stale drops, four samples of lag
per sample. Its bound is D + 134 + (L + 151) / 4 where that is larger.

The testbench measures every bypass episode in which a branch lost its
samples, from the latest such event on the branch's groups to the first
sample out of bypass, and fails a test above the bound. The worst figures
over the four branches (D = 52, 76, 99 and 121) are listed below, from
``make tb`` at commit 9fbab80, repeated with the same figures at ddd4d2b.

=========================  ===========================================  ========  =======
Test                       Event                                        Measured  Bound
=========================  ===========================================  ========  =======
tb-reset_txa, txb, rx      link-domain reset of 20 samples              D + 136   D + 167
tb-r8                      TXA clock back after 10,000 samples          D + 132   D + 167
tb-r3, tb-r6, cex cases    CRC, header and index errors, lost frames    D + 136   D + 167
tb-kept_epoch              retrain before the echo                      D + 153   D + 167
tb-reset_out               OUT link-domain reset of 20 samples          D + 156   D + 280
cex_training_edge_lost     OUT clock cut for 200 samples                D + 194   D + 280
cex_epoch_alias            OUT cut for 3,000 samples, TXA errors        D + 254   D + 280
tb-reset_sweep, RX         RX reset 6 core cycles before to 6 after up  D + 155   D + 167
tb-reset_sweep, OUT        OUT reset at the same core cycles            D + 145   D + 280
=========================  ===========================================  ========  =======

The tb-reset_sweep rows are from ``make tb-reset_sweep`` at commit c0c3510.
Each of its cases starts a relock with an RX link-domain reset and asserts
a second one at a core cycle counted from the RX port reaching UP. The
reset on RX lost the echo flag at two offsets (8 and 11 ns after UP), and
those cases and every reset before UP relocked in D + 154 to D + 155, the
others in D + 132.

The netlist smoke test (``make netlist-smoke``) measures the same on the
synthesized netlist with smoke-relock, where a CRC error in an RX idle frame
at sample 2,400 puts all four branches in bypass. At commit a76f8df, with
DEPTH 1,127, they entered bypass 3 samples after the error and relocked in
D + 132 samples, as on the RTL.

Before the status rule, a TXA reset of 20 samples took D + 1,722 samples
(tb-reset_txa at commit dd602ac). Before the echo flag and the resumption
after a burst, cex_credit_tail_loss took D + 175 after its last error.

Clocks, Crossings and Resets
============================

Clocks
------

The clocks are listed below, each with its structure in the silicon RTL
and the shell and the structure that the flow places for it. PLL A and
PLL B both take the 30.72 MHz reference. No single VCO in the 400 to 800
MHz range is a common multiple of 49.152 and 276.48 MHz, so two PLLs are
needed. The placed column is from the packing log of the netlist that
make synth writes (``make pack`` at commit 20e436b, netlist sha1
ccbc8f1c7510), which fixes every DCC, PLL, ECLKSYNCB and CLKDIVF to its
site. A DCC is named by its site (T top, L left, R right of the die).

================  ==========  ===========================================  ===========================================
Clock             Frequency   Silicon RTL and shell                        As placed
================  ==========  ===========================================  ===========================================
ref               30.72 MHz   board oscillator on the GPLL input B3 of     PLL A (upper left) from the pin, PLL B
                              bank 0                                       (lower right) through fabric, no DCC
core              49.152 MHz  PLL A CLKOS, VCO 491.52 MHz                  TDCC3
lms               24.576 MHz  cell_clkdiv2 on core: phase flip-flop and    no clock: the loads are on the core DCC,
                              clock gate passing every second core edge    enabled by the phase flip-flop
core reset        n/a         core_sync (cell_rstsync), DCC                TDCC0, inverted at every LSR pin
                              core_reset_buffer
sdram             122.88 MHz  PLL A CLKOP, the PLL's feedback              TDCC2
sdram shifted     122.88 MHz  PLL A CLKOS2, 3.05 ns after CLKOP            TDCC1
usb               60 MHz      bridge CLKOUT on the GPLL input B29 of       PLL C (upper right), TDCC9
                              bank 1, PLL C (VCO 600 MHz)
out eclk          276.48 MHz  PLL B CLKOP (data lanes) and CLKOS, 90       bank 3 ECLK1 (data lanes) and ECLK0
                              degrees later (clock lane), VCO 552.96 MHz,  (clock lane)
                              two ECLKSYNCB
out sclk          138.24 MHz  CLKDIVF on the data lanes' edge clock        CLKDIV_R1, RDCC1
txa eclk, sclk    276.48,     txa_clk (PCLKT7_0), ECLKSYNCB, CLKDIVF       bank 7 ECLK0, CLKDIV_L0, LDCC4
                  138.24 MHz
txb eclk, sclk    276.48,     txb_clk (PCLKT2_0), ECLKSYNCB, CLKDIVF       bank 2 ECLK0, CLKDIV_R0, RDCC4
                  138.24 MHz
rx eclk, sclk     276.48,     rx_clk (PCLKT6_0), ECLKBRIDGECS,             bank 6 ECLK1 through the left ECLK
                  138.24 MHz  ECLKSYNCB, CLKDIVF                           bridge, CLKDIV_L1, LDCC1
================  ==========  ===========================================  ===========================================

The placed design has nine DCCs, eight clocks and the core reset, against
thirteen primary clocks in the plan and sixteen global networks on the
device. The global network of each DCC is given at routing, by
``scripts/global_order.py`` (section `Clock Gates and the Divided
Clock`_).

The routed networks below are those of the netlist of commit 18a26de
(sha1 ccbc8f1c7510), read from the routed spines by
``scripts/global_networks.py`` in the release run of that commit. All
four seeds gave the same networks.

===============  =====  =======  ===============  =====  =======
Net              DCC    Network  Net              DCC    Network
===============  =====  =======  ===============  =====  =======
usb              TDCC9  0        out sclk         RDCC1  5
sdram shifted    TDCC1  1        txa sclk         LDCC4  6
core             TDCC3  2        rx sclk          LDCC1  7
core reset       TDCC0  3        txb sclk         RDCC4  8
sdram            TDCC2  4
===============  =====  =======  ===============  =====  =======

In the silicon RTL the lms clock is a gated copy of the core clock whose
enable alternates, so its rising edges coincide with every second core
edge. No silicon RTL uses a falling edge. Every port between core and lms
carries the lms phase signal in the core domain. The FPGA body of
cell_clkdiv2 is a DCC on the core clock's global with the phase flip-flop
as its enable, and the FPGA body of cell_clkgate is a DCC with its enable.
No unit instantiates cell_clkgate, so the design has no other gated clock.

Netlist Edits
~~~~~~~~~~~~~

Three edits turn the netlist that yosys writes into the one that the flow
places. Each is a script run by make synth, and each has its own check in
make signoff-test. Their effect on the netlist of make synth at commit
20e436b is listed below, in the order in which they run, except for the
replication, whose figures are those of the release 2 netlist with a copy
per branch control.

===========================  =================================  ==========================================  ===========================
Edit                         Script                             Effect                                      Check
===========================  =================================  ==========================================  ===========================
LSR inverter absorption      ``absorb_lsr_inverters.py``        33,954 LSR pins moved from 5 LUT            make signoff-netlist-edit
                                                                inverters onto the core reset's global
                                                                net with LSRMUX INV, the 5 LUT4 removed
Clock enable edit            ``clock_enable_edit.py``           lms DCC removed, 4,069 flip-flops (2,617    make signoff-clock-enable
                                                                with a synchronous reset) and 8 EBR ports
                                                                moved onto the core clock, 30 LUT4 added
Per-branch replication       ``replicate_edit.py``              590 copies of broadcast flip-flops, 6,158   make signoff-replicate
                                                                loads moved, 60 originals deleted
===========================  =================================  ==========================================  ===========================

After the edits the netlist holds 43,063 LUT4, 53,840 flip-flops and one
DCC, against 43,038 LUT4, 53,418 flip-flops and two DCCs as yosys wrote
it. The copies add 422 flip-flops, and the core reset then reaches 34,376
LSR pins.

The clock enable edit clocks the loads of the lms DCC from the core clock,
with the divider's phase flip-flop ANDed into each load's enable and into
each synchronous reset. Asynchronous resets are left as they are. A
flip-flop enabled in this way takes exactly the edges that the DCC would
pass, because the DCC also samples its enable before the rising edge. The
lms flip-flops then share the core clock's global network, and nextpnr
times every path between the two domains as a core path of one period,
hold included. ``scripts/clock_enable_check.py`` checks the edit against
the netlist before it. ``make CLOCK_ENABLE=0`` places the netlist with the
lms clock's DCC instead, on a tenth global network.

nextpnr reports paths between the core clock and a DCC copy of it as
cross-domain paths without checking them. A build with such a copy (the
lms clock under ``CLOCK_ENABLE=0``) constrains it at the core period and
bounds its paths from the routed timing report against one core period,
setup and hold, with the lag of the derived clock taken from section
`Clock Gates and the Divided Clock`_.

The replication gives each branch datapath its own copy of every
flip-flop that drives at least four loads in each of two or more branches
(section `Floorplan`_). A copy has its original's inputs and clock, so it
holds the same value in every cycle.

Crossings
---------

The asynchronous crossings are listed below, each with its synchronizer.
A FIFO row covers both pointers and the words in its memory.

==============================  =================  ================================================================
From                            To                 Crossing
==============================  =================  ================================================================
txa, txb, rx sclk               core               frame FIFO, Gray pointers via cell_sync
link status and error events    core               cell_sync, event toggles, base count held
forwarded clock activity        core               divided toggle via cell_sync
core (credits, epochs, status)  out sclk           held fields, snapshot toggle and run request via cell_sync
core                            out sclk           frame FIFO, Gray pointers via cell_sync
usb                             core               register request toggle, data held stable
core                            usb                register response toggle, data held stable
core, lms, sdram, link resets   usb                RESET_STATUS via cell_sync
core                            sdram              trace FIFO, Gray pointers via cell_sync
core (arm, end, size, count)    sdram              arm and end toggles via cell_sync, fields held
sdram (arm and end echoes)      core               toggles via cell_sync
usb (block address, count)      sdram              request toggle via cell_sync, fields held
sdram (block answer)            usb                answer toggle via cell_sync, result held
sdram                           usb                readout FIFO, Gray pointers via cell_sync
core, sdram, usb resets         each other         trace crossing resets, cell_rstsync per side
core (run request, epoch)       txa, txb, rx sclk  run and epoch levels via cell_sync, epoch held
button, PLL locks, RESET_CTRL   every domain       domain resets, cell_rstsync per domain, lms request via cell_sync
core (PHY start)                link clocks        edge clock stop, divider and gearing resets
core (link test requests)       txa, txb, rx,      test mode level, request and clear toggles via cell_sync,
                                out sclk           request fields held
link sclks (test answers)       core               status levels and answer toggle via cell_sync, answer held
core (memory test request)      sdram              request toggle via cell_sync, fields held
sdram (memory test answer)      core               answer toggle and busy level via cell_sync, result held
==============================  =================  ================================================================

Every routed path from a flip-flop, LUT RAM, EBR or I/O register of one
clock to one of another clock, through any logic, must belong to a row and
meet the bound of its kind, listed below. The clock of a cell is the net at
its clock pin traced back through DCCs, so a DCC copy of the core clock
(the gated clocks, and the lms clock under ``CLOCK_ENABLE=0``) is the core
domain, bounded in section `Clock Gates and the Divided Clock`_. The delay
is taken from the launching clock pin without clock insertion: clock to
output, routed arcs and cell delays. T_launch and T_capture are the periods
the clocks are constrained to, and t_su is the setup time of the capturing
cell.

===================================================  ==================================
Path                                                 Bound
===================================================  ==================================
Gray pointer bit to its first synchronizer flop      min(T_launch, T_capture) - t_su
Spread over the bits of one pointer                  min(T_launch, T_capture) - t_su
Level or toggle into cell_sync                       T_capture - t_su
Held field or FIFO word to its capture flop          L T_launch + N T_capture - t_su
Asynchronous reset assertion                         none, listed with its delay
===================================================  ==================================

Flip-flop clock to Q and setup are the budget figures of section `Clock
Gates and the Divided Clock`_, and a DCC on the path adds its largest delay
from there. Other cell delays and setup times are the slowest corner of the
Trellis speed-8 database that nextpnr-ecp5 reads (LUT 0.18 ns, carry in to
sum 0.35 ns, LUT RAM write clock to output 0.72 ns, EBR clock to output
4.1 ns), and I/O registers take nextpnr's 0.5 ns clock to output and
0.1 ns setup. A level or toggle is held to one capture period, so that its
latency stays within the synchronizer stages that the protocol figures
count. Reset release is timed by nextpnr inside each domain.

A held field changes no later than its toggle and stays until the toggle's
answer has come back. The first synchronizer flop can take a new toggle at
the first capture edge e0 after it changes, however close to that edge, and
cell_sync has two stages, so logic sees the toggle after e1 and loads the
fields at e2. A field must therefore be settled at its capture flop N
capture periods after e0, N being the edges from e0 to the one that takes
the field. L is the number of launch periods by which the sender loads the
fields ahead of the toggle. The toggle's own route is not credited. L and N
are read from the RTL in rtl/shell and rtl/cells and listed below, with the
bound at the constrained clocks (link clocks 7.232 ns).

=================  ================================================  ==  ==  ============
Crossing           Field taken                                       L   N   Bound (ns)
=================  ================================================  ==  ==  ============
register request   reg_we, reg_addr, reg_wdata after req_cross       1   2   57.16
register response  done_err, done_rdata after ack_cross              0   2   33.13
out held fields    fields_sync, one stage ahead of the toggle's      0   1   7.03
                   three (request_sync and snap_toggle_late)
base count         base_sync, read once up_seen has stood for three  1   3   68.07
                   clocks, up_link following base by one
epoch              epoch_sync, taken with epoch_ready, which the     1   0   20.15
                   epoch leads by one core clock
trace arm and end  size mask and end count after req_sync; the end   0   2   16.08
                   count's lead of one core clock is not credited
block request      fill address and count after req_sync             1   2   32.74
block answer       blk_ok and the usb state after ack_sync           1   2   41.27
OUT FIFO word      read at the third edge after the write pointer's  0   3   21.50
                   first stage (two stages and the decoded copy)
link test request  operation, index and dwell after ctrl_sync        1   2   34.61
link test answer   answer word and its status after ans_sync         0   2   40.49
memory test        address, write data and capture state after       1   2   36.43
request            req_sync
memory test        result, error and discard, taken the cycle after  1   3   68.98
answer             ack_sync
=================  ================================================  ==  ==  ============

The frame FIFO words of the receive groups cross inside their EBR, so no
routed path joins the two clocks. Every word and the index of an entry
are written no later than the write clock edge that moves the Gray write
pointer. The read port reads at every core clock, addressed by the next
value of the read pointer, and r_valid first shows an entry with the read
taken at the edge that loads the decoded write pointer. That read comes
two core clocks or more after the first synchronizer edge, so at least
40.69 ns after the last write. A read that meets a write of its entry is
taken only while r_valid is low.

``scripts/crossing_probe.py`` reads the routed JSON back into nextpnr-ecp5
and writes every cell and routed arc. ``scripts/crossing_check.py`` finds
the paths, maps each to a row through ``scripts/crossings.txt`` and writes
the rows with their paths, worst delay, bound and slack, then the reset
assertion paths. A rule names the capturing synchronizer instance
(cell_sync or cell_rstsync), the FIFO memory of OUT, or, for held fields whose
capture registers lose their names in synthesis, the always block of the
launching register. A path in no row or in two fails the check, as does a
rule that matches no path or a row that differs from the table above. The
check also compares its arrival times with nextpnr's detailed report
wherever nextpnr lists an endpoint once, and fails if nextpnr's is later.
make signoff-routed and make signoff-seeds run it after make
signoff-crossings-planted, whose two-clock design must pass clean and fail
both with a flop taken straight across and with a Gray bit placed across
the die from its synchronizer.

The routed figures of the release 2 run of commit 0cd22ca are given below
for each row of the crossing table on the committed seed 5, the seed that
met every clock (make signoff-seeds). Rows of reset assertion give the
longest listed delay instead. Every row of seed 5 is met. The release run
put the OUT PHY's two edge clock stops in no row, because synthesis merged
their flop with the PHY start sequence's busy flag; row 18 now also finds
it by its always block, and the check passes with it on the release's
four routed seeds. The figures of release 1.0 (commit 18a26de, all four
seeds) are in its release record.

====  ==============================  ======  ==========  ==========  ==========
Row   From, to                        Check   Worst (ns)  Bound (ns)  Slack (ns)
====  ==============================  ======  ==========  ==========  ==========
1     link sclks, core                Gray    1.375       7.032       5.657
2     link status, core               level   1.345       20.145      18.800
3     clock activity, core            level   0.978       20.145      19.167
4     core fields, out sclk           held    1.692       7.032       5.340
5     core, out sclk                  Gray    1.488       7.032       5.544
6     usb, core                       level   1.199       20.145      18.946
7     core, usb                       level   0.769       16.466      15.697
8     resets, usb                     level   1.714       16.466      14.752
9     core, sdram                     Gray    1.241       7.938       6.697
10    core arm and end, sdram         level   0.975       7.938       6.963
11    sdram echoes, core              level   1.240       20.145      18.905
12    usb block request, sdram        level   0.783       7.938       7.155
13    sdram block answer, usb         level   0.982       16.466      15.484
14    sdram, usb                      Gray    1.275       7.938       6.663
15    trace crossing resets           reset   2.296       none        listed
16    core run and epoch, link sclks  level   1.780       7.032       5.252
17    lms request                     level   1.363       20.145      18.782
17    domain resets                   reset   9.542       none        listed
18    PHY start, link clocks          reset   4.387       none        listed
====  ==============================  ======  ==========  ==========  ==========

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously by cell_rstsync on the domain's own clock. The board reset
button resets every domain. The host resets a domain alone through
RESET_CTRL (every domain but usb), and the usb domain is reset alone when
PLL C loses lock, which happens when the bridge chip stops its clock. The
sources of each domain's reset, its release and its RESET_STATUS bit are
listed below, as ``rtl/shell/shell_resets.sv`` and the link groups
(``rtl/shell/link_rx_group.sv``, ``rtl/shell/link_tx_group.sv``) build them.

=========  ============================  =================================  ================================
Domain     Asserted by                   Released by                        RESET_STATUS bit
=========  ============================  =================================  ================================
core       button, PLL A unlocked,       core_sync on the core clock, then  0, from core_sync
           RESET_CTRL bit 0              a DCC onto a global network
lms        every core reset source,      u_lms_reset in pim_core on the     1, from lms_sync, a copy on the
           RESET_CTRL bit 1 through      lms clock                          core clock
           lms_request_sync
txa        button, RESET_CTRL bit 2      link_reset_sync on the TXA         2, from the group's own flop on
                                         system clock, phy_reset_sync on    its link clock
                                         the core clock
txb        button, RESET_CTRL bit 3      as txa, TXB system clock           3, as txa
rx         button, RESET_CTRL bit 4      as txa, RX system clock            4, as txa
out        button, PLL B unlocked,       as txa, OUT system clock           5, as txa
           RESET_CTRL bit 5
sdram      button, PLL A unlocked,       sdram_sync on the sdram clock      6, from sdram_sync
           RESET_CTRL bit 6
usb        button, PLL C unlocked        usb_sync on the usb clock          none
=========  ============================  =================================  ================================

The receive groups take no PLL lock, because their clocks are forwarded
from the far end, and a lost forwarded clock is handled by the group's
activity monitor (section `Relock Time`_). The core side of each link
group (the activity monitor and the PHY start sequence) is released by its
own phy_reset_sync on the core clock from the same link-domain reset. The
seven RESET_STATUS bits cross into the usb domain through one two-stage
cell_sync (status_cross in the host bridge).

A core reset also resets the lms domain, because the LMS schedule is
anchored to the sample index that the core reset restarts. The host's lms
request (RESET_CTRL bit 1) passes the two-flop synchronizer
lms_request_sync on the core clock before it asserts, so the lms flops
clear just after a core edge, never in the setup window of a core flop
that reads them. Every other reset asserts asynchronously. A link group's
RESET_STATUS bit comes from a flop of its own, set by the group's reset
and cleared on the first link clock after the release.

The core reset reaches the LSR pins of 34,376 flip-flops in the netlist
that the flow places, so it leaves core_sync through a DCC
(core_reset_buffer) onto a global network like a clock. yosys puts a LUT
inverter in front of the active-low reset, whose output would carry the
whole fan-out on fabric routing, so ``scripts/absorb_lsr_inverters.py``
connects the LSR pins to the global net and inverts it in the slice
(LSRMUX INV, section `Netlist Edits`_). The
link groups' reset synchronizers and RESET_STATUS flops are placed in the
boxes of section `Floorplan`_. While a domain is in reset, every port that
leads into it refuses transfers. The effect of each reset alone is listed
below.

=========  ===========================================================================
Domain     Effect of its reset alone
=========  ===========================================================================
core       Sample index to 0, datapath state, A, H, plan parameters, delays, offsets
           LMS enables, LMS_MU and LMS_C to their reset values (zero), forced
           bypass, command queue and log emptied. The lms domain is reset with it.
           Every receive FIFO is reset as a unit, so each receive group retrains
           under a new epoch. Core register accesses get an error response.
           Trace capture ends and its registers return to their reset values. The
           SDRAM keeps its contents and its refresh, and a block read is served.
lms        The engine's block is discarded and counted, the capture restarts at the
           next slot. The datapath is not affected, and LMS_MU, LMS_C and the
           global enable, which are held in the core domain, keep their values.
txa, txb,  The port's PHY, deframer and FIFO write side reset. The FIFO is reset as a
rx         unit, the group is down (its branches bypass) and retrains under a new
           epoch. The port sends no credit for the group while in reset and reports
           its receiver aligned, so the far end's burst follows the release. The
           branches leave bypass within the relock time (section `Relock Time`_).
out        OUT framer and PHY reset, the far end loses OUT alignment and the
           training rules restore it. The residual frames of that time are lost.
sdram      Trace capture ends (state IDLE, positions cleared) and the trace FIFO is
           reset as a unit. The controller holds CKE low while in reset and while
           the memory test engine steps the capture phase back to MT_PHASE (at
           most 2.6 us), then raises it with NOP and initializes the SDRAM again,
           which takes 200 us without refresh, so the contents are kept.
           The trace configuration registers keep their values. Arm and block reads
           get status 1. A block read in flight is completed with zero words.
usb        The bridge, its byte FIFOs, RESET_CTRL and both halves of the register
           crossing reset, the core half through its own synchronizer. A domain held
           by RESET_CTRL is released. A command in flight gets no reply. A request
           already on the core bus completes there, and the next request waits
           until its acknowledge has been absorbed. While in reset the bridge holds
           RD#, WR# and OE# high and drives no data, and the crossing issues no
           core request. The core, the links and the datapath run on.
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
sample taken at or after the event. A branch in bypass from sample n
triggers at sample n + 1. With P >= 1 the trigger sample is written as the
first of P post-trigger samples, and with P = 0 it is not written and the
sample before it is the last. trig_out is high for seven core cycles from
the trigger. A host stop ends the capture without a trigger, and an arm
during a capture ends it through ENDING and starts a new one, whose first
sample is the first after ARMING. A trigger, stop or event that arrives
while the unit is ARMING is ignored.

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

Replay Conditions
-----------------

The host replays a held trace of one branch through the bit-exact model
and compares the traced residual with the model's, sample for sample. No
register reads the active set A that the LMS updates. The replay therefore
starts at a PLAN_SELECT of the branch inside the trace: a BANK read of the
selected plan after the capture returns A as the select loaded it, and the
model runs its own LMS from the select on. The carriers are traced ahead
of the delay line and an absent sample is traced as zero with no flag, so
the trace must start early enough to fill the delay line and must hold no
absence of the branch.

The streams of branch b that the replay uses are listed below.

==================  =========  ================================================
Source              Stream     Use
==================  =========  ================================================
8 b                 carrier 1  model input, required
8 b + 1             carrier 2  model input, required
8 b + 2             receive    model input, required
8 b + 7             residual   compared from a + 12 to END_INDEX - 10, required
8 b + 3 to 8 b + 5  T0 to T2   compared from a + 5 to END_INDEX - 4 when traced
8 b + 6             estimate   compared from a + 12 to END_INDEX - 6 when traced
==================  =========  ================================================

Here a is the applied index of the select. The basis sample u(n) holds no
sub-sample of the previous plan from a + 5 on, and the estimate holds no
basis sample of it from a + 12 on.

The host reads a snapshot of registers before the arm and another after
the stop. Each holds SAMPLE_INDEX at its start and its end, RESET_STATUS,
LINK_STATUS, LINK_ERR_0 to LINK_ERR_3, LINK_EPOCH, BRANCH_STATUS, LMS_CTRL,
LMS_MU, LMS_C, LMS_STATUS, EST_STATUS, CMD_STATUS and the branch registers
DELAY to EST_LAG, with BRANCH_STATUS read ahead of EST_BRANCH. After the
stop the host also reads the plan table entry and the bank of the active
plan. It drains CMD_LOG and joins each entry with the command it issued
under that sequence number. The trace file holds all of this in its header.

The replay is exact when every condition below holds. The replay command
refuses a trace that breaks any of them and names each one it breaks.

===  ======================================================  ==================================================
No.  Condition                                               Reason
===  ======================================================  ==================================================
1    The snapshot before the arm ends at or before           The snapshots bound the commands and the presence
     START_INDEX, and the one after the stop starts after    of the held samples.
     END_INDEX.
2    Both snapshots show the branch present and out of       An outage of the branch raises a relock request
     bypass, the core and lms domains out of reset and       when run(n) reaches 16 again. An unchanged
     EST_BRANCH bits 2:0 clear. The ended and dropped        EST_BRANCH therefore shows that no outage ended
     counts of EST_BRANCH, LINK_ERR and the epoch of the     between the snapshots, and a branch out of bypass
     branch's transmit group and RX are the same in both.    at the second shows that none still runs.
3    The trigger cause holds neither a bypass entry nor a    The cause bits name no branch, so this condition
     group going down.                                       is conservative.
4    CMD_LOG did not overflow, no command of the branch or   A change outside the log, such as an estimate
     global command is applied during a snapshot, and the    result or a reset, would make the model's state
     first snapshot with the logged commands gives the       differ from the branch's.
     second one's DELAY, PHASE_IM3, PHASE_IM5, PLAN, force
     and LMS enable of the branch, LMS_CTRL, LMS_MU and
     LMS_C.
5    No ESTIMATE of the branch is applied between the        A result changes the delay and the offsets at an
     snapshots.                                              index that the log does not give.
6    The last PLAN_SELECT of the branch before the second    A BANK read returns the set stored at the last
     snapshot lies in the held trace, its plan is active at  select of the plan. A COMMIT loads a shadow set
     the second snapshot, and no COMMIT of the branch        that the replay does not know.
     follows it in the trace.
7    START_INDEX <= a - 5 - D, for every delay D in force    u(n) is formed from the carrier samples n - 10 - D
     from a - 5 on.                                          to n - D.
8    The history n0 - 7 of an LMS block of the branch does   Such a block would capture basis samples of the
     not lie 1 to 4 samples after a.                         previous plan. The block whose window holds a is
                                                             discarded.
===  ======================================================  ==================================================

BYPASS, DELAY, PHASE, LMS_EN, LMS_MU, LMS_C and LMS_CTRL commands applied
in the trace are replayed from their logged indices, so a forced bypass is
replayed exactly. Two faults escape the conditions: a write to the plan
table entry of the selected plan between the select and its read, and a
pulse of the lms domain reset between the snapshots. Each shows as
mismatches, not as a refusal. The conditions were checked on testbench
captures only, never on a board.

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
Initialization               CKE high once the capture phase is back at
                             MT_PHASE after reset, 200 us of NOP, PRECHARGE
                             ALL, eight AUTO REFRESH, MODE REGISTER SET
Refresh                      one AUTO REFRESH every 936 cycles (7.617 us),
                             8,192 rows in 62.4 ms, up to 15 owed
Bursts                       one READ or WRITE a cycle within one row
tRCD, tRP, tRAS, tRC         3, 3, 6 and 8 cycles
tWR, tRFC, tMRD              2, 9 and 2 cycles
===========================  ============================================

Owed refreshes go ahead of every burst, and a write waits until the
last read word is back, so the SDRAM has released DQ first.

Bring-up Tests
==============

The image carries the tests that a board bring-up needs to measure the
margins that the interface budgets assume (section `Interface Timing
Budgets`_): a test pattern on every LVDS data lane with an eye scan of each
receive lane, and a memory test of the trace SDRAM with a scan of the read
capture phase. Both are in the FPGA shell and are driven from registers
(interface document, sections Link Test Registers and Memory Test
Registers). Neither touches the silicon RTL.

Link Test Patterns
------------------

Lane l of every group (l = 0 to 7) carries a pseudo-random binary sequence
of degree 7 with its own feedback taps. The taps are listed in the
interface document, section Link Test Patterns, because the far end sends
and checks the same patterns. Bit b(n) on the wire is the XOR of the
earlier bits b(n - e) for every e of the lane's taps. Lane 0 carries the
common PRBS-7 of x^7 + x^6 + 1. Every sequence has the period 127, and no
two lanes share one, so a checker tells which lane it hears.

The checker of a receive lane works on the bits as they arrive, whatever
the bit slip or word alignment, because each bit is checked against the
seven before it. The check of bit n against taps T is::

    s(n) = b(n) xor (xor of b(n - e) for e in T)

and s(n) = 1 is a check error. The seven bits before n all zero also count
as an error, so a lane stuck at 0 never passes, and a lane stuck at 1
fails every check because every tap set has an even count. A single wrong
bit gives one error in its own check and one in the check of each later
bit that takes it as a tap, so it counts three errors on lanes 0 to 3 and
five on lanes 4 to 7. The exception is a wrong bit that makes or extends a
run of seven zeros, which adds checks of the zero rule: at one to three
bit positions of the period a lane counts eight errors (lanes 0, 1, 4 and
5) or six (lanes 6 and 7), and lanes 2 and 3 count five at one position
and six at another. A bit slip counts one to seven errors and does not lose
lock.

An unlocked checker tries the eight tap sets in turn, its own lane's
first, each on the bits as received and then on the inverted bits, 32
link clocks (128 bits) a try, and locks to the first try that gives 16
clocks running without an error. The inverted bits are the pattern of a
lane whose pair is swapped at P and N, so such a lane locks and is
reported inverted instead of failing every check like a stuck lane.
Every check of the rule above fails on the inverted pattern, because
every tap set has an even count, so the inverted try uses the same check
with its sense inverted, and seven ones before bit n count as the error
that seven zeros are on the bits as received. A full search of the 16
tries takes 512 link clocks. The checkers of a group change tries
together, and the first two clocks of each try are not judged, because a
new try reaches the error flags two clocks later. A checker reports the
lane whose pattern it locked to and whether it was inverted. A sequence of
another lane, inverted or not, leaves a check sequence of period 127 with
at most seven zeros in a row, so a checker never locks to the wrong lane.
Once locked, it counts every error in a saturating 16-bit count, and it
loses lock after 16 clocks running that each hold an error. A loss sets a
sticky flag and the search starts again from the lane's own tap set. The
checkers run only while the link domain is in test mode and hold their
state outside it.

OUT lane l sends lane l's pattern, started from seven ones, for the far
end to check in the same way.

Test Mode
---------

A group enters its test mode when its bit of LT_CTRL is set and leaves it
when the bit is cleared. In test mode the group's port is held as in a
link-domain reset of the group, except that its PHY keeps running and its
lanes keep their delays, or return to their trained taps if training had
not finished. Entering and leaving therefore use the existing
outage and relock path. The group's samples are absent, so every branch
that uses the group is in bypass within 16 samples, the LMS skips it and
its coefficients, delay and phase offsets are held (section `Presence,
Bypass and Relock`_). Leaving releases the port as the end of a
link-domain reset does, so it retrains without the host, and the branches
leave bypass within D + 167 samples for TXA, TXB or RX, followed by a
relock estimate. An OUT test is an OUT outage, so after one of L samples
the bound is D + 280, or D + 134 + (L + 151) / 4 where that is larger and
L is shorter than the far end's silence period (section `Relock Time`_),
up to D + 581.

For a receive group the idle OUT frame carries status bit 2 of the group
(section `Speed Bridge and Idle Frames`_) while the group is in test mode.
The port reports itself aligned in test mode, as it does in reset, so the
far end sends no training burst into it. When the group leaves the test,
the bit clears in the same idle OUT frame as the aligned bit falls or in
an earlier one, never in a later one, so the far end sees the fall and
sends its burst.

For OUT, the port sends 32 idle frames with P4 bit 0 set before the
pattern, so the far end knows that a test follows. A training burst that
is due goes out first, and the 32 frames start again after it, because
the far end ends its check when it aligns on training frames. It then sends the
pattern until the bit of LT_CTRL clears and restarts as after an OUT
link-domain reset, with a training burst. The receive groups hear no idle
OUT frame during the test, which is an OUT outage for the far end.

A receive group's request travels in the idle OUT frames, so the host
puts receive groups in test mode before OUT or in the same LT_CTRL write.
A receive group set while OUT already sends its pattern is never
announced, its lanes never lock, and the far end's silence rule later
sends a training burst into it. With all three receive groups in test the
image hears no idle frame, and its OUT silence burst every 4,096 frames
displaces about 104 samples of OUT data, which the far end sees as an
index gap.

Eye Scan
--------

An eye scan steps the delay of one receive lane of a group in test mode
over its whole range, taps 0 to 127 of 25 ps, and counts the lane's check
errors at each tap over a programmed dwell. Each group has its own scan
engine. At each tap the engine waits ten link clocks after the step and
then counts for LT_DWELL link clocks. The wait covers up to three clocks
of the input cell and the port's input register, the checker's seven-bit
history and its three pipeline registers, so no word sampled at the tap
before is counted (the unit test passes with four clocks of input latency
and fails with five). The count uses the tap set and polarity the lane last
locked to, or the lane's own on the bits as received if it has not locked, and needs no lock, so the checker
in effect relocks at every tap. The lane's own checker neither locks nor
counts during its scan. A tap passes when its count is 0.

The 128 taps span 3.2 ns, about 1.8 bit times, so a lane normally shows
two eyes, and a range from the first to the last passing tap would put
its centre in the closed region between them. The engine therefore keeps
a table of the count at every tap and finds every passing run, a maximal
set of passing taps in a row. It reports the number of runs and the first
tap, length and centre of the longest. On a tie a run that touches neither
tap 0 nor tap 127 wins, then the earlier. The centre is the first tap plus
half the length less one, rounded down. A run that touches either end is
cut by the range, and its centre is not the eye's, so LT_RESULT shows when
the reported run is cut. A whole eye lies inside the range at any skew
only if it is 55 taps (1.375 ns) or shorter, 128 taps less one bit time
of 72.3 taps. An eye of 64 taps that starts at tap -4 shows two cut runs,
taps 0 to 59 and 68 to 127, and the centre reported, 29, lies 1.5 taps
from the eye's. After the
scan the lane is left at that centre, or at its tap before the scan when
no tap passed, and its checker searches again.

The scan moves one lane while the checkers of the others keep running,
and a test lane is never deskewed, so the scan of the lane that training
aligns the other lanes to needs no special case. After the test the port
trains every lane afresh. The tap and frame offset that training chose
for each lane are readable in normal operation (LANE_ALIGN). The frame
offset is the number of bits by which word alignment holds the lane back,
four for each clock of deskew delay plus three less the bit slip, 0 to
35. Lanes with equal offsets arrived together, and a lane whose offset is
larger by one arrived a bit earlier.

The testbench's input cell model (IDDRX2F) returns by default a
pseudo-random bit for a sample whose data edge lies within 225 ps before
or 225 ps after the sampling edge, the setup and hold window of the budget
(section `Interface Timing Budgets`_), and its DELAYF model adds exactly
25 ps a tap with no insertion delay. A lane of the model with a
peak-to-peak jitter J therefore passes over about (1,808 - 450 - J) / 25
taps (54 taps for J = 0), as tb/models/link_eye.py computes per lane.

A scan of 128 taps at the reset dwell of 4,096 link clocks (16,384 bits a
tap) takes 3.8 ms. The eye boundary is found to a bit error ratio of about
6e-5 at that dwell. At the largest LT_DWELL a scan takes 0.97 s and
checks 4.2 million bits a tap, which bounds the ratio near 2.4e-7. A ratio
of 1e-12 needs some 10^12 bits, 30 minutes of one lane, so it is measured
at the chosen tap alone with the lane's error count (LT_LANE) and not by a
scan, which would take 64 hours. In the top-level testbench a scan at the
reset dwell takes some 175 s of simulation, so the tests scan at an
LT_DWELL of 16 (18.5 us a scan, about 1 s of simulation).

Link Test Logic
---------------

Each receive port holds a checker per lane, a scan engine and an answer
block in its link domain (``link_rx_test``). The OUT pattern generator is
in the OUT port's link domain, and the registers are served on the core
clock (``link_test_regs``).

In test mode the group's scan engine owns the delay controls of its
lanes. While idle it holds LOADN high and MOVE low, so the delays stay
where training left them while the port is held. The link domain holds
the port in the clock in which it sees the test bit, the clock in which
the controls pass to the scan engine, so training never reloads a delay
during a test.

A test that starts before training has finished its sweep, or while the
port waits to train, finds the lanes at the sweep's tap or at tap 0, and
MOVE may be high when the controls pass. The scan engine then loads every
lane to tap 0 and steps it up to the tap that LANE_ALIGN reads, which is
the tap of the last training that completed its sweep or of the lane's
last scan. It holds the checkers meanwhile and restarts them, with their
try schedule, ten clocks after the last step. LT_STATUS shows test mode in
effect, and a scan can start, only after that, at most 270 link clocks
(2 us) after the test bit is seen. Leaving test mode ends the restore
without a scan result.

A scan loads its lane to tap 0, steps it up to tap 127 and
then down to its final tap, a tap every two clocks, and writes that tap
into the training's tap register, which LANE_ALIGN reads.

An access to a lane, scan, table or alignment register is a request into
the group's link domain. The core side loads the operation, index and
dwell, toggles the request a clock later and waits for the answer toggle,
which comes with the answer word and an ok bit. The core side answers
status 1 at once when the group's forwarded clock is not active or an
earlier request of the group is unanswered, and after 1,024 core cycles
without an answer. The late answer is absorbed. The bridge counts a core
register access as outstanding until it is acknowledged, so an access
that was never acknowledged would hold every later register access until
a core reset.

A link-domain reset of a receive group resets its checkers, counts, scan
engine and answer block. LT_CTRL is a core register, so the group is in
test mode again two link clocks after the reset ends. A running scan
cleared by the reset leaves its running bit falling with neither valid
nor aborted set, and the core side then reports the scan aborted and
holds the flag until the next scan start or test entry. The reset loads
every lane's delay at tap 0 (DEL_VALUE 0), because training holds LOADN
low in reset and the scan engine takes the controls only when the test
bit is seen again, so LANE_ALIGN reads tap 0 until a scan or training
writes it. A link-domain reset of OUT in test mode restarts its PHY, so
the port sends the reset's training burst and then the 32 announcing
frames again before the pattern. The
answer block refuses a request that it sees within three clocks of the
reset's end without executing it, because the core side's held fields
may be a scan start that the reset has just ended. The checkers lock
again before the PHY restart that follows the reset, which costs a locked
checker a few errors (13 to 16 in a top-level run), so the host clears
the counts after a reset. A core reset clears LT_CTRL, so every group
leaves test mode.

Memory Test
-----------

The memory test engine owns the SDRAM controller while it runs. It tests a
range of MT_LENGTH words from word address MT_BASE with the patterns that
MT_PATTERNS enables, in the order listed below, writing the whole range
and then reading it back for each. Each pattern reads in ascending address
order.

=======  ================  ====================================================
Pattern  Name              Words
=======  ================  ====================================================
0        address walk      the range's first word and each word whose offset from
                           it is a single bit below the length, each written with
                           its own offset and read back after all are written, so
                           a short or open address line aliases two of them
1        address in        every word holds its own address, then its inverse
         address
2        data bus walk     a walking one (bit i of word i modulo 32) then a
                           walking zero
3        PRBS data         PRBS-31 words (x^31 + x^28 + 1), 32 bits a word,
                           from the state 0x7FFFFFFF, the first bit of a word
                           in bit 31. The first bit sent is the first new bit,
                           b(n) = b(n - 31) xor b(n - 28) after the 31 ones of
                           the seed
=======  ================  ====================================================

Every read is compared with the expected word. The engine keeps the first
failing address, its pattern, the expected and the read word, the OR of
every failing difference (a per-bit error mask) and the count of failing
reads. It counts the words it writes and reads and the SDRAM cycles it
takes, from which the host has the bandwidth. A scan keeps the same
fields over all of its steps.

The engine (``rtl/shell/sdram_test.sv``) is a client of the controller
beside the writer and the readout. It takes the controller only when no
capture is armed or running, no block read runs and nothing is in flight,
and holds it until the test ends, so the writer takes no arm and the
readout refuses every block meanwhile. It writes and reads in bursts that
stop at row ends, the address walk in single words. In the unit testbench
a test moves 0.96 to 0.97 words a cycle over ranges of 1,000 words or more.

The engine's registers are served through a request toggle and an answer
toggle between the core and sdram domains. A write of MT_PHASE is
answered once the step and the initialization are done, at most about
400 sdram cycles, well inside the bridge's wait of 4,096 core cycles.
The engine's busy level crosses with the answer and is seen in the core
domain before the answer is given, so an arm that follows an accepted
start is refused. A discard of a held trace is done in the core domain
when the answer of an accepted start comes back.

The resources of the engine are worked out below by group, from the
registers of the RTL. The LUT column is the count of ``make
sdram-test-timing`` (seed 1), in which the engine synthesizes to 873
flip-flops, 1,932 TRELLIS_COMB and 4 LUT RAM cells (the step table). In
the flat synthesis of make synth the design grows by 1,886 LUT4, 16 LUT4
as RAM and 870 flip-flops against commit 9bae566, and by no EBR, which
includes the controller's test port. That flat figure was taken at commit
cf93d4e, before the phase restore after an sdram reset added four
flip-flops to the engine alone.

==================================  ==========  =============================================
Group                               Flip-flops  LUT arithmetic
==================================  ==========  =============================================
Core side and request fields        77          fields and answer registers, state
Decode, configuration, answer       122         20-way read mux of 32 bits (about 220),
                                                range sums of 25 bits (26)
Engine control and burst sizing     181         offset, address, remaining and length
                                                adders (about 60 carry cells)
Data generator                      56          32-bit step of the PRBS, add of address in
                                                address, 4-way select (about 130)
Checker and results                 294         32-bit compare, four 32-bit counters
                                                (64 carry cells), failure capture
Status, scan runs, step table       132         16 x 16 LUT RAM, run tracking
Total                               862         873 flip-flops and 1,932 TRELLIS_COMB measured
==================================  ==========  =============================================

One write and read of 64 MB takes 2^25 cycles of 8.14 ns, 273 ms at one
word a cycle, and the four patterns write and read the range five times
(address in address and the data bus walk twice each), about 1.4 s. The
testbench runs the address walk over the whole range and the other
patterns over bounded ranges, because a full pass would take about 18
hours of top-level simulation.

Read Capture Phase Scan
-----------------------

Every SDRAM I/O register and the controller run on PLL A's CLKOS2, 3.05 ns
after CLKOP, whose copy leaves as the SDRAM clock. The scan steps CLKOS2
with the PLL's dynamic phase adjustment, one eighth of a VCO cycle
(254.3 ps) a step. The phase select is tied to the code of CLKOS2 in the
sysCLOCK PLL/DLL design and usage guide of the device (dynamic phase
adjustment), so no other output, and never CLKOP, which is the PLL's
feedback and gives the core and SDRAM clocks their phase, can be stepped.
As the guide is read, PHASESEL[1:0] codes 00 CLKOS, 01 CLKOS2, 10 CLKOS3
and 11 CLKOP, so the select is tied to 01. A positive step k moves CLKOS2
later, and PHASEDIR is driven for it with the sense that the same guide
gives. The testbench's PLL model must follow both codings, so that a
select or a sense taken the other way fails the scan test in simulation.

Moving CLKOS2 also moves command, address and write data. From the budget
(section `Interface Timing Budgets`_), their setup and hold slacks of
2.79 and 1.45 ns at 3.05 ns hold for a shift from 1.60 to 5.84 ns, so the
scan is limited to the steps k of -5 to +10, shifts of 1.78 to 5.59 ns,
and never reaches a shift at which a command could be mis-sampled. The
read window of the budget, 2.46 to 3.70 ns, lies inside that range, so the
scan sees both of its edges.

At each step the engine runs the data bus walk and the PRBS pattern over
MT_SCAN_LENGTH words from MT_BASE and records whether the step passed and
its count of failing reads. It then reports the passing steps, the number
of passing runs and the first step, length and centre of the longest,
with the rules of section `Eye Scan`_ for ties and the centre. At the end
it returns to the step that was in effect before the scan, so the host
chooses the phase for normal operation and writes it to MT_PHASE.

The step count and MT_PHASE are cleared only at configuration, because
no reset of the design moves the PLL's phase (its RST is tied low). A scan
or MT_PHASE move cut by an sdram reset leaves the PLL at another step, so
when the reset ends the engine steps back to MT_PHASE before the
controller initializes the SDRAM. Otherwise the capture would go on at
the step the reset cut, up to +10, outside the read window of steps -2 to
+2, while MT_PHASE showed the host's choice. The controller comes out of
reset parked with CKE low and no command, and its power-up wait starts
64 cycles after the last step. Writes to the engine get status 1 until
then, while arms are taken and wait for the initialization as after any
sdram reset.

A phase step is taken only with the controller idle and every bank
closed. The engine lets the running burst finish, lets the controller
close its row and pay its owed refreshes, pulses PHASESTEP once for each
step with 16 cycles between pulses, and waits 64 cycles before the
controller goes on. The controller reports itself parked once it is idle
with no refresh owed, and issues no refresh until the engine releases it.
PHASESTEP is idle high and the PLL steps CLKOS2 at its fall, later with
PHASEDIR 0 and earlier with PHASEDIR 1. PHASEDIR is set three cycles
before the fall, and PHASESTEP stays low and high for eight cycles each
(65 ns against the 5 ns of the guide). PHASELOADREG is held high, because
its fall would return CLKOS2 to its static phase behind the step count.
The step in effect is counted by a register without reset, which starts
at 0 from configuration and follows the PLL through every sdram reset. A refresh that falls due meanwhile is owed and paid
first. After the scan and after every MT_PHASE write the controller
initializes the SDRAM again (precharge of every bank, eight refreshes and
the mode register), without the power-up wait, so a mode register that a
fault had changed is set again. A step toward an earlier edge shortens one
cycle of the sdram domain by 254 ps, so every path inside the domain must
meet 7.884 ns (126.84 MHz), not only the clock's period.

Each path between the sdram domain and another clock is an asynchronous
crossing of the table in section `Crossings`_, with its synchronizer and
bound, so it holds at every step. The SDRAM clock itself (CLKOP) drives
only its output cell and the sdram reset synchronizer, whose output
reaches the shifted domain only as an asynchronous reset (rows 15 and
17). A step toward an earlier edge takes 254 ps from one sdram cycle and
so from the bound of any crossing that spans it, against a smallest
routed slack of 6.66 ns on the sdram rows of the release 2 run, and every
phase step is taken with no capture, block read or register request in
flight. The same run met the shifted clock at 174.49 MHz at worst (seed
5), 5.73 ns against 8.14 ns, which leaves 2.15 ns after a shortened
cycle. PHASEDIR and PHASESTEP reach the PLL from registers of the shifted
clock, whose dynamic phase inputs are no clocked sink.

Memories
========

The SRAMs are listed below. Each is a cell wrapper with one-cycle read
latency and a write-through collision rule: a read of the address written
in the same cycle returns the new data.

=================================  ==========  ======================  ========
Memory                             Per         Size                    Ports
=================================  ==========  ======================  ========
Carrier delay line                 carrier     1,127 x 32              1R1W
Coefficient bank                   branch      1,536 x 36              1R1W
Plan table                         branch      256 x 24                1R1W
NCO table                          branch      1,024 x 32              ROM, 2R
LMS capture, double buffered       engine      2 x (L + 7) x 3 x 36    1R1W
                                               and 2 x L x 32
Estimator capture                  estimator   N x 32, 3 (N + W) x 36  1R1W
Estimator prefix energies          estimator   (N + W - 1) x 46        1R1W
Link frame FIFO                    link port   16 x 278, OUT 4 x 278   async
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
(``make trace-ctrl`` at commit 20e436b, 0.9734 words per cycle at both
corners), so the measured margin is 1.86 Gb/s. The top-level
run ``make tb-trace_long`` sustained 1.9663 Gb/s of ten streams for 64.1
ms, over one full refresh period and 3.8 wraps of a 4 MB buffer, with the
trace FIFO at most 261 of 512 entries full and no entry lost
(``runs/release/trace_long.md``).

Link Test Logic
---------------

The link test logic is listed below, each unit synthesized on its own
with synth_ecp5 -nowidelut, a carry cell counted as two LUTs. The unit
figures are those of the units as committed with this table.

===============================  =====  =====  =====  ===  ============================
Unit                             Count  LUT    FF     EBR  Total LUT, FF, EBR
===============================  =====  =====  =====  ===  ============================
Lane checker                     24     98     53     0    2,352, 1,272, 0
Scan engine and count table      3      474    231    1    1,422, 693, 3
Answer block, try schedule and   3      417    131    0    1,251, 393, 0
delay control of a group
Receive group additions (tap     3      28     0      0    84, 0, 0
write, frame offsets, hold)
OUT announcement and pattern     1      147    78     0    147, 78, 0
Link test registers              1      315    240    0    315, 240, 0
Total                                                      5,571, 2,676, 3
===============================  =====  =====  =====  ===  ============================

The answer block's figure is the group's (link_rx_test) less its checkers
and scan engine, flattened, so it takes whatever synthesis merged across
them. The tries on the inverted bits cost 4 LUTs a checker and the cut
run of the scan 14 LUTs. The restore of the lanes after an unfinished
training costs 87 LUTs and 6 flip-flops in each scan engine and 20 LUTs
in each answer block, and is not in the whole-design count below. Every tap set holds tap 7, so a checker's mask
holds taps 1 to 6 only.
A checker's count wraps past 0xFFFF with a full flag and is
read as 0xFFFF from then on, so the saturation is formed once per group
in the answer block. The table takes one EBR per group, of which 128
words of 16 bits are used.

The whole design's make synth at commit 1d139b6 counts 64,674 LUTs (a
carry cell as two), 57,186 flip-flops and 120 EBR against 59,962, 54,642
and 117 at commit 9bae566, which is 4,712 LUTs, 2,544 flip-flops and 3 EBR
more, within 40 LUTs of the sum of the table. Release 2 packed to 64,345
TRELLIS_COMB, so the design with the link test is expected near 69,000
(83 % of the device). No placement of it has been run.

Timed on their own with nextpnr-ecp5 out of context (``make
link-timing``, seed 1, link clock constrained to 184 MHz), the receive
group's test logic (link_rx_test) reaches 184.98 MHz with the inverted
tries and the cut run, the OUT group with
its pattern 236.2 MHz and the registers 175.1 MHz on the core clock. The
longest path of the test logic runs from the scan engine's tap compare to
the enable of its delay controls. The table's EBR output is registered
with no logic between, because the EBR's clock to output of 4.26 ns took
the group's logic to 133 MHz when a multiplexer followed it, and to
157.6 MHz when the answer block shared that register with the lane words.

The receive groups hold their frame FIFOs in EBR and OUT keeps its FIFO
in LUT RAM. In EBR the OUT group reached 171.41 MHz on the link clock,
its longest path running from the EBR output (4.10 ns clock to output)
to the head copy, against 242.01 MHz in LUT RAM. The receive group
(link_rx_group) reaches 191.13 MHz on the link clock and 82.88 MHz on the
core clock, whose longest path runs from the EBR's index output through
the head's index compare to the read address. In the same run the test
logic (link_rx_test) reached 182.18 MHz, short of the 184 MHz of this
check, and the registers 175.13 MHz.

Delay Line
----------

The canceller taps its transmit reference ahead of the radio's transmit
chain, so the passive path includes the transmit chain, the feeder and
antenna round trip and the receive chain. With a digital and converter
latency of 28 us (860 samples, assumed figure) and a feeder of 150 m
(round trip 1.14 us at 0.88 c, 35 samples, assumed figure), the nominal
delay reaches 895 samples, and the search window must still reach 128
samples beyond it, which gives 1,023, so DEPTH = 1,024 in release 1. Release 2 lengthens
the delay line and the window by a tenth for longer feeder runs, to 1,127
samples and 282 lags (section `Release 2`_).

Resources, Pins and Banks
=========================

The resources of the whole design as the flow places it are listed below
against the plan. The plan gives the LUT, RAM and multiplier totals of the
requirements' unit estimates, and the packed column is that of the release
2 run of commit 32b58ea (seed 1, netlist sha1 9325658f6342, with the
netlist edits of section `Netlist Edits`_). Release 1.0 packed to 61,433
TRELLIS_COMB, 53,756 flip-flops and 104 EBR (commit 20e436b).

===================  ========  ==========  ======  ======
Resource             Plan      Packed      Device  Use
===================  ========  ==========  ======  ======
LUT4 and carry       48,900    64,345      83,640  77 %
(TRELLIS_COMB)
Flip-flops           n/a       55,088      83,640  66 %
EBR (DP16KD)         112       117         208     56 %
MULT18X18D           98        102         156     65 %
LUT RAM              n/a       284         10,455  3 %
(TRELLIS_RAMW)
PLL                  3         3           4
CLKDIVF              4         4           4
Global networks      13        9           16
(DCC)
Link I/O registers   n/a       33          224
(IOLOGIC)
SDRAM pin registers  57        57          141
(SIOLOGIC)
I/O pins             116       116         365
LVDS pairs           36        36
===================  ========  ==========  ======  ======

Where the design differs from the unit estimates, the units account for
it as listed below. The synthesized figures are from ``make synth-units``
at commit 32b58ea (release 2; the synthesis inputs are those of the
release runs of da759c1 and 32b58ea), the synthesis of make synth with
every unit kept as a module. A LUT counts as in TRELLIS_COMB, so a carry
cell is two and a LUT RAM cell six.

===============================  =================  =================  ===========
Unit                             Estimate           Synthesized        Difference
                                 LUT, EBR, mult     LUT, EBR, mult     in LUT
===============================  =================  =================  ===========
Link ports (4)                   8,000, 14, 0       9,193, 0, 0        +1,193
Delay lines and basis (4)        8,800, 32, 12      14,840, 24, 20     +6,040
NCO and half-band (4)            8,000, 8, 20       8,380, 8, 16       +380
FIR, coefficients, subtract (4)  9,600, 16, 48      11,784, 60, 48     +2,184
Branch control (4)               none               1,980, 0, 0        +1,980
LMS engine                       4,000, 8, 12       3,076, 4, 12       -924
Estimator                        2,500, 4, 6        6,688, 10, 6       +4,188
Trace capture and SDRAM          4,500, 24, 0       4,256, 3, 0        -244
Host bridge, registers, stager   3,500, 6, 0        1,875, 8, 0        -1,625
Top level, clocks and resets     none               689, 0, 0          +689
Total                            48,900, 112, 98    62,761, 117, 102   +13,861
===============================  =================  =================  ===========

The multipliers come to 98 + 8 - 4 = 102, because the basis generator
takes five multipliers per branch against three and the NCO four against
five (one for the phase product and three for the mixing). The EBR come
to 112 - 14 - 8 + 44 - 4 + 6 - 21 + 2 = 117: the delay lines take three
blocks per carrier, 24 against the estimate's 32 for lines and basis,
and the estimator ten against four for its joint fit and energy
comparison (section `Release 2`_). At commit 20e436b, at release 1.0 sizes, the
same table gave 59,893 LUTs and 104 EBR: the delay lines and basis
14,160 LUTs and 16 EBR, the branch controls 1,790 LUTs and the estimator
4,683 LUTs and 5 EBR. The link ports held their
frame FIFOs in LUT RAM at both commits, and
the FIR group holds 15 blocks per branch because the FPGA body of
cell_sram_1r1w maps every array of 256 bits or more to EBR. Trace capture
keeps its FIFOs in three blocks. The LUT count runs from 48,900 to 62,761
with the units kept apart, to 61,666 in the flat synthesis of make synth,
to 61,691 after the netlist edits, and to
64,345 after nextpnr's packing, which adds 2,654. The estimates have no
branch control or top level, and the basis generator's products and the
estimator's request and register control take most of the rest
(``runs/ooc/branch.md``, ``runs/ooc/estimator_connected.md``).

Release 3 adds the bring-up logic to the shell. ``make synth-units`` at
commit bd40dd8 (the synthesis inputs of b8dde20) gives 70,052 LUTs with
the units kept apart and 68,919 in the flat synthesis, 58,102
flip-flops, 120 EBR and 102 multipliers. The link ports take 14,170 LUTs
and 3 EBR (4,977 LUTs and 3 EBR more than in the table, the link test
logic listed above under Link Test Logic), trace capture with the memory test
6,178 (1,922 more), the host bridge and registers 1,881 and the top level
1,085; every core unit is within 15 LUTs of the table. Packed, the
design takes 72,148 TRELLIS_COMB (86 % of the device).

The receive groups' frame FIFOs take nine EBR each (eight payload banks
and the index) in place of 70 DPR16X4, and OUT keeps its 70 DPR16X4.
With them make synth counts 67,190 LUTs, 312 of them as RAM, 58,102
flip-flops and 147 EBR, and the packing of make pack gives 70,883
TRELLIS_COMB (84 %), 78 TRELLIS_RAMW and 147 DP16KD, against 72,123,
288 and 120 with every FIFO in LUT RAM.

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

``make signoff-constraints`` at commit 20e436b passed on the netlist of
make synth (116 ports, 26 clock constraints), so the pin list below and
the bank plan above agree with the constraints as nextpnr read them. The
ECLK, CLKDIV and PLL sites of the bank plan are those of the packing of
the same netlist (section `Clocks`_), which that check does not compare.

Pin List
--------

The pin of every top-level port is listed below. The table is written by
``scripts/gen_pins.py --doc`` from the Trellis database and pasted here
whenever the plan changes. ``make signoff-constraints`` compares the
site, I/O type and direction of every port, as nextpnr packs them with the
constraints, with this table, the bank plan above and the port list of the
interface document. An inout port must pack bidirectional, its output
enable driven by logic and not by a constant. For LVDS25
ports the complement pin is given as the N pin. The settings are the IOBUF
attributes besides the I/O type.

============  =====  ====  =====  ====  ========  ===================================  =========================================
Port          Dir    Pin   N pin  Bank  Standard  Settings                             Note
============  =====  ====  =====  ====  ========  ===================================  =========================================
txa_clk       in     P6    P7     7     LVDS25    DIFFRESISTOR=100                     forwarded clock, PCLKT7_0
txa_d[0]      in     N6    N7     7     LVDS25    DIFFRESISTOR=100                     lane 0
txa_d[1]      in     N3    N4     7     LVDS25    DIFFRESISTOR=100                     lane 1
txa_d[2]      in     L7    L6     7     LVDS25    DIFFRESISTOR=100                     lane 2
txa_d[3]      in     K6    K7     7     LVDS25    DIFFRESISTOR=100                     lane 3
txa_d[4]      in     K5    L4     7     LVDS25    DIFFRESISTOR=100                     lane 4
txa_d[5]      in     H6    H5     7     LVDS25    DIFFRESISTOR=100                     lane 5
txa_d[6]      in     L2    L3     7     LVDS25    DIFFRESISTOR=100                     lane 6
txa_d[7]      in     J4    K4     7     LVDS25    DIFFRESISTOR=100                     lane 7
rx_clk        in     R7    T7     6     LVDS25    DIFFRESISTOR=100                     forwarded clock, PCLKT6_0
rx_d[0]       in     P5    P4     6     LVDS25    DIFFRESISTOR=100                     lane 0
rx_d[1]       in     R6    T6     6     LVDS25    DIFFRESISTOR=100                     lane 1
rx_d[2]       in     U6    U7     6     LVDS25    DIFFRESISTOR=100                     lane 2
rx_d[3]       in     R4    T5     6     LVDS25    DIFFRESISTOR=100                     lane 3
rx_d[4]       in     T4    U5     6     LVDS25    DIFFRESISTOR=100                     lane 4
rx_d[5]       in     V6    V7     6     LVDS25    DIFFRESISTOR=100                     lane 5
rx_d[6]       in     P2    P3     6     LVDS25    DIFFRESISTOR=100                     lane 6
rx_d[7]       in     R3    T3     6     LVDS25    DIFFRESISTOR=100                     lane 7
txb_clk       in     P27   P26    2     LVDS25    DIFFRESISTOR=100                     forwarded clock, PCLKT2_0
txb_d[0]      in     N27   N26    2     LVDS25    DIFFRESISTOR=100                     lane 0
txb_d[1]      in     N30   N29    2     LVDS25    DIFFRESISTOR=100                     lane 1
txb_d[2]      in     L26   L27    2     LVDS25    DIFFRESISTOR=100                     lane 2
txb_d[3]      in     K27   K26    2     LVDS25    DIFFRESISTOR=100                     lane 3
txb_d[4]      in     K28   L29    2     LVDS25    DIFFRESISTOR=100                     lane 4
txb_d[5]      in     H27   H28    2     LVDS25    DIFFRESISTOR=100                     lane 5
txb_d[6]      in     L31   L30    2     LVDS25    DIFFRESISTOR=100                     lane 6
txb_d[7]      in     J29   K29    2     LVDS25    DIFFRESISTOR=100                     lane 7
out_clk       out    P28   P29    3     LVDS25                                         forwarded clock, PCLKT3_1
out_d[0]      out    R27   T27    3     LVDS25                                         lane 0
out_d[1]      out    R29   T28    3     LVDS25                                         lane 1
out_d[2]      out    P31   P30    3     LVDS25                                         lane 2
out_d[3]      out    N32   P32    3     LVDS25                                         lane 3
out_d[4]      out    R32   T31    3     LVDS25                                         lane 4
out_d[5]      out    T32   U32    3     LVDS25                                         lane 5
out_d[6]      out    Y26   Y27    3     LVDS25                                         lane 6
out_d[7]      out    Y29   W29    3     LVDS25                                         lane 7
ref_clk       in     B3           0     LVCMOS33  PULLMODE=NONE                        PLL A reference, 30.72 MHz, ULC_GPLL1T_IN
usb_clk       in     B29          1     LVCMOS33  PULLMODE=NONE                        PLL C reference, 60 MHz, URC_GPLL1T_IN
sdram_dq[0]   inout  A2           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[1]   inout  A3           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[2]   inout  A4           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[3]   inout  A5           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[4]   inout  D7           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[5]   inout  C7           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[6]   inout  B7           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[7]   inout  A7           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[8]   inout  F8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[9]   inout  E8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[10]  inout  D8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[11]  inout  C8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[12]  inout  B8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[13]  inout  A8           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[14]  inout  F9           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[15]  inout  D9           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[16]  inout  C9           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[17]  inout  A9           0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[18]  inout  F10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[19]  inout  E10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[20]  inout  D10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[21]  inout  C10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[22]  inout  B10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[23]  inout  A10          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[24]  inout  F11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[25]  inout  E11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[26]  inout  D11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[27]  inout  C11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[28]  inout  B11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[29]  inout  A11          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[30]  inout  F13          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dq[31]  inout  D13          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
sdram_dqm[0]  out    C13          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_dqm[1]  out    A13          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_dqm[2]  out    F14          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_dqm[3]  out    E14          0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
usb_d[0]      inout  A30          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[1]      inout  A31          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[2]      inout  A28          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[3]      inout  A29          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[4]      inout  C26          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[5]      inout  D26          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[6]      inout  A26          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_d[7]      inout  B26          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=NONE
usb_rxf_n     in     E25          1     LVCMOS33  PULLMODE=UP
usb_txe_n     in     F25          1     LVCMOS33  PULLMODE=UP
usb_rd_n      out    C25          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
usb_wr_n      out    D25          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
usb_oe_n      out    A25          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
usb_siwu_n    out    B25          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_clk     out    D24          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_cke     out    F24          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_cs_n    out    A24          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_ras_n   out    C24          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_cas_n   out    E23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_we_n    out    F23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_ba[0]   out    C23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_ba[1]   out    D23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[0]    out    A23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[1]    out    B23          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[2]    out    E22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[3]    out    F22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[4]    out    C22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[5]    out    D22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[6]    out    A22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[7]    out    B22          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[8]    out    D20          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[9]    out    F20          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[10]   out    A20          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[11]   out    C20          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
sdram_a[12]   out    E19          1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
rst_btn_n     in     AM28         4     LVCMOS33  PULLMODE=UP
trig_in       in     AM29         4     LVCMOS33  PULLMODE=DOWN
trig_out      out    AL28         4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW
led[0]        out    AK28         4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW
led[1]        out    AK32         4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW
led[2]        out    AJ32         4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW
led[3]        out    AM30         4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW
============  =====  ====  =====  ====  ========  ===================================  =========================================

Floorplan
---------

Place and route keep the timing-critical control together, each branch
datapath apart from the others and the shared units beside the control,
with the regions below. They are set by ``scripts/floorplan.py`` before
placement, in tile columns and rows of the 126 by 95 tile grid.
With the bring-up logic of release 3 the design fills 85 % of the LUT
sites, and with the four branch datapath rows of the table nextpnr's
strict legaliser hung on seven of nine seeds, so those rows apply only
with ``ALAVUS_FLOORPLAN=quadrants`` and the datapaths are free by default
(runs/pnr/2026-12-23-release3-trial). Release 3 has no placement that
meets every clock yet. The receive groups are then placed away from their
pins, and ``ALAVUS_LINKS=boxes`` or ``anchors`` holds them there for
trials, neither of which legalised (runs/pnr/2026-12-24-release3-seeds).
The RX and OUT reset boxes of release 2 (rows 79 to 84, and columns 70
to 75 at rows 63 to 68) lay 55 and 70 tiles from those groups in release
3, and moving them to the rows below took OUT's placed estimate from
73.35 and 81.50 MHz to 137.97 and 183.49 MHz on seeds 1 and 5; the
release 2 boxes stay selectable with ``ALAVUS_RESETS=release2``
(runs/pnr/2026-12-25-release3-resets).

=======================================  ===========  ========  ============================================
Cells                                    Columns      Rows      Reason
=======================================  ===========  ========  ============================================
Branch controls, stager, register file,  42 to 83     28 to 65  command compare and bypass rule feed the
LMS scheduler, sample counters                                  LMS scheduler in the tick cycle, and the
                                                                sample index reaches every command compare
Branch 0 control and its copies          42 to 62     28 to 46  quarter of the control box on the side of
                                                                its branch quadrant
Branch 1 control and its copies          42 to 62     47 to 65  as branch 0
Branch 2 control and its copies          63 to 83     28 to 46  as branch 0
Branch 3 control and its copies          63 to 83     47 to 65  as branch 0
LMS engine and estimator logic           32 to 94     20 to 74  read all four branches
LMS, estimator and stager multipliers    40 to 86     22 to 46  DSP row 34 and EBR rows 22 and 46 at the
and RAMs                                                        centre (39 EBR sites for 22 blocks)
Branch 0 datapath                        1 to 62      1 to 47   beside TXA, bank 7
Branch 1 datapath                        1 to 62      48 to 94  beside RX, bank 6
Branch 2 datapath                        64 to 125    1 to 47   beside TXB, bank 2
Branch 3 datapath                        64 to 125    48 to 94  beside OUT, bank 3
Branch 0 multipliers and RAMs            1 to 39      1 to 47   outer sites of DSP rows 10 and 34, EBR
                                                                rows 22 and 46
Branch 2 multipliers and RAMs            87 to 125    1 to 47   as branch 0, on the right
Trace writer and SDRAM controller        30 to 95     1 to 12   between SDRAM banks 0 and 1
TXA group reset synchronizer and         9 to 14      22 to 27  middle of the group's logic, which spreads
RESET_STATUS flop                                               from bank 7 to its FIFO near the centre
TXB group, the same                      111 to 116   29 to 34  as TXA, from bank 2
RX group, the same                       10 to 15     22 to 27  middle of the group's release 3 placement,
                                                                above bank 6
OUT group, the same                      116 to 121   40 to 45  middle of the group's release 3 placement,
                                                                along bank 3
=======================================  ===========  ========  ============================================

Synthesis names much of a branch control's logic after the branch, so
each control's quarter takes every flip-flop and carry chain whose source
is pim_br_ctrl.sv and whose name carries the branch, as well as the cells
named after the control, and the control's own copies of broadcast
flip-flops (section `Netlist Edits`_). With the chains in the branch
quadrant, the command compare read the branch copy of the sample index at
the quadrant's edge (runs/pnr/2026-12-23-release2-estimator). With the
four controls sharing the whole control box, one control's command
compare, delay select and bypass compare lay at opposite sides of the box,
and the control path from the sample index into the LMS scheduler missed
the core clock on three seeds of the release run of commit 0cd22ca
(runs/pnr/2026-12-23-release2-hub). nextpnr's static placer spreads the
cells without their regions and its legaliser then searches for sites in
each cell's region around the spread position, so boxes that disagree with
the spread placement leave it without a legal placement: boxes of 13 and
14 tiles square found none on any of eight runs, and quarters widened by
four tiles into the branch quadrants none on the one seed that ended in
50 minutes (runs/pnr/2026-12-23-control-boxes). The quarters found none on
seeds 3 and 5 until each control was anchored in its quarter: before
placement the floorplan binds each control's copies of broadcast
flip-flops (the flip-flops whose data input is not a LUT's, about 66 per
control), one to a slice, on the sites nearest the quarter's centre
(columns 52 and 73, rows 37 and 56). The static placer holds bound cells
still while it spreads, so the copies draw their loads, and through them
the control, into the quarter before the legaliser runs, and the annealer
may still move them, since they are bound weakly. With the anchors every
seed legalised; anchored 6 tiles from the box centre instead, three of
four seeds were still in the legaliser after 29 minutes, and nextpnr's
HeAP placer found no legal placement on any seed without anchors
(runs/pnr/2026-12-23-control-anchors). A copy whose data input is a
LUT's may be packed with that LUT, and binding it alone stopped the
annealer on an assertion, so those copies stay free. The multipliers and RAMs of
branches 1 and 3 stay in their quadrants,
whose DSP row 58 and EBR rows 70 and 82 no shared unit uses. Without the
site regions the LMS engine and the estimator take whatever DSP and EBR
sites the branches leave and spread across the die. The link groups and
the core side of trace capture have no region, except for each group's
reset synchronizer, the inverter after it and its RESET_STATUS flop. Left
free, these followed the host's reset request to the top of the die, and
the group's reset route from there to its bank (5.7 ns in seed 4 of
``runs/pnr/2026-12-22-clock-enable-default``) set the RX group's Fmax. The boxes are at the point that minimizes the longest
distance to the group's reset loads in three routed seeds, so no reset
route spans more than about 50 tiles.

The control and shared boxes hold about 1.6 times the area that their
cells fill at the placer's 70 % target density. The die centre carries
the traffic between the branches and the shared units, and with boxes
filled to that density (34 by 30 and 51 by 43 tiles) the control box
routed at 90 % wire use and the router needed over 13,000 s. With the
present boxes seed 5 routed in 2,302 s (``runs/pnr/2026-12-22-wide-boxes``),
the four seeds of the release run of commit 18a26de in 1,240 to
1,690 s of routing each, and those of release 2 (commit 32b58ea, with the
control quarters) in 1,824 to 2,924 s beside the release's simulations.
The placement of the committed seed 1 is
``runs/pnr/2026-12-23-control-anchors/placement_s1.png``, equal to seed 1
of that release run.

Before placement, ``scripts/replicate_edit.py`` copies each flip-flop that
drives at least four loads in each of two or more load groups, once per
group, and moves the group's loads to its copy. A group is one branch
datapath or one branch control (cells named after the control, and
flip-flops and carry chains whose source is pim_br_ctrl.sv and whose name
carries the branch, as the floorplan takes them), so a control's copies
sit in its quarter of the control box. Loads outside the branches stay on
the original, which is deleted when none are left. The sample index, the
slot phase, the sample strobe, the staged command fields, the register bus
address and the LMS delta bus are copied this way, 590 copies (324 for
the datapaths, 266 for the controls, of which 128 of the sample index and
128 of the staged command index) with 6,158 loads moved and 60 originals
deleted at release 2 (322, 4,107 and 58 while the controls shared the
original, and 479, 5,564 and 57 at commit 20e436b, when the controls'
flip-flops and chains named after their branch took the branch copies). Their single nets had run from
the control box to all four quadrants and were the most congested nets in
routing. A copy has its original's inputs, so it holds the same value in
every cycle, and ``make signoff-replicate`` checks this for every copy
and every moved load. The routed results of the floorplan are in the run
records.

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

Clock Gates and the Divided Clock
---------------------------------

The lms clock and every gated clock leave a DCC whose input is the core
clock's own global net, so they lag the core clock by one DCC and the hop
to it. nextpnr 0.11 gives every arc of a global net 0 ns, treats these
clocks as unrelated to the core clock, and times no DCC enable. Their
crossings and enables are therefore bounded by ``scripts/clock_bounds.py``
from the routed data delays (``--detailed-timing-report``), the routed
clock arcs read back by ``scripts/clock_probe.py``, and the figures below.

================================================  ===============
Item                                              Value
================================================  ===============
Core clock period                                 20.345 ns
Flip-flop clock to Q, nextpnr model               0.33 to 0.40 ns
Flip-flop setup and hold (A)                      0.2 and 0.2 ns
Primary clock insertion, DCC to flip-flop (A)     0 to 4.0 ns
Skew between sinks of one primary clock (A)       0.3 ns
DCC delay, CLKI to CLKO (A)                       0 to 0.6 ns
DCC enable setup before the CLKI rising edge (A)  0.5 ns
DCC enable hold after the CLKI rising edge (A)    0.5 ns
================================================  ===============

The lag of a derived clock at its flip-flops runs from the routed lag
less the skew to the routed lag plus the largest DCC delay and the skew.
A path into a derived domain must arrive after its hold time plus the
largest lag, and within one period plus the smallest lag less its setup
time. A path out of a derived domain is bounded the other way round. The
DCC enable is launched by a core flip-flop, whose clock arrives after the
insertion delay of its global while the DCC input does not, and must
change no earlier than the enable hold and no later than the enable setup
around the next CLKI rising edge. An enable that does not come straight
from a flip-flop fails the check, because its logic is not timed. A DCC
fed from the core clock's global that is not named as a derived clock
also fails the check. With the clock enable edit the complete design has
no such DCC.

The placed design uses nine DCCs, one per global network (ten without the
clock enable edit). Only networks 0 to 7 reach LSR, LUT and EBR clock
pins, and four of the nets need them (clk_core, clk_usb, clk_sdram_shift
and the core reset; without the edit also the lms clock).
nextpnr 0.11.1 hands out the networks in its own order and leaves a DCC
unrouted, with no message, once those eight are taken, so
``scripts/global_order.py`` gives the nets with such loads to the first
DCCs in that order before routing and stops the run otherwise.

Model Figures
=============

.. The figures below come from the model runs in runs/model/, written by
   make model-figures in the release run of commit 0cd22ca, and
   65c4d26 (causes of the path change).

The suppression figures come from the model, never from RTL runs. Each
scenario has two noncontiguous noise-like carriers per branch at 30.72
MS/s, a PIM source in the Parallel Hammerstein form of the thesis, Section
2.2 (orders 3 and 5 with memory) at -40 dBFS in the receive channel, with
coefficients that drift by 10 % in amplitude and 0.25 rad in phase over
2^20 samples, a passive delay with a fractional part, a phase and receive
noise at -80 dBFS. The estimates are requested at sample 2,048 and share
the estimator, so branch b converges from zero coefficients with LMS_MU =
0xFFFF (section `Step Size`_) from sample 18,496 + 16,384 b on. The
passive delays are 985 samples plus a fraction of 1/8 to 7/8, release 2's
nominal delay (section `Release 2`_). Convergence is taken to end at sample 917,504. The
figure is the PIM power over the residual PIM power in the receive
channel from there to the end of the 1,310,720-sample run, with the worst
of its 24 windows of 16,384 samples after it. Each run record gives its
command, seeds and commit.

The smallest figure of the four branches per plan is listed below.

===========  ==============================  ===========  ============  ===================
Plan         Terms in the receive channel    Fixed point  Worst window  Fixed minus float
===========  ==============================  ===========  ============  ===================
im3          T0, T1                          31.8 dB      29.8 dB       -0.06 dB or better
im5          T2                              37.6 dB      35.1 dB       -0.12 dB or better
im3im5       T0, T1, T2 (three NCO words)    33.3 dB      31.7 dB       -0.13 dB or better
===========  ==============================  ===========  ============  ===================

Every branch of every plan meets the 25 dB target over the span and in
every window, and the fixed-point model stays within 0.5 dB of the
floating-point twin. In these runs every window from sample 786,432 on
meets 25 dB. With T1 plain (R = 0) the im3 plan gives 28.4 dB over the
span and 24.8 dB in its worst window, and im3im5 26.6 dB in its worst
window.

With both carriers stepped by -6, -3, -1 or +3 dB at sample 458,752 and
R kept at the first level, every window after convergence meets 25 dB: at
least 27.1 dB on im3 (+3 dB step) and 30.8 dB on im3im5. R written for
the new level brings no consistent gain, and the plain T1 misses on im3 at
-1 dB (24.9 dB). At -6 dB the fixed-point model trails the float twin by
up to 0.46 dB, probably because the gains stay set for the first level.

With the PIM drifting four times faster, the im3 plan gives 27.4 dB or
more over the span and 24.5 to 29.0 dB in its worst windows (23.5 to 25.2
dB with T1 plain), so branch 0 misses 25 dB in one window by 0.5 dB.
im3im5 gives 25.5 to 29.1 dB in its worst windows. With the LMS stopped
at the start of the measurement both plans fall to 14.7 to 15.6 dB or
less over the span, so tracking is what holds the figure. The step records repeat the case at
LMS_MU 0x8000, 0xE000 and 0xFFFF, and section `Step Size`_ gives the
cause of the miss.

The first draft of the LMS scaling and an estimator that placed the peak
at FIR tap 0 missed both targets, with 21.7 dB on im3, 14.5 dB on im5 and
fixed point up to 15.8 dB below float. Those runs are kept in the records
as the variant plan.

The review cases of the plan are shown by the runs listed below.

===========================================  ======================================================
Case                                         Figure
===========================================  ======================================================
Plan with T2 only                            locks on T2 at the right delay; after a no-lock result
                                             the delay, offsets and coefficients are held, the
                                             branch leaves bypass at once and the retry 4,096
                                             samples later locks again
Return to a plan after 1,008 samples         50.6 dB before, 50.5 dB after; a phase accumulator
                                             would give -6.0 dB
IM3 and IM5 in band, path one sample longer  IM3 48.4 dB and IM5 26.3 dB after the estimate with
                                             separate offsets; with one common offset IM5 is
                                             -4.6 dB, worse than bypass
===========================================  ======================================================

The path change of section `Recovery after a Path Change`_ is recorded
over 32 seeds of branch 2's PIM source on which the estimator's method was
chosen and 64 further seeds first run with the method fixed, with the case
and commands of the top-level test run in the model alone, at DEPTH 1,127
and W 282. Its figures over R + 1 to R + 2,048 are listed below.

=========================================  ===============  ===============  ============  ============
Run                                        32 seeds         64 seeds         Seed 208      Seed 202
=========================================  ===============  ===============  ============  ============
Held coefficients realigned exactly        20.2 to 24.1 dB  20.9 to 25.8 dB  22.4 dB       23.2 dB
Estimate, LMS running                      17.6 to 24.5 dB  17.9 to 25.9 dB  21.7 dB       21.1 dB
Estimate, R = 0 in the plan tables         not run          not run          not run       15.7 dB
=========================================  ===============  ===============  ============  ============

Seeds 208 and 202 are the cases of the two top-level tests. The estimate
misses the 20 dB of the specification in 6 of the 32 seeds and in 8 of the
64, by up to 2.4 dB, for the causes given in section `Recovery after a
Path Change`_ (``runs/model/path_causes.md`` for the comparison of the
rules). The row with R = 0 is the case as the estimator cases wrote their
plan tables before. The branch then ran the plain T1 on coefficients
fitted for the orthogonalized T1 and gave 13.7 dB before the change, so it
missed both rows of the specification.

After the result the LMS takes up the fractional delay. At the LMS_MU of
the suppression figures (0xFFFF), every span from R + 16,385 on meets 25
dB in 8 of 8 seeds (runs of 151,552 samples). At the CI cases' 0x4000,
four of the eight still miss 25 dB between R + 32,769 and the end of the
run. These longer runs are other realizations of the same seeds, and in
four of them (seeds 204, 205, 207 and 208) the span R + 1 to R + 2,048 is
below 20 dB at 0x4000 (17.8 to 19.9 dB). Their causes are not separated.

Protocol Model
==============

The credit and relock protocol was model-checked in Murphi (rumur)
before its RTL was finished, with ``make model`` (``formal/credit_relock.m``).
The model holds one receive group with its far end, the receive FIFO and
its read side, the OUT link back to the far end, both receivers with their
training rules, and links that lose frames, corrupt them (the receiver
retrains) and lose their clock. A message that a state does not expect is
an error. The model checks that no FIFO overflows, that no sample is lost
or taken twice, that order is kept, that no old-epoch sample is taken,
that an epoch has at most one up period that the core has seen, that every
frame written to the FIFO is newer than those written before it in the
same epoch, and that the group delivers again once faults stop (rumur's
liveness, which is reachability from every state and not a bound on
recovery time).

A retrain before the far end's echo keeps the epoch, so one epoch can span
several alignments. The model covers that case: a cover property requires
a sample to be taken in an epoch that was kept over a realignment, and the
passing run reaches it. The port writes to its FIFO only in UP, and UP is
reached at most once per epoch unless a link-domain reset cut the first up
period before the core saw it (section `Credits and Epochs`_). The model
lets a link reset cut any up period before the core has sent the rebased
credit or taken a sample, which covers the RTL's window of two core
cycles and one link clock, and a second cover property requires a sample
to be taken in an epoch with such a cut. The frames accepted in a kept epoch all follow its
echo, and their order is held by the port's index check and by the far
end's rule never to resume backwards within an epoch, which the write
check confirms over the cut. The time the case takes is bounded in section
`Relock Time`_ and measured by the testbench, which the model does not do.

The run record is ``runs/murphi/README.md``. The first runs found four
faults in the protocol of the plan, and the relock-time measurement a
fifth, each fixed as listed below. Each of P1 to P4 has a model variant
that removes its fix, and each variant fails. P5 is a matter of time,
which the model does not have, so its fix is covered by the relock-time
check of ``tb-kept_epoch`` and ``tb-cex_credit_tail_loss``. Two further
variants show the new checks failing: a port that keeps its epoch on every
alignment has a second up period in one epoch, and a port without its
index check, fed by a far end that resumes on every idle OUT frame, writes
a frame out of order. Two more cover the cut up period: a far end that
resumes at the core index after every burst, even when ahead, writes a
frame twice across a cut, and a model without the cut never reaches its
cover.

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
P5     A retrain before the echo keeps the epoch, so the far end     The far end resumes at the core index
       does not resume and catches up through stale drops, four      after every burst, never backwards.
       samples of lag per sample, past the relock time.
=====  ============================================================  =========================================

The model is cut down to stay under five minutes: a FIFO of two frames,
credits modulo 4, an epoch modulo 2, two frames in flight towards the core
and one on OUT. It leaves out the other two receive groups and their
sharing of OUT, OUT data frames, the length of a training burst and the
steps of alignment, CRC escapes, the 22-bit index wrap (the far end must
stay within 2^21 samples of the core), single-domain resets other than
as a lost clock, and time: the port's restart hold, its status report
while it is held or in reset, and the relock time, which the testbench
checks. A larger model (credits modulo 8, epoch modulo 4) passed
its safety checks over 124.6 million states, and its liveness pass did not
finish within five minutes. Every counterexample is a test case in
``tests/cases/cex_*.inject``, and the retrain before the echo has its own
directed test (``tb-kept_epoch``).

Release 2
=========

Release 2 lengthens each carrier delay line and the alignment search
window by a tenth, for longer feeder runs, and closes the design again.
DEPTH and W are parameters of the RTL and of the model, no block assumes a
power of two for DEPTH, and release 2 is the default build. Release 1's
sizes stay buildable for the unit tests of the delay line and the
estimator.

Sizes
-----

Release 1 sized the delay line for a nominal passive delay of 895 samples
with 128 lags of search beyond it (section `Delay Line`_). A passive
delay longer by a tenth is 984.5 samples, rounded up to 985. That is a
feeder round trip of 125 samples instead of 35, 4.07 us or a feeder of
about 537 m at 0.88 c, against 150 m in release 1. The line grows by the
same tenth, from 1,024 to 1,126.4 samples, so DEPTH = 1,127, and the
window from 256 to 281.6 lags, which is rounded to the even W = 282. The
window covers the new delays Dnom - 141 to Dnom + 140, so the nominal
delay of 985 is searched up to 1,125 within the line, and the largest
nominal delay with an unclipped window is 986. The sizes are listed below.

==============================  ===========  ===========
Item                            Release 1    Release 2
==============================  ===========  ===========
DEPTH, delays                   1,024, 0 to  1,127, 0 to
                                1,023        1,126
W, lags per estimate            256          282
Nominal delays with an          125 to 896   138 to 986
unclipped window
Window start D0                 0 to 771     0 to 848
Lag k' = D0 - D + j             -1,023 to    -1,126 to
                                1,026        1,129
Capture lead n0 - g             1,027        1,130
Delay field                     10 bits      11 bits
Lag field (EST_LAG)             12 bits      12 bits
==============================  ===========  ===========

The window start is D0 = min(max(Dnom - 138, 0), 848), and the result
delay D_new = min(max(D + k* - 3, 0), 1,126) = min(max(D0 + j - 3, 0),
1,126) (section `Measurement`_). A window at D0 = 0 gives new delays from
0, with the three lowest lags clipped to 0, and a window at D0 = 848 gives
new delays up to 1,126 at its last lag, so a relock of a branch at D =
1,126 finds its peak at k* = 3 and keeps the delay. D0 + j - 3 never
exceeds 1,126, and the upper clip is kept as a guard. The window was
placed at min(max(Dnom - W/2, 0), DEPTH - W) up to commit 9f70aaf, which
left the delays 1,124 to 1,126 beyond its reach.

Delay Lines
-----------

Each carrier's line holds 1,127 words of 32 bits in three 512 x 36
blocks, 1,536 words of which 409 are never written. The write pointer
counts 0 to 1,126 and wraps to 0, and the read address is the write
pointer minus D, plus 1,127 when the difference is negative, so the ring
never uses the unwritten words and needs no power of two. Both addresses
cross the block boundaries at 512 and 1,024, and the wrap from 1,126 to 0
is a step from the third block to the first. A delay of 0 reads the word
written in the same sample period, as in release 1, and a delay of 1,126
reads the oldest word of the ring. The four branches take 24 blocks
against 16 in release 1.

Estimator
---------

The estimator captures N = 512 receive samples and N + W - 1 = 793 rows of
the reference terms, against 767 in release 1. The rows fit the 1,024 rows
of its block memories at both sizes, so the window adds no block. The
joint fit of release 2 widens the capture to three terms and adds the
prefix memory of reference energies, ten blocks in all against five
(section `Measurement`_). Capture starts at n0
= g + DEPTH + 3 = g + 1,130 (the lead derived in section `Requests and
Grants`_), and the last captured sample is at most g + 2 DEPTH + N + 1 =
g + 2,767. The correlation over 282 lags takes longer in proportion to the
lags. The result index stays R = g + 16,384, so the computation must end
before it at release 2's sizes with margin. The measured times from grant
to the end of the computation are given in section `Delay and Phase
Estimator`_ for both sizes.

Requests, grants, the retry at R + 4,096 and the cancel rules do not
depend on DEPTH. An estimate that meets a relock request and a retry of
two other branches runs alone, each of them is granted after the running
estimate ends, and each grant then waits at most two result periods, so a
request is still granted within 3 x 16,384 samples.

Relock and Refill
-----------------

After a link error the branch enters bypass within 16 samples whatever
its delay, because absence acts on the first sample tick after the core
sees the error. It leaves bypass once run(n) reaches D + 16, so the
refill term of the relock bound (section `Relock Time`_) grows with D. A
branch at D = 1,126 leaves bypass within D + 167 = 1,293 samples of the
error. The relock request is raised at run(n) = 16, and its capture
starts DEPTH + 3 samples after its grant, after the delay line is full again
for every lag that the window can place at the passive delay.

Registers and Commands
----------------------

Every register, command field and run record that carries a delay or a
lag has the width of release 2 (table in section `Sizes`_). DELAY, the
branch's current delay, is read as bits 10:0. EST_LAG is sign-extended
from 12 bits. The DATA0 of a DELAY or ESTIMATE command is a 32-bit
unsigned value, and any value of DEPTH or more is clipped to DEPTH - 1
(1,126), so that a delay too large for the line is never wrapped into a
small one. In release 1 the delay kept the low ten bits of DATA0, so
1,024 became 0. The trace streams carry no delay or lag field.

Closure
-------

The release run of commit 32b58ea placed release 2 with four changes of
the floorplan (section `Floorplan`_): the shared units' EBR region takes
the centre stretch of EBR row 22 as well as row 46, the branch controls'
carry chains are held with their flip-flops, each branch control has its
own quarter of the control box with its own copies of the sample index
and the staged command index, and those copies are bound around the
quarter's centre before placement. Every seed meets every clock, hold
included: the core clock at 53.39 MHz on the committed seed 1 and at
55.11, 55.00 and 55.47 MHz on seeds 3, 4 and 5, and every other clock
with at least 21 % of margin (TXA on seed 3, 167.95 MHz)
(runs/release/2026-12-23-release-32b58ea.md). The release run of commit
0cd22ca, with the four controls sharing the control box, met the core
clock on seed 5 only (50.02 MHz against 48.87, 45.55 and 47.83), and that
of da759c1, with the quarters but no anchors, found no legal placement on
seeds 3 and 5.

Resources
---------

The delay lines take 24 EBR against 16, and the estimator's joint fit
and energy comparison take 10 against 5 (section `Delay and Phase
Estimator`_), so the design needs 104 + 8 + 5 = 117 EBR against the plan's
112, 56 % of the device's 208 (section `Resources, Pins and Banks`_). The
shared units' 22 blocks no longer fit the 20 sites of the centre stretch
of EBR row 46, so their region takes the centre stretch of row 22 as well
(section `Floorplan`_). The read multiplexer of three blocks and the wider counters and compares
add about 170 LUTs per branch (``synth_ecp5`` of pim_br_delay.sv at both
depths: 991 LUT4 and 149 CCU2C at 1,024, 1,147 and 158 at 1,127), about
700 for the design.
