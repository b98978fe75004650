// Four-state reset simulation of otc_chip: no control output unknown after reset
`timescale 1ns / 1ps

module otc_xcheck_tb;

  localparam real CLK_PERIOD = 8.62;
  localparam real AFE_PERIOD = 34.48;
  localparam real SCK_HALF = 25.0;
  localparam real RESET_NS = 500.0;
  localparam real CHECK_DELAY_NS = 8 * AFE_PERIOD;
  localparam real END_NS = 20000.0;
  localparam logic [23:0] ID_TOP = 24'h07c102;

  // chip pins
  logic        clk;
  logic        afe_clk;
  logic        rst_n;
  logic        vsync;
  logic [11:0] afe_data;
  logic        afe_valid;
  logic        afe_first;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire         afe_sync;
  wire         afe_conv;
  wire  [2:0]  emit_slot;
  wire  [7:0]  emit_tone;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;

  // A netlist whose top ports were split into bits names each bit as an escaped identifier
`ifdef SCALAR_PORTS
  otc_chip u_chip (
    .\afe_data[0] (afe_data[0]),
    .\afe_data[1] (afe_data[1]),
    .\afe_data[2] (afe_data[2]),
    .\afe_data[3] (afe_data[3]),
    .\afe_data[4] (afe_data[4]),
    .\afe_data[5] (afe_data[5]),
    .\afe_data[6] (afe_data[6]),
    .\afe_data[7] (afe_data[7]),
    .\afe_data[8] (afe_data[8]),
    .\afe_data[9] (afe_data[9]),
    .\afe_data[10] (afe_data[10]),
    .\afe_data[11] (afe_data[11]),
    .afe_clk (afe_clk),
    .afe_valid (afe_valid),
    .afe_first (afe_first),
    .afe_sync (afe_sync),
    .afe_conv (afe_conv),
    .\emit_slot[0] (emit_slot[0]),
    .\emit_slot[1] (emit_slot[1]),
    .\emit_slot[2] (emit_slot[2]),
    .\emit_tone[0] (emit_tone[0]),
    .\emit_tone[1] (emit_tone[1]),
    .\emit_tone[2] (emit_tone[2]),
    .\emit_tone[3] (emit_tone[3]),
    .\emit_tone[4] (emit_tone[4]),
    .\emit_tone[5] (emit_tone[5]),
    .\emit_tone[6] (emit_tone[6]),
    .\emit_tone[7] (emit_tone[7]),
    .spi_sck (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq (irq),
    .clk (clk),
    .rst_n (rst_n),
    .vsync (vsync),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .\scan_in[0] (scan_in[0]),
    .\scan_in[1] (scan_in[1]),
    .\scan_in[2] (scan_in[2]),
    .\scan_in[3] (scan_in[3]),
    .\scan_out[0] (scan_out[0]),
    .\scan_out[1] (scan_out[1]),
    .\scan_out[2] (scan_out[2]),
    .\scan_out[3] (scan_out[3])
  );
`else
  otc_chip u_chip (
    .afe_data (afe_data),
    .afe_clk  (afe_clk),
    .afe_valid(afe_valid),
    .afe_first(afe_first),
    .afe_sync (afe_sync),
    .afe_conv (afe_conv),
    .emit_slot(emit_slot),
    .emit_tone(emit_tone),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .clk      (clk),
    .rst_n    (rst_n),
    .vsync    (vsync),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // clocks, mutually asynchronous
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    afe_clk = 1'b0;
    #3.1;
    forever #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
  end

  // control outputs
  wire [18:0] controls = {afe_conv, afe_sync, emit_slot, emit_tone, spi_miso, irq, scan_out};

  bit  checking = 1'b0;
  int  unknown_events = 0;
  real known_since = -1.0;
  real release_ns;

  task automatic note(input string name, input logic unknown, input string value);
    if (unknown) begin
      unknown_events++;
      if (unknown_events <= 20) begin
        $display("ERROR: %s is %s at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic check_controls();
    note("afe_conv", $isunknown(afe_conv), $sformatf("%b", afe_conv));
    note("afe_sync", $isunknown(afe_sync), $sformatf("%b", afe_sync));
    note("emit_slot", $isunknown(emit_slot), $sformatf("%b", emit_slot));
    note("emit_tone", $isunknown(emit_tone), $sformatf("%b", emit_tone));
    note("spi_miso", $isunknown(spi_miso), $sformatf("%b", spi_miso));
    note("irq", $isunknown(irq), $sformatf("%b", irq));
    note("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  endtask

  always @(controls) begin
    if ($isunknown(controls)) begin
      known_since = -1.0;
    end else if (known_since < 0.0) begin
      known_since = $realtime;
    end
    if (checking) begin
      check_controls();
    end
  end

  // SPI host, mode 0, MISO sampled on the rising edge
  task automatic spi_frame(input logic [63:0] bits_out, input int edges, output logic [63:0] bits_in);
    bits_in = '0;
    spi_cs_n = 1'b0;
    #SCK_HALF;
    for (int n = 0; n < edges; n++) begin
      spi_mosi = bits_out[63 - n];
      #SCK_HALF;
      bits_in = {bits_in[62:0], spi_miso};
      spi_sck = 1'b1;
      #SCK_HALF;
      spi_sck = 1'b0;
    end
    #SCK_HALF;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits_in;
    spi_frame({8'h03, address, 8'h00, 32'h0}, 64, bits_in);
    data = bits_in[31:0];
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] bits_in;
    spi_frame({8'h02, address, data, 8'h00}, 56, bits_in);
  endtask

  // stimulus
  logic [31:0] id;
  logic [31:0] bist_status;
  int          errors = 0;

  initial begin
    rst_n = 1'b0;
    vsync = 1'b0;
    afe_data = '0;
    afe_valid = 1'b0;
    afe_first = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #RESET_NS;
    rst_n = 1'b1;
    release_ns = $realtime;

    #CHECK_DELAY_NS;
    checking = 1'b1;
    check_controls();

    #500;
    spi_read(16'h0000, id);
    $display("ID 0x%h (LANES %0d) at %0.0f ns", id, id[7:0], $realtime);
    if (id[31:8] !== ID_TOP) begin
      $display("ERROR: ID reads 0x%h, expected 0x%h in bits 31:8", id, ID_TOP);
      errors++;
    end

    spi_write(16'h000b, 32'h1);
    $display("BIST start written at %0.0f ns", $realtime);

    #2000;
    spi_read(16'h000c, bist_status);
    $display("BIST_STATUS 0x%h at %0.0f ns", bist_status, $realtime);
    if ($isunknown(bist_status)) begin
      $display("ERROR: BIST_STATUS read has unknown bits");
      errors++;
    end

    #(END_NS - $realtime);
    if (known_since < 0.0) begin
      $display("control outputs still unknown at the end");
    end else begin
      $display("control outputs known from %0.2f ns, rst_n rose at %0.2f ns", known_since, release_ns);
    end
    $display("checked from %0.2f ns to %0.2f ns: %0d unknown control output events",
             release_ns + CHECK_DELAY_NS, $realtime, unknown_events);
    errors += unknown_events;
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
