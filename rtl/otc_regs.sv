// Register file, interrupt and host memory windows
//
// Each SPI word arrives as a request toggle with held write, address and data. We take the address in
// the cycle after the synchronized toggle, decode and perform a register access in the next one, and
// return the answer toggle a cycle later with the read data already held. A window access raises
// window_request, makes one memory request three cycles later and keeps the request up for three
// cycles after it. Until we have seen spi_cs_n high after our own reset, requests are tracked but
// neither performed nor answered, so the rest of a frame cut by the reset is never decoded.
module otc_regs #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // SPI transactions from the spi_sck domain, synchronized here
  input  logic               spi_cs_n,
  input  logic               spi_request,
  input  logic               spi_write,
  input  logic [15:0]        spi_address,
  input  logic [31:0]        spi_wdata,
  output logic               spi_answer,
  output logic [31:0]        spi_rdata,

  // settings
  output logic               run,
  output logic [39:0]        cfg_bins,
  output logic [10:0]        cfg_track_limit,
  output logic [3:0]         cfg_track_shift,
  output logic [3:0]         cfg_image_shift,
  output logic [7:0]         cfg_peak_threshold,
  output logic [4:0]         cfg_pen_size,
  output logic               soft_units,
  output logic               soft_afe,
  output logic               bist_request,
  output logic [1:0][3:0][4:0][15:0] unmix_weights,

  // status and events from u_seq
  input  logic               frame_active,
  input  logic [2:0]         phase,
  input  logic [2:0]         slot,
  input  logic               cleared,
  input  logic               afe_busy,
  input  logic               frame_done,
  input  logic               frame_dropped,
  input  logic               afe_error_event,
  input  logic               vsync_overrun,
  input  logic               bist_refused,
  input  logic               bins_illegal,
  input  logic [15:0]        frame_count,
  input  logic [15:0]        readout_cycles,

  // memory BIST
  input  logic               bist_active,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [9:0]         bist_fail,

  // contact list from u_peak
  input  logic [9:0][31:0]   contacts,
  input  logic [3:0]         contact_count,
  input  logic [15:0]        contact_seq,

  // interrupt
  output logic               irq,

  // host windows
  output logic               window_request,
  input  logic               engine_stopped,
  output logic [2:0]         path_men,
  output logic [2:0]         path_wen,
  output logic [2:0][8:0]    path_addr,
  output logic [2:0][63:0]   path_wdata,
  output logic [2:0][1:0]    path_wmask,
  input  logic [2:0][63:0]   path_rdata,
  output logic               image_men,
  output logic               image_wen,
  output logic [8:0]         image_addr,
  output logic [63:0]        image_wdata,
  input  logic [63:0]        image_rdata
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_SOFT_RESET = 16'h0005;
  localparam logic [15:0] ADDRESS_TONE_BINS0 = 16'h0006;
  localparam logic [15:0] ADDRESS_TONE_BINS1 = 16'h0007;
  localparam logic [15:0] ADDRESS_TRACK = 16'h0008;
  localparam logic [15:0] ADDRESS_IMAGE = 16'h0009;
  localparam logic [15:0] ADDRESS_PEAK = 16'h000A;
  localparam logic [15:0] ADDRESS_BIST = 16'h000B;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h000D;
  localparam logic [15:0] ADDRESS_READOUT_CYCLES = 16'h000E;
  localparam logic [15:0] ADDRESS_CONTACT_SEQ = 16'h000F;
  localparam logic [15:0] ADDRESS_CONTACT_COUNT = 16'h0010;
  localparam logic [5:0] UNMIX_WORDS = 6'd40;

  localparam logic [31:0] ID_VALUE = {16'h07C1, 8'd2, 8'(LANES)};
  localparam logic [39:0] BINS_DEFAULT = {5'd16, 5'd15, 5'd13, 5'd9, 5'd8, 5'd4, 5'd2, 5'd1};

  // unmixing weights of the default bins
  // Word 20 g + 5 j + k holds WQ[g][j][k] for k up to 3 and WI[g][j] for k = 4.
  function automatic logic [79:0] weight_row(input shortint wq0, input shortint wq1, input shortint wq2,
                                             input shortint wq3, input shortint wi);
    weight_row = {wi, wq3, wq2, wq1, wq0};
  endfunction

  function automatic logic [639:0] weight_table();
    weight_table[0 +: 80] = weight_row(3990, -65, -1, 209, 338);
    weight_table[80 +: 80] = weight_row(-444, 4003, -55, -2, 291);
    weight_table[160 +: 80] = weight_row(-212, -447, 3997, -74, 291);
    weight_table[240 +: 80] = weight_row(-157, -231, -470, 3959, 338);
    weight_table[320 +: 80] = weight_row(3958, -470, -231, -157, 339);
    weight_table[400 +: 80] = weight_row(-74, 3996, -447, -213, 291);
    weight_table[480 +: 80] = weight_row(-3, -56, 4003, -444, 291);
    weight_table[560 +: 80] = weight_row(209, -1, -65, 3990, 339);
  endfunction

  localparam logic [639:0] UNMIX_DEFAULT = weight_table();

  // SPI synchronizers
  logic cs_high;
  logic request_level;

  otc_sync u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_high)
  );

  otc_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_request),
    .q    (request_level)
  );

  // access sequencer
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_ANSWER = 2'd2;
  localparam logic [1:0] STATE_WINDOW = 2'd3;

  logic [1:0]  state;
  logic        armed;
  logic        request_seen;
  logic        access_write;
  logic [15:0] access_address;
  logic [2:0]  step;
  logic        new_request;

  assign new_request = request_level != request_seen;

  // window decode
  // Path record p sits at 0x1000 + p in half p mod 2 of word p div 2, and the three macros hold 512
  // words each. Image word i div 2 holds window words i, half i mod 2.
  logic       path_hit;
  logic       image_hit;
  logic       window_hit;
  logic       high_half;
  logic [1:0] path_index;
  logic [8:0] word_address;

  assign path_hit = access_address[15:12] == 4'h1 && access_address[11:10] != 2'b11;
  assign image_hit = access_address[15:10] == 6'b001000 && !access_write;
  assign window_hit = path_hit || image_hit;
  assign high_half = access_address[0];
  assign path_index = access_address[11:10];
  assign word_address = access_address[9:1];

  logic decode;
  logic register_write;
  logic window_refused;
  logic window_go;
  logic window_access;
  logic window_capture;
  logic window_end;

  assign decode = state == STATE_DECODE;
  assign register_write = decode && access_write;
  assign window_refused = decode && window_hit && !engine_stopped;
  assign window_go = decode && window_hit && engine_stopped;
  assign window_access = state == STATE_WINDOW && step == 3'd2;
  assign window_capture = state == STATE_WINDOW && step == 3'd5;
  assign window_end = state == STATE_WINDOW && step == 3'd6;

  // bin and weight writes, taken only while the engine is stopped
  logic       bins_hit;
  logic       unmix_hit;
  logic [5:0] unmix_index;
  logic       config_refused;
  logic       unmix_write;

  assign bins_hit = access_address == ADDRESS_TONE_BINS0 || access_address == ADDRESS_TONE_BINS1;
  assign unmix_hit = access_address[15:6] == 10'h001 && access_address[5:0] < UNMIX_WORDS;
  assign unmix_index = access_address[5:0];
  assign config_refused = register_write && (bins_hit || unmix_hit) && !engine_stopped;
  assign unmix_write = register_write && unmix_hit && engine_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      armed <= 1'b0;
      request_seen <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'd0;
      step <= 3'd0;
    end else begin
      if (cs_high) begin
        armed <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (new_request) begin
            request_seen <= request_level;
          end
          if (new_request && armed) begin
            access_write <= spi_write;
            access_address <= spi_address;
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          step <= 3'd0;
          state <= window_go ? STATE_WINDOW : STATE_ANSWER;
        end
        STATE_ANSWER: begin
          state <= STATE_IDLE;
        end
        default: begin
          step <= step + 3'd1;
          if (window_end) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // answer to spi_sck
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_answer <= 1'b0;
    end else if (state == STATE_ANSWER || window_end) begin
      spi_answer <= !spi_answer;
    end
  end

  // settings registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      cfg_bins <= BINS_DEFAULT;
      cfg_track_limit <= 11'd128;
      cfg_track_shift <= 4'd3;
      cfg_image_shift <= 4'd4;
      cfg_peak_threshold <= 8'd32;
      cfg_pen_size <= 5'd6;
    end else if (register_write) begin
      case (access_address)
        ADDRESS_CTRL: begin
          run <= spi_wdata[0];
        end
        ADDRESS_TONE_BINS0: begin
          if (engine_stopped) begin
            cfg_bins[19:0] <= {spi_wdata[28:24], spi_wdata[20:16], spi_wdata[12:8], spi_wdata[4:0]};
          end
        end
        ADDRESS_TONE_BINS1: begin
          if (engine_stopped) begin
            cfg_bins[39:20] <= {spi_wdata[28:24], spi_wdata[20:16], spi_wdata[12:8], spi_wdata[4:0]};
          end
        end
        ADDRESS_TRACK: begin
          cfg_track_limit <= spi_wdata[10:0];
          cfg_track_shift <= spi_wdata[19:16];
        end
        ADDRESS_IMAGE: begin
          cfg_image_shift <= spi_wdata[3:0];
        end
        ADDRESS_PEAK: begin
          cfg_peak_threshold <= spi_wdata[7:0];
          cfg_pen_size <= spi_wdata[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // weight file
  // The gate registers its enable, so an accepted write opens it for the answer cycle after the decode.
  // Address and data still hold then, so the file loads from them directly and no other cycle ever
  // clocks it.
  logic              unmix_clk;
  logic [39:0][15:0] unmix_words;

  otc_clock_gate u_cg_unmix (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (unmix_write),
    .test_enable(scan_en),
    .gclk       (unmix_clk)
  );

  always_ff @(posedge unmix_clk or negedge rst_n) begin
    if (!rst_n) begin
      unmix_words <= UNMIX_DEFAULT;
    end else begin
      for (int i = 0; i < 40; i++) begin
        if (unmix_index == 6'(i)) begin
          unmix_words[i] <= spi_wdata[15:0];
        end
      end
    end
  end

  assign unmix_weights = unmix_words;

  // soft resets, held 16 cycles
  logic [3:0] soft_count;
  logic       soft_start;

  assign soft_start = register_write && access_address == ADDRESS_SOFT_RESET && spi_wdata[1:0] != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_units <= 1'b0;
      soft_afe <= 1'b0;
      soft_count <= 4'd0;
    end else if (soft_start) begin
      soft_units <= soft_units || spi_wdata[0];
      soft_afe <= soft_afe || spi_wdata[1];
      soft_count <= 4'd15;
    end else if (soft_count != 4'd0) begin
      soft_count <= soft_count - 4'd1;
    end else begin
      soft_units <= 1'b0;
      soft_afe <= 1'b0;
    end
  end

  // BIST start and completion
  // A run counts as busy from the accepted start, which may wait in u_seq for a clear or a drain. We
  // keep the last result here, since the units reset clears u_mbist.
  logic       bist_running;
  logic       bist_running_previous;
  logic       bist_ended;
  logic       bist_passed;
  logic [9:0] bist_failed;

  assign bist_running = bist_active | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_running_previous <= 1'b0;
      bist_ended <= 1'b0;
      bist_passed <= 1'b0;
      bist_failed <= 10'd0;
    end else begin
      bist_request <= register_write && access_address == ADDRESS_BIST && spi_wdata[0];
      bist_running_previous <= bist_running;
      if (bist_done) begin
        bist_ended <= 1'b1;
        bist_passed <= bist_pass;
        bist_failed <= bist_fail;
      end else if (bist_running && !bist_running_previous) begin
        bist_ended <= 1'b0;
        bist_passed <= 1'b0;
        bist_failed <= 10'd0;
      end
    end
  end

  // interrupt status and line
  logic [8:0] irq_status;
  logic [8:0] irq_enable;
  logic [8:0] irq_events;
  logic [8:0] irq_clear;

  // A units reset also resets u_seq, which then cannot report the frame it cuts off, so we flag it here.
  logic units_drop;

  assign units_drop = soft_start && spi_wdata[0] && frame_active;

  assign irq_events = {bins_illegal, config_refused, vsync_overrun, bist_refused, bist_done, window_refused,
                       afe_error_event, frame_dropped | units_drop, frame_done};
  assign irq_clear = register_write && access_address == ADDRESS_IRQ_STATUS ? spi_wdata[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 9'd0;
      irq_enable <= 9'd0;
      irq <= 1'b0;
    end else begin
      if (irq_events != 9'd0 || irq_clear != 9'd0) begin
        irq_status <= (irq_status & ~irq_clear) | irq_events;
      end
      if (register_write && access_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= spi_wdata[8:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // register read mux
  logic [31:0] register_value;
  logic [31:0] tone_word0;
  logic [31:0] tone_word1;

  assign tone_word0 = {3'd0, cfg_bins[19:15], 3'd0, cfg_bins[14:10], 3'd0, cfg_bins[9:5], 3'd0, cfg_bins[4:0]};
  assign tone_word1 = {3'd0, cfg_bins[39:35], 3'd0, cfg_bins[34:30], 3'd0, cfg_bins[29:25], 3'd0, cfg_bins[24:20]};

  logic        contact_hit;
  logic [3:0]  contact_index;
  logic [31:0] contact_word;

  assign contact_hit = access_address[15:4] == 12'h002 && access_address[3:0] < 4'd10;
  assign contact_index = access_address[3:0];
  assign contact_word = contacts[contact_index];

  always_comb begin
    register_value = 32'd0;
    case (access_address)
      ADDRESS_ID: begin
        register_value = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        register_value[0] = run;
      end
      ADDRESS_STATUS: begin
        register_value[9:0] = {bist_running, afe_busy, cleared, slot, phase, frame_active};
      end
      ADDRESS_IRQ_STATUS: begin
        register_value[8:0] = irq_status;
      end
      ADDRESS_IRQ_ENABLE: begin
        register_value[8:0] = irq_enable;
      end
      ADDRESS_SOFT_RESET: begin
        register_value[1:0] = {soft_afe, soft_units};
      end
      ADDRESS_TONE_BINS0: begin
        register_value = tone_word0;
      end
      ADDRESS_TONE_BINS1: begin
        register_value = tone_word1;
      end
      ADDRESS_TRACK: begin
        register_value[10:0] = cfg_track_limit;
        register_value[19:16] = cfg_track_shift;
      end
      ADDRESS_IMAGE: begin
        register_value[3:0] = cfg_image_shift;
      end
      ADDRESS_PEAK: begin
        register_value[7:0] = cfg_peak_threshold;
        register_value[12:8] = cfg_pen_size;
      end
      ADDRESS_BIST_STATUS: begin
        register_value[2:0] = {bist_passed, bist_ended, bist_running};
        register_value[25:16] = bist_failed;
      end
      ADDRESS_FRAME_COUNT: begin
        register_value[15:0] = frame_count;
      end
      ADDRESS_READOUT_CYCLES: begin
        register_value[15:0] = readout_cycles;
      end
      ADDRESS_CONTACT_SEQ: begin
        register_value[15:0] = contact_seq;
      end
      ADDRESS_CONTACT_COUNT: begin
        register_value[3:0] = contact_count;
      end
      default: begin
        if (contact_hit) begin
          register_value = contact_word;
        end else if (unmix_hit) begin
          register_value[15:0] = unmix_words[unmix_index];
        end
      end
    endcase
  end

  // read data to spi_sck
  logic [63:0] path_line;
  logic [31:0] path_word;
  logic [31:0] image_word;

  assign path_line = path_rdata[path_index];
  assign path_word = high_half ? path_line[63:32] : path_line[31:0];
  assign image_word = high_half ? image_rdata[63:32] : image_rdata[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= 32'd0;
    end else if (decode && !access_write) begin
      spi_rdata <= window_hit ? 32'd0 : register_value;
    end else if (window_capture && !access_write) begin
      spi_rdata <= image_hit ? image_word : path_word;
    end
  end

  // window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request <= 1'b0;
    end else if (window_go) begin
      window_request <= 1'b1;
    end else if (window_end) begin
      window_request <= 1'b0;
    end
  end

  // Every request output is zero outside the one access cycle, since otc_chip ORs the users' requests.
  // They are zero already outside STATE_WINDOW, so we load them only there and synthesis gates them.
  logic [8:0]  path_address;
  logic [1:0]  path_mask;
  logic [31:0] path_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_men <= 3'd0;
      path_wen <= 3'd0;
      path_address <= 9'd0;
      path_mask <= 2'd0;
      path_data <= 32'd0;
      image_men <= 1'b0;
      image_addr <= 9'd0;
    end else if (state == STATE_WINDOW) begin
      if (window_access) begin
        path_men <= path_hit ? 3'(1 << path_index) : 3'd0;
        path_wen <= path_hit && access_write ? 3'(1 << path_index) : 3'd0;
        path_address <= path_hit ? word_address : 9'd0;
        path_mask <= path_hit && access_write ? {high_half, !high_half} : 2'd0;
        path_data <= path_hit && access_write ? spi_wdata : 32'd0;
        image_men <= image_hit;
        image_addr <= image_hit ? word_address : 9'd0;
      end else begin
        path_men <= 3'd0;
        path_wen <= 3'd0;
        path_address <= 9'd0;
        path_mask <= 2'd0;
        path_data <= 32'd0;
        image_men <= 1'b0;
        image_addr <= 9'd0;
      end
    end
  end

  assign path_addr = {3{path_address}};
  assign path_wmask = {3{path_mask}};
  assign path_wdata = {6{path_data}};
  assign image_wen = 1'b0;
  assign image_wdata = 64'd0;

endmodule
