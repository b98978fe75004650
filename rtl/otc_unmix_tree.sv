// Carry-save sum of the three unmixing products of one cycle
module otc_unmix_tree (
  input  logic [1:0][15:0] q_weight,
  input  logic [1:0][17:0] q_value,
  input  logic [8:0]       i_code,
  input  logic [27:0]      i_value,
  output logic [35:0]      sum,
  output logic [35:0]      carry
);

  // Each weight is Booth coded in radix 4, eight rows for a Q weight and four
  // for a byte of WI (i_code holds the byte with the bit below it). A row keeps
  // its sign bit inverted and one constant takes back the sign weights, so no
  // row is sign extended. A Dadda tree of full and half adders then brings the
  // columns, up to 22 bits high, down to two bits in seven levels. Sums wrap at
  // 36 bits, which holds every result.
  localparam int HEIGHT = 32;
  localparam int LEVELS = 7;

  function automatic int width_of(input int product);
    width_of = product == 2 ? 28 : 18;
  endfunction

  function automatic int digits_of(input int product);
    digits_of = product == 2 ? 4 : 8;
  endfunction

  function automatic logic [35:0] sign_constant();
    sign_constant = 36'd0;
    for (int product = 0; product < 3; product++) begin
      for (int i = 0; i < digits_of(product); i++) begin
        sign_constant = sign_constant - (36'd1 << (width_of(product) + 2 * i));
      end
    end
  endfunction

  function automatic int target_of(input int level);
    target_of = 2;
    for (int l = level; l < LEVELS - 1; l++) begin
      target_of = target_of * 3 / 2;
    end
  endfunction

  localparam logic [35:0] SIGN_CONSTANT = sign_constant();

  logic [HEIGHT-1:0] column [36];
  logic [HEIGHT-1:0] next_column [36];
  int                count [36];
  int                next_count [36];
  int                target;
  int                height;
  int                used;
  logic [16:0]       code;
  logic [17:0]       q_operand;
  logic [28:0]       value;
  logic              one;
  logic              two;
  logic              negative;
  logic [28:0]       pick;
  logic [28:0]       row;
  logic              a;
  logic              b;
  logic              c;
  logic              half;

  always_comb begin
    for (int k = 0; k < 36; k++) begin
      column[k] = '0;
      count[k] = 0;
    end

    // Booth rows
    for (int k = 0; k < 36; k++) begin
      if (SIGN_CONSTANT[k]) begin
        column[k][count[k]] = 1'b1;
        count[k] = count[k] + 1;
      end
    end
    for (int product = 0; product < 3; product++) begin
      q_operand = q_value[product[0]];
      if (product == 2) begin
        code = {8'd0, i_code};
        value = {i_value[27], i_value};
      end else begin
        code = {q_weight[product[0]], 1'b0};
        value = {{11{q_operand[17]}}, q_operand};
      end
      for (int i = 0; i < digits_of(product); i++) begin
        one = code[2 * i + 1] ^ code[2 * i];
        two = (code[2 * i + 2] && !code[2 * i + 1] && !code[2 * i]) || (!code[2 * i + 2] && code[2 * i + 1] && code[2 * i]);
        negative = code[2 * i + 2];
        pick = (one ? value : two ? {value[27:0], 1'b0} : 29'd0) ^ {29{negative}};
        row = pick;
        row[width_of(product)] = !pick[width_of(product)];
        for (int k = 0; k <= width_of(product); k++) begin
          column[2 * i + k][count[2 * i + k]] = row[k];
          count[2 * i + k] = count[2 * i + k] + 1;
        end
        column[2 * i][count[2 * i]] = negative;
        count[2 * i] = count[2 * i] + 1;
      end
    end

    // Column adders
    // Carries of a level land in the next column of the same level's output,
    // so they count toward that column's target.
    for (int level = 0; level < LEVELS; level++) begin
      target = target_of(level);
      for (int k = 0; k < 36; k++) begin
        next_column[k] = '0;
        next_count[k] = 0;
      end
      for (int k = 0; k < 36; k++) begin
        height = count[k] + next_count[k];
        used = 0;
        while (height > target) begin
          a = column[k][used];
          b = column[k][used + 1];
          if (height - target >= 2) begin
            c = column[k][used + 2];
            used = used + 3;
            height = height - 2;
          end else begin
            c = 1'b0;
            used = used + 2;
            height = height - 1;
          end
          half = a ^ b;
          next_column[k][next_count[k]] = half ^ c;
          next_count[k] = next_count[k] + 1;
          if (k < 35) begin
            next_column[k + 1][next_count[k + 1]] = (a && b) || (half && c);
            next_count[k + 1] = next_count[k + 1] + 1;
          end
        end
        next_column[k] = next_column[k] | ((column[k] >> used) << next_count[k]);
        next_count[k] = next_count[k] + count[k] - used;
      end
      for (int k = 0; k < 36; k++) begin
        column[k] = next_column[k];
        count[k] = next_count[k];
      end
    end

    for (int k = 0; k < 36; k++) begin
      sum[k] = column[k][0];
      carry[k] = column[k][1];
    end
  end

endmodule
