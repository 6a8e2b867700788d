# ----------------------------------------------------------------------------
# global_order.lpf : pins of the global-order test design
# ----------------------------------------------------------------------------

LOCATE COMP "clk[0]" SITE "D8";
LOCATE COMP "clk[1]" SITE "C8";
LOCATE COMP "clk[2]" SITE "B8";
LOCATE COMP "clk[3]" SITE "A8";
LOCATE COMP "clk[4]" SITE "F9";
LOCATE COMP "clk[5]" SITE "D9";
LOCATE COMP "clk[6]" SITE "C9";
LOCATE COMP "clk[7]" SITE "A9";
LOCATE COMP "clk_a"  SITE "F10";
LOCATE COMP "clk_b"  SITE "E10";
LOCATE COMP "en"     SITE "D10";
LOCATE COMP "d"      SITE "C10";
LOCATE COMP "q"      SITE "B10";
IOBUF PORT "clk[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_a"  IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b"  IO_TYPE=LVCMOS33;
IOBUF PORT "en"     IO_TYPE=LVCMOS33;
IOBUF PORT "d"      IO_TYPE=LVCMOS33;
IOBUF PORT "q"      IO_TYPE=LVCMOS33;
