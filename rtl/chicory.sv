// ----------------------------------------------------------------
// chicory.sv
// Chicory-DPR chip top with pad ring
// ----------------------------------------------------------------

module chicory (
  input  wire        in_clk,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output wire        in_ready,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [7:0]  paddr,
  input  wire [7:0]  pwdata,
  output wire [7:0]  prdata,
  output wire        pready,
  output wire        pslverr,
  output wire        out_clk,
  output wire        out_frame,
  output wire [7:0]  out_data,
  input  wire        enc_tick,
  input  wire        print_go,
  input  wire        head_fault_n,
  output wire        print_busy,
  output wire        irq,
  output wire [1:0]  chk_pair,
  inout  wire [11:0] gpio
);

  // ----------------------------------------------------------------
  // Core side nets
  // ----------------------------------------------------------------

  logic        in_clk_core;
  logic        in_valid_core;
  logic [7:0]  in_data_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        pclk_core;
  logic        presetn_core;
  logic        psel_core;
  logic        penable_core;
  logic        pwrite_core;
  logic [7:0]  paddr_core;
  logic [7:0]  pwdata_core;
  logic        enc_tick_core;
  logic        print_go_core;
  logic        head_fault_n_core;
  logic        in_ready_core;
  logic [7:0]  prdata_core;
  logic        pready_core;
  logic        pslverr_core;
  logic        out_clk_core;
  logic        out_frame_core;
  logic [7:0]  out_data_core;
  logic        print_busy_core;
  logic        irq_core;
  logic [1:0]  chk_pair_core;
  logic [11:0] gpio_in_core;
  logic [11:0] gpio_out_core;
  logic [11:0] gpio_oe_core;
  logic [7:0]  scan_out_core;
  logic [7:0]  out_data_pad;

  // ----------------------------------------------------------------
  // Input pads
  // ----------------------------------------------------------------

  sg13g2_IOPadIn u_pad_in_clk (.pad(in_clk), .p2c(in_clk_core));
  sg13g2_IOPadIn u_pad_in_valid (.pad(in_valid), .p2c(in_valid_core));
  sg13g2_IOPadIn u_pad_in_data_0 (.pad(in_data[0]), .p2c(in_data_core[0]));
  sg13g2_IOPadIn u_pad_in_data_1 (.pad(in_data[1]), .p2c(in_data_core[1]));
  sg13g2_IOPadIn u_pad_in_data_2 (.pad(in_data[2]), .p2c(in_data_core[2]));
  sg13g2_IOPadIn u_pad_in_data_3 (.pad(in_data[3]), .p2c(in_data_core[3]));
  sg13g2_IOPadIn u_pad_in_data_4 (.pad(in_data[4]), .p2c(in_data_core[4]));
  sg13g2_IOPadIn u_pad_in_data_5 (.pad(in_data[5]), .p2c(in_data_core[5]));
  sg13g2_IOPadIn u_pad_in_data_6 (.pad(in_data[6]), .p2c(in_data_core[6]));
  sg13g2_IOPadIn u_pad_in_data_7 (.pad(in_data[7]), .p2c(in_data_core[7]));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_pclk (.pad(pclk), .p2c(pclk_core));
  sg13g2_IOPadIn u_pad_presetn (.pad(presetn), .p2c(presetn_core));
  sg13g2_IOPadIn u_pad_psel (.pad(psel), .p2c(psel_core));
  sg13g2_IOPadIn u_pad_penable (.pad(penable), .p2c(penable_core));
  sg13g2_IOPadIn u_pad_pwrite (.pad(pwrite), .p2c(pwrite_core));
  sg13g2_IOPadIn u_pad_paddr_0 (.pad(paddr[0]), .p2c(paddr_core[0]));
  sg13g2_IOPadIn u_pad_paddr_1 (.pad(paddr[1]), .p2c(paddr_core[1]));
  sg13g2_IOPadIn u_pad_paddr_2 (.pad(paddr[2]), .p2c(paddr_core[2]));
  sg13g2_IOPadIn u_pad_paddr_3 (.pad(paddr[3]), .p2c(paddr_core[3]));
  sg13g2_IOPadIn u_pad_paddr_4 (.pad(paddr[4]), .p2c(paddr_core[4]));
  sg13g2_IOPadIn u_pad_paddr_5 (.pad(paddr[5]), .p2c(paddr_core[5]));
  sg13g2_IOPadIn u_pad_paddr_6 (.pad(paddr[6]), .p2c(paddr_core[6]));
  sg13g2_IOPadIn u_pad_paddr_7 (.pad(paddr[7]), .p2c(paddr_core[7]));
  sg13g2_IOPadIn u_pad_pwdata_0 (.pad(pwdata[0]), .p2c(pwdata_core[0]));
  sg13g2_IOPadIn u_pad_pwdata_1 (.pad(pwdata[1]), .p2c(pwdata_core[1]));
  sg13g2_IOPadIn u_pad_pwdata_2 (.pad(pwdata[2]), .p2c(pwdata_core[2]));
  sg13g2_IOPadIn u_pad_pwdata_3 (.pad(pwdata[3]), .p2c(pwdata_core[3]));
  sg13g2_IOPadIn u_pad_pwdata_4 (.pad(pwdata[4]), .p2c(pwdata_core[4]));
  sg13g2_IOPadIn u_pad_pwdata_5 (.pad(pwdata[5]), .p2c(pwdata_core[5]));
  sg13g2_IOPadIn u_pad_pwdata_6 (.pad(pwdata[6]), .p2c(pwdata_core[6]));
  sg13g2_IOPadIn u_pad_pwdata_7 (.pad(pwdata[7]), .p2c(pwdata_core[7]));
  sg13g2_IOPadIn u_pad_enc_tick (.pad(enc_tick), .p2c(enc_tick_core));
  sg13g2_IOPadIn u_pad_print_go (.pad(print_go), .p2c(print_go_core));
  sg13g2_IOPadIn u_pad_head_fault_n (.pad(head_fault_n), .p2c(head_fault_n_core));

  // ----------------------------------------------------------------
  // Output pads
  // ----------------------------------------------------------------

  // Scan chains leave on the output link pins in test mode
  assign out_data_pad = test_mode_core ? scan_out_core : out_data_core;

  sg13g2_IOPadOut16mA u_pad_in_ready (.pad(in_ready), .c2p(in_ready_core));
  sg13g2_IOPadOut4mA u_pad_prdata_0 (.pad(prdata[0]), .c2p(prdata_core[0]));
  sg13g2_IOPadOut4mA u_pad_prdata_1 (.pad(prdata[1]), .c2p(prdata_core[1]));
  sg13g2_IOPadOut4mA u_pad_prdata_2 (.pad(prdata[2]), .c2p(prdata_core[2]));
  sg13g2_IOPadOut4mA u_pad_prdata_3 (.pad(prdata[3]), .c2p(prdata_core[3]));
  sg13g2_IOPadOut4mA u_pad_prdata_4 (.pad(prdata[4]), .c2p(prdata_core[4]));
  sg13g2_IOPadOut4mA u_pad_prdata_5 (.pad(prdata[5]), .c2p(prdata_core[5]));
  sg13g2_IOPadOut4mA u_pad_prdata_6 (.pad(prdata[6]), .c2p(prdata_core[6]));
  sg13g2_IOPadOut4mA u_pad_prdata_7 (.pad(prdata[7]), .c2p(prdata_core[7]));
  sg13g2_IOPadOut4mA u_pad_pready (.pad(pready), .c2p(pready_core));
  sg13g2_IOPadOut4mA u_pad_pslverr (.pad(pslverr), .c2p(pslverr_core));
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_out_frame (.pad(out_frame), .c2p(out_frame_core));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_pad[7]));
  sg13g2_IOPadOut4mA u_pad_print_busy (.pad(print_busy), .c2p(print_busy_core));
  sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut4mA u_pad_chk_pair_0 (.pad(chk_pair[0]), .c2p(chk_pair_core[0]));
  sg13g2_IOPadOut4mA u_pad_chk_pair_1 (.pad(chk_pair[1]), .c2p(chk_pair_core[1]));

  // ----------------------------------------------------------------
  // GPIO pads
  // ----------------------------------------------------------------

  sg13g2_IOPadInOut4mA u_pad_gpio_0 (.pad(gpio[0]), .c2p(gpio_out_core[0]), .c2p_en(gpio_oe_core[0]), .p2c(gpio_in_core[0]));
  sg13g2_IOPadInOut4mA u_pad_gpio_1 (.pad(gpio[1]), .c2p(gpio_out_core[1]), .c2p_en(gpio_oe_core[1]), .p2c(gpio_in_core[1]));
  sg13g2_IOPadInOut4mA u_pad_gpio_2 (.pad(gpio[2]), .c2p(gpio_out_core[2]), .c2p_en(gpio_oe_core[2]), .p2c(gpio_in_core[2]));
  sg13g2_IOPadInOut4mA u_pad_gpio_3 (.pad(gpio[3]), .c2p(gpio_out_core[3]), .c2p_en(gpio_oe_core[3]), .p2c(gpio_in_core[3]));
  sg13g2_IOPadInOut4mA u_pad_gpio_4 (.pad(gpio[4]), .c2p(gpio_out_core[4]), .c2p_en(gpio_oe_core[4]), .p2c(gpio_in_core[4]));
  sg13g2_IOPadInOut4mA u_pad_gpio_5 (.pad(gpio[5]), .c2p(gpio_out_core[5]), .c2p_en(gpio_oe_core[5]), .p2c(gpio_in_core[5]));
  sg13g2_IOPadInOut4mA u_pad_gpio_6 (.pad(gpio[6]), .c2p(gpio_out_core[6]), .c2p_en(gpio_oe_core[6]), .p2c(gpio_in_core[6]));
  sg13g2_IOPadInOut4mA u_pad_gpio_7 (.pad(gpio[7]), .c2p(gpio_out_core[7]), .c2p_en(gpio_oe_core[7]), .p2c(gpio_in_core[7]));
  sg13g2_IOPadInOut4mA u_pad_gpio_8 (.pad(gpio[8]), .c2p(gpio_out_core[8]), .c2p_en(gpio_oe_core[8]), .p2c(gpio_in_core[8]));
  sg13g2_IOPadInOut4mA u_pad_gpio_9 (.pad(gpio[9]), .c2p(gpio_out_core[9]), .c2p_en(gpio_oe_core[9]), .p2c(gpio_in_core[9]));
  sg13g2_IOPadInOut4mA u_pad_gpio_10 (.pad(gpio[10]), .c2p(gpio_out_core[10]), .c2p_en(gpio_oe_core[10]), .p2c(gpio_in_core[10]));
  sg13g2_IOPadInOut4mA u_pad_gpio_11 (.pad(gpio[11]), .c2p(gpio_out_core[11]), .c2p_en(gpio_oe_core[11]), .p2c(gpio_in_core[11]));

  // ----------------------------------------------------------------
  // Supply pads
  // ----------------------------------------------------------------

  // Supply pins of the pads are joined by abutment in the ring
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // ----------------------------------------------------------------
  // Core
  // ----------------------------------------------------------------

  chicory_core #(.LANES(4)) u_core (
    .in_clk       (in_clk_core),
    .in_valid     (in_valid_core),
    .in_data      (in_data_core),
    .clk          (clk_core),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .pclk         (pclk_core),
    .presetn      (presetn_core),
    .psel         (psel_core),
    .penable      (penable_core),
    .pwrite       (pwrite_core),
    .paddr        (paddr_core),
    .pwdata       (pwdata_core),
    .enc_tick     (enc_tick_core),
    .print_go     (print_go_core),
    .head_fault_n (head_fault_n_core),
    .in_ready     (in_ready_core),
    .prdata       (prdata_core),
    .pready       (pready_core),
    .pslverr      (pslverr_core),
    .out_clk      (out_clk_core),
    .out_frame    (out_frame_core),
    .out_data     (out_data_core),
    .print_busy   (print_busy_core),
    .irq          (irq_core),
    .chk_pair     (chk_pair_core),
    .gpio_in      (gpio_in_core),
    .gpio_out     (gpio_out_core),
    .gpio_oe      (gpio_oe_core),
    .scan_in      (in_data_core),
    .scan_out     (scan_out_core)
  );

endmodule
