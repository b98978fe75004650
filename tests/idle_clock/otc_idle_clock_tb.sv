`timescale 1ns/1ps
// Gated clock edges of the I/Q and path groups of otc_chip while STATUS.phase is 0, and of the clock
// muxes' gated test clocks, which have no edge in func

module otc_idle_clock_tb;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_STATUS = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] SOFT_RESET = 16'h0005;
  localparam logic [15:0] TONE_BINS0 = 16'h0006;
  localparam logic [15:0] TONE_BINS1 = 16'h0007;
  localparam logic [15:0] TRACK = 16'h0008;
  localparam logic [15:0] IMAGE = 16'h0009;
  localparam logic [15:0] PEAK = 16'h000A;
  localparam logic [15:0] PATH_WINDOW = 16'h1000;
  localparam logic [31:0] STATUS_READY = 32'h080;
  localparam logic [31:0] STATUS_SLOT = 32'h070;
  localparam logic [31:0] FRAME_DROPPED = 32'h02;
  localparam logic [31:0] WINDOW_REFUSED = 32'h08;

  localparam real CLK_HALF_NS = 4.31;
  localparam real AFE_HALF_NS = 17.24;
  localparam real WATCHDOG_NS = 400.0e3;

  // A path gate edge may follow the last cycle of window_request by this many core cycles: one for
  // the enable register of u_seq, three of its hold count and one for enable_q of the gate.
  localparam int WINDOW_TAIL = 5;
  localparam int MIN_IDLE_CYCLES = 5000;

  // record runs across the boundaries of the three path memories, so that every macro is accessed
  localparam int FIRST_RUN = 1022;
  localparam int SECOND_RUN = 2046;
  localparam int RUN_WORDS = 4;

  // Read bursts fetch ahead past their last word, so this counts only the words that the host uses.
  localparam int WINDOW_WORDS = 6 * RUN_WORDS;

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

  // AFE samples, one per conversion and three AFE cycles late, in bursts of four from afe_sync
  localparam int AFE_LATENCY = 3;
  localparam logic [11:0] AFE_LEVEL = 12'd1800;

  logic [AFE_LATENCY-1:0] conv_pipe = '0;
  logic [AFE_LATENCY-1:0] first_pipe = '0;
  int scan_index = 0;

  always @(negedge afe_clk) begin
    afe_valid <= conv_pipe[AFE_LATENCY-1];
    afe_first <= first_pipe[AFE_LATENCY-1];
    afe_data <= conv_pipe[AFE_LATENCY-1] ? AFE_LEVEL : 12'd0;
    if (afe_conv === 1'b1)
      scan_index = (afe_sync === 1'b1) ? 0 : scan_index + 1;
    conv_pipe = {conv_pipe[AFE_LATENCY-2:0], afe_conv === 1'b1};
    first_pipe = {first_pipe[AFE_LATENCY-2:0], afe_conv === 1'b1 && scan_index % 4 == 0};
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  // probe
  // Phase and window request are sampled mid-cycle, and a gated edge is judged by the cycle that it
  // ends, so the probe never races the flops that the same edge updates.
  logic       watching = 1'b0;
  logic [2:0] phase_seen = 3'd7;
  int         since_window = WINDOW_TAIL + 1;
  logic       window_prev = 1'b0;
  int         idle_cycles = 0;
  int         window_accesses = 0;
  int         slot_cycles = 0;
  int         iq_idle_edges = 0;
  int         iq_busy_edges = 0;
  int         path_window_edges = 0;
  int         path_tail_edges = 0;
  int         path_idle_edges = 0;
  int         path_busy_edges = 0;
  realtime    iq_first_ns = -1.0;
  realtime    path_first_ns = -1.0;
  int         afe_test_edges = 0;
  int         spi_test_edges = 0;
  int         clk_edges = 0;

  always @(negedge dut.clk_core) begin
    if (watching) begin
      phase_seen = dut.u_seq.phase;
      if ($isunknown(phase_seen) || $isunknown(dut.u_regs.window_request))
        fail("phase or window request unknown");
      if (dut.u_regs.window_request) begin
        since_window = 0;
        if (!window_prev)
          window_accesses++;
      end else if (since_window <= WINDOW_TAIL) begin
        since_window++;
      end
      window_prev = dut.u_regs.window_request;
      if (phase_seen == 3'd0)
        idle_cycles++;
      if (phase_seen == 3'd1)
        slot_cycles++;
    end
  end

  always @(posedge dut.u_cg_iq.gclk) begin
    if (watching) begin
      if (phase_seen != 3'd0) begin
        iq_busy_edges++;
      end else begin
        iq_idle_edges++;
        if (iq_first_ns < 0.0)
          iq_first_ns = $realtime;
      end
    end
  end

  always @(posedge dut.u_cg_path.gclk) begin
    if (watching) begin
      if (phase_seen != 3'd0) begin
        path_busy_edges++;
      end else if (since_window == 0) begin
        path_window_edges++;
      end else if (since_window <= WINDOW_TAIL) begin
        path_tail_edges++;
      end else begin
        path_idle_edges++;
        if (path_first_ns < 0.0)
          path_first_ns = $realtime;
      end
    end
  end

  // The bench holds test_mode low, so the test clocks that the muxes' gates pass must stay still in
  // every phase.
  always @(posedge dut.u_afe_clk_mux.clk_test_gated) begin
    if (watching)
      afe_test_edges++;
  end

  always @(posedge dut.u_spi_sck_mux.clk_test_gated) begin
    if (watching)
      spi_test_edges++;
  end

  always @(posedge dut.clk_core) begin
    if (watching)
      clk_edges++;
  end

  // Records keep bits 31:29 at 0, as the host writes them.
  function automatic logic [31:0] record(input int p);
    return 32'h0040_0000 + 32'(p) * 32'h0001_0101;
  endfunction

  // host access
  task automatic wait_ready(input realtime timeout_ns, input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      host.read(STATUS, value);
      if ((value & ~STATUS_SLOT) == STATUS_READY)
        break;
      if ($realtime > deadline)
        fail($sformatf("%s: STATUS stays %08h, expected %08h", what, value, STATUS_READY));
    end
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(address, value);
    if (value !== expected)
      fail($sformatf("%s: address %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_records(input int first);
    for (int i = 0; i < RUN_WORDS; i++)
      host.buffer[i] = record(first + i);
    host.write_burst(PATH_WINDOW + 16'(first), RUN_WORDS);
  endtask

  task automatic check_records(input int first, input string what);
    host.read_burst(PATH_WINDOW + 16'(first), RUN_WORDS);
    for (int i = 0; i < RUN_WORDS; i++)
      if (host.buffer[i] !== record(first + i))
        fail($sformatf("%s: record %0d reads %08h, expected %08h", what, first + i, host.buffer[i],
                       record(first + i)));
  endtask

  // scenario
  initial begin
    #20.0;
    rst_n = 1'b0;
    #417.3;
    rst_n = 1'b1;
    repeat (4) @(negedge dut.clk_core);
    watching = 1'b1;
    #1000.0;
    wait_ready(20.0e3, "sinogram clear after reset");

    // configuration, stopped
    host.write(TONE_BINS0, 32'h0804_0201);
    host.write(TONE_BINS1, 32'h100F_0D09);
    host.write(TRACK, 32'h0003_0080);
    host.write(IMAGE, 32'h0000_0004);
    host.write(PEAK, 32'h0000_0620);
    host.write(IRQ_ENABLE, FRAME_DROPPED | WINDOW_REFUSED);

    // path window while stopped
    write_records(FIRST_RUN);
    write_records(SECOND_RUN);
    check_records(FIRST_RUN, "path window while stopped");
    check_records(SECOND_RUN, "path window while stopped");
    #10.0e3;

    // running and waiting for vsync, where a window access is refused
    host.write(CTRL, 1);
    #10.0e3;
    expect_reg(PATH_WINDOW + 16'(FIRST_RUN), 0, "path window while running");
    expect_reg(IRQ_STATUS, WINDOW_REFUSED, "IRQ_STATUS after a refused window access");
    host.write(IRQ_STATUS, WINDOW_REFUSED);

    // a frame cut in slot 0 by an AFE domain reset
    vsync = 1'b1;
    #200.0;
    vsync = 1'b0;
    #20.0e3;
    host.write(SOFT_RESET, 2);
    #2000.0;
    wait_ready(50.0e3, "engine ready after the dropped frame");
    expect_reg(IRQ_STATUS, FRAME_DROPPED, "IRQ_STATUS after the dropped frame");
    host.write(IRQ_STATUS, FRAME_DROPPED);

    // stopped again, the window once more
    host.write(CTRL, 0);
    check_records(FIRST_RUN, "path window after the frame");
    check_records(SECOND_RUN, "path window after the frame");
    #10.0e3;
    @(negedge dut.clk_core);
    watching = 1'b0;

    // verdict
    $display("idle cycles %0d, slot cycles %0d, window accesses %0d", idle_cycles, slot_cycles,
             window_accesses);
    $display("clk_iq edges: %0d in idle, %0d in other phases", iq_idle_edges, iq_busy_edges);
    $display("test clock edges: AFE mux %0d, SPI mux %0d, in %0d clk cycles", afe_test_edges, spi_test_edges,
             clk_edges);
    $display("clk_path edges: %0d in window accesses, %0d within %0d cycles after one, %0d elsewhere in idle, %0d in %s",
             path_window_edges, path_tail_edges, WINDOW_TAIL, path_idle_edges, path_busy_edges, "other phases");
    begin
      int failures;
      failures = 0;
      if (iq_idle_edges != 0) begin
        $display("IDLE CLOCK FAIL: clk_iq rose %0d times in idle, first at %0.1f ns", iq_idle_edges, iq_first_ns);
        failures++;
      end
      if (afe_test_edges != 0) begin
        $display("IDLE CLOCK FAIL: the AFE clock mux's test clock rose %0d times in func", afe_test_edges);
        failures++;
      end
      if (spi_test_edges != 0) begin
        $display("IDLE CLOCK FAIL: the SPI clock mux's test clock rose %0d times in func", spi_test_edges);
        failures++;
      end
      if (path_idle_edges != 0) begin
        $display("IDLE CLOCK FAIL: clk_path rose %0d times in idle more than %0d cycles after a %s, first at %0.1f ns",
                 path_idle_edges, WINDOW_TAIL, "window access", path_first_ns);
        failures++;
      end

      // The probe must have seen the idle time, the accesses and both gates open.
      if (idle_cycles < MIN_IDLE_CYCLES) begin
        $display("IDLE CLOCK FAIL: only %0d idle cycles observed, at least %0d expected", idle_cycles,
                 MIN_IDLE_CYCLES);
        failures++;
      end
      if (window_accesses < WINDOW_WORDS) begin
        $display("IDLE CLOCK FAIL: %0d window accesses observed, at least %0d expected", window_accesses,
                 WINDOW_WORDS);
        failures++;
      end
      if (path_window_edges == 0) begin
        $display("IDLE CLOCK FAIL: clk_path never rose during a window access");
        failures++;
      end
      if (slot_cycles == 0 || iq_busy_edges == 0) begin
        $display("IDLE CLOCK FAIL: clk_iq never rose in the frame (%0d slot cycles)", slot_cycles);
        failures++;
      end
      if (failures == 0)
        $display("IDLE CLOCK PASS: no clk_iq edge in %0d idle cycles, every clk_path edge in idle within %0d %s, %s",
                 idle_cycles, WINDOW_TAIL, "cycles of a window access", "no test clock edge in func");
    end
    $finish;
  end

endmodule
