# ----------------------------------------------------------------------------
# crossing_pair.lpf : pins and clocks of the crossing test design
# ----------------------------------------------------------------------------

FREQUENCY PORT "clk_a" 100.000 MHz;
FREQUENCY PORT "clk_b" 150.000 MHz;

LOCATE COMP "clk_a" SITE "B3";
LOCATE COMP "clk_b" SITE "B29";
LOCATE COMP "rst_n" SITE "AM28";
LOCATE COMP "step"  SITE "A23";
LOCATE COMP "q[0]"  SITE "AK28";
LOCATE COMP "q[1]"  SITE "AK32";
LOCATE COMP "q[2]"  SITE "AJ32";
LOCATE COMP "q[3]"  SITE "AM30";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "step"  IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "q[3]"  IO_TYPE=LVCMOS33;
