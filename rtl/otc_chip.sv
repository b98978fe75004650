// Hematite-OTC chip with its pad ring
module otc_chip #(
  parameter int LANES = 2
) (
  // west
  input  logic [11:0] afe_data,
  input  logic        afe_clk,
  input  logic        afe_valid,
  input  logic        afe_first,

  // north
  output wire         afe_sync,
  output wire         afe_conv,
  output wire  [2:0]  emit_slot,
  output wire  [7:0]  emit_tone,

  // east
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vsync,

  // south
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  [3:0]  scan_out
);

  // Outputs are nets because the pad cells drive them through an inout pin.

  // core side of the pads
  logic [11:0] afe_data_core;
  logic        afe_clk_core;
  logic        afe_valid_core;
  logic        afe_first_core;
  logic        afe_sync_core;
  logic        afe_conv_core;
  logic [2:0]  emit_slot_core;
  logic [7:0]  emit_tone_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        vsync_core;
  logic        test_mode_core;
  logic        scan_en_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  scan_in_core;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  scan_out_core;

  // Pad instances are named u_pad_<port>[_<bit>] for signals and
  // u_pad_<supply>_<edge>[_<n>] for supplies, n counting from the edge's start.
  // The supply pads have no signal pins and join the rings in the flow. We keep
  // them and the scan_in pads, whose core side is unused until scan insertion. The
  // kit's pad models declare pad as inout, which Verilator takes for a driver
  // of our inputs, so we waive that check over the ring.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // west pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  sg13g2_IOPadIn u_pad_afe_data_11 (.pad(afe_data[11]), .p2c(afe_data_core[11]));
  sg13g2_IOPadIn u_pad_afe_data_10 (.pad(afe_data[10]), .p2c(afe_data_core[10]));
  sg13g2_IOPadIn u_pad_afe_data_9 (.pad(afe_data[9]), .p2c(afe_data_core[9]));
  sg13g2_IOPadIn u_pad_afe_data_8 (.pad(afe_data[8]), .p2c(afe_data_core[8]));
  sg13g2_IOPadIn u_pad_afe_data_7 (.pad(afe_data[7]), .p2c(afe_data_core[7]));
  sg13g2_IOPadIn u_pad_afe_data_6 (.pad(afe_data[6]), .p2c(afe_data_core[6]));
  sg13g2_IOPadIn u_pad_afe_clk (.pad(afe_clk), .p2c(afe_clk_core));
  sg13g2_IOPadIn u_pad_afe_valid (.pad(afe_valid), .p2c(afe_valid_core));
  sg13g2_IOPadIn u_pad_afe_first (.pad(afe_first), .p2c(afe_first_core));
  sg13g2_IOPadIn u_pad_afe_data_5 (.pad(afe_data[5]), .p2c(afe_data_core[5]));
  sg13g2_IOPadIn u_pad_afe_data_4 (.pad(afe_data[4]), .p2c(afe_data_core[4]));
  sg13g2_IOPadIn u_pad_afe_data_3 (.pad(afe_data[3]), .p2c(afe_data_core[3]));
  sg13g2_IOPadIn u_pad_afe_data_2 (.pad(afe_data[2]), .p2c(afe_data_core[2]));
  sg13g2_IOPadIn u_pad_afe_data_1 (.pad(afe_data[1]), .p2c(afe_data_core[1]));
  sg13g2_IOPadIn u_pad_afe_data_0 (.pad(afe_data[0]), .p2c(afe_data_core[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // north pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  sg13g2_IOPadOut30mA u_pad_afe_sync (.pad(afe_sync), .c2p(afe_sync_core));
  sg13g2_IOPadOut30mA u_pad_afe_conv (.pad(afe_conv), .c2p(afe_conv_core));
  sg13g2_IOPadOut30mA u_pad_emit_slot_2 (.pad(emit_slot[2]), .c2p(emit_slot_core[2]));
  sg13g2_IOPadOut30mA u_pad_emit_slot_1 (.pad(emit_slot[1]), .c2p(emit_slot_core[1]));
  sg13g2_IOPadOut30mA u_pad_emit_slot_0 (.pad(emit_slot[0]), .c2p(emit_slot_core[0]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_7 (.pad(emit_tone[7]), .c2p(emit_tone_core[7]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_6 (.pad(emit_tone[6]), .c2p(emit_tone_core[6]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_5 (.pad(emit_tone[5]), .c2p(emit_tone_core[5]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_4 (.pad(emit_tone[4]), .c2p(emit_tone_core[4]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_3 (.pad(emit_tone[3]), .c2p(emit_tone_core[3]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_2 (.pad(emit_tone[2]), .c2p(emit_tone_core[2]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_1 (.pad(emit_tone[1]), .c2p(emit_tone_core[1]));
  sg13g2_IOPadOut30mA u_pad_emit_tone_0 (.pad(emit_tone[0]), .c2p(emit_tone_core[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // east pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_vsync (.pad(vsync), .p2c(vsync_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // south pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // The flow stitches the scan chains onto scan_in and gates scan_out with scan_en
  assign scan_out_core = 4'b0;

  // clock roots
  logic afe_clk_root;
  logic spi_sck_root;

  otc_clock_mux u_afe_clk_mux (
    .clk_func (afe_clk_core),
    .clk_test (clk_core),
    .test_mode(test_mode_core),
    .clk_out  (afe_clk_root)
  );

  otc_clock_mux u_spi_sck_mux (
    .clk_func (spi_sck_core),
    .clk_test (clk_core),
    .test_mode(test_mode_core),
    .clk_out  (spi_sck_root)
  );

  // reset synchronizers
  logic soft_units;
  logic soft_afe;
  logic units_rst_req_n;
  logic afe_rst_req_n;
  logic fifo_rst_req_n;
  logic clk_rst_n;
  logic units_rst_n;
  logic afe_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;

  assign units_rst_req_n = rst_n_core & ~soft_units;
  assign afe_rst_req_n = rst_n_core & ~soft_afe;
  assign fifo_rst_req_n = rst_n_core & ~(soft_units | soft_afe);

  otc_reset_sync u_clk_rst (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .test_rst_n(rst_n_core),
    .rst_n_out (clk_rst_n)
  );

  otc_reset_sync u_units_rst (
    .clk       (clk_core),
    .rst_n     (units_rst_req_n),
    .test_mode (test_mode_core),
    .test_rst_n(rst_n_core),
    .rst_n_out (units_rst_n)
  );

  otc_reset_sync u_afe_rst (
    .clk       (afe_clk_root),
    .rst_n     (afe_rst_req_n),
    .test_mode (test_mode_core),
    .test_rst_n(rst_n_core),
    .rst_n_out (afe_rst_n)
  );

  otc_reset_sync u_fifo_wr_rst (
    .clk       (afe_clk_root),
    .rst_n     (fifo_rst_req_n),
    .test_mode (test_mode_core),
    .test_rst_n(rst_n_core),
    .rst_n_out (fifo_wr_rst_n)
  );

  otc_reset_sync u_fifo_rd_rst (
    .clk       (clk_core),
    .rst_n     (fifo_rst_req_n),
    .test_mode (test_mode_core),
    .test_rst_n(rst_n_core),
    .rst_n_out (fifo_rd_rst_n)
  );

  // root clock gates
  logic en_lockin;
  logic en_pathproc;
  logic en_recon;
  logic en_peak;
  logic en_mbist;
  logic en_iq;
  logic en_path;
  logic en_sino;
  logic en_image;
  logic clk_lockin;
  logic clk_pathproc;
  logic clk_recon;
  logic clk_peak;
  logic clk_mbist;
  logic clk_iq;
  logic clk_path;
  logic clk_sino;
  logic clk_image;

  otc_clock_gate u_cg_lockin (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_lockin),
    .test_enable(scan_en_core),
    .gclk       (clk_lockin)
  );

  otc_clock_gate u_cg_pathproc (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_pathproc),
    .test_enable(scan_en_core),
    .gclk       (clk_pathproc)
  );

  otc_clock_gate u_cg_recon (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_recon),
    .test_enable(scan_en_core),
    .gclk       (clk_recon)
  );

  otc_clock_gate u_cg_peak (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_peak),
    .test_enable(scan_en_core),
    .gclk       (clk_peak)
  );

  otc_clock_gate u_cg_mbist (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_mbist),
    .test_enable(scan_en_core),
    .gclk       (clk_mbist)
  );

  otc_clock_gate u_cg_iq (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_iq),
    .test_enable(scan_en_core),
    .gclk       (clk_iq)
  );

  otc_clock_gate u_cg_path (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_path),
    .test_enable(scan_en_core),
    .gclk       (clk_path)
  );

  otc_clock_gate u_cg_sino (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_sino),
    .test_enable(scan_en_core),
    .gclk       (clk_sino)
  );

  otc_clock_gate u_cg_image (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .enable     (en_image),
    .test_enable(scan_en_core),
    .gclk       (clk_image)
  );

  // I/Q requests, lock-in, path processor and lanes
  logic [1:0]       lockin_iq_a_men;
  logic [1:0]       lockin_iq_a_wen;
  logic [1:0][8:0]  lockin_iq_a_addr;
  logic [1:0][31:0] lockin_iq_a_wdata;
  logic [1:0]       lockin_iq_b_men;
  logic [1:0]       lockin_iq_b_wen;
  logic [1:0][8:0]  lockin_iq_b_addr;
  logic [1:0][31:0] lockin_iq_b_wdata;
  logic [1:0]       pathproc_iq_a_men;
  logic [1:0]       pathproc_iq_a_wen;
  logic [1:0][8:0]  pathproc_iq_a_addr;
  logic [1:0][31:0] pathproc_iq_a_wdata;
  logic [1:0]       recon_iq_a_men;
  logic [1:0]       recon_iq_a_wen;
  logic [1:0][8:0]  recon_iq_a_addr;
  logic [1:0][31:0] recon_iq_a_wdata;
  logic [1:0]       recon_iq_b_men;
  logic [1:0]       recon_iq_b_wen;
  logic [1:0][8:0]  recon_iq_b_addr;
  logic [1:0][31:0] recon_iq_b_wdata;
  logic [1:0]       iq_a_men;
  logic [1:0]       iq_a_wen;
  logic [1:0][8:0]  iq_a_addr;
  logic [1:0][31:0] iq_a_wdata;
  logic [1:0]       iq_b_men;
  logic [1:0]       iq_b_wen;
  logic [1:0][8:0]  iq_b_addr;
  logic [1:0][31:0] iq_b_wdata;
  logic [1:0][31:0] iq_a_rdata;
  logic [1:0][31:0] iq_b_rdata;

  assign iq_a_men = lockin_iq_a_men | pathproc_iq_a_men | recon_iq_a_men;
  assign iq_a_wen = lockin_iq_a_wen | pathproc_iq_a_wen | recon_iq_a_wen;
  assign iq_a_addr = lockin_iq_a_addr | pathproc_iq_a_addr | recon_iq_a_addr;
  assign iq_a_wdata = lockin_iq_a_wdata | pathproc_iq_a_wdata | recon_iq_a_wdata;
  assign iq_b_men = lockin_iq_b_men | recon_iq_b_men;
  assign iq_b_wen = lockin_iq_b_wen | recon_iq_b_wen;
  assign iq_b_addr = lockin_iq_b_addr | recon_iq_b_addr;
  assign iq_b_wdata = lockin_iq_b_wdata | recon_iq_b_wdata;

  // path requests, path processor and host window
  logic [2:0]       pathproc_path_men;
  logic [2:0]       pathproc_path_wen;
  logic [2:0][8:0]  pathproc_path_addr;
  logic [2:0][63:0] pathproc_path_wdata;
  logic [2:0][1:0]  pathproc_path_wmask;
  logic [2:0]       regs_path_men;
  logic [2:0]       regs_path_wen;
  logic [2:0][8:0]  regs_path_addr;
  logic [2:0][63:0] regs_path_wdata;
  logic [2:0][1:0]  regs_path_wmask;
  logic [2:0]       path_men;
  logic [2:0]       path_wen;
  logic [2:0][8:0]  path_addr;
  logic [2:0][63:0] path_wdata;
  logic [2:0][1:0]  path_wmask;
  logic [2:0][63:0] path_rdata;

  assign path_men = pathproc_path_men | regs_path_men;
  assign path_wen = pathproc_path_wen | regs_path_wen;
  assign path_addr = pathproc_path_addr | regs_path_addr;
  assign path_wdata = pathproc_path_wdata | regs_path_wdata;
  assign path_wmask = pathproc_path_wmask | regs_path_wmask;

  // sinogram requests, clear, path processor and reconstruction
  logic [3:0]       seq_sino_men;
  logic [3:0]       seq_sino_wen;
  logic [3:0][8:0]  seq_sino_addr;
  logic [3:0][31:0] seq_sino_wdata;
  logic [3:0]       pathproc_sino_men;
  logic [3:0]       pathproc_sino_wen;
  logic [3:0][8:0]  pathproc_sino_addr;
  logic [3:0][31:0] pathproc_sino_wdata;
  logic [3:0]       recon_sino_men;
  logic [3:0]       recon_sino_wen;
  logic [3:0][8:0]  recon_sino_addr;
  logic [3:0][31:0] recon_sino_wdata;
  logic [3:0]       sino_men;
  logic [3:0]       sino_wen;
  logic [3:0][8:0]  sino_addr;
  logic [3:0][31:0] sino_wdata;
  logic [3:0][31:0] sino_rdata;

  assign sino_men = seq_sino_men | pathproc_sino_men | recon_sino_men;
  assign sino_wen = seq_sino_wen | pathproc_sino_wen | recon_sino_wen;
  assign sino_addr = seq_sino_addr | pathproc_sino_addr | recon_sino_addr;
  assign sino_wdata = seq_sino_wdata | pathproc_sino_wdata | recon_sino_wdata;

  // image requests, lanes, peak finder and host window
  logic        recon_image_men;
  logic        recon_image_wen;
  logic [8:0]  recon_image_addr;
  logic [63:0] recon_image_wdata;
  logic        peak_image_men;
  logic        peak_image_wen;
  logic [8:0]  peak_image_addr;
  logic [63:0] peak_image_wdata;
  logic        regs_image_men;
  logic        regs_image_wen;
  logic [8:0]  regs_image_addr;
  logic [63:0] regs_image_wdata;
  logic        image_men;
  logic        image_wen;
  logic [8:0]  image_addr;
  logic [63:0] image_wdata;
  logic [63:0] image_rdata;

  assign image_men = recon_image_men | peak_image_men | regs_image_men;
  assign image_wen = recon_image_wen | peak_image_wen | regs_image_wen;
  assign image_addr = recon_image_addr | peak_image_addr | regs_image_addr;
  assign image_wdata = recon_image_wdata | peak_image_wdata | regs_image_wdata;

  // BIST ports
  logic       bist_en;
  logic       bist_a_men;
  logic       bist_a_wen;
  logic [8:0] bist_a_addr;
  logic       bist_a_data;
  logic       bist_b_men;
  logic [8:0] bist_b_addr;

  // I/Q memories
  otc_sram_2p u_iq_i (
    .clk        (clk_iq),
    .a_men      (iq_a_men[0]),
    .a_wen      (iq_a_wen[0]),
    .a_addr     (iq_a_addr[0]),
    .a_wdata    (iq_a_wdata[0]),
    .a_rdata    (iq_a_rdata[0]),
    .b_men      (iq_b_men[0]),
    .b_wen      (iq_b_wen[0]),
    .b_addr     (iq_b_addr[0]),
    .b_wdata    (iq_b_wdata[0]),
    .b_rdata    (iq_b_rdata[0]),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_addr(bist_a_addr),
    .bist_a_data(bist_a_data),
    .bist_b_men (bist_b_men),
    .bist_b_addr(bist_b_addr)
  );

  otc_sram_2p u_iq_q (
    .clk        (clk_iq),
    .a_men      (iq_a_men[1]),
    .a_wen      (iq_a_wen[1]),
    .a_addr     (iq_a_addr[1]),
    .a_wdata    (iq_a_wdata[1]),
    .a_rdata    (iq_a_rdata[1]),
    .b_men      (iq_b_men[1]),
    .b_wen      (iq_b_wen[1]),
    .b_addr     (iq_b_addr[1]),
    .b_wdata    (iq_b_wdata[1]),
    .b_rdata    (iq_b_rdata[1]),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_addr(bist_a_addr),
    .bist_a_data(bist_a_data),
    .bist_b_men (bist_b_men),
    .bist_b_addr(bist_b_addr)
  );

  // path memories
  otc_sram_1p #(
    .WIDTH(64)
  ) u_path0 (
    .clk      (clk_path),
    .men      (path_men[0]),
    .wen      (path_wen[0]),
    .addr     (path_addr[0]),
    .wdata    (path_wdata[0]),
    .wmask    (path_wmask[0]),
    .rdata    (path_rdata[0]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  otc_sram_1p #(
    .WIDTH(64)
  ) u_path1 (
    .clk      (clk_path),
    .men      (path_men[1]),
    .wen      (path_wen[1]),
    .addr     (path_addr[1]),
    .wdata    (path_wdata[1]),
    .wmask    (path_wmask[1]),
    .rdata    (path_rdata[1]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  otc_sram_1p #(
    .WIDTH(64)
  ) u_path2 (
    .clk      (clk_path),
    .men      (path_men[2]),
    .wen      (path_wen[2]),
    .addr     (path_addr[2]),
    .wdata    (path_wdata[2]),
    .wmask    (path_wmask[2]),
    .rdata    (path_rdata[2]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  // sinogram banks, always written whole
  otc_sram_1p #(
    .WIDTH(32)
  ) u_sino0 (
    .clk      (clk_sino),
    .men      (sino_men[0]),
    .wen      (sino_wen[0]),
    .addr     (sino_addr[0]),
    .wdata    (sino_wdata[0]),
    .wmask    (1'b1),
    .rdata    (sino_rdata[0]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  otc_sram_1p #(
    .WIDTH(32)
  ) u_sino1 (
    .clk      (clk_sino),
    .men      (sino_men[1]),
    .wen      (sino_wen[1]),
    .addr     (sino_addr[1]),
    .wdata    (sino_wdata[1]),
    .wmask    (1'b1),
    .rdata    (sino_rdata[1]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  otc_sram_1p #(
    .WIDTH(32)
  ) u_sino2 (
    .clk      (clk_sino),
    .men      (sino_men[2]),
    .wen      (sino_wen[2]),
    .addr     (sino_addr[2]),
    .wdata    (sino_wdata[2]),
    .wmask    (1'b1),
    .rdata    (sino_rdata[2]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  otc_sram_1p #(
    .WIDTH(32)
  ) u_sino3 (
    .clk      (clk_sino),
    .men      (sino_men[3]),
    .wen      (sino_wen[3]),
    .addr     (sino_addr[3]),
    .wdata    (sino_wdata[3]),
    .wmask    (1'b1),
    .rdata    (sino_rdata[3]),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  // image memory, always written whole
  otc_sram_1p #(
    .WIDTH(64)
  ) u_image (
    .clk      (clk_image),
    .men      (image_men),
    .wen      (image_wen),
    .addr     (image_addr),
    .wdata    (image_wdata),
    .wmask    (2'b11),
    .rdata    (image_rdata),
    .bist_en  (bist_en),
    .bist_men (bist_a_men),
    .bist_wen (bist_a_wen),
    .bist_addr(bist_a_addr),
    .bist_data(bist_a_data)
  );

  // AFE domain and sample FIFO
  logic        frame_run;
  logic [39:0] frame_bins;
  logic        afe_busy;
  logic        afe_error;
  logic        fifo_push;
  logic [12:0] fifo_wdata;
  logic        fifo_full;
  logic        fifo_pop;
  logic [12:0] fifo_rdata;
  logic        fifo_empty;

  otc_afe_if u_afe (
    .afe_clk   (afe_clk_root),
    .afe_rst_n (afe_rst_n),
    .afe_data  (afe_data_core),
    .afe_valid (afe_valid_core),
    .afe_first (afe_first_core),
    .afe_conv  (afe_conv_core),
    .afe_sync  (afe_sync_core),
    .emit_slot (emit_slot_core),
    .emit_tone (emit_tone_core),
    .frame_run (frame_run),
    .frame_bins(frame_bins),
    .afe_busy  (afe_busy),
    .afe_error (afe_error),
    .fifo_push (fifo_push),
    .fifo_wdata(fifo_wdata),
    .fifo_full (fifo_full)
  );

  otc_sample_fifo u_fifo (
    .wr_clk  (afe_clk_root),
    .wr_rst_n(fifo_wr_rst_n),
    .push    (fifo_push),
    .wdata   (fifo_wdata),
    .full    (fifo_full),
    .rd_clk  (clk_core),
    .rd_rst_n(fifo_rd_rst_n),
    .pop     (fifo_pop),
    .rdata   (fifo_rdata),
    .empty   (fifo_empty)
  );

  // lock-in
  logic lockin_enable;
  logic slot_done;
  logic readout_done;

  otc_lockin u_lockin (
    .clk         (clk_lockin),
    .rst_n       (units_rst_n),
    .enable      (lockin_enable),
    .frame_bins  (frame_bins),
    .slot_done   (slot_done),
    .readout_done(readout_done),
    .fifo_pop    (fifo_pop),
    .fifo_rdata  (fifo_rdata),
    .fifo_empty  (fifo_empty),
    .iq_a_men    (lockin_iq_a_men),
    .iq_a_wen    (lockin_iq_a_wen),
    .iq_a_addr   (lockin_iq_a_addr),
    .iq_a_wdata  (lockin_iq_a_wdata),
    .iq_b_men    (lockin_iq_b_men),
    .iq_b_wen    (lockin_iq_b_wen),
    .iq_b_addr   (lockin_iq_b_addr),
    .iq_b_wdata  (lockin_iq_b_wdata),
    .iq_a_rdata  (iq_a_rdata),
    .iq_b_rdata  (iq_b_rdata)
  );

  // path processor
  logic        pathproc_start;
  logic [2:0]  pathproc_slot;
  logic        pathproc_done;
  logic [10:0] frame_track_limit;
  logic [3:0]  frame_track_shift;
  logic [1:0][3:0][4:0][15:0] unmix_weights;

  otc_pathproc u_pathproc (
    .clk          (clk_pathproc),
    .rst_n        (units_rst_n),
    .start        (pathproc_start),
    .slot         (pathproc_slot),
    .track_limit  (frame_track_limit),
    .track_shift  (frame_track_shift),
    .frame_bins   (frame_bins),
    .unmix_weights(unmix_weights),
    .done         (pathproc_done),
    .iq_a_men     (pathproc_iq_a_men),
    .iq_a_wen     (pathproc_iq_a_wen),
    .iq_a_addr    (pathproc_iq_a_addr),
    .iq_a_wdata   (pathproc_iq_a_wdata),
    .iq_a_rdata   (iq_a_rdata),
    .path_men     (pathproc_path_men),
    .path_wen     (pathproc_path_wen),
    .path_addr    (pathproc_path_addr),
    .path_wdata   (pathproc_path_wdata),
    .path_wmask   (pathproc_path_wmask),
    .path_rdata   (path_rdata),
    .sino_men     (pathproc_sino_men),
    .sino_wen     (pathproc_sino_wen),
    .sino_addr    (pathproc_sino_addr),
    .sino_wdata   (pathproc_sino_wdata),
    .sino_rdata   (sino_rdata)
  );

  // ramp filter and backprojection
  logic       recon_start;
  logic [3:0] frame_image_shift;
  logic       filter_done;
  logic       recon_done;

  otc_recon #(
    .LANES(LANES)
  ) u_recon (
    .clk        (clk_recon),
    .rst_n      (units_rst_n),
    .start      (recon_start),
    .image_shift(frame_image_shift),
    .filter_done(filter_done),
    .done       (recon_done),
    .sino_men   (recon_sino_men),
    .sino_wen   (recon_sino_wen),
    .sino_addr  (recon_sino_addr),
    .sino_wdata (recon_sino_wdata),
    .sino_rdata (sino_rdata),
    .iq_a_men   (recon_iq_a_men),
    .iq_a_wen   (recon_iq_a_wen),
    .iq_a_addr  (recon_iq_a_addr),
    .iq_a_wdata (recon_iq_a_wdata),
    .iq_b_men   (recon_iq_b_men),
    .iq_b_wen   (recon_iq_b_wen),
    .iq_b_addr  (recon_iq_b_addr),
    .iq_b_wdata (recon_iq_b_wdata),
    .iq_a_rdata (iq_a_rdata),
    .iq_b_rdata (iq_b_rdata),
    .image_men  (recon_image_men),
    .image_wen  (recon_image_wen),
    .image_addr (recon_image_addr),
    .image_wdata(recon_image_wdata)
  );

  // peak finder
  logic             peak_start;
  logic [7:0]       frame_peak_threshold;
  logic [4:0]       frame_pen_size;
  logic             peak_done;
  logic [9:0][31:0] contacts;
  logic [3:0]       contact_count;
  logic [15:0]      contact_seq;

  otc_peak u_peak (
    .clk          (clk_peak),
    .rst_n        (units_rst_n),
    .start        (peak_start),
    .threshold    (frame_peak_threshold),
    .pen_size     (frame_pen_size),
    .done         (peak_done),
    .image_men    (peak_image_men),
    .image_wen    (peak_image_wen),
    .image_addr   (peak_image_addr),
    .image_wdata  (peak_image_wdata),
    .image_rdata  (image_rdata),
    .contacts     (contacts),
    .contact_count(contact_count),
    .contact_seq  (contact_seq)
  );

  // SPI slave
  logic        spi_request;
  logic        spi_write;
  logic [15:0] spi_address;
  logic [31:0] spi_wdata;
  logic        spi_answer;
  logic [31:0] spi_rdata;

  otc_spi u_spi (
    .spi_sck  (spi_sck_root),
    .spi_cs_n (spi_cs_n_core),
    .spi_mosi (spi_mosi_core),
    .spi_miso (spi_miso_core),
    .rst_n    (rst_n_core),
    .test_mode(test_mode_core),
    .request  (spi_request),
    .write    (spi_write),
    .address  (spi_address),
    .wdata    (spi_wdata),
    .answer   (spi_answer),
    .rdata    (spi_rdata)
  );

  // register file
  logic        run;
  logic [39:0] cfg_bins;
  logic [10:0] cfg_track_limit;
  logic [3:0]  cfg_track_shift;
  logic [3:0]  cfg_image_shift;
  logic [7:0]  cfg_peak_threshold;
  logic [4:0]  cfg_pen_size;
  logic        bist_request;
  logic        frame_active;
  logic [2:0]  phase;
  logic [2:0]  slot;
  logic        cleared;
  logic        afe_busy_status;
  logic        frame_done;
  logic        frame_dropped;
  logic        afe_error_event;
  logic        vsync_overrun;
  logic        bins_illegal;
  logic        bist_refused;
  logic [15:0] frame_count;
  logic [15:0] readout_cycles;
  logic        bist_active;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [9:0]  bist_fail;
  logic        window_request;
  logic        engine_stopped;

  otc_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en_core),
    .spi_cs_n          (spi_cs_n_core),
    .spi_request       (spi_request),
    .spi_write         (spi_write),
    .spi_address       (spi_address),
    .spi_wdata         (spi_wdata),
    .spi_answer        (spi_answer),
    .spi_rdata         (spi_rdata),
    .run               (run),
    .cfg_bins          (cfg_bins),
    .cfg_track_limit   (cfg_track_limit),
    .cfg_track_shift   (cfg_track_shift),
    .cfg_image_shift   (cfg_image_shift),
    .cfg_peak_threshold(cfg_peak_threshold),
    .cfg_pen_size      (cfg_pen_size),
    .soft_units        (soft_units),
    .soft_afe          (soft_afe),
    .bist_request      (bist_request),
    .unmix_weights     (unmix_weights),
    .frame_active      (frame_active),
    .phase             (phase),
    .slot              (slot),
    .cleared           (cleared),
    .afe_busy          (afe_busy_status),
    .frame_done        (frame_done),
    .frame_dropped     (frame_dropped),
    .afe_error_event   (afe_error_event),
    .vsync_overrun     (vsync_overrun),
    .bist_refused      (bist_refused),
    .bins_illegal      (bins_illegal),
    .frame_count       (frame_count),
    .readout_cycles    (readout_cycles),
    .bist_active       (bist_active),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .contacts          (contacts),
    .contact_count     (contact_count),
    .contact_seq       (contact_seq),
    .irq               (irq_core),
    .window_request    (window_request),
    .engine_stopped    (engine_stopped),
    .path_men          (regs_path_men),
    .path_wen          (regs_path_wen),
    .path_addr         (regs_path_addr),
    .path_wdata        (regs_path_wdata),
    .path_wmask        (regs_path_wmask),
    .path_rdata        (path_rdata),
    .image_men         (regs_image_men),
    .image_wen         (regs_image_wen),
    .image_addr        (regs_image_addr),
    .image_wdata       (regs_image_wdata),
    .image_rdata       (image_rdata)
  );

  // frame sequencer
  otc_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk                 (clk_core),
    .rst_n               (units_rst_n),
    .run                 (run),
    .cfg_bins            (cfg_bins),
    .cfg_track_limit     (cfg_track_limit),
    .cfg_track_shift     (cfg_track_shift),
    .cfg_image_shift     (cfg_image_shift),
    .cfg_peak_threshold  (cfg_peak_threshold),
    .cfg_pen_size        (cfg_pen_size),
    .soft_afe            (soft_afe),
    .frame_bins          (frame_bins),
    .frame_track_limit   (frame_track_limit),
    .frame_track_shift   (frame_track_shift),
    .frame_image_shift   (frame_image_shift),
    .frame_peak_threshold(frame_peak_threshold),
    .frame_pen_size      (frame_pen_size),
    .vsync               (vsync_core),
    .frame_run           (frame_run),
    .afe_busy            (afe_busy),
    .afe_error           (afe_error),
    .fifo_empty          (fifo_empty),
    .lockin_enable       (lockin_enable),
    .slot_done           (slot_done),
    .readout_done        (readout_done),
    .pathproc_start      (pathproc_start),
    .pathproc_slot       (pathproc_slot),
    .pathproc_done       (pathproc_done),
    .recon_start         (recon_start),
    .filter_done         (filter_done),
    .recon_done          (recon_done),
    .peak_start          (peak_start),
    .peak_done           (peak_done),
    .bist_request        (bist_request),
    .bist_refused        (bist_refused),
    .bist_active         (bist_active),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .window_request      (window_request),
    .engine_stopped      (engine_stopped),
    .sino_men            (seq_sino_men),
    .sino_wen            (seq_sino_wen),
    .sino_addr           (seq_sino_addr),
    .sino_wdata          (seq_sino_wdata),
    .en_lockin           (en_lockin),
    .en_pathproc         (en_pathproc),
    .en_recon            (en_recon),
    .en_peak             (en_peak),
    .en_mbist            (en_mbist),
    .en_iq               (en_iq),
    .en_path             (en_path),
    .en_sino             (en_sino),
    .en_image            (en_image),
    .frame_active        (frame_active),
    .phase               (phase),
    .slot                (slot),
    .cleared             (cleared),
    .afe_busy_status     (afe_busy_status),
    .frame_done          (frame_done),
    .frame_dropped       (frame_dropped),
    .afe_error_event     (afe_error_event),
    .vsync_overrun       (vsync_overrun),
    .bins_illegal        (bins_illegal),
    .frame_count         (frame_count),
    .readout_cycles      (readout_cycles)
  );

  // memory BIST
  otc_mbist u_mbist (
    .clk        (clk_mbist),
    .rst_n      (units_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .pass       (bist_pass),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_addr(bist_a_addr),
    .bist_a_data(bist_a_data),
    .bist_b_men (bist_b_men),
    .bist_b_addr(bist_b_addr),
    .iq_a_rdata (iq_a_rdata),
    .iq_b_rdata (iq_b_rdata),
    .path_rdata (path_rdata),
    .sino_rdata (sino_rdata),
    .image_rdata(image_rdata)
  );

endmodule
