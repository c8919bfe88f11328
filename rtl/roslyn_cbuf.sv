module roslyn_cbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic        fifo_sos,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_restart,

  output logic [15:0] cb_wr_count,
  output logic        cb_sos,
  output logic [15:0] cb_sos_count,

  input  logic        cb_rd_req,
  input  logic [11:0] cb_rd_addr,
  output logic        cb_rd_gnt,
  output logic        cb_rd_valid,
  output logic [31:0] cb_rd_data,

  input  logic        cb_wr_req,
  input  logic [11:0] cb_wr_addr,
  input  logic [47:0] cb_wr_est,
  output logic        cb_wr_gnt,
  output logic        cb_wr_busy
);

  localparam int BANKS = 8;
  localparam int BACK_DEPTH = 4;
  localparam int PTR = $clog2(BACK_DEPTH);

  function automatic logic [7:0] cancel(input logic [7:0] chip, input logic [11:0] estimate);
    logic signed [12:0] diff;
    diff = {{5{chip[7]}}, chip} - {estimate[11], estimate};
    if (diff > 13'sd127) begin
      cancel = 8'h7f;
    end else if (diff < -13'sd128) begin
      cancel = 8'h80;
    end else begin
      cancel = diff[7:0];
    end
  endfunction

  // antenna chip register
  logic        chip_valid;
  logic        chip_sos;
  logic [31:0] chip_data;

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= fifo_valid;
    end
  end

  // loaded without enable so that only the word select lies between FIFO storage and here
  always_ff @(posedge clk) begin
    chip_sos  <= fifo_sos;
    chip_data <= fifo_data;
  end

  // antenna writer
  // round_up holds cb_wr_count rounded up to a multiple of 512, in units of 512, and
  // count_bank and round_bank hold the banks of both one-hot. The chip's own bank and
  // whether it is taken are formed as the chip register loads, so that the bank selects of
  // the grant follow from flops.
  logic             sos_seen;
  logic             sos_seen_next;
  logic             chip_start;
  logic             chip_take;
  logic [6:0]       round_up;
  logic [15:0]      chip_index;
  logic             ant_write;
  logic [BANKS-1:0] count_bank;
  logic [BANKS-1:0] count_bank_next;
  logic [BANKS-1:0] round_bank;
  logic [BANKS-1:0] round_bank_next;
  logic [BANKS-1:0] ant_bank;

  assign chip_start      = chip_valid && chip_sos;
  assign chip_index      = chip_start ? {round_up, 9'd0} : cb_wr_count;
  assign ant_write       = chip_take && !fifo_restart;
  assign sos_seen_next   = !fifo_restart && (sos_seen || ant_write);
  assign round_bank_next = ant_write ? {ant_bank[BANKS-2:0], ant_bank[BANKS-1]} : round_bank;
  assign count_bank_next = !ant_write ? count_bank
                         : (chip_index[8:0] == 9'h1ff) ? {ant_bank[BANKS-2:0], ant_bank[BANKS-1]} : ant_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_take <= 1'b0;
      ant_bank  <= BANKS'(1);
    end else begin
      chip_take <= fifo_valid && (sos_seen_next || fifo_sos);
      ant_bank  <= fifo_sos ? round_bank_next : count_bank_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sos_seen     <= 1'b0;
      cb_wr_count  <= '0;
      round_up     <= '0;
      count_bank   <= BANKS'(1);
      round_bank   <= BANKS'(1);
      cb_sos       <= 1'b0;
      cb_sos_count <= '0;
    end else begin
      sos_seen   <= sos_seen_next;
      round_bank <= round_bank_next;
      count_bank <= count_bank_next;

      if (ant_write) begin
        cb_wr_count <= chip_index + 16'd1;
        round_up    <= chip_index[15:9] + 7'd1;
      end

      cb_sos <= ant_write && chip_start;
      if (ant_write && chip_start) begin
        cb_sos_count <= chip_index;
      end
    end
  end

  // write-back queue
  logic [11:0]           back_addr [BACK_DEPTH];
  logic [47:0]           back_data [BACK_DEPTH];
  logic [BACK_DEPTH-1:0] back_kill;
  logic [PTR:0]          alloc_ptr;
  logic [PTR:0]          arrive_ptr;
  logic [PTR:0]          issue_ptr;
  logic [PTR-1:0]        head;
  logic [BACK_DEPTH-1:0] head_select;
  logic [PTR:0]          back_count;
  logic [PTR:0]          ready_count;
  logic                  back_ready;
  logic                  back_live;
  logic                  back_blocked;
  logic                  back_pop;
  logic                  back_full;
  logic                  back_room;

  // the head's kill bit and bank go through a one-hot copy of the issue pointer, which
  // keeps the pointer's fanout to the data multiplexers off the bank arbitration
  logic       head_kill;
  logic [2:0] head_bank;

  assign head      = issue_ptr[PTR-1:0];
  assign head_kill = |(back_kill & head_select);
  assign back_live = back_ready && !head_kill;

  always_comb begin
    head_bank = '0;
    for (int i = 0; i < BACK_DEPTH; i++) begin
      head_bank = head_bank | (back_addr[i][11:9] & {3{head_select[i]}});
    end
  end

  // banks taken by the antenna writer and the head write-back this cycle, decoded once
  logic [BANKS-1:0] ant_sel;
  logic [BANKS-1:0] back_dec;
  logic [BANKS-1:0] back_sel;
  logic [BANKS-1:0] busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ant_sel[b]  = ant_write && ant_bank[b];
      back_dec[b] = head_bank == 3'(b);
      back_sel[b] = back_live && back_dec[b] && !ant_sel[b];
      busy[b]     = ant_sel[b] || (back_live && back_dec[b]);
    end
  end

  assign back_blocked = |(ant_sel & back_dec);
  assign back_pop     = back_ready && (head_kill || !back_blocked);
  assign back_room    = !back_full || back_pop;

  // bank arbitration: the lane ports see the busy banks through their own bank decode
  logic [BANKS-1:0] wr_want;
  logic [BANKS-1:0] wr_hit;
  logic [BANKS-1:0] rd_hit;
  logic [BANKS-1:0] read_sel;
  logic             read_any;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_want[b] = cb_wr_req && back_room && (cb_wr_addr[11:9] == 3'(b));
      wr_hit[b]  = wr_want[b] && !busy[b];
      rd_hit[b] = cb_rd_req && (cb_rd_addr[11:9] == 3'(b)) && !busy[b];
    end
  end

  assign cb_wr_gnt = |wr_hit;
  assign cb_rd_gnt = |rd_hit && !cb_wr_gnt;
  assign read_sel  = wr_hit | (rd_hit & {BANKS{!cb_wr_gnt}});
  assign read_any  = cb_wr_gnt || cb_rd_gnt;

  // bank slices
  logic [31:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    roslyn_cbuf_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .ant_sel   (ant_sel[b]),
      .ant_row   (chip_index[8:0]),
      .ant_word  (chip_data),
      .back_sel  (back_sel[b]),
      .back_row  (back_addr[head][8:0]),
      .back_word (back_data[head][31:0]),
      .read_sel  (read_sel[b]),
      .read_rmw  (wr_want[b]),
      .lane_row  (cb_rd_addr[8:0]),
      .rmw_row   (cb_wr_addr[8:0]),
      .rdata     (bank_rdata[b])
    );
  end

  // read tags: slice input register, macro, capture register
  logic [2:0]       tag_valid;
  logic [2:0]       tag_back;
  logic [BANKS-1:0] tag_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_any};
    end
  end

  always_ff @(posedge clk) begin
    tag_back    <= {tag_back[1:0], cb_wr_gnt};
    tag_bank[0] <= read_sel;
    tag_bank[1] <= tag_bank[0];
    tag_bank[2] <= tag_bank[1];
  end

  // central read register
  logic [31:0] read_word;
  logic        lane_return;
  logic        back_return;
  logic [31:0] read_next;

  always_comb begin
    read_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_next = read_next | (bank_rdata[b] & {32{tag_bank[2][b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      read_word <= read_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_return <= 1'b0;
      back_return <= 1'b0;
    end else begin
      lane_return <= tag_valid[2] && !tag_back[2];
      back_return <= tag_valid[2] && tag_back[2];
    end
  end

  // lane read register at the last merge, beside the lane array; write-back returns leave
  // before it
  logic        lane_valid;
  logic [31:0] lane_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_return;
    end
  end

  // read_word holds between reads, so the copy needs no enable
  always_ff @(posedge clk) begin
    lane_word <= read_word;
  end

  assign cb_rd_valid = lane_valid;
  assign cb_rd_data  = lane_word;

  // cancellation. The estimate of the next word to arrive is picked out a cycle ahead,
  // so that no entry multiplexer lies ahead of the subtraction.
  logic [PTR:0]   arrive_next;
  logic [PTR-1:0] arrival;
  logic [47:0]    estimate;
  logic [31:0]    cancelled;

  assign arrive_next = arrive_ptr + (PTR+1)'(back_return);
  assign arrival     = arrive_ptr[PTR-1:0];

  always_ff @(posedge clk) begin
    estimate <= back_data[arrive_next[PTR-1:0]];
  end

  assign cancelled = {cancel(read_word[31:24], estimate[47:36]),
                      cancel(read_word[23:16], estimate[35:24]),
                      cancel(read_word[15:8],  estimate[23:12]),
                      cancel(read_word[7:0],   estimate[11:0])};

  // the free entry is loaded on every request with room, so that only the room, and not
  // the grant, decides the load
  always_ff @(posedge clk) begin
    if (cb_wr_req && back_room) begin
      back_addr[alloc_ptr[PTR-1:0]] <= cb_wr_addr;
      back_data[alloc_ptr[PTR-1:0]] <= cb_wr_est;
    end
    if (back_return) begin
      back_data[arrival][31:0] <= cancelled;
    end
  end

  // an entry whose chip the antenna writer stores after the read is dropped, because a
  // write-back must never replace a new antenna chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_kill <= '0;
    end else begin
      for (int i = 0; i < BACK_DEPTH; i++) begin
        if (cb_wr_req && back_room && alloc_ptr[PTR-1:0] == PTR'(i)) begin
          back_kill[i] <= 1'b0;
        end else if (ant_write && chip_index[11:0] == back_addr[i]) begin
          back_kill[i] <= 1'b1;
        end
      end
    end
  end

  // queue pointers and counts, with the late grant as the last select
  logic back_full_if_grant;
  logic back_full_if_none;
  logic back_busy_if_none;

  assign back_full_if_grant = back_pop ? (back_count == (PTR+1)'(BACK_DEPTH)) : (back_count == (PTR+1)'(BACK_DEPTH - 1));
  assign back_full_if_none  = !back_pop && (back_count == (PTR+1)'(BACK_DEPTH));
  assign back_busy_if_none  = back_pop ? (back_count != (PTR+1)'(1)) : (back_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr   <= '0;
      arrive_ptr  <= '0;
      issue_ptr   <= '0;
      head_select <= BACK_DEPTH'(1);
      back_count  <= '0;
      ready_count <= '0;
      back_ready  <= 1'b0;
      back_full   <= 1'b0;
      cb_wr_busy  <= 1'b0;
    end else begin
      arrive_ptr <= arrive_next;
      if (back_pop) begin
        issue_ptr   <= issue_ptr + 1'b1;
        head_select <= {head_select[BACK_DEPTH-2:0], head_select[BACK_DEPTH-1]};
      end
      ready_count <= ready_count + (PTR+1)'(back_return) - (PTR+1)'(back_pop);
      back_ready  <= (ready_count + (PTR+1)'(back_return) - (PTR+1)'(back_pop)) != '0;
      if (cb_wr_gnt) begin
        alloc_ptr  <= alloc_ptr + 1'b1;
        back_count <= back_pop ? back_count : back_count + 1'b1;
        back_full  <= back_full_if_grant;
        cb_wr_busy <= 1'b1;
      end else begin
        back_count <= back_pop ? back_count - 1'b1 : back_count;
        back_full  <= back_full_if_none;
        cb_wr_busy <= back_busy_if_none;
      end
    end
  end

endmodule
