module roslyn_ant_fifo (
  input  logic        ant_clk,
  input  logic        rst_ant_n,
  input  logic        ant_valid,
  input  logic        ant_sos,
  input  logic [31:0] ant_data,

  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic        fifo_sos,
  output logic [31:0] fifo_data,
  output logic        fifo_restart,
  output logic [15:0] fifo_drops
);

  // each bit is a reduction of its own, so the depth is a tree rather than a chain
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Each domain's own reset clears its half of the FIFO at once. The other domain's state
  // reaches a half only through a two-flop synchroniser, so that the half is cleared and
  // held, and later released, at its own edges, and no flip-flop of the running domain
  // samples a half while it clears asynchronously. The antenna domain exports its reset
  // with a release two ant_clk edges late (49 ns or more), so that the core side cannot
  // miss a short one. The core side exports core_up, which falls at once with its reset and
  // rises only once the core side is ready to read: after its own reset it waits until it
  // sees the write side held (write_live low, which clears the write pointer at the same
  // edge), and then two more core_clk edges, by when that cleared pointer has crossed its
  // three flip-flops. The antenna side samples core_up through its own reset as well, so
  // the write side opens neither while the core domain is in reset nor before its read side
  // can drain the FIFO, in any order of the two releases. The pointers and the drop count
  // cross through three flip-flops, one more than the other domain's reset, so a half is
  // held before the other half's cleared pointer can reach it and never sees that pointer
  // jump.
  logic       core_up;
  logic       held_seen;
  logic [1:0] ant_up;
  logic       core_live_ant;
  logic       ant_live_core;
  logic       write_live;
  logic       write_live_core;

  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      ant_up <= '0;
    end else begin
      ant_up <= {ant_up[0], 1'b1};
    end
  end

  // the write side takes the core as it is, even while its own reset holds it
  roslyn_sync #(.HAS_RESET(1'b0)) u_core_in_ant (
    .clk   (ant_clk),
    .rst_n (rst_ant_n),
    .d     (core_up),
    .q     (core_live_ant)
  );

  // the read side takes the antenna side as running, and the write side as not yet held,
  // while its own reset holds it
  roslyn_sync #(.RESET_VALUE(1'b1)) u_ant_in_core (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (ant_up[1]),
    .q     (ant_live_core)
  );

  roslyn_sync #(.RESET_VALUE(1'b1)) u_write_in_core (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (write_live),
    .q     (write_live_core)
  );

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_seen <= 1'b0;
      core_up   <= 1'b0;
    end else begin
      if (!write_live_core) begin
        held_seen <= 1'b1;
      end
      core_up <= held_seen;
    end
  end

  // input register
  logic        in_valid;
  logic        in_sos;
  logic [31:0] in_data;

  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ant_valid;
    end
  end

  always_ff @(posedge ant_clk) begin
    in_sos  <= ant_sos;
    in_data <= ant_data;
  end

  // write side, held and cleared at ant_clk edges while the core side is not up; write_live
  // low means that the write pointer is zero and stays zero until it rises
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_ant;
  logic [2:0]  full_wait;
  logic        full;
  logic        push;
  logic [32:0] storage [8];

  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      write_live <= 1'b0;
    end else begin
      write_live <= core_live_ant;
    end
  end

  roslyn_sync #(.WIDTH(4), .STAGES(3)) u_rd_sync (
    .clk   (ant_clk),
    .rst_n (rst_ant_n),
    .d     (rd_gray),
    .q     (rd_gray_ant)
  );

  // After a reset of either domain the write side may still see the read pointer from
  // before it, until the cleared one has crossed, so for seven edges after its own reset or
  // its hold it takes the FIFO as not full: it starts empty and pushes at most six words
  // meanwhile.
  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      full_wait <= 3'd7;
    end else if (!core_live_ant) begin
      full_wait <= 3'd7;
    end else if (full_wait != 3'd0) begin
      full_wait <= full_wait - 3'd1;
    end
  end

  assign full        = (full_wait == 3'd0) && (wr_gray == {~rd_gray_ant[3:2], rd_gray_ant[1:0]});
  assign push        = in_valid && write_live && core_live_ant && !full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!core_live_ant) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge ant_clk) begin
    if (push) begin
      storage[wr_bin[2:0]] <= {in_sos, in_data};
    end
  end

  // drop counter, reset by the antenna reset only
  logic        drop;
  logic [15:0] drop_bin;
  logic [15:0] drop_bin_next;
  logic [15:0] drop_gray;

  // the drop is registered, so that the counter's increment comes from one flip-flop
  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      drop <= 1'b0;
    end else begin
      drop <= in_valid && !push;
    end
  end

  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge ant_clk or negedge rst_ant_n) begin
    if (!rst_ant_n) begin
      drop_bin  <= '0;
      drop_gray <= '0;
    end else if (drop && drop_bin != 16'hffff) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // read side, held and cleared at core_clk edges while the antenna domain is in reset, and
  // after the core's own reset until core_up has risen
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_core;
  logic       read_live;
  logic       restart_due;

  roslyn_sync #(.WIDTH(4), .STAGES(3)) u_wr_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  // storage is read across domains, only under the synchronised write pointer
  // ant_live_core gates at once, since the write pointer's clear may cross a cycle ahead of it
  assign fifo_valid            = read_live && ant_live_core && (rd_gray != wr_gray_core);
  assign {fifo_sos, fifo_data} = storage[rd_bin[2:0]];
  assign rd_bin_next           = rd_bin + 4'd1;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!read_live || !ant_live_core) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (fifo_pop && fifo_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // a restart follows a hold for the antenna reset, as the read side comes live, so that
  // the writer sees it with the first word it can pop; the core's own reset gives none
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_live    <= 1'b0;
      restart_due  <= 1'b0;
      fifo_restart <= 1'b0;
    end else begin
      read_live    <= ant_live_core && core_up;
      fifo_restart <= ant_live_core && core_up && !read_live && restart_due;
      if (!ant_live_core) begin
        restart_due <= 1'b1;
      end else if (fifo_restart) begin
        restart_due <= 1'b0;
      end
    end
  end

  // drop count into the core domain, read as 0 while the read side is held
  logic [15:0] drop_gray_core;
  logic [15:0] drop_count;

  roslyn_sync #(.WIDTH(16), .STAGES(3)) u_drop_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  assign drop_count = gray_to_binary(drop_gray_core);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_drops <= '0;
    end else if (!read_live || !ant_live_core) begin
      fifo_drops <= '0;
    end else begin
      fifo_drops <= drop_count;
    end
  end

endmodule
