module roslyn_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [29:0] numerator,
  input  logic [29:0] denominator,
  input  logic [10:0] exp_diff,
  output logic        done,
  output logic [10:0] quotient,
  output logic [9:0]  exponent
);

  // both operands are left aligned to 30 bits, then the 11 quotient bits come two a
  // cycle from one radix-4 digit; the quotient is ready eight cycles after start
  function automatic logic [4:0] bitlen(input logic [29:0] v);
    logic [4:0] n;
    n = 5'd0;
    for (int b = 0; b < 30; b++) begin
      if (v[b]) begin
        n = 5'(b + 1);
      end
    end
    return n;
  endfunction

  // operands are registered first, so alignment starts from flops
  logic        loading;
  logic [29:0] num_in;
  logic [29:0] den_in;
  logic [10:0] exp_in;
  logic [4:0]  num_bits;
  logic [4:0]  den_bits;
  logic [29:0] num_aligned;
  logic [29:0] den_aligned;

  always_ff @(posedge clk) begin
    if (start) begin
      num_in <= numerator;
      den_in <= denominator;
      exp_in <= exp_diff;
    end
  end

  assign num_bits    = bitlen(num_in);
  assign den_bits    = bitlen(den_in);
  assign num_aligned = num_in << (5'd30 - num_bits);
  assign den_aligned = den_in << (5'd30 - den_bits);

  // 3d is formed before alignment, so its adder runs beside bitlen; 3 d' < 2^32
  logic [31:0] triple_in;
  logic [31:0] triple_aligned;

  assign triple_in      = {2'b00, den_in} + {1'b0, den_in, 1'b0};
  assign triple_aligned = triple_in << (5'd30 - den_bits);

  logic        busy;
  logic [2:0]  count;
  logic [30:0] remainder;
  logic [29:0] divisor;
  logic [31:0] divisor_triple;
  logic [31:0] left;
  logic [32:0] minus_one;
  logic [32:0] minus_two;
  logic [32:0] minus_three;
  logic [1:0]  digit;
  logic [30:0] next_remainder;

  // The first step doubles once instead of twice, since n' < 2 d'. Bit 30 of the
  // remainder is dropped on the later steps, as the two restoring steps did, which
  // matters only for a zero divisor.
  assign left = (count == 3'd0) ? {remainder, 1'b0} : {remainder[29:0], 2'b00};

  // compare and subtract in parallel
  assign minus_one   = {1'b0, left} - {3'b000, divisor};
  assign minus_two   = {1'b0, left} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, left} - {1'b0, divisor_triple};

  // digit selection
  assign digit[1] = !minus_two[32];
  assign digit[0] = !minus_three[32] || (!minus_one[32] && minus_two[32]);

  always_comb begin
    case (digit)
      2'd0:    next_remainder = left[30:0];
      2'd1:    next_remainder = minus_one[30:0];
      2'd2:    next_remainder = minus_two[30:0];
      default: next_remainder = minus_three[30:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      busy    <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done    <= 1'b0;
      loading <= start;
      if (loading) begin
        busy  <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 3'd1;
        if (count == 3'd5) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      remainder      <= {1'b0, num_aligned};
      divisor        <= den_aligned;
      divisor_triple <= triple_aligned;
      quotient       <= '0;
      exponent       <= 10'(11'(num_bits) - 11'(den_bits) - 11'd10 + exp_in);
    end else if (busy) begin
      remainder <= next_remainder;
      if (count == 3'd5) begin
        quotient <= {quotient[9:0], digit[1]};
      end else begin
        quotient <= {quotient[8:0], digit};
      end
    end
  end

endmodule
