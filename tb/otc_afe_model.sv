`timescale 1ns/1ps
// AFE and panel model with emitter, sync and slot checks
module otc_afe_model (
  input  logic        afe_clk,
  input  logic        afe_conv,
  input  logic        afe_sync,
  input  logic [2:0]  emit_slot,
  input  logic [7:0]  emit_tone,
  output logic [11:0] afe_data,
  output logic        afe_valid,
  output logic        afe_first
);

  localparam int ROUNDS = 34;
  localparam int PAUSE = 4;
  localparam int ROUND_CYCLES = 260;
  localparam int ROUND_SAMPLES = ROUND_CYCLES - PAUSE;
  localparam int SLOT_SAMPLES = ROUNDS * ROUND_SAMPLES;
  localparam int SLOT_CYCLES = ROUNDS * ROUND_CYCLES;
  localparam int SLOT_PERIOD = SLOT_CYCLES + 290;
  localparam int FRAME_CYCLES = 8 * SLOT_PERIOD;
  localparam int LATENCY = 3;

  localparam int IDLE = 0;
  localparam int FRAME = 1;
  localparam int ABORT = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_MISPLACED_FIRST = 1;
  localparam int FAULT_MISSING = 2;
  localparam int FAULT_EXTRA = 3;

  localparam int PROBE = 4;
  localparam int PROBE_TOUCH = 5;

  // panel, amplitude line d * 64 + e
  logic [11:0] offset [64];
  logic [11:0] amplitude_baseline [4096];
  logic [11:0] amplitude_touch [4096];
  logic [11:0] amplitude_coupling [4096];
  logic [11:0] amplitude_corner [4096];

  // The probe panels carry their own offsets, so that a tone can reach full scale alone.
  logic [11:0] offset_probe [64];
  logic [11:0] amplitude_probe [4096];
  logic [11:0] amplitude_probe_touch [4096];

  // settings for the next frame and the running one
  int next_set = 0;
  int frame_set = 0;
  int next_bins [8] = '{1, 2, 4, 8, 9, 13, 15, 16};
  int frame_bins [8];

  // A conversion sees the emitter levels of the cycle that requests it (lag 0) or of the next one
  // (lag 1), the latest sampling instant that the interface allows.
  int lag = 0;

  // checker state
  logic checking = 1'b0;
  int mode = IDLE;
  int frame_cycle = 0;
  int frames_started = 0;
  int frames_completed = 0;
  int last_samples = 0;

  // fault injection, by sample of a slot
  int fault = FAULT_NONE;
  int fault_slot = 0;
  int fault_index = 0;
  int fault_count = 0;
  logic extra_pending = 1'b0;
  int stray_cycles = 0;
  int stray_phase = 0;

  // detector scan, the conversion waiting for its level, and the return pipeline
  int scan_index = 0;
  logic        held_valid = 1'b0;
  logic        held_first = 1'b0;
  int          held_detector = 0;
  int          held_group = 0;
  int          held_slot = -1;
  int          held_index = -1;
  logic        pipe_valid [LATENCY];
  logic        pipe_first [LATENCY];
  logic [11:0] pipe_data  [LATENCY];
  int          pipe_slot  [LATENCY];
  int          pipe_index [LATENCY];

  initial begin
    afe_data = '0;
    afe_valid = 1'b0;
    afe_first = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_first[i] = 1'b0;
      pipe_data[i] = '0;
      pipe_slot[i] = -1;
      pipe_index[i] = -1;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  function automatic logic level(input int bin, input int round);
    return ((bin * round) % ROUNDS) < (ROUNDS / 2);
  endfunction

  function automatic int gain(input int set, input int index);
    case (set)
      1: return int'(amplitude_touch[index]);
      2: return int'(amplitude_coupling[index]);
      3: return int'(amplitude_corner[index]);
      PROBE: return int'(amplitude_probe[index]);
      PROBE_TOUCH: return int'(amplitude_probe_touch[index]);
      default: return int'(amplitude_baseline[index]);
    endcase
  endfunction

  function automatic int bias(input int set, input int detector);
    return (set == PROBE || set == PROBE_TOUCH) ? int'(offset_probe[detector]) : int'(offset[detector]);
  endfunction

  // control from the testbench

  function automatic int position();
    return (mode == FRAME) ? frame_cycle : -1;
  endfunction

  task automatic abort();
    mode = ABORT;
  endtask

  task automatic settle();
    mode = IDLE;
    fault = FAULT_NONE;
    extra_pending = 1'b0;
  endtask

  task automatic inject(input int kind, input int slot, input int index, input int count);
    fault = kind;
    fault_slot = slot;
    fault_index = index;
    fault_count = count;
  endtask

  task automatic stray(input int cycles);
    stray_cycles = cycles;
    stray_phase = 0;
  endtask

  // expected outputs in cycle frame_cycle of a frame
  task automatic check_frame_cycle();
    int slot;
    int n;
    int round;
    int cycle;
    logic in_slot;
    logic conv_expected;
    logic sync_expected;
    logic [7:0] tone_expected;

    slot = frame_cycle / SLOT_PERIOD;
    n = frame_cycle % SLOT_PERIOD;
    in_slot = n < SLOT_CYCLES;
    round = n / ROUND_CYCLES;
    cycle = n % ROUND_CYCLES;
    conv_expected = in_slot && cycle >= PAUSE;
    sync_expected = in_slot && cycle == PAUSE;

    // Levels change in the second cycle of a pause or of the gap.
    for (int t = 0; t < 8; t++) begin
      if (in_slot && cycle >= 1)
        tone_expected[t] = level(frame_bins[t], round);
      else if (in_slot && round > 0)
        tone_expected[t] = level(frame_bins[t], round - 1);
      else if (n == SLOT_CYCLES)
        tone_expected[t] = level(frame_bins[t], ROUNDS - 1);
      else
        tone_expected[t] = 1'b0;
    end

    if (afe_conv !== conv_expected)
      fail($sformatf("afe_conv is %b in slot %0d cycle %0d (round %0d cycle %0d), expected %b", afe_conv, slot, n,
                     round, cycle, conv_expected));
    if (afe_sync !== sync_expected)
      fail($sformatf("afe_sync is %b in slot %0d cycle %0d (round %0d cycle %0d), expected %b", afe_sync, slot, n,
                     round, cycle, sync_expected));
    if (emit_slot !== slot[2:0])
      fail($sformatf("emit_slot is %0d in slot %0d cycle %0d", emit_slot, slot, n));
    if (emit_tone !== tone_expected)
      fail($sformatf("emit_tone is %02h in slot %0d cycle %0d (round %0d cycle %0d), expected %02h, bins %0d %0d %0d %0d %0d %0d %0d %0d",
                     emit_tone, slot, n, round, cycle, tone_expected, frame_bins[0], frame_bins[1], frame_bins[2],
                     frame_bins[3], frame_bins[4], frame_bins[5], frame_bins[6], frame_bins[7]));
  endtask

  // the held conversion, at the emitter levels now on the pins
  task automatic convert();
    int sample;
    sample = bias(frame_set, held_detector);
    for (int t = 0; t < 8; t++)
      if (emit_tone[t] === 1'b1)
        sample += gain(frame_set, held_detector * 64 + 8 * held_group + t);
    pipe_valid[0] = 1'b1;
    pipe_first[0] = held_first;
    pipe_data[0] = (sample > 4095) ? 12'd4095 : 12'(sample);
    pipe_slot[0] = held_slot;
    pipe_index[0] = held_index;
  endtask

  // One AFE cycle per falling edge: the outputs seen here were launched at the rising edge
  // before, and what we drive is taken by the chip at the next rising edge.
  always @(negedge afe_clk) begin
    logic        out_valid;
    logic        out_first;
    logic [11:0] out_data;
    int          out_slot;
    int          out_index;
    int          n;

    // Slot cycle 0 shows nothing, so a frame is first seen in its cycle 1, where every tone is high.
    if (checking && mode == IDLE) begin
      if (afe_conv !== 1'b0 || afe_sync !== 1'b0 || emit_slot !== 3'd0 || emit_tone !== 8'd0) begin
        frame_bins = next_bins;
        frame_set = next_set;
        frame_cycle = 1;
        mode = FRAME;
        frames_started++;
      end
    end

    if (checking && mode == FRAME)
      check_frame_cycle();

    // return stage
    out_valid = pipe_valid[LATENCY-1];
    out_first = pipe_first[LATENCY-1];
    out_data = pipe_data[LATENCY-1];
    out_slot = pipe_slot[LATENCY-1];
    out_index = pipe_index[LATENCY-1];
    for (int i = LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_first[i] = pipe_first[i-1];
      pipe_data[i] = pipe_data[i-1];
      pipe_slot[i] = pipe_slot[i-1];
      pipe_index[i] = pipe_index[i-1];
    end
    pipe_valid[0] = 1'b0;
    pipe_first[0] = 1'b0;
    pipe_data[0] = '0;
    pipe_slot[0] = -1;
    pipe_index[0] = -1;

    // With lag 1 the conversion requested in the last cycle takes its level now.
    if (lag != 0 && held_valid)
      convert();
    held_valid = 1'b0;

    // conversion requested in this cycle
    if (afe_conv === 1'b1) begin
      if (afe_sync === 1'b1)
        scan_index = 0;
      else
        scan_index = (scan_index + 1) % ROUND_SAMPLES;
      n = frame_cycle % SLOT_PERIOD;
      held_valid = 1'b1;
      held_first = (scan_index % 4) == 0;
      held_detector = scan_index / 4;
      held_group = int'(emit_slot);
      held_slot = (mode == IDLE) ? -1 : frame_cycle / SLOT_PERIOD;
      held_index = (mode == IDLE) ? -1 : (n / ROUND_CYCLES) * ROUND_SAMPLES + n % ROUND_CYCLES - PAUSE;
      if (lag == 0) begin
        convert();
        held_valid = 1'b0;
      end
    end

    // framing faults
    if (extra_pending && !out_valid) begin
      out_valid = 1'b1;
      out_first = 1'b1;
      out_data = 12'h123;
      extra_pending = 1'b0;
    end
    if (out_valid && fault != FAULT_NONE && out_slot == fault_slot) begin
      case (fault)
        FAULT_MISPLACED_FIRST:
          if (out_index == fault_index) begin
            out_first = !out_first;
            fault = FAULT_NONE;
            mode = ABORT;
          end
        FAULT_MISSING:
          if (out_index >= fault_index && out_index < fault_index + fault_count) begin
            out_valid = 1'b0;
            mode = ABORT;
            if (out_index == fault_index + fault_count - 1)
              fault = FAULT_NONE;
          end
        FAULT_EXTRA:
          if (out_index == SLOT_SAMPLES - 1) begin
            extra_pending = 1'b1;
            fault = FAULT_NONE;
            mode = ABORT;
          end
        default: ;
      endcase
    end
    if (stray_cycles > 0) begin
      out_valid = 1'b1;
      out_first = (stray_phase % 4) == 0;
      out_data = 12'hA5A;
      stray_phase++;
      stray_cycles--;
    end

    afe_valid <= out_valid;
    afe_first <= out_valid && out_first;
    afe_data <= out_valid ? out_data : 12'd0;

    if (mode == FRAME && out_valid && out_slot == 7 && out_index == SLOT_SAMPLES - 1)
      last_samples++;

    // frame end
    if (mode != IDLE)
      frame_cycle++;
    if (mode == FRAME && frame_cycle == FRAME_CYCLES) begin
      mode = IDLE;
      frames_completed++;
    end
  end

endmodule
