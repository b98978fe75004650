// AFE slot sequencer, emitter drive and sample capture
//
// A rising edge of the synchronized frame_run loads the frame's tone bins and starts eight slots of 34
// rounds, each followed by a gap of 290 cycles. A round opens with a pause of four cycles without
// conversions, in whose second cycle the emitters take their level for the round, and then converts
// its 256 samples. The sequencer runs one cycle ahead of the pad flops, so every AFE and emitter output
// leaves straight from a flop. While a slot's capture window is open we count its samples, check the
// burst framing and push them into the FIFO. A framing error, a push into a full FIFO or a fall of
// frame_run sends us back to idle at once.
module otc_afe_if (
  input  logic        afe_clk,
  input  logic        afe_rst_n,

  // AFE and emitter pads
  input  logic [11:0] afe_data,
  input  logic        afe_valid,
  input  logic        afe_first,
  output logic        afe_conv,
  output logic        afe_sync,
  output logic [2:0]  emit_slot,
  output logic [7:0]  emit_tone,

  // frame control from u_seq, clk domain
  input  logic        frame_run,
  input  logic [39:0] frame_bins,

  // status to clk domain
  output logic        afe_busy,
  output logic        afe_error,

  // sample FIFO write side
  output logic        fifo_push,
  output logic [12:0] fifo_wdata,
  input  logic        fifo_full
);

  import otc_pkg::*;

  localparam logic [8:0] ROUND_LAST = 9'(ROUND_CYCLES - 1);
  localparam logic [8:0] GAP_LAST = 9'(GAP_CYCLES - 1);
  localparam logic [8:0] PAUSE_LAST = 9'(PAUSE_CYCLES - 1);
  localparam logic [5:0] LAST_ROUND = 6'(ROUNDS - 1);
  localparam logic [6:0] PHASE_WRAP = 7'(ROUNDS);
  localparam logic [5:0] PHASE_HALF = 6'(ROUNDS / 2);
  localparam logic [13:0] SAMPLES = 14'(SLOT_SAMPLES);

  // frame run from clk
  logic run;
  logic run_previous;

  otc_sync u_run_sync (
    .clk  (afe_clk),
    .rst_n(afe_rst_n),
    .d    (frame_run),
    .q    (run)
  );

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      run_previous <= 1'b0;
    end else begin
      run_previous <= run;
    end
  end

  // sequencer position, one cycle ahead of the pads
  // In a slot, cycle counts the cycles of the round; in the gap, those of the gap.
  logic        active;
  logic        in_gap;
  logic [2:0]  slot;
  logic [5:0]  round;
  logic [8:0]  cycle;
  logic        start;
  logic        stop;
  logic        running;
  logic        round_last;
  logic        slot_last;
  logic        gap_last;
  logic        frame_last;

  assign start = run && !run_previous && !active;
  assign running = active && !stop;
  assign round_last = !in_gap && cycle == ROUND_LAST;
  assign slot_last = round_last && round == LAST_ROUND;
  assign gap_last = in_gap && cycle == GAP_LAST;
  assign frame_last = gap_last && slot == 3'(SLOTS - 1);

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      active <= 1'b0;
      in_gap <= 1'b0;
      slot <= 3'd0;
      round <= 6'd0;
      cycle <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      in_gap <= 1'b0;
      slot <= 3'd0;
      round <= 6'd0;
      cycle <= 9'd0;
    end else if (active) begin
      if (stop || frame_last) begin
        active <= 1'b0;
      end

      if (round_last || gap_last) begin
        cycle <= 9'd0;
      end else begin
        cycle <= cycle + 9'd1;
      end

      if (slot_last) begin
        round <= 6'd0;
      end else if (round_last) begin
        round <= round + 6'd1;
      end

      if (slot_last) begin
        in_gap <= 1'b1;
      end else if (gap_last) begin
        in_gap <= 1'b0;
        slot <= slot + 3'd1;
      end
    end
  end

  // tone bins, taken at frame start
  logic [7:0][4:0] tone_bins;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      tone_bins <= '0;
    end else if (start) begin
      tone_bins <= frame_bins;
    end
  end

  // round phases and emitter levels
  // Each tone's phase (k * r) mod 34 steps on the first cycle of round r, so it is valid from the
  // pause's second cycle at the pads until the first cycle of the next round. The pad flops load
  // every cycle and take no enable, which keeps a clock gate out of the output timing.
  logic [7:0][5:0] tone_phase;
  logic            phase_step;
  logic            level_shown;

  assign phase_step = active && !in_gap && cycle == 9'd0;
  assign level_shown = in_gap ? (cycle == 9'd0) : (cycle != 9'd0 || round != 6'd0);

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic [6:0] sum;

    assign sum = {1'b0, tone_phase[t]} + {2'b00, tone_bins[t]};

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
      if (!afe_rst_n) begin
        tone_phase[t] <= 6'd0;
      end else if (phase_step) begin
        if (round == 6'd0) begin
          tone_phase[t] <= 6'd0;
        end else if (sum >= PHASE_WRAP) begin
          tone_phase[t] <= 6'(sum - PHASE_WRAP);
        end else begin
          tone_phase[t] <= sum[5:0];
        end
      end
    end

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
      if (!afe_rst_n) begin
        emit_tone[t] <= 1'b0;
      end else begin
        emit_tone[t] <= running && level_shown && tone_phase[t] < PHASE_HALF;
      end
    end
  end

  // pad outputs and capture window
  // The window flags are registered with the pads, so they cover the same cycles as the slot and gap
  // that the AFE sees.
  logic window;
  logic window_last;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      afe_conv <= 1'b0;
      afe_sync <= 1'b0;
      emit_slot <= 3'd0;
      window <= 1'b0;
      window_last <= 1'b0;
    end else begin
      afe_conv <= running && !in_gap && cycle > PAUSE_LAST;
      afe_sync <= running && !in_gap && cycle == 9'(PAUSE_CYCLES);
      emit_slot <= running ? slot : 3'd0;
      window <= running;
      window_last <= running && gap_last;
    end
  end

  // sample input registers
  logic        sample_valid;
  logic        sample_first;
  logic [11:0] sample_data;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_data <= 12'd0;
    end else begin
      sample_valid <= afe_valid;
      sample_first <= afe_first;
      sample_data <= afe_data;
    end
  end

  // framing checks
  logic        take;
  logic [13:0] count;
  logic [13:0] count_next;
  logic        misplaced;
  logic        extra;
  logic        missing;
  logic        overflow;
  logic        framing_error;
  logic        accept;

  assign take = window && sample_valid;
  assign count_next = count + 14'(take);
  assign misplaced = take && (sample_first != (count[1:0] == 2'd0));
  assign extra = take && count == SAMPLES;
  assign missing = window_last && count_next != SAMPLES;
  assign overflow = fifo_push && fifo_full;
  assign framing_error = misplaced || extra || missing || overflow;
  assign stop = !run || framing_error;
  assign accept = take && !stop;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      count <= 14'd0;
    end else if (start || window_last) begin
      count <= 14'd0;
    end else if (take) begin
      count <= count_next;
    end
  end

  // FIFO write
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      fifo_push <= 1'b0;
      fifo_wdata <= 13'd0;
    end else begin
      fifo_push <= accept;
      if (accept) begin
        fifo_wdata <= {sample_first, sample_data};
      end
    end
  end

  // busy and error levels
  // Busy falls one cycle after the last push and after an error rises, so that clk sees the write
  // pointer and the error before it sees busy fall.
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      afe_busy <= 1'b0;
      afe_error <= 1'b0;
    end else begin
      afe_busy <= start || running || fifo_push || (run && framing_error);
      if (start) begin
        afe_error <= 1'b0;
      end else if (run && framing_error) begin
        afe_error <= 1'b1;
      end
    end
  end

endmodule
