# ----------------------------------------------------------------------------
# lms_slice.lpf : pins of the LMS slice
# ----------------------------------------------------------------------------

FREQUENCY PORT "ref_clk" 30.720 MHz;
FREQUENCY PORT "usb_clk" 60.000 MHz;

LOCATE COMP "ref_clk" SITE "B3";
LOCATE COMP "usb_clk" SITE "B29";
LOCATE COMP "rst_n"   SITE "AM28";
LOCATE COMP "din"     SITE "A23";
LOCATE COMP "dout"    SITE "AK28";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "din"     IO_TYPE=LVCMOS33;
IOBUF PORT "dout"    IO_TYPE=LVCMOS33;
