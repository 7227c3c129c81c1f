// Covariance-based edge-directed 2x upscaler with AXI4-Stream input and output.
module angklung_edi
  import edi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // CLOCK AND RESET
  // One reset copy for each unit that takes the reset, and one for each lane
  localparam int REGION_RX = 0;
  localparam int REGION_CONFIG = 1;
  localparam int REGION_LINE_BUFFER = 2;
  localparam int REGION_WINDOW = 3;
  localparam int REGION_COV_ACCUM = 4;
  localparam int REGION_DISPATCH = 5;
  localparam int REGION_BLEND = 6;
  localparam int REGION_DIAG_BUFFER = 7;
  localparam int REGION_OUT_REORDER = 8;
  localparam int REGION_TX = 9;
  localparam int REGION_LANE = 10;
  localparam int REGIONS = REGION_LANE + edi_pkg::LANES;

  logic               clk;
  logic [REGIONS-1:0] region_rst_n;

  edi_clock_mux u_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk)
  );

  edi_reset_sync #(
    .REGIONS (REGIONS)
  ) u_reset_sync (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .bypass       (test_mode),
    .region_rst_n (region_rst_n)
  );

  // Scan chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // RECEIVE AND CONFIGURATION
  logic               cfg_write;
  logic [7:0]         cfg_address;
  logic [15:0]        cfg_value;
  logic               status_request;
  logic               frame_start;
  logic               line_error;
  logic               sync_error;
  logic               tag_error;
  logic               cfg_full;
  logic [9:0]         shadow_width;
  logic [9:0]         shadow_height;
  logic               rx_valid;
  logic               rx_ready;
  logic               rx_token;
  logic               rx_sof;
  logic               rx_eol;
  logic [PIXEL_W-1:0] rx_pixel;
  frame_cfg_t         front_cfg;
  frame_cfg_t         back_cfg;
  logic               front_frame_done;
  logic               back_frame_done;
  logic               status_pending;
  logic               status_start;
  logic [6:0][15:0]   status_words;

  edi_axis_rx u_rx (
    .clk            (clk),
    .rst_n          (region_rst_n[REGION_RX]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_value      (cfg_value),
    .status_request (status_request),
    .frame_start    (frame_start),
    .line_error     (line_error),
    .sync_error     (sync_error),
    .tag_error      (tag_error),
    .cfg_full       (cfg_full),
    .shadow_width   (shadow_width),
    .shadow_height  (shadow_height),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_token       (rx_token),
    .rx_sof         (rx_sof),
    .rx_eol         (rx_eol),
    .rx_pixel       (rx_pixel)
  );

  logic       tick;
  logic       out_valid;
  logic [1:0] cond_flag_count;

  edi_config u_config (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_CONFIG]),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_value        (cfg_value),
    .status_request   (status_request),
    .frame_start      (frame_start),
    .line_error       (line_error),
    .sync_error       (sync_error),
    .tag_error        (tag_error),
    .tick             (tick),
    .out_valid        (out_valid),
    .cond_flag_count  (cond_flag_count),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .cfg_full         (cfg_full),
    .front_frame_done (front_frame_done),
    .back_frame_done  (back_frame_done),
    .front_cfg        (front_cfg),
    .back_cfg         (back_cfg),
    .status_pending   (status_pending),
    .status_start     (status_start),
    .status_words     (status_words)
  );

  // LINE BUFFER AND WINDOW
  logic                    page_reserve;
  logic [6:0]              page_credit;
  logic                    col_valid;
  logic                    col_line_start;
  logic                    col_output;
  logic                    col_first_col;
  logic                    col_last_col;
  logic                    col_first_row;
  logic                    col_last_row;
  logic [4:0][PIXEL_W-1:0] col_pixels;
  logic signed [7:0]       col_poly_c0;
  logic [3:0]              col_cond_shift;

  edi_line_buffer u_line_buffer (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_LINE_BUFFER]),
    .scan_en          (scan_en),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_token         (rx_token),
    .rx_sof           (rx_sof),
    .rx_eol           (rx_eol),
    .rx_pixel         (rx_pixel),
    .front_cfg        (front_cfg),
    .front_frame_done (front_frame_done),
    .page_reserve     (page_reserve),
    .page_credit      (page_credit),
    .tick             (tick),
    .col_valid        (col_valid),
    .col_line_start   (col_line_start),
    .col_output       (col_output),
    .col_first_col    (col_first_col),
    .col_last_col     (col_last_col),
    .col_first_row    (col_first_row),
    .col_last_row     (col_last_row),
    .col_pixels       (col_pixels),
    .col_poly_c0      (col_poly_c0),
    .col_cond_shift   (col_cond_shift)
  );

  logic [4:0][5:0][9:0] window_luma;
  logic                 window_fresh;
  logic                 window_line_start;
  logic                 window_output;
  logic [3:0]           window_cond_shift;
  logic                 tap_valid;
  logic                 tap_first_col;
  logic                 tap_last_col;
  logic                 tap_first_row;
  logic                 tap_last_row;
  logic [PIXEL_W-1:0]   tap_p00;
  logic [PIXEL_W-1:0]   tap_p10;
  logic [PIXEL_W-1:0]   tap_p01;
  logic [PIXEL_W-1:0]   tap_p11;
  logic [PIXEL_W-1:0]   tap_poly_d;
  logic [PIXEL_W-1:0]   tap_poly_v;
  logic [PIXEL_W-1:0]   tap_poly_h;

  edi_window u_window (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_WINDOW]),
    .scan_en           (scan_en),
    .tick              (tick),
    .col_valid         (col_valid),
    .col_line_start    (col_line_start),
    .col_output        (col_output),
    .col_first_col     (col_first_col),
    .col_last_col      (col_last_col),
    .col_first_row     (col_first_row),
    .col_last_row      (col_last_row),
    .col_pixels        (col_pixels),
    .col_poly_c0       (col_poly_c0),
    .col_cond_shift    (col_cond_shift),
    .window_luma       (window_luma),
    .window_fresh      (window_fresh),
    .window_line_start (window_line_start),
    .window_output     (window_output),
    .window_cond_shift (window_cond_shift),
    .tap_valid         (tap_valid),
    .tap_first_col     (tap_first_col),
    .tap_last_col      (tap_last_col),
    .tap_first_row     (tap_first_row),
    .tap_last_row      (tap_last_row),
    .tap_p00           (tap_p00),
    .tap_p10           (tap_p10),
    .tap_p01           (tap_p01),
    .tap_p11           (tap_p11),
    .tap_poly_d        (tap_poly_d),
    .tap_poly_v        (tap_poly_v),
    .tap_poly_h        (tap_poly_h)
  );

  // TRAINING TERMS AND SOLVE
  logic                              terms_valid;
  logic [TERM_COUNT-1:0][TERM_W-1:0] terms_d;
  logic [TERM_COUNT-1:0][TERM_W-1:0] terms_v;
  logic [TERM_COUNT-1:0][TERM_W-1:0] terms_h;
  logic [3:0]                        terms_cond_shift;

  edi_cov_accum u_cov_accum (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_COV_ACCUM]),
    .scan_en           (scan_en),
    .tick              (tick),
    .window_luma       (window_luma),
    .window_fresh      (window_fresh),
    .window_line_start (window_line_start),
    .window_output     (window_output),
    .window_cond_shift (window_cond_shift),
    .terms_valid       (terms_valid),
    .terms_d           (terms_d),
    .terms_v           (terms_v),
    .terms_h           (terms_h),
    .terms_cond_shift  (terms_cond_shift)
  );

  logic                           res_valid;
  logic [3:0][WEIGHT_W-1:0]       res_w_d;
  logic [3:0][WEIGHT_W-1:0]       res_w_v;
  logic [3:0][WEIGHT_W-1:0]       res_w_h;
  logic                           res_flag_d;
  logic                           res_flag_v;
  logic                           res_flag_h;

  edi_solve_dispatch u_solve_dispatch (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_DISPATCH]),
    .lane_rst_n       (region_rst_n[REGION_LANE +: edi_pkg::LANES]),
    .scan_en          (scan_en),
    .tick             (tick),
    .terms_valid      (terms_valid),
    .terms_d          (terms_d),
    .terms_v          (terms_v),
    .terms_h          (terms_h),
    .terms_cond_shift (terms_cond_shift),
    .res_valid        (res_valid),
    .res_w_d          (res_w_d),
    .res_w_v          (res_w_v),
    .res_w_h          (res_w_h),
    .res_flag_d       (res_flag_d),
    .res_flag_v       (res_flag_v),
    .res_flag_h       (res_flag_h)
  );

  // WEIGHT APPLICATION, BLEND AND DIAGONAL ROW
  logic [3:0][WEIGHT_W-1:0] apply_weights;
  logic [3:0][PIXEL_W-1:0]  apply_taps;
  logic [PIXEL_W-1:0]       apply_result;
  logic                     diag_lookup;
  logic                     diag_first_col;
  logic                     diag_first_row;
  logic                     diag_store;
  logic [PIXEL_W-1:0]       diag_store_data;
  logic [PIXEL_W-1:0]       diag_here;
  logic [PIXEL_W-1:0]       diag_left;
  logic [PIXEL_W-1:0]       diag_up;
  logic                     out_first_col;
  logic                     out_last_col;
  logic                     out_first_row;
  logic                     out_last_row;
  logic [PIXEL_W-1:0]       out_copy;
  logic [PIXEL_W-1:0]       out_h;
  logic [PIXEL_W-1:0]       out_v;
  logic [PIXEL_W-1:0]       out_d;

  edi_blend u_blend (
    .clk             (clk),
    .rst_n           (region_rst_n[REGION_BLEND]),
    .scan_en         (scan_en),
    .tick            (tick),
    .res_valid       (res_valid),
    .res_w_d         (res_w_d),
    .res_w_v         (res_w_v),
    .res_w_h         (res_w_h),
    .res_flag_d      (res_flag_d),
    .res_flag_v      (res_flag_v),
    .res_flag_h      (res_flag_h),
    .tap_valid       (tap_valid),
    .tap_first_col   (tap_first_col),
    .tap_last_col    (tap_last_col),
    .tap_first_row   (tap_first_row),
    .tap_last_row    (tap_last_row),
    .tap_p00         (tap_p00),
    .tap_p10         (tap_p10),
    .tap_p01         (tap_p01),
    .tap_p11         (tap_p11),
    .tap_poly_d      (tap_poly_d),
    .tap_poly_v      (tap_poly_v),
    .tap_poly_h      (tap_poly_h),
    .back_cfg        (back_cfg),
    .apply_weights   (apply_weights),
    .apply_taps      (apply_taps),
    .apply_result    (apply_result),
    .diag_lookup     (diag_lookup),
    .diag_first_col  (diag_first_col),
    .diag_first_row  (diag_first_row),
    .diag_store      (diag_store),
    .diag_store_data (diag_store_data),
    .diag_here       (diag_here),
    .diag_left       (diag_left),
    .diag_up         (diag_up),
    .out_valid       (out_valid),
    .out_first_col   (out_first_col),
    .out_last_col    (out_last_col),
    .out_first_row   (out_first_row),
    .out_last_row    (out_last_row),
    .out_copy        (out_copy),
    .out_h           (out_h),
    .out_v           (out_v),
    .out_d           (out_d),
    .cond_flag_count (cond_flag_count),
    .back_frame_done (back_frame_done)
  );

  edi_weight_apply u_weight_apply (
    .clk     (clk),
    .weights (apply_weights),
    .taps    (apply_taps),
    .result  (apply_result)
  );

  edi_diag_buffer u_diag_buffer (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_DIAG_BUFFER]),
    .scan_en          (scan_en),
    .lookup           (diag_lookup),
    .lookup_first_col (diag_first_col),
    .lookup_first_row (diag_first_row),
    .store            (diag_store),
    .store_data       (diag_store_data),
    .here             (diag_here),
    .left             (diag_left),
    .up               (diag_up)
  );

  // OUTPUT REORDER AND TRANSMIT
  logic               pixel_valid;
  logic               pixel_ready;
  logic               pixel_row_first;
  logic               pixel_row_last;
  logic               pixel_frame_first;
  logic [PIXEL_W-1:0] pixel_data;

  edi_out_reorder u_out_reorder (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_OUT_REORDER]),
    .scan_en           (scan_en),
    .tick              (tick),
    .out_valid         (out_valid),
    .out_first_col     (out_first_col),
    .out_last_col      (out_last_col),
    .out_first_row     (out_first_row),
    .out_copy          (out_copy),
    .out_h             (out_h),
    .out_v             (out_v),
    .out_d             (out_d),
    .page_reserve      (page_reserve),
    .page_credit       (page_credit),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_row_first   (pixel_row_first),
    .pixel_row_last    (pixel_row_last),
    .pixel_frame_first (pixel_frame_first),
    .pixel_data        (pixel_data)
  );

  edi_axis_tx u_tx (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_TX]),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_row_first   (pixel_row_first),
    .pixel_row_last    (pixel_row_last),
    .pixel_frame_first (pixel_frame_first),
    .pixel_data        (pixel_data),
    .status_pending    (status_pending),
    .status_words      (status_words),
    .status_start      (status_start),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
