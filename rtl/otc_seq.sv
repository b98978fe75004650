// Frame sequencer, unit clock enables and sinogram clear
//
// We start a frame on a vsync edge once the sinogram is clear and the AFE side
// is idle, then step the units through slot, readout, filter, backprojection and
// peak phases with one-cycle start and done pulses. A unit's clock enable rises
// a few cycles ahead of its start pulse and falls a few cycles after its done
// pulse. A dropped frame lets a running unit finish, drains the sample FIFO and
// clears the sinogram before the engine returns to idle.
module otc_seq #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // settings from u_regs
  input  logic               run,
  input  logic [39:0]        cfg_bins,
  input  logic [10:0]        cfg_track_limit,
  input  logic [3:0]         cfg_track_shift,
  input  logic [3:0]         cfg_image_shift,
  input  logic [7:0]         cfg_peak_threshold,
  input  logic [4:0]         cfg_pen_size,
  input  logic               soft_afe,

  // held frame configuration
  output logic [39:0]        frame_bins,
  output logic [10:0]        frame_track_limit,
  output logic [3:0]         frame_track_shift,
  output logic [3:0]         frame_image_shift,
  output logic [7:0]         frame_peak_threshold,
  output logic [4:0]         frame_pen_size,

  // vsync pad and AFE domain, synchronized here
  input  logic               vsync,
  output logic               frame_run,
  input  logic               afe_busy,
  input  logic               afe_error,
  input  logic               fifo_empty,

  // lock-in
  output logic               lockin_enable,
  input  logic               slot_done,
  output logic               readout_done,

  // path processor
  output logic               pathproc_start,
  output logic [2:0]         pathproc_slot,
  input  logic               pathproc_done,

  // reconstruction
  output logic               recon_start,
  input  logic               filter_done,
  input  logic               recon_done,

  // peak finder
  output logic               peak_start,
  input  logic               peak_done,

  // memory BIST
  input  logic               bist_request,
  output logic               bist_refused,
  output logic               bist_active,
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,

  // host windows
  input  logic               window_request,
  output logic               engine_stopped,

  // sinogram clear
  output logic [3:0]         sino_men,
  output logic [3:0]         sino_wen,
  output logic [3:0][8:0]    sino_addr,
  output logic [3:0][31:0]   sino_wdata,

  // clock enables, one cycle ahead
  output logic               en_lockin,
  output logic               en_pathproc,
  output logic               en_recon,
  output logic               en_peak,
  output logic               en_mbist,
  output logic               en_iq,
  output logic               en_path,
  output logic               en_sino,
  output logic               en_image,

  // status and events
  output logic               frame_active,
  output logic [2:0]         phase,
  output logic [2:0]         slot,
  output logic               cleared,
  output logic               afe_busy_status,
  output logic               frame_done,
  output logic               frame_dropped,
  output logic               afe_error_event,
  output logic               vsync_overrun,
  output logic               bins_illegal,
  output logic [15:0]        frame_count,
  output logic [15:0]        readout_cycles
);


  import otc_pkg::*;

  // A start pulse comes four cycles after its clock enable is requested, an
  // enable falls four cycles after its last use, and a drain lasts at least 64
  // cycles so that a frame_run pulse too short for the AFE has settled first.
  localparam logic [5:0] LEAD_CYCLES = 6'd3;
  localparam logic [1:0] HOLD_CYCLES = 2'd3;
  localparam logic [5:0] DRAIN_CYCLES = 6'd63;
  localparam logic [8:0] LAST_WORD = 9'd511;
  localparam logic [2:0] LAST_SLOT = 3'd7;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_IDLE,
    S_START,
    S_SLOT,
    S_READ_LEAD,
    S_READ,
    S_RECON_LEAD,
    S_FILTER,
    S_BACKPROJECT,
    S_PEAK_LEAD,
    S_PEAK,
    S_DRAIN,
    S_BIST_LEAD,
    S_BIST
  } state_t;

  state_t state;
  state_t state_next;

  // synchronizers and edges
  logic vsync_sync;
  logic busy_sync;
  logic error_sync;
  logic vsync_prev;
  logic busy_prev;
  logic error_prev;
  logic vsync_rise;
  logic busy_fall;
  logic error_rise;

  otc_sync u_vsync_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (vsync),
    .q    (vsync_sync)
  );

  otc_sync u_busy_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (afe_busy),
    .q    (busy_sync)
  );

  otc_sync u_error_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (afe_error),
    .q    (error_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_prev <= 1'b0;
      busy_prev <= 1'b0;
      error_prev <= 1'b0;
    end else begin
      vsync_prev <= vsync_sync;
      busy_prev <= busy_sync;
      error_prev <= error_sync;
    end
  end

  assign vsync_rise = vsync_sync & ~vsync_prev;
  assign busy_fall = busy_prev & ~busy_sync;
  assign error_rise = error_sync & ~error_prev;

  // sinogram clear
  logic       clear_start;
  logic       clear_leading;
  logic [1:0] clear_lead;
  logic       clear_writing;
  logic [8:0] clear_addr;
  logic       clear_busy;
  logic       clear_done;

  // The clear engine leaves reset leading, so every reset release starts a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_leading <= 1'b1;
      clear_lead <= 2'd0;
      clear_writing <= 1'b0;
      clear_addr <= 9'd0;
    end else begin
      if (clear_start) begin
        clear_leading <= 1'b1;
        clear_lead <= 2'd0;
      end else if (clear_leading) begin
        clear_lead <= clear_lead + 2'd1;
        if (clear_lead == 2'd3) begin
          clear_leading <= 1'b0;
          clear_writing <= 1'b1;
        end
      end
      if (clear_writing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == LAST_WORD) begin
          clear_writing <= 1'b0;
        end
      end
    end
  end

  assign clear_busy = clear_leading | clear_writing;
  assign clear_done = clear_writing & (clear_addr == LAST_WORD);
  assign sino_men = {4{clear_writing}};
  assign sino_wen = {4{clear_writing}};
  assign sino_addr = {4{clear_addr}};
  assign sino_wdata = '0;

  // bin set legality
  // A legal set has eight distinct bins from 1 to 16, four odd and four even. Bins change only while
  // the engine is stopped, at least one SPI word before CTRL.run can start a frame, so a registered
  // check is current.
  logic       bins_distinct;
  logic       bins_in_range;
  logic [3:0] odd_count;
  logic       bins_legal;

  always_comb begin
    bins_distinct = 1'b1;
    bins_in_range = 1'b1;
    odd_count = 4'd0;
    for (int t = 0; t < 8; t++) begin
      if (cfg_bins[t * 5 +: 5] == 5'd0 || cfg_bins[t * 5 +: 5] > 5'd16) begin
        bins_in_range = 1'b0;
      end
      odd_count = odd_count + 4'(cfg_bins[t * 5]);
      for (int u = 0; u < 8; u++) begin
        if (u < t && cfg_bins[t * 5 +: 5] == cfg_bins[u * 5 +: 5]) begin
          bins_distinct = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_legal <= 1'b0;
    end else begin
      bins_legal <= bins_distinct && bins_in_range && odd_count == 4'd4;
    end
  end

  // frame state
  logic       frame_live;
  logic       capture_live;
  logic       all_slots;
  logic       pathproc_busy;
  logic       recon_busy;
  logic       peak_busy;
  logic       bist_pending;
  logic [5:0] wait_count;
  logic       lead_over;
  logic       drop;
  logic       start_ok;
  logic       frame_start;
  logic       start_refused;

  assign frame_live = (state == S_START)
                    | (state == S_SLOT)
                    | (state == S_READ_LEAD)
                    | (state == S_READ)
                    | (state == S_RECON_LEAD)
                    | (state == S_FILTER)
                    | (state == S_BACKPROJECT)
                    | (state == S_PEAK_LEAD)
                    | (state == S_PEAK);

  assign lead_over = (wait_count == LEAD_CYCLES);

  // An AFE reset after the last readout no longer touches the frame, so it only drops a frame in capture.
  assign capture_live = (state == S_START)
                      | (state == S_SLOT)
                      | (state == S_READ_LEAD)
                      | (state == S_READ);

  assign drop = (frame_live & error_rise) | (capture_live & (soft_afe | (busy_fall & ~all_slots)));

  assign start_ok = run & cleared & ~busy_sync & ~soft_afe & fifo_empty & ~bist_busy & vsync_rise;
  assign frame_start = (state == S_IDLE) & start_ok & ~bist_pending & bins_legal;
  assign start_refused = (state == S_IDLE) & start_ok & ~bist_pending & ~bins_legal;

  // next state
  always_comb begin
    state_next = state;
    clear_start = 1'b0;
    case (state)
      S_CLEAR: begin
        if (!clear_busy) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (bist_pending && !window_request) begin
          state_next = S_BIST_LEAD;
        end else if (frame_start) begin
          state_next = S_START;
        end
      end
      S_START: begin
        if (lead_over) begin
          state_next = S_SLOT;
        end
      end
      S_SLOT: begin
        if (slot_done) begin
          state_next = S_READ_LEAD;
        end
      end
      S_READ_LEAD: begin
        if (lead_over) begin
          state_next = S_READ;
        end
      end
      S_READ: begin
        if (pathproc_done && (slot == LAST_SLOT)) begin
          state_next = S_RECON_LEAD;
        end else if (pathproc_done) begin
          state_next = S_SLOT;
        end
      end
      S_RECON_LEAD: begin
        if (lead_over) begin
          state_next = S_FILTER;
        end
      end
      S_FILTER: begin
        if (filter_done) begin
          state_next = S_BACKPROJECT;
        end
      end
      S_BACKPROJECT: begin
        if (recon_done) begin
          state_next = S_PEAK_LEAD;
          clear_start = 1'b1;
        end
      end
      S_PEAK_LEAD: begin
        if (lead_over) begin
          state_next = S_PEAK;
        end
      end
      S_PEAK: begin
        if (!peak_busy && !clear_busy) begin
          state_next = S_IDLE;
        end
      end
      S_DRAIN: begin
        if (wait_count == DRAIN_CYCLES && !busy_sync && fifo_empty
            && !pathproc_busy && !recon_busy && !peak_busy && !clear_busy) begin
          state_next = S_CLEAR;
          clear_start = 1'b1;
        end
      end
      S_BIST_LEAD: begin
        if (lead_over) begin
          state_next = S_BIST;
        end
      end
      S_BIST: begin
        if (bist_done) begin
          state_next = S_CLEAR;
          clear_start = 1'b1;
        end
      end
      default: begin
        state_next = S_CLEAR;
        clear_start = 1'b1;
      end
    endcase
    if (drop) begin
      state_next = S_DRAIN;
      clear_start = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      wait_count <= 6'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= 6'd0;
      end else if (wait_count != DRAIN_CYCLES) begin
        wait_count <= wait_count + 6'd1;
      end
    end
  end

  // AFE reset after the last readout
  // The AFE side starts a frame on a rise of its synchronized frame_run, and its reset clears that
  // synchronizer. So once the AFE domain is reset late in a frame we hold frame_run low until the
  // frame ends, or the AFE side would take the level as a new start when its reset ends.
  logic afe_reset_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_reset_late <= 1'b0;
    end else if (soft_afe && frame_live) begin
      afe_reset_late <= 1'b1;
    end else if (!frame_live) begin
      afe_reset_late <= 1'b0;
    end
  end

  // unit control pulses and levels
  // All of them are zero while the engine stays in S_IDLE (S_READ never returns there directly), so we
  // load them only when the engine is or will be elsewhere, and synthesis gates their clock in idle.
  logic control_update;

  assign control_update = (state != S_IDLE) || (state_next != S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
      lockin_enable <= 1'b0;
      pathproc_start <= 1'b0;
      readout_done <= 1'b0;
      recon_start <= 1'b0;
      peak_start <= 1'b0;
      bist_start <= 1'b0;
    end else if (control_update) begin
      frame_run <= ((state_next == S_SLOT)
                  | (state_next == S_READ_LEAD)
                  | (state_next == S_READ)
                  | (state_next == S_RECON_LEAD)
                  | (state_next == S_FILTER)
                  | (state_next == S_BACKPROJECT)
                  | (state_next == S_PEAK_LEAD)
                  | (state_next == S_PEAK))
                 & ~soft_afe & ~afe_reset_late;
      lockin_enable <= (state_next == S_SLOT) | (state_next == S_READ_LEAD) | (state_next == S_READ);
      pathproc_start <= (state == S_READ_LEAD) & (state_next == S_READ);
      readout_done <= (state == S_READ) & (state_next != S_READ) & (state_next != S_DRAIN);
      recon_start <= (state == S_RECON_LEAD) & (state_next == S_FILTER);
      peak_start <= (state == S_PEAK_LEAD) & (state_next == S_PEAK);
      bist_start <= (state == S_BIST_LEAD) & (state_next == S_BIST);
    end
  end

  assign pathproc_slot = slot;

  // running units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pathproc_busy <= 1'b0;
      recon_busy <= 1'b0;
      peak_busy <= 1'b0;
    end else begin
      if (pathproc_done) begin
        pathproc_busy <= 1'b0;
      end else if ((state == S_READ_LEAD) && (state_next == S_READ)) begin
        pathproc_busy <= 1'b1;
      end
      if (recon_done) begin
        recon_busy <= 1'b0;
      end else if ((state == S_RECON_LEAD) && (state_next == S_FILTER)) begin
        recon_busy <= 1'b1;
      end
      if (peak_done) begin
        peak_busy <= 1'b0;
      end else if ((state == S_PEAK_LEAD) && (state_next == S_PEAK)) begin
        peak_busy <= 1'b1;
      end
    end
  end

  // BIST requests
  logic bist_accept;

  // A request during a clear or a drain waits, and runs once the engine is idle. One that meets a
  // frame start is refused like one during the frame.
  assign bist_accept = bist_request & ~frame_live & ~frame_start & (state != S_BIST_LEAD) & (state != S_BIST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= bist_request & ~bist_accept;
      if (state_next == S_BIST_LEAD) begin
        bist_pending <= 1'b0;
      end else if (bist_accept) begin
        bist_pending <= 1'b1;
      end
    end
  end

  // frame configuration, slot and cleared flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bins <= '0;
      frame_track_limit <= '0;
      frame_track_shift <= '0;
      frame_image_shift <= '0;
      frame_peak_threshold <= '0;
      frame_pen_size <= '0;
      slot <= 3'd0;
      all_slots <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if ((state == S_IDLE) && (state_next == S_START)) begin
        frame_bins <= cfg_bins;
        frame_track_limit <= cfg_track_limit;
        frame_track_shift <= cfg_track_shift;
        frame_image_shift <= cfg_image_shift;
        frame_peak_threshold <= cfg_peak_threshold;
        frame_pen_size <= cfg_pen_size;
        slot <= 3'd0;
        all_slots <= 1'b0;
      end else if ((state == S_READ) && (state_next == S_SLOT)) begin
        slot <= slot + 3'd1;
      end
      if ((state == S_SLOT) && slot_done && (slot == LAST_SLOT)) begin
        all_slots <= 1'b1;
      end
      if ((state_next == S_START) || bist_accept || bist_pending) begin
        cleared <= 1'b0;
      end else if (clear_done) begin
        cleared <= 1'b1;
      end
    end
  end

  // events, counters and status
  logic [15:0] readout_count;
  logic [15:0] readout_longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_dropped <= 1'b0;
      afe_error_event <= 1'b0;
      vsync_overrun <= 1'b0;
      bins_illegal <= 1'b0;
      frame_count <= 16'd0;
      readout_count <= 16'd0;
      readout_longest <= 16'd0;
      readout_cycles <= 16'd0;
      engine_stopped <= 1'b0;
    end else begin
      frame_done <= (state == S_PEAK) & (state_next == S_IDLE);
      frame_dropped <= drop;
      afe_error_event <= error_rise & (frame_live | (state == S_DRAIN));
      vsync_overrun <= vsync_rise & frame_live;
      bins_illegal <= start_refused;
      if ((state == S_PEAK) && (state_next == S_IDLE)) begin
        frame_count <= frame_count + 16'd1;
        readout_cycles <= readout_longest;
      end
      if ((state == S_READ_LEAD) && (state_next == S_READ)) begin
        readout_count <= 16'd0;
      end else if (pathproc_busy) begin
        readout_count <= readout_count + 16'd1;
      end
      if ((state == S_IDLE) && (state_next == S_START)) begin
        readout_longest <= 16'd0;
      end else if ((state == S_READ) && pathproc_done && (readout_count > readout_longest)) begin
        readout_longest <= readout_count;
      end
      engine_stopped <= ~run
                      & ((state == S_IDLE) | (state == S_CLEAR) | (state == S_DRAIN))
                      & ~bist_pending
                      & ~bist_busy
                      & ~pathproc_busy
                      & ~recon_busy
                      & ~peak_busy;
    end
  end

  assign frame_active = frame_live;
  assign afe_busy_status = busy_sync;
  assign bist_active = bist_pending | (state == S_BIST_LEAD) | (state == S_BIST);

  always_comb begin
    case (state)
      S_IDLE: phase = PHASE_IDLE;
      S_START: phase = PHASE_SLOT;
      S_SLOT: phase = PHASE_SLOT;
      S_READ_LEAD: phase = PHASE_READOUT;
      S_READ: phase = PHASE_READOUT;
      S_RECON_LEAD: phase = PHASE_FILTER;
      S_FILTER: phase = PHASE_FILTER;
      S_BACKPROJECT: phase = PHASE_BACKPROJECT;
      S_PEAK_LEAD: phase = PHASE_PEAK;
      S_PEAK: phase = PHASE_PEAK;
      S_BIST_LEAD: phase = PHASE_BIST;
      S_BIST: phase = PHASE_BIST;
      default: phase = PHASE_CLEAR;
    endcase
  end

  // clock enables
  logic want_lockin;
  logic want_pathproc;
  logic want_recon;
  logic want_peak;
  logic want_mbist;
  logic [8:0] want;
  logic [8:0] enable;
  logic [8:0][1:0] hold;
  logic enable_update;

  assign want_lockin = (state == S_START)
                     | (state == S_SLOT)
                     | (state == S_READ_LEAD)
                     | (state == S_READ)
                     | (state == S_DRAIN);
  assign want_pathproc = (state == S_READ_LEAD) | pathproc_busy;
  assign want_recon = (state == S_RECON_LEAD) | recon_busy;
  assign want_peak = (state == S_PEAK_LEAD) | peak_busy;
  assign want_mbist = (state == S_BIST_LEAD) | (state == S_BIST);

  // At 8 lanes the lanes read the I/Q memories too
  assign want[0] = want_lockin;
  assign want[1] = want_pathproc;
  assign want[2] = want_recon;
  assign want[3] = want_peak;
  assign want[4] = want_mbist;
  assign want[5] = want_lockin | want_pathproc | want_mbist | ((LANES == 8) & want_recon);
  assign want[6] = want_pathproc | want_mbist | window_request;
  assign want[7] = want_pathproc | want_recon | want_mbist | clear_busy;
  assign want[8] = want_recon | want_peak | want_mbist | window_request;

  // Enables and hold counts rest at zero while no unit is wanted, so we load all of them under one
  // common enable. The hold count stops at zero through its data path rather than a per-unit enable,
  // which keeps every bit on that one enable and lets synthesis gate the group with one clock gate.
  assign enable_update = (want != 9'd0) || (hold != '0) || (enable != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      hold <= '0;
    end else if (enable_update) begin
      for (int i = 0; i < 9; i++) begin
        enable[i] <= want[i] | (hold[i] != 2'd0);
        hold[i] <= want[i] ? HOLD_CYCLES : hold[i] - 2'(hold[i] != 2'd0);
      end
    end
  end

  assign en_lockin = enable[0];
  assign en_pathproc = enable[1];
  assign en_recon = enable[2];
  assign en_peak = enable[3];
  assign en_mbist = enable[4];
  assign en_iq = enable[5];
  assign en_path = enable[6];
  assign en_sino = enable[7];
  assign en_image = enable[8];

endmodule
