.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and host protocol of the top level
.. ----------------------------------------------------------------------------

=====================================
alavus-pim top-level interface
=====================================

.. sectnum::

.. contents::
   :depth: 2

Top-level Ports
===============

The top level ``alavus_top`` has the ports listed below. For the LVDS
groups only the true side of each pair is a port, and the complement is
implied by the LVDS25 I/O type in the constraints. Pins and banks are
given in the specification, section Resources, Pins and Banks.

==============  ======  =====  ===========  ==============================================
Port            Dir     Width  Standard     Function
==============  ======  =====  ===========  ==============================================
ref_clk         in      1      LVCMOS33     30.72 MHz board reference
rst_btn_n       in      1      LVCMOS33     board reset, active low
txa_clk         in      1      LVDS25       TXA forwarded clock, 276.48 MHz
txa_d           in      8      LVDS25       TXA lanes, 552.96 Mb/s DDR
txb_clk         in      1      LVDS25       TXB forwarded clock
txb_d           in      8      LVDS25       TXB lanes
rx_clk          in      1      LVDS25       RX forwarded clock
rx_d            in      8      LVDS25       RX lanes
out_clk         out     1      LVDS25       OUT forwarded clock
out_d           out     8      LVDS25       OUT lanes
sdram_clk       out     1      LVCMOS33     SDRAM clock, 122.88 MHz
sdram_cke       out     1      LVCMOS33     SDRAM clock enable
sdram_cs_n      out     1      LVCMOS33     SDRAM chip select
sdram_ras_n     out     1      LVCMOS33     SDRAM row strobe
sdram_cas_n     out     1      LVCMOS33     SDRAM column strobe
sdram_we_n      out     1      LVCMOS33     SDRAM write enable
sdram_ba        out     2      LVCMOS33     SDRAM bank address
sdram_a         out     13     LVCMOS33     SDRAM address
sdram_dqm       out     4      LVCMOS33     SDRAM byte masks
sdram_dq        inout   32     LVCMOS33     SDRAM data
usb_clk         in      1      LVCMOS33     60 MHz from the USB bridge
usb_d           inout   8      LVCMOS33     USB FIFO data
usb_rxf_n       in      1      LVCMOS33     host data available
usb_txe_n       in      1      LVCMOS33     room for data to the host
usb_rd_n        out     1      LVCMOS33     read strobe
usb_wr_n        out     1      LVCMOS33     write strobe
usb_oe_n        out     1      LVCMOS33     bridge output enable
usb_siwu_n      out     1      LVCMOS33     send immediate, held high
trig_in         in      1      LVCMOS33     external trace trigger, rising edge
trig_out        out     1      LVCMOS33     high for seven core cycles at a trace trigger
led             out     4      LVCMOS33     status LEDs
==============  ======  =====  ===========  ==============================================

The SDRAM pins are driven by the trace SDRAM controller (specification,
section Trace Capture). While the sdram domain is in reset, CKE is low,
CS# is high and DQ is in high impedance. From the first cycle after the
reset CKE is high and the controller sends NOP until it has initialized
the SDRAM (200 us).

The LED assignment is listed below.

=====  ====================================
LED    Meaning
=====  ====================================
0      PLL A and PLL B locked
1      PLL C locked
2      all three receive groups up
3      OUT aligned at the far end
=====  ====================================

Link Ports
==========

The link groups, frames, training, credits, epochs and resumption are
specified in the specification, section Links. The far end must:

* send a training burst when it starts, when an idle OUT frame reports its
  group's receiver not aligned, and while it hears no valid idle OUT frame;
* send a data frame on a group only while it holds a credit for it;
* on a new epoch for its group, zero its sent count, echo the epoch in its
  idle frames and resume at the core sample index of the latest idle OUT
  frame plus 32, rounded up to even;
* after every training burst it sends, send an idle frame before the next
  data frame, and if its next index is not ahead of the core sample index
  of the first idle OUT frame that follows, resume at that index plus 32,
  rounded up to even, keeping its epoch and sent count;
* send consecutive pairs after resuming, so that a gap is an error.

Link Test Patterns
------------------

The image's side of a link test is specified in the specification,
section Bring-up Tests. Lane l of every group carries the pattern of lane
l, whose bit b(n) on the wire is the XOR of the earlier bits b(n - e) for
every e of the lane's taps, listed below. Each has the period 127.

====  ============  ====  ============
Lane  Taps e        Lane  Taps e
====  ============  ====  ============
0     6, 7          4     1, 2, 3, 7
1     1, 7          5     4, 5, 6, 7
2     3, 7          6     1, 3, 5, 7
3     4, 7          7     2, 4, 6, 7
====  ============  ====  ============

A received bit n is checked against taps T as s(n) = b(n) xor (xor of
b(n - e) for e in T), and s(n) = 1 or the seven bits before n all zero is
a check error. The checker holds no state but the seven bits, so it needs
no word alignment. For a test the far end must:

* hold the test state of each receive group (TXA, TXB or RX) from the
  latest valid idle OUT frame, status bit 2 of the group;
* while that bit is set, send no frame and no training burst on the group,
  whatever its silence rule, and send on its lane l the pattern of lane l
  from any state but seven zeros, with the forwarded clock running as
  usual;
* when the bit clears, go back to frames at a frame boundary. The frame
  that clears it, or a later one, reports the receiver not aligned, and
  the far end answers that with a training burst as usual, even though
  the frame before carried the bit;
* on a valid idle OUT frame with P4 bit 0 set, check every OUT lane
  against the patterns of the table (lock, count, lane heard) until its
  OUT receiver aligns on training frames again, and keep those results
  for its own host. The image's lock rule (specification, section Link
  Test Patterns) is a suitable one.

The far end does not need to tell a test from an outage in any other way.
Both idle-frame bits are zero in normal operation.

Host Protocol
=============

The host bridge is an FT245-style synchronous FIFO interface at 60 MHz
(8-bit data, RXF#, TXE#, RD#, WR#, OE#, SIWU#). The host sends commands
as a byte stream, multi-byte fields least significant byte first. The
commands are listed below.

===========  =================================  =========================================
Command      Host to device                     Device to host
===========  =================================  =========================================
write        0x57, addr[15:0], data[31:0]       0x57, status
read         0x52, addr[15:0]                   0x52, status, data[31:0]
block read   0x42, addr[15:0], count[15:0]      0x42, status, then count words when ok
===========  =================================  =========================================

A block read returns count words (0 to 65,535) of the trace SDRAM from
word address 256 addr, each word least significant byte first. A count of
0 is answered with status 0 and no word. An accepted block is always sent
in full: words that an sdram reset keeps from the SDRAM are sent as zero.

The status codes are listed below.

======  ==============================================================
Status  Meaning
======  ==============================================================
0       ok
1       error: bad address, refused write, the target domain in reset, or a
        block read while a capture is armed or runs
2       unknown command
======  ==============================================================

An unknown command byte is answered with 0x3F and status 2, and the
bridge takes the next byte as a new command. Commands are executed in
order, one at a time. A read returns data 0 with status 1.

The bridge reads a command byte when RXF# is low, with OE# asserted one
cycle before RD#, and writes a reply byte when TXE# is low. It writes at
most one byte every two usb cycles (30 MB/s), which is enough for register
traffic and reads the whole trace SDRAM in 2.2 s. SIWU# is held high, so a short reply leaves the USB bridge chip
after its latency timer: the host sets that timer low or pipelines its
commands. A write's reply is sent only after the core acknowledged it, so
a following read sees the write. Every command gets exactly one reply
unless the bridge itself is reset.

The outcomes of a core request that meets a reset or a silent core are
listed below, with the test that shows each (section `Concurrent
Requests`_).

+----------------------------+----------+--------------------------------------------------+-------------------------+
| Situation                  | Reply    | Core bus                                         | Test                    |
+============================+==========+==================================================+=========================+
| Core in reset when the     | status 1 | never sent                                       | host-sim, tb-reset_core |
| command is decoded         |          |                                                  |                         |
+----------------------------+----------+--------------------------------------------------+-------------------------+
| Core reset while the       | status 1 | issued once before the reset. Registers are      | host-sim                |
| request is on the bus      |          | reset, an SRAM write (plan table, bank) may have |                         |
|                            |          | taken effect                                     |                         |
+----------------------------+----------+--------------------------------------------------+-------------------------+
| No acknowledge for 4,096   | status 1 | a late acknowledge is absorbed                   | host-sim                |
| core cycles                |          |                                                  |                         |
+----------------------------+----------+--------------------------------------------------+-------------------------+
| No core clock for 65,536   | status 1 | later core requests get status 1 unsent until    | host-sim                |
| usb cycles                 |          | the outstanding answer returns                   |                         |
+----------------------------+----------+--------------------------------------------------+-------------------------+
| Bridge reset with a        | none     | the first request after the reset waits for the  | host-sim, tb-reset_usb  |
| request outstanding        |          | outstanding acknowledge. The host resends the    |                         |
|                            |          | command after the bridge is back                 |                         |
+----------------------------+----------+--------------------------------------------------+-------------------------+

A failed read still sends its four data bytes as zero. Addresses 0x0007
to 0x000F give status 1.

Register Map
============

Registers are 32 bits wide at word addresses. Reserved bits read as zero
and are ignored on write. Addresses below 0x0010 are served by the bridge
in the usb domain and are always reachable. All other addresses are in the
core domain and get status 1 while the core is in reset. An unmapped
address, a write to a read-only register and a CMD_ISSUE with a type of 0
or 11 to 15 get status 1 and change nothing. A branch register access that
the branch does not answer within 255 core cycles gets status 1.
Addresses 0x0040 to 0x004F are the trace registers, served by the trace
unit on the core clock.

Bridge Registers
----------------

The bridge registers are listed below.

=======  ============  ======  ==================================================================
Address  Name          Access  Content
=======  ============  ======  ==================================================================
0x0000   ID            R       0x50494D31
0x0001   VERSION       R       0x00030000 (release 3)
0x0002   RESET_CTRL    RW      1 holds a domain in reset: bit 0 core, 1 lms, 2 TXA, 3 TXB, 4 RX,
                               5 OUT, 6 sdram. Bits 7 and up read 0. Reset value 0, so a usb
                               domain reset releases every domain it held.
0x0003   RESET_STATUS  R       Same bits, 1 while the domain is in reset (synchronized)
0x0004   CONFIG0       R       delay line depth [11:0], estimator search window in lags [23:12],
                               branches [27:24]. 0x0411A467 in the default build
0x0005   CONFIG1       R       plans per branch [7:0], terms [11:8], FIR taps [15:12], trace
                               sources [23:16], trace streams at most [27:24]. 0x0A208340 in the
                               default build
0x0006   BUILD_ID      R       digest of the source files that synthesis read (specification,
                               section Identification)
=======  ============  ======  ==================================================================

A write to any bridge register but RESET_CTRL gets status 1 and changes
nothing. CONFIG0 and CONFIG1 are taken from the sizes that the top level
passes to the core, the bridge and the trace unit, so the values above
change with the build.

Core Registers
--------------

The core registers are listed below.

=============  ==============  ======  ==============================================================
Address        Name            Access  Content
=============  ==============  ======  ==============================================================
0x0010         SAMPLE_INDEX    R       current sample index n
0x0011         LINK_STATUS     R       byte g for TXA (0), TXB (1), RX (2), OUT (3): bit 0 aligned,
                                       in ALIGNED and UP only (OUT: at the far end), bit 1 up, bit 2
                                       training, bit 3 clock active
0x0012-0x0015  LINK_ERR_g      R       retrain count, every retrain including a link-domain reset
                                       but not a test [31:16], CRC error count [15:0], TXA to OUT.
                                       For OUT, training bursts sent [31:16] and residual frames
                                       refused by its FIFO, while full or while OUT is in reset or
                                       restarting [15:0]. Frames that a training burst displaces
                                       are not counted
0x0016         LINK_EPOCH      R       epoch of TXA [7:0], TXB [15:8], RX [23:16]
0x0018         BRANCH_STATUS   R       bypass [3:0], present [7:4], force [11:8], LMS enable [15:12]
0x0020         LMS_CTRL        R       bit 0 global LMS enable in effect. Reset 0
0x0021         LMS_MU          R       step size in effect, 16 bits, 2^16 = 1.0. Reset 0
0x0022         LMS_C           R       regularization constant in effect, 20 bits, 2^16 = 1.0.
                                       Reset 0
0x0023         LMS_STATUS      R       discarded blocks [31:16], applied blocks [15:0]
0x0024         EST_LAMBDA      RW      lock threshold, 16 bits, 2^16 = 1.0, taken at each grant.
                                       Reset 0x0800
0x0025         EST_STATUS      R       estimator busy [0], running branch [2:1] (while idle the
                                       branch of the last estimate that ran, 0 after reset; a
                                       refused grant leaves it), pending requests of branches 0
                                       to 3 [7:4], grants since the reset [31:16]
0x0030         CMD_INDEX       RW      requested sample index of the next command
0x0031         CMD_DATA0       RW      first argument
0x0032         CMD_DATA1       RW      second argument
0x0033         CMD_ISSUE       W       type [3:0], branch [5:4], plan [11:6], sequence number
                                       [31:24]; pushes the command. Status 1 if the queue is full
                                       or the type is 0 or 11 to 15
0x0034         CMD_STATUS      R/W1C   queue entries [4:0], log entries [13:8], late sticky bit 16,
                                       log overflow sticky bit 17 (write 1 to clear 16 and 17)
0x0035         CMD_LOG         R       pops the oldest entry: valid [31], late [30], sequence
                                       number [23:16]; latches its applied index
0x0036         CMD_LOG_INDEX   R       applied index of the last popped entry
=============  ==============  ======  ==============================================================

Branch Registers
----------------

Branch b (0 to 3) has the registers listed below, at offsets from its
base.

==================================  =============  ======  ===============================================
Address                             Name           Access  Content
==================================  =============  ======  ===============================================
0x0100 + 0x40 b                     DELAY          R       current delay D [10:0]
0x0101 + 0x40 b                     PHASE_IM3      R       IM3 phase offset, 18 bits
0x0102 + 0x40 b                     PHASE_IM5      R       IM5 phase offset, 18 bits
0x0103 + 0x40 b                     PLAN           R       active plan
0x0104 + 0x40 b                     EST_BRANCH     R       estimate state of the branch (table below)
0x0105 + 0x40 b                     EST_GRANT      R       grant index g of the running or last estimate.
                                                           Reset 0
0x0106 + 0x40 b                     EST_END        R       end index of the last ended estimate. Reset 0
0x0107 + 0x40 b                     EST_LAG        R       peak lag k* of the last ended estimate,
                                                           sign-extended from 12 bits, 0 unless
                                                           applied or no lock
0x0110 + 0x40 b + 2 (8 t + k) + i   SHADOW         RW      shadow set H, term t, tap k, i = 0 re, 1 im,
                                                           18 bits sign-extended
0x1000 + 0x100 b + 4 p + t          PLAN_TABLE     RW      enable [31], side [30], gain [27:24], NCO word
                                                           [17:0] of plan p, term t (0 to 2)
0x1000 + 0x100 b + 4 p + 3          PLAN_ORTHO     RW      orthogonalization constant R [16:0] of T1 in
                                                           plan p, 2^14 = 1.0. 0 leaves T1 plain
0x4000 + 0x1000 b + 2 (24 p + 8 t   BANK           RW      B[p][t][k], i = 0 re, 1 im, 18 bits
+ k) + i                                                   sign-extended. Write to the active plan: status 1
==================================  =============  ======  ===============================================

The fields of EST_BRANCH are listed below. The outcome codes are those of
the specification, section Delay and Phase Estimator.

=======  ==================================================================
Bits     Field
=======  ==================================================================
0        request pending
1        estimate running
2        retry waiting
3        bypass forced by a host request
6:4      outcome of the last ended estimate: 0 none, 1 applied, 2 no lock,
         3 refused, 4 cancelled, 5 capture missed or result late
9:8      source of the last ended estimate: 0 host, 1 relock, 2 retry
15:10    dropped requests, modulo 64
31:16    ended estimates, modulo 2^16
=======  ==================================================================

Outcome 5 is never expected. It marks a capture that began late or a
computation that did not finish two samples before the result index, and it
ends like no lock, with a retry.
Addresses 0x0026 to 0x002F and branch offsets 0x08 to 0x0F are reserved
for the estimator and get status 1.

LMS_CTRL, LMS_MU and LMS_C are set only by the staged commands of the
same names (types 10, 8 and 9), which take effect at a sample index. A
write to 0x0020, 0x0021 or 0x0022 gets status 1 and changes nothing. A
read returns the value of the last command of its type applied at or
before the sample the datapath is on, which trails SAMPLE_INDEX by less
than one sample, so a read that follows the command's log entry returns
the new value.
The step the host writes for a given PIM drift is given in the
specification, section Step Size.

A BANK read of the active plan returns the coefficients stored when the
plan was last selected. LMS updates and COMMIT change the active set only,
which is written back to the bank when the branch switches away. A read of
CMD_LOG with the log empty returns bit 31 clear, and its other bits carry
no meaning.

Trace Registers
---------------

The trace registers are listed below. The configuration registers return
to their reset values with the core domain. The status and the positions
are cleared by a reset of the core or the sdram domain and by an arm. A
write of a value outside the range given gets status 1 and changes
nothing, as does a write to a read-only register. Reserved bits are
ignored, and the range applies to the fields.

=======  =================  ======  ============================================================
Address  Name               Access  Content
=======  =================  ======  ============================================================
0x0040   TRACE_CTRL         W       bit 0 arm, bit 1 trigger, bit 2 stop. Status 1 while the
                                    sdram domain is in reset. Reads 0
0x0041   TRACE_STATUS       R       state [2:0], triggered 4, full 5, overflow 6, trigger cause
                                    [11:8] (8 host, 9 bypass, 10 group down, 11 pin), stopped by
                                    the host 12, sdram side in reset 16
0x0042   TRACE_STREAMS      RW      number of streams k, 1 to 10. Reset 1
0x0043   TRACE_SELECT0      RW      source of stream i in bits [5i+4:5i], streams 0 to 5.
                                    Reset: stream i takes source i
0x0044   TRACE_SELECT1      RW      the same for streams 6 to 9 in bits [19:0]
0x0045   TRACE_TRIG_MASK    RW      trigger events: bit 0 bypass entry, bit 1 group down,
                                    bit 2 trig_in rising. Reset 0
0x0046   TRACE_POST         RW      post-trigger samples P, 32 bits. Reset 0
0x0047   TRACE_TRIG_INDEX   R       trace index of the trigger sample
0x0048   TRACE_TRIG_ADDR    R       word address of the trigger sample
0x0049   TRACE_START_INDEX  R       trace index of the oldest held sample
0x004A   TRACE_START_ADDR   R       word address of the oldest held sample
0x004B   TRACE_END_INDEX    R       trace index of the last written sample
0x004C   TRACE_END_ADDR     R       word address after the last written word
0x004D   TRACE_HELD         R       samples held
0x004E   TRACE_LOST         R       trace FIFO entries lost, saturating at 65,535
0x004F   TRACE_SIZE         RW      buffer of 2^s words, s = 10 to 24. Reset 24 (64 MB)
=======  =================  ======  ============================================================

The positions refer to the streams and the size latched at the last arm,
while the configuration registers read back what was last written to
them. The sources, the states and the rules that tie the positions
together are specified in the specification, section Trace Capture.

Link Test Registers
-------------------

The link test registers are served by the shell on the core clock and get
status 1 while the core is in reset. A group is numbered g (TXA 0, TXB 1,
RX 2, OUT 3) and a receive lane l = 8 g + i (0 to 23) for lane i of group
g. The lane, scan and alignment registers are read through a handshake
into the group's link domain, which takes about 12 core cycles. An access
to a group whose forwarded clock is not active gets status 1 at once, and
one that the group does not answer within 1,024 core cycles gets status 1.
Later accesses to that group get status 1 until the late answer has
arrived.

=============  ==============  ======  ==============================================================
Address        Name            Access  Content
=============  ==============  ======  ==============================================================
0x0050         LT_CTRL         RW      bit g: group g in test mode. Reset 0
0x0051         LT_STATUS       R       byte g: bit 0 test mode in effect in the link domain, bit 1
                                       forwarded clock active (OUT: 1), bit 2 scan running, bit 3
                                       scan result valid, bit 4 scan aborted
0x0052         LT_CLEAR        W       bit g (0 to 2): clear the error counts and lock-lost flags of
                                       group g's lanes. Reads 0
0x0053         LT_SCAN         RW      lane l [4:0]. A write starts a scan of lane l; status 1 if
                                       its group is not in test mode or its scan engine runs. Reads
                                       the last lane whose scan started
0x0054         LT_DWELL        RW      link clocks counted at each tap [19:0], 16 to 1,048,575.
                                       Reset 4,096. Taken at the start of a scan
0x0055 + g     LT_RESULT_g     R       last scan of group g (0 to 2): first tap of the longest
                                       passing run [6:0], its length [15:8] (0 to 128), its centre
                                       [22:16], the run touches tap 0 or 127 [23], passing runs
                                       [31:24] (saturating at 255)
0x0058         LT_TABLE_SEL    RW      group [9:8], tap [6:0]
0x0059         LT_TABLE        R       error count at the selected tap of the group's last scan
                                       [15:0], saturating at 0xFFFF. A read advances the tap by one,
                                       modulo 128. Status 1 while the group's scan runs
0x0060 + l     LT_LANE_l       R       error count [15:0] (saturating at 0xFFFF), lane heard [18:16],
                                       locked [19], lock lost since the last clear [20], locked to
                                       the inverted pattern [21]
0x0080 + l     LANE_ALIGN_l    R       delay tap [6:0] chosen by the last training or left by the
                                       last scan of the lane, eye found at the last training [7],
                                       frame offset [15:8] chosen at the last training: the bits by
                                       which word alignment holds the lane back, 4 x deskew clocks +
                                       3 - bit slip (0 to 35). The offset is settled while the group
                                       is up
=============  ==============  ======  ==============================================================

A write of a value outside the range given gets status 1 and changes
nothing. The error counts, the lock-lost flags and the scan results are
cleared when the group enters test mode. They are kept when it leaves, and
LT_STATUS bit 0 falls only after the link domain has left the test, so a
read after that shows every error counted in the test.

Memory Test Registers
---------------------

The memory test registers are served by the shell on the core clock and
get status 1 while the core is in reset. Every access but MT_CTRL reads or
writes a register of the sdram domain through a handshake that takes
about 12 core cycles, and gets status 1 while the sdram domain is in
reset. A write also gets status 1 while the engine steps the phase back
to MT_PHASE after an sdram reset, for at most 2.6 us.

=============  ===============  ======  ==============================================================
Address        Name             Access  Content
=============  ===============  ======  ==============================================================
0x00A0         MT_CTRL          W       bit 0 start a test, bit 1 start a phase scan, bit 2 abort,
                                        bit 3 discard a held trace (with bit 0 or 1). Reads 0
0x00A1         MT_PATTERNS      RW      bit p enables pattern p: 0 address walk, 1 address in
                                        address, 2 data bus walk, 3 PRBS data. Reset 0xF
0x00A2         MT_BASE          RW      first word address [23:0]. Reset 0
0x00A3         MT_LENGTH        RW      words [24:0], 1 to 2^24. Reset 2^24
0x00A4         MT_STATUS        R       running [0], done [1], failed [2], aborted [3], scan running
                                        [4], scan done [5], step in effect [15:8] (signed)
0x00A5         MT_FAIL_ADDR     R       first failing word address [23:0], its pattern [26:24]
0x00A6         MT_FAIL_EXPECT   R       expected word of the first failing read
0x00A7         MT_FAIL_READ     R       read word of the first failing read
0x00A8         MT_ERR_MASK      R       OR of expected xor read over every failing read
0x00A9         MT_ERR_COUNT     R       failing reads, saturating at 2^32 - 1
0x00AA         MT_WORDS         R       words written and read by the last test
0x00AB         MT_CYCLES        R       sdram cycles of the last test, saturating
0x00AC         MT_PHASE         RW      capture step [7:0], signed, -5 to +10, of 254.3 ps from the
                                        built-in 3.05 ns. A write moves CLKOS2 to it and initializes
                                        the SDRAM again. 0 at configuration, kept through every reset
0x00AD         MT_SCAN_LENGTH   RW      words tested at each scan step [15:0], 1 to 65,535. Reset
                                        1,024
0x00AE         MT_SCAN_RESULT   R       passing steps [15:0] (bit j for step j - 5), length of the
                                        longest passing run [20:16], its first bit j [24:21], its
                                        centre bit j [28:25], passing runs [31:29] (saturating at 7)
0x00B0 + j     MT_STEP_j        R       failing reads at step j - 5 of the last scan (j = 0 to 15),
                                        saturating at 0xFFFF
=============  ===============  ======  ==============================================================

A test or scan start gets status 1 and changes nothing when a test or scan
runs, when a trace capture is armed or running (any state but IDLE and
STOPPED), when a stopped capture holds samples and bit 3 is clear, when
bits 0 and 1 are both set, when MT_BASE + MT_LENGTH exceeds 2^24 or no
pattern is enabled (a test), or when MT_BASE + MT_SCAN_LENGTH exceeds 2^24
(a scan). The shell takes the running state of a test or scan from the
sdram domain, not from a core flag, so this holds after a core reset too.
With bit 3 a held trace is discarded as an arm would (TRACE_HELD
0, state IDLE) before the test starts. An abort (bit 2) takes precedence
over a start in the same write. A write of a value outside the range
given gets status 1 and changes nothing, and so does a write to
MT_PATTERNS, MT_BASE, MT_LENGTH, MT_PHASE or MT_SCAN_LENGTH while a test or
scan runs, and a write to MT_PHASE while a trace capture is armed or
running. The reply to an MT_PHASE write comes when the step and the
initialization are done. The results stay until the next start and return
to their reset values with the sdram domain. A scan keeps MT_FAIL_ADDR to
MT_CYCLES over all of its steps, and MT_STATUS done [1] belongs to a test
and scan done [5] to a scan; both are set at the end of an aborted run,
beside aborted [3].

An abort ends a test or scan after the access in flight. An aborted scan
returns to the step in effect before it and initializes the SDRAM again.

Staged Commands
===============

A command is written as CMD_INDEX, CMD_DATA0 and CMD_DATA1 followed by
CMD_ISSUE. The stager rules, the command types and the applied-index log
are specified in the specification, section Staged Commands. A command
whose requested index has already passed, or is too close to be popped in
time, is applied at the first index the rule allows and sets the late
flag. The host reads CMD_LOG and CMD_LOG_INDEX to learn the index at which
every command took effect.

The type codes of CMD_ISSUE are listed below. The global types ignore the
branch and plan fields.

=====  ===========  =======  ====================================
Code   Type         Scope    CMD_DATA0, CMD_DATA1
=====  ===========  =======  ====================================
1      PLAN_SELECT  branch   none (plan in CMD_ISSUE)
2      COMMIT       branch   none
3      DELAY        branch   D (clipped)
4      PHASE        branch   IM3 offset, IM5 offset
5      BYPASS       branch   bit 0 force
6      LMS_EN       branch   bit 0 enable
7      ESTIMATE     branch   nominal delay (clipped)
8      LMS_MU       global   step size [15:0]
9      LMS_C        global   constant [19:0]
10     LMS_CTRL     global   bit 0 global LMS enable
0, 11  reserved     n/a      refused with status 1
to 15
=====  ===========  =======  ====================================

The CMD_DATA0 of a DELAY or ESTIMATE command is taken as a 32-bit
unsigned value. Any value of DEPTH (1,127) or more is clipped to 1,126, so
a delay too long for the delay line is never wrapped into a short one.

Concurrent Requests
===================

Where two requests can meet on one address or resource, the outcome is
listed in the tables below, or the order is stated to be free. The last
column names the make target of the test that shows the case, top-level
tests with the prefix tb-. tb-est-lms, tb-est-lambda, tb-trace_states and
tb-trace_lock_read run in ``make tb-gaps`` only, every other target in
``make test``. A case that no test shows says so with the reason.

Host Bridge and Register Bus
----------------------------

The bridge runs one command at a time, so its own requests never overlap.
The cases of the register bus are listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Two host commands sent back to | Executed in order, one at a time. A write's reply follows the  | host-sim,              |
| back                           | core's acknowledge, so a following read sees the write, and a  | tb-reset_core          |
|                                | block read is never interleaved with a register access. A      |                        |
|                                | RESET_CTRL write therefore never meets a block read or a core  |                        |
|                                | request of the bridge.                                         |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Register access to a domain in | Core registers: status 1, no effect. Bridge registers are      | host-sim,              |
| reset                          | always served. RESET_STATUS shows the domains held in reset.   | tb-reset_core          |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Core reset during a register   | Status 1 to the host. The request reached the core once.       | host-sim               |
| request in flight              | Registers are reset anyway, a bank or plan table write may     |                        |
|                                | have taken effect.                                             |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Access in the first cycle      | Served normally: the bridge sends a core request only when the | tb-reset_core, core-tb |
| after a core reset ends        | synchronized reset status shows the core out of reset.         |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Access in the first cycle      | Served: the bridge reads a waiting command at once. A core     | tb-reset_usb           |
| after a usb reset ends         | request waits until the acknowledge of a request cut off by    |                        |
|                                | the reset has been absorbed, and the cut request gets no       |                        |
|                                | reply.                                                         |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

Command Queue and Log
---------------------

The cases of the command queue, the stager and the log are listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Two commands at the same index | Applied in queue order, one log entry each.                    | tb-late, core-tb       |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Two commands of one class for  | The second is popped only after the first is applied, and is   | core-tb                |
| one branch close together      | late if that moves it past its index.                          |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Command queued behind one that | Held behind it, whatever its own branch and class, and late if | core-tb                |
| waits for its class            | that moves it past its index.                                  |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| PLAN_SELECT within 8 samples   | Applied 8 samples after the earlier one, late flag set.        | core-tb                |
| of the previous one on a       |                                                                |                        |
| branch                         |                                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| CMD_ISSUE while the queue      | Status 1 and the command is not queued. The host reads         | tb-late, core-tb       |
| holds 16 commands              | CMD_STATUS and issues it again.                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Command applied while the log  | Not logged. CMD_STATUS bit 17 is set and the 32 entries held   | core-tb                |
| holds 32 entries               | are kept.                                                      |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Late bit cleared in the cycle  | The entry wins: CMD_STATUS bit 16 stays set.                   | core-tb                |
| a late entry is logged         |                                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Core reset with commands       | Every command is dropped without a log entry. CMD_STATUS reads | core-tb                |
| queued or pending              | 0 after the reset.                                             |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

Coefficient Storage
-------------------

The cases of the shadow set, the plan table and the bank of a branch are
listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Host write to H while a COMMIT | Order free. A write that reaches the branch before the COMMIT  | branch-sim (held       |
| is pending                     | does is copied by it. From the moment the branch holds the     | write)                 |
|                                | COMMIT, at most four samples before its index, the write is    |                        |
|                                | held as in the next row and is not copied. To be exact, the    |                        |
|                                | host waits for the COMMIT's log entry before writing H again.  |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Host access to B, H or PT      | The access is held (its acknowledge delayed) from the moment   | branch-sim             |
| while a PLAN_SELECT or COMMIT  | the branch receives the command until the switch is complete,  |                        |
| is pending                     | about six samples, so it never races the load. It is then      |                        |
|                                | served against the new plan, so a write to B of the plan just  |                        |
|                                | selected gets status 1.                                        |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Host write to PLAN_ORTHO of    | Taken at once into the plan table, used from the next          | branch-sim             |
| the active plan                | PLAN_SELECT of that plan. A PLAN_SELECT of the same plan loads |                        |
|                                | the new R at its applied index and leaves A unchanged, and     |                        |
|                                | like any PLAN_SELECT it discards the LMS block whose window it |                        |
|                                | falls in.                                                      |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Host write to B of the active  | Refused with status 1, no change. The active set is written    | tb-bank-refused,       |
| plan                           | back to B when the branch switches away, so a write would be   | branch-sim             |
|                                | lost.                                                          |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

LMS Engine
----------

The cases of the LMS engine and its parameters are listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Host COMMIT or PLAN_SELECT     | The command invalidates the block if it is applied between the | tb-r1 (COMMIT), tb-r6  |
| against the LMS on the active  | block's first history sample and its apply index, inclusive.   | (PLAN_SELECT)          |
| set                            | The LMS update is then discarded and the host's values stand.  |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Plan switch during an LMS      | As above: the block is discarded and counted, never written    | tb-r6                  |
| block                          | into the new plan.                                             |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| LMS_MU or LMS_C command        | The block computes with the values in effect at its first      | tb-lms-staged, core-tb |
| applied while the LMS runs     | history sample n0 - 7. A command applied at n0 - 7 or earlier  |                        |
|                                | is used by the block, a later one from the next block. No      |                        |
|                                | block is discarded.                                            |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| LMS_CTRL command applied while | The block whose window n0 - 7 to A_j holds the applied index   | tb-lms-staged, core-tb |
| the LMS runs                   | is discarded whatever the value written, and counted if its    |                        |
|                                | capture had started. Blocks whose window lies after it run if  |                        |
|                                | the value is 1.                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| LMS_MU, LMS_C or LMS_CTRL      | Queued by type: the second is popped only after the first is   | tb-lms-staged-log,     |
| while one of the same type is  | applied, for any branch fields, and is late if that moves it   | core-tb                |
| pending                        | past its index. Different global types at one index are        |                        |
|                                | applied on time, in queue order.                               |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Write to LMS_CTRL, LMS_MU or   | Status 1, no change. A pending command of that type is not     | tb-lms-staged          |
| LMS_C                          | affected.                                                      |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Register read of LMS_CTRL,     | Returns the value in effect at the datapath's current sample.  | core-tb                |
| LMS_MU or LMS_C around a       | A read after the command's log entry returns the new value, a  |                        |
| command                        | read before its applied index the old one.                     |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| lms domain reset with LMS      | The block in progress is discarded. LMS_MU, LMS_C and the      | tb-reset_lms           |
| commands pending               | global enable are core registers and keep their values, and    |                        |
|                                | pending commands apply at their indices.                       |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

Estimator
---------

The cases of the shared estimator, its requests and its grants are listed
below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Estimate requests of two       | Both pending. The first in rotating order after the last       | tb-est, tb-est-collide |
| branches at once               | granted branch is granted first, the other at the index at     |                        |
|                                | which that estimate ends (its result index, the index after a  |                        |
|                                | refusal, or the cancelling index). A RX relock raises four     |                        |
|                                | requests at one index.                                         |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Host ESTIMATE and a relock or  | One request, raised by the first source in the order host,     | core-est-ctrl          |
| retry of one branch at one     | relock, retry. The others are neither raised nor counted as    |                        |
| index                          | dropped.                                                       |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Request for a branch whose own | Dropped and counted in EST_BRANCH, whatever its source. An     | tb-est, tb-est-collide |
| request is pending or running  | ESTIMATE is still applied and logged as a command, and forces  |                        |
|                                | no bypass. The host waits for EST_BRANCH bits 1:0 clear before |                        |
|                                | a new request.                                                 |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Request for a branch whose     | Accepted, and the waiting retry is cleared.                    | core-est-ctrl          |
| retry waits                    |                                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| ESTIMATE while another         | Pending until the estimator is free, with its forced bypass in | tb-est, tb-est-collide |
| branch's estimate runs         | effect from the sample after its applied index.                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| DELAY, PHASE or PLAN_SELECT on | The estimate is cancelled at the command's applied index (if   | tb-est-cancel,         |
| a branch with a running        | after its grant, up to and including its result index), the    | tb-est-collide         |
| estimate                       | command stands. No retry.                                      |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| DELAY, PHASE or PLAN_SELECT on | The request stands. The estimate measures with the values in   | tb-est-collide (DELAY, |
| a branch whose request is      | force at its grant index.                                      | request stands). The   |
| pending                        |                                                                | measurement after such |
|                                |                                                                | a change is untested   |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Link outage during an estimate | Cancelled at the first absent sample. A relock request follows | tb-est-c1,             |
|                                | when the branch has 16 present samples again.                  | tb-est-collide         |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Estimate result and LMS update | The result is applied, the LMS block is discarded and counted. | tb-est-lms             |
| at one index                   |                                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| EST_LAMBDA written near a      | Order free: the grant takes the value in force at its index,   | tb-est-lambda          |
| grant                          | and a running estimate keeps the value of its grant. For a     |                        |
|                                | bit-exact comparison it is not written within 8 samples of a   |                        |
|                                | grant.                                                         |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Core reset with an estimate    | Every request, estimate and waiting retry is dropped without a | core-est-ctrl          |
| running or pending             | result, and the estimator registers return to their reset      |                        |
|                                | values.                                                        |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

Trace Capture and SDRAM
-----------------------

The cases of the capture control, the readout and the SDRAM controller
are listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Block read while a capture is  | Refused with status 1 from the arm until the capture is        | trace-sim,             |
| armed or runs                  | STOPPED. The SDRAM is never read and written at once.          | tb-trace_events,       |
|                                |                                                                | tb-trace_reset_sdram   |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Arm, stop or trigger during a  | Arm in PRE or POST ends the capture and starts a new one, and  | tb-trace_states,       |
| capture                        | arm in ENDING or DRAIN starts one once the last words are      | tb-trace_events,       |
|                                | written. Stop acts in PRE and POST, trigger in PRE. All three  | tb-trace_reset_sdram,  |
|                                | are ignored in ARMING, stop in ENDING and DRAIN, and trigger   | trace-sim (trigger in  |
|                                | in POST, ENDING and DRAIN.                                     | POST). Trigger in      |
|                                |                                                                | ENDING and DRAIN       |
|                                |                                                                | untested               |
+--------------------------------+----------------------------------------------------------------+------------------------+
| TRACE_CTRL written with        | Arm wins over stop and stop over trigger. In PRE, arm with     | tb-trace_events        |
| several bits set               | stop or with trigger ends the capture and starts a new one,    |                        |
|                                | and stop with trigger ends it without a trigger.               |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Trace configuration written    | Taken at the next arm. The running capture keeps the values    | tb-trace_events        |
| during a capture               | latched at its own arm.                                        |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Trace configuration written    | TRACE_SIZE is latched at the arm write and is taken at the     | tb-trace_reset_sdram   |
| while ARMING                   | next arm. TRACE_STREAMS, TRACE_SELECT0, TRACE_SELECT1,         | (streams and size)     |
|                                | TRACE_TRIG_MASK and TRACE_POST are latched when ARMING ends,   |                        |
|                                | so the capture being armed uses them. ARMING lasts a few core  |                        |
|                                | cycles, and up to 200 us after an sdram reset.                 |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Trigger event and trigger      | One trigger: the first sample taken at or after either. The    | trace-sim              |
| write together                 | cause bits show every source seen up to that sample.           |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| SDRAM refresh due during a     | The burst runs to its end. Owed refreshes go ahead of the next | trace-ctrl (the limit  |
| write burst or a block read    | burst, up to 15 owed.                                          | of 15 is never         |
|                                |                                                                | reached)               |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Trace access while the sdram   | Arm gets status 1. Every other trace register is served, and   | tb-trace_reset_sdram   |
| domain is in reset             | TRACE_STATUS bit 16 is set. A block read gets status 1.        |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Trace access while the core is | Status 1, as for every core register. A block read is served,  | tb-trace_reset_core    |
| in reset                       | because the readout is in the sdram and usb domains.           |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Access in the first cycle      | Served: the trace registers show IDLE. An arm right after an   | tb-trace_reset_sdram   |
| after an sdram reset ends      | sdram reset waits in ARMING until the controller has           |                        |
|                                | initialized the SDRAM (200 us).                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| sdram reset during a block     | The reply completes. Words not yet read from the SDRAM are     | tb-trace_lock_read,    |
| read                           | sent as zero. The bridge executes commands in order, so a      | trace-sim              |
|                                | RESET_CTRL write never meets a block read. A loss of lock of   |                        |
|                                | PLL A resets the sdram and core domains during one.            |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+

Link Tests
----------

The cases of the link test mode, the eye scan and normal traffic are
listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Test mode entered with traffic | The group's samples are absent from the next sample tick after | tb-lt-traffic (each    |
| and the LMS running            | the port is held, so its branches enter bypass within 16       | group in turn: bypass  |
|                                | samples, the LMS skips them and their coefficients, delay and  | within 16 samples of   |
|                                | phase offsets are held. Other groups run on.                   | the LT_CTRL write,     |
|                                |                                                                | residuals equal to the |
|                                |                                                                | model)                 |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Test mode left                 | The port is released as at the end of a link-domain reset and  | tb-lt-traffic,         |
|                                | retrains. Credits restart at 16 under a new epoch, and the     | tb-lt-eye (12 and 4    |
|                                | branches leave bypass within D + 167 samples, followed by a    | relocks within the     |
|                                | relock estimate. After an OUT test of L samples the bound is   | bound), tb-lt-out-long |
|                                | that of an OUT outage, D + 280 or, for L below 1,638 samples,  | (an OUT test of 1,019  |
|                                | D + 134 + (L + 151) / 4 where that is larger, because the      | samples, relock D +    |
|                                | receive groups stayed up without credit.                       | 392 against D + 427),  |
|                                |                                                                | tb-lt-rx-out (RX and   |
|                                |                                                                | OUT left together      |
|                                |                                                                | after 1,895 samples)   |
+--------------------------------+----------------------------------------------------------------+------------------------+
| LT_CTRL changed while a scan   | Leaving ends the scan, which reports aborted. Setting another  | No top-level test: no  |
| runs                           | group's bit does not touch the scan.                           | test leaves test mode  |
|                                |                                                                | during a scan          |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Link-domain reset of a group   | Its checkers, counts and scan restart from their reset state,  | link-checks;           |
| in test mode                   | and every lane is at tap 0, because the reset loads the        | tb-lt-rx-reset (RX     |
|                                | delays. A running scan reports aborted, a flag that the core   | reset during a scan of |
|                                | side holds. The group stays in test mode after the reset,      | lane 17: aborted held, |
|                                | because LT_CTRL is a core register. OUT sends a training burst | test mode kept, every  |
|                                | and then the 32 announcing frames again before the pattern,    | lane at tap 0 and      |
|                                | because its PHY restarted.                                     | locked again, relock   |
|                                |                                                                | after the test within  |
|                                |                                                                | the bound). OUT reset  |
|                                |                                                                | in test mode: no       |
|                                |                                                                | top-level test         |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Core reset during a test       | LT_CTRL returns to 0, so every group leaves test mode and      | No top-level test: no  |
|                                | retrains. The link-domain results are kept.                    | test resets the core   |
|                                |                                                                | in test mode           |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Lane or status read in the     | A read returns the value of one link clock. LT_STATUS bit 0    | tb-lt-traffic (counts  |
| clock a test ends              | falls only after the link domain has left the test, so counts  | read after bit 0       |
|                                | read after it are final.                                       | falls). A read in the  |
|                                |                                                                | very clock is not      |
|                                |                                                                | forced                 |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Scan of tap 0 or tap 127       | The delay stops at either end, and every tap from 0 to 127 is  | tb-lt-eye (eyes that   |
|                                | counted once.                                                  | reach tap 0 or 127,    |
|                                |                                                                | and a table of 128     |
|                                |                                                                | taps)                  |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Stuck, swapped, inverted or    | A stuck lane never locks. A swapped lane locks to the other    | tb-lt-faults (stuck,   |
| slipped lane                   | lane's pattern, which LT_LANE names. A lane with P and N       | swapped). No bit slip  |
|                                | swapped locks to the inverted pattern, shown in LT_LANE. A bit | test: the far end has  |
|                                | slip costs one to seven errors and no loss of lock.            | no slip fault          |
+--------------------------------+----------------------------------------------------------------+------------------------+

Memory Test and Trace Capture
-----------------------------

The cases of the memory test, the phase scan, trace capture and the
block read are listed below.

+--------------------------------+----------------------------------------------------------------+------------------------+
| Case                           | Outcome                                                        | Test                   |
+================================+================================================================+========================+
| Test or scan start while a     | Status 1, nothing changes. The capture goes on.                | trace-memtest; tb-mt   |
| capture is armed or runs       |                                                                |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Test or scan start with a held | Status 1 unless MT_CTRL bit 3 is set, which discards the trace | trace-memtest; tb-mt   |
| trace                          | (TRACE_HELD 0, state IDLE) before the test overwrites it.      |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Arm while a test or scan runs  | Status 1, nothing changes.                                     | trace-memtest; tb-mt   |
|                                |                                                                | (during a test, not    |
|                                |                                                                | during a scan)         |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Block read while a test or     | Status 1. A block read and an MT_CTRL write never overlap,     | trace-memtest; tb-mt   |
| scan runs                      | because the bridge executes commands in order.                 | (during a test, not    |
|                                |                                                                | during a scan)         |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Block read after a test        | Served. It returns what the test left in the SDRAM, and        | trace-memtest; tb-mt   |
|                                | TRACE_HELD reads 0.                                            |                        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Capture after a test or scan   | Served as after an sdram reset, with the phase in effect.      | trace-memtest (arm     |
|                                |                                                                | only),                 |
|                                |                                                                | tb-memtest_smoke;      |
|                                |                                                                | tb-mt (at steps 0 and  |
|                                |                                                                | 3 after a scan)        |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Phase step due during a        | The step waits until the controller is idle with every bank    | trace-memtest; no test |
| refresh or an access           | closed, and a refresh due meanwhile is paid after it.          | forces a step onto a   |
|                                |                                                                | refresh or an access.  |
|                                |                                                                | The scans of tb-mt and |
|                                |                                                                | tb-mt-delay run with   |
|                                |                                                                | refresh and the        |
|                                |                                                                | model's checks on      |
+--------------------------------+----------------------------------------------------------------+------------------------+
| MT_PHASE write outside -5 to   | Status 1, nothing changes. The range never wraps, and no step  | trace-memtest,         |
| +10                            | reaches the PLL's feedback output.                             | tb-memtest_smoke;      |
|                                |                                                                | tb-mt (11 and -6)      |
+--------------------------------+----------------------------------------------------------------+------------------------+
| sdram reset during a test or   | The test ends and its results return to their reset values.    | trace-memtest;         |
| scan                           | The PLL keeps its phase and the step count its value. When the | tb-mt-scan-reset (a    |
|                                | reset ends the engine steps back to MT_PHASE, then the         | scan cut at step +10   |
|                                | controller initializes the SDRAM (200 us).                     | returns to MT_PHASE 3, |
|                                |                                                                | and a capture after it |
|                                |                                                                | reads back word for    |
|                                |                                                                | word). No top-level    |
|                                |                                                                | test resets the sdram  |
|                                |                                                                | domain during a test   |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Core reset during a test       | The test runs on in the sdram domain. Its registers get status | trace-memtest; no      |
|                                | 1 until the core is out of reset. Then arm and test starts get | top-level test: no     |
|                                | status 1 until the test ends, because the running state comes  | test resets the core   |
|                                | from the sdram domain.                                         | during a test          |
+--------------------------------+----------------------------------------------------------------+------------------------+
| Status read in the cycle a     | One register is read in one sdram cycle. The results are       | No test: a read in the |
| test ends                      | written before done is set, so a read that sees done sees the  | very cycle is not      |
|                                | final results.                                                 | forced                 |
+--------------------------------+----------------------------------------------------------------+------------------------+
