.. ----------------------------------------------------------------------------
.. bench_guide.rst : bench use of the image through alavus-host
.. ----------------------------------------------------------------------------

=============================
alavus-pim bench guide
=============================

.. sectnum::

.. contents::
   :depth: 1

Bench Tool
==========

The bench drives the image through its USB bridge with the command line
``alavus-host``, the entry point of the Python package ``alavus_host`` in
the folder ``host``. Every command is also a call of the package's
``Bench`` class, so a bench script and the command line share one code
path. The package speaks the host protocol of the interface document
(section Host Protocol) over a transport, which carries bytes to the
bridge and back. Two transports exist, selected by the device address
listed below.

=========================  ==========================================================
Device address             Transport
=========================  ==========================================================
``ftdi://ftdi:232h/1``     the board's USB bridge chip in synchronous 245 FIFO mode,
                           through pyftdi (any pyftdi URL of the chip can be given)
``sim:<folder>``           the host port of the top-level testbench, running as a
                           process that ``alavus-host sim start`` started in that folder
=========================  ==========================================================

The address is given with ``--device`` or in the variable
``ALAVUS_DEVICE``. The simulated board is the top-level testbench built
with its FT245 chip model on a Unix socket instead of a script. It runs
the RTL of the image with the far-end link models and the SDRAM model, and
its far end sends the carriers and the receive signal of the model's
``ci_short`` scenario, with PIM on every branch. It runs on while the
host waits, as a board does, but some 400,000 times slower: one
simulated millisecond (30,720 samples) took about six and a half minutes
in the bench session of ``make bench-sim``.

``make bench-guide-check`` runs every command of this guide in order on
the simulated board from a clean clone, and the outputs shown are excerpts
of such a run. Indices and measured values differ a little from run to
run, because the simulated board runs on while the host computes. On a
board the same commands apply, with the device address
of the bridge chip and the board's own frequencies, levels and delays.

Set-up
======

The package is installed in editable mode into a virtual environment
that sees the system's NumPy and pyftdi. It finds the repository's
``model`` package beside its own folder, so it stays in the checkout.

::

    $ python3 -m venv --system-site-packages .venv
    $ . .venv/bin/activate
    $ pip install -e host

On a bench computer the bridge chip must be reachable by pyftdi (a udev
rule for its vendor and product IDs on Linux), and pyftdi is installed
from PyPI by the same ``pip install``. The simulated board and its
far-end stimulus are built by make, and the board is started in a run
folder of its own.

::

    $ make bench-sim-build bench-case
    $ alavus-host sim start --dir build/bench/guide --case build/bench/case
    $ export ALAVUS_DEVICE=sim:build/bench/guide

The simulation stops when ``alavus-host sim stop`` is given, and then
reports the testbench's verdict, which covers the bus protocol of the
bridge chip, the SDRAM timing checks and the link checks of the whole
session (section `Ending a Session`_).

Power-on and Identification
===========================

Identification
--------------

After configuration the host first identifies the image. The tool reads
ID, VERSION, CONFIG0, CONFIG1 and BUILD_ID and refuses an image whose ID,
version or sizes it does not know, because the register map, the plan
rules and the replay all depend on them.

::

    $ alavus-host identify

::

    item               value
    -----------------  -----------------------
    ID                 0x50494D31
    VERSION            0x00030000 (3.0.0)
    BUILD_ID           0xCD51EEA9
    delay line depth   1127
    estimator window   282 lags

BUILD_ID names the sources that synthesis read, so it identifies the
bitstream against a checkout (specification, section Identification).

Status
------

The status command reads the domain resets, the links, the branches, the
LMS, the estimator, the command queue and the trace unit in one pipelined
batch and prints them as tables.

::

    $ alavus-host status

After power-on every link group must show its clock and ``up``, and every
branch must be present and in bypass with its force bit set, because a
core reset forces bypass and clears every LMS enable. A group that stays
in training points to the link bring-up of the next section.

Link Bring-up
=============

The bring-up tests of the links and the SDRAM are run before the branches
start: a group in test mode puts its branches in bypass, and a memory
test overwrites a held trace.

Training chooses each receive lane's delay tap and frame offset, which
the ``align`` command reads for all 24 lanes.

::

    $ alavus-host align

::

    lane  delay tap  delay ps  eye found  frame offset bits
    ----  ---------  --------  ---------  -----------------
    TXA0  61         1525      yes        4
    TXA1  60         1500      yes        3
    TXB0  86         2150      yes        1
    RX0   62         1550      yes        3

A group in test mode carries the test pattern of each lane instead of
frames (interface document, section Link Test Patterns). Its branches
bypass within 16 samples and hold their coefficients, and leaving the
test retrains the group and relocks the branches without the host.

::

    $ alavus-host linktest enter --groups TXA
    $ alavus-host linktest lanes --groups TXA

::

    lane  locked  pattern heard  inverted  errors  lock lost
    ----  ------  -------------  --------  ------  ---------
    TXA0  yes     TXA0           no        0       no
    TXA1  yes     TXA1           no        0       no

The lanes table gives for each lane whether its checker locked, the lane
whose pattern it heard, whether it heard it inverted, and its error count
and lock-lost flag. A healthy lane is locked to its own pattern, not
inverted, with no error. The faults read as listed below.

=============================  =============================================
Lanes table                    Fault
=============================  =============================================
never locked                   lane stuck at 0 or 1, or open
locked to another lane         two lanes swapped on the board
inverted                       P and N of the pair swapped
a few errors, still locked     bit slip or a marginal sampling point
lock lost                      bursts of errors, at the edge of the eye
=============================  =============================================

An eye scan steps one lane's delay over its 128 taps of 25 ps and counts
errors at each tap for the dwell given in link clocks.

::

    $ alavus-host eyescan --lanes TXA0,TXA1 --dwell 16

::

    lane  runs  first tap  length  centre  cut  eye ps  passing runs (first+length)
    ----  ----  ---------  ------  ------  ---  ------  ---------------------------
    TXA0  3     34         54      60      no   1350    0+16 34+54 106+22

    lane  taps 0 to 127 ('.' no error, 'x' errors)
    ----  --------------------------------------------------------------------------------------------------------------------------------
    TXA0  ................xxxxxxxxxxxxxxxxxx......................................................xxxxxxxxxxxxxxxxxx......................

The 128 taps span 3.2 ns, about 1.8 bit times, so a lane normally shows
two eyes. In the example, TXA0 passes at taps 0 to 15, 34 to 87 and 106
to 127. The first and the last run are parts of the neighbouring eyes,
cut by the range, and the whole eye is the run of 54 taps (1.35 ns)
centred on tap 60. The table gives the number of passing runs, the first tap,
length and centre of the longest, and whether that run is cut by tap 0 or
tap 127, with every run as first+length. Below it each lane's taps are
drawn as one character each ('.' no error, 'x' errors). The eye width is
the longest run times 25 ps. A cut run's centre is not the eye's, and an
eye longer than 55 taps can only be seen whole at some skews. The dwell of
16 link clocks suits the simulation. On a board the reset dwell of 4,096
checks 16,384 bits a tap, and a lane's bit error ratio near 1e-12 is
measured at its chosen tap with the lane's error count over some 30
minutes.

::

    $ alavus-host linktest leave --groups TXA

Leaving waits until the test mode has ended and every group is up again.

SDRAM Bring-up
==============

The memory test writes and reads a range of the trace SDRAM with the
patterns given: ``walk`` (address walk), ``aia`` (address in address),
``data`` (data bus walk) and ``prbs`` (PRBS-31 data). It overwrites a held
trace, so it needs ``--discard-trace`` when one is held.

::

    $ alavus-host memtest --base 0 --length 4096 --patterns walk,aia,data,prbs --discard-trace

::

    item                    value
    ----------------------  ----------------------------------------------------------
    outcome                 passed
    failing reads           0
    words written and read  40986
    bandwidth               475.6 MB/s

The summary gives the outcome, the first failing address with its pattern,
the expected and read words, the count of failing reads and the measured
bandwidth, and a table gives each data bit's outcome from the error mask.
A single failing bit points to a DQ line. An address walk failure with
aliased words points to a shorted or open address line, and the failing
address names it. A full test of the 64 MB takes about 1.4 s on the board.

The read capture phase scan runs the data bus walk and PRBS data at each
of the 16 capture steps (-5 to +10 of 254.3 ps from the built-in 3.05 ns)
and reports the passing steps, the longest passing run and its centre.

::

    $ alavus-host phasescan --length 64 --discard-trace

::

    step  capture shift ns  outcome  failing reads
    ----  ----------------  -------  -------------
    -5    1.78              fail     192
    -4    2.03              fail     192
    -3    2.29              pass     0
    ...
    +10   5.59              pass     0

    passing runs           1
    longest run            14 steps from -3
    centre                 +3
    cut by the scan range  yes

::

    $ alavus-host phase --step 0

The scan returns to the step in effect before it. The step for normal
operation is the centre of the longest run, set with ``phase``. A run
that reaches step -5 or +10 is cut by the scan's range, which the summary
flags, and its centre then lies nearer that end than the window's, so the
step is chosen from the passing edge that the scan did see. A window
narrower than three steps leaves less margin than the budget assumes.

Cancelled Stream
================

With the links and the SDRAM brought up, each branch gets its plan, its
delay and phase offsets, and its LMS, and then leaves bypass.

Plan Load
---------

A plan is computed from the carrier frequencies and levels with the
model's rules, written into the plan table and the coefficient bank of a
branch, and selected at a staged index. The rules are these.

* The NCO word of each term is the offset of its spur from the receive
  channel centre in steps of 234.375 Hz. A spur off that grid is refused.
* R of T1 is 6 (P1 + P2) 2^14, with P1 and P2 the carrier powers in
  full-scale units (specification, section Basis Generator). ``--plain``
  gives R = 0.
* The gains are those of the scenario generator's rule (largest gain that
  keeps every term below 0.8 of full scale) applied to 65,536 samples of
  Gaussian carriers clipped 12 dB above their rms, at the given levels and
  bandwidth.

The frequencies are given in MHz relative to the centre of the composite
(``--f1 --f2 --frx --bandwidth``) with the term enables (``--terms``, for
example 110) and sides, or as
one of the model's presets (``im3``, ``im5``, ``im3im5``, ``im3_shifted``).
The levels are the rms of each carrier in dBFS (``--level1 --level2``,
-16.5 by default). The coefficients are zero unless a file of 24 lines
``term tap re im`` is given with ``--bank``. A plan that is not active gets
its bank written and a PLAN_SELECT. The active plan refuses bank writes,
so its set goes through the shadow set with a COMMIT, and a PLAN_SELECT
of the same plan two samples later loads the new table entry.

::

    $ alavus-host plan load --branch 0 --plan 1 --preset im3

::

    branch 0 plan 1, R = 4402 (PLAN_ORTHO 0x00001132)
    term  enable  side   gain  NCO word  PLAN_TABLE
    ----  ------  -----  ----  --------  ----------
    T0    on      upper  3     255744    0x8303E700
    T1    on      upper  1     255744    0x8103E700
    T2    off     upper  6     139520    0x06022100

Every staged command is written as CMD_INDEX, CMD_DATA0, CMD_DATA1 and
CMD_ISSUE, and the tool waits for its entry in the command log and prints
the requested and the applied index. The index is given with ``--index``,
absolute or as ``+N`` from the current sample index. By default it lies
``+256`` samples ahead on the simulated board and ``+131072`` (4.3 ms) on
the bridge chip, whose USB round trip alone takes about 30,000 samples. A
command applied later than asked is marked late. A full queue is waited
out.

Delay, Phase and Estimate
-------------------------

The delay and the phase offsets are set by staged commands (``stage
delay``, ``stage phase``), or measured by the estimator. An estimate is
requested for a branch with its nominal delay, and the tool waits for its
outcome, up to three estimate lengths of 16,384 samples when other
branches hold the estimator.

::

    $ alavus-host estimate --branch 0 --nominal 55

::

    item                value
    ------------------  -------
    request applied at  5135
    outcome             applied
    grant index         5135
    end index           21519
    peak lag            55
    delay               52
    IM3 offset          191968

An outcome other than ``applied`` makes the command exit with status 1.
``no lock`` means that the correlation stayed below EST_LAMBDA, commonly
because the plan does not match the carriers or the nominal delay is more
than the window away. A host estimate forces bypass until its end, so the
branch is released afterwards.

LMS and Bypass Release
----------------------

The LMS parameters and enables are staged at one index together, and the
branch leaves bypass by a staged BYPASS with a force of 0.

::

    $ alavus-host stage bypass --branch 0 --value 0
    $ alavus-host lms on --mu 0xFFFF --c 1024 --branches 0

The step size 0xFFFF is the one the specification gives for every drift
rate (section Step Size). The cancellation is measured on a trace of the
receive stream and the residual, here of the last 512 samples before a
host trigger 4,096 samples after the arm, when the LMS has run about four
blocks of the branch from zero coefficients.

::

    $ alavus-host trace capture --sources b0.receive,b0.residual --pre 4096 --out cancel.trace
    $ alavus-host trace decode cancel.trace

::

    trace cancel.trace, trace indices 25805 to 26316
    stream       lag  samples  first sample  level dBFS
    -----------  ---  -------  ------------  ----------
    b0.receive   0    512      25805         -39.4
    b0.residual  10   512      25795         -52.6

::

    $ alavus-host status

The decode prints each stream's level, and the receive level less the
residual level is the cancellation over the held samples, 13.2 dB here.
The status
shows the branch out of bypass with its LMS on and the count of applied
LMS blocks.

Trace Capture and Replay
========================

Capture
-------

A trace holds up to ten streams of the 32 sources of the trace tap, named
``b<branch>.<kind>`` with the kinds carrier1, carrier2, receive, t0, t1,
t2, estimate and residual. ``trace capture --sources`` configures the
streams, the buffer of 2^size words and the post-trigger count, arms,
triggers by host once the buffer is full (or waits for the events given
with ``--trigger event --events``) and reads the held trace with its
positions by block reads into a file. The file is one JSON header line
that names the streams, their lags and every trace register, followed by
the held words.

For a replay, ``--replay <branch>`` captures the branch's carriers, receive
stream and residual in a form that the replay accepts. It takes register
snapshots before and after the capture, triggers at once with a
post-trigger count equal to the buffer's capacity, and stages a
PLAN_SELECT of the active plan inside the trace, late enough that the delay
line holds traced carriers, and 8 samples before the history of the
branch's next LMS block, so that the block's update falls inside the
trace. The BANK read after the capture returns the set that the select
loaded, which is the replay's starting set. The buffer size is chosen
from the delay, the staging lead and one LMS period of 1,024 samples.

::

    $ alavus-host trace capture --replay 0 --out branch0.trace
    $ alavus-host trace decode branch0.trace

::

    trace branch0.trace, trace indices 27505 to 29552
    stream       lag  samples  first sample  level dBFS
    -----------  ---  -------  ------------  ----------
    b0.carrier1  0    2048     27505         -16.7
    b0.carrier2  0    2048     27505         -16.3
    b0.receive   0    2048     27505         -39.4
    b0.residual  10   2048     27495         -49.2

Replay
------

The replay runs the held carriers and receive stream of one branch
through the bit-exact model from the plan select on, with the model's own
LMS, and compares the residual sample by sample. The conditions of an
exact replay are given in the specification, and a trace that does not
meet them is refused with every reason found.

::

    $ alavus-host replay branch0.trace

::

    branch 0, held 27505 to 29552, replay from the PLAN_SELECT at 28657
    LMS updates replayed at 28920
    stream          first        last  compared  mismatches
    residual        28669       29542       874           0
    0 mismatches

A mismatch is reported with its sample, its trace index and the traced
and modelled words. The command exits with status 1 on any mismatch.

Ending a Session
================

::

    $ alavus-host sim stop --dir build/bench/guide

The stop ends the simulation and prints the testbench's verdict. ``TB
PASSED`` means that every check of the testbench held over the session.

Errors
======

Every error that the tool raises is printed as ``alavus-host: error:``
followed by its text, and the command exits with status 2. The errors
and their meaning are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Error text
     - Meaning
   * - ``<access> of <register> (0x....) refused (status 1)``
     - The bridge answered status 1: a bad address, a write to a read-only register, a value out of range, the target domain in reset, a full command queue, or a block read while a capture is armed. The access is read, write or block read, and a staged command names CMD_ISSUE.
   * - ``... unknown command (status 2)``
     - The bridge did not know the command byte, which points to a byte stream out of step.
   * - ``... answered with 0x.., expected 0x..``
     - A reply with the wrong echo: bytes were lost, or an earlier session left replies behind. The device is opened again.
   * - ``n of m reply bytes in t s``
     - Time-out: the reply did not arrive. On a board the bridge is unpowered, not configured or in a usb domain reset. On the simulated board the simulation has ended.
   * - ``ID ... is not an alavus-pim image``
     - identify found another design.
   * - ``VERSION ... is not known``, ``... reports sizes ...``, ``... reports no sizes``
     - identify refuses an image whose version or sizes the package does not know. ``--accept-unknown`` reports the image instead.
   * - ``...: not reached within n samples``
     - A wait for the image (a log entry, an estimate, a trace state, a link test, a memory test) ran out, counted in the image's samples.
   * - ``branch b already has an estimate pending``
     - A new request would be dropped by the estimator.
   * - ``trace is <state>, a readout needs STOPPED``
     - The trace has not stopped.
   * - ``replay refused: ...``
     - The trace does not meet the conditions of an exact replay. Every reason found is listed.
   * - ``no simulation in <folder>``, ``the simulation ... has ended``
     - The simulated board is not running or cannot be reached. Its log is ``sim.log`` in the run folder.

Invalid arguments (a source name, a range, a trace size) are refused
before anything is sent, with the same prefix.

Status on the Board
===================

Nothing in this guide has run on a board. The bridge chip transport is
tested only through a fake of the pyftdi calls it makes, and its set-up
(synchronous FIFO mode, latency timer of 1 ms, hardware flow control) and
its staging lead of 131,072 samples are taken from the chip's data and
the interface document, not from a measurement. The simulated board runs
every command of this guide through the same package code.
