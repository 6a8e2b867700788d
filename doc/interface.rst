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
trig_in         in      1      LVCMOS33     external trigger (not built: ignored)
trig_out        out     1      LVCMOS33     trigger out (not built: held low)
led             out     4      LVCMOS33     status LEDs
==============  ======  =====  ===========  ==============================================

Until trace capture is built, the SDRAM pins hold a defined idle state:
CKE low, CS# high, RAS#, CAS# and WE# high (no operation), address, bank
and masks low, and DQ in high impedance.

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

The status codes are listed below.

======  ==============================================================
Status  Meaning
======  ==============================================================
0       ok
1       error: bad address, refused write, or the target domain in reset
2       not supported (block read of the trace, not built; unknown command)
======  ==============================================================

An unknown command byte is answered with 0x3F and status 2, and the
bridge takes the next byte as a new command. Commands are executed in
order, one at a time. A read returns data 0 with status 1.

The bridge reads a command byte when RXF# is low, with OE# asserted one
cycle before RD#, and writes a reply byte when TXE# is low. It writes at
most one byte every two usb cycles (30 MB/s), which is enough for register
traffic. SIWU# is held high, so a short reply leaves the USB bridge chip
after its latency timer: the host sets that timer low or pipelines its
commands. A write's reply is sent only after the core acknowledged it, so
a following read sees the write. Every command gets exactly one reply
unless the bridge itself is reset.

The outcomes of a core request that meets a reset or a silent core are
listed below.

=====================================  ========  ===============================================
Situation                              Reply     Core bus
=====================================  ========  ===============================================
Core in reset when the command is      status 1  never sent
decoded
Core reset while the request is on     status 1  issued once before the reset. Registers are
the bus                                          reset, an SRAM write (plan table, bank) may
                                                 have taken effect
No acknowledge for 4,096 core cycles   status 1  a late acknowledge is absorbed
No core clock for 65,536 usb cycles    status 1  later core requests get status 1 unsent until
                                                 the outstanding answer returns
Bridge reset with a request            none      the first request after the reset waits for
outstanding                                      the outstanding acknowledge. The host resends
                                                 the command after the bridge is back
=====================================  ========  ===============================================

A failed read still sends its four data bytes as zero. Addresses 0x0004
to 0x000F give status 1.

Register Map
============

Registers are 32 bits wide at word addresses. Reserved bits read as zero
and are ignored on write. Addresses below 0x0010 are served by the bridge
in the usb domain and are always reachable. All other addresses are in the
core domain and get status 1 while the core is in reset. An unmapped
address, a write to a read-only register and a CMD_ISSUE with a type of 0
or 8 to 15 get status 1 and change nothing. A branch register access that
the branch does not answer within 255 core cycles gets status 1.
Addresses 0x0040 to 0x004F are reserved for trace capture, which is not
connected in this release, and get status 1.

Bridge Registers
----------------

The bridge registers are listed below.

=======  ============  ======  ==================================================================
Address  Name          Access  Content
=======  ============  ======  ==================================================================
0x0000   ID            R       0x50494D31
0x0001   VERSION       R       0x00010000
0x0002   RESET_CTRL    RW      1 holds a domain in reset: bit 0 core, 1 lms, 2 TXA, 3 TXB, 4 RX,
                               5 OUT, 6 sdram. Reset value 0, so a usb domain reset releases
                               every domain it held.
0x0003   RESET_STATUS  R       Same bits, 1 while the domain is in reset (synchronized)
=======  ============  ======  ==================================================================

Core Registers
--------------

The core registers are listed below.

=============  ==============  ======  ==============================================================
Address        Name            Access  Content
=============  ==============  ======  ==============================================================
0x0010         SAMPLE_INDEX    R       current sample index n
0x0011         LINK_STATUS     R       byte g for TXA (0), TXB (1), RX (2), OUT (3): bit 0 aligned,
                                       bit 1 up, bit 2 training, bit 3 clock active
0x0012-0x0015  LINK_ERR_g      R       retrain count [31:16], CRC error count [15:0], TXA to OUT
0x0016         LINK_EPOCH      R       epoch of TXA [7:0], TXB [15:8], RX [23:16]
0x0018         BRANCH_STATUS   R       bypass [3:0], present [7:4], force [11:8], LMS enable [15:12]
0x0020         LMS_CTRL        RW      bit 0 global LMS enable. Reset 0
0x0021         LMS_MU          RW      step size, 16 bits, 2^16 = 1.0. Reset 0
0x0022         LMS_C           RW      regularization constant, 20 bits, 2^16 = 1.0. Reset 0
0x0023         LMS_STATUS      R       discarded blocks [31:16], applied blocks [15:0]
0x0030         CMD_INDEX       RW      requested sample index of the next command
0x0031         CMD_DATA0       RW      first argument
0x0032         CMD_DATA1       RW      second argument
0x0033         CMD_ISSUE       W       type [3:0], branch [5:4], plan [11:6], sequence number
                                       [31:24]; pushes the command. Status 1 if the queue is full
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
0x0100 + 0x40 b                     DELAY          R       current delay D
0x0101 + 0x40 b                     PHASE_IM3      R       IM3 phase offset, 18 bits
0x0102 + 0x40 b                     PHASE_IM5      R       IM5 phase offset, 18 bits
0x0103 + 0x40 b                     PLAN           R       active plan
0x0110 + 0x40 b + 2 (8 t + k) + i   SHADOW         RW      shadow set H, term t, tap k, i = 0 re, 1 im,
                                                           18 bits sign-extended
0x1000 + 0x100 b + 4 p + t          PLAN_TABLE     RW      enable [31], side [30], gain [27:24], NCO word
                                                           [17:0] of plan p, term t
0x4000 + 0x1000 b + 2 (24 p + 8 t   BANK           RW      B[p][t][k], i = 0 re, 1 im, 18 bits
+ k) + i                                                   sign-extended. Write to the active plan: status 1
==================================  =============  ======  ===============================================

A BANK read of the active plan returns the coefficients stored when the
plan was last selected. LMS updates and COMMIT change the active set only,
which is written back to the bank when the branch switches away. A read of
CMD_LOG with the log empty returns bit 31 clear, and its other bits carry
no meaning.

Staged Commands
===============

A command is written as CMD_INDEX, CMD_DATA0 and CMD_DATA1 followed by
CMD_ISSUE. The stager rules, the command types and the applied-index log
are specified in the specification, section Staged Commands. A command
whose requested index has already passed, or is too close to be popped in
time, is applied at the first index the rule allows and sets the late
flag. The host reads CMD_LOG and CMD_LOG_INDEX to learn the index at which
every command took effect.

Concurrent Requests
===================

Where two requests can meet on one address or resource, the outcome is
listed below, or the order is stated to be free.

=================================  =====================================================================
Case                               Outcome
=================================  =====================================================================
Host write to H while a COMMIT is  Order free: the COMMIT copies H as it stands at its applied index.
pending                            To be exact, the host waits for the COMMIT's log entry before
                                   writing H again.
Host access to B, H or PT while a  The access is held (its acknowledge delayed) from the moment the
PLAN_SELECT or COMMIT is pending   branch receives the command until the switch is complete, about six
                                   samples, so it never races the load. It then takes effect after the
                                   switch.
Host write to B of the active      Refused with status 1, no change. The active set is written back
plan                               to B when the branch switches away, so a write would be lost.
Host COMMIT or PLAN_SELECT         The command invalidates the block if it is applied between the
against the LMS on the active set  block's first history sample and its apply index, inclusive. The
                                   LMS update is then discarded and the host's values stand.
Plan switch during an LMS block    As above: the block is discarded and counted, never written into
                                   the new plan.
Two commands at the same index     Applied in queue order, one log entry each.
Two commands of one class for one  The second is popped only after the first is applied, and is late
branch close together              if that moves it past its index.
PLAN_SELECT within 8 samples of    Applied 8 samples after the earlier one, late flag set.
the previous one on a branch
Estimator request while busy       Queued by class: the ESTIMATE class waits until the running
                                   estimate ends (estimator not built: the command is applied and
                                   logged with no effect).
Trace arm or readout during        Readout is refused (status 1) while capture runs. Arm while armed
capture                            restarts capture (trace capture not built: block read status 2).
Register access to a domain in     Core registers: status 1, no effect. Bridge registers are always
reset                              served. RESET_STATUS shows the domains held in reset.
Core reset during a register       Status 1 to the host. The request reached the core once. Registers
request in flight                  are reset anyway, a bank or plan table write may have taken effect.
Access in the first cycle after a  Served normally: the bridge sends a core request only when the
core reset ends                    synchronized reset status shows the core out of reset.
Access in the first cycle after a  Served: the bridge reads a waiting command at once. A core request
usb reset ends                     waits until the acknowledge of a request cut off by the reset has
                                   been absorbed, and the cut request gets no reply.
LMS_MU, LMS_C, LMS_CTRL written    Sampled at the start of each block's compute, at an index the host
while the LMS runs                 does not control. For a bit-exact comparison they are changed
                                   while every branch's LMS enable is clear.
=================================  =====================================================================
