`timescale 1ns/1ps
// Self-checking top-level testbench of otc_chip

`define OTC_LOAD(name, values) \
  begin \
    foreach (values[i]) values[i] = UNSET; \
    $readmemh(name, values); \
    foreach (values[i]) if (values[i] === UNSET) fail({"file missing or short: ", name}); \
  end

module otc_chip_tb;

  // register map
  localparam logic [15:0] ID = 16'h0000;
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
  localparam logic [15:0] BIST = 16'h000B;
  localparam logic [15:0] BIST_STATUS = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h000D;
  localparam logic [15:0] READOUT_CYCLES = 16'h000E;
  localparam logic [15:0] CONTACT_SEQ = 16'h000F;
  localparam logic [15:0] CONTACT_COUNT = 16'h0010;
  localparam logic [15:0] CONTACT0 = 16'h0020;
  localparam logic [15:0] UNMIX = 16'h0040;
  localparam logic [15:0] PATH_WINDOW = 16'h1000;
  localparam logic [15:0] IMAGE_WINDOW = 16'h2000;

  // IRQ_STATUS bits
  localparam logic [31:0] FRAME_DONE = 32'h01;
  localparam logic [31:0] FRAME_DROPPED = 32'h02;
  localparam logic [31:0] AFE_ERROR = 32'h04;
  localparam logic [31:0] WINDOW_REFUSED = 32'h08;
  localparam logic [31:0] BIST_DONE = 32'h10;
  localparam logic [31:0] BIST_REFUSED = 32'h20;
  localparam logic [31:0] VSYNC_OVERRUN = 32'h40;
  localparam logic [31:0] CONFIG_REFUSED = 32'h80;
  localparam logic [31:0] BINS_ILLEGAL = 32'h100;
  localparam logic [31:0] IRQ_ALL = 32'h1FF;

  // STATUS values at slot 0, and the slot field
  localparam logic [31:0] STATUS_READY = 32'h080;
  localparam logic [31:0] STATUS_BIST = 32'h20E;
  localparam logic [31:0] STATUS_SLOT = 32'h070;

  // defaults
  localparam logic [31:0] TONE_BINS0_DEFAULT = 32'h0804_0201;
  localparam logic [31:0] TONE_BINS1_DEFAULT = 32'h100F_0D09;
  localparam logic [31:0] TRACK_DEFAULT = 32'h0003_0080;
  localparam logic [31:0] IMAGE_DEFAULT = 32'h0000_0004;
  localparam logic [31:0] PEAK_DEFAULT = 32'h0000_0620;
  localparam logic [23:0] ID_FIXED = 24'h07C1_02;

  // UNMIX reset values, word 20 g + 5 j + k: WQ[g][j][0..3], then WI[g][j]
  localparam int UNMIX_DEFAULT [40] = '{
    3990, -65, -1, 209, 338,
    -444, 4003, -55, -2, 291,
    -212, -447, 3997, -74, 291,
    -157, -231, -470, 3959, 338,
    3958, -470, -231, -157, 339,
    -74, 3996, -447, -213, 291,
    -3, -56, 4003, -444, 291,
    209, -1, -65, 3990, 339
  };
  localparam int DEFAULT_BINS [8] = '{1, 2, 4, 8, 9, 13, 15, 16};

  // panel amplitude sets of the AFE model
  localparam int BASELINE = 0;
  localparam int TOUCH = 1;
  localparam int COUPLING = 2;
  localparam int CORNER = 3;
  localparam int PROBE = 4;
  localparam int PROBE_TOUCH = 5;

  localparam real AFE_HALF_NS = 17.24;
  localparam int SLOT_CYCLES = 8840;
  localparam int SLOT_PERIOD = 9130;
  localparam real SLOT_NS = SLOT_PERIOD * 34.48;
  localparam int READOUT_LIMIT = 1000;
  localparam int READOUT_SPECIFIED = 789;
  localparam real WATCHDOG_NS = 20.0e6;
  localparam logic [32:0] UNSET = 33'h1_DEAD_BEEF;

  // ports
  logic        clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vsync = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [11:0] afe_data;
  logic        afe_valid;
  logic        afe_first;
  logic        afe_sync;
  logic        afe_conv;
  logic [2:0]  emit_slot;
  logic [7:0]  emit_tone;
  logic        spi_sck;
  wire         spi_cs_n;
  logic        host_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic [3:0]  scan_out;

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

  otc_afe_model afe (
    .afe_clk   (afe_clk),
    .afe_conv  (afe_conv),
    .afe_sync  (afe_sync),
    .emit_slot (emit_slot),
    .emit_tone (emit_tone),
    .afe_data  (afe_data),
    .afe_valid (afe_valid),
    .afe_first (afe_first)
  );

  otc_spi_host host (
    .spi_sck  (spi_sck),
    .spi_cs_n (host_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // model tables
  logic [32:0] offsets [64];
  logic [32:0] amp_baseline [4096];
  logic [32:0] amp_touch [4096];
  logic [32:0] amp_coupling [4096];
  logic [32:0] amp_corner [4096];
  logic [32:0] paths_load [3072];
  logic [32:0] records_baseline [3072];
  logic [32:0] records_touch [3072];
  logic [32:0] records_corner [3072];
  logic [32:0] contacts_baseline [11];
  logic [32:0] contacts_touch [11];
  logic [32:0] contacts_corner [11];
  logic [32:0] image_touch [1024];
  logic [32:0] image_corner [1024];
  logic [32:0] coupling_paths [8];
  logic [32:0] bins_words [2];
  logic [32:0] bins_unmix [40];
  logic [32:0] records_bins [3072];
  logic [32:0] bins_compared [64];
  logic [32:0] rewritten_paths [48];
  logic [32:0] rewritten_records [48];

  // clocks, with unrelated phases
  real clk_period_ns = 8.62;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.62;
    #1.3;
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  initial begin
    #5.9;
    forever #(AFE_HALF_NS) afe_clk = !afe_clk;
  end

  // core cycle count, for the frame latency
  int clk_cycles = 0;
  int last_sample_cycle = 0;
  int irq_rise_cycle = 0;

  always @(posedge clk)
    clk_cycles++;

  always @(afe.last_samples) begin
    @(posedge afe_clk);
    last_sample_cycle = clk_cycles;
  end

  always @(posedge irq)
    irq_rise_cycle = clk_cycles;

  // AFE frames completed before the last start
  int completed_before = 0;

  // outputs held while idle
  logic idle_watch = 1'b0;

  always @(afe_conv, afe_sync, emit_slot, emit_tone, irq, scan_out)
    if (idle_watch)
      fail("an output toggled while the chip was idle");

  // AFE outputs held idle with no frame started
  logic afe_idle_watch = 1'b0;
  string afe_idle_reason = "";

  always @(afe_conv, afe_sync, emit_slot, emit_tone)
    if (afe_idle_watch)
      fail($sformatf("AFE outputs left idle %s (afe_conv %b afe_sync %b emit_slot %0d emit_tone %02h)",
                     afe_idle_reason, afe_conv, afe_sync, emit_slot, emit_tone));

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // reporting

  // $finish takes effect at the end of the time step, so a test that fails in its last zero-time
  // checks would still reach the pass line without this flag.
  logic failed = 1'b0;

  task automatic fail(input string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1)
      fail(what);
  endtask

  task automatic check_value(input logic [31:0] value, input logic [31:0] expected, input string what);
    if (value !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
  endtask

  // register access

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(address, value);
    check_value(value, expected, $sformatf("%s (address %04h)", what, address));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(STATUS, value);
    check_value(value, expected, what);
  endtask

  task automatic clear_irq(input logic [31:0] bits);
    reg_write(IRQ_STATUS, bits);
  endtask

  // Power-up and the power-on reset, as a board gives them. The chip powers up with rst_n not yet
  // pulled low and the host's select line not yet driven high, so spi_cs_n reads low until the host
  // takes it, inside the power-on reset. Every asynchronous reset net of the chip is then high before
  // rst_n falls: the SPI frame reset (rst_n high, spi_cs_n low), rst_n itself, and each reset
  // synchronizer's output, released by two edges of its running clock once the soft reset bits,
  // random at power-up, have cleared themselves within their 16 core cycles. rst_n falling then gives
  // each of them a falling edge after time 0, which a two-state simulation needs to take a register
  // into reset whose clock does not run during the reset (the SPI frame logic, the gated units); a
  // four-state one sees X to 0 at time 0 instead, and the silicon the level. The power-up lasts 12
  // afe_clk and 48 clk periods, so both clocks keep their phase to the reset.
  localparam real POWER_UP_NS = 413.76;
  logic cs_held_low = 1'b1;

  assign spi_cs_n = host_cs_n && !cs_held_low;

  task automatic power_up();
    #(POWER_UP_NS);
  endtask

  // chip reset and waits

  task automatic check_outputs_known(input string when);
    if ($isunknown({afe_sync, afe_conv, emit_slot, emit_tone, spi_miso, irq, scan_out}))
      fail({"output unknown ", when});
    check({afe_sync, afe_conv, emit_slot, emit_tone, spi_miso, irq, scan_out} === '0,
          $sformatf("outputs not at their reset values %s (afe_sync %b afe_conv %b emit_slot %0d emit_tone %02h spi_miso %b irq %b scan_out %h)",
                    when, afe_sync, afe_conv, emit_slot, emit_tone, spi_miso, irq, scan_out));
  endtask

  task automatic check_outputs_defined(input string when);
    if ($isunknown({afe_sync, afe_conv, emit_slot, emit_tone, spi_miso, irq, scan_out}))
      fail({"output unknown ", when});
  endtask

  task automatic reset_chip();
    #20.0;
    rst_n = 1'b0;
    #10.0;
    cs_held_low = 1'b0;
    #407.3;
    rst_n = 1'b1;
    #1000.0;
    afe.checking = 1'b1;
    check_outputs_known("after reset");
    wait_ready(20.0e3, "sinogram clear after reset");
  endtask

  task automatic wait_ready(input realtime timeout_ns, input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(STATUS, value);
      if ((value & ~STATUS_SLOT) == STATUS_READY)
        break;
      if ($realtime > deadline)
        fail($sformatf("%s: STATUS stays %08h, expected %08h", what, value, STATUS_READY));
    end
  endtask

  task automatic wait_irq(input realtime timeout_ns, input string what);
    logic [31:0] irq_status;
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (irq !== 1'b1) begin
      if ($realtime > deadline) begin
        host.read(IRQ_STATUS, irq_status);
        host.read(STATUS, status);
        fail($sformatf("no interrupt: %s (IRQ_STATUS %08h, STATUS %08h)", what, irq_status, status));
      end
      #20.0;
    end
  endtask

  task automatic wait_position(input int slot, input int cycle, input string what);
    realtime deadline;
    deadline = $realtime + (slot + 2) * SLOT_NS;
    while (afe.position() < slot * SLOT_PERIOD + cycle) begin
      if ($realtime > deadline)
        fail($sformatf("%s: the frame never reached slot %0d cycle %0d", what, slot, cycle));
      #100.0;
    end
  endtask

  task automatic wait_last_sample(input int count, input string what);
    realtime deadline;
    deadline = $realtime + 9 * SLOT_NS;
    while (afe.last_samples < count) begin
      if ($realtime > deadline)
        fail({"no last sample: ", what});
      #100.0;
    end
  endtask

  task automatic pulse_vsync();
    vsync = 1'b1;
    #200.0;
    vsync = 1'b0;
    #100.0;
  endtask

  // A register write, then a vsync edge in the middle of the given clk cycle, counted from the write's
  // last SCK edge. The cycles are counted beside the write, so the edge may come before its SPI frame ends.
  task automatic vsync_after_write(input logic [15:0] address, input logic [31:0] data, input int cycles,
                                   input realtime high_ns);
    int write_cycle;
    fork
      reg_write(address, data);
      begin
        wait (host.edge_count == 0);
        wait (host.edge_count == 56);
        write_cycle = clk_cycles;
        wait (clk_cycles == write_cycle + cycles);
        @(negedge clk);
        vsync = 1'b1;
        #(high_ns);
        vsync = 1'b0;
      end
    join
    #100.0;
  endtask

  task automatic vsync_after_units_reset(input int cycles);
    vsync_after_write(SOFT_RESET, 1, cycles, 200.0);
  endtask

  // SOFT_RESET.afe in a slot, then a vsync edge in the middle of the given clk cycle, counted from the
  // write's last SCK edge. The AFE model stopped checking at the drop and takes up the next frame once
  // the AFE outputs are idle, 100 cycles after that edge.
  task automatic vsync_after_afe_reset(input int cycles);
    int write_cycle;
    afe.abort();
    fork
      reg_write(SOFT_RESET, 2);
      begin
        wait (host.edge_count == 0);
        wait (host.edge_count == 56);
        write_cycle = clk_cycles;
        wait (clk_cycles == write_cycle + 100);
        afe.settle();
        wait (clk_cycles == write_cycle + cycles);
        @(negedge clk);
        vsync = 1'b1;
        #200.0;
        vsync = 1'b0;
      end
    join
    #100.0;
  endtask

  task automatic start_frame(input int set, input string what);
    int started;
    realtime deadline;
    started = afe.frames_started;
    completed_before = afe.frames_completed;
    afe.next_set = set;
    pulse_vsync();
    deadline = $realtime + 20.0e3;
    while (afe.frames_started == started) begin
      if ($realtime > deadline)
        fail({"frame did not start: ", what});
      #50.0;
    end
  endtask

  task automatic expect_no_frame(input realtime wait_ns, input string what);
    int started;
    started = afe.frames_started;
    #(wait_ns);
    check(afe.frames_started == started && afe_conv === 1'b0, {"a frame started: ", what});
  endtask

  task automatic wait_frame_done(input string what);
    wait_irq(9 * SLOT_NS + 1.0e6, what);
    check(afe.frames_completed == completed_before + 1, {"frame_done before the AFE outputs completed ", what});
    expect_reg(IRQ_STATUS, FRAME_DONE, {"IRQ_STATUS after ", what});
    clear_irq(FRAME_DONE);
    expect_reg(IRQ_STATUS, 0, {"IRQ_STATUS cleared after ", what});
  endtask

  task automatic expect_drop(input logic [31:0] flags, input realtime timeout_ns, input string what);
    wait_irq(timeout_ns, what);
    expect_reg(IRQ_STATUS, flags, {"IRQ_STATUS after ", what});
    clear_irq(flags);
    expect_reg(IRQ_STATUS, 0, {"IRQ_STATUS cleared after ", what});
    #2000.0;
    afe.settle();
    wait_ready(50.0e3, {"engine ready after ", what});
  endtask

  // Writes are not judged, so either order passes through a set that may be illegal.
  task automatic set_bins(input int tone_bins [8], input logic high_first = 1'b0);
    logic [63:0] fields;
    for (int t = 0; t < 8; t++)
      fields[8 * t +: 8] = {3'd0, tone_bins[t][4:0]};
    if (high_first) begin
      reg_write(TONE_BINS1, fields[63:32]);
      reg_write(TONE_BINS0, fields[31:0]);
    end else begin
      reg_write(TONE_BINS0, fields[31:0]);
      reg_write(TONE_BINS1, fields[63:32]);
    end
    expect_reg(TONE_BINS0, fields[31:0], "TONE_BINS0 written while stopped");
    expect_reg(TONE_BINS1, fields[63:32], "TONE_BINS1 written while stopped");
    afe.next_bins = tone_bins;
  endtask

  function automatic logic [31:0] weight_word(input int weight);
    return {16'h0000, 16'(weight)};
  endfunction

  task automatic expect_unmix(input int weights [40], input string what);
    host.read_burst(UNMIX, 40);
    for (int i = 0; i < 40; i++)
      check_value(host.buffer[i], weight_word(weights[i]), $sformatf("UNMIX word %0d %s", i, what));
  endtask

  task automatic write_unmix(input int weights [40]);
    for (int i = 0; i < 40; i++)
      host.buffer[i] = weight_word(weights[i]);
    host.write_burst(UNMIX, 40);
  endtask

  task automatic run_bist_wait(input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 200.0e3;
    forever begin
      reg_read(BIST_STATUS, value);
      if (value[0] == 1'b0)
        break;
      if ($realtime > deadline)
        fail({"BIST never finished: ", what});
    end
    check_value(value, 32'h6, {"BIST_STATUS after ", what});
  endtask

  task automatic run_bist(input string what);
    reg_write(BIST, 1);
    run_bist_wait(what);
  endtask

  // test data

  task automatic load_tables();
    `OTC_LOAD("tests/cases/workload/offsets.hex", offsets)
    `OTC_LOAD("tests/cases/workload/amp_baseline.hex", amp_baseline)
    `OTC_LOAD("tests/cases/workload/amp_touch.hex", amp_touch)
    `OTC_LOAD("tests/cases/workload/paths_load.hex", paths_load)
    `OTC_LOAD("tests/cases/workload/expected_records_after_baseline.hex", records_baseline)
    `OTC_LOAD("tests/cases/workload/expected_touch_records.hex", records_touch)
    `OTC_LOAD("tests/cases/workload/expected_baseline_contacts.hex", contacts_baseline)
    `OTC_LOAD("tests/cases/workload/expected_touch_contacts.hex", contacts_touch)
    `OTC_LOAD("tests/cases/workload/expected_touch_image.hex", image_touch)
    `OTC_LOAD("tests/cases/coupling/amp_coupling.hex", amp_coupling)
    `OTC_LOAD("tests/cases/coupling/coupling_paths.hex", coupling_paths)
    `OTC_LOAD("tests/cases/corner/amp_corner.hex", amp_corner)
    `OTC_LOAD("tests/cases/corner/rewritten_paths.hex", rewritten_paths)
    `OTC_LOAD("tests/cases/corner/rewritten_records.hex", rewritten_records)
    `OTC_LOAD("tests/cases/corner/expected_corner_records.hex", records_corner)
    `OTC_LOAD("tests/cases/corner/expected_corner_contacts.hex", contacts_corner)
    `OTC_LOAD("tests/cases/corner/expected_corner_image.hex", image_corner)
    `OTC_LOAD("tests/cases/bins/tone_bins.hex", bins_words)
    `OTC_LOAD("tests/cases/bins/unmix.hex", bins_unmix)
    `OTC_LOAD("tests/cases/bins/expected_bins_records.hex", records_bins)
    `OTC_LOAD("tests/cases/bins/compared_paths.hex", bins_compared)

    foreach (offsets[d])
      afe.offset[d] = offsets[d][11:0];
    for (int i = 0; i < 4096; i++) begin
      afe.amplitude_baseline[i] = amp_baseline[i][11:0];
      afe.amplitude_touch[i] = amp_touch[i][11:0];
      afe.amplitude_coupling[i] = amp_coupling[i][11:0];
      afe.amplitude_corner[i] = amp_corner[i][11:0];
    end
  endtask

  // path records through the window

  task automatic load_records(input logic [32:0] records [3072]);
    for (int p = 0; p < 3072; p++)
      host.buffer[p] = records[p][31:0];
    host.write_burst(PATH_WINDOW, 3072);
  endtask

  task automatic check_records(input logic [32:0] expected [3072], input int first, input int count,
                               input logic [31:0] mask, input string what);
    host.read_burst(PATH_WINDOW + 16'(first), count);
    for (int i = 0; i < count; i++)
      if (host.buffer[i] !== (expected[first + i][31:0] & mask))
        fail($sformatf("%s: record %0d reads %08h, expected %08h", what, first + i, host.buffer[i],
                       expected[first + i][31:0] & mask));
  endtask

  // one burst in each path memory, and both ends of the window
  task automatic check_record_sample(input logic [32:0] expected [3072], input logic [31:0] mask,
                                     input string what);
    check_records(expected, 0, 48, mask, what);
    check_records(expected, 1000, 48, mask, what);
    check_records(expected, 2040, 16, mask, what);
    check_records(expected, 3024, 48, mask, what);
  endtask

  // contact list, read as the interface asks: sequence, list, sequence again
  task automatic read_contacts(output logic [31:0] words [11], output logic [31:0] list_sequence);
    logic [31:0] seq_first;
    logic [31:0] seq_second;
    realtime deadline;
    deadline = $realtime + 200.0e3;
    forever begin
      host.read_burst(CONTACT_SEQ, 2);
      seq_first = host.buffer[0];
      words[0] = host.buffer[1];
      host.read_burst(CONTACT0, 10);
      for (int i = 0; i < 10; i++)
        words[i + 1] = host.buffer[i];
      reg_read(CONTACT_SEQ, seq_second);
      if (seq_first[0] == 1'b0 && seq_first == seq_second)
        break;
      if ($realtime > deadline)
        fail("contact list never stable");
    end
    list_sequence = seq_second;
  endtask

  task automatic check_contacts(input logic [32:0] expected [11], input string what);
    logic [31:0] words [11];
    logic [31:0] list_sequence;
    read_contacts(words, list_sequence);
    check_value(words[0], expected[0][31:0], {"CONTACT_COUNT after ", what});
    for (int i = 1; i < 11; i++)
      check_value(words[i], expected[i][31:0], $sformatf("CONTACT%0d after %s", i - 1, what));
  endtask

  // image words around each expected contact, rows 24 to 31, and both ends of the window
  task automatic check_image(input logic [32:0] expected [1024], input logic [32:0] contacts [11],
                             input string what);
    int x;
    int y;
    int word;
    host.read_burst(IMAGE_WINDOW, 2);
    for (int i = 0; i < 2; i++)
      check_value(host.buffer[i], expected[i][31:0], $sformatf("image word %0d after %s", i, what));
    host.read_burst(IMAGE_WINDOW + 16'd1022, 2);
    for (int i = 0; i < 2; i++)
      check_value(host.buffer[i], expected[1022 + i][31:0], $sformatf("image word %0d after %s", 1022 + i, what));
    host.read_burst(IMAGE_WINDOW + 16'd384, 128);
    for (int i = 0; i < 128; i++)
      check_value(host.buffer[i], expected[384 + i][31:0], $sformatf("image word %0d after %s", 384 + i, what));
    for (int c = 1; c <= 10; c++) begin
      if (contacts[c][31]) begin
        x = int'(contacts[c][5:0]);
        y = int'(contacts[c][11:6]);
        for (int row = y - 1; row <= y + 1; row++) begin
          if (row >= 0 && row < 64) begin
            word = row * 16 + x / 4 - 1;
            if (word < row * 16)
              word = row * 16;
            if (word > row * 16 + 13)
              word = row * 16 + 13;
            host.read_burst(IMAGE_WINDOW + 16'(word), 3);
            for (int i = 0; i < 3; i++)
              check_value(host.buffer[i], expected[word + i][31:0],
                          $sformatf("image word %0d after %s", word + i, what));
          end
        end
      end
    end
  endtask

  function automatic logic in_image(input int x, input int y);
    return x >= 0 && x < 64 && y >= 0 && y < 64;
  endfunction

  function automatic int pixel_at(input logic [7:0] pixels [4096], input int x, input int y);
    return in_image(x, y) ? int'(pixels[64 * y + x]) : 0;
  endfunction

  // The contact list that the peak finder must give for an image, kept in raster order of
  // arrival, so that a later peak of equal value goes behind an earlier one.
  task automatic image_contacts(input logic [7:0] pixels [4096], input int threshold, input int pen_size,
                                output logic [31:0] words [11]);
    int value [10];
    int place [10];
    int kept;
    int p;
    int slot;
    int size;
    logic peak;

    kept = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        p = pixel_at(pixels, x, y);
        peak = p >= threshold;
        for (int dx = -1; dx <= 1; dx++)
          if (p <= pixel_at(pixels, x + dx, y - 1))
            peak = 1'b0;
        if (p <= pixel_at(pixels, x - 1, y))
          peak = 1'b0;
        for (int dx = -1; dx <= 1; dx++)
          if (p < pixel_at(pixels, x + dx, y + 1))
            peak = 1'b0;
        if (p < pixel_at(pixels, x + 1, y))
          peak = 1'b0;
        if (peak) begin
          slot = kept;
          while (slot > 0 && value[slot - 1] < p)
            slot--;
          if (slot < 10) begin
            for (int i = (kept < 10) ? kept : 9; i > slot; i--) begin
              value[i] = value[i - 1];
              place[i] = place[i - 1];
            end
            value[slot] = p;
            place[slot] = 64 * y + x;
            if (kept < 10)
              kept++;
          end
        end
      end
    end

    words[0] = 32'(kept);
    for (int i = 0; i < 10; i++) begin
      words[i + 1] = 0;
      if (i < kept) begin
        size = 0;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            if (in_image(place[i] % 64 + dx, place[i] / 64 + dy)
                && 2 * pixel_at(pixels, place[i] % 64 + dx, place[i] / 64 + dy) >= value[i])
              size++;
        words[i + 1] = {1'b1, 5'd0, size > pen_size, 5'(size), 8'(value[i]), 6'(place[i] / 64), 6'(place[i] % 64)};
      end
    end
  endtask

  // The whole image against the model, then the contact list against the image.
  task automatic check_image_contacts(input logic [32:0] image [1024], input int threshold, input int pen_size,
                                      input string what);
    logic [7:0] pixels [4096];
    logic [31:0] expected [11];
    logic [31:0] words [11];
    logic [31:0] list_sequence;
    host.read_burst(IMAGE_WINDOW, 1024);
    for (int i = 0; i < 1024; i++)
      check_value(host.buffer[i], image[i][31:0], $sformatf("image word %0d after %s", i, what));
    for (int i = 0; i < 4096; i++)
      pixels[i] = host.buffer[i / 4][8 * (i % 4) +: 8];
    image_contacts(pixels, threshold, pen_size, expected);
    check(expected[0] == 10, $sformatf("%s: only %0d peaks in the image", what, expected[0]));
    read_contacts(words, list_sequence);
    for (int i = 0; i < 11; i++)
      check_value(words[i], expected[i], (i == 0) ? {what, ": CONTACT_COUNT"} : $sformatf("%s: CONTACT%0d", what, i - 1));
  endtask

  // Point targets drawn by the host through the records alone. Their peaks pair up close in raster
  // order: the last pixel of row 31 with the first of row 32, and two pairs two columns apart in a row.
  localparam int POINT_COUNT = 6;
  localparam int POINT_X [POINT_COUNT] = '{63, 0, 7, 9, 50, 52};
  localparam int POINT_Y [POINT_COUNT] = '{31, 32, 12, 12, 50, 50};
  localparam int POINT_SHIFT = 9;
  localparam int POINT_THRESHOLD = 48;

  // Every path of a point has baseline 0xFFFF, so it adds the clamped 1,023 whatever the panel, into
  // the bin whose offset is nearest the point at the path's angle. The contact list must match the
  // image that the frame leaves, and that image must hold exactly the six peaks.
  localparam int POINT_RECORDS = 32 * POINT_COUNT;

  // record 32 i + a, of point i at angle a
  function automatic logic [31:0] point_record(input int index);
    int a;
    int dx;
    int dy;
    int u;
    int offset;
    a = index % 32;
    dx = int'(46340.95 * $cos(3.14159265358979323846 * a / 32.0));
    dy = int'(46340.95 * $sin(3.14159265358979323846 * a / 32.0));
    u = 2097152 - ((63 * (dx + dy)) >>> 1) + POINT_X[index / 32] * dx + POINT_Y[index / 32] * dy;
    offset = (u + 32768) >>> 16;
    if (offset > 63)
      offset = 63;
    return 32'h1800_FFFF | (32'(64 * a + offset) << 16);
  endfunction

  task automatic load_point_records();
    for (int p = 0; p < POINT_RECORDS; p++)
      host.buffer[p] = point_record(p);
    host.write_burst(PATH_WINDOW, POINT_RECORDS);
  endtask

  task automatic check_point_records(input string what);
    host.read_burst(PATH_WINDOW, POINT_RECORDS);
    for (int p = 0; p < POINT_RECORDS; p++)
      check_value(host.buffer[p], point_record(p), $sformatf("%s: path record %0d", what, p));
  endtask

  task automatic load_points();
    load_point_records();
    reg_write(IMAGE, POINT_SHIFT);
    reg_write(PEAK, 32'h0000_0600 | POINT_THRESHOLD);
  endtask

  task automatic check_points(input string what);
    logic [7:0] pixels [4096];
    logic [31:0] expected [11];
    logic [31:0] words [11];
    logic [31:0] list_sequence;
    logic found;

    host.read_burst(IMAGE_WINDOW, 1024);
    for (int i = 0; i < 4096; i++)
      pixels[i] = host.buffer[i / 4][8 * (i % 4) +: 8];
    image_contacts(pixels, POINT_THRESHOLD, 6, expected);
    check(expected[0] == POINT_COUNT, $sformatf("%s: %0d peaks in the image, expected %0d", what, expected[0],
                                                POINT_COUNT));
    for (int i = 0; i < POINT_COUNT; i++) begin
      found = 1'b0;
      for (int c = 1; c <= POINT_COUNT; c++)
        if (expected[c][11:0] == {6'(POINT_Y[i]), 6'(POINT_X[i])})
          found = 1'b1;
      check(found, $sformatf("%s: no peak at (%0d, %0d) in the image", what, POINT_X[i], POINT_Y[i]));
    end
    read_contacts(words, list_sequence);
    for (int i = 0; i < 11; i++)
      check_value(words[i], expected[i], (i == 0) ? {what, ": CONTACT_COUNT"} : $sformatf("%s: CONTACT%0d", what, i - 1));
  endtask

  task automatic point_frame(input string what);
    load_points();
    reg_write(IRQ_ENABLE, FRAME_DONE);
    reg_write(CTRL, 1);
    start_frame(BASELINE, what);
    wait_frame_done(what);
    reg_write(CTRL, 0);
    check_points(what);
  endtask

  // The paths of the attenuated path's detector in its slot, against the bench's own arithmetic
  task automatic check_coupling_levels(input string what);
    logic [31:0] value;
    int p;
    int slot;
    int c;
    int detector;
    int amplitudes [8];
    int levels [8];
    logic [7:0] clamped;
    p = int'(coupling_paths[0][11:0]);
    slot = p / 384;
    c = p % 48;
    detector = (c < 16 * (slot / 2)) ? c : c + 16;
    for (int t = 0; t < 8; t++)
      amplitudes[t] = int'(amp_coupling[detector * 64 + 8 * slot + t][11:0]);
    reference_levels(amplitudes, int'(offsets[detector][11:0]), DEFAULT_BINS, UNMIX_DEFAULT, levels, clamped);
    for (int i = 0; i < 8; i++) begin
      p = int'(coupling_paths[i][11:0]);
      reg_read(PATH_WINDOW + 16'(p), value);
      check_value(value & 32'h0800_FFFF, 32'h0800_0000 | 32'(levels[(p % 384) / 48]),
                  $sformatf("%s: record %0d of detector %0d", what, p, detector));
    end
  endtask

  // Unmixing through the RTL

  // Path L10 of one detector from its panel, by the lock-in and unmixing arithmetic without the
  // 18-bit saturation of I and Q and the 32-bit wrap, which no probe panel reaches. Tones whose
  // amplitude a is clamped are flagged.
  int cos34 [34];
  int sin34 [34];

  initial
    for (int m = 0; m < 34; m++) begin
      cos34[m] = int'(511.0 * $cos(2.0 * 3.14159265358979323846 * m / 34.0));
      sin34[m] = int'(511.0 * $sin(2.0 * 3.14159265358979323846 * m / 34.0));
    end

  function automatic int log_power(input longint power);
    int e;
    logic [63:0] bits;
    if (power == 0)
      return 0;
    bits = power;
    e = 63;
    while (!bits[e])
      e--;
    return 256 * e + int'(((bits << 8) >> e) & 64'hFF);
  endfunction

  task automatic reference_levels(input int amplitudes [8], input int offset, input int tone_bins [8], input int weights [40],
                                  output int levels [8], output logic [7:0] clamped);
    longint burst [34];
    longint i_value [8];
    longint q_value [8];
    longint i_scaled [4];
    longint q_scaled [4];
    longint group_sum;
    longint acc;
    longint magnitude;
    int tones [4];
    int count;
    int r;
    int t;
    int m;

    // Burst sums, every sample of a round at one level. The loops run over (round, tone) pairs
    // rather than nested, which keeps the simulator from unrolling them at every call.
    for (int n = 0; n < 34 * 8; n++) begin
      r = n / 8;
      t = n % 8;
      if (t == 0)
        burst[r] = offset;
      if (((tone_bins[t] * r) % 34) < 17)
        burst[r] += amplitudes[t];
      if (t == 7)
        burst[r] = 4 * ((burst[r] > 4095) ? 4095 : burst[r]);
    end

    // lock-in
    for (int n = 0; n < 34 * 8; n++) begin
      t = n / 34;
      r = n % 34;
      if (r == 0) begin
        i_value[t] = 0;
        q_value[t] = 0;
      end
      m = (tone_bins[t] * r) % 34;
      i_value[t] += burst[r] * cos34[m];
      q_value[t] += burst[r] * sin34[m];
    end

    // unmixing, group 0 of the odd bins
    for (int g = 0; g < 2; g++) begin
      count = 0;
      for (int u = 0; u < 8; u++)
        if (tone_bins[u] % 2 == 1 - g) begin
          tones[count] = u;
          count++;
        end
      group_sum = 0;
      for (int j = 0; j < 4; j++) begin
        i_scaled[j] = i_value[tones[j]] >>> 10;
        q_scaled[j] = q_value[tones[j]] >>> 10;
        group_sum += i_scaled[j];
      end
      for (int j = 0; j < 4; j++) begin
        acc = longint'(weights[20 * g + 5 * j + 4]) * group_sum;
        for (int k = 0; k < 4; k++)
          acc += longint'(weights[20 * g + 5 * j + k]) * q_scaled[k];
        magnitude = acc >>> 12;
        clamped[tones[j]] = magnitude > 131071 || magnitude < -131071;
        if (clamped[tones[j]])
          magnitude = 131071;
        levels[tones[j]] = 4 * log_power(magnitude * magnitude);
      end
    end
  endtask

  // Probe panels on slot 0. Each case puts a strong and a weak tone of one group on a detector with
  // its other tones dark, and the touched panel lowers one of them to 80%. The full-scale case drives
  // its detector to 4,095 counts with no offset, so that no sample clips. The last case is not
  // touched: two tones at full scale clip every sample in which both are lit, which leaves the
  // other group with negative I values.
  localparam int PROBE_CASES = 6;
  localparam int SHARE_CASES = 5;
  localparam int PROBE_FIRST = 16;
  localparam int PROBE_STRONG [PROBE_CASES] = '{5, 6, 7, 7, 1, 5};
  localparam int PROBE_WEAK [PROBE_CASES] = '{6, 0, 3, 2, 2, 6};
  localparam int PROBE_STRONG_COUNTS [PROBE_CASES] = '{1000, 1000, 1000, 1000, 4000, 4095};
  localparam int PROBE_WEAK_COUNTS [PROBE_CASES] = '{250, 1000, 250, 1000, 95, 4095};
  localparam string PROBE_NAMES [PROBE_CASES] = '{"odd group 4 to 1", "odd group 1 to 1", "even group 4 to 1",
                                                  "even group 1 to 1", "full scale", "clipped"};

  // The probe detectors are the first in the readout of slot 0, and this path is the last.
  localparam int LAST_READ_PATH = 48 * 7 + 47;

  function automatic logic probe_weak_touched(input int index);
    return index == SHARE_CASES - 1;
  endfunction

  task automatic probe_amplitudes(input int index, input logic touched, output int amplitudes [8]);
    for (int t = 0; t < 8; t++)
      amplitudes[t] = 0;
    amplitudes[PROBE_STRONG[index]] = PROBE_STRONG_COUNTS[index];
    amplitudes[PROBE_WEAK[index]] = PROBE_WEAK_COUNTS[index];
    if (touched && probe_weak_touched(index))
      amplitudes[PROBE_WEAK[index]] = PROBE_WEAK_COUNTS[index] * 4 / 5;
    else if (touched && index < SHARE_CASES)
      amplitudes[PROBE_STRONG[index]] = PROBE_STRONG_COUNTS[index] * 4 / 5;
  endtask

  function automatic int probe_offset(input int detector);
    return (detector >= PROBE_FIRST + SHARE_CASES - 1) ? 0 : int'(offsets[detector][11:0]);
  endfunction

  task automatic load_probe_panels();
    int amplitudes [8];
    int detector;
    for (int i = 0; i < 4096; i++) begin
      afe.amplitude_probe[i] = '0;
      afe.amplitude_probe_touch[i] = '0;
    end
    for (int d = 0; d < 64; d++)
      afe.offset_probe[d] = 12'(probe_offset(d));
    for (int index = 0; index < PROBE_CASES; index++) begin
      detector = PROBE_FIRST + index;
      probe_amplitudes(index, 1'b0, amplitudes);
      for (int t = 0; t < 8; t++)
        afe.amplitude_probe[detector * 64 + t] = 12'(amplitudes[t]);
      probe_amplitudes(index, 1'b1, amplitudes);
      for (int t = 0; t < 8; t++)
        afe.amplitude_probe_touch[detector * 64 + t] = 12'(amplitudes[t]);
    end
  endtask

  // Records with valid 0 take the frame's L10 as baseline, so the window reads back each path's level.
  task automatic clear_probe_records();
    for (int i = 0; i < PROBE_CASES; i++)
      host.buffer[i] = 0;
    for (int t = 0; t < 8; t++)
      host.write_burst(PATH_WINDOW + 16'(48 * t + PROBE_FIRST - 16), PROBE_CASES);
    reg_write(PATH_WINDOW + 16'(LAST_READ_PATH), 0);
  endtask

  task automatic read_probe_levels(output int levels [PROBE_CASES][8], input string what);
    for (int t = 0; t < 8; t++) begin
      host.read_burst(PATH_WINDOW + 16'(48 * t + PROBE_FIRST - 16), PROBE_CASES);
      for (int i = 0; i < PROBE_CASES; i++) begin
        check(host.buffer[i][31:16] == 16'h0800, $sformatf("%s: record %0d reads %08h, expected valid set and bin 0",
                                                            what, 48 * t + PROBE_FIRST - 16 + i, host.buffer[i]));
        levels[i][t] = int'(host.buffer[i][15:0]);
      end
    end
  endtask

  // The probe frames run on a host-written weight of row 1 of group 0 (tone 4 with the default
  // bins), which no probe case lights, so the shares keep their meaning. At the largest weights
  // that row's amplitude is clamped on the detector where tone 5 is strong.
  localparam int PROBE_WORD = 7;

  // Two more weights of that row set tone 4's amplitude on the odd-group 1 to 1 detector of the
  // untouched frame to exactly -32,768. Its power 2^30 is the only square whose exponent rests on
  // bit 30 alone, and it must give L = 256 x 30.
  localparam int POWER_CASE = 1;
  localparam int POWER_TONE = 4;
  localparam int POWER_WORDS [2] = '{6, 8};
  localparam int POWER_WEIGHTS [2] = '{4006, -6738};
  localparam int POWER_LEVEL = 4 * 256 * 30;

  // A probe frame cut in the readout of slot 0 by one soft reset, with PROBE_WORD read and written
  // as soon as the reset's own SPI frame has ended. STATUS is read while the readout runs, at the
  // start of the gap, and the reset follows within about 170 AFE cycles, before the readout's end.
  task automatic probe_frame(input int set, input logic [31:0] reset, input int weights [40], input int written,
                             input string what, output int levels [PROBE_CASES][8]);
    logic [31:0] value;
    logic [31:0] flags;
    int expected [PROBE_CASES][8];
    int amplitudes [8];
    logic [7:0] clamped;

    clear_probe_records();
    reg_write(CTRL, 1);
    start_frame(set, what);
    reg_write(CTRL, 0);
    wait_position(0, SLOT_CYCLES - 14, what);
    reg_read(STATUS, value);
    check_value(value, 32'h105, {"STATUS in the readout of slot 0, ", what});
    afe.abort();
    reg_write(SOFT_RESET, reset);

    // weights kept over the reset, and a write taken once the engine has stopped
    expect_reg(UNMIX + 16'(PROBE_WORD), weight_word(weights[PROBE_WORD]), {"UNMIX read right after the reset, ", what});
    reg_write(UNMIX + 16'(PROBE_WORD), weight_word(written));
    wait_irq(50.0e3, what);
    reg_read(IRQ_STATUS, flags);
    reg_read(UNMIX + 16'(PROBE_WORD), value);
    if (reset == 1) begin
      check_value(flags, FRAME_DROPPED, {"IRQ_STATUS after ", what});
      check_value(value, weight_word(written), {"UNMIX written right after the units reset, ", what});
    end else begin
      // The readout runs to its end after an AFE domain reset, so the engine may still be busy.
      check_value(flags & ~CONFIG_REFUSED, FRAME_DROPPED, {"IRQ_STATUS after ", what});
      check_value(value, weight_word((flags & CONFIG_REFUSED) ? weights[PROBE_WORD] : written),
                  $sformatf("UNMIX written right after the AFE domain reset with IRQ_STATUS %08h, %s", flags, what));
      if (flags & CONFIG_REFUSED)
        $display("UNMIX write right after the AFE domain reset refused");
      else
        $display("UNMIX write right after the AFE domain reset taken");
    end
    clear_irq(flags);
    expect_reg(IRQ_STATUS, 0, {"IRQ_STATUS cleared after ", what});
    #2000.0;
    afe.settle();
    wait_ready(50.0e3, {"engine ready after ", what});

    // A units reset abandons the readout, while after an AFE domain reset it runs to its end.
    reg_read(PATH_WINDOW + 16'(LAST_READ_PATH), value);
    check(value[27] == (reset != 1), $sformatf("%s: the last path of the readout reads %08h", what, value));

    read_probe_levels(levels, what);
    for (int i = 0; i < PROBE_CASES; i++) begin
      probe_amplitudes(i, set == PROBE_TOUCH, amplitudes);
      reference_levels(amplitudes, probe_offset(PROBE_FIRST + i), DEFAULT_BINS, weights, expected[i], clamped);
      check(!clamped[PROBE_STRONG[i]] && !clamped[PROBE_WEAK[i]], $sformatf("%s, %s: the bench's own arithmetic clamps",
                                                                         what, PROBE_NAMES[i]));
      for (int t = 0; t < 8; t++)
        check(levels[i][t] == expected[i][t], $sformatf("%s, %s: tone %0d L10 %0d, expected %0d (amplitude clamped: %b)",
                                                        what, PROBE_NAMES[i], t, levels[i][t], expected[i][t], clamped[t]));
    end
  endtask

  // The change of the path that was not touched, over the touched path's change, within 1%.
  task automatic check_shares(input int untouched [PROBE_CASES][8], input int touched [PROBE_CASES][8]);
    int path;
    int other;
    int touched_change;
    int other_change;
    real share;
    real worst;
    worst = 0.0;
    for (int i = 0; i < SHARE_CASES; i++) begin
      path = probe_weak_touched(i) ? PROBE_WEAK[i] : PROBE_STRONG[i];
      other = probe_weak_touched(i) ? PROBE_STRONG[i] : PROBE_WEAK[i];
      touched_change = touched[i][path] - untouched[i][path];
      other_change = touched[i][other] - untouched[i][other];
      check(touched_change < -600, $sformatf("%s: the touched tone %0d changed by %0d", PROBE_NAMES[i], path,
                                             touched_change));
      share = 100.0 * other_change / touched_change;
      $display("share %s, tone %0d on tone %0d: %0d over %0d, %0.2f%%", PROBE_NAMES[i], path, other, other_change,
               touched_change, share);
      check(100 * (other_change < 0 ? -other_change : other_change) <= -touched_change,
            $sformatf("%s: tone %0d moved by %0.2f%% of the touch on tone %0d", PROBE_NAMES[i], other, share, path));
      if ((share < 0.0 ? -share : share) > worst)
        worst = (share < 0.0) ? -share : share;
    end
    $display("FIGURE weak_share_percent %0.2f", worst);
  endtask

  // Tests

  // Full load: paths loaded, a baseline frame, then a frame with a pen and two fingers.
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] list_sequence;
    logic [31:0] words [11];
    int lanes;
    int ready;
    int readout;
    int phase;
    int last_phase;
    int probe;
    logic after_backprojection;
    logic odd_seen;
    realtime t_begin;
    realtime t_end;
    realtime bp_start_ns;
    realtime bp_end_ns;
    realtime deadline;

    reg_read(ID, value);
    lanes = int'(value[7:0]);
    check(value[31:8] == ID_FIXED && (lanes == 2 || lanes == 4 || lanes == 8),
          $sformatf("ID reads %08h", value));

    reg_write(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED);
    load_records(paths_load);
    check_records(paths_load, 0, 8, 32'hFFFF_FFFF, "path load");

    // baseline frame, with requests that it must refuse or count
    probe = 0;
    while (paths_load[probe][31:0] == 0)
      probe++;
    reg_write(CTRL, 1);
    start_frame(BASELINE, "baseline frame");
    for (int slot = 0; slot < 8; slot++) begin
      wait_position(slot, 1000, "baseline frame");
      expect_reg(STATUS, 32'h103 | (slot << 4), $sformatf("STATUS in slot %0d", slot));
      if (slot == 0) begin
        pulse_vsync();
        reg_write(BIST, 1);
        reg_read(BIST_STATUS, value);
        check(value[0] == 1'b0, "BIST started during a frame");
        expect_reg(PATH_WINDOW + 16'(probe), 0, "path window read during a frame");
        reg_write(PATH_WINDOW, 32'h1FFF_FFFF);
        expect_reg(IMAGE_WINDOW, 0, "image window read during a frame");
        expect_reg(IRQ_STATUS, VSYNC_OVERRUN | BIST_REFUSED | WINDOW_REFUSED, "IRQ_STATUS after refused requests");
        check(irq === 1'b0, "irq high for events that it does not enable");
        clear_irq(VSYNC_OVERRUN | BIST_REFUSED | WINDOW_REFUSED);
        expect_reg(IRQ_STATUS, 0, "IRQ_STATUS cleared");
      end
    end
    wait_frame_done("baseline frame");

    // touch frame, back to back
    start_frame(TOUCH, "touch frame");
    check_contacts(contacts_baseline, "baseline frame");
    read_contacts(words, list_sequence);
    check(list_sequence[0] == 1'b0, "CONTACT_SEQ odd between frames");

    // Settings written now take effect at the next frame, and tone bins and weights are refused.
    wait_position(1, 1000, "touch frame");
    reg_write(TONE_BINS0, 32'h0706_0503);
    reg_write(TRACK, 32'h0002_0040);
    reg_write(UNMIX + 16'd7, 32'h0000_1000);
    reg_write(IMAGE, 32'h5);
    reg_write(TONE_BINS1, 32'h0E0C_0B0A);
    reg_write(PEAK, 32'h0000_0410);
    expect_reg(TONE_BINS0, TONE_BINS0_DEFAULT, "TONE_BINS0 written during a frame");
    expect_reg(TONE_BINS1, TONE_BINS1_DEFAULT, "TONE_BINS1 written during a frame");
    expect_reg(UNMIX + 16'd7, weight_word(UNMIX_DEFAULT[7]), "UNMIX word 7 written during a frame");
    expect_reg(IRQ_STATUS, CONFIG_REFUSED, "IRQ_STATUS after tone bins and weights written during a frame");
    check(irq === 1'b0, "irq high for config_refused, which it does not enable");
    clear_irq(CONFIG_REFUSED);
    expect_reg(TRACK, 32'h0002_0040, "TRACK written during a frame");
    expect_reg(IMAGE, 32'h5, "IMAGE written during a frame");
    expect_reg(PEAK, 32'h0000_0410, "PEAK written during a frame");
    wait_position(6, 1000, "touch frame");
    reg_write(CTRL, 0);
    expect_reg(PATH_WINDOW + 16'(probe), 0, "path window read during a frame with run 0");
    expect_reg(IRQ_STATUS, WINDOW_REFUSED, "IRQ_STATUS after a window read during a frame with run 0");
    clear_irq(WINDOW_REFUSED);

    // phases after the last sample, polled over SPI
    wait_last_sample(2, "touch frame");
    bp_start_ns = -1.0;
    bp_end_ns = -1.0;
    last_phase = 1;
    after_backprojection = 1'b0;
    odd_seen = 1'b0;
    deadline = $realtime + 1.0e6;
    while (irq !== 1'b1) begin
      if (!after_backprojection) begin
        t_begin = $realtime;
        reg_read(STATUS, value);
        t_end = $realtime;
        phase = int'(value[3:1]);
        check(phase == 0 || (phase >= last_phase && phase <= 5),
              $sformatf("STATUS.phase went from %0d to %0d", last_phase, phase));
        if (phase != 0)
          last_phase = phase;
        if (phase == 4) begin
          // The window is kept inside backprojection: it opens at the end of the first read that
          // saw phase 4 and closes at the start of the last one.
          if (bp_start_ns < 0.0)
            bp_start_ns = t_end;
          bp_end_ns = t_begin;
        end else if (bp_start_ns >= 0.0) begin
          after_backprojection = 1'b1;
        end
      end else begin
        reg_read(CONTACT_SEQ, value);
        if (value[0]) begin
          odd_seen = 1'b1;
          check_value(value, list_sequence + 1, "CONTACT_SEQ during the update");
        end else if (value != list_sequence) begin
          check_value(value, list_sequence + 2, "CONTACT_SEQ after the update");
        end
      end
      if ($realtime > deadline)
        fail("no frame_done after the touch frame's last sample");
    end
    ready = irq_rise_cycle - last_sample_cycle;
    wait_frame_done("touch frame");
    reg_read(READOUT_CYCLES, value);
    readout = int'(value);

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE ready_cycles %0d", ready);
    $display("FIGURE readout_cycles %0d", readout);
    $display("FIGURE bp_start_ns %0.1f", bp_start_ns);
    $display("FIGURE bp_end_ns %0.1f", bp_end_ns);

    check(bp_start_ns >= 0.0 && bp_end_ns > bp_start_ns, "STATUS.phase never showed backprojection twice");
    check(odd_seen, "CONTACT_SEQ never odd during the contact list update");
    check(ready >= 131072 / lanes && ready <= 3000 + 180000 / lanes,
          $sformatf("ready_cycles %0d outside %0d to %0d", ready, 131072 / lanes, 3000 + 180000 / lanes));
    check(readout >= 384 && readout <= READOUT_LIMIT,
          $sformatf("READOUT_CYCLES %0d outside 384 to the specification's %0d", readout, READOUT_LIMIT));
    check(readout == READOUT_SPECIFIED,
          $sformatf("READOUT_CYCLES %0d, not the specification's %0d", readout, READOUT_SPECIFIED));

    // results
    expect_status(STATUS_READY | STATUS_SLOT, "STATUS after the touch frame, slot 7 kept");
    expect_reg(FRAME_COUNT, 2, "FRAME_COUNT");
    check_contacts(contacts_touch, "touch frame");
    expect_reg(CONTACT_SEQ, list_sequence + 2, "CONTACT_SEQ after the touch frame");
    check_image(image_touch, contacts_touch, "touch frame");
    check_record_sample(records_touch, 32'hFFFF_FFFF, "touch frame");

    // run is 0, so vsync starts nothing
    pulse_vsync();
    expect_no_frame(20.0e3, "vsync with CTRL.run 0");
  endtask

  // SOFT_RESET.units in the backprojection of a touch frame, then a corner frame from its records.
  task automatic test_soft_units();
    logic [31:0] value;
    int started;
    realtime deadline;

    reg_write(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED);
    load_records(records_baseline);
    reg_write(CTRL, 1);
    start_frame(TOUCH, "touch frame");
    wait_last_sample(1, "touch frame");
    deadline = $realtime + 200.0e3;
    forever begin
      reg_read(STATUS, value);
      if (value[3:1] == 3'd4)
        break;
      if ($realtime > deadline)
        fail("STATUS.phase never showed backprojection");
    end
    #50.0e3;
    reg_read(STATUS, value);
    check(value[3:1] == 3'd4, "backprojection ended before the units reset");

    // reset, then vsync edges and an SPI read at once
    started = afe.frames_started;
    reg_write(SOFT_RESET, 1);
    fork
      repeat (10) begin
        vsync = 1'b1;
        #100.0;
        vsync = 1'b0;
        #100.0;
      end
      expect_reg(CTRL, 1, "CTRL kept over the units reset");
    join
    expect_reg(SOFT_RESET, 0, "SOFT_RESET after the units reset");
    wait_irq(50.0e3, "units reset in backprojection");
    expect_reg(IRQ_STATUS, FRAME_DROPPED, "IRQ_STATUS after the units reset");
    clear_irq(FRAME_DROPPED);
    wait_ready(50.0e3, "engine ready after the units reset");
    expect_status(STATUS_READY, "STATUS after the units reset, slot 0");
    check(afe.frames_started == started, "a vsync during the clear started a frame");
    expect_reg(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED, "IRQ_ENABLE kept over the units reset");
    expect_reg(CONTACT_COUNT, 0, "CONTACT_COUNT after the units reset");

    // every readout of the dropped frame has updated its records
    reg_write(CTRL, 0);
    check_record_sample(records_touch, 32'hFFFF_FFFF, "touch frame dropped in backprojection");

    // Fingers in two corners put attenuation at the end offsets of the sinogram. Peak and image
    // settings away from their defaults give more peaks than the list holds. The host rewrites the
    // records that the readout takes back to back for a few detectors of one slot, so that records
    // without a baseline alternate with measured ones and same-bin paths follow each other, within
    // a group, across the two groups of a detector and across slots. The whole image is compared,
    // so a sum that is not forwarded to the next read of its sinogram word shows.
    foreach (rewritten_paths[i])
      reg_write(PATH_WINDOW + 16'(rewritten_paths[i][11:0]), rewritten_records[i][31:0]);
    reg_write(PEAK, 32'h0000_0A08);
    reg_write(IMAGE, 32'h3);
    reg_write(CTRL, 1);
    start_frame(CORNER, "corner frame");
    wait_frame_done("corner frame");
    reg_write(CTRL, 0);
    check_image_contacts(image_corner, 8, 10, "corner frame");
    check_contacts(contacts_corner, "corner frame");
    check_record_sample(records_corner, 32'hFFFF_FFFF, "corner frame");
    foreach (rewritten_paths[i])
      expect_reg(PATH_WINDOW + 16'(rewritten_paths[i][11:0]), records_corner[rewritten_paths[i][11:0]][31:0],
                 $sformatf("corner frame: rewritten record %0d", rewritten_paths[i][11:0]));

    // a units reset while idle empties the contact list
    reg_write(SOFT_RESET, 1);
    #2000.0;
    expect_reg(CONTACT_COUNT, 0, "CONTACT_COUNT after an idle units reset");
    host.read_burst(CONTACT0, 10);
    for (int i = 0; i < 10; i++)
      check(host.buffer[i][31] == 1'b0, $sformatf("CONTACT%0d valid after an idle units reset", i));
    wait_ready(50.0e3, "engine ready after an idle units reset");

    // the reset and the clear after it, timed by vsync edges just before and just after the engine is ready
    reg_write(CTRL, 1);
    started = afe.frames_started;
    vsync_after_units_reset(534);
    expect_no_frame(20.0e3, "vsync before clk edge 535 after a units reset");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after a vsync ignored in the clear");
    afe.next_set = BASELINE;
    vsync_after_units_reset(540);
    deadline = $realtime + 20.0e3;
    while (afe.frames_started == started) begin
      if ($realtime > deadline)
        fail("no frame from a vsync after clk edge 540 after a units reset");
      #50.0;
    end
    wait_position(0, 300, "frame started 540 cycles after a units reset");
    afe.abort();
    reg_write(SOFT_RESET, 1);
    expect_drop(FRAME_DROPPED, 50.0e3, "units reset in the frame started 540 cycles after one");
  endtask

  // Soft resets in a readout with the unequal-strength cases, SOFT_RESET.afe in mid-slot, a coupling
  // frame after BIST, then tone bins across AFE domain resets.
  task automatic test_soft_afe();
    logic [31:0] value;
    int written_bins [8] = '{2, 15, 4, 13, 6, 11, 8, 9};
    int untouched [PROBE_CASES][8];
    int touched [PROBE_CASES][8];
    int weights [40];

    // Every sample of this run is taken one cycle late.
    afe.lag = 1;
    reg_write(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED);

    // unequal strengths and full scale, each frame cut in a readout by one soft reset
    load_probe_panels();
    weights = UNMIX_DEFAULT;
    weights[PROBE_WORD] = 32767;
    reg_write(UNMIX + 16'(PROBE_WORD), weight_word(weights[PROBE_WORD]));
    foreach (POWER_WORDS[i]) begin
      weights[POWER_WORDS[i]] = POWER_WEIGHTS[i];
      reg_write(UNMIX + 16'(POWER_WORDS[i]), weight_word(POWER_WEIGHTS[i]));
    end
    probe_frame(PROBE, 1, weights, -32768, "probe frame cut by a units reset", untouched);
    check(untouched[POWER_CASE][POWER_TONE] == POWER_LEVEL,
          $sformatf("probe frame, %s: tone %0d L10 %0d, expected %0d for an amplitude of -32,768",
                    PROBE_NAMES[POWER_CASE], POWER_TONE, untouched[POWER_CASE][POWER_TONE], POWER_LEVEL));
    weights[PROBE_WORD] = -32768;
    probe_frame(PROBE_TOUCH, 2, weights, -555, "touched probe frame cut by an AFE domain reset", touched);
    check_shares(untouched, touched);
    write_unmix(UNMIX_DEFAULT);

    // AFE domain reset in slot 1, with samples arriving during and after it
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame cut by the AFE domain reset");
    wait_position(1, 4000, "frame cut by the AFE domain reset");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    afe.stray(96);
    expect_reg(SOFT_RESET, 0, "SOFT_RESET after the AFE domain reset");
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset in slot 1");
    expect_status(STATUS_READY | (1 << 4), "STATUS after a drop in slot 1");

    // One path attenuated by 20%, in a frame from the records that BIST leaves at zero. Every
    // record takes its first baseline, that of the panel at rest away from the attenuated path.
    run_bist("BIST before the coupling frame");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    start_frame(COUPLING, "coupling frame");
    wait_frame_done("coupling frame");
    expect_reg(FRAME_COUNT, 1, "FRAME_COUNT after the coupling frame");
    expect_reg(CONTACT_COUNT, 0, "CONTACT_COUNT after the coupling frame");
    reg_read(READOUT_CYCLES, value);
    check(value >= 384 && value <= READOUT_LIMIT, $sformatf("READOUT_CYCLES %0d outside 384 to %0d", value, READOUT_LIMIT));
    check(value == READOUT_SPECIFIED, $sformatf("READOUT_CYCLES %0d, not the specification's %0d", value, READOUT_SPECIFIED));
    reg_write(CTRL, 0);
    check_coupling_levels("coupling frame");
    check_record_sample(records_baseline, 32'h0800_FFFF, "coupling frame");
    host.read_burst(IMAGE_WINDOW + 16'd384, 128);
    for (int i = 0; i < 128; i++)
      check_value(host.buffer[i], 0, $sformatf("image word %0d after the coupling frame", 384 + i));

    // written tone bins, before and after an AFE domain reset
    set_bins(written_bins);
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame with written tone bins");
    wait_position(1, 500, "frame with written tone bins");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset with written tone bins");
    start_frame(BASELINE, "frame after the AFE domain reset");
    wait_position(1, 500, "frame after the AFE domain reset");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    expect_drop(FRAME_DROPPED, 50.0e3, "second AFE domain reset");
    expect_reg(TONE_BINS0, 32'h0D04_0F02, "TONE_BINS0 kept over AFE domain resets");
    expect_reg(TONE_BINS1, 32'h0908_0B06, "TONE_BINS1 kept over AFE domain resets");
  endtask

  // BIST with a vsync while it runs, bin sets refused and taken at frame start, framing errors, then a
  // frame on written bins and weights.
  task automatic test_bist_afe_errors();
    logic [31:0] value;
    int started;
    realtime deadline;
    int duplicate_bins [8] = '{1, 2, 4, 8, 9, 13, 15, 15};
    int split_bins [8] = '{1, 3, 5, 7, 2, 4, 6, 8};
    int swapped_split_bins [8] = '{2, 4, 6, 8, 1, 3, 5, 7};
    int swapped_bins [8] = '{1, 2, 4, 9, 8, 13, 15, 16};
    int case_bins [8];
    int case_weights [40];

    reg_write(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED);
    reg_write(CTRL, 1);
    reg_write(BIST, 1);
    expect_status(STATUS_BIST, "STATUS during BIST");
    pulse_vsync();
    run_bist_wait("BIST with a vsync");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after BIST");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    expect_no_frame(10.0e3, "vsync during BIST");

    // An illegal bin set is refused when a frame is to start, and that vsync edge is used up.
    reg_write(CTRL, 0);
    set_bins(duplicate_bins);
    reg_write(CTRL, 1);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after writing an illegal bin set");
    pulse_vsync();
    expect_no_frame(20.0e3, "vsync on an illegal bin set");
    expect_reg(IRQ_STATUS, BINS_ILLEGAL, "IRQ_STATUS after a vsync on an illegal bin set");
    clear_irq(BINS_ILLEGAL);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after clearing bins_illegal");

    // Framing errors, each frame on a legal set whose first written register leaves an illegal one.
    reg_write(CTRL, 0);
    set_bins(split_bins, 1'b0);
    reg_write(CTRL, 1);
    expect_no_frame(20.0e3, "legal bins after a refused vsync edge");
    afe.inject(afe.FAULT_MISPLACED_FIRST, 0, 402, 1);
    start_frame(BASELINE, "frame with a misplaced afe_first");
    expect_drop(FRAME_DROPPED | AFE_ERROR, 100.0e3, "misplaced afe_first");
    reg_write(CTRL, 0);
    set_bins(swapped_split_bins, 1'b1);
    reg_write(CTRL, 1);
    afe.inject(afe.FAULT_EXTRA, 0, 0, 0);
    start_frame(BASELINE, "frame with an extra sample");
    expect_drop(FRAME_DROPPED | AFE_ERROR, SLOT_NS + 100.0e3, "extra sample");
    reg_write(CTRL, 0);
    set_bins(swapped_bins, 1'b0);
    reg_write(CTRL, 1);
    afe.inject(afe.FAULT_MISSING, 1, 8700, 4);
    start_frame(BASELINE, "frame with missing samples");
    expect_drop(FRAME_DROPPED | AFE_ERROR, 2 * SLOT_NS + 100.0e3, "missing samples");

    // The frames above measured the records of slot 0 on other bins, so BIST clears every record
    // again, and a frame on host-written bins and weights then sets only valid and the baselines.
    run_bist("BIST after the framing errors");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after BIST");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    reg_write(CTRL, 0);
    for (int t = 0; t < 8; t++)
      case_bins[t] = int'(bins_words[t / 4][8 * (t % 4) +: 5]);
    set_bins(case_bins, 1'b1);
    for (int i = 0; i < 40; i++)
      case_weights[i] = int'(signed'(bins_unmix[i][15:0]));
    write_unmix(case_weights);
    expect_unmix(case_weights, "written for the bins frame");
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame on written bins and weights");
    wait_frame_done("frame on written bins and weights");
    expect_reg(CONTACT_COUNT, 0, "CONTACT_COUNT after the frame on written bins");
    reg_write(CTRL, 0);
    check_record_sample(records_bins, 32'h0800_FFFF, "frame on written bins");
    for (int i = 0; i < 64; i++) begin
      reg_read(PATH_WINDOW + 16'(bins_compared[i][11:0]), value);
      check_value(value & 32'h0800_FFFF, records_bins[bins_compared[i][11:0]][31:0] & 32'h0800_FFFF,
                  $sformatf("record %0d after the frame on written bins", bins_compared[i][11:0]));
    end
    host.read_burst(IMAGE_WINDOW + 16'd384, 128);
    for (int i = 0; i < 128; i++)
      check_value(host.buffer[i], 0, $sformatf("image word %0d after the frame on written bins", 384 + i));

    // A frame stopped after 385 samples leaves both FIFO pointers at 1 modulo 32. An AFE domain reset
    // while idle resets both FIFO sides, so a vsync edge 230 ns after the write's last SCK edge, once
    // the 16 core cycles of reset are over, starts a frame.
    reg_write(CTRL, 1);
    reg_write(SOFT_RESET, 2);
    wait_ready(50.0e3, "engine ready after an idle AFE domain reset");
    afe.inject(afe.FAULT_MISPLACED_FIRST, 0, 385, 1);
    start_frame(BASELINE, "frame with afe_first misplaced at sample 385");
    expect_drop(FRAME_DROPPED | AFE_ERROR, 100.0e3, "afe_first misplaced at sample 385");
    started = afe.frames_started;
    fork
      reg_write(SOFT_RESET, 2);
      begin
        wait (host.edge_count == 56);
        #230.0;
        pulse_vsync();
      end
    join
    deadline = $realtime + 20.0e3;
    while (afe.frames_started == started) begin
      if ($realtime > deadline)
        fail("no frame from a vsync edge right after an idle AFE domain reset");
      #50.0;
    end
    wait_position(0, 100, "frame started right after an idle AFE domain reset");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset in the frame started right after one");
  endtask

  // Every register class, both windows and the SPI frame rules, then a frame on host-drawn points.
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] reset_map [17];
    logic [15:0] unlisted [20] = '{16'h0011, 16'h0012, 16'h001F, 16'h002A, 16'h002F, 16'h0030, 16'h003F,
                                   16'h0068, 16'h0081, 16'h0101, 16'h0104, 16'h0121, 16'h0406, 16'h0C0A,
                                   16'h0FFF, 16'h1C00, 16'h1FFF, 16'h2400, 16'h4008, 16'hFFFF};
    int pattern [40];
    logic [15:0] read_only [9] = '{ID, STATUS, BIST_STATUS, FRAME_COUNT, READOUT_CYCLES, CONTACT_SEQ,
                                   CONTACT_COUNT, CONTACT0, CONTACT0 + 16'd9};
    logic [31:0] records [8] = '{32'h1555_AAAA, 32'h0AAA_5555, 32'h1FFF_FFFF, 32'h0000_0001,
                                 32'h1234_5678, 32'h0876_5432, 32'h1000_8001, 32'h0F0F_0F0F};
    logic [7:0] commands [4] = '{8'h01, 8'h82, 8'h00, 8'h83};

    // reset values
    reg_read(ID, value);
    check(value[31:8] == ID_FIXED, $sformatf("ID reads %08h", value));
    reset_map = '{value, 0, STATUS_READY, 0, 0, 0, TONE_BINS0_DEFAULT, TONE_BINS1_DEFAULT, TRACK_DEFAULT,
                  IMAGE_DEFAULT, PEAK_DEFAULT, 0, 0, 0, 0, 0, 0};
    for (int a = 0; a < 17; a++) begin
      reg_read(16'(a), value);
      if (a == int'(BIST_STATUS))
        value[2] = 1'b0;
      check_value(value, reset_map[a], $sformatf("register %02h after reset", a));
    end
    host.read_burst(CONTACT0, 10);
    for (int i = 0; i < 10; i++)
      check(host.buffer[i][31] == 1'b0, $sformatf("CONTACT%0d valid after reset", i));

    // burst read with auto-increment
    host.read_burst(ID, 17);
    host.buffer[BIST_STATUS][2] = 1'b0;
    for (int a = 0; a < 17; a++)
      check_value(host.buffer[a], reset_map[a], $sformatf("register %02h in a burst", a));

    // read-write fields
    for (int a = int'(TONE_BINS0); a <= int'(PEAK); a++)
      reg_write(16'(a), 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(CTRL, 32'hFFFF_FFFF);
    expect_reg(CTRL, 32'h1, "CTRL with all bits written");
    expect_reg(IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE with all bits written");
    expect_reg(TONE_BINS0, 32'h1F1F_1F1F, "TONE_BINS0 with all bits written");
    expect_reg(TONE_BINS1, 32'h1F1F_1F1F, "TONE_BINS1 with all bits written");
    expect_reg(TRACK, 32'h000F_07FF, "TRACK with all bits written");
    expect_reg(IMAGE, 32'hF, "IMAGE with all bits written");
    expect_reg(PEAK, 32'h1FFF, "PEAK with all bits written");
    check(irq === 1'b0, "irq high with nothing flagged");
    for (int a = int'(CTRL); a <= int'(PEAK); a++)
      if (a != int'(STATUS) && a != int'(IRQ_STATUS) && a != int'(SOFT_RESET))
        reg_write(16'(a), 0);
    host.read_burst(CTRL, 10);
    for (int i = 0; i < 10; i++)
      check_value(host.buffer[i], (i == 1) ? STATUS_READY : 0, $sformatf("register %02h written 0", i + 1));

    // burst write with auto-increment
    host.buffer[0] = TONE_BINS0_DEFAULT;
    host.buffer[1] = TONE_BINS1_DEFAULT;
    host.buffer[2] = TRACK_DEFAULT;
    host.buffer[3] = IMAGE_DEFAULT;
    host.buffer[4] = PEAK_DEFAULT;
    host.write_burst(TONE_BINS0, 5);
    for (int a = int'(TONE_BINS0); a <= int'(PEAK); a++)
      expect_reg(16'(a), reset_map[a], "setting restored by a burst");

    // Weights while stopped: every bit of every word both ways, bits 31:16 ignored and read as 0.
    expect_unmix(UNMIX_DEFAULT, "after reset");
    for (int i = 0; i < 40; i++) begin
      pattern[i] = int'(signed'(16'(16'h5A3C ^ (16'h0111 * i))));
      reg_write(UNMIX + 16'(i), {16'hA5C3, 16'(pattern[i])});
    end
    expect_unmix(pattern, "written one at a time");
    for (int i = 0; i < 40; i++)
      pattern[i] = int'(signed'(~16'(pattern[i])));
    write_unmix(pattern);
    expect_unmix(pattern, "written in a burst");
    write_unmix(UNMIX_DEFAULT);
    expect_unmix(UNMIX_DEFAULT, "restored");

    // read-only, write-only and unlisted addresses
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    host.read_burst(ID, 17);
    host.buffer[BIST_STATUS][2] = 1'b0;
    for (int a = 0; a < 17; a++)
      check_value(host.buffer[a], reset_map[a], $sformatf("register %02h after writes elsewhere", a));
    foreach (unlisted[i])
      expect_reg(unlisted[i], 0, "unlisted address");
    host.read_burst(CONTACT0, 10);
    for (int i = 0; i < 10; i++)
      check(host.buffer[i][31] == 1'b0, $sformatf("CONTACT%0d valid after a write", i));

    // SPI frames that must not act: unknown commands, a cut word, a cut burst
    foreach (commands[i])
      host.raw({commands[i], CTRL, 32'h1}, 56);
    host.raw({8'h02, IMAGE, 32'h9} >> 1, 55);
    host.raw({8'h02, TRACK, 32'h0001_0010, 20'hF_FFFF}, 76);
    expect_reg(CTRL, 0, "CTRL after unknown commands");
    expect_reg(IMAGE, IMAGE_DEFAULT, "IMAGE after a cut word");
    expect_reg(TRACK, 32'h0001_0010, "TRACK written before a cut word");
    reg_write(TRACK, TRACK_DEFAULT);

    // BIST, with a vsync while it runs
    reg_write(CTRL, 1);
    reg_write(BIST, 1);
    expect_status(STATUS_BIST, "STATUS during BIST");
    reg_read(BIST_STATUS, value);
    check(value[1:0] == 2'b01, $sformatf("BIST_STATUS during BIST reads %08h", value));
    pulse_vsync();
    run_bist_wait("BIST");
    expect_reg(BIST, 0, "BIST register");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after BIST");
    clear_irq(0);
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after writing 0");
    clear_irq(~BIST_DONE);
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after writing the other bits");
    clear_irq(BIST_DONE);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after clearing bist_done");
    wait_ready(50.0e3, "engine ready after BIST");
    expect_no_frame(10.0e3, "vsync during BIST");
    reg_write(CTRL, 0);

    // path window while stopped: BIST left zeros, halves are written alone
    check_records(records_baseline, 0, 16, 32'h0, "path records after BIST");
    for (int i = 0; i < 4; i++)
      host.buffer[i] = records[i];
    host.write_burst(PATH_WINDOW + 16'd1022, 4);
    host.write_burst(PATH_WINDOW + 16'd2046, 4);
    host.write_burst(PATH_WINDOW + 16'd3068, 4);
    reg_write(PATH_WINDOW + 16'd6, records[4]);
    reg_write(PATH_WINDOW + 16'd9, records[5]);
    reg_write(PATH_WINDOW + 16'd0, records[6]);
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'h1FFF_FFFF);
    host.read_burst(PATH_WINDOW, 12);
    for (int i = 0; i < 12; i++)
      check_value(host.buffer[i], (i == 6) ? records[4] : (i == 9) ? records[5] : (i == 0) ? records[6] : 0,
                  $sformatf("path record %0d", i));
    host.read_burst(PATH_WINDOW + 16'd1020, 8);
    for (int i = 0; i < 8; i++)
      check_value(host.buffer[i], (i >= 2 && i < 6) ? records[i - 2] : 0, $sformatf("path record %0d", 1020 + i));
    host.read_burst(PATH_WINDOW + 16'd2044, 8);
    for (int i = 0; i < 8; i++)
      check_value(host.buffer[i], (i >= 2 && i < 6) ? records[i - 2] : 0, $sformatf("path record %0d", 2044 + i));
    host.read_burst(PATH_WINDOW + 16'd3068, 4);
    for (int i = 0; i < 4; i++)
      check_value(host.buffer[i], records[i], $sformatf("path record %0d", 3068 + i));

    // image window while stopped, read only
    reg_write(IMAGE_WINDOW + 16'd1, 32'hFFFF_FFFF);
    host.read_burst(IMAGE_WINDOW, 4);
    for (int i = 0; i < 4; i++)
      check_value(host.buffer[i], 0, $sformatf("image word %0d after BIST", i));
    expect_reg(IMAGE_WINDOW + 16'd1023, 0, "image word 1023 after BIST");

    // Tone bins and weights written with run set are refused and flagged.
    reg_write(IRQ_ENABLE, CONFIG_REFUSED);
    reg_write(CTRL, 1);
    reg_write(UNMIX + 16'd39, 32'h0000_0123);
    reg_write(TONE_BINS1, 32'h0102_0304);
    expect_reg(UNMIX + 16'd39, weight_word(UNMIX_DEFAULT[39]), "UNMIX word 39 written with run set");
    expect_reg(TONE_BINS1, TONE_BINS1_DEFAULT, "TONE_BINS1 written with run set");
    expect_reg(IRQ_STATUS, CONFIG_REFUSED, "IRQ_STATUS after writes refused with run set");
    check(irq === 1'b1, "irq low with config_refused set and enabled");
    clear_irq(CONFIG_REFUSED);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after clearing config_refused");
    check(irq === 1'b0, "irq high after config_refused was cleared");

    // a frame start refused on an illegal set, with bins_illegal enabled
    reg_write(CTRL, 0);
    reg_write(TONE_BINS0, 32'h0804_0202);
    reg_write(IRQ_ENABLE, BINS_ILLEGAL);
    reg_write(CTRL, 1);
    pulse_vsync();
    expect_no_frame(10.0e3, "vsync on bins 2, 2, 4, 8, 9, 13, 15, 16");
    check(irq === 1'b1, "irq low with bins_illegal set and enabled");
    expect_reg(IRQ_STATUS, BINS_ILLEGAL, "IRQ_STATUS after a vsync on an illegal set");
    clear_irq(BINS_ILLEGAL);
    #100.0;
    check(irq === 1'b0, "irq high after bins_illegal was cleared");
    reg_write(IRQ_ENABLE, 0);
    reg_write(CTRL, 0);
    reg_write(TONE_BINS0, TONE_BINS0_DEFAULT);

    // window access with run set is refused and flagged
    reg_write(CTRL, 1);
    expect_reg(PATH_WINDOW, 0, "path window read with run set");
    reg_write(PATH_WINDOW, 0);
    expect_reg(IMAGE_WINDOW, 0, "image window read with run set");
    expect_reg(IRQ_STATUS, WINDOW_REFUSED, "IRQ_STATUS after refused window access");
    check(irq === 1'b0, "irq high with window_refused set but not enabled");

    // a write is made at the 32nd bit of its word, while the frame goes on
    fork
      host.raw({8'h02, IRQ_ENABLE, WINDOW_REFUSED, 16'h0000}, 72);
      begin
        wait (host.edge_count == 70);
        check(irq === 1'b1, "irq low in the frame that enabled window_refused");
      end
    join
    expect_reg(IRQ_ENABLE, WINDOW_REFUSED, "IRQ_ENABLE after a burst with a cut second word");
    clear_irq(WINDOW_REFUSED);
    #100.0;
    check(irq === 1'b0, "irq high after window_refused was cleared");
    reg_write(CTRL, 0);
    expect_reg(PATH_WINDOW, records[6], "path record kept over a refused write");

    // requests during a frame, then an AFE domain reset
    reg_write(IRQ_ENABLE, FRAME_DROPPED);
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame for refused requests");
    wait_position(0, 500, "frame for refused requests");
    expect_reg(STATUS, 32'h103, "STATUS in slot 0");
    pulse_vsync();
    reg_write(BIST, 1);
    expect_reg(PATH_WINDOW, 0, "path window read during a frame");
    expect_reg(IRQ_STATUS, VSYNC_OVERRUN | BIST_REFUSED | WINDOW_REFUSED, "IRQ_STATUS after refused requests");
    check(irq === 1'b0, "irq high for events that it does not enable");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    wait_irq(50.0e3, "AFE domain reset during a frame");
    expect_reg(IRQ_STATUS, VSYNC_OVERRUN | BIST_REFUSED | WINDOW_REFUSED | FRAME_DROPPED,
               "IRQ_STATUS after the drop");
    clear_irq(VSYNC_OVERRUN);
    expect_reg(IRQ_STATUS, BIST_REFUSED | WINDOW_REFUSED | FRAME_DROPPED,
               "IRQ_STATUS after clearing vsync_overrun");
    clear_irq(FRAME_DROPPED);
    expect_reg(IRQ_STATUS, BIST_REFUSED | WINDOW_REFUSED, "IRQ_STATUS after clearing frame_dropped");
    check(irq === 1'b0, "irq high after frame_dropped was cleared");
    clear_irq(IRQ_ALL);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after clearing all");
    #2000.0;
    afe.settle();
    wait_ready(50.0e3, "engine ready after the AFE domain reset");
    expect_reg(SOFT_RESET, 0, "SOFT_RESET after the AFE domain reset");
    expect_reg(IRQ_ENABLE, FRAME_DROPPED, "IRQ_ENABLE kept over the AFE domain reset");

    // a units reset in mid-slot, then a frame that must start
    start_frame(BASELINE, "frame cut by a units reset");
    wait_position(0, 500, "frame cut by a units reset");
    afe.abort();
    reg_write(SOFT_RESET, 1);
    expect_drop(FRAME_DROPPED, 50.0e3, "units reset in slot 0");
    start_frame(BASELINE, "frame after a units reset in slot 0");
    wait_position(0, 300, "frame after a units reset in slot 0");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset after a units reset");

    // a units reset cuts BIST off without done
    reg_write(CTRL, 0);
    reg_write(IRQ_ENABLE, 0);
    reg_write(TRACK, 32'h0004_0100);
    reg_write(BIST, 1);
    reg_read(BIST_STATUS, value);
    check(value[0] == 1'b1, "BIST not busy after its start");
    expect_reg(PATH_WINDOW, 0, "path window read during BIST with run 0");
    reg_write(UNMIX, 32'h0000_0777);
    expect_reg(UNMIX, weight_word(UNMIX_DEFAULT[0]), "UNMIX word 0 written during BIST with run 0");
    expect_reg(IRQ_STATUS, WINDOW_REFUSED | CONFIG_REFUSED, "IRQ_STATUS after a window read and a weight write during BIST");
    clear_irq(WINDOW_REFUSED | CONFIG_REFUSED);
    reg_write(SOFT_RESET, 1);
    reg_read(BIST_STATUS, value);
    check(value[0] == 1'b0, $sformatf("BIST_STATUS after a units reset in BIST reads %08h", value));
    wait_ready(50.0e3, "engine ready after a units reset in BIST");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after a units reset in BIST");
    expect_reg(TRACK, 32'h0004_0100, "TRACK kept over a units reset");
    run_bist("BIST after a units reset");

    // a frame on records that draw six points, from the zeros that BIST leaves
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    point_frame("point frame");
  endtask

  // rst_n in mid-SPI-frame, and accesses right after its release.
  task automatic test_reset_spi();
    logic [31:0] value;
    logic [55:0] frame;
    realtime release_ns;

    reg_write(IMAGE, 9);
    reg_write(PEAK, 32'h0A40);
    reg_write(IRQ_ENABLE, IRQ_ALL);
    reg_write(UNMIX + 16'd5, 32'h0000_8001);
    expect_reg(IMAGE, 9, "IMAGE before the reset");
    expect_reg(UNMIX + 16'd5, 32'h0000_8001, "UNMIX word 5 before the reset");

    // The reset cuts a write of TRACK. After the release the rest of the frame would decode as a
    // write of TONE_BINS0 and TONE_BINS1, had the chip not ignored it.
    frame = {8'h02, TRACK, 32'h0005_0200};
    fork
      host.raw({frame[55:10], 8'h02, TONE_BINS0, 32'h1F1F_1F1F, 32'h1F1F_1F1F}, 134);
      begin
        wait (host.edge_count == 40);
        #30.0;
        rst_n = 1'b0;
        wait (host.edge_count == 46);
        #30.0;
        rst_n = 1'b1;
      end
    join
    #1000.0;
    check_outputs_known("after rst_n in mid-write");
    wait_ready(20.0e3, "sinogram clear after rst_n");
    expect_reg(TONE_BINS0, TONE_BINS0_DEFAULT, "TONE_BINS0 after the rest of a cut frame");
    expect_reg(TONE_BINS1, TONE_BINS1_DEFAULT, "TONE_BINS1 after the rest of a cut frame");
    expect_reg(TRACK, TRACK_DEFAULT, "TRACK after a cut write");
    expect_reg(IMAGE, IMAGE_DEFAULT, "IMAGE after rst_n");
    expect_reg(PEAK, PEAK_DEFAULT, "PEAK after rst_n");
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after rst_n");
    expect_unmix(UNMIX_DEFAULT, "after rst_n");

    // a write whose frame starts 200 ns after the release, then a read
    reg_write(IMAGE, 9);
    release_ns = -1.0;
    frame = {8'h02, PEAK, 32'h0000_0A40};
    fork
      begin
        host.raw(frame[55:19], 37);
        wait (release_ns >= 0.0);
        host.write_at(TONE_BINS1, 32'h1E1D_1C1B, release_ns + 200.0);
        expect_reg(TONE_BINS1, 32'h1E1D_1C1B, "TONE_BINS1 written 200 ns after rst_n");
      end
      begin
        wait (host.edge_count == 30);
        #30.0;
        rst_n = 1'b0;
        wait (host.edge_count == 36);
        #30.0;
        rst_n = 1'b1;
        release_ns = $realtime;
      end
    join
    expect_reg(IMAGE, IMAGE_DEFAULT, "IMAGE after the second rst_n");
    expect_reg(PEAK, PEAK_DEFAULT, "PEAK after a cut write");
    check_outputs_known("after the second rst_n");
    wait_ready(20.0e3, "sinogram clear after the second rst_n");

    // a read whose frame starts 200 ns after the release
    #500.0;
    rst_n = 1'b0;
    #300.0;
    rst_n = 1'b1;
    release_ns = $realtime;
    host.read_at(ID, value, release_ns + 200.0);
    check(value[31:8] == ID_FIXED, $sformatf("ID read 200 ns after rst_n reads %08h", value));
    expect_reg(TONE_BINS1, TONE_BINS1_DEFAULT, "TONE_BINS1 after the third rst_n");

    // weights read and written in the first frames after a release
    reg_write(UNMIX + 16'd6, 32'h0000_0100);
    #500.0;
    rst_n = 1'b0;
    #300.0;
    rst_n = 1'b1;
    release_ns = $realtime;
    host.read_at(UNMIX + 16'd6, value, release_ns + 200.0);
    check_value(value, weight_word(UNMIX_DEFAULT[6]), "UNMIX word 6 read 200 ns after rst_n");
    #500.0;
    rst_n = 1'b0;
    #300.0;
    rst_n = 1'b1;
    release_ns = $realtime;
    host.write_at(UNMIX + 16'd6, 32'h0000_7FFF, release_ns + 200.0);
    expect_reg(UNMIX + 16'd6, 32'h0000_7FFF, "UNMIX word 6 written 200 ns after rst_n");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after a weight written right after rst_n");

    // a whole write while rst_n is low
    fork
      begin
        #10.0;
        rst_n = 1'b0;
        #3500.0;
        rst_n = 1'b1;
      end
      begin
        #200.0;
        reg_write(IMAGE, 9);
      end
    join
    #1000.0;
    check_outputs_known("after the fourth rst_n");
    expect_reg(IMAGE, IMAGE_DEFAULT, "IMAGE written while rst_n was low");
    wait_ready(20.0e3, "sinogram clear after the fourth rst_n");
    reg_write(IMAGE, 7);
    reg_write(UNMIX + 16'd6, 32'h0000_7FFF);
    expect_reg(IMAGE, 7, "IMAGE written after the resets");

    // test mode without a shift resets no domain
    run_bist("BIST before test mode");
    wait_ready(20.0e3, "sinogram clear after BIST before test mode");
    test_mode = 1'b1;
    #2000.0;
    test_mode = 1'b0;

    // A units reset on leaving test mode would start a sinogram clear of 516 cycles, and the read
    // below samples STATUS well inside it. The register file keeps everything else checked here.
    expect_status(STATUS_READY, "STATUS right after test mode, idle with no sinogram clear");
    #1000.0;
    expect_reg(BIST_STATUS, 32'h6, "BIST_STATUS kept over test mode");
    expect_reg(IMAGE, 7, "IMAGE kept over test mode");
    expect_reg(UNMIX + 16'd6, 32'h0000_7FFF, "UNMIX word 6 kept over test mode");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS kept over test mode");
    clear_irq(BIST_DONE);
    wait_ready(20.0e3, "engine ready after test mode");

    // A netlist shifts its chains here, so no output is judged until the functional reset.
    afe.checking = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (64) begin
      @(negedge clk);
      scan_in = scan_in + 4'd5;
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #200.0;
    test_mode = 1'b0;
    scan_in = 4'd0;

    // back to functional use through a chip reset
    rst_n = 1'b0;
    #417.3;
    rst_n = 1'b1;
    #1000.0;
    afe.checking = 1'b1;
    check_outputs_known("after shift mode and a chip reset");
    wait_ready(20.0e3, "sinogram clear after shift mode");
    expect_reg(IMAGE, IMAGE_DEFAULT, "IMAGE after shift mode and a chip reset");
    expect_reg(UNMIX + 16'd6, weight_word(UNMIX_DEFAULT[6]), "UNMIX word 6 after shift mode and a chip reset");
    expect_reg(TONE_BINS0, TONE_BINS0_DEFAULT, "TONE_BINS0 after shift mode and a chip reset");
    run_bist("BIST after shift mode");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after BIST");
  endtask

  // Clocks running with nothing to do.
  task automatic test_idle();
    reg_write(IRQ_ENABLE, IRQ_ALL);
    #1000.0;
    idle_watch = 1'b1;
    repeat (3) begin
      #60.0e3;
      pulse_vsync();
    end
    #60.0e3;
    reg_write(CTRL, 1);
    #100.0e3;
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS while idle");
    expect_status(STATUS_READY, "STATUS while idle");
    check(afe.frames_started == 0, "a frame started while idle");
    idle_watch = 1'b0;
  endtask

  // Test mode is entered with clk high and the domain's own clock low. The mux's test gate takes
  // test_mode only while clk is low, so the domain's first edge is the next rising edge of clk. A gate
  // left open in func would pass the rest of the clk pulse at once, an extra edge in the domain.
  task automatic enter_test_mode(input logic domain_clock);
    @(posedge clk);
    #1.0;
    check(clk === 1'b1 && domain_clock === 1'b0, "clk high and the domain clock low as test mode is entered");
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode(input string what);
    test_mode = 1'b0;
    rst_n = 1'b0;
    #417.3;
    rst_n = 1'b1;
    #1000.0;
    afe.settle();
    afe.checking = 1'b1;
    check_outputs_known({"after ", what});
    wait_ready(20.0e3, {"sinogram clear after ", what});
  endtask

  // Test mode entered in mid-transfer, once in an SPI read and once in an AFE round.
  task automatic test_test_entry();
    logic [31:0] value;
    logic [12:0] afe_held;

    // read bit j of TONE_BINS0 is driven at edge 32 + j: bit 3 is 0, bits 4 and 5 are 1 and 0
    fork
      host.read(TONE_BINS0, value);
      begin
        wait (host.edge_count == 35);
        @(negedge spi_sck);
        enter_test_mode(spi_sck);
        @(negedge clk);
        check(spi_miso === 1'b0, "spi_miso moved before the first clk edge in test mode");
        @(negedge clk);
        check(spi_miso === 1'b1, "spi_miso after the first clk edge in test mode: bit 4 of TONE_BINS0 expected");
        @(negedge clk);
        check(spi_miso === 1'b0, "spi_miso after the second clk edge in test mode: bit 5 of TONE_BINS0 expected");
        wait (!spi_sck);
        test_mode = 1'b0;
      end
    join
    leave_test_mode("test mode in an SPI read");
    expect_reg(TONE_BINS0, TONE_BINS0_DEFAULT, "TONE_BINS0 after test mode in an SPI read");

    // in the last pause cycle of a round, before the edge that raises afe_conv and afe_sync
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame before test mode");
    wait_position(0, 1000, "frame before test mode");
    @(negedge afe_conv);
    repeat (3) @(posedge afe_clk);
    @(negedge afe_clk);
    afe.checking = 1'b0;
    afe_held = {afe_conv, afe_sync, emit_slot, emit_tone};
    enter_test_mode(afe_clk);
    @(negedge clk);
    check({afe_conv, afe_sync, emit_slot, emit_tone} === afe_held,
          "AFE outputs moved before the first clk edge in test mode");
    @(negedge clk);
    check(afe_conv === 1'b1 && afe_sync === 1'b1, "round cycle 4 not started by the first clk edge in test mode");
    @(negedge clk);
    check(afe_conv === 1'b1 && afe_sync === 1'b0, "round cycle 5 not started by the second clk edge in test mode");

    leave_test_mode("test mode in an AFE round");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after test mode in an AFE round");
    expect_reg(CTRL, 0, "CTRL after test mode in an AFE round");
  endtask

  // SOFT_RESET.afe in the filter or backprojection of a frame on host-drawn points, the frame after it,
  // then idle AFE domain resets with a vsync edge swept from the write to well after the domain is
  // ready. An edge raised before the reset starts, 5 cycles after the write's last SCK edge, may start a
  // frame that the reset drops. A later one is ignored without a flag while the engine waits for the
  // AFE side, or starts a frame. Whatever the outcome, the engine returns to idle, the next edge reaches
  // slot 0 at the AFE pins, and a frame after the sweep completes.
  localparam int AFE_RESET_SWEEP = 60;
  localparam int SOFT_RESET_START = 5;

  task automatic test_afe_reset_late();
    logic [31:0] value;
    logic [31:0] flags;
    int started;
    realtime deadline;
    string outcomes;

    reg_write(IRQ_ENABLE, FRAME_DONE | FRAME_DROPPED);
    run_bist("BIST before the point records");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");

    // SOFT_RESET.afe once the gap after slot 7 has ended
    load_points();
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame with an AFE domain reset after its last readout");
    deadline = $realtime + 9 * SLOT_NS;
    while (afe.frames_completed == completed_before) begin
      if ($realtime > deadline)
        fail("the frame with an AFE domain reset after its last readout never ended at the AFE pins");
      #100.0;
    end
    deadline = $realtime + 200.0e3;
    forever begin
      reg_read(STATUS, value);
      if (value[3:1] == 3'd3 || value[3:1] == 3'd4)
        break;
      if ($realtime > deadline)
        fail($sformatf("STATUS reads %08h after the gap of slot 7, expected the filter or backprojection", value));
    end
    check({afe_conv, afe_sync, emit_slot, emit_tone} === '0, "AFE outputs not idle after the gap of slot 7");
    afe_idle_reason = $sformatf("after SOFT_RESET.afe in phase %0d", value[3:1]);
    afe_idle_watch = 1'b1;
    reg_write(SOFT_RESET, 2);
    wait_frame_done("frame with an AFE domain reset after its last readout");
    #5000.0;
    reg_write(CTRL, 0);
    expect_reg(FRAME_COUNT, 1, "FRAME_COUNT after the frame with an AFE domain reset after its last readout");
    check_points("frame with an AFE domain reset after its last readout");

    // the next frame
    reg_write(CTRL, 1);
    afe_idle_watch = 1'b0;
    start_frame(BASELINE, "frame after an AFE domain reset after the last readout");
    wait_frame_done("frame after an AFE domain reset after the last readout");
    expect_reg(FRAME_COUNT, 2, "FRAME_COUNT after the frame that followed the AFE domain reset");

    // vsync edges around an idle AFE domain reset, each frame at the pins dropped in slot 0
    for (int cycles = 0; cycles <= AFE_RESET_SWEEP; cycles++) begin
      started = afe.frames_started;
      completed_before = afe.frames_completed;
      afe.next_set = BASELINE;
      vsync_after_write(SOFT_RESET, 2, cycles, 200.0);
      deadline = $realtime + 10.0e3;
      while (afe.frames_started == started && $realtime < deadline)
        #50.0;
      if (afe.frames_started == started) begin
        deadline = $realtime + 20.0e3;
        forever begin
          reg_read(STATUS, value);
          if ((value & ~STATUS_SLOT) == STATUS_READY)
            break;
          if ($realtime > deadline)
            fail($sformatf("STATUS stays %08h with no frame at the AFE pins, vsync edge %0d cycles after an idle AFE domain reset",
                           value, cycles));
        end
        reg_read(IRQ_STATUS, flags);
        check(flags == 0 || (flags == FRAME_DROPPED && cycles < SOFT_RESET_START),
              $sformatf("IRQ_STATUS reads %08h with no frame at the AFE pins, vsync edge %0d cycles after an idle AFE domain reset",
                        flags, cycles));
        outcomes = {outcomes, (flags == 0) ? "i" : "d"};
        clear_irq(flags);
        start_frame(BASELINE, $sformatf("vsync edge after one %0d cycles after an idle AFE domain reset", cycles));
      end else begin
        outcomes = {outcomes, "f"};
      end
      wait_position(0, 100, $sformatf("frame from a vsync edge %0d cycles after an idle AFE domain reset", cycles));
      afe.abort();
      reg_write(SOFT_RESET, 2);
      expect_drop(FRAME_DROPPED, 50.0e3, $sformatf("AFE domain reset in the frame of sweep cycle %0d", cycles));
    end
    $display("vsync edges 0 to %0d cycles after an idle AFE domain reset: %s (d dropped by the reset, i ignored, f frame)",
             AFE_RESET_SWEEP, outcomes);

    start_frame(BASELINE, "frame after the AFE domain reset sweep");
    wait_frame_done("frame after the AFE domain reset sweep");
    reg_write(CTRL, 0);
  endtask

  // BIST written k cycles before a vsync edge, from an idle engine with the sinogram cleared and run set.
  // Each k has one outcome: the start is refused and flagged and the frame runs to its end with no BIST
  // after it, or BIST runs first and the edge starts nothing. Only the point records are loaded, and a
  // frame leaves them as they are, since their baseline of 0xFFFF is never tracked.
  localparam int BIST_START_SWEEP = 5;

  task automatic test_bist_frame_start();
    logic [31:0] value;
    logic loaded;
    int started;
    realtime deadline;
    string outcomes;

    reg_write(IRQ_ENABLE, FRAME_DONE);
    run_bist("BIST before the starts");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    reg_write(IMAGE, POINT_SHIFT);
    reg_write(PEAK, 32'h0000_0600 | POINT_THRESHOLD);

    loaded = 1'b0;
    for (int cycles = 0; cycles <= BIST_START_SWEEP; cycles++) begin
      if (!loaded) begin
        reg_write(CTRL, 0);
        load_point_records();
        loaded = 1'b1;
      end
      reg_write(CTRL, 1);
      wait_ready(50.0e3, $sformatf("engine ready before BIST %0d cycles before a vsync edge", cycles));
      started = afe.frames_started;
      completed_before = afe.frames_completed;
      afe.next_set = BASELINE;
      vsync_after_write(BIST, 1, cycles, 40.0);
      reg_read(STATUS, value);

      if (value[3:1] == 3'd1) begin
        // refused, and the frame runs undisturbed with no BIST after it
        check(!value[9], $sformatf("STATUS %08h in a frame started %0d cycles after BIST was written", value, cycles));
        expect_reg(IRQ_STATUS, BIST_REFUSED,
                   $sformatf("IRQ_STATUS in a frame started %0d cycles after BIST was written", cycles));
        expect_reg(BIST_STATUS, 32'h6, $sformatf("BIST_STATUS in a frame started %0d cycles after BIST was written", cycles));
        deadline = $realtime + 9 * SLOT_NS + 1.0e6;
        while (irq !== 1'b1) begin
          reg_read(STATUS, value);
          check(value[3:1] != 3'd7 && !value[9],
                $sformatf("STATUS %08h in a frame started %0d cycles after BIST was written", value, cycles));
          if ($realtime > deadline)
            fail($sformatf("no frame_done from a frame started %0d cycles after BIST was written", cycles));
        end
        check(afe.frames_completed == completed_before + 1,
              $sformatf("frame_done before the AFE outputs completed, BIST written %0d cycles before", cycles));
        expect_reg(IRQ_STATUS, FRAME_DONE | BIST_REFUSED,
                   $sformatf("IRQ_STATUS after a frame started %0d cycles after BIST was written", cycles));
        clear_irq(FRAME_DONE | BIST_REFUSED);
        repeat (8) begin
          reg_read(STATUS, value);
          check(value[3:1] != 3'd7 && !value[9],
                $sformatf("STATUS %08h after a frame started %0d cycles after BIST was written", value, cycles));
        end
        expect_reg(IRQ_STATUS, 0, $sformatf("IRQ_STATUS after a frame started %0d cycles after BIST was written", cycles));
        expect_reg(BIST_STATUS, 32'h6,
                   $sformatf("BIST_STATUS after a frame started %0d cycles after BIST was written", cycles));
        expect_reg(CONTACT_COUNT, POINT_COUNT,
                   $sformatf("CONTACT_COUNT after a frame started %0d cycles after BIST was written", cycles));
        reg_write(CTRL, 0);
        check_point_records($sformatf("frame started %0d cycles after BIST was written", cycles));
        outcomes = {outcomes, "r"};
      end else begin
        // run first, and the vsync edge used up
        check(value[3:1] == 3'd7 && value[9],
              $sformatf("STATUS %08h after BIST written %0d cycles before a vsync edge: neither a frame nor BIST",
                        value, cycles));
        expect_reg(IRQ_STATUS, 0, $sformatf("IRQ_STATUS in BIST written %0d cycles before a vsync edge", cycles));
        run_bist_wait($sformatf("BIST written %0d cycles before a vsync edge", cycles));
        expect_reg(IRQ_STATUS, BIST_DONE, $sformatf("IRQ_STATUS after BIST written %0d cycles before a vsync edge", cycles));
        clear_irq(BIST_DONE);
        wait_ready(50.0e3, $sformatf("engine ready after BIST written %0d cycles before a vsync edge", cycles));
        expect_no_frame(10.0e3, $sformatf("vsync edge %0d cycles after BIST was written", cycles));
        check(afe.frames_started == started, $sformatf("a frame started from a vsync edge %0d cycles after BIST", cycles));
        outcomes = {outcomes, "b"};
        loaded = 1'b0;
      end
    end
    $display("BIST written 0 to %0d cycles before a vsync edge: %s (r refused and the frame run, b BIST first)",
             BIST_START_SWEEP, outcomes);
    reg_write(CTRL, 0);
  endtask

  // BIST_STATUS and STATUS from a start just written: busy alone until the run ends, then a pass
  task automatic bist_wait_pending(input string what);
    logic [31:0] value;
    realtime deadline;
    reg_read(BIST_STATUS, value);
    check_value(value, 32'h1, {"BIST_STATUS right after BIST written ", what});
    reg_read(STATUS, value);
    check(value[9] == 1'b1, $sformatf("STATUS %08h right after BIST written %s", value, what));
    deadline = $realtime + 200.0e3;
    forever begin
      reg_read(BIST_STATUS, value);
      if (value[0] == 1'b0)
        break;
      check_value(value, 32'h1, {"BIST_STATUS in the run of BIST written ", what});
      if ($realtime > deadline)
        fail({"BIST never finished, written ", what});
    end
    check_value(value, 32'h6, {"BIST_STATUS after BIST written ", what});
  endtask

  // BIST started in the clear after SOFT_RESET.units and in the drain after a frame dropped by
  // SOFT_RESET.afe, each polled as the integration notes ask.
  task automatic test_bist_pending_status();
    reg_write(IRQ_ENABLE, FRAME_DROPPED | BIST_DONE);
    run_bist("BIST before the units reset");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after the first BIST");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after the first BIST");

    // BIST in the next SPI frame after an idle units reset, inside the sinogram clear
    reg_write(SOFT_RESET, 1);
    reg_write(BIST, 1);
    bist_wait_pending("in the clear after a units reset");
    expect_reg(IRQ_STATUS, BIST_DONE, "IRQ_STATUS after BIST written in the clear after a units reset");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST written in the clear");

    // BIST right after a frame dropped in slot 1 by an AFE domain reset
    reg_write(CTRL, 1);
    start_frame(BASELINE, "frame dropped before BIST");
    wait_position(1, 1000, "frame dropped before BIST");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    reg_write(BIST, 1);
    bist_wait_pending("after a frame dropped by an AFE domain reset");
    expect_reg(IRQ_STATUS, FRAME_DROPPED | BIST_DONE, "IRQ_STATUS after BIST written after a dropped frame");
    clear_irq(FRAME_DROPPED | BIST_DONE);
    #2000.0;
    afe.settle();
    wait_ready(50.0e3, "engine ready after BIST written after a dropped frame");
    reg_write(CTRL, 0);
  endtask

  // The result of the last finished BIST run kept over soft resets with no run active, and a run cut
  // off by SOFT_RESET.units without done.
  task automatic test_bist_units_reset();
    logic [31:0] value;

    run_bist("BIST before the soft resets");
    clear_irq(BIST_DONE);
    wait_ready(50.0e3, "engine ready after BIST");
    reg_write(SOFT_RESET, 1);
    expect_reg(BIST_STATUS, 32'h6, "BIST_STATUS right after an idle units reset");
    wait_ready(50.0e3, "engine ready after an idle units reset");
    expect_reg(BIST_STATUS, 32'h6, "BIST_STATUS after the clear of an idle units reset");
    reg_write(SOFT_RESET, 2);
    expect_reg(BIST_STATUS, 32'h6, "BIST_STATUS after an idle AFE domain reset");
    wait_ready(50.0e3, "engine ready after an idle AFE domain reset");

    // a run cut off, then one that ends
    reg_write(BIST, 1);
    reg_read(BIST_STATUS, value);
    check(value[0] == 1'b1, $sformatf("BIST_STATUS after a BIST start reads %08h", value));
    reg_write(SOFT_RESET, 1);
    expect_reg(BIST_STATUS, 0, "BIST_STATUS after a units reset in BIST");
    wait_ready(50.0e3, "engine ready after a units reset in BIST");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after a units reset in BIST");
    run_bist("BIST after a run cut off");
    reg_write(SOFT_RESET, 1);
    expect_reg(BIST_STATUS, 32'h6, "BIST_STATUS after a units reset that follows a run");
  endtask

  // The drain and the clear after a frame dropped in slot 0 by SOFT_RESET.afe, timed by vsync edges just
  // before and just after the engine is ready (interface specification, Resets).
  task automatic test_afe_drop_ready();
    int started;
    realtime deadline;
    reg_write(IRQ_ENABLE, FRAME_DROPPED);
    reg_write(CTRL, 1);

    start_frame(BASELINE, "frame dropped before a vsync at clk edge 579");
    wait_position(0, 300, "frame dropped before a vsync at clk edge 579");
    afe.next_set = BASELINE;
    started = afe.frames_started;
    vsync_after_afe_reset(579);
    expect_no_frame(20.0e3, "vsync before clk edge 580 after a drop by an AFE domain reset");
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset in slot 0, vsync before clk edge 580");

    start_frame(BASELINE, "frame dropped before a vsync at clk edge 586");
    wait_position(0, 300, "frame dropped before a vsync at clk edge 586");
    afe.next_set = BASELINE;
    started = afe.frames_started;
    vsync_after_afe_reset(586);
    deadline = $realtime + 20.0e3;
    while (afe.frames_started == started) begin
      if ($realtime > deadline)
        fail("no frame from a vsync after clk edge 586 after a drop by an AFE domain reset");
      #50.0;
    end
    expect_reg(IRQ_STATUS, FRAME_DROPPED, "IRQ_STATUS in the frame started 586 cycles after an AFE domain reset");
    clear_irq(FRAME_DROPPED);
    wait_position(0, 300, "frame started 586 cycles after an AFE domain reset");
    afe.abort();
    reg_write(SOFT_RESET, 2);
    expect_drop(FRAME_DROPPED, 50.0e3, "AFE domain reset in the frame started 586 cycles after one");
    reg_write(CTRL, 0);
  endtask

  // Tests that may also follow the first test of a run (+then=NAME,NAME), each from a chip reset
  task automatic run_added_test(input string test);
    case (test)
      "afe_reset_late": test_afe_reset_late();
      "bist_frame_start": test_bist_frame_start();
      "bist_pending_status": test_bist_pending_status();
      "bist_units_reset": test_bist_units_reset();
      "afe_drop_ready": test_afe_drop_ready();
      default: fail({"unknown test ", test});
    endcase
  endtask

  task automatic run_further_tests(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        afe.settle();
        afe.lag = 0;
        afe.next_set = BASELINE;
        afe.next_bins = DEFAULT_BINS;
        reset_chip();
        run_added_test(names.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  // Test selection
  initial begin
    string test;
    string further;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_tables();
    power_up();
    reset_chip();
    case (test)
      "workload": test_workload();
      "soft_units": test_soft_units();
      "soft_afe": test_soft_afe();
      "bist_afe_errors": test_bist_afe_errors();
      "registers": test_registers();
      "reset_spi": test_reset_spi();
      "idle": test_idle();
      "test_entry": test_test_entry();
      default: run_added_test(test);
    endcase
    if ($value$plusargs("then=%s", further))
      run_further_tests(further);
    check_outputs_defined("at the end");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
