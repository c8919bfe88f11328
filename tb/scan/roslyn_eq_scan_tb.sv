`timescale 1ns / 1ps

module roslyn_eq_scan_tb;

  localparam int  Chains = 16;
  localparam real HalfPeriod = 25.0;
  // bits compared on the longest chain once it has filled
  localparam int  CheckedBits = 400;
  localparam int  MaxCycles = 4096;
  localparam int  ReportedErrors = 10;

  logic         core_clk = 1'b0;
  logic         ant_clk = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // functional inputs are left unknown to show that shifting does not depend on them
  logic         ant_valid;
  logic         ant_sos;
  logic [31:0]  ant_data;
  logic         tap_valid;
  logic         tap_first;
  logic [31:0]  tap_data;
  logic         sym_ready;
  logic         axi_awvalid;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic         axi_rready;
  logic [135:0] pt_in;

  wire          tap_ready;
  wire          sym_valid;
  wire  [31:0]  sym_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_phase;
  wire  [135:0] pt_out;

  roslyn_eq dut (
    .core_clk    (core_clk),
    .rst_core_n  (1'b1),
    .ant_clk     (ant_clk),
    .rst_ant_n   (1'b1),
    .ant_valid   (ant_valid),
    .ant_sos     (ant_sos),
    .ant_data    (ant_data),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_data    (tap_data),
    .tap_ready   (tap_ready),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at the shift rate, rising together
  always #(HalfPeriod) core_clk = !core_clk;
  always #(HalfPeriod) ant_clk = !ant_clk;

  logic [31:0] lengths [Chains];
  logic [15:0] sent [MaxCycles];
  int          longest;
  int          cycles;
  int          errors;
  int          chain_errors [Chains];
  int          compared;
  logic [31:0] random_state;
  string       lengths_file;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths= file");
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      lengths[chain] = 'x;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = longest + CheckedBits;
    if (cycles > MaxCycles) begin
      $display("SCAN FAIL chains of %0d flops exceed the pattern memory", longest);
      $finish;
    end

    // Each cycle the outputs are compared at the falling edge, before the next inputs are
    // applied, so scan_out[i] in cycle c must equal scan_in[i] of cycle c - length.
    errors = 0;
    compared = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      chain_errors[chain] = 0;
    end
    random_state = 32'h1f2e_3d4c;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared++;
          if (scan_out[chain] !== sent[cycle - lengths[chain]][chain]) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= ReportedErrors) begin
              $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b from cycle %0d",
                       chain, cycle, scan_out[chain], sent[cycle - lengths[chain]][chain],
                       cycle - lengths[chain]);
            end
          end
        end
      end
      random_state = next_random(random_state);
      sent[cycle] = random_state[15:0];
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d differ", chain,
               lengths[chain], cycles - lengths[chain], chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d cycles, %0d bits compared on 16 chains", cycles, compared);
    end else begin
      $display("SCAN FAIL %0d of %0d bits differ", errors, compared);
    end
    $finish;
  end

endmodule
