// ----------------------------------------------------------------------------
// ft245_pipe.sv : FT245-style synchronous FIFO fed from a socket
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module ft245_pipe
  import tb_link_pkg::*;
(
  input  logic        enable,
  input  logic [31:0] core_index,
  input  int          segment,
  output logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_siwu_n,
  output logic        done
);

  import "DPI-C" function int  pipe_open(input string path);
  import "DPI-C" function int  pipe_get();
  import "DPI-C" function void pipe_put(input int value);
  import "DPI-C" function int  pipe_stop_requested();
  import "DPI-C" function void pipe_close();

  // ==========================================================================
  // Settings
  // ==========================================================================
  real usb_ppm   = -20.0;
  int  tco_ps    = 5000;
  int  oe_on_ps  = 3000;
  int  oe_off_ps = 2000;
  int  start_us  = 4;
  string socket_path;

  // read by the testbench's end-of-run report
  int core_commands = 0;
  int applied_count = 0;
  int late_count    = 0;

  initial begin
    void'($value$plusargs("usb_ppm=%f", usb_ppm));
    void'($value$plusargs("usb_start_us=%d", start_us));
    if (!$value$plusargs("host_socket=%s", socket_path)) $fatal(1, "pipe: +host_socket missing");
    if (pipe_open(socket_path) != 0) $fatal(1, "pipe: cannot open %s", socket_path);
    $display("pipe: host port on %s", socket_path);
  end

  // ==========================================================================
  // Clock, 60 MHz
  // ==========================================================================
  // The device pins are taken sample_ps before each rising edge, for the
  // same reason as in the script host: the device's zero-delay outputs
  // change on its PLL copy of this clock.
  int   sample_ps = 1000;
  logic clk_q = 1'b0;
  logic rd_s = 1'b1, wr_s = 1'b1, oe_s = 1'b1;
  logic [7:0] d_s = 8'h00;

  initial begin
    real next;
    next = 10000.0;
    forever begin
      next = next + 1.0e12 / 60.0e6 / 2.0 / (1.0 + usb_ppm * 1.0e-6);
      if (!clk_q) begin
        if (next - sample_ps - $realtime >= 0.5) #(next - sample_ps - $realtime);
        rd_s = usb_rd_n;
        wr_s = usb_wr_n;
        oe_s = usb_oe_n;
        d_s  = usb_d;
      end
      if (next - $realtime >= 0.5) #(next - $realtime);
      clk_q = ~clk_q;
    end
  end

  assign usb_clk = clk_q;

  // ==========================================================================
  // FIFO chip
  // ==========================================================================
  byte unsigned to_device [$];
  logic [7:0]   bus_value = 8'h00;
  logic         bus_drive = 1'b0;
  logic         rxf_q     = 1'b1;
  logic         txe_q     = 1'b1;
  bit           chip_ready = 1'b0;
  longint       bytes_in  = 0;
  longint       bytes_out = 0;

  assign usb_d     = bus_drive ? bus_value : 8'bz;
  assign usb_rxf_n = rxf_q;
  assign usb_txe_n = txe_q;

  initial begin
    #(start_us * 1.0e6);
    wait (enable);
    chip_ready = 1'b1;
  end

  always @(usb_oe_n) begin
    #(usb_oe_n ? oe_off_ps : oe_on_ps);
    bus_drive = !usb_oe_n;
  end

  always @(posedge clk_q) begin
    int value;
    if (!chip_ready) begin
      rxf_q = 1'b1;
      txe_q = 1'b1;
    end else begin
      if (!oe_s && !wr_s) tb_error("pipe: FIFO protocol: WR# low while OE# is low");
      if (!rd_s && oe_s) tb_error("pipe: FIFO protocol: RD# low while OE# is high");
      if (bus_drive && d_s !== bus_value)
        tb_error($sformatf("pipe: USB data bus contention, chip drives %02x, bus %02x", bus_value,
                           d_s));

      // transfers at this edge
      if (!oe_s && !rd_s && !rxf_q) begin
        if (to_device.size() == 0) tb_error("pipe: FIFO protocol: read from an empty FIFO");
        else void'(to_device.pop_front());
      end
      if (!wr_s && !txe_q) begin
        pipe_put(int'(d_s));
        bytes_out++;
      end

      // the chip's receive buffer is topped up from the socket
      while (to_device.size() < 64) begin
        value = pipe_get();
        if (value < 0) break;
        to_device.push_back(8'(value));
        bytes_in++;
      end

      #(tco_ps);
      rxf_q = (to_device.size() == 0);
      txe_q = 1'b0;
      if (to_device.size() > 0) bus_value = to_device[0];
    end
  end

  // ==========================================================================
  // End of the session
  // ==========================================================================
  initial begin
    done = 1'b0;
    wait (chip_ready);
    forever begin
      repeat (120) @(posedge clk_q);
      if (pipe_stop_requested() != 0) break;
    end
    $display("pipe: stop requested at core index %0d, %0d bytes in, %0d bytes out", core_index,
             bytes_in, bytes_out);
    pipe_close();
    done = 1'b1;
  end

endmodule
