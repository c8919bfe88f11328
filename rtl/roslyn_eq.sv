module roslyn_eq #(
  parameter int N_LANES = 6
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         ant_clk,
  input  logic         rst_ant_n,
  input  logic         ant_valid,
  input  logic         ant_sos,
  input  logic [31:0]  ant_data,
  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic [31:0]  tap_data,
  output logic         tap_ready,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [31:0]  sym_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,
  input  logic [135:0] pt_in,
  output logic [135:0] pt_out,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // resets and the register clock
  logic rst_core_sync_n;
  logic rst_ant_sync_n;
  logic axi_clk;
  logic axi_tick;

  roslyn_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  roslyn_reset_sync u_rst_ant (
    .clk       (ant_clk),
    .rst_in_n  (rst_ant_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ant_sync_n)
  );

  roslyn_axi_clock u_axi_clock (
    .core_clk  (core_clk),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase),
    .axi_tick  (axi_tick)
  );

  // antenna samples into the chip buffer
  logic        fifo_pop;
  logic        fifo_valid;
  logic        fifo_sos;
  logic [31:0] fifo_data;
  logic        fifo_restart;
  logic [15:0] fifo_drops;

  roslyn_ant_fifo u_fifo (
    .ant_clk      (ant_clk),
    .rst_ant_n    (rst_ant_sync_n),
    .ant_valid    (ant_valid),
    .ant_sos      (ant_sos),
    .ant_data     (ant_data),
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_sync_n),
    .fifo_pop     (fifo_pop),
    .fifo_valid   (fifo_valid),
    .fifo_sos     (fifo_sos),
    .fifo_data    (fifo_data),
    .fifo_restart (fifo_restart),
    .fifo_drops   (fifo_drops)
  );

  logic [15:0] cb_wr_count;
  logic        cb_sos;
  logic [15:0] cb_sos_count;
  logic        cb_rd_req;
  logic [11:0] cb_rd_addr;
  logic        cb_rd_gnt;
  logic        cb_rd_valid;
  logic [31:0] cb_rd_data;
  logic        cb_wr_req;
  logic [11:0] cb_wr_addr;
  logic [47:0] cb_wr_est;
  logic        cb_wr_gnt;
  logic        cb_wr_busy;

  roslyn_cbuf u_cbuf (
    .clk          (core_clk),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_sos     (fifo_sos),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop),
    .fifo_restart (fifo_restart),
    .cb_wr_count  (cb_wr_count),
    .cb_sos       (cb_sos),
    .cb_sos_count (cb_sos_count),
    .cb_rd_req    (cb_rd_req),
    .cb_rd_addr   (cb_rd_addr),
    .cb_rd_gnt    (cb_rd_gnt),
    .cb_rd_valid  (cb_rd_valid),
    .cb_rd_data   (cb_rd_data),
    .cb_wr_req    (cb_wr_req),
    .cb_wr_addr   (cb_wr_addr),
    .cb_wr_est    (cb_wr_est),
    .cb_wr_gnt    (cb_wr_gnt),
    .cb_wr_busy   (cb_wr_busy)
  );

  // registers
  logic                  run;
  logic                  pt_enable;
  logic [3:0]            cg_iter;
  logic [23:0]           diag_load;
  logic [3:0]            user_enable;
  logic [3:0][9:0]       user_offset;
  logic [3:0][23:0]      user_scrambling;
  logic [3:0][7:0]       user_dpcch_gain;
  logic [15:0][23:0]     user_code;
  logic                  slot_num_write;
  logic [3:0]            slot_num_data;
  logic [3:0]            scrambling_write;
  logic                  clear_overrun;
  logic                  clear_abandoned;
  logic                  clear_restart;
  logic                  clear_skipped;
  logic                  clear_overruns;
  logic                  clear_abandons;
  logic                  clear_slots;
  logic                  clear_restarts;

  logic                  overrun;
  logic                  restart;
  logic                  slot_busy;
  logic                  slot_start;
  logic [3:0]            slot_num;
  logic [3:0]            x_valid;
  logic [15:0]           skipped;
  logic [15:0]           overruns;
  logic [15:0]           slots;
  logic [15:0]           restarts;
  logic [16:0]           slot_cycles;

  // tap receiver and engine handshakes
  logic                  solve_req;
  logic                  solve_active;
  logic [3:0]            swap;
  logic [3:0]            ptr;
  logic [3:0]            taps_in_use;
  logic [3:0]            new_taps;
  logic [3:0][9:0]       eh_cur;
  logic [3:0][27:0]      energy_cur;
  logic                  tap_idle;
  logic                  tap_hold;
  logic                  tap_abandoned;
  logic [15:0]           abandons;

  roslyn_axi_regs #(
    .N_LANES (N_LANES)
  ) u_regs (
    .axi_clk          (axi_clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .axi_tick         (axi_tick),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .run              (run),
    .pt_enable        (pt_enable),
    .cg_iter          (cg_iter),
    .diag_load        (diag_load),
    .user_enable      (user_enable),
    .user_offset      (user_offset),
    .user_scrambling  (user_scrambling),
    .user_dpcch_gain  (user_dpcch_gain),
    .user_code        (user_code),
    .slot_num_write   (slot_num_write),
    .slot_num_data    (slot_num_data),
    .scrambling_write (scrambling_write),
    .clear_overrun    (clear_overrun),
    .clear_abandoned  (clear_abandoned),
    .clear_restart    (clear_restart),
    .clear_skipped    (clear_skipped),
    .clear_overruns   (clear_overruns),
    .clear_abandons   (clear_abandons),
    .clear_slots      (clear_slots),
    .clear_restarts   (clear_restarts),
    .overrun          (overrun),
    .tap_abandoned    (tap_abandoned),
    .restart          (restart),
    .slot_busy        (slot_busy),
    .solve_active     (solve_active),
    .tap_hold         (tap_hold),
    .slot_num         (slot_num),
    .skipped          (skipped),
    .fifo_drops       (fifo_drops),
    .overruns         (overruns),
    .abandons         (abandons),
    .slots            (slots),
    .slot_cycles      (slot_cycles),
    .tap_state        ({x_valid, ptr, new_taps, taps_in_use}),
    .restarts         (restarts)
  );

  // user-state memory: port 0 writes belong to the solve while it runs, else to the tap receiver
  logic        engine_mem_write;
  logic [7:0]  engine_mem_write_addr;
  logic [31:0] engine_mem_write_data;
  logic        engine_mem_read;
  logic [7:0]  engine_mem_read_addr;
  logic [31:0] mem_read_data;
  logic        tap_mem_write;
  logic [7:0]  tap_mem_addr;
  logic [31:0] tap_mem_data;

  roslyn_sram_256x32 u_user_mem (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_cs   (solve_active ? engine_mem_write : tap_mem_write),
    .wr_addr (solve_active ? engine_mem_write_addr : tap_mem_addr),
    .wr_data (solve_active ? engine_mem_write_data : tap_mem_data),
    .rd_cs   (engine_mem_read),
    .rd_addr (engine_mem_read_addr),
    .rd_data (mem_read_data)
  );

  roslyn_tap_rx u_tap_rx (
    .clk             (core_clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_data        (tap_data),
    .tap_ready       (tap_ready),
    .mem_write       (tap_mem_write),
    .mem_addr        (tap_mem_addr),
    .mem_data        (tap_mem_data),
    .solve_req       (solve_req),
    .solve_active    (solve_active),
    .swap            (swap),
    .ptr             (ptr),
    .taps_in_use     (taps_in_use),
    .new_taps        (new_taps),
    .eh_cur          (eh_cur),
    .energy_cur      (energy_cur),
    .tap_idle        (tap_idle),
    .tap_hold        (tap_hold),
    .tap_abandoned   (tap_abandoned),
    .abandon_count   (abandons),
    .abandoned_clear (clear_abandoned),
    .abandons_clear  (clear_abandons)
  );

  // engine and despreader
  logic        ds_start;
  logic [1:0]  ds_user;
  logic [2:0]  ds_segment;
  logic [3:0]  ds_slot_num;
  logic        ds_clear_history;
  logic [9:0]  ds_weight_exp;
  logic        eq_valid;
  logic        eq_ready;
  logic [31:0] eq_re;
  logic [31:0] eq_im;
  logic        rb_valid;
  logic        rb_ready;
  logic [11:0] rb_re;
  logic [11:0] rb_im;

  roslyn_engine #(
    .N_LANES (N_LANES)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .cb_wr_count       (cb_wr_count),
    .cb_sos            (cb_sos),
    .cb_sos_count      (cb_sos_count),
    .fifo_restart      (fifo_restart),
    .cb_rd_req         (cb_rd_req),
    .cb_rd_addr        (cb_rd_addr),
    .cb_rd_gnt         (cb_rd_gnt),
    .cb_rd_valid       (cb_rd_valid),
    .cb_rd_data        (cb_rd_data),
    .cb_wr_req         (cb_wr_req),
    .cb_wr_addr        (cb_wr_addr),
    .cb_wr_est         (cb_wr_est),
    .cb_wr_gnt         (cb_wr_gnt),
    .cb_wr_busy        (cb_wr_busy),
    .mem_rd_cs         (engine_mem_read),
    .mem_rd_addr       (engine_mem_read_addr),
    .mem_rd_data       (mem_read_data),
    .mem_wr_cs         (engine_mem_write),
    .mem_wr_addr       (engine_mem_write_addr),
    .mem_wr_data       (engine_mem_write_data),
    .solve_req         (solve_req),
    .solve_active      (solve_active),
    .swap              (swap),
    .tap_idle          (tap_idle),
    .ptr               (ptr),
    .taps_in_use       (taps_in_use),
    .new_taps          (new_taps),
    .eh_cur            (eh_cur),
    .energy_cur        (energy_cur),
    .slot_start        (slot_start),
    .ds_start          (ds_start),
    .ds_user           (ds_user),
    .ds_segment        (ds_segment),
    .ds_slot_num       (ds_slot_num),
    .ds_clear_history  (ds_clear_history),
    .ds_weight_exp     (ds_weight_exp),
    .eq_valid          (eq_valid),
    .eq_ready          (eq_ready),
    .eq_re             (eq_re),
    .eq_im             (eq_im),
    .rb_valid          (rb_valid),
    .rb_ready          (rb_ready),
    .rb_re             (rb_re),
    .rb_im             (rb_im),
    .run               (run),
    .cg_iter           (cg_iter),
    .diag_load         (diag_load),
    .slot_num_write    (slot_num_write),
    .slot_num_data     (slot_num_data),
    .user_enable       (user_enable),
    .user_offset       (user_offset),
    .skipped_clear     (clear_skipped),
    .overruns_clear    (clear_overruns),
    .slots_clear       (clear_slots),
    .restarts_clear    (clear_restarts),
    .overrun_clear     (clear_overrun),
    .restart_clear     (clear_restart),
    .slot_num          (slot_num),
    .slot_busy         (slot_busy),
    .status_overrun    (overrun),
    .status_restart    (restart),
    .skipped           (skipped),
    .overruns          (overruns),
    .slots             (slots),
    .restarts          (restarts),
    .slot_cycles       (slot_cycles),
    .x_valid           (x_valid)
  );

  roslyn_despread u_despread (
    .clk              (core_clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .slot_start       (slot_start),
    .ds_start         (ds_start),
    .ds_user          (ds_user),
    .ds_segment       (ds_segment),
    .ds_slot_num      (ds_slot_num),
    .ds_clear_history (ds_clear_history),
    .ds_weight_exp    (ds_weight_exp),
    .eq_valid         (eq_valid),
    .eq_ready         (eq_ready),
    .eq_re            (eq_re),
    .eq_im            (eq_im),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_re            (rb_re),
    .rb_im            (rb_im),
    .user_scrambling  (user_scrambling),
    .scrambling_write (scrambling_write),
    .user_dpcch_gain  (user_dpcch_gain),
    .user_code        (user_code),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_data         (sym_data)
  );

  // pass-through bus, its enable taken into the core domain so that the clock gates see a
  // core flop
  logic [135:0] pt_middle;
  logic         pt_enable_core;

  always_ff @(posedge core_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      pt_enable_core <= 1'b1;
    end else begin
      pt_enable_core <= pt_enable;
    end
  end

  roslyn_pt_stage #(
    .WIDTH (136)
  ) u_pt_stage0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pt_enable_core),
    .d       (pt_in),
    .q       (pt_middle)
  );

  roslyn_pt_stage #(
    .WIDTH (136)
  ) u_pt_stage1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pt_enable_core),
    .d       (pt_middle),
    .q       (pt_out)
  );

endmodule
