// Gap readout of one slot into the sinogram
module otc_pathproc (
  input  logic                       clk,
  input  logic                       rst_n,

  // control
  input  logic                       start,
  input  logic [2:0]                 slot,
  input  logic [10:0]                track_limit,
  input  logic [3:0]                 track_shift,
  output logic                       done,

  // frame bins and unmixing weights [g][j][k], k = 4 is WI
  input  logic [39:0]                frame_bins,
  input  logic [1:0][3:0][4:0][15:0] unmix_weights,

  // I/Q memories, index 0 u_iq_i, 1 u_iq_q
  output logic [1:0]                 iq_a_men,
  output logic [1:0]                 iq_a_wen,
  output logic [1:0][8:0]            iq_a_addr,
  output logic [1:0][31:0]           iq_a_wdata,
  input  logic [1:0][31:0]           iq_a_rdata,

  // path memories
  output logic [2:0]                 path_men,
  output logic [2:0]                 path_wen,
  output logic [2:0][8:0]            path_addr,
  output logic [2:0][63:0]           path_wdata,
  output logic [2:0][1:0]            path_wmask,
  input  logic [2:0][63:0]           path_rdata,

  // sinogram banks
  output logic [3:0]                 sino_men,
  output logic [3:0]                 sino_wen,
  output logic [3:0][8:0]            sino_addr,
  output logic [3:0][31:0]           sino_wdata,
  input  logic [3:0][31:0]           sino_rdata
);

  // We take the paths of a detector one tone group at a time, four paths a
  // group and one path every second cycle, reading I and Q of a path in one
  // cycle. Once the fourth path of a group is in, its Q values and its I sum
  // move to a hold stage, and a Booth tree adds three weighted products a cycle
  // to unmix one path in two cycles while the next group is read. Each
  // amplitude then goes through square, log2, baseline tracking and the
  // sinogram update.

  // Offsets from the I/Q read of a path
  //    0  read I and Q
  //    2  saturate
  //    3  collect Q, I sum
  //    4  hold the group (fourth path only)
  //   10  weights for Q0, Q1 and the low byte of WI
  //   11  products, weights for Q2, Q3 and the high byte of WI
  //   12  products, first sum
  //   13  second sum, read record
  //   14  amplitude
  //   15  square, record fields
  //   16  log2
  //   17  read sinogram, difference
  //   18  attenuation, baseline step
  //   19  new record, sum
  //   20  write record and sum

  // Path order
  // A path number n runs from 0 to 383 as rank c = n[8:3] of the detector
  // among the cross-edge detectors, group g = n[2] and position j = n[1:0].
  logic        reading;
  logic [2:0]  frame_slot;
  logic [8:0]  issue_number;
  logic [20:0] stage;
  logic        issue;

  assign issue = reading && !stage[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      frame_slot <= 3'd0;
      issue_number <= 9'd0;
    end else if (start) begin
      reading <= 1'b1;
      frame_slot <= slot;
      issue_number <= 9'd0;
    end else if (issue) begin
      issue_number <= issue_number + 9'd1;
      if (issue_number == 9'd383) begin
        reading <= 1'b0;
      end
    end
  end

  // Pipeline occupancy, one bit per offset
  // Paths follow each other two cycles apart, so the write of the last path
  // is the one with no path at offset 18 behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      done <= 1'b0;
    end else begin
      stage <= {stage[19:0], issue};
      done <= stage[20] && !stage[18];
    end
  end

  // Group tone lists
  // Group 0 holds the tones with an odd bin and group 1 those with an even
  // one, each in increasing tone order. Only the parity of a bin matters here.
  logic [7:0]  odd_bins;
  logic [23:0] tone_list;
  logic [31:0] unused_bins;

  function automatic logic [2:0] member(input logic [7:0] members, input logic [1:0] position);
    logic [2:0] count;
    member = 3'd0;
    count = 3'd0;
    for (int t = 0; t < 8; t++) begin
      if (members[t]) begin
        if (count == {1'b0, position}) begin
          member = 3'(t);
        end
        count = count + 3'd1;
      end
    end
  endfunction

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      odd_bins[t] = frame_bins[5 * t];
      unused_bins[4 * t +: 4] = frame_bins[5 * t + 1 +: 4];
    end
    for (int j = 0; j < 4; j++) begin
      tone_list[3 * j +: 3] = member(odd_bins, 2'(j));
      tone_list[12 + 3 * j +: 3] = member(~odd_bins, 2'(j));
    end
  end

  function automatic logic [2:0] tone_of(input logic [23:0] tones, input logic [2:0] place);
    tone_of = tones[3 * place +: 3];
  endfunction

  function automatic logic [11:0] path_of(input logic [2:0] slot_number, input logic [2:0] tone,
                                          input logic [5:0] rank);
    path_of = 12'(slot_number) * 12'd384 + 12'(tone) * 12'd48 + 12'(rank);
  endfunction

  // I and Q reads
  // The 16 detectors of the emitters' edge are skipped, so a rank from that
  // edge's first detector on maps 16 detectors further.
  logic [5:0] issue_rank;
  logic [5:0] issue_detector;
  logic [8:0] iq_entry;

  assign issue_rank = issue_number[8:3];
  assign issue_detector = issue_rank[5:4] >= frame_slot[2:1] ? issue_rank + 6'd16 : issue_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_entry <= 9'd0;
    end else if (issue) begin
      iq_entry <= {issue_detector, tone_of(tone_list, issue_number[2:0])};
    end
  end

  assign iq_a_men = {stage[0], stage[0]};
  assign iq_a_wen = 2'b00;
  assign iq_a_addr[0] = stage[0] ? iq_entry : 9'd0;
  assign iq_a_addr[1] = stage[0] ? iq_entry : 9'd0;
  assign iq_a_wdata = '0;

  // Saturation to +-(2^17 - 1)
  function automatic logic [17:0] clamp18(input logic [23:0] value);
    if (!value[23] && value[22:17] != 6'd0) begin
      clamp18 = 18'h1FFFF;
    end else if (value[23] && (value[22:17] != 6'h3F || value[16:0] == 17'd0)) begin
      clamp18 = 18'h20001;
    end else begin
      clamp18 = value[17:0];
    end
  endfunction

  // Group operands
  logic [17:0]      i_saturated;
  logic [3:0][17:0] q_collect;
  logic [19:0]      i_sum;
  logic [1:0]       collect_position;
  logic             group_ready;
  logic [1:0][9:0]  unused_fraction;

  assign unused_fraction = {iq_a_rdata[1][9:0], iq_a_rdata[0][9:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_saturated <= 18'd0;
      q_collect <= '0;
      i_sum <= 20'd0;
      collect_position <= 2'd0;
      group_ready <= 1'b0;
    end else begin
      if (stage[2]) begin
        i_saturated <= clamp18({{2{iq_a_rdata[0][31]}}, iq_a_rdata[0][31:10]});
        q_collect <= {clamp18({{2{iq_a_rdata[1][31]}}, iq_a_rdata[1][31:10]}), q_collect[3:1]};
      end
      if (start) begin
        collect_position <= 2'd0;
      end else if (stage[3]) begin
        collect_position <= collect_position + 2'd1;
      end
      if (stage[3]) begin
        i_sum <= (collect_position == 2'd0 ? 20'd0 : i_sum) + {{2{i_saturated[17]}}, i_saturated};
      end
      group_ready <= stage[3] && collect_position == 2'd3;
    end
  end

  // Hold stage
  // A path takes Q0, Q1 in its first product cycle and Q2, Q3 in its second,
  // so the two Q pairs swap every cycle. The next group loads in the second
  // product cycle of the last path of this one.
  logic [1:0][17:0] q_now;
  logic [1:0][17:0] q_next;
  logic [19:0]      sum_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_now <= '0;
      q_next <= '0;
      sum_hold <= 20'd0;
    end else if (group_ready) begin
      q_now <= q_collect[1:0];
      q_next <= q_collect[3:2];
      sum_hold <= i_sum;
    end else if (stage[11] || stage[12]) begin
      q_now <= q_next;
      q_next <= q_now;
    end
  end

  // Weights
  // WQ[g][j][k] and WI[g][j] (k = 4) start at bit 80 (4g + j) + 16k of the file.
  logic [639:0]     weight_file;
  logic [2:0]       weight_index;
  logic [1:0][15:0] q_weight;
  logic [8:0]       i_code;

  assign weight_file = unmix_weights;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_index <= 3'd0;
      q_weight <= '0;
      i_code <= 9'd0;
    end else begin
      if (start) begin
        weight_index <= 3'd0;
      end else if (stage[11]) begin
        weight_index <= weight_index + 3'd1;
      end
      if (stage[10]) begin
        q_weight[0] <= weight_file[80 * weight_index +: 16];
        q_weight[1] <= weight_file[80 * weight_index + 16 +: 16];
        i_code <= {weight_file[80 * weight_index + 64 +: 8], 1'b0};
      end else if (stage[11]) begin
        q_weight[0] <= weight_file[80 * weight_index + 32 +: 16];
        q_weight[1] <= weight_file[80 * weight_index + 48 +: 16];
        i_code <= weight_file[80 * weight_index + 71 +: 9];
      end
    end
  end

  // Products and sum
  // The tree leaves each cycle's products in carry-save form, and one adder
  // folds the two cycles of a path. WI times the I sum is split by bytes of WI
  // over the two cycles, the high byte with the I sum shifted up eight bits.
  // Every term and the sum fit 36 bits, since the saturated values stay within
  // +-(2^17 - 1).
  logic [27:0] i_operand;
  logic [35:0] tree_sum;
  logic [35:0] tree_carry;
  logic [35:0] partial_sum;
  logic [35:0] partial_carry;
  logic [35:0] amplitude_sum;

  assign i_operand = stage[12] ? {sum_hold, 8'd0} : {{8{sum_hold[19]}}, sum_hold};

  otc_unmix_tree u_tree (
    .q_weight (q_weight),
    .q_value  (q_now),
    .i_code   (i_code),
    .i_value  (i_operand),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= 36'd0;
      partial_carry <= 36'd0;
    end else if (stage[11] || stage[12]) begin
      partial_sum <= tree_sum;
      partial_carry <= tree_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_sum <= 36'd0;
    end else if (stage[12]) begin
      amplitude_sum <= partial_sum + partial_carry;
    end else if (stage[13]) begin
      amplitude_sum <= amplitude_sum + partial_sum + partial_carry;
    end
  end

  // Amplitude, square and log2
  logic [17:0] amplitude;
  logic [33:0] full_square;
  logic [33:0] power;
  logic [13:0] log_full;
  logic [13:0] log_value;
  logic [11:0] unused_sum;

  assign unused_sum = amplitude_sum[11:0];

  otc_square u_square (
    .value  (amplitude),
    .square (full_square)
  );

  otc_log2 u_log2 (
    .power     (power),
    .log_value (log_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= 18'd0;
      power <= 34'd0;
      log_value <= 14'd0;
    end else begin
      if (stage[14]) begin
        amplitude <= clamp18(amplitude_sum[35:12]);
      end
      if (stage[15]) begin
        power <= full_square;
      end
      if (stage[16]) begin
        log_value <= log_full;
      end
    end
  end

  // Path memory requests
  // The outputs of a macro are gated by its select, so a macro that we do not
  // access in a cycle sees zeros. Reads at offset 13 and writes at 20 of paths
  // two cycles apart never fall in one cycle.
  logic [8:0]  read_number;
  logic [8:0]  write_number;
  logic [11:0] read_path;
  logic [11:0] write_path;
  logic [2:0]  path_select;
  logic        path_write;
  logic [8:0]  path_word;
  logic [1:0]  path_mask;
  logic [31:0] path_record;
  logic        read_half;
  logic [1:0]  read_macro;
  logic        record_half;
  logic [1:0]  record_macro;
  logic [15:0] new_baseline;

  // Record pipeline
  logic [15:0] record_baseline;
  logic [10:0] record_bin;
  logic        record_valid;
  logic        record_enable;
  logic [15:0] update_baseline;
  logic [10:0] update_bin;
  logic        update_valid;
  logic        update_enable;

  // Tracking
  logic [17:0] difference;
  logic [9:0]  attenuation;
  logic [15:0] baseline_step;

  function automatic logic [2:0] macro_select(input logic [1:0] macro);
    macro_select = {macro == 2'd2, macro == 2'd1, macro == 2'd0};
  endfunction

  assign read_path = path_of(frame_slot, tone_of(tone_list, read_number[2:0]), read_number[8:3]);
  assign write_path = path_of(frame_slot, tone_of(tone_list, write_number[2:0]), write_number[8:3]);
  assign new_baseline = update_baseline - baseline_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_number <= 9'd0;
      write_number <= 9'd0;
      path_select <= 3'b000;
      path_write <= 1'b0;
      path_word <= 9'd0;
      path_mask <= 2'b00;
      path_record <= 32'd0;
      read_half <= 1'b0;
      read_macro <= 2'd0;
      record_half <= 1'b0;
      record_macro <= 2'd0;
    end else begin
      if (start) begin
        read_number <= 9'd0;
        write_number <= 9'd0;
      end
      if (stage[12]) begin
        path_select <= macro_select(read_path[11:10]);
        path_write <= 1'b0;
        path_word <= read_path[9:1];
        read_half <= read_path[0];
        read_macro <= read_path[11:10];
        read_number <= read_number + 9'd1;
      end else if (stage[19]) begin
        path_select <= macro_select(write_path[11:10]);
        path_write <= 1'b1;
        path_word <= write_path[9:1];
        path_mask <= write_path[0] ? 2'b10 : 2'b01;
        path_record <= {3'b000, update_enable, 1'b1, update_bin, new_baseline};
        write_number <= write_number + 9'd1;
      end else begin
        path_select <= 3'b000;
        path_write <= 1'b0;
      end
      if (stage[14]) begin
        record_half <= read_half;
        record_macro <= read_macro;
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      path_men[x] = path_select[x];
      path_wen[x] = path_select[x] && path_write;
      path_addr[x] = path_select[x] ? path_word : 9'd0;
      path_wmask[x] = path_wen[x] ? path_mask : 2'b00;
      path_wdata[x] = path_wen[x] ? {path_record, path_record} : 64'd0;
    end
  end

  // Record fields
  logic [63:0] record_word;
  logic [31:0] record_read;
  logic [2:0]  unused_record;

  assign record_word = record_macro == 2'd0 ? path_rdata[0] : record_macro == 2'd1 ? path_rdata[1] : path_rdata[2];

  assign record_read = record_half ? record_word[63:32] : record_word[31:0];
  assign unused_record = record_read[31:29];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_baseline <= 16'd0;
      record_bin <= 11'd0;
      record_valid <= 1'b0;
      record_enable <= 1'b0;
      update_baseline <= 16'd0;
      update_bin <= 11'd0;
      update_valid <= 1'b0;
      update_enable <= 1'b0;
    end else begin
      if (stage[15]) begin
        record_baseline <= record_read[15:0];
        record_bin <= record_read[26:16];
        record_valid <= record_read[27];
        record_enable <= record_read[28];
      end
      if (stage[17]) begin
        update_baseline <= record_baseline;
        update_bin <= record_bin;
        update_valid <= record_valid;
        update_enable <= record_enable;
      end
    end
  end

  // Difference, attenuation and baseline step
  logic [15:0] difference_shifted;
  logic        below_limit;

  assign difference_shifted = 16'($signed(difference) >>> track_shift);
  assign below_limit = $signed(difference) < $signed({7'd0, track_limit});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= 18'd0;
      attenuation <= 10'd0;
      baseline_step <= 16'd0;
    end else begin
      if (stage[17]) begin
        difference <= {2'b00, record_baseline} - {2'b00, log_value, 2'b00};
      end
      if (stage[18]) begin
        if (difference[17]) begin
          attenuation <= 10'd0;
        end else if (|difference[16:12]) begin
          attenuation <= 10'd1023;
        end else begin
          attenuation <= difference[11:2];
        end
        // A first measurement steps the baseline by the whole difference,
        // which lands it on the measurement itself.
        if (!update_valid) begin
          baseline_step <= difference[15:0];
        end else if (below_limit) begin
          baseline_step <= difference_shifted;
        end else begin
          baseline_step <= 16'd0;
        end
      end
    end
  end

  // Sinogram requests
  // A path reads its word at offset 17 and writes it at 20. The next path
  // reads at our offset 19, before our write, so we forward our sum to it when
  // both add into one bin. A path two or more behind reads at our offset 21 or
  // later and finds the sum in the memory. This holds whatever the tones,
  // groups and detectors of the two paths.
  logic [3:0]  sino_select;
  logic        sino_write;
  logic [8:0]  sino_word;
  logic [31:0] sino_sum;
  logic        previous_added;
  logic [10:0] previous_bin;
  logic        record_adds;
  logic        update_adds;
  logic [3:0]  read_bank;
  logic        forward;
  logic [31:0] sino_word_read;
  logic [31:0] sino_base;

  assign record_adds = record_valid && record_enable;
  assign update_adds = update_valid && update_enable;
  assign sino_base = forward ? sino_sum : sino_word_read;

  // The bank and the forwarding choice are registered a cycle early to keep
  // them off the path from the read data into the sum.
  always_comb begin
    sino_word_read = 32'd0;
    for (int b = 0; b < 4; b++) begin
      sino_word_read = sino_word_read | (sino_rdata[b] & {32{read_bank[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sino_select <= 4'b0000;
      sino_write <= 1'b0;
      sino_word <= 9'd0;
      sino_sum <= 32'd0;
      previous_added <= 1'b0;
      previous_bin <= 11'd0;
      read_bank <= 4'b0000;
      forward <= 1'b0;
    end else begin
      if (stage[16] && record_adds) begin
        sino_select <= 4'b0001 << record_bin[7:6];
        sino_write <= 1'b0;
        sino_word <= {record_bin[10:8], record_bin[5:0]};
      end else if (stage[19] && update_adds) begin
        sino_select <= 4'b0001 << update_bin[7:6];
        sino_write <= 1'b1;
        sino_word <= {update_bin[10:8], update_bin[5:0]};
        sino_sum <= sino_base + {22'd0, attenuation};
      end else begin
        sino_select <= 4'b0000;
        sino_write <= 1'b0;
      end
      if (stage[18]) begin
        read_bank <= 4'b0001 << update_bin[7:6];
        forward <= previous_added && previous_bin == update_bin;
      end
      if (start) begin
        previous_added <= 1'b0;
      end else if (stage[19]) begin
        previous_added <= update_adds;
        previous_bin <= update_bin;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sino_men[b] = sino_select[b];
      sino_wen[b] = sino_select[b] && sino_write;
      sino_addr[b] = sino_select[b] ? sino_word : 9'd0;
      sino_wdata[b] = sino_wen[b] ? sino_sum : 32'd0;
    end
  end

endmodule
