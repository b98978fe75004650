// Read-ahead of an SPI read, against the interface specification's section on the SPI frame
//
// A host reads WORDS words from ADDRESS at 20 MHz; a responder in a 116 MHz clk domain answers each
// request toggle of otc_spi with the word {16'hA5A5, address}. The bench checks the words that the host
// samples and that the addresses fetched are ADDRESS to LAST, in order, each once. LAST comes from
// the case file: the specification has a read that ends after word n also read address + n + 1 and
// address + n + 2.
`timescale 1ns / 1ps
module otc_spi_readahead_tb;
  localparam real SCK_NS = 50.0;
  localparam real CLK_NS = 8.62;

  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        rst_n = 1'b1;
  logic        clk = 1'b0;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        answer = 1'b0;
  logic [31:0] rdata = 32'd0;

  otc_spi u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .request  (request),
    .write    (write),
    .address  (address),
    .wdata    (wdata),
    .answer   (answer),
    .rdata    (rdata)
  );

  always #(CLK_NS / 2) clk = !clk;

  // responder in the clk domain: two-stage synchronizer, answer four cycles after the toggle
  logic [1:0]  request_sync = 2'b00;
  logic        request_seen = 1'b0;
  logic [15:0] fetched [$];
  always @(posedge clk) begin
    request_sync <= {request_sync[0], request};
    if (request_sync[1] != request_seen) begin
      request_seen <= request_sync[1];
      fetched.push_back(address);
      repeat (4) @(posedge clk);
      rdata <= {16'hA5A5, address};
      answer <= !answer;
    end
  end

  integer      words;
  integer      first;
  integer      last;
  integer      errors = 0;
  logic [31:0] sampled [$];

  task automatic send_bit(input logic value);
    spi_mosi = value;
    #(SCK_NS / 2) spi_sck = 1'b1;
    #(SCK_NS / 2) spi_sck = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("ADDRESS=%h", first) || !$value$plusargs("WORDS=%d", words)
        || !$value$plusargs("LAST=%h", last)) begin
      $display("FAIL missing ADDRESS, WORDS or LAST");
      $finish;
    end
    // A falling edge of the reset, with spi_cs_n low so that the frame reset falls too: the flops
    // reset asynchronously.
    #5 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    spi_cs_n = 1'b1;
    #100 spi_cs_n = 1'b0;
    #25;
    for (int i = 7; i >= 0; i--) send_bit(8'h03 >> i);
    for (int i = 15; i >= 0; i--) send_bit(first[i]);
    for (int i = 0; i < 8; i++) send_bit(1'b0);
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      for (int i = 31; i >= 0; i--) begin
        spi_mosi = 1'b0;
        #(SCK_NS / 2) spi_sck = 1'b1;
        word[i] = spi_miso;
        #(SCK_NS / 2) spi_sck = 1'b0;
      end
      sampled.push_back(word);
    end
    #25 spi_cs_n = 1'b1;
    #2000;

    for (int w = 0; w < words; w++) begin
      if (sampled[w] !== {16'hA5A5, 16'(first + w)}) begin
        $display("FAIL word %0d read %h, not %h", w, sampled[w], {16'hA5A5, 16'(first + w)});
        errors++;
      end
    end
    if (fetched.size() != last - first + 1) begin
      $display("FAIL %0d addresses fetched, %0h to %0h expected", fetched.size(), first, last);
      errors++;
    end
    foreach (fetched[i]) begin
      $display("fetched %h", fetched[i]);
      if (fetched[i] !== 16'(first + i)) begin
        $display("FAIL fetch %0d at %h, not %h", i, fetched[i], 16'(first + i));
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS %0d-word read from %h fetched %h to %h", words, first[15:0], first[15:0], last[15:0]);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end
endmodule
