// Lane receivers of the eight data lanes and the frame lane, with word alignment.
module rx_front (
  input  logic [7:0]   ch_clk,
  input  logic [7:0]   ch_clk_n,
  input  logic         fl_clk,
  input  logic         fl_clk_n,
  input  logic         rst_n,
  input  logic         release_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   slot,
  input  logic [7:0]   ch_en,
  input  logic [143:0] rx_data,
  input  logic [2:0]   track_window,
  input  logic [1:0]   track_hyst,
  output logic [95:0]  words,
  output logic         word_valid,
  output logic         word_due,
  output logic         aligned,
  output logic         rephase,
  output logic         rephase_late,
  output logic [8:0]   settled
);

  logic [8:0]  lane_clk;
  logic [8:0]  lane_clk_n;
  logic [44:0] lane_bits;
  logic [26:0] lane_nbits;
  logic [17:0] lane_phase;
  logic [8:0]  lane_settled;
  logic [8:0]  window_end;
  logic [8:0]  acquire;
  logic [1:0]  hysteresis;
  logic [53:0] unused_slips;

  assign lane_clk = {fl_clk, ch_clk};
  assign lane_clk_n = {fl_clk_n, ch_clk_n};

  // A register value of zero still asks for one win; zero on a lane means acquisition.
  assign hysteresis = (track_hyst == 2'd0) ? 2'd1 : track_hyst;

  // CAPTURE RESETS
  // The falling-edge flops leave reset through a falling-edge stage of their
  // own lane, so that their recovery has a whole period from a local source
  // and only these nine stages see the half period from the synchroniser.
  logic [8:0] capture_rst_n;

  reset_fall u_capture_rst [8:0] (
    .clk_n      (lane_clk_n),
    .rst_n      (release_rst_n),
    .test_mode  (test_mode),
    .rst_fall_n (capture_rst_n)
  );

  // LANES

  logic [71:0] position;
  logic [17:0] lane_hyst;

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    assign lane_hyst[2*lane +: 2] = acquire[lane] ? 2'd0 : hysteresis;
    assign lane_phase[2*lane +: 2] = position[8*lane +: 2];
    assign unused_slips[6*lane +: 6] = position[8*lane + 2 +: 6];
  end

  lane_rx u_lane [8:0] (
    .clk           (lane_clk),
    .clk_n         (lane_clk_n),
    .rst_n         (rst_n),
    .capture_rst_n (capture_rst_n),
    .scan_en       (scan_en),
    .rx_data       (rx_data),
    .track_window  (track_window),
    .track_hyst    (lane_hyst),
    .bits          (lane_bits),
    .nbits         (lane_nbits),
    .position      (position),
    .settled       (lane_settled),
    .window_end    (window_end)
  );

  // ALIGNMENT

  word_align u_align (
    .clk           (fl_clk),
    .clk_n         (fl_clk_n),
    .rst_n         (rst_n),
    .capture_rst_n (capture_rst_n[8]),
    .scan_en       (scan_en),
    .slot          (slot),
    .ch_en         (ch_en),
    .frame_tick    (window_end[8]),
    .lane_bits     (lane_bits),
    .lane_nbits    (lane_nbits),
    .lane_phase    (lane_phase),
    .frame_settled (lane_settled[8]),
    .acquire       (acquire),
    .words         (words),
    .word_valid    (word_valid),
    .word_due      (word_due),
    .aligned       (aligned),
    .rephase       (rephase),
    .rephase_late  (rephase_late)
  );

  assign settled = lane_settled & ~acquire;

endmodule
