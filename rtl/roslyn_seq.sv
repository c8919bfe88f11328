module roslyn_seq #(
  parameter int CAPACITY = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // chip buffer writer
  input  logic [15:0]      cb_wr_count,
  input  logic             cb_sos,
  input  logic [15:0]      cb_sos_count,
  input  logic             cb_wr_busy,
  input  logic             fifo_restart,

  // chip reads
  output logic             cb_rd_req,
  output logic [11:0]      cb_rd_addr,
  input  logic             cb_rd_gnt,

  // configuration
  input  logic             run,
  input  logic [3:0]       cg_iter,
  input  logic [23:0]      diag_load,
  input  logic             slot_num_write,
  input  logic [3:0]       slot_num_data,
  input  logic [3:0]       user_enable,
  input  logic [3:0][9:0]  user_offset,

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

  // lane array
  output logic             next_valid,
  output logic [2:0]       next_mode,
  output logic [11:0]      next_base,
  output logic [9:0]       next_eh,
  input  logic             next_accept,
  output logic             pend_go,
  input  logic [2:0]       pend_mode,
  input  logic             pass_start,
  input  logic             chip_want,
  input  logic [9:0]       chip_offset,
  input  logic             chip_end,
  output logic             chip_room,
  input  logic [2:0]       cur_mode,
  input  logic             rb_done,
  input  logic             recon_done,
  output logic             lane_abort,

  // correlation
  output logic             corr_start,
  output logic [23:0]      corr_load,
  input  logic             matrix_ready,

  // solver
  output logic             solve_start,
  output logic [3:0]       solve_iter,
  output logic [2:0]       solve_count,
  output logic [1:0]       solve_order [CAPACITY],
  input  logic             solve_done,
  input  logic [CAPACITY-1:0] slot_done,
  input  logic             lanes_free,
  input  logic [9:0]       ex [4],
  output logic             load_req,
  output logic [1:0]       load_vector,
  output logic [7:0]       load_base,
  input  logic             load_accept,
  input  logic             load_busy,
  input  logic             load_done,

  // despreader
  output logic             slot_start,
  output logic             ds_start,
  output logic [1:0]       ds_user,
  output logic [2:0]       ds_segment,
  output logic [3:0]       ds_slot_num,
  output logic             ds_clear_history,
  output logic [9:0]       ds_weight_exp,

  // status and counters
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
  output logic [16:0]      slot_cycles
);

  localparam logic [2:0] CORR   = 3'd1;
  localparam logic [2:0] FILTER = 3'd2;
  localparam logic [2:0] RECON  = 3'd3;

  localparam int SPAN = 519;

  localparam logic [2:0] P_IDLE  = 3'd0;
  localparam logic [2:0] P_CHIPS = 3'd1;
  localparam logic [2:0] P_CORR  = 3'd2;
  localparam logic [2:0] P_REQ   = 3'd3;
  localparam logic [2:0] P_SWAP  = 3'd4;
  localparam logic [2:0] P_ORDER = 3'd5;
  localparam logic [2:0] P_SOLVE = 3'd6;
  localparam logic [2:0] P_JOBS  = 3'd7;

  logic [2:0]       phase;
  logic [15:0]      slot_s;
  logic [3:0]       slot_users;
  logic [3:0][9:0]  slot_offset;
  logic [3:0]       slot_iter;
  logic             sos_waiting;
  logic [15:0]      sos_next;
  logic [3:0]       carry;
  logic             dropped;
  logic             keys_wait;
  logic [15:0]      span;
  logic [23:0]      diag_load_slot;

  assign span         = cb_wr_count - slot_s;
  assign slot_busy    = (phase != P_IDLE);
  assign solve_active = (phase == P_SWAP || phase == P_ORDER || phase == P_SOLVE);

  // power order key: zero energy lowest, then 2 eh + BITLEN(energy), then the normalised energy
  function automatic logic [4:0] bitlen28(input logic [27:0] v);
    logic [4:0] n;
    n = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (v[b]) begin
        n = 5'(b + 1);
      end
    end
    return n;
  endfunction

  function automatic logic [40:0] power_key(input logic [9:0] e, input logic [27:0] energy);
    logic [4:0]  n;
    logic [11:0] scale;
    logic [27:0] mantissa;
    if (energy == '0) begin
      return '0;
    end
    n        = bitlen28(energy);
    scale    = 12'($signed({e[9], e, 1'b0})) + 12'(n);
    mantissa = energy << (5'd28 - n);
    return {1'b1, !scale[11], scale[10:0], mantissa};
  endfunction

  logic [40:0] key [4];
  logic [40:0] key_q [4];
  logic [2:0]  enabled;
  logic [3:0]  candidate;
  logic [2:0]  rank [4];
  logic [2:0]  taken;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      key[u] = power_key(eh_cur[u], energy_cur[u]);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      key_q[u] <= key[u];
    end
  end

  logic [2:0] candidates;

  always_comb begin
    candidate = slot_users & taps_in_use;
    for (int u = 0; u < 4; u++) begin
      rank[u] = '0;
      for (int v = 0; v < 4; v++) begin
        if (candidate[v] && v != u && (key_q[v] > key_q[u] || (key_q[v] == key_q[u] && v < u))) begin
          rank[u] = rank[u] + 3'd1;
        end
      end
    end
  end

  // the candidates' ranks are 0 to n - 1, so the number taken is min(n, CAPACITY) and is
  // counted without the keys, which keeps the key compares off the skipped and parts registers
  assign enabled    = 3'(slot_users[0]) + 3'(slot_users[1]) + 3'(slot_users[2]) + 3'(slot_users[3]);
  assign candidates = 3'(candidate[0]) + 3'(candidate[1]) + 3'(candidate[2]) + 3'(candidate[3]);
  assign taken      = (candidates > 3'(CAPACITY)) ? 3'(CAPACITY) : candidates;

  // participants, strongest first
  logic [2:0]  parts;
  logic [1:0]  part_user [CAPACITY];
  logic [9:0]  part_offset [CAPACITY];
  logic [2:0]  done [CAPACITY];

  assign solve_count = parts;
  assign solve_order = part_user;
  assign solve_iter  = slot_iter;
  assign corr_load   = diag_load_slot;


  // oldest chip still needed, from the slot start: the slot start while the correlation reads
  // chips; from its end until the participants are chosen, the lowest offset of the enabled
  // users with taps in use or a complete new message, since only their segment jobs can be
  // pending then; from the choice on, the lowest unfinished segment of the participants. With
  // none of them no chip is needed.
  logic [12:0] oldest;
  logic        overrun;
  logic        overrun_seen;
  logic [3:0]  with_taps;

  assign with_taps = slot_users & (taps_in_use | new_taps);

  always_comb begin
    oldest = '0;
    if (phase == P_REQ || phase == P_SWAP || phase == P_ORDER) begin
      oldest = 13'h1fff;
      for (int u = 0; u < 4; u++) begin
        if (with_taps[u] && 13'(slot_offset[u]) < oldest) begin
          oldest = 13'(slot_offset[u]);
        end
      end
    end else if (phase == P_SOLVE || phase == P_JOBS) begin
      oldest = 13'h1fff;
      for (int k = 0; k < CAPACITY; k++) begin
        if (3'(k) < parts && done[k] != 3'd5 && 13'(part_offset[k]) + {done[k], 9'd0} < oldest) begin
          oldest = 13'(part_offset[k]) + {done[k], 9'd0};
        end
      end
    end
  end

  // the comparison is registered, so a drop acts one cycle after the distance is exceeded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
    end else begin
      overrun_seen <= slot_busy && !dropped && ({1'b0, span} > 17'(oldest) + 17'd4096);
    end
  end

  assign overrun = overrun_seen && slot_busy && !dropped;

  // segment jobs
  // job readiness counts a reconvolution that is queued or running as done, so that the next
  // filter pass can be chosen and preloaded while that reconvolution runs
  logic [2:0]  inflight [CAPACITY];
  logic        scan_valid;
  logic [1:0]  scan_k;
  logic [2:0]  scan_s;
  logic        pick_valid;
  logic [1:0]  pick_k;
  logic [2:0]  pick_s;
  logic [11:0] pick_a;

  function automatic logic [2:0] needs(input logic [9:0] off_u, input logic [2:0] s, input logic [9:0] off_v);
    logic signed [13:0] reach;
    logic signed [13:0] segments;
    reach    = 14'(off_u) + 14'({s, 9'd0}) + 14'd518 - 14'(off_v);
    segments = (reach >>> 9) + 14'sd1;
    if (segments < 0) begin
      return 3'd0;
    end else if (segments > 5) begin
      return 3'd5;
    end
    return segments[2:0];
  endfunction

  always_comb begin
    logic [2:0] next_s [CAPACITY];
    logic       ready;
    scan_valid = 1'b0;
    scan_k     = '0;
    scan_s     = '0;
    for (int k = 0; k < CAPACITY; k++) begin
      next_s[k] = done[k] + inflight[k];
    end
    for (int k = CAPACITY - 1; k >= 0; k--) begin
      ready = (3'(k) < parts) && (next_s[k] != 3'd5)
           && ({1'b0, span} >= 17'(part_offset[k]) + 17'({next_s[k], 9'd0}) + 17'(SPAN));
      for (int v = 0; v < CAPACITY; v++) begin
        if (v < k && next_s[v] < needs(part_offset[k], next_s[k], part_offset[v])) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        scan_valid = 1'b1;
        scan_k     = 2'(k);
        scan_s     = next_s[k];
      end
    end
  end

  // the scan result is registered; the inputs it depends on only change while no job can be chosen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_k     <= '0;
      pick_s     <= '0;
      pick_a     <= '0;
    end else begin
      pick_valid <= scan_valid && (phase == P_SOLVE || phase == P_JOBS);
      pick_k     <= scan_k;
      pick_s     <= scan_s;
      pick_a     <= slot_s[11:0] + 12'(part_offset[scan_k]) + {scan_s, 9'd0};
    end
  end

  // reconvolutions in flight, oldest first, and the last one completed
  logic        rq_valid [2];
  logic [1:0]  rq_k [2];
  logic [11:0] rq_a [2];
  logic [11:0] last_recon_a;
  logic        last_recon_valid;
  logic        blocked;

  function automatic logic overlaps(input logic [11:0] read_a, input logic [11:0] write_a);
    logic [11:0] d;
    d = read_a - write_a;
    return (d < 12'd512) || (d > 12'(4096 - SPAN));
  endfunction

  always_comb begin
    blocked = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (rq_valid[i] && overlaps(pick_a, rq_a[i])) begin
        blocked = 1'b1;
      end
    end
    if (last_recon_valid && cb_wr_busy && overlaps(pick_a, last_recon_a)) begin
      blocked = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < CAPACITY; k++) begin
      inflight[k] = '0;
      for (int i = 0; i < 2; i++) begin
        if (rq_valid[i] && rq_k[i] == 2'(k)) begin
          inflight[k] = inflight[k] + 3'd1;
        end
      end
    end
  end

  // filter job from its choice to its start, reconvolution from the filter's start to its own
  logic        f_valid;
  logic        f_queued;
  logic [1:0]  f_k;
  logic [2:0]  f_s;
  logic [11:0] f_a;
  logic        f_load_issued;
  logic        f_loaded;
  logic        f_ds;
  logic        r_valid;
  logic        r_queued;
  logic [1:0]  r_k;
  logic [11:0] r_a;
  logic        r_load_issued;
  logic        r_loaded;
  logic        rb_pending;
  logic [11:0] cur_filter_a;
  logic        all_done;
  logic        corr_queued;
  logic        choose;
  logic        filter_started;
  logic        recon_started;

  always_comb begin
    all_done = 1'b1;
    for (int k = 0; k < CAPACITY; k++) begin
      if (3'(k) < parts && done[k] != 3'd5) begin
        all_done = 1'b0;
      end
    end
  end

  assign filter_started = pass_start && pend_mode == FILTER;
  assign recon_started  = pass_start && pend_mode == RECON;
  // the first jobs may start while the weaker users' solves end, once the lanes are no longer needed
  // by the solve and the job's own user is done
  assign choose = (phase == P_JOBS || (phase == P_SOLVE && lanes_free && slot_done[pick_k]))
               && !dropped && !f_valid && !r_valid && pick_valid && !blocked;

  // pass queue: one descriptor at a time, taken by the lane array when its queue is free
  always_comb begin
    next_valid = 1'b0;
    next_mode  = CORR;
    next_base  = slot_s[11:0];
    next_eh    = '0;
    if (phase == P_CORR && !corr_queued) begin
      next_valid = 1'b1;
    end else if (f_valid && !f_queued) begin
      next_valid = 1'b1;
      next_mode  = FILTER;
      next_base  = f_a;
    end else if (r_valid && !r_queued) begin
      next_valid = 1'b1;
      next_mode  = RECON;
      next_base  = r_a;
      next_eh    = eh_cur[part_user[r_k]];
    end
  end

  assign pend_go = (pend_mode == FILTER) ? (f_loaded && f_ds)
                 : (pend_mode == RECON)  ? r_loaded : 1'b1;

  // chip reads: correlation, running filter, preload of the queued filter; the offset comes
  // late from the lane array, so a prefix adder is used
  logic [11:0] rd_base;
  logic [11:0] rd_addr;

  always_comb begin
    if (cur_mode == CORR) begin
      rd_base = slot_s[11:0];
    end else if (cur_mode == FILTER) begin
      rd_base = cur_filter_a;
    end else begin
      rd_base = f_a;
    end
  end

  roslyn_sklansky_adder #(.WIDTH(12)) u_rd_addr (
    .a        (rd_base),
    .b        ({2'b00, chip_offset}),
    .carry_in (1'b0),
    .sum      (rd_addr)
  );

  // read queue of two requests: the lane array counts a read as it enters, against the room
  // at the cycle's start, and the grant takes the head from flops, so it never reaches the
  // lane array
  logic [1:0]  queue_valid;
  logic [11:0] queue_addr [2];
  logic [1:0]  queue_end;
  logic [1:0]  valid_next;
  logic [11:0] addr_next [2];
  logic [1:0]  end_next;
  logic        queue_push;
  logic        queue_pop;
  logic        grant_gap;

  assign chip_room  = !queue_valid[1] && !dropped;
  assign queue_push = chip_want && chip_room;
  assign cb_rd_req  = queue_valid[0] && !dropped && !grant_gap;
  assign cb_rd_addr = queue_addr[0];
  assign queue_pop  = cb_rd_req && cb_rd_gnt;

  always_comb begin
    valid_next   = queue_valid;
    addr_next[0] = queue_addr[0];
    addr_next[1] = queue_addr[1];
    end_next     = queue_end;
    if (queue_pop) begin
      valid_next[0] = queue_valid[1];
      addr_next[0]  = queue_addr[1];
      end_next[0]   = queue_end[1];
      valid_next[1] = 1'b0;
    end
    if (queue_push) begin
      if (!valid_next[0]) begin
        valid_next[0] = 1'b1;
        addr_next[0]  = rd_addr;
        end_next[0]   = chip_end;
      end else begin
        valid_next[1] = 1'b1;
        addr_next[1]  = rd_addr;
        end_next[1]   = chip_end;
      end
    end
  end

  // a correlation pass's last read is granted alone, so that the next pass's first chip
  // cannot arrive while the window reloads for the pass's last issue; a dropped slot empties
  // the queue, since its reads would never be granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      grant_gap   <= 1'b0;
    end else if (dropped) begin
      queue_valid <= '0;
      grant_gap   <= 1'b0;
    end else begin
      queue_valid <= valid_next;
      grant_gap   <= queue_pop && queue_end[0];
    end
  end

  always_ff @(posedge clk) begin
    queue_addr[0] <= addr_next[0];
    queue_addr[1] <= addr_next[1];
    queue_end     <= end_next;
  end

  // weights into vector register 0, taps into vector register 1
  always_comb begin
    load_req    = 1'b0;
    load_vector = 2'd0;
    load_base   = {part_user[f_k], 6'd16};
    if (f_valid && !f_load_issued && !load_busy && slot_done[0]) begin
      load_req = 1'b1;
    end else if (r_valid && !r_load_issued && !load_busy && slot_done[1]) begin
      load_req    = 1'b1;
      load_vector = 2'd1;
      load_base   = {part_user[r_k], ptr[part_user[r_k]] ? 6'd48 : 6'd0};
    end
  end

  // despreader job start, once the previous reconvolution has taken its last rebuilt chip
  assign ds_start         = f_valid && !f_ds && !rb_pending;
  assign ds_user          = part_user[f_k];
  assign ds_segment       = f_s;
  assign ds_clear_history = (f_s == 3'd0) && !carry[part_user[f_k]];
  assign ds_weight_exp    = ex[part_user[f_k]];
  // a drop during the solve leaves the solver's matrix passes running
  assign lane_abort       = (overrun || (fifo_restart && slot_busy && !dropped)) && (!solve_active || lanes_free);

  logic        rq_push;
  logic        rq_pop;

  assign rq_push = filter_started;
  assign rq_pop  = recon_done && rq_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        rq_valid[i] <= 1'b0;
        rq_k[i]     <= '0;
        rq_a[i]     <= '0;
      end
      last_recon_a     <= '0;
      last_recon_valid <= 1'b0;
    end else if (lane_abort || phase == P_IDLE) begin
      for (int i = 0; i < 2; i++) begin
        rq_valid[i] <= 1'b0;
      end
      last_recon_valid <= 1'b0;
    end else begin
      if (rq_pop) begin
        last_recon_a     <= rq_a[0];
        last_recon_valid <= 1'b1;
      end
      case ({rq_push, rq_pop})
        2'b01: begin
          rq_valid[0] <= rq_valid[1];
          rq_k[0]     <= rq_k[1];
          rq_a[0]     <= rq_a[1];
          rq_valid[1] <= 1'b0;
        end
        2'b10: begin
          if (!rq_valid[0]) begin
            rq_valid[0] <= 1'b1;
            rq_k[0]     <= f_k;
            rq_a[0]     <= f_a;
          end else begin
            rq_valid[1] <= 1'b1;
            rq_k[1]     <= f_k;
            rq_a[1]     <= f_a;
          end
        end
        2'b11: begin
          if (rq_valid[1]) begin
            rq_k[0]     <= rq_k[1];
            rq_a[0]     <= rq_a[1];
            rq_k[1]     <= f_k;
            rq_a[1]     <= f_a;
          end else begin
            rq_k[0]     <= f_k;
            rq_a[0]     <= f_a;
          end
        end
        default: ;
      endcase
    end
  end

  // slot control
  logic        start_slot;
  logic [16:0] cycle_count;
  logic        counting;
  logic        drop;

  assign start_slot = (phase == P_IDLE) && run && (cb_sos || sos_waiting) && !fifo_restart;
  assign slot_start = start_slot;
  assign drop       = overrun || (fifo_restart && slot_busy && !dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= P_IDLE;
      slot_s         <= '0;
      slot_users     <= '0;
      slot_offset    <= '0;
      slot_iter      <= '0;
      diag_load_slot <= '0;
      slot_num       <= '0;
      ds_slot_num    <= '0;
      sos_waiting    <= 1'b0;
      sos_next       <= '0;
      carry          <= '0;
      dropped        <= 1'b0;
      keys_wait      <= 1'b0;
      solve_req      <= 1'b0;
      swap           <= '0;
      solve_start    <= 1'b0;
      corr_start     <= 1'b0;
      corr_queued    <= 1'b0;
      parts          <= '0;
      status_overrun <= 1'b0;
      status_restart <= 1'b0;
      skipped        <= '0;
      overruns       <= '0;
      slots          <= '0;
      restarts       <= '0;
      slot_cycles    <= '0;
      cycle_count    <= '0;
      counting       <= 1'b0;
      f_valid        <= 1'b0;
      f_queued       <= 1'b0;
      f_k            <= '0;
      f_s            <= '0;
      f_a            <= '0;
      f_load_issued  <= 1'b0;
      f_loaded       <= 1'b0;
      f_ds           <= 1'b0;
      r_valid        <= 1'b0;
      r_queued       <= 1'b0;
      r_k            <= '0;
      r_a            <= '0;
      r_load_issued  <= 1'b0;
      r_loaded       <= 1'b0;
      rb_pending     <= 1'b0;
      cur_filter_a   <= '0;
      for (int k = 0; k < CAPACITY; k++) begin
        part_user[k]   <= '0;
        part_offset[k] <= '0;
        done[k]        <= '0;
      end
    end else begin
      swap        <= '0;
      solve_start <= 1'b0;
      corr_start  <= 1'b0;

      // number of the next slot
      if (slot_num_write) begin
        slot_num <= slot_num_data;
      end else if (start_slot) begin
        slot_num <= (slot_num == 4'd14) ? 4'd0 : slot_num + 4'd1;
      end

      // a start of slot during a slot is kept for its end, the latest one
      if (fifo_restart || drop || (phase == P_IDLE && !run)) begin
        sos_waiting <= 1'b0;
      end else if (cb_sos && slot_busy) begin
        sos_waiting <= 1'b1;
        sos_next    <= cb_sos_count;
      end else if (start_slot) begin
        sos_waiting <= 1'b0;
      end

      if (counting) begin
        cycle_count <= cycle_count + 17'd1;
      end

      // counters and sticky status
      if (skipped_clear) begin
        skipped <= '0;
      end else if (phase == P_ORDER) begin
        skipped <= skipped + 16'(enabled - taken);
      end
      if (overruns_clear) begin
        overruns <= '0;
      end else if (overrun) begin
        overruns <= overruns + 16'd1;
      end
      if (restarts_clear) begin
        restarts <= '0;
      end else if (drop && !overrun) begin
        restarts <= restarts + 16'd1;
      end
      if (slots_clear) begin
        slots <= '0;
      end else if (phase == P_JOBS && !dropped && all_done) begin
        slots <= slots + 16'd1;
      end
      if (overrun) begin
        status_overrun <= 1'b1;
      end else if (overrun_clear) begin
        status_overrun <= 1'b0;
      end
      if (drop && !overrun) begin
        status_restart <= 1'b1;
      end else if (restart_clear) begin
        status_restart <= 1'b0;
      end

      // jobs
      if (choose) begin
        f_valid       <= 1'b1;
        f_queued      <= 1'b0;
        f_k           <= pick_k;
        f_s           <= pick_s;
        f_a           <= pick_a;
        f_load_issued <= 1'b0;
        f_loaded      <= 1'b0;
        f_ds          <= 1'b0;
      end
      if (f_valid && next_accept && next_mode == FILTER) begin
        f_queued <= 1'b1;
      end
      if (f_valid && load_accept && load_vector == 2'd0) begin
        f_load_issued <= 1'b1;
      end
      if (load_done && f_load_issued && !f_loaded) begin
        f_loaded <= 1'b1;
      end
      if (ds_start) begin
        f_ds       <= 1'b1;
        rb_pending <= 1'b1;
      end else if (rb_done) begin
        rb_pending <= 1'b0;
      end

      if (filter_started) begin
        f_valid       <= 1'b0;
        cur_filter_a  <= f_a;
        r_valid       <= 1'b1;
        r_queued      <= 1'b0;
        r_k           <= f_k;
        r_a           <= f_a;
        r_load_issued <= 1'b0;
        r_loaded      <= 1'b0;
      end
      if (r_valid && next_accept && next_mode == RECON) begin
        r_queued <= 1'b1;
      end
      if (r_valid && load_accept && load_vector == 2'd1) begin
        r_load_issued <= 1'b1;
      end
      if (load_done && r_load_issued && !r_loaded) begin
        r_loaded <= 1'b1;
      end
      if (recon_started) begin
        r_valid <= 1'b0;
      end
      if (rq_pop) begin
        done[rq_k[0]] <= done[rq_k[0]] + 3'd1;
      end

      case (phase)
        P_IDLE: begin
          dropped <= 1'b0;
          if (start_slot) begin
            phase          <= P_CHIPS;
            slot_s         <= (sos_waiting && !cb_sos) ? sos_next : cb_sos_count;
            slot_users     <= user_enable;
            slot_offset    <= user_offset;
            slot_iter      <= cg_iter;
            diag_load_slot <= diag_load;
            ds_slot_num    <= slot_num;
            corr_queued    <= 1'b0;
            parts          <= '0;
          end
        end

        P_CHIPS: begin
          if (span >= 16'(SPAN) && !cb_wr_busy) begin
            phase       <= P_CORR;
            corr_start  <= 1'b1;
            counting    <= 1'b1;
            cycle_count <= '0;
          end
        end

        P_CORR: begin
          if (next_accept && next_mode == CORR) begin
            corr_queued <= 1'b1;
          end
          if (corr_queued && matrix_ready && !corr_start) begin
            phase     <= P_REQ;
            solve_req <= 1'b1;
          end
        end

        P_REQ: begin
          if (tap_idle) begin
            phase     <= P_SWAP;
            solve_req <= 1'b0;
            swap      <= new_taps;
          end
        end

        // the tap receiver takes the new taps at the swap; their keys are registered, then ranked
        P_SWAP: begin
          keys_wait <= !keys_wait;
          if (keys_wait) begin
            phase <= P_ORDER;
          end
        end

        P_ORDER: begin
          phase       <= P_SOLVE;
          solve_start <= 1'b1;
          parts       <= taken;
          for (int k = 0; k < CAPACITY; k++) begin
            part_user[k]   <= '0;
            part_offset[k] <= '0;
            done[k]        <= '0;
            for (int u = 0; u < 4; u++) begin
              if (candidate[u] && rank[u] == 3'(k)) begin
                part_user[k]   <= 2'(u);
                part_offset[k] <= slot_offset[u];
              end
            end
          end
        end

        P_SOLVE: begin
          if (solve_done) begin
            phase <= P_JOBS;
          end
        end

        default: begin
          if (all_done) begin
            phase       <= P_IDLE;
            counting    <= 1'b0;
            slot_cycles <= cycle_count;
            for (int u = 0; u < 4; u++) begin
              carry[u] <= 1'b0;
            end
            for (int k = 0; k < CAPACITY; k++) begin
              if (3'(k) < parts) begin
                carry[part_user[k]] <= 1'b1;
              end
            end
          end
        end
      endcase

      // a dropped slot stops its passes at once; a solve already running is let finish
      if (drop) begin
        dropped    <= 1'b1;
        counting   <= 1'b0;
        f_valid    <= 1'b0;
        r_valid    <= 1'b0;
        rb_pending <= 1'b0;
        carry      <= '0;
        if (phase != P_SWAP && phase != P_ORDER && phase != P_SOLVE) begin
          phase     <= P_IDLE;
          solve_req <= 1'b0;
        end
      end
      if (dropped && phase == P_SOLVE && solve_done) begin
        phase <= P_IDLE;
      end
    end
  end

endmodule
