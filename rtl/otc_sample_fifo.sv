// Sample FIFO from afe_clk to clk
//
// Sixteen words in flops, written in afe_clk and read through a first-word fall-through mux in clk.
// Each side keeps a binary pointer for its address and a registered Gray copy that crosses to the other
// side bit by bit through otc_sync. A push while full and a pop while empty are ignored.
module otc_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [12:0] wdata,
  output logic        full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        pop,
  output logic [12:0] rdata,
  output logic        empty
);

  logic [15:0][12:0] words;
  logic [4:0]        write_binary;
  logic [4:0]        write_gray;
  logic [4:0]        write_gray_synced;
  logic [4:0]        read_binary;
  logic [4:0]        read_gray;
  logic [4:0]        read_gray_synced;

  // write side
  logic       write;
  logic [4:0] write_next;

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write = push && !full;
  assign write_next = write_binary + 5'(write);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      words <= '0;
    end else if (write) begin
      words[write_binary[3:0]] <= wdata;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_gray_sync
    otc_sync u_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_synced[i])
    );
  end

  // read side
  logic       read;
  logic [4:0] read_next;

  assign empty = read_gray == write_gray_synced;
  assign read = pop && !empty;
  assign read_next = read_binary + 5'(read);
  assign rdata = words[read_binary[3:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (read) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_write_gray_sync
    otc_sync u_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_synced[i])
    );
  end

endmodule
