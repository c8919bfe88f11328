module roslyn_tap_rx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            tap_valid,
  input  logic            tap_first,
  input  logic [31:0]     tap_data,
  output logic            tap_ready,

  output logic            mem_write,
  output logic [7:0]      mem_addr,
  output logic [31:0]     mem_data,

  input  logic            solve_req,
  input  logic            solve_active,
  input  logic [3:0]      swap,

  output logic [3:0]      ptr,
  output logic [3:0]      taps_in_use,
  output logic [3:0]      new_taps,
  output logic [3:0][9:0] eh_cur,
  output logic [3:0][27:0] energy_cur,
  output logic            tap_idle,
  output logic            tap_hold,
  output logic            tap_abandoned,
  output logic [15:0]     abandon_count,
  input  logic            abandoned_clear,
  input  logic            abandons_clear
);

  localparam int WORDS = 16;
  localparam int STALL_LIMIT = 64;
  localparam int SQUARE = 24;

  // message framing
  logic       accept;
  logic       receiving;
  logic [1:0] message_user;
  logic [9:0] message_exp;
  logic [3:0] word_index;
  logic       header;
  logic       tap_word;
  logic       last_word;
  logic       receiving_next;
  logic       stall;
  logic [6:0] stall_count;
  logic       abandon;

  assign accept    = tap_valid && tap_ready;
  assign header    = accept && tap_first;
  assign tap_word  = accept && !tap_first && receiving;
  assign last_word = tap_word && (word_index == 4'(WORDS - 1));
  assign stall     = receiving && solve_req && !accept;
  assign abandon   = stall && (stall_count == 7'(STALL_LIMIT));

  always_comb begin
    receiving_next = receiving;
    if (header) begin
      receiving_next = 1'b1;
    end else if (last_word || abandon) begin
      receiving_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving    <= 1'b0;
      message_user <= 2'd0;
      message_exp  <= 10'd0;
      word_index   <= 4'd0;
      stall_count  <= 7'd0;
    end else begin
      receiving <= receiving_next;
      if (header) begin
        message_user <= tap_data[1:0];
        message_exp  <= tap_data[25:16];
        word_index   <= 4'd0;
      end else if (tap_word) begin
        word_index <= word_index + 4'd1;
      end
      stall_count <= stall ? stall_count + 7'd1 : 7'd0;
    end
  end

  // solve interlock: the link is held from the end of the message in progress
  // (or at once) until the solve has run
  logic solve_seen;
  logic drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_hold   <= 1'b0;
      solve_seen <= 1'b0;
      tap_ready  <= 1'b0;
    end else begin
      if (!tap_hold) begin
        tap_hold   <= solve_req && !receiving_next;
        tap_ready  <= !(solve_req && !receiving_next);
        solve_seen <= 1'b0;
      end else if (solve_seen ? !solve_active : !(solve_req || solve_active)) begin
        tap_hold  <= 1'b0;
        tap_ready <= 1'b1;
      end else if (solve_active) begin
        solve_seen <= 1'b1;
      end
    end
  end

  // words of a message go to the user's p region
  logic       w1_valid;
  logic       w1_header;
  logic       w1_last;
  logic       w1_first;
  logic [1:0] w1_user;
  logic [9:0] w1_exp;
  logic [31:0] w1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= header || tap_word;
    end
  end

  // taken every cycle and qualified by w1_valid, so that tap_valid reaches no clock gate
  always_ff @(posedge clk) begin
    w1_header <= header;
    w1_last   <= last_word;
    w1_first  <= (word_index == 4'd0);
    w1_user   <= header ? tap_data[1:0] : message_user;
    w1_exp    <= message_exp;
    w1_data   <= tap_data;
    mem_addr  <= {message_user, ptr[message_user] ? 2'b00 : 2'b11, word_index};
  end

  assign mem_write = w1_valid && !w1_header;
  assign mem_data  = w1_data;

  // I^2 + Q^2 in carry-save form
  logic [11:0]       square_inputs [2];
  logic [SQUARE-1:0] square_sum;
  logic [SQUARE-1:0] square_carry;

  assign square_inputs[0] = w1_data[11:0];
  assign square_inputs[1] = w1_data[27:16];

  roslyn_tap_rx_compressor #(
    .BITS  (12),
    .WIDTH (SQUARE)
  ) u_compressor (
    .values (square_inputs),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  logic              s2_valid;
  logic              s2_header;
  logic              s2_last;
  logic              s2_first;
  logic [1:0]        s2_user;
  logic [9:0]        s2_exp;
  logic [SQUARE-1:0] s2_sum;
  logic [SQUARE-1:0] s2_carry;
  logic              s2_energy;
  logic [3:0]        s2_new;

  // the clock gate enables of the energy and per-user registers are decoded a stage early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_energy <= 1'b0;
      s2_new    <= 4'd0;
    end else begin
      s2_valid  <= w1_valid;
      s2_energy <= w1_valid && !w1_header;
      for (int u = 0; u < 4; u++) begin
        s2_new[u] <= w1_valid && !w1_header && w1_last && (w1_user == 2'(u));
      end
    end
  end

  logic square_clk;

  roslyn_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    s2_header <= w1_header;
    s2_last   <= w1_last;
    s2_first  <= w1_first;
    s2_user   <= w1_user;
    s2_exp    <= w1_exp;
    s2_sum    <= square_sum;
    s2_carry  <= square_carry;
  end

  // message energy
  logic [27:0] energy;
  logic [27:0] energy_base;
  logic [27:0] energy_next;
  logic [27:0] addend_sum;
  logic [27:0] addend_carry;

  assign energy_base  = s2_first ? 28'd0 : energy;
  assign addend_sum   = energy_base ^ 28'(s2_sum) ^ 28'(s2_carry);
  assign addend_carry = {(energy_base[26:0] & 27'(s2_sum)) | (energy_base[26:0] & 27'(s2_carry))
                         | (27'(s2_sum) & 27'(s2_carry)), 1'b0};

  roslyn_sklansky_adder #(.WIDTH(28)) u_energy_adder (
    .a        (addend_sum),
    .b        (addend_carry),
    .carry_in (1'b0),
    .sum      (energy_next)
  );

  logic energy_clk;

  roslyn_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (s2_energy),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= energy_next;
  end

  // per-user tap state: a complete message waits in the next-taps region with new_taps set,
  // and its taps are in use from the exchange at a solve on; only the exchange writes the
  // taps region h that the solve and the jobs read, so taps_in_use is set there and nowhere else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr         <= 4'd0;
      taps_in_use <= 4'd0;
      new_taps    <= 4'd0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (swap[u]) begin
          ptr[u]         <= !ptr[u];
          new_taps[u]    <= 1'b0;
          taps_in_use[u] <= 1'b1;
        end else if (s2_valid && (s2_user == 2'(u))) begin
          if (s2_header) begin
            new_taps[u] <= 1'b0;
          end else if (s2_last) begin
            new_taps[u] <= 1'b1;
          end
        end
      end
    end
  end

  // the current key is reset so that users without taps never carry unknown
  // keys into the power order
  for (genvar u = 0; u < 4; u++) begin : g_user
    logic new_clk;
    logic current_clk;

    roslyn_clock_gate u_new_gate (
      .clk         (clk),
      .enable      (s2_new[u]),
      .test_enable (scan_en),
      .gated_clk   (new_clk)
    );

    roslyn_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (swap[u]),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    logic [9:0]  exp_new;
    logic [27:0] key_energy_new;

    always_ff @(posedge new_clk) begin
      exp_new        <= s2_exp;
      key_energy_new <= energy_next;
    end

    logic [9:0]  exp_current;
    logic [27:0] energy_current;

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        exp_current    <= '0;
        energy_current <= '0;
      end else begin
        exp_current    <= exp_new;
        energy_current <= key_energy_new;
      end
    end

    assign eh_cur[u]     = exp_current;
    assign energy_cur[u] = energy_current;
  end

  // the solve may start once the last word has left the pipeline
  assign drained  = !w1_valid && !s2_valid;
  assign tap_idle = tap_hold && drained;

  // abandoned messages, counted one cycle after the abandon, with the clears from the
  // register block registered as well
  logic abandoned;
  logic abandoned_cleared;
  logic abandons_cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned         <= 1'b0;
      abandoned_cleared <= 1'b0;
      abandons_cleared  <= 1'b0;
      tap_abandoned     <= 1'b0;
      abandon_count     <= 16'd0;
    end else begin
      abandoned         <= abandon;
      abandoned_cleared <= abandoned_clear;
      abandons_cleared  <= abandons_clear;
      if (abandoned) begin
        tap_abandoned <= 1'b1;
      end else if (abandoned_cleared) begin
        tap_abandoned <= 1'b0;
      end
      if (abandons_cleared) begin
        abandon_count <= 16'd0;
      end else if (abandoned) begin
        abandon_count <= abandon_count + 16'd1;
      end
    end
  end

endmodule
