`timescale 1ns/1ps
// Reset trace and reset edge check around the top-level bench, which runs unchanged inside.
//
// Every asynchronous reset net of the chip is watched: the rst_n pad's output, the SPI frame reset,
// each reset synchronizer's flop reset (rst_n, or rst_n with a soft reset bit) and output. When rst_n
// first rises after its first fall (the end of the bench's first reset), each net must have fallen at
// or after rst_n's fall and after time 0: a two-state simulation takes a register into reset only on a
// falling edge of its reset or an edge of its clock. +reset_edges ends the run there, with
// RESET EDGES PASS or RESET EDGES FAIL. +trace prints the nets and the SPI frame state that reaches
// spi_miso at time 0 and at each change up to 2,200 ns, past the first SPI frame's first edges.
// Built and run by tests/random_init/run_random_init.py; not a sign-off bench.
module otc_reset_trace;

  otc_chip_tb tb ();

  localparam int NETS = 12;
  localparam realtime TRACE_UNTIL_NS = 2200.0;

  logic [NETS-1:0] nets;
  assign nets = {tb.dut.rst_n_core, tb.dut.u_spi.frame_rst_n,
                 tb.dut.u_clk_rst.async_rst_n, tb.dut.u_units_rst.async_rst_n, tb.dut.u_afe_rst.async_rst_n,
                 tb.dut.u_fifo_wr_rst.async_rst_n, tb.dut.u_fifo_rd_rst.async_rst_n,
                 tb.dut.clk_rst_n, tb.dut.units_rst_n, tb.dut.afe_rst_n, tb.dut.fifo_wr_rst_n, tb.dut.fifo_rd_rst_n};

  function automatic string net_name(input int i);
    string names [NETS];
    names = '{"rst_n_core", "u_spi.frame_rst_n",
              "u_clk_rst.async_rst_n", "u_units_rst.async_rst_n", "u_afe_rst.async_rst_n",
              "u_fifo_wr_rst.async_rst_n", "u_fifo_rd_rst.async_rst_n",
              "clk_rst_n", "units_rst_n", "afe_rst_n", "fifo_wr_rst_n", "fifo_rd_rst_n"};
    return names[NETS - 1 - i];
  endfunction

  logic tracing = 1'b0;
  logic edges_only = 1'b0;
  realtime last_fall [NETS];
  realtime rst_fall = -1.0;
  logic judged = 1'b0;

  initial begin
    tracing = $test$plusargs("trace");
    edges_only = $test$plusargs("reset_edges");
    foreach (last_fall[i]) last_fall[i] = -1.0;
  end

  task automatic show(input string what);
    if (tracing && $realtime <= TRACE_UNTIL_NS)
      $display("TRACE %8.1f ns %-26s rst_n %b spi_cs_n %b spi_sck %b frame_rst_n %b | count %2d header_done %b reading %b shifting_out %b shifter[31] %b miso %b spi_miso %b",
               $realtime, what, tb.rst_n, tb.spi_cs_n, tb.spi_sck, tb.dut.u_spi.frame_rst_n,
               tb.dut.u_spi.count, tb.dut.u_spi.header_done, tb.dut.u_spi.reading, tb.dut.u_spi.shifting_out,
               tb.dut.u_spi.shifter[31], tb.dut.u_spi.miso, tb.spi_miso);
  endtask

  task automatic show_resets(input string what);
    if (tracing && $realtime <= TRACE_UNTIL_NS)
      $display("RESETS %8.1f ns %-26s rst_n_core %b frame_rst_n %b clk_rst_n %b units_rst_n %b afe_rst_n %b fifo_wr_rst_n %b fifo_rd_rst_n %b soft_units %b soft_afe %b",
               $realtime, what, tb.dut.rst_n_core, tb.dut.u_spi.frame_rst_n, tb.dut.clk_rst_n,
               tb.dut.units_rst_n, tb.dut.afe_rst_n, tb.dut.fifo_wr_rst_n, tb.dut.fifo_rd_rst_n,
               tb.dut.soft_units, tb.dut.soft_afe);
  endtask

  initial begin
    show("time 0, first look");
    show_resets("time 0, first look");
    #0;
    show("time 0, after #0");
    show_resets("time 0, after #0");
  end

  always @(tb.rst_n) show("rst_n changed");
  always @(tb.spi_cs_n) show("spi_cs_n changed");
  always @(tb.dut.u_spi.miso) show("miso changed");
  always @(posedge tb.spi_sck) begin
    #0.1;
    show("after spi_sck rose");
  end

  // falling edges of every net after time 0
  logic [NETS-1:0] previous;
  initial previous = nets;
  always @(nets) begin
    for (int i = 0; i < NETS; i++)
      if (previous[i] === 1'b1 && nets[i] === 1'b0 && $realtime > 0.0)
        last_fall[i] = $realtime;
    previous = nets;
    show_resets("a reset net changed");
  end

  always @(negedge tb.rst_n)
    if (rst_fall < 0.0)
      rst_fall = $realtime;

  // the verdict at the end of the bench's first reset
  always @(posedge tb.rst_n) begin
    if (rst_fall >= 0.0 && !judged) begin
      int missing;
      judged = 1'b1;
      missing = 0;
      for (int i = NETS - 1; i >= 0; i--) begin
        if (last_fall[i] < rst_fall || last_fall[i] <= 0.0) begin
          $display("RESET EDGE missing: %s had no falling edge from rst_n's fall at %0.1f ns to its rise at %0.1f ns (level %b)",
                   net_name(i), rst_fall, $realtime, nets[i]);
          missing++;
        end else if (tracing) begin
          $display("RESET EDGE %s fell at %0.1f ns", net_name(i), last_fall[i]);
        end
      end
      if (missing != 0)
        $display("RESET EDGES FAIL: %0d of %0d reset nets without a falling edge after time 0", missing, NETS);
      else
        $display("RESET EDGES PASS: all %0d reset nets fell with rst_n at %0.1f ns", NETS, rst_fall);
      if (edges_only)
        $finish;
    end
  end

endmodule
