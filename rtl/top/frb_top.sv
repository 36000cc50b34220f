module frb_top (
  input  wire         fclk_a,
  input  wire  [7:0]  rx_a_data,
  input  wire         rx_a_frame,

  input  wire         fclk_b,
  input  wire  [7:0]  rx_b_data,
  input  wire         rx_b_frame,

  input  wire         fclk_c,
  input  wire  [7:0]  rx_c_data,
  input  wire         rx_c_frame,

  input  wire         fclk_d,
  input  wire  [7:0]  rx_d_data,
  input  wire         rx_d_frame,

  input  wire         mclk,
  output wire         cap_clk,
  output wire  [15:0] cap_data,
  output wire         cap_valid,

  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  // pad-side nets
  logic        fclk_a_in;
  logic [7:0]  rx_a_data_in;
  logic        rx_a_frame_in;
  logic        fclk_b_in;
  logic [7:0]  rx_b_data_in;
  logic        rx_b_frame_in;
  logic        fclk_c_in;
  logic [7:0]  rx_c_data_in;
  logic        rx_c_frame_in;
  logic        fclk_d_in;
  logic [7:0]  rx_d_data_in;
  logic        rx_d_frame_in;
  logic        mclk_in;
  logic        cap_clk_out;
  logic [15:0] cap_data_out;
  logic        cap_valid_out;
  logic        core_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  (* keep *) logic scan_enable;
  logic [3:0]  scan_in_in;
  logic [3:0]  scan_out_out;

  // clocks and resets
  logic        fclk_a_root;
  logic        fclk_b_root;
  logic        fclk_c_root;
  logic        fclk_d_root;
  logic        mclk_root;
  logic        core_rst_n;
  logic        fclk_a_rst_n;
  logic        fclk_b_rst_n;
  logic        fclk_c_rst_n;
  logic        fclk_d_rst_n;
  logic        mclk_rst_n;

  // receive ports
  logic        write_enable_a;
  logic [8:0]  write_address_a;
  logic [15:0] write_data_a;
  logic [9:0]  write_gray_a;
  logic [9:0]  read_gray_a;
  logic        notice_toggle_a;
  logic [8:0]  notice_address_a;
  logic        notice_acknowledge_a;
  logic        reset_request_a;
  logic        reset_acknowledge_a;
  logic [7:0]  dropped_gray_a;
  logic [7:0]  dropped_count_a;

  logic        write_enable_b;
  logic [8:0]  write_address_b;
  logic [15:0] write_data_b;
  logic [9:0]  write_gray_b;
  logic [9:0]  read_gray_b;
  logic        notice_toggle_b;
  logic [8:0]  notice_address_b;
  logic        notice_acknowledge_b;
  logic        reset_request_b;
  logic        reset_acknowledge_b;
  logic [7:0]  dropped_gray_b;
  logic [7:0]  dropped_count_b;

  logic        write_enable_c;
  logic [8:0]  write_address_c;
  logic [15:0] write_data_c;
  logic [9:0]  write_gray_c;
  logic [9:0]  read_gray_c;
  logic        notice_toggle_c;
  logic [8:0]  notice_address_c;
  logic        notice_acknowledge_c;
  logic        reset_request_c;
  logic        reset_acknowledge_c;
  logic [7:0]  dropped_gray_c;
  logic [7:0]  dropped_count_c;

  logic        write_enable_d;
  logic [8:0]  write_address_d;
  logic [15:0] write_data_d;
  logic [9:0]  write_gray_d;
  logic [9:0]  read_gray_d;
  logic        notice_toggle_d;
  logic [8:0]  notice_address_d;
  logic        notice_acknowledge_d;
  logic        reset_request_d;
  logic        reset_acknowledge_d;
  logic [7:0]  dropped_gray_d;
  logic [7:0]  dropped_count_d;

  logic        config_write;
  logic [47:0] config_frame_written;
  logic        config_full;
  logic        config_valid;
  logic [47:0] config_frame;

  // partition interface
  logic        port_reset_a;
  logic        event_valid_a;
  logic [31:0] event_cycle_a;
  logic [15:0] event_mask_a;
  logic        event_dropped_a;
  logic        event_ready_a;
  logic        stream_empty_a;
  logic [31:0] port_horizon_a;
  logic [63:0] record_data_a;
  logic [3:0]  nocontext_count_a;

  logic        port_reset_b;
  logic        event_valid_b;
  logic [31:0] event_cycle_b;
  logic [15:0] event_mask_b;
  logic        event_dropped_b;
  logic        event_ready_b;
  logic        stream_empty_b;
  logic [31:0] port_horizon_b;
  logic [63:0] record_data_b;
  logic [3:0]  nocontext_count_b;

  logic        port_reset_c;
  logic        event_valid_c;
  logic [31:0] event_cycle_c;
  logic [15:0] event_mask_c;
  logic        event_dropped_c;
  logic        event_ready_c;
  logic        stream_empty_c;
  logic [31:0] port_horizon_c;
  logic [63:0] record_data_c;
  logic [3:0]  nocontext_count_c;

  logic        port_reset_d;
  logic        event_valid_d;
  logic [31:0] event_cycle_d;
  logic [15:0] event_mask_d;
  logic        event_dropped_d;
  logic        event_ready_d;
  logic        stream_empty_d;
  logic [31:0] port_horizon_d;
  logic [63:0] record_data_d;
  logic [3:0]  nocontext_count_d;

  logic [3:0]  record_valid;
  logic [3:0]  record_ready;
  logic [3:0]  span_ready;
  logic [3:0]  span_wait;
  logic [3:0]  stream_idle;

  // core control
  logic [3:0]  port_enable;
  logic [31:0] lag;
  logic        program_write;
  logic [8:0]  program_address;
  logic [63:0] program_data;
  logic        run_start;
  logic [8:0]  start_address;
  logic        run_stop;
  logic [3:0]  port_soft_reset;
  logic        link_soft_reset;
  logic        status_valid;
  logic [63:0] status_record;
  logic        status_taken;
  logic        running;
  logic        program_error;
  logic        span_valid;
  logic [63:0] span_data;
  logic [31:0] tester_horizon;

  // record path
  logic        fifo_room;
  logic        link_backpressure;
  logic        fifo_reserve;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        link_record_valid;
  logic [63:0] link_record_data;
  logic        link_record_take;
  logic        link_idle;
  logic        link_reset;

  // port A pads
  sg13g2_IOPadIn u_pad_fclk_a (.pad (fclk_a), .p2c (fclk_a_in));
  sg13g2_IOPadIn u_pad_rx_a_data_0 (.pad (rx_a_data[0]), .p2c (rx_a_data_in[0]));
  sg13g2_IOPadIn u_pad_rx_a_data_1 (.pad (rx_a_data[1]), .p2c (rx_a_data_in[1]));
  sg13g2_IOPadIn u_pad_rx_a_data_2 (.pad (rx_a_data[2]), .p2c (rx_a_data_in[2]));
  sg13g2_IOPadIn u_pad_rx_a_data_3 (.pad (rx_a_data[3]), .p2c (rx_a_data_in[3]));
  sg13g2_IOPadIn u_pad_rx_a_data_4 (.pad (rx_a_data[4]), .p2c (rx_a_data_in[4]));
  sg13g2_IOPadIn u_pad_rx_a_data_5 (.pad (rx_a_data[5]), .p2c (rx_a_data_in[5]));
  sg13g2_IOPadIn u_pad_rx_a_data_6 (.pad (rx_a_data[6]), .p2c (rx_a_data_in[6]));
  sg13g2_IOPadIn u_pad_rx_a_data_7 (.pad (rx_a_data[7]), .p2c (rx_a_data_in[7]));
  sg13g2_IOPadIn u_pad_rx_a_frame (.pad (rx_a_frame), .p2c (rx_a_frame_in));

  // port B pads
  sg13g2_IOPadIn u_pad_fclk_b (.pad (fclk_b), .p2c (fclk_b_in));
  sg13g2_IOPadIn u_pad_rx_b_data_0 (.pad (rx_b_data[0]), .p2c (rx_b_data_in[0]));
  sg13g2_IOPadIn u_pad_rx_b_data_1 (.pad (rx_b_data[1]), .p2c (rx_b_data_in[1]));
  sg13g2_IOPadIn u_pad_rx_b_data_2 (.pad (rx_b_data[2]), .p2c (rx_b_data_in[2]));
  sg13g2_IOPadIn u_pad_rx_b_data_3 (.pad (rx_b_data[3]), .p2c (rx_b_data_in[3]));
  sg13g2_IOPadIn u_pad_rx_b_data_4 (.pad (rx_b_data[4]), .p2c (rx_b_data_in[4]));
  sg13g2_IOPadIn u_pad_rx_b_data_5 (.pad (rx_b_data[5]), .p2c (rx_b_data_in[5]));
  sg13g2_IOPadIn u_pad_rx_b_data_6 (.pad (rx_b_data[6]), .p2c (rx_b_data_in[6]));
  sg13g2_IOPadIn u_pad_rx_b_data_7 (.pad (rx_b_data[7]), .p2c (rx_b_data_in[7]));
  sg13g2_IOPadIn u_pad_rx_b_frame (.pad (rx_b_frame), .p2c (rx_b_frame_in));

  // port C pads
  sg13g2_IOPadIn u_pad_fclk_c (.pad (fclk_c), .p2c (fclk_c_in));
  sg13g2_IOPadIn u_pad_rx_c_data_0 (.pad (rx_c_data[0]), .p2c (rx_c_data_in[0]));
  sg13g2_IOPadIn u_pad_rx_c_data_1 (.pad (rx_c_data[1]), .p2c (rx_c_data_in[1]));
  sg13g2_IOPadIn u_pad_rx_c_data_2 (.pad (rx_c_data[2]), .p2c (rx_c_data_in[2]));
  sg13g2_IOPadIn u_pad_rx_c_data_3 (.pad (rx_c_data[3]), .p2c (rx_c_data_in[3]));
  sg13g2_IOPadIn u_pad_rx_c_data_4 (.pad (rx_c_data[4]), .p2c (rx_c_data_in[4]));
  sg13g2_IOPadIn u_pad_rx_c_data_5 (.pad (rx_c_data[5]), .p2c (rx_c_data_in[5]));
  sg13g2_IOPadIn u_pad_rx_c_data_6 (.pad (rx_c_data[6]), .p2c (rx_c_data_in[6]));
  sg13g2_IOPadIn u_pad_rx_c_data_7 (.pad (rx_c_data[7]), .p2c (rx_c_data_in[7]));
  sg13g2_IOPadIn u_pad_rx_c_frame (.pad (rx_c_frame), .p2c (rx_c_frame_in));

  // port D pads
  sg13g2_IOPadIn u_pad_fclk_d (.pad (fclk_d), .p2c (fclk_d_in));
  sg13g2_IOPadIn u_pad_rx_d_data_0 (.pad (rx_d_data[0]), .p2c (rx_d_data_in[0]));
  sg13g2_IOPadIn u_pad_rx_d_data_1 (.pad (rx_d_data[1]), .p2c (rx_d_data_in[1]));
  sg13g2_IOPadIn u_pad_rx_d_data_2 (.pad (rx_d_data[2]), .p2c (rx_d_data_in[2]));
  sg13g2_IOPadIn u_pad_rx_d_data_3 (.pad (rx_d_data[3]), .p2c (rx_d_data_in[3]));
  sg13g2_IOPadIn u_pad_rx_d_data_4 (.pad (rx_d_data[4]), .p2c (rx_d_data_in[4]));
  sg13g2_IOPadIn u_pad_rx_d_data_5 (.pad (rx_d_data[5]), .p2c (rx_d_data_in[5]));
  sg13g2_IOPadIn u_pad_rx_d_data_6 (.pad (rx_d_data[6]), .p2c (rx_d_data_in[6]));
  sg13g2_IOPadIn u_pad_rx_d_data_7 (.pad (rx_d_data[7]), .p2c (rx_d_data_in[7]));
  sg13g2_IOPadIn u_pad_rx_d_frame (.pad (rx_d_frame), .p2c (rx_d_frame_in));

  // capture link pads
  sg13g2_IOPadIn u_pad_mclk (.pad (mclk), .p2c (mclk_in));
  sg13g2_IOPadOut30mA u_pad_cap_clk (.pad (cap_clk), .c2p (cap_clk_out));
  sg13g2_IOPadOut30mA u_pad_cap_data_0 (.pad (cap_data[0]), .c2p (cap_data_out[0]));
  sg13g2_IOPadOut30mA u_pad_cap_data_1 (.pad (cap_data[1]), .c2p (cap_data_out[1]));
  sg13g2_IOPadOut30mA u_pad_cap_data_2 (.pad (cap_data[2]), .c2p (cap_data_out[2]));
  sg13g2_IOPadOut30mA u_pad_cap_data_3 (.pad (cap_data[3]), .c2p (cap_data_out[3]));
  sg13g2_IOPadOut30mA u_pad_cap_data_4 (.pad (cap_data[4]), .c2p (cap_data_out[4]));
  sg13g2_IOPadOut30mA u_pad_cap_data_5 (.pad (cap_data[5]), .c2p (cap_data_out[5]));
  sg13g2_IOPadOut30mA u_pad_cap_data_6 (.pad (cap_data[6]), .c2p (cap_data_out[6]));
  sg13g2_IOPadOut30mA u_pad_cap_data_7 (.pad (cap_data[7]), .c2p (cap_data_out[7]));
  sg13g2_IOPadOut30mA u_pad_cap_data_8 (.pad (cap_data[8]), .c2p (cap_data_out[8]));
  sg13g2_IOPadOut30mA u_pad_cap_data_9 (.pad (cap_data[9]), .c2p (cap_data_out[9]));
  sg13g2_IOPadOut30mA u_pad_cap_data_10 (.pad (cap_data[10]), .c2p (cap_data_out[10]));
  sg13g2_IOPadOut30mA u_pad_cap_data_11 (.pad (cap_data[11]), .c2p (cap_data_out[11]));
  sg13g2_IOPadOut30mA u_pad_cap_data_12 (.pad (cap_data[12]), .c2p (cap_data_out[12]));
  sg13g2_IOPadOut30mA u_pad_cap_data_13 (.pad (cap_data[13]), .c2p (cap_data_out[13]));
  sg13g2_IOPadOut30mA u_pad_cap_data_14 (.pad (cap_data[14]), .c2p (cap_data_out[14]));
  sg13g2_IOPadOut30mA u_pad_cap_data_15 (.pad (cap_data[15]), .c2p (cap_data_out[15]));
  sg13g2_IOPadOut30mA u_pad_cap_valid (.pad (cap_valid), .c2p (cap_valid_out));

  // clock, reset and test pads
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  // scan_en is ignored while test_mode is 0: every unit and partition takes the qualified enable
  scan_enable_gate u_scan_enable (.scan_en (scan_en_in), .test_mode (test_mode_in), .scan_enable (scan_enable));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad (scan_in[0]), .p2c (scan_in_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad (scan_in[1]), .p2c (scan_in_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad (scan_in[2]), .p2c (scan_in_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad (scan_in[3]), .p2c (scan_in_in[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (scan_out_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (scan_out_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (scan_out_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (scan_out_out[3]));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  // the capture link's 18 output pads switch together, so the north side gets two more IO supply pairs
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_3 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  // clock roots, each port and the capture clock take core_clk in test mode
  clock_mux u_fclk_a_mux (
    .clk_func  (fclk_a_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (fclk_a_root)
  );

  clock_mux u_fclk_b_mux (
    .clk_func  (fclk_b_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (fclk_b_root)
  );

  clock_mux u_fclk_c_mux (
    .clk_func  (fclk_c_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (fclk_c_root)
  );

  clock_mux u_fclk_d_mux (
    .clk_func  (fclk_d_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (fclk_d_root)
  );

  clock_mux u_mclk_mux (
    .clk_func  (mclk_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (mclk_root)
  );

  // reset synchronizers, one per domain
  reset_synchronizer u_core_reset (
    .clk        (core_clk_in),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (core_rst_n)
  );

  reset_synchronizer u_fclk_a_reset (
    .clk        (fclk_a_root),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (fclk_a_rst_n)
  );

  reset_synchronizer u_fclk_b_reset (
    .clk        (fclk_b_root),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (fclk_b_rst_n)
  );

  reset_synchronizer u_fclk_c_reset (
    .clk        (fclk_c_root),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (fclk_c_rst_n)
  );

  reset_synchronizer u_fclk_d_reset (
    .clk        (fclk_d_root),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (fclk_d_rst_n)
  );

  reset_synchronizer u_mclk_reset (
    .clk        (mclk_root),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_n_sync (mclk_rst_n)
  );

  // receive port A
  port_receiver #(
    .CONFIG_PORT (1'b1)
  ) u_port_a (
    .clk                (fclk_a_root),
    .rst_n              (fclk_a_rst_n),
    .scan_en            (scan_enable),
    .rx_data            (rx_a_data_in),
    .rx_frame           (rx_a_frame_in),
    .fifo_write_enable  (write_enable_a),
    .fifo_write_address (write_address_a),
    .fifo_write_data    (write_data_a),
    .write_gray         (write_gray_a),
    .read_gray          (read_gray_a),
    .notice_toggle      (notice_toggle_a),
    .notice_address     (notice_address_a),
    .notice_acknowledge (notice_acknowledge_a),
    .reset_request      (reset_request_a),
    .reset_acknowledge  (reset_acknowledge_a),
    .dropped_gray       (dropped_gray_a),
    .config_write       (config_write),
    .config_frame       (config_frame_written),
    .config_full        (config_full)
  );

  event_fifo u_event_fifo_a (
    .write_clk          (fclk_a_root),
    .write_enable       (write_enable_a),
    .write_address      (write_address_a),
    .write_data         (write_data_a),
    .write_gray         (write_gray_a),
    .read_gray          (read_gray_a),
    .notice_toggle      (notice_toggle_a),
    .notice_address     (notice_address_a),
    .notice_acknowledge (notice_acknowledge_a),
    .reset_request      (reset_request_a),
    .reset_acknowledge  (reset_acknowledge_a),
    .dropped_gray       (dropped_gray_a),
    .clk                (core_clk_in),
    .rst_n              (core_rst_n),
    .soft_reset         (port_soft_reset[0]),
    .port_reset         (port_reset_a),
    .dropped_count      (dropped_count_a),
    .event_valid        (event_valid_a),
    .event_cycle        (event_cycle_a),
    .event_mask         (event_mask_a),
    .event_dropped      (event_dropped_a),
    .event_ready        (event_ready_a),
    .stream_empty       (stream_empty_a)
  );

  // receive port B
  port_receiver u_port_b (
    .clk                (fclk_b_root),
    .rst_n              (fclk_b_rst_n),
    .scan_en            (scan_enable),
    .rx_data            (rx_b_data_in),
    .rx_frame           (rx_b_frame_in),
    .fifo_write_enable  (write_enable_b),
    .fifo_write_address (write_address_b),
    .fifo_write_data    (write_data_b),
    .write_gray         (write_gray_b),
    .read_gray          (read_gray_b),
    .notice_toggle      (notice_toggle_b),
    .notice_address     (notice_address_b),
    .notice_acknowledge (notice_acknowledge_b),
    .reset_request      (reset_request_b),
    .reset_acknowledge  (reset_acknowledge_b),
    .dropped_gray       (dropped_gray_b),
    .config_write       (),
    .config_frame       (),
    .config_full        (1'b0)
  );

  event_fifo u_event_fifo_b (
    .write_clk          (fclk_b_root),
    .write_enable       (write_enable_b),
    .write_address      (write_address_b),
    .write_data         (write_data_b),
    .write_gray         (write_gray_b),
    .read_gray          (read_gray_b),
    .notice_toggle      (notice_toggle_b),
    .notice_address     (notice_address_b),
    .notice_acknowledge (notice_acknowledge_b),
    .reset_request      (reset_request_b),
    .reset_acknowledge  (reset_acknowledge_b),
    .dropped_gray       (dropped_gray_b),
    .clk                (core_clk_in),
    .rst_n              (core_rst_n),
    .soft_reset         (port_soft_reset[1]),
    .port_reset         (port_reset_b),
    .dropped_count      (dropped_count_b),
    .event_valid        (event_valid_b),
    .event_cycle        (event_cycle_b),
    .event_mask         (event_mask_b),
    .event_dropped      (event_dropped_b),
    .event_ready        (event_ready_b),
    .stream_empty       (stream_empty_b)
  );

  // receive port C
  port_receiver u_port_c (
    .clk                (fclk_c_root),
    .rst_n              (fclk_c_rst_n),
    .scan_en            (scan_enable),
    .rx_data            (rx_c_data_in),
    .rx_frame           (rx_c_frame_in),
    .fifo_write_enable  (write_enable_c),
    .fifo_write_address (write_address_c),
    .fifo_write_data    (write_data_c),
    .write_gray         (write_gray_c),
    .read_gray          (read_gray_c),
    .notice_toggle      (notice_toggle_c),
    .notice_address     (notice_address_c),
    .notice_acknowledge (notice_acknowledge_c),
    .reset_request      (reset_request_c),
    .reset_acknowledge  (reset_acknowledge_c),
    .dropped_gray       (dropped_gray_c),
    .config_write       (),
    .config_frame       (),
    .config_full        (1'b0)
  );

  event_fifo u_event_fifo_c (
    .write_clk          (fclk_c_root),
    .write_enable       (write_enable_c),
    .write_address      (write_address_c),
    .write_data         (write_data_c),
    .write_gray         (write_gray_c),
    .read_gray          (read_gray_c),
    .notice_toggle      (notice_toggle_c),
    .notice_address     (notice_address_c),
    .notice_acknowledge (notice_acknowledge_c),
    .reset_request      (reset_request_c),
    .reset_acknowledge  (reset_acknowledge_c),
    .dropped_gray       (dropped_gray_c),
    .clk                (core_clk_in),
    .rst_n              (core_rst_n),
    .soft_reset         (port_soft_reset[2]),
    .port_reset         (port_reset_c),
    .dropped_count      (dropped_count_c),
    .event_valid        (event_valid_c),
    .event_cycle        (event_cycle_c),
    .event_mask         (event_mask_c),
    .event_dropped      (event_dropped_c),
    .event_ready        (event_ready_c),
    .stream_empty       (stream_empty_c)
  );

  // receive port D
  port_receiver u_port_d (
    .clk                (fclk_d_root),
    .rst_n              (fclk_d_rst_n),
    .scan_en            (scan_enable),
    .rx_data            (rx_d_data_in),
    .rx_frame           (rx_d_frame_in),
    .fifo_write_enable  (write_enable_d),
    .fifo_write_address (write_address_d),
    .fifo_write_data    (write_data_d),
    .write_gray         (write_gray_d),
    .read_gray          (read_gray_d),
    .notice_toggle      (notice_toggle_d),
    .notice_address     (notice_address_d),
    .notice_acknowledge (notice_acknowledge_d),
    .reset_request      (reset_request_d),
    .reset_acknowledge  (reset_acknowledge_d),
    .dropped_gray       (dropped_gray_d),
    .config_write       (),
    .config_frame       (),
    .config_full        (1'b0)
  );

  event_fifo u_event_fifo_d (
    .write_clk          (fclk_d_root),
    .write_enable       (write_enable_d),
    .write_address      (write_address_d),
    .write_data         (write_data_d),
    .write_gray         (write_gray_d),
    .read_gray          (read_gray_d),
    .notice_toggle      (notice_toggle_d),
    .notice_address     (notice_address_d),
    .notice_acknowledge (notice_acknowledge_d),
    .reset_request      (reset_request_d),
    .reset_acknowledge  (reset_acknowledge_d),
    .dropped_gray       (dropped_gray_d),
    .clk                (core_clk_in),
    .rst_n              (core_rst_n),
    .soft_reset         (port_soft_reset[3]),
    .port_reset         (port_reset_d),
    .dropped_count      (dropped_count_d),
    .event_valid        (event_valid_d),
    .event_cycle        (event_cycle_d),
    .event_mask         (event_mask_d),
    .event_dropped      (event_dropped_d),
    .event_ready        (event_ready_d),
    .stream_empty       (stream_empty_d)
  );

  // configuration
  config_fifo u_config_fifo (
    .write_clk    (fclk_a_root),
    .write_rst_n  (fclk_a_rst_n),
    .write_enable (config_write),
    .write_frame  (config_frame_written),
    .full         (config_full),
    .clk          (core_clk_in),
    .rst_n        (core_rst_n),
    .frame_valid  (config_valid),
    .frame        (config_frame)
  );

  config_decoder u_config_decoder (
    .clk              (core_clk_in),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode_in),
    .scan_en          (scan_enable),
    .frame_valid      (config_valid),
    .frame            (config_frame),
    .running          (running),
    .program_error    (program_error),
    .stream_idle      (stream_idle),
    .dropped_counts   ({dropped_count_d, dropped_count_c, dropped_count_b, dropped_count_a}),
    .nocontext_counts ({nocontext_count_d, nocontext_count_c, nocontext_count_b, nocontext_count_a}),
    .backpressure     (link_backpressure),
    .port_enable      (port_enable),
    .lag              (lag),
    .program_write    (program_write),
    .program_address  (program_address),
    .program_data     (program_data),
    .run_start        (run_start),
    .start_address    (start_address),
    .run_stop         (run_stop),
    .port_soft_reset  (port_soft_reset),
    .link_soft_reset  (link_soft_reset),
    .status_valid     (status_valid),
    .status_record    (status_record),
    .status_taken     (status_taken)
  );

  // span broadcast
  shadow_sequencer u_sequencer (
    .clk             (core_clk_in),
    .rst_n           (core_rst_n),
    .scan_en         (scan_enable),
    .program_write   (program_write),
    .program_address (program_address),
    .program_data    (program_data),
    .run_start       (run_start),
    .start_address   (start_address),
    .run_stop        (run_stop),
    .port_enable     (port_enable),
    .span_ready      (span_ready),
    .span_wait       (span_wait),
    .stream_idle     (stream_idle),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .running         (running),
    .program_error   (program_error)
  );

  horizon_unit u_horizon (
    .clk            (core_clk_in),
    .rst_n          (core_rst_n),
    .run_start      (run_start),
    .port_enable    (port_enable),
    .port_horizon_a (port_horizon_a),
    .port_horizon_b (port_horizon_b),
    .port_horizon_c (port_horizon_c),
    .port_horizon_d (port_horizon_d),
    .tester_horizon (tester_horizon)
  );

  // records
  record_arbiter u_arbiter (
    .clk           (core_clk_in),
    .rst_n         (core_rst_n),
    .scan_en       (scan_enable),
    .record_valid  (record_valid),
    .record_data_a (record_data_a),
    .record_data_b (record_data_b),
    .record_data_c (record_data_c),
    .record_data_d (record_data_d),
    .record_ready  (record_ready),
    .status_valid  (status_valid),
    .status_record (status_record),
    .status_taken  (status_taken),
    .fifo_room     (fifo_room),
    .backpressure  (link_backpressure),
    .fifo_reserve  (fifo_reserve),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data)
  );

  record_fifo u_record_fifo (
    .clk           (core_clk_in),
    .rst_n         (core_rst_n),
    .soft_reset    (link_soft_reset),
    .write_reserve (fifo_reserve),
    .write_enable  (fifo_write),
    .write_data    (fifo_data),
    .write_room    (fifo_room),
    .read_clk      (mclk_root),
    .read_rst_n    (mclk_rst_n),
    .scan_en       (scan_enable),
    .record_valid  (link_record_valid),
    .record_data   (link_record_data),
    .record_take   (link_record_take),
    .link_idle     (link_idle),
    .link_reset    (link_reset)
  );

  capture_link u_capture_link (
    .clk          (mclk_root),
    .rst_n        (mclk_rst_n),
    .link_reset   (link_reset),
    .record_valid (link_record_valid),
    .record_data  (link_record_data),
    .record_take  (link_record_take),
    .link_idle    (link_idle),
    .cap_data     (cap_data_out),
    .cap_valid    (cap_valid_out)
  );

  cap_clock_driver u_cap_clock (
    .clk     (mclk_root),
    .cap_clk (cap_clk_out)
  );

  // partition A
  frb_partition u_part_a (
    .core_clk        (core_clk_in),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_enable),
    .scan_in         (scan_in_in[0]),
    .scan_out        (scan_out_out[0]),
    .part_id         (2'd0),
    .port_enable     (port_enable[0]),
    .port_reset      (port_reset_a),
    .event_valid     (event_valid_a),
    .event_cycle     (event_cycle_a),
    .event_mask      (event_mask_a),
    .event_dropped   (event_dropped_a),
    .event_ready     (event_ready_a),
    .stream_empty    (stream_empty_a),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .run_start       (run_start),
    .tester_horizon  (tester_horizon),
    .lag             (lag),
    .span_ready      (span_ready[0]),
    .span_wait       (span_wait[0]),
    .stream_idle     (stream_idle[0]),
    .port_horizon    (port_horizon_a),
    .record_valid    (record_valid[0]),
    .record_data     (record_data_a),
    .record_ready    (record_ready[0]),
    .nocontext_count (nocontext_count_a)
  );

  // partition B
  frb_partition u_part_b (
    .core_clk        (core_clk_in),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_enable),
    .scan_in         (scan_in_in[1]),
    .scan_out        (scan_out_out[1]),
    .part_id         (2'd1),
    .port_enable     (port_enable[1]),
    .port_reset      (port_reset_b),
    .event_valid     (event_valid_b),
    .event_cycle     (event_cycle_b),
    .event_mask      (event_mask_b),
    .event_dropped   (event_dropped_b),
    .event_ready     (event_ready_b),
    .stream_empty    (stream_empty_b),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .run_start       (run_start),
    .tester_horizon  (tester_horizon),
    .lag             (lag),
    .span_ready      (span_ready[1]),
    .span_wait       (span_wait[1]),
    .stream_idle     (stream_idle[1]),
    .port_horizon    (port_horizon_b),
    .record_valid    (record_valid[1]),
    .record_data     (record_data_b),
    .record_ready    (record_ready[1]),
    .nocontext_count (nocontext_count_b)
  );

  // partition C
  frb_partition u_part_c (
    .core_clk        (core_clk_in),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_enable),
    .scan_in         (scan_in_in[2]),
    .scan_out        (scan_out_out[2]),
    .part_id         (2'd2),
    .port_enable     (port_enable[2]),
    .port_reset      (port_reset_c),
    .event_valid     (event_valid_c),
    .event_cycle     (event_cycle_c),
    .event_mask      (event_mask_c),
    .event_dropped   (event_dropped_c),
    .event_ready     (event_ready_c),
    .stream_empty    (stream_empty_c),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .run_start       (run_start),
    .tester_horizon  (tester_horizon),
    .lag             (lag),
    .span_ready      (span_ready[2]),
    .span_wait       (span_wait[2]),
    .stream_idle     (stream_idle[2]),
    .port_horizon    (port_horizon_c),
    .record_valid    (record_valid[2]),
    .record_data     (record_data_c),
    .record_ready    (record_ready[2]),
    .nocontext_count (nocontext_count_c)
  );

  // partition D
  frb_partition u_part_d (
    .core_clk        (core_clk_in),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_enable),
    .scan_in         (scan_in_in[3]),
    .scan_out        (scan_out_out[3]),
    .part_id         (2'd3),
    .port_enable     (port_enable[3]),
    .port_reset      (port_reset_d),
    .event_valid     (event_valid_d),
    .event_cycle     (event_cycle_d),
    .event_mask      (event_mask_d),
    .event_dropped   (event_dropped_d),
    .event_ready     (event_ready_d),
    .stream_empty    (stream_empty_d),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .run_start       (run_start),
    .tester_horizon  (tester_horizon),
    .lag             (lag),
    .span_ready      (span_ready[3]),
    .span_wait       (span_wait[3]),
    .stream_idle     (stream_idle[3]),
    .port_horizon    (port_horizon_d),
    .record_valid    (record_valid[3]),
    .record_data     (record_data_d),
    .record_ready    (record_ready[3]),
    .nocontext_count (nocontext_count_d)
  );

endmodule
