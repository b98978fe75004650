`timescale 1ns/1ps
// One memory BIST run of otc_chip, for the stuck-cell runs of tests/bist/run_bist_fault.py

module otc_bist_fault_tb;

  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] BIST = 16'h000B;
  localparam logic [15:0] BIST_STATUS = 16'h000C;
  localparam logic [31:0] SINOGRAM_CLEARED = 32'h80;
  localparam real CLK_HALF_NS = 4.31;
  localparam real AFE_HALF_NS = 17.24;
  localparam real READY_TIMEOUT_NS = 50.0e3;
  localparam real BIST_TIMEOUT_NS = 200.0e3;
  localparam real WATCHDOG_NS = 400.0e3;

  // ports
  logic        clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vsync = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [11:0] afe_data = 12'd0;
  logic        afe_valid = 1'b0;
  logic        afe_first = 1'b0;
  wire         afe_sync;
  wire         afe_conv;
  wire  [2:0]  emit_slot;
  wire  [7:0]  emit_tone;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;

  otc_chip dut (
    .afe_data  (afe_data),
    .afe_clk   (afe_clk),
    .afe_valid (afe_valid),
    .afe_first (afe_first),
    .afe_sync  (afe_sync),
    .afe_conv  (afe_conv),
    .emit_slot (emit_slot),
    .emit_tone (emit_tone),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .clk       (clk),
    .rst_n     (rst_n),
    .vsync     (vsync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  otc_spi_host host (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clocks, with unrelated phases
  initial begin
    #1.3;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    #5.9;
    forever #(AFE_HALF_NS) afe_clk = !afe_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  // reset, sinogram clear, then one BIST run
  initial begin
    logic [31:0] value;
    realtime deadline;

    #20.0;
    rst_n = 1'b0;
    #417.3;
    rst_n = 1'b1;
    #1000.0;

    deadline = $realtime + READY_TIMEOUT_NS;
    forever begin
      host.read(STATUS, value);
      if (!$isunknown(value) && (value & SINOGRAM_CLEARED) != 0)
        break;
      if ($realtime > deadline)
        fail($sformatf("sinogram never cleared after reset, STATUS %08h", value));
    end

    host.write(BIST, 1);
    $display("BIST started at %0.1f ns", $realtime);
    deadline = $realtime + BIST_TIMEOUT_NS;
    forever begin
      host.read(BIST_STATUS, value);
      if (!$isunknown(value) && value[0] == 1'b0)
        break;
      if ($realtime > deadline)
        fail($sformatf("BIST never finished, BIST_STATUS %08h", value));
    end

    $display("BIST_STATUS %08h at %0.1f ns", value, $realtime);
    $display("BENCH DONE");
    $finish;
  end

endmodule
