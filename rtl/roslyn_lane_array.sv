module roslyn_lane_array #(
  parameter int N_LANES = 6,
  parameter int LRD     = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,

  // pass queue
  input  logic               next_valid,
  input  logic [2:0]         next_mode,
  input  logic [1:0]         next_vector,
  input  logic [11:0]        next_base,
  input  logic [9:0]         next_eh,
  output logic               next_accept,
  input  logic               pend_go,
  output logic [2:0]         pend_mode,
  output logic [2:0]         cur_mode,
  output logic               pass_start,

  // chip reads
  output logic               chip_want,
  output logic [9:0]         chip_offset,
  output logic               chip_end,
  input  logic               chip_room,
  input  logic               chip_valid,
  input  logic [31:0]        chip_data,

  // rebuilt chips
  input  logic               rb_valid,
  output logic               rb_ready,
  input  logic [11:0]        rb_re,
  input  logic [11:0]        rb_im,
  output logic               rb_done,

  // equalised chips
  output logic               eq_valid,
  input  logic               eq_ready,
  output logic [31:0]        eq_re,
  output logic [31:0]        eq_im,

  // write-backs
  output logic               wb_req,
  output logic [11:0]        wb_addr,
  output logic [47:0]        wb_est,
  input  logic               wb_gnt,
  output logic               recon_done,

  // vector registers
  output logic [1:0]         vector_sel,
  output logic               vector_rotate,
  output logic               vector_ring8,
  input  logic [23:0]        vector_tap [N_LANES],
  input  logic [23:0]        vector_tap8,

  // correlation lane plan and matrix elements
  output logic [2:0]         corr_pass,
  input  logic [2:0]         corr_lag [N_LANES],
  input  logic [N_LANES-1:0] corr_ant_a,
  input  logic [N_LANES-1:0] corr_ant_b,
  input  logic [N_LANES-1:0] corr_use,
  output logic [3:0]         matrix_diag,
  input  logic [23:0]        matrix_element [4],
  input  logic [3:0]         matrix_conj,

  // lane results for the correlation store and the solver
  output logic               result_valid,
  output logic [2:0]         result_mode,
  output logic [5:0]         result_index,
  output logic [27:0]        result_re,
  output logic [27:0]        result_im
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] CORR   = 3'd1;
  localparam logic [2:0] FILTER = 3'd2;
  localparam logic [2:0] RECON  = 3'd3;
  localparam logic [2:0] MATRIX = 3'd4;

  localparam int ODD     = N_LANES % 2;
  localparam int OFFSET  = (N_LANES - 1 + ODD) / 2;
  localparam int WIN     = OFFSET + 8;
  localparam int ADV     = (N_LANES + ODD) / 2;
  // staging holds the chips of the next round and those still in the read pipeline
  localparam int STAGE   = ADV * (1 + (LRD + 9) / 8);
  localparam int EXT     = WIN + STAGE;
  localparam int SPAN    = 519;
  localparam int FEED    = SPAN - WIN;
  localparam int ROUNDS  = (1024 + N_LANES - 1) / N_LANES;
  localparam int MROUNDS = (16 + N_LANES - 1) / N_LANES;
  localparam int CPASSES = (31 + N_LANES - 1) / N_LANES;

  typedef struct packed {
    logic [2:0]  mode;
    logic [1:0]  vector;
    logic [11:0] base;
    logic [9:0]  eh;
  } pass_t;

  // pass queue
  logic  pend_valid;
  pass_t pend;
  pass_t cur;
  logic  pass_end;
  logic  start_ok;
  logic  start;
  logic  pw_full;

  assign pend_mode   = pend.mode;
  assign cur_mode    = cur.mode;
  assign next_accept = next_valid && !pend_valid && !abort;

  always_comb begin
    case (pend.mode)
      FILTER, RECON: start_ok = pend_go && pw_full;
      default:       start_ok = pend_go;
    endcase
  end

  assign start      = !abort && pend_valid && start_ok && (cur.mode == IDLE || pass_end);
  assign pass_start = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend       <= '0;
      cur        <= '0;
    end else if (abort) begin
      pend_valid <= 1'b0;
      cur.mode   <= IDLE;
    end else begin
      if (next_accept) begin
        pend_valid <= 1'b1;
        pend.mode   <= next_mode;
        pend.vector <= next_vector;
        pend.base   <= next_base;
        pend.eh     <= next_eh;
      end else if (start) begin
        pend_valid <= 1'b0;
      end

      if (start) begin
        cur <= pend;
      end else if (pass_end) begin
        cur.mode <= IDLE;
      end
    end
  end

  // issue position
  logic [7:0]  round;
  logic [3:0]  step;
  logic [8:0]  chip_n;
  logic [2:0]  cpass;
  logic [3:0]  fill;
  logic        hold_boundary;
  logic        issue;
  logic        issue_last;
  logic        dump_full;
  logic        parity;
  logic [2:0]  advance;
  logic        shift_round;
  logic        stage_ready;
  logic        corr_arrive;

  assign parity  = (ODD == 1) ? round[0] : 1'b0;
  assign advance = 3'((N_LANES + int'(parity)) / 2);

  always_comb begin
    issue      = 1'b0;
    issue_last = 1'b0;
    pass_end   = 1'b0;
    case (cur.mode)
      FILTER, RECON: begin
        issue_last = (step == 4'd7);
        issue      = !hold_boundary && !(issue_last && dump_full);
        pass_end   = issue && issue_last && (round == 8'(ROUNDS - 1));
      end
      MATRIX: begin
        issue_last = (step == 4'd15);
        issue      = !(issue_last && dump_full);
        pass_end   = issue && issue_last && (round == 8'(MROUNDS - 1));
      end
      CORR: begin
        issue_last = (chip_n == 9'd511);
        issue      = (fill == 4'd8) && (corr_arrive || issue_last) && !(issue_last && dump_full);
        pass_end   = issue && issue_last && (cpass == 3'(CPASSES - 1));
      end
      default: ;
    endcase
  end

  // staging counters
  logic [9:0]  feed_req;
  logic [9:0]  feed_recv;
  logic [9:0]  feed_used;
  logic [9:0]  staged;
  logic [3:0]  pw_count;
  logic [3:0]  pw_req;
  logic        stage_write;
  logic [31:0] stage_data;
  logic        pw_write;
  logic [31:0] pw_data;
  logic        rb_take;
  logic [31:0] rb_word;
  logic [9:0]  used_next;

  assign staged      = feed_recv - feed_used;
  assign stage_ready = (staged >= 10'(advance)) || (feed_recv == 10'(FEED));
  assign shift_round = (cur.mode == FILTER || cur.mode == RECON)
                    && ((issue && issue_last && !pass_end) || hold_boundary) && stage_ready;
  assign used_next   = (feed_used + 10'(advance) > feed_recv) ? feed_recv : feed_used + 10'(advance);
  assign pw_full     = (pw_count == 4'(WIN));
  assign rb_word     = {8'd0, rb_im, rb_re};

  assign rb_ready = (cur.mode == RECON && feed_recv != 10'(FEED) && staged != 10'(STAGE))
                 || (pend_valid && pend.mode == RECON && !pw_full);
  assign rb_take  = rb_valid && rb_ready;
  assign rb_done  = (cur.mode == RECON) && rb_take && (feed_recv == 10'(FEED - 1));

  assign stage_write = (cur.mode == FILTER && chip_valid) || (cur.mode == RECON && rb_take);
  assign stage_data  = (cur.mode == RECON) ? rb_word : chip_data;
  assign pw_write    = (cur.mode == CORR && chip_valid && cpass == 3'd0 && fill != 4'd8)
                    || (cur.mode != FILTER && cur.mode != CORR && pend_valid && pend.mode == FILTER && chip_valid)
                    || (cur.mode != RECON && rb_take);
  assign pw_data     = (cur.mode != RECON && rb_take) ? rb_word : chip_data;
  assign corr_arrive = (cur.mode == CORR) && chip_valid;

  // chip read requests, counted as they enter the sequencer's read queue
  logic [9:0] corr_req;
  logic [3:0] corr_req_pass;
  logic       chip_issued;

  assign chip_issued = chip_want && chip_room;
  assign chip_end    = (cur.mode == CORR) && (corr_req == 10'(SPAN - 1));

  always_comb begin
    chip_want   = 1'b0;
    chip_offset = 10'd0;
    if (cur.mode == FILTER) begin
      chip_want   = (feed_req != 10'(FEED)) && (feed_req - feed_used < 10'(STAGE));
      chip_offset = 10'(WIN) + feed_req;
    end else if (cur.mode == CORR) begin
      chip_want   = (corr_req_pass != 4'(CPASSES));
      chip_offset = corr_req;
    end else if (pend_valid && pend.mode == FILTER) begin
      chip_want   = (pw_req != 4'(WIN));
      chip_offset = 10'(pw_req);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_req  <= '0;
      feed_recv <= '0;
      feed_used <= '0;
      pw_count  <= '0;
      pw_req    <= '0;
      corr_req  <= '0;
      corr_req_pass <= '0;
    end else begin
      if (start) begin
        feed_req  <= '0;
        feed_recv <= '0;
        feed_used <= '0;
      end else begin
        if (cur.mode == FILTER && chip_issued) begin
          feed_req <= feed_req + 10'd1;
        end
        if (stage_write) begin
          feed_recv <= feed_recv + 10'd1;
        end
        if (shift_round) begin
          feed_used <= used_next;
        end
      end

      if (abort || (start && (pend.mode == FILTER || pend.mode == RECON))) begin
        pw_count <= '0;
        pw_req   <= '0;
      end else begin
        if (pw_write && (cur.mode != CORR)) begin
          pw_count <= pw_count + 4'd1;
        end
        if (cur.mode != FILTER && cur.mode != CORR && pend_valid && pend.mode == FILTER && chip_issued) begin
          pw_req <= pw_req + 4'd1;
        end
      end

      // later passes start from the head chips kept in the preload registers; the read
      // queue leaves a free grant slot after a pass's last request, so that no chip arrives
      // with the pass's last issue
      if (start && pend.mode == CORR) begin
        corr_req      <= '0;
        corr_req_pass <= '0;
      end else if (cur.mode == CORR && chip_issued) begin
        if (corr_req == 10'(SPAN - 1)) begin
          corr_req      <= 10'd8;
          corr_req_pass <= corr_req_pass + 4'd1;
        end else begin
          corr_req <= corr_req + 10'd1;
        end
      end
    end
  end

  // window, staging and preload registers
  logic [31:0] win [EXT];
  logic [31:0] win_next [EXT];
  logic [31:0] pw [WIN];
  logic        load_pw;
  logic        corr_shift;
  logic [9:0]  write_slot;

  assign load_pw    = (start && (pend.mode == FILTER || pend.mode == RECON))
                   || (cur.mode == CORR && issue && issue_last && !pass_end);
  assign corr_shift = corr_arrive;
  assign write_slot = shift_round ? (staged - (used_next - feed_used)) : staged;

  always_comb begin
    for (int j = 0; j < EXT; j++) begin
      win_next[j] = win[j];
      if (load_pw) begin
        if (j < WIN) begin
          win_next[j] = pw[j];
        end
      end else if (corr_shift) begin
        if (j < 7) begin
          win_next[j] = win[j+1];
        end else if (j == 7) begin
          win_next[j] = chip_data;
        end
      end else if (shift_round) begin
        for (int a = 1; a <= ADV; a++) begin
          if (32'(advance) == a && j + a < EXT) begin
            win_next[j] = win[j+a];
          end
        end
      end
      if (stage_write && j >= WIN && 10'(j - WIN) == write_slot) begin
        win_next[j] = stage_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < EXT; j++) begin
      win[j] <= win_next[j];
    end
    for (int j = 0; j < WIN; j++) begin
      if (pw_write && ((cur.mode == CORR) ? 4'(j) == fill : 4'(j) == pw_count)) begin
        pw[j] <= pw_data;
      end
    end
  end

  // issue counters
  logic       step_up;
  logic       step_wrap;
  logic       round_up;
  logic [3:0] step_plus;
  logic [7:0] round_plus;
  logic [3:0] diag_moved;

  assign step_wrap  = (cur.mode == FILTER || cur.mode == RECON) && issue && issue_last;
  assign step_up    = (cur.mode == FILTER || cur.mode == RECON || cur.mode == MATRIX) && issue && !step_wrap;
  assign round_up   = shift_round || (cur.mode == MATRIX && issue && issue_last);
  assign step_plus  = step + 4'd1;
  assign round_plus = round + 8'd1;

  // the diagonal (N r - t) mod 16 is a register, so that the element read in the correlation
  // unit starts at a flop; the step's move is formed ahead of round_up, which arrives late
  always_comb begin
    diag_moved = matrix_diag;
    if (step_wrap) begin
      diag_moved = matrix_diag + step;
    end else if (step_up) begin
      diag_moved = matrix_diag - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round         <= '0;
      step          <= '0;
      matrix_diag   <= '0;
      chip_n        <= '0;
      cpass         <= '0;
      fill          <= '0;
      hold_boundary <= 1'b0;
    end else if (start) begin
      round         <= '0;
      step          <= '0;
      matrix_diag   <= '0;
      chip_n        <= '0;
      cpass         <= '0;
      fill          <= (pend.mode == CORR) ? 4'd0 : 4'd8;
      hold_boundary <= 1'b0;
    end else begin
      if (step_wrap) begin
        step <= 4'd0;
      end else if (step_up) begin
        step <= step_plus;
      end
      if (round_up) begin
        round <= round_plus;
      end
      matrix_diag <= round_up ? diag_moved + 4'(N_LANES) : diag_moved;

      case (cur.mode)
        FILTER, RECON: begin
          if (issue && issue_last && !pass_end && !stage_ready) begin
            hold_boundary <= 1'b1;
          end else if (shift_round) begin
            hold_boundary <= 1'b0;
          end
        end
        CORR: begin
          if (corr_arrive && fill != 4'd8) begin
            fill <= fill + 4'd1;
          end
          if (issue) begin
            chip_n <= chip_n + 9'd1;
            if (issue_last) begin
              cpass <= cpass + 3'd1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  assign corr_pass = cpass;

  // vector register control
  assign vector_sel    = cur.vector;
  assign vector_rotate = issue && (cur.mode == FILTER || cur.mode == RECON || cur.mode == MATRIX);
  assign vector_ring8  = (cur.mode == FILTER || cur.mode == RECON);

  // lanes
  logic [N_LANES-1:0] lane_dump;
  logic [31:0]        dump_re [N_LANES];
  logic [31:0]        dump_im [N_LANES];

  function automatic logic [23:0] chip_operand(input logic [31:0] word, input logic ant);
    logic [7:0] re;
    logic [7:0] im;
    re = ant ? word[23:16] : word[7:0];
    im = ant ? word[31:24] : word[15:8];
    return {{4{im[7]}}, im, {4{re[7]}}, re};
  endfunction

  for (genvar m = 0; m < N_LANES; m++) begin : g_lane
    localparam int LOW  = m / 2;
    localparam int HIGH = (m + ODD) / 2 + 7;

    logic        lane_issue;
    logic        lane_ant;
    logic [3:0]  lane_offset;
    logic [3:0]  position;
    logic [31:0] picked;
    logic [23:0] a_value;
    logic [23:0] b_value;
    logic        conj_a;
    logic        conj_b;
    logic        in_range;
    logic        row_over;
    logic        row_half;
    logic        column_half;

    assign lane_ant    = 1'((m + int'(parity)) % 2);
    assign lane_offset = 4'((m + int'(parity)) / 2);

    // sum index N r + m and matrix column t + m of the lane, registered like the diagonal
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_range <= 1'b1;
        row_over <= 1'b0;
        row_half <= 1'b0;
      end else if (start) begin
        in_range <= 1'b1;
        row_over <= 1'b0;
        row_half <= 1'b0;
      end else if (round_up) begin
        in_range <= (N_LANES * int'(round_plus) + m) < 1024;
        row_over <= (N_LANES * int'(round_plus) + m) >= 16;
        row_half <= 1'(((N_LANES * int'(round_plus) + m) / 8) % 2);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_half <= 1'b0;
      end else if (start || step_wrap) begin
        column_half <= 1'b0;
      end else if (step_up) begin
        column_half <= 1'(((int'(step_plus) + m) / 8) % 2);
      end
    end

    always_comb begin
      case (cur.mode)
        CORR:    position = {1'b0, corr_lag[m]};
        RECON:   position = lane_offset + 4'd7 - step;
        default: position = lane_offset + step;
      endcase

      picked = win[LOW];
      for (int p = LOW; p <= HIGH; p++) begin
        if (position == 4'(p)) begin
          picked = win[p];
        end
      end
    end

    always_comb begin
      a_value    = chip_operand(picked, lane_ant);
      b_value    = lane_ant ? vector_tap8 : vector_tap[m];
      conj_a     = 1'b0;
      conj_b     = 1'b0;
      lane_issue = issue;
      case (cur.mode)
        CORR: begin
          a_value    = chip_operand(picked, corr_ant_a[m]);
          b_value    = chip_operand(win[0], corr_ant_b[m]);
          conj_b     = 1'b1;
          lane_issue = issue && corr_use[m];
        end
        FILTER: begin
          b_value    = lane_ant ? vector_tap8 : vector_tap[0];
          conj_b     = 1'b1;
          lane_issue = issue && in_range;
        end
        RECON: begin
          a_value    = picked[23:0];
          b_value    = lane_ant ? vector_tap8 : vector_tap[0];
          lane_issue = issue && in_range;
        end
        MATRIX: begin
          a_value    = matrix_element[{row_half, column_half}];
          conj_a     = matrix_conj[{row_half, column_half}];
          b_value    = vector_tap[m];
          lane_issue = issue && !row_over;
        end
        default: ;
      endcase
    end

    roslyn_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .issue      (lane_issue),
      .first      (step == 4'd0 && (cur.mode != CORR || chip_n == 9'd0)),
      .last       (issue_last),
      .conj_a     (conj_a),
      .conj_b     (conj_b),
      .a_re       (a_value[11:0]),
      .a_im       (a_value[23:12]),
      .b_re       (b_value[11:0]),
      .b_im       (b_value[23:12]),
      .dump_valid (lane_dump[m]),
      .dump_re    (dump_re[m]),
      .dump_im    (dump_im[m])
    );
  end

  // dump bookkeeping: one sum may be in flight while the dump registers wait for the drain
  typedef struct packed {
    logic [2:0] mode;
    logic [7:0] round;
    logic [2:0] cpass;
    logic [11:0] base;
    logic [9:0] eh;
  } tag_t;

  tag_t               flight_tag;
  tag_t               dump_tag;
  tag_t               chain_tag;
  logic [N_LANES-1:0] dump_use;
  logic               chain_load;
  logic [N_LANES-1:0] chain_use;
  logic [27:0]        chain_re [N_LANES];
  logic [27:0]        chain_im [N_LANES];
  logic [3:0]         chain_count;
  logic [2:0]         chain_lane;
  logic               chain_step;

  logic [1:0] quiet;

  assign chain_load = dump_full && (chain_count == 4'd0);

  // sums still in the lanes when a pass is dropped are discarded as they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (abort) begin
      quiet <= 2'd3;
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_last) begin
      flight_tag.mode  <= cur.mode;
      flight_tag.round <= round;
      flight_tag.cpass <= cpass;
      flight_tag.base  <= cur.base;
      flight_tag.eh    <= cur.eh;
    end
    if (|lane_dump) begin
      dump_tag <= flight_tag;
      dump_use <= lane_dump;
    end
    if (chain_load) begin
      chain_tag <= dump_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full   <= 1'b0;
      chain_count <= '0;
      chain_lane  <= '0;
      chain_use   <= '0;
    end else if (abort) begin
      dump_full   <= 1'b0;
      chain_count <= '0;
      chain_use   <= '0;
    end else begin
      if (|lane_dump && quiet == 2'd0) begin
        dump_full <= 1'b1;
      end else if (chain_load) begin
        dump_full <= 1'b0;
      end

      if (chain_load) begin
        chain_count <= 4'(N_LANES);
        chain_lane  <= '0;
        chain_use   <= dump_use;
      end else if (chain_step) begin
        chain_count <= chain_count - 4'd1;
        chain_lane  <= chain_lane + 3'd1;
        chain_use   <= chain_use >> 1;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  // every sum of every job stays below 2^27, so the top four accumulator bits are not drained
  always_ff @(posedge clk) begin
    for (int m = 0; m < N_LANES; m++) begin
      if (chain_load) begin
        chain_re[m] <= dump_re[m][27:0];
        chain_im[m] <= dump_im[m][27:0];
      end else if (chain_step && m + 1 < N_LANES) begin
        chain_re[m] <= chain_re[m+1];
        chain_im[m] <= chain_im[m+1];
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // drain: sum index q = N b + m, chip q / 2 and antenna q mod 2 in filter and reconvolution
  logic        head_valid;
  logic [9:0]  head_q;
  logic        head_ant;
  logic [8:0]  head_chip;
  logic        pair_ready;
  logic [27:0] hold_re;
  logic [27:0] hold_im;
  logic [11:0] est_re;
  logic [11:0] est_im;
  logic [11:0] hold_est_re;
  logic [11:0] hold_est_im;
  logic [7:0]  est_shift;
  logic [10:0] shift_wide;

  assign head_valid = (chain_count != 4'd0) && chain_use[0];
  assign head_q     = 10'(N_LANES * int'(chain_tag.round) + int'(chain_lane));
  assign head_ant   = head_q[0];
  assign head_chip  = head_q[9:1];

  always_comb begin
    pair_ready = 1'b1;
    if (head_valid && head_ant) begin
      if (chain_tag.mode == FILTER) begin
        pair_ready = !eq_valid || eq_ready;
      end else if (chain_tag.mode == RECON) begin
        pair_ready = !wb_req || wb_gnt;
      end
    end
  end

  assign chain_step = (chain_count != 4'd0) && pair_ready;

  // reconvolution estimate SAT_12(RS(acc, 7 - eh)), shift clamped to the range that matters
  assign shift_wide = 11'sd7 - 11'($signed(chain_tag.eh));
  assign est_shift  = ($signed(shift_wide) > 11'sd48) ? 8'd48
                    : ($signed(shift_wide) < -11'sd16) ? 8'hf0 : shift_wide[7:0];

  roslyn_round_shift #(.WIDTH(28)) u_est_re (
    .value  (chain_re[0]),
    .shift  (est_shift),
    .result (est_re)
  );

  roslyn_round_shift #(.WIDTH(28)) u_est_im (
    .value  (chain_im[0]),
    .shift  (est_shift),
    .result (est_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      wb_req   <= 1'b0;
    end else if (abort) begin
      eq_valid <= 1'b0;
      wb_req   <= 1'b0;
    end else begin
      if (eq_valid && eq_ready) begin
        eq_valid <= 1'b0;
      end
      if (wb_req && wb_gnt) begin
        wb_req <= 1'b0;
      end
      if (chain_step && head_valid && head_ant) begin
        if (chain_tag.mode == FILTER) begin
          eq_valid <= 1'b1;
        end else if (chain_tag.mode == RECON) begin
          wb_req <= 1'b1;
        end
      end
    end
  end

  logic [27:0] sum_re;
  logic [27:0] sum_im;

  assign sum_re = hold_re + chain_re[0];
  assign sum_im = hold_im + chain_im[0];

  always_ff @(posedge clk) begin
    if (chain_step && head_valid && !head_ant) begin
      hold_re     <= chain_re[0];
      hold_im     <= chain_im[0];
      hold_est_re <= est_re;
      hold_est_im <= est_im;
    end
    if (chain_step && head_valid && head_ant && chain_tag.mode == FILTER) begin
      eq_re <= 32'($signed(sum_re));
      eq_im <= 32'($signed(sum_im));
    end
    if (chain_step && head_valid && head_ant && chain_tag.mode == RECON) begin
      wb_addr <= chain_tag.base + 12'(head_chip);
      wb_est  <= {est_im, est_re, hold_est_im, hold_est_re};
    end
  end

  logic recon_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_last <= 1'b0;
    end else if (chain_step && head_valid && head_ant && chain_tag.mode == RECON) begin
      recon_last <= (head_chip == 9'd511);
    end
  end

  assign recon_done = wb_req && wb_gnt && recon_last;

  // correlation and matrix results
  // correlation and matrix sums never wait for the drain, so the valid leaves out pair_ready
  assign result_valid = (chain_count != 4'd0) && chain_use[0] && (chain_tag.mode == CORR || chain_tag.mode == MATRIX);
  assign result_mode  = chain_tag.mode;
  assign result_index = (chain_tag.mode == CORR) ? 6'(N_LANES * int'(chain_tag.cpass) + int'(chain_lane))
                                                 : 6'(N_LANES * int'(chain_tag.round) + int'(chain_lane));
  assign result_re    = chain_re[0];
  assign result_im    = chain_im[0];

endmodule
