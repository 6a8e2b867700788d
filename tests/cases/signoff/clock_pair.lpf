# ----------------------------------------------------------------------------
# clock_pair.lpf : pins of the clock-bound test design
# ----------------------------------------------------------------------------

FREQUENCY PORT "ref_clk" 30.720 MHz;
FREQUENCY PORT "usb_clk" 60.000 MHz;

LOCATE COMP "ref_clk" SITE "B3";
LOCATE COMP "usb_clk" SITE "B29";
LOCATE COMP "rst_n"   SITE "AM28";
LOCATE COMP "d[0]"    SITE "A23";
LOCATE COMP "d[1]"    SITE "B23";
LOCATE COMP "d[2]"    SITE "E22";
LOCATE COMP "d[3]"    SITE "F22";
LOCATE COMP "q[0]"    SITE "AK28";
LOCATE COMP "q[1]"    SITE "AK32";
LOCATE COMP "q[2]"    SITE "AJ32";
LOCATE COMP "q[3]"    SITE "AM30";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "d[0]"    IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]"    IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]"    IO_TYPE=LVCMOS33;
IOBUF PORT "d[3]"    IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]"    IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]"    IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]"    IO_TYPE=LVCMOS33;
IOBUF PORT "q[3]"    IO_TYPE=LVCMOS33;
