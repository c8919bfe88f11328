module roslyn_engine #(
  parameter int N_LANES = 6,
  parameter int LRD     = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // chip buffer
  input  logic [15:0]      cb_wr_count,
  input  logic             cb_sos,
  input  logic [15:0]      cb_sos_count,
  input  logic             fifo_restart,
  output logic             cb_rd_req,
  output logic [11:0]      cb_rd_addr,
  input  logic             cb_rd_gnt,
  input  logic             cb_rd_valid,
  input  logic [31:0]      cb_rd_data,
  output logic             cb_wr_req,
  output logic [11:0]      cb_wr_addr,
  output logic [47:0]      cb_wr_est,
  input  logic             cb_wr_gnt,
  input  logic             cb_wr_busy,

  // user-state memory: port 1 reads always, port 0 writes while solve_active
  output logic             mem_rd_cs,
  output logic [7:0]       mem_rd_addr,
  input  logic [31:0]      mem_rd_data,
  output logic             mem_wr_cs,
  output logic [7:0]       mem_wr_addr,
  output logic [31:0]      mem_wr_data,

  // tap receiver
  output logic             solve_req,
  output logic             solve_active,
  output logic [3:0]       swap,
  input  logic [3:0]       ptr,
  input  logic [3:0]       taps_in_use,
  input  logic [3:0]       new_taps,
  input  logic [3:0][9:0]  eh_cur,
  input  logic [3:0][27:0] energy_cur,
  input  logic             tap_idle,

  // despreader
  output logic             slot_start,
  output logic             ds_start,
  output logic [1:0]       ds_user,
  output logic [2:0]       ds_segment,
  output logic [3:0]       ds_slot_num,
  output logic             ds_clear_history,
  output logic [9:0]       ds_weight_exp,
  output logic             eq_valid,
  input  logic             eq_ready,
  output logic [31:0]      eq_re,
  output logic [31:0]      eq_im,
  input  logic             rb_valid,
  output logic             rb_ready,
  input  logic [11:0]      rb_re,
  input  logic [11:0]      rb_im,

  // configuration
  input  logic             run,
  input  logic [3:0]       cg_iter,
  input  logic [23:0]      diag_load,
  input  logic             slot_num_write,
  input  logic [3:0]       slot_num_data,
  input  logic [3:0]       user_enable,
  input  logic [3:0][9:0]  user_offset,

  // counters and status
  input  logic             skipped_clear,
  input  logic             overruns_clear,
  input  logic             slots_clear,
  input  logic             restarts_clear,
  input  logic             overrun_clear,
  input  logic             restart_clear,
  output logic [3:0]       slot_num,
  output logic             slot_busy,
  output logic             status_overrun,
  output logic             status_restart,
  output logic [15:0]      skipped,
  output logic [15:0]      overruns,
  output logic [15:0]      slots,
  output logic [15:0]      restarts,
  output logic [16:0]      slot_cycles,
  output logic [3:0]       x_valid
);

  localparam int CAPACITY = (N_LANES >= 7) ? 4 : (N_LANES == 6) ? 3 : 2;

  localparam logic [2:0] CORR   = 3'd1;
  localparam logic [2:0] MATRIX = 3'd4;

  // pass queue, shared by the sequencer and the solver's matrix passes
  logic        seq_next_valid;
  logic [2:0]  seq_next_mode;
  logic [11:0] seq_next_base;
  logic [9:0]  seq_next_eh;
  logic        next_valid;
  logic [2:0]  next_mode;
  logic [1:0]  next_vector;
  logic        next_accept;
  logic        pend_go;
  logic [2:0]  pend_mode;
  logic [2:0]  cur_mode;
  logic        pass_start;
  logic        mp_valid;
  logic [1:0]  mp_vector;

  assign next_valid  = mp_valid || seq_next_valid;
  assign next_mode   = mp_valid ? MATRIX : seq_next_mode;
  assign next_vector = mp_valid ? mp_vector : (seq_next_mode == 3'd3) ? 2'd1 : 2'd0;

  // chip reads and rebuilt chips
  logic       chip_want;
  logic [9:0] chip_offset;
  logic       chip_end;
  logic       chip_room;
  logic       rb_done;
  logic       recon_done;
  logic       lane_abort;

  // vector registers
  logic [1:0]  vector_sel;
  logic        vector_rotate;
  logic        vector_ring8;
  logic [23:0] vector_tap [N_LANES];
  logic [23:0] vector_tap8;

  // correlation plan and matrix elements
  logic [2:0]         corr_pass;
  logic [2:0]         corr_lag [N_LANES];
  logic [N_LANES-1:0] corr_ant_a;
  logic [N_LANES-1:0] corr_ant_b;
  logic [N_LANES-1:0] corr_use;
  logic [3:0]         matrix_diag;
  logic [23:0]        matrix_element [4];
  logic [3:0]         matrix_conj;
  logic               matrix_ready;
  logic [9:0]         matrix_exp;
  logic               corr_start;
  logic [23:0]        corr_load;

  // lane results
  logic        result_valid;
  logic [2:0]  result_mode;
  logic [5:0]  result_index;
  logic [27:0] result_re;
  logic [27:0] result_im;

  // solver
  logic        solve_start;
  logic [3:0]  solve_iter;
  logic [2:0]  solve_count;
  logic [1:0]  solve_order [CAPACITY];
  logic        solve_done;
  logic [CAPACITY-1:0] slot_done;
  logic        lanes_free;
  logic [9:0]  ex [4];
  logic        load_req;
  logic [1:0]  load_vector;
  logic [7:0]  load_base;
  logic        load_accept;
  logic        load_busy;
  logic        load_done;
  logic [9:0]  eh [4];
  logic [27:0] energy [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      eh[u]     = eh_cur[u];
      energy[u] = energy_cur[u];
    end
  end

  roslyn_seq #(
    .CAPACITY (CAPACITY)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .cb_wr_count      (cb_wr_count),
    .cb_sos           (cb_sos),
    .cb_sos_count     (cb_sos_count),
    .cb_wr_busy       (cb_wr_busy),
    .fifo_restart     (fifo_restart),
    .cb_rd_req        (cb_rd_req),
    .cb_rd_addr       (cb_rd_addr),
    .cb_rd_gnt        (cb_rd_gnt),
    .run              (run),
    .cg_iter          (cg_iter),
    .diag_load        (diag_load),
    .slot_num_write   (slot_num_write),
    .slot_num_data    (slot_num_data),
    .user_enable      (user_enable),
    .user_offset      (user_offset),
    .solve_req        (solve_req),
    .solve_active     (solve_active),
    .swap             (swap),
    .ptr              (ptr),
    .taps_in_use      (taps_in_use),
    .new_taps         (new_taps),
    .eh_cur           (eh_cur),
    .energy_cur       (energy_cur),
    .tap_idle         (tap_idle),
    .next_valid       (seq_next_valid),
    .next_mode        (seq_next_mode),
    .next_base        (seq_next_base),
    .next_eh          (seq_next_eh),
    .next_accept      (next_accept && !mp_valid),
    .pend_go          (pend_go),
    .pend_mode        (pend_mode),
    .pass_start       (pass_start),
    .chip_want        (chip_want),
    .chip_offset      (chip_offset),
    .chip_end         (chip_end),
    .chip_room        (chip_room),
    .cur_mode         (cur_mode),
    .rb_done          (rb_done),
    .recon_done       (recon_done),
    .lane_abort       (lane_abort),
    .corr_start       (corr_start),
    .corr_load        (corr_load),
    .matrix_ready     (matrix_ready),
    .solve_start      (solve_start),
    .solve_iter       (solve_iter),
    .solve_count      (solve_count),
    .solve_order      (solve_order),
    .solve_done       (solve_done),
    .slot_done        (slot_done),
    .lanes_free       (lanes_free),
    .ex               (ex),
    .load_req         (load_req),
    .load_vector      (load_vector),
    .load_base        (load_base),
    .load_accept      (load_accept),
    .load_busy        (load_busy),
    .load_done        (load_done),
    .slot_start       (slot_start),
    .ds_start         (ds_start),
    .ds_user          (ds_user),
    .ds_segment       (ds_segment),
    .ds_slot_num      (ds_slot_num),
    .ds_clear_history (ds_clear_history),
    .ds_weight_exp    (ds_weight_exp),
    .skipped_clear    (skipped_clear),
    .overruns_clear   (overruns_clear),
    .slots_clear      (slots_clear),
    .restarts_clear   (restarts_clear),
    .overrun_clear    (overrun_clear),
    .restart_clear    (restart_clear),
    .slot_num         (slot_num),
    .slot_busy        (slot_busy),
    .status_overrun   (status_overrun),
    .status_restart   (status_restart),
    .skipped          (skipped),
    .overruns         (overruns),
    .slots            (slots),
    .restarts         (restarts),
    .slot_cycles      (slot_cycles)
  );

  // the lane array counts a read as it enters the sequencer's queue, a cycle ahead of the grant
  roslyn_lane_array #(
    .N_LANES (N_LANES),
    .LRD     (LRD + 1)
  ) u_lane_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .abort          (lane_abort),
    .next_valid     (next_valid),
    .next_mode      (next_mode),
    .next_vector    (next_vector),
    .next_base      (seq_next_base),
    .next_eh        (seq_next_eh),
    .next_accept    (next_accept),
    .pend_go        (pend_go),
    .pend_mode      (pend_mode),
    .cur_mode       (cur_mode),
    .pass_start     (pass_start),
    .chip_want      (chip_want),
    .chip_offset    (chip_offset),
    .chip_end       (chip_end),
    .chip_room      (chip_room),
    .chip_valid     (cb_rd_valid),
    .chip_data      (cb_rd_data),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .rb_re          (rb_re),
    .rb_im          (rb_im),
    .rb_done        (rb_done),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_re          (eq_re),
    .eq_im          (eq_im),
    .wb_req         (cb_wr_req),
    .wb_addr        (cb_wr_addr),
    .wb_est         (cb_wr_est),
    .wb_gnt         (cb_wr_gnt),
    .recon_done     (recon_done),
    .vector_sel     (vector_sel),
    .vector_rotate  (vector_rotate),
    .vector_ring8   (vector_ring8),
    .vector_tap     (vector_tap),
    .vector_tap8    (vector_tap8),
    .corr_pass      (corr_pass),
    .corr_lag       (corr_lag),
    .corr_ant_a     (corr_ant_a),
    .corr_ant_b     (corr_ant_b),
    .corr_use       (corr_use),
    .matrix_diag    (matrix_diag),
    .matrix_element (matrix_element),
    .matrix_conj    (matrix_conj),
    .result_valid   (result_valid),
    .result_mode    (result_mode),
    .result_index   (result_index),
    .result_re      (result_re),
    .result_im      (result_im)
  );

  roslyn_corr #(
    .N_LANES (N_LANES)
  ) u_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_start    (corr_start),
    .diag_load    (corr_load),
    .matrix_ready (matrix_ready),
    .matrix_exp   (matrix_exp),
    .pass_index   (corr_pass),
    .lane_lag     (corr_lag),
    .lane_ant_a   (corr_ant_a),
    .lane_ant_b   (corr_ant_b),
    .lane_use     (corr_use),
    .result_valid (result_valid && result_mode == CORR),
    .result_index (result_index),
    .result_re    (result_re[25:0]),
    .result_im    (result_im[25:0]),
    .diag         (matrix_diag),
    .element      (matrix_element),
    .element_conj (matrix_conj)
  );

  roslyn_cg #(
    .N_LANES  (N_LANES),
    .CAPACITY (CAPACITY)
  ) u_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .solve_start (solve_start),
    .n_iter      (solve_iter),
    .count       (solve_count),
    .order       (solve_order),
    .ptr         (ptr),
    .eh          (eh),
    .energy      (energy),
    .matrix_exp  (matrix_exp),
    .solve_done  (solve_done),
    .slot_done   (slot_done),
    .lanes_free  (lanes_free),
    .x_valid     (x_valid),
    .ex          (ex),
    .mp_valid    (mp_valid),
    .mp_vector   (mp_vector),
    .mp_accept   (next_accept && mp_valid),
    .res_valid   (result_valid && result_mode == MATRIX),
    .res_re      (result_re),
    .res_im      (result_im),
    .lane_sel    (vector_sel),
    .lane_rotate (vector_rotate),
    .lane_ring8  (vector_ring8),
    .lane_tap    (vector_tap),
    .lane_tap8   (vector_tap8),
    .load_req    (load_req),
    .load_vector (load_vector),
    .load_base   (load_base),
    .load_accept (load_accept),
    .load_busy   (load_busy),
    .load_done   (load_done),
    .mem_rd_cs   (mem_rd_cs),
    .mem_rd_addr (mem_rd_addr),
    .mem_rd_data (mem_rd_data),
    .mem_wr_cs   (mem_wr_cs),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data)
  );

endmodule
