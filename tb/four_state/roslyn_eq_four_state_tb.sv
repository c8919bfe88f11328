`timescale 1ns / 1ps

module roslyn_eq_four_state_tb;

  localparam real CoreHalfPeriod = 6.25;
  localparam real AntHalfPeriod = 8.138;
  localparam int  ResetCycles = 20;
  localparam int  RunCycles = 400;
  // pt_out is judged once both pass-through stages hold words driven after the release
  localparam int  PassThroughFill = 2;

  logic         core_clk = 1'b0;
  logic         ant_clk = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_ant_n = 1'bx;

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
  logic [15:0]  scan_in;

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
  wire  [15:0]  scan_out;

  roslyn_eq dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .ant_clk     (ant_clk),
    .rst_ant_n   (rst_ant_n),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CoreHalfPeriod) core_clk = !core_clk;
  always #(AntHalfPeriod) ant_clk = !ant_clk;

  // checked ports, in the order of the summary
  localparam int Ports = 14;
  string port_names [Ports] = '{
    "tap_ready", "sym_valid", "sym_data", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_bresp", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rresp", "axi_phase",
    "pt_out", "scan_out"
  };

  logic        released = 1'b0;
  int          cycle = 0;
  int          checks [Ports];
  int          unknowns [Ports];
  bit          reported [2][Ports];
  logic [31:0] random_state = 32'h2468_ace1;

  initial begin
    for (int port = 0; port < Ports; port++) begin
      checks[port] = 0;
      unknowns[port] = 0;
      reported[0][port] = 1'b0;
      reported[1][port] = 1'b0;
    end
  end

  // rising edges of core_clk since the resets were asserted, then since they were released
  always @(posedge core_clk) begin
    if (rst_core_n === 1'b0 || released) begin
      cycle <= cycle + 1;
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic expect_known(input int port, input logic [135:0] value);
    checks[port]++;
    if ($isunknown(value)) begin
      unknowns[port]++;
      if (!reported[released][port]) begin
        reported[released][port] = 1'b1;
        if (released) begin
          $display("FOUR_STATE ERROR %s unknown from cycle %0d after release", port_names[port], cycle);
        end else begin
          $display("FOUR_STATE ERROR %s unknown from cycle %0d after assertion", port_names[port], cycle);
        end
      end
    end
  endtask

  // Outputs change only after rising edges, so they are judged at the falling edge, from
  // the first rising edge after assertion and again from the first after release.
  always @(negedge core_clk) begin
    if (cycle >= 1) begin
      expect_known(0, tap_ready);
      expect_known(1, sym_valid);
      if (sym_valid === 1'b1) begin
        expect_known(2, sym_data);
      end
      expect_known(3, axi_awready);
      expect_known(4, axi_wready);
      expect_known(5, axi_bvalid);
      expect_known(6, axi_bresp);
      expect_known(7, axi_arready);
      expect_known(8, axi_rvalid);
      if (axi_rvalid === 1'b1) begin
        expect_known(9, axi_rdata);
      end
      expect_known(10, axi_rresp);
      expect_known(11, axi_phase);
      if (released && cycle >= PassThroughFill) begin
        expect_known(12, pt_out);
      end
      expect_known(13, scan_out);
    end
  end

  task automatic drive_idle;
    ant_valid   = 1'b0;
    ant_sos     = 1'b0;
    ant_data    = '0;
    tap_valid   = 1'b0;
    tap_first   = 1'b0;
    tap_data    = '0;
    sym_ready   = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;
    scan_in     = '0;
  endtask

  // the pass-through bus carries a changing word so that both stages are exercised
  always @(negedge core_clk) begin
    if (released) begin
      random_state = next_random(random_state);
      pt_in = {random_state[7:0], {4{random_state}}};
    end
  end

  int failed;

  initial begin
    // Every input but the clocks, test_mode and scan_en floats while the resets are
    // asserted. The resets start unknown, so that their fall is an edge.
    #2;
    rst_core_n = 1'b0;
    rst_ant_n = 1'b0;

    repeat (ResetCycles) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    drive_idle();
    random_state = next_random(random_state);
    pt_in = {random_state[7:0], {4{random_state}}};
    rst_core_n = 1'b1;
    rst_ant_n = 1'b1;
    released = 1'b1;
    cycle = 0;

    repeat (RunCycles) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    failed = 0;
    for (int port = 0; port < Ports; port++) begin
      $display("FOUR_STATE %-11s known in %0d of %0d samples", port_names[port],
               checks[port] - unknowns[port], checks[port]);
      if (unknowns[port] > 0) begin
        failed++;
      end
    end
    // every control output must have been sampled after the release
    if (checks[0] <= ResetCycles || checks[12] == 0) begin
      failed++;
      $display("FOUR_STATE ERROR the run ended before the outputs were sampled");
    end
    if (failed == 0) begin
      $display("FOUR_STATE PASS every checked output known over %0d cycles after release", RunCycles);
    end else begin
      $display("FOUR_STATE FAIL %0d checked outputs were unknown", failed);
    end
    $finish;
  end

endmodule
