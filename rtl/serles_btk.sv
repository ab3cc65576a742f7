// Serles-BTK chip top: pad ring around the core
module serles_btk (
  input wire clk,
  input wire rst_n,
  input wire pix_clk,
  input wire pix_fval,
  input wire pix_lval,
  input wire [11:0] pix_data,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  output wire rpt_clk,
  output wire rpt_valid,
  output wire [15:0] rpt_data,
  output wire irq,
  input wire test_mode,
  input wire scan_en,
  input wire [3:0] scan_in,
  output wire [3:0] scan_out,
  output wire bist_done,
  output wire bist_fail
);

  // core side of the pads
  wire core_clk;
  wire core_rst_n;
  wire core_pix_clk;
  wire core_pix_fval;
  wire core_pix_lval;
  wire [11:0] core_pix_data;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_spi_miso;
  wire core_spi_miso_en;
  wire core_rpt_clk;
  wire core_rpt_valid;
  wire [15:0] core_rpt_data;
  wire core_irq;
  wire core_test_mode;
  wire core_scan_en;
  wire [3:0] core_scan_in;
  wire [3:0] core_scan_out;
  wire core_bist_done;
  wire core_bist_fail;

  // core
  btk_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pix_clk(core_pix_clk),
    .pix_fval(core_pix_fval),
    .pix_lval(core_pix_lval),
    .pix_data(core_pix_data),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_en(core_spi_miso_en),
    .rpt_clk(core_rpt_clk),
    .rpt_valid(core_rpt_valid),
    .rpt_data(core_rpt_data),
    .irq(core_irq),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .bist_done(core_bist_done),
    .bist_fail(core_bist_fail)
  );

  // clocks and sensor port
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_pix_clk (.pad(pix_clk), .p2c(core_pix_clk));
  (* keep *) sg13g2_IOPadIn u_pad_pix_fval (.pad(pix_fval), .p2c(core_pix_fval));
  (* keep *) sg13g2_IOPadIn u_pad_pix_lval (.pad(pix_lval), .p2c(core_pix_lval));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(core_pix_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(core_pix_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(core_pix_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(core_pix_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(core_pix_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(core_pix_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(core_pix_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(core_pix_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(core_pix_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(core_pix_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(core_pix_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(core_pix_data[11]));

  // report port
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_clk (.pad(rpt_clk), .c2p(core_rpt_clk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_valid (.pad(rpt_valid), .c2p(core_rpt_valid));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_0 (.pad(rpt_data[0]), .c2p(core_rpt_data[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_1 (.pad(rpt_data[1]), .c2p(core_rpt_data[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_2 (.pad(rpt_data[2]), .c2p(core_rpt_data[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_3 (.pad(rpt_data[3]), .c2p(core_rpt_data[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_4 (.pad(rpt_data[4]), .c2p(core_rpt_data[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_5 (.pad(rpt_data[5]), .c2p(core_rpt_data[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_6 (.pad(rpt_data[6]), .c2p(core_rpt_data[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_7 (.pad(rpt_data[7]), .c2p(core_rpt_data[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_8 (.pad(rpt_data[8]), .c2p(core_rpt_data[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_9 (.pad(rpt_data[9]), .c2p(core_rpt_data[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_10 (.pad(rpt_data[10]), .c2p(core_rpt_data[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_11 (.pad(rpt_data[11]), .c2p(core_rpt_data[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_12 (.pad(rpt_data[12]), .c2p(core_rpt_data[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_13 (.pad(rpt_data[13]), .c2p(core_rpt_data[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_14 (.pad(rpt_data[14]), .c2p(core_rpt_data[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_rpt_data_15 (.pad(rpt_data[15]), .c2p(core_rpt_data[15]));

  // host port
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));

  // reset, interrupt, test and BIST
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut4mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  (* keep *) sg13g2_IOPadOut4mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));

  // supply pads, named by edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_north ();

endmodule
