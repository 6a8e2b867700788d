# ----------------------------------------------------------------------------
# hold_planted.lpf : pins of the planted hold design
# ----------------------------------------------------------------------------

FREQUENCY PORT "clk" 100.000 MHz;

LOCATE COMP "clk"            SITE "C17";
LOCATE COMP "d"              SITE "A18";
LOCATE COMP "q_late_capture" SITE "C18";
LOCATE COMP "q_late_launch"  SITE "D18";
IOBUF PORT "clk"            IO_TYPE=LVCMOS33;
IOBUF PORT "d"              IO_TYPE=LVCMOS33;
IOBUF PORT "q_late_capture" IO_TYPE=LVCMOS33;
IOBUF PORT "q_late_launch"  IO_TYPE=LVCMOS33;
