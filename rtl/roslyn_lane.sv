module roslyn_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue,
  input  logic        first,
  input  logic        last,
  input  logic        conj_a,
  input  logic        conj_b,
  input  logic [11:0] a_re,
  input  logic [11:0] a_im,
  input  logic [11:0] b_re,
  input  logic [11:0] b_im,

  output logic        dump_valid,
  output logic [31:0] dump_re,
  output logic [31:0] dump_im
);

  localparam int DIGITS = 6;
  localparam int ROWS = 13;

  // lane clock
  logic lane_clk;
  logic op_valid;
  logic cs_valid;

  roslyn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue || op_valid || cs_valid || dump_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // operand registers; an idle cycle loads zero operands so that the sum holds
  logic        op_first;
  logic        op_last;
  logic        op_conj_a;
  logic        op_conj_b;
  logic [11:0] op_a_re;
  logic [11:0] op_a_im;
  logic [11:0] op_b_re;
  logic [11:0] op_b_im;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last  <= 1'b0;
    end else begin
      op_valid <= issue;
      op_first <= issue && first;
      op_last  <= issue && last;
    end
  end

  always_ff @(posedge lane_clk) begin
    op_conj_a <= conj_a;
    op_conj_b <= conj_b;
    op_a_re   <= issue ? a_re : 12'd0;
    op_a_im   <= issue ? a_im : 12'd0;
    op_b_re   <= issue ? b_re : 12'd0;
    op_b_im   <= issue ? b_im : 12'd0;
  end

  // radix-4 booth digits of the b operand: magnitude one or two, and sign
  logic [DIGITS-1:0] one_re;
  logic [DIGITS-1:0] two_re;
  logic [DIGITS-1:0] neg_re;
  logic [DIGITS-1:0] one_im;
  logic [DIGITS-1:0] two_im;
  logic [DIGITS-1:0] neg_im;
  logic [12:0]       b_re_ext;
  logic [12:0]       b_im_ext;

  assign b_re_ext = {op_b_re, 1'b0};
  assign b_im_ext = {op_b_im, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      one_re[j] = b_re_ext[2*j+1] ^ b_re_ext[2*j];
      two_re[j] = (b_re_ext[2*j+2] && !b_re_ext[2*j+1] && !b_re_ext[2*j])
               || (!b_re_ext[2*j+2] && b_re_ext[2*j+1] && b_re_ext[2*j]);
      neg_re[j] = b_re_ext[2*j+2];
      one_im[j] = b_im_ext[2*j+1] ^ b_im_ext[2*j];
      two_im[j] = (b_im_ext[2*j+2] && !b_im_ext[2*j+1] && !b_im_ext[2*j])
               || (!b_im_ext[2*j+2] && b_im_ext[2*j+1] && b_im_ext[2*j]);
      neg_im[j] = b_im_ext[2*j+2];
    end
  end

  // a row is the 14-bit digit multiple with its sign bit inverted; the constant row below
  // restores the sign extension of all twelve rows
  function automatic logic [31:0] partial(input logic [11:0] x, input logic one, input logic two, input logic negative);
    logic [13:0] magnitude;
    logic [13:0] row;
    magnitude = two ? {x[11], x, 1'b0} : one ? {x[11], x[11], x} : 14'd0;
    row       = negative ? ~magnitude : magnitude;
    return {18'd0, !row[13], row[12:0]};
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] carry;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // product signs: re = ar br -/+ ai bi, im = +/- ar bi +/- ai br
  logic              negate_p2;
  logic              negate_p3;
  logic              negate_p4;
  logic [DIGITS-1:0] n1;
  logic [DIGITS-1:0] n2;
  logic [DIGITS-1:0] n3;
  logic [DIGITS-1:0] n4;

  assign negate_p2 = !(op_conj_a ^ op_conj_b);
  assign negate_p3 = op_conj_b;
  assign negate_p4 = op_conj_a;
  assign n1        = neg_re;
  assign n2        = neg_im ^ {DIGITS{negate_p2}};
  assign n3        = neg_im ^ {DIGITS{negate_p3}};
  assign n4        = neg_re ^ {DIGITS{negate_p4}};

  // partial product rows; the +1 of a negated row sits in the free low bits of the next row
  logic [ROWS-1:0][31:0] rows_re;
  logic [ROWS-1:0][31:0] rows_im;

  for (genvar j = 0; j < DIGITS; j++) begin : g_rows
    logic [31:0] carry_re0;
    logic [31:0] carry_re1;
    logic [31:0] carry_im0;
    logic [31:0] carry_im1;

    if (j == 0) begin : g_first
      assign carry_re0 = '0;
      assign carry_re1 = '0;
      assign carry_im0 = '0;
      assign carry_im1 = '0;
    end else begin : g_next
      assign carry_re0 = 32'(n1[j-1]) << (2 * j - 2);
      assign carry_re1 = 32'(n2[j-1]) << (2 * j - 2);
      assign carry_im0 = 32'(n3[j-1]) << (2 * j - 2);
      assign carry_im1 = 32'(n4[j-1]) << (2 * j - 2);
    end

    assign rows_re[2*j]   = (partial(op_a_re, one_re[j], two_re[j], n1[j]) << (2 * j)) | carry_re0;
    assign rows_re[2*j+1] = (partial(op_a_im, one_im[j], two_im[j], n2[j]) << (2 * j)) | carry_re1;
    assign rows_im[2*j]   = (partial(op_a_re, one_im[j], two_im[j], n3[j]) << (2 * j)) | carry_im0;
    assign rows_im[2*j+1] = (partial(op_a_im, one_re[j], two_re[j], n4[j]) << (2 * j)) | carry_im1;
  end

  // -2^14 (1 + 4 + ... + 4^5) for the inverted sign bits, and the +1 of the last pair of rows at bit 10
  localparam logic [31:0] SIGN_ROW = 32'hfeaac000;

  assign rows_re[ROWS-1] = SIGN_ROW | {20'd0, n1[DIGITS-1] && n2[DIGITS-1], n1[DIGITS-1] ^ n2[DIGITS-1], 10'd0};
  assign rows_im[ROWS-1] = SIGN_ROW | {20'd0, n3[DIGITS-1] && n4[DIGITS-1], n3[DIGITS-1] ^ n4[DIGITS-1], 10'd0};

  // carry-save tree, 13 rows to 2 in five levels
  function automatic logic [63:0] reduce(input logic [ROWS-1:0][31:0] rows);
    logic [8:0][31:0] level1;
    logic [5:0][31:0] level2;
    logic [3:0][31:0] level3;
    logic [2:0][31:0] level4;
    logic [63:0]      pair;

    for (int g = 0; g < 4; g++) begin
      pair = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g]   = pair[31:0];
      level1[2*g+1] = pair[63:32];
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      pair = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g]   = pair[31:0];
      level2[2*g+1] = pair[63:32];
    end

    for (int g = 0; g < 2; g++) begin
      pair = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g]   = pair[31:0];
      level3[2*g+1] = pair[63:32];
    end

    pair = compress(level3[0], level3[1], level3[2]);
    level4[0] = pair[31:0];
    level4[1] = pair[63:32];
    level4[2] = level3[3];

    return compress(level4[0], level4[1], level4[2]);
  endfunction

  logic [63:0] tree_re;
  logic [63:0] tree_im;

  assign tree_re = reduce(rows_re);
  assign tree_im = reduce(rows_im);

  // carry-save registers
  logic        cs_first;
  logic        cs_last;
  logic [63:0] cs_re;
  logic [63:0] cs_im;
  // Only the tree's variable bits are stored. Bits 31:26 of its sum row are 1 and bits
  // 35:32 and 63:59 (carry bits 3:0 and 31:27) are 0 for every operand, so synthesis
  // replaces registers there with constants. Left as registers without a reset, their
  // power-up value would reach the accumulator in the RTL but not in the netlist.
  logic [25:0] cs_sum_re;
  logic [25:0] cs_sum_im;
  logic [22:0] cs_carry_re;
  logic [22:0] cs_carry_im;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
      cs_first <= 1'b0;
      cs_last  <= 1'b0;
    end else begin
      cs_valid <= op_valid;
      cs_first <= op_first;
      cs_last  <= op_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    cs_sum_re   <= tree_re[25:0];
    cs_sum_im   <= tree_im[25:0];
    cs_carry_re <= tree_re[58:36];
    cs_carry_im <= tree_im[58:36];
  end

  assign cs_re = {5'd0, cs_carry_re, 4'd0, 6'b111111, cs_sum_re};
  assign cs_im = {5'd0, cs_carry_im, 4'd0, 6'b111111, cs_sum_im};

  // accumulate: one carry-save level, then one prefix add
  logic [31:0] acc_re;
  logic [31:0] acc_im;
  logic [31:0] base_re;
  logic [31:0] base_im;
  logic [63:0] sum_re;
  logic [63:0] sum_im;
  logic [31:0] next_re;
  logic [31:0] next_im;

  assign base_re = cs_first ? 32'd0 : acc_re;
  assign base_im = cs_first ? 32'd0 : acc_im;
  assign sum_re  = compress(base_re, cs_re[31:0], cs_re[63:32]);
  assign sum_im  = compress(base_im, cs_im[31:0], cs_im[63:32]);

  roslyn_sklansky_adder #(.WIDTH(32)) u_add_re (
    .a        (sum_re[31:0]),
    .b        (sum_re[63:32]),
    .carry_in (1'b0),
    .sum      (next_re)
  );

  roslyn_sklansky_adder #(.WIDTH(32)) u_add_im (
    .a        (sum_im[31:0]),
    .b        (sum_im[63:32]),
    .carry_in (1'b0),
    .sum      (next_im)
  );

  always_ff @(posedge lane_clk) begin
    acc_re <= next_re;
    acc_im <= next_im;
    if (cs_last) begin
      dump_re <= next_re;
      dump_im <= next_im;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= cs_last;
    end
  end

endmodule
