module roslyn_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real AntPeriod = 16.276;
  localparam int  WatchdogCycles = 400000;
  // three users on six lanes must finish a slot within this many core cycles
  localparam int  SlotCycleLimit = 46000;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegConfig = 12'h00C;
  localparam logic [11:0] RegCgIter = 12'h010;
  localparam logic [11:0] RegDiagLoad = 12'h014;
  localparam logic [11:0] RegSlotNum = 12'h018;
  localparam logic [11:0] RegSkipped = 12'h01C;
  localparam logic [11:0] RegFifoDrops = 12'h020;
  localparam logic [11:0] RegOverruns = 12'h024;
  localparam logic [11:0] RegAbandons = 12'h028;
  localparam logic [11:0] RegSlots = 12'h02C;
  localparam logic [11:0] RegSlotCycles = 12'h030;
  localparam logic [11:0] RegTapState = 12'h034;
  localparam logic [11:0] RegRestarts = 12'h038;
  localparam logic [31:0] IdValue = 32'h524F_5345;

  localparam logic [31:0] StatusOverrun = 32'h0000_0001;
  localparam logic [31:0] StatusAbandoned = 32'h0000_0002;
  localparam logic [31:0] StatusFifoDrop = 32'h0000_0004;
  localparam logic [31:0] StatusRestart = 32'h0000_0008;
  localparam logic [31:0] StatusSlotBusy = 32'h0000_0100;
  localparam logic [31:0] StatusLive = 32'h0000_0700;

  localparam int ReadyHigh = 0;
  localparam int ReadyBursty = 1;
  localparam int ReadyLow = 2;
  localparam int ReadySparse = 3;

  // clocks and resets
  logic core_clk;
  logic ant_clk;
  logic rst_core_n;
  logic rst_ant_n;
  real  core_period;
  bit   core_stopped;

  // design ports
  logic         ant_valid;
  logic         ant_sos;
  logic [31:0]  ant_data;
  logic         tap_valid;
  logic         tap_first;
  logic [31:0]  tap_data;
  logic         tap_ready;
  logic         sym_valid;
  logic         sym_ready;
  logic [31:0]  sym_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;
  logic [135:0] pt_in;
  logic [135:0] pt_out;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // checks start once the power-up reset has acted, and pause while rst_core_n is low
  bit   judging;
  logic armed;

  assign armed = judging && rst_core_n;

  roslyn_tb_axi u_axi (
    .core_clk  (core_clk),
    .armed     (armed),
    .axi_phase (axi_phase),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  roslyn_tb_taps u_taps (
    .core_clk  (core_clk),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .tap_data  (tap_data),
    .tap_ready (tap_ready)
  );

  roslyn_tb_antenna u_antenna (
    .ant_clk   (ant_clk),
    .ant_valid (ant_valid),
    .ant_sos   (ant_sos),
    .ant_data  (ant_data)
  );

  roslyn_tb_symbols u_symbols (
    .core_clk   (core_clk),
    .armed      (armed),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready)
  );

  bit pt_enable;
  bit pt_settle;

  roslyn_tb_pass u_pass (
    .core_clk (core_clk),
    .enable   (pt_enable),
    .settle   (pt_settle),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  // run state
  string test_name;
  string case_root;
  string case_name;
  int    seed;
  int    errors;
  int    cycles;
  bit    disturbed;

  // case contents
  logic [31:0] counts [64];
  logic [43:0] regs [256];
  logic [43:0] checks [256];
  int phases;
  int tap_count [8];
  int chip_count [8];
  int slots_after [8];
  int tap_base [8];
  int chip_base [8];
  int tap_total;
  int chip_total;
  int reg_count;
  int sym_count;
  int check_count;

  // register table for the axi run
  localparam int RegTotal = 47;
  logic [11:0] table_addr [RegTotal];
  logic [31:0] table_reset [RegTotal];
  logic [31:0] table_mask [RegTotal];
  logic [31:0] shadow [RegTotal];

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_stopped)
        core_clk = ~core_clk;
    end
  end

  // ant_clk starts at an odd offset and never lines up with core_clk for long
  initial begin
    ant_clk = 1'b0;
    #3.7;
    forever #(AntPeriod / 2.0) ant_clk = ~ant_clk;
  end

  initial begin
    rst_core_n = 1'b1;
    rst_ant_n = 1'b1;
    judging = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pt_enable = 1'b1;
    pt_settle = 1'b1;
    errors = 0;
    cycles = 0;
    disturbed = 1'b0;
    phases = 0;
  end

  always @(posedge core_clk) begin
    cycles++;
    if (cycles == WatchdogCycles) begin
      $display("[%0t] error: watchdog time-out after %0d core cycles", $realtime, cycles);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // nothing may be accepted or offered while the core domain is in reset
  always @(posedge core_clk) begin
    if (!rst_core_n && judging) begin
      if (tap_ready)
        fail("tap_ready is high while rst_core_n is asserted");
      if (sym_valid)
        fail("sym_valid is high while rst_core_n is asserted");
      if (axi_awready || axi_wready || axi_arready)
        fail("an AXI ready output is high while rst_core_n is asserted");
      if (axi_bvalid || axi_rvalid)
        fail("an AXI response is valid while rst_core_n is asserted");
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12)
      $display("[%0t] mismatch: %s", $realtime, text);
  endfunction

  // $finish takes effect at the end of the time step, so the caller is held here until then.
  task automatic abort(input string text);
    $display("[%0t] error: %s", $realtime, text);
    $display("BENCH FAIL (%s)", text);
    $finish;
    forever @(posedge core_clk);
  endtask

  // register access

  // a register interface that stops answering ends the run
  task automatic axi_run();
    u_axi.run();
    if (u_axi.timed_out)
      abort("AXI transfer time-out");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_axi.add_read(addr);
    axi_run();
    data = u_axi.read_data[0];
  endtask

  // A CTRL write that changes pt_enable stops the pass-through check until the
  // gate has followed.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit moves;
    moves = addr == RegCtrl && strb != 4'h0 && data[1] != pt_enable;
    if (moves)
      pt_settle = 1'b1;
    u_axi.add_write(addr, data, strb);
    axi_run();
    if (moves) begin
      pt_enable = data[1];
      repeat (8) @(posedge core_clk);
      pt_settle = 1'b0;
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(addr, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", addr, value, expected, mask));
  endtask

  // A write and a read of one register, the read offered read_lag axi_clk cycles after the
  // write. A read whose address is taken at or before the edge that raises bvalid returns the
  // old value, and a later one the new value.
  task automatic write_read_together(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [31:0] old_value, input logic [31:0] new_value,
                                     input int read_lag = 0);
    logic [31:0] value;
    logic [31:0] expected;
    u_axi.add_write(addr, data, 4'hF);
    u_axi.add_read(addr);
    u_axi.ar_delay = read_lag;
    axi_run();
    value = u_axi.read_data[0];
    expected = u_axi.read_edge[0] <= u_axi.response_edge[0] ? old_value : new_value;
    if (value != expected)
      fail($sformatf("read of 0x%03h taken %0d axi_clk edges after the write's response returned %08h, expected %08h",
                     addr, u_axi.read_edge[0] - u_axi.response_edge[0], value, expected));
    reg_expect(addr, new_value);
  endtask

  // case files

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic need_file(input string name);
    int fd;
    fd = $fopen(case_file(name), "r");
    if (fd == 0)
      abort($sformatf("cannot open %s", case_file(name)));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    int index;
    case_name = name;
    need_file("counts.hex");
    need_file("regs.hex");
    need_file("taps.hex");
    need_file("chips.hex");
    need_file("sym.hex");
    need_file("check.hex");

    $readmemh(case_file("counts.hex"), counts);
    phases = int'(counts[0]);
    if (phases < 1 || phases > 8)
      abort($sformatf("case %s has %0d phases", name, phases));
    index = 1;
    tap_total = 0;
    chip_total = 0;
    for (int p = 0; p < phases; p++) begin
      tap_count[p] = int'(counts[index]);
      chip_count[p] = int'(counts[index + 1]);
      slots_after[p] = int'(counts[index + 2]);
      tap_base[p] = tap_total;
      chip_base[p] = chip_total;
      tap_total += tap_count[p];
      chip_total += chip_count[p];
      index += 3;
    end
    reg_count = int'(counts[index]);
    sym_count = int'(counts[index + 1]);
    check_count = int'(counts[index + 2]);
    if (tap_total > 4096 || chip_total > 16384 || sym_count > 32768 || reg_count > 256 || check_count > 256)
      abort($sformatf("case %s is larger than the bench's tables", name));

    $readmemh(case_file("regs.hex"), regs);
    $readmemh(case_file("check.hex"), checks);
    u_taps.load(case_file("taps.hex"));
    u_antenna.load(case_file("chips.hex"));
    u_symbols.load(case_file("sym.hex"), sym_count);
    $display("case %s: %0d phases, %0d tap words, %0d chips, %0d symbol words, %0d register checks",
             name, phases, tap_total, chip_total, sym_count, check_count);
  endtask

  // phase steps

  task automatic write_case_regs();
    for (int i = 0; i < reg_count; i++)
      reg_write(regs[i][43:32], regs[i][31:0]);
  endtask

  task automatic wait_taps(input string what);
    int waited;
    waited = 0;
    while (u_taps.pending() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000)
        abort($sformatf("time-out: %0d tap words of %s not accepted", u_taps.pending(), what));
    end
  endtask

  task automatic send_taps(input int first, input int count, input int max_gap);
    u_taps.push_words(first, count, max_gap);
    wait_taps("the phase");
  endtask

  task automatic wait_chips();
    while (u_antenna.busy())
      @(posedge core_clk);
  endtask

  task automatic send_chips(input int first, input int count);
    u_antenna.start(first, count);
    wait_chips();
  endtask

  task automatic wait_slots(input int target, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    forever begin
      reg_read(RegSlots, value);
      if (int'(value[15:0]) == target)
        break;
      if (int'(value[15:0]) > target) begin
        fail($sformatf("SLOTS reads %0d after %s, expected %0d", value[15:0], what, target));
        break;
      end
      if (waited > 200000)
        abort($sformatf("time-out: SLOTS reads %0d after %s, expected %0d", value[15:0], what, target));
      repeat (250) @(posedge core_clk);
      waited += 250;
    end
  endtask

  // Waits for the expected words, then a while longer so that a surplus word is seen.
  task automatic drain_symbols();
    int waited;
    waited = 0;
    while (u_symbols.outstanding() != 0 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (1000) @(posedge core_clk);
    if (u_symbols.outstanding() != 0)
      fail($sformatf("%0d of %0d expected symbol words did not arrive", u_symbols.outstanding(),
                     u_symbols.expected_total()));
  endtask

  // After a reset in mid-traffic the drop counter and the restart bit differ from a clean
  // run, so neither is compared there.
  task automatic check_case_registers();
    logic [11:0] addr;
    logic [31:0] mask;
    for (int i = 0; i < check_count; i++) begin
      addr = checks[i][43:32];
      mask = disturbed && addr == RegStatus ? 32'hFFFF_FFF3 : 32'hFFFF_FFFF;
      if (disturbed && addr == RegFifoDrops)
        $display("note: FIFO_DROPS of the case not compared after a reset in mid-traffic");
      else
        reg_expect(addr, checks[i][31:0], mask);
    end
  endtask

  task automatic check_idle();
    reg_expect(RegStatus, 32'h0, StatusLive);
  endtask

  task automatic run_phase(input int phase, input int max_gap);
    send_taps(tap_base[phase], tap_count[phase], max_gap);
    send_chips(chip_base[phase], chip_count[phase]);
    wait_slots(slots_after[phase], $sformatf("phase %0d", phase));
  endtask

  task automatic core_reset_assert();
    if (!pt_enable) begin
      pt_settle = 1'b1;
      pt_enable = 1'b1;
    end
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_settled();
    repeat (8) @(posedge core_clk);
    pt_settle = 1'b0;
  endtask

  // Across a core reset, the samples registered from the third ant_clk edge after
  // rst_core_n falls to the second edge after the sixth core_clk edge after it rises must all
  // be dropped, and none registered from the tenth ant_clk edge after the rise on may be. The
  // samples before the reset reaches the antenna domain, at the second edge or later, are
  // emptied out with the FIFO and not counted.
  int must_drop;
  int may_drop;

  task automatic count_held();
    int first;
    int from;
    must_drop = 0;
    may_drop = 0;
    @(posedge ant_clk);
    first = u_antenna.sent;
    @(posedge ant_clk);
    from = u_antenna.sent;
    @(posedge rst_core_n);
    fork
      begin
        repeat (6) @(posedge core_clk);
        repeat (2) @(posedge ant_clk);
        must_drop = u_antenna.sent - from;
      end
      begin
        repeat (9) @(posedge ant_clk);
        may_drop = u_antenna.sent - first;
      end
    join
  endtask

  task automatic check_held_drops(input logic [15:0] earlier, input logic [15:0] later);
    int rise;
    rise = int'(16'(later - earlier));
    $display("FIFO_DROPS rose by %0d across the core reset, %0d to %0d expected", rise, must_drop, may_drop);
    if (must_drop < 1 || rise < must_drop || rise > may_drop)
      fail($sformatf("FIFO_DROPS rose by %0d across a core reset, expected %0d to %0d", rise, must_drop, may_drop));
  endtask

  // runs

  // The lanes run the correlation and every filter and reconvolution pass one after
  // another, so their sum bounds the slot from below. The solve is left out.
  function automatic int slot_floor(input int lanes, input int users);
    int corr_passes;
    int rounds;
    corr_passes = (31 + lanes - 1) / lanes;
    rounds = (1024 + lanes - 1) / lanes;
    return 519 + 511 * (corr_passes - 1) + 2 * 5 * users * rounds * 8;
  endfunction

  // last slot against the lane time of its participants
  task automatic check_slot_cycles(input int users);
    logic [31:0] config_value;
    logic [31:0] value;
    int slot_cycles;
    int floor;
    reg_read(RegConfig, config_value);
    reg_read(RegSlotCycles, value);
    slot_cycles = int'(value[16:0]);
    if (config_value[2:0] < 3'd4)
      fail($sformatf("CONFIG reads %08h, a lane count below 4", config_value));
    floor = slot_floor(config_value[2:0] < 3'd4 ? 4 : int'(config_value[2:0]), users);
    $display("slot cycles %0d, lane time of %0d users %0d", slot_cycles, users, floor);
    if (slot_cycles < floor)
      fail($sformatf("SLOT_CYCLES reads %0d, below the %0d cycles that the lanes need for %0d users",
                     slot_cycles, floor, users));
  endtask

  task automatic run_standard(input string name, input int max_gap, input int interval, input int users);
    load_case(name);
    u_antenna.interval = interval;
    write_case_regs();
    for (int p = 0; p < phases; p++)
      run_phase(p, max_gap);
    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(users);
  endtask

  // Configuration written after the slot has begun applies to the next slot only, so the
  // slot must still match the case. The old values are restored once the slot is done.
  // The sink takes a word in one cycle of eight, so the symbols of the category 6 user back
  // up and the despreader and the filter passes stall.
  task automatic run_late_config(input string name, input int interval);
    logic [11:0] addresses [7];
    logic [31:0] flips [7];
    logic [31:0] saved [7];
    logic [31:0] value;

    load_case(name);
    if (phases != 1)
      abort($sformatf("case %s must have one phase for this run", name));
    u_antenna.interval = interval;
    u_symbols.ready_mode = ReadySparse;
    write_case_regs();
    send_taps(tap_base[0], tap_count[0], 3);

    u_antenna.start(chip_base[0], chip_count[0]);
    while (u_antenna.sent < 20)
      @(posedge ant_clk);
    repeat (40) @(posedge core_clk);
    reg_expect(RegStatus, StatusSlotBusy, StatusSlotBusy);
    addresses = '{RegCgIter, RegDiagLoad, RegSlotNum, 12'h108, 12'h10C, 12'h150, 12'h1C0};
    flips = '{32'h3, 32'h3_FFFF, 32'h5, 32'hF0_F0F0, 32'h55, 32'h55_0000, 32'h1};
    for (int i = 0; i < 7; i++) begin
      reg_read(addresses[i], saved[i]);
      reg_write(addresses[i], saved[i] ^ flips[i]);
    end

    wait_chips();
    wait_slots(slots_after[0], "phase 0");
    drain_symbols();
    for (int i = 0; i < 7; i++) begin
      reg_read(addresses[i], value);
      if (value != (saved[i] ^ flips[i]))
        fail($sformatf("register 0x%03h reads %08h after the slot, expected %08h", addresses[i], value,
                       saved[i] ^ flips[i]));
      reg_write(addresses[i], saved[i]);
    end
    check_case_registers();
    check_idle();
    check_slot_cycles(2);
  endtask

  // The first solve of each user after reset starts from x = 0 without the first residual
  // pass, so the figure is read after the second slot.
  task automatic run_workload();
    logic [31:0] value;
    load_case("workload");
    if (phases != 2)
      abort("case workload must have two phases");
    u_antenna.interval = 1;
    write_case_regs();
    run_phase(0, 0);
    reg_read(RegSlotCycles, value);
    $display("slot 1 cycles %0d", value[16:0]);
    run_phase(1, 0);
    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(3);

    reg_read(RegSlotCycles, value);
    $display("FIGURE slot_cycles %0d", value[16:0]);
    if (value[16:0] > SlotCycleLimit)
      fail($sformatf("SLOT_CYCLES reads %0d, above the limit of %0d", value[16:0], SlotCycleLimit));

    // counters clear on any write
    reg_write(RegSlots, 32'h0);
    reg_expect(RegSlots, 32'h0);
  endtask

  // The phase's last message is sent again and again with gaps below the 64-cycle limit
  // while the chips flow, until tap_ready falls right after one, which shows that the solve
  // waited for it. The repetitions are identical, so the case's result stands.
  task automatic run_backpressure();
    logic [31:0] value;
    int last;
    int repeats;
    int started;
    bit spanned;
    bit held_between;

    load_case("workload");
    u_symbols.ready_mode = ReadyBursty;
    write_case_regs();
    last = tap_base[0] + tap_count[0] - 17;
    if (tap_count[0] < 17 || !u_taps.words[last][32])
      abort("case workload must end its taps with a complete message");
    send_taps(tap_base[0], last - tap_base[0], 24);

    u_antenna.start(chip_base[0], chip_count[0]);
    repeats = 0;
    spanned = 1'b0;
    held_between = 1'b0;
    while (!spanned && !held_between && repeats < 40) begin
      started = cycles;
      for (int i = 0; i < 17; i++)
        u_taps.push(u_taps.words[last + i], i == 0 ? 0 : int'($urandom_range(56, 20)));
      wait_taps("a repeated message");
      repeats++;
      held_between = cycles - started > 17 * 57 + 100;
      repeat (3) begin
        @(posedge core_clk);
        if (!tap_ready)
          spanned = 1'b1;
      end
    end
    if (spanned) begin
      $display("tap message repeated %0d times until the solve waited for it", repeats);
      reg_read(RegStatus, value);
      if (value[10:9] == 2'b00)
        fail($sformatf("STATUS reads %08h while the solve holds the tap link", value));
    end else if (held_between)
      $display("note: the solve started between two repetitions of the tap message");
    else
      fail("no repetition of the tap message was in progress at the solve start");

    wait_chips();
    wait_slots(slots_after[0], "phase 0");
    for (int p = 1; p < phases; p++)
      run_phase(p, 24);
    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(3);
  endtask

  // the last message of a user in a phase, which the case holds whole
  task automatic message_at(input int phase, input int user, output int found);
    int first;
    int last;
    int length;
    first = tap_base[phase];
    last = first + tap_count[phase];
    found = -1;
    for (int i = first; i < last; i++)
      if (u_taps.words[i][32] && u_taps.words[i][1:0] == 2'(user))
        found = i;
    if (found < 0)
      abort($sformatf("case %s has no message for user %0d in phase %0d", case_name, user, phase));
    length = 1;
    while (found + length < last && !u_taps.words[found + length][32])
      length++;
    if (length != 17)
      abort($sformatf("user %0d's message in phase %0d of case %s is not 17 words", user, phase, case_name));
  endtask

  task automatic send_around(input int phase, input int message, input int max_gap);
    u_taps.push_words(tap_base[phase], message - tap_base[phase], max_gap);
    u_taps.push_words(message + 17, tap_base[phase] + tap_count[phase] - message - 17, max_gap);
    wait_taps($sformatf("the other messages of phase %0d", phase));
  endtask

  // The header and five taps go with the first chips, then the link stalls across the
  // solve start until the message is abandoned, and the last 11 words follow.
  task automatic stall_across_solve(input int phase, input int message);
    logic [31:0] value;
    int waited;

    u_antenna.start(chip_base[phase], chip_count[phase]);
    u_taps.push_words(message, 6, 2);
    wait_taps("the head of the stalled message");
    repeat (4000) @(posedge core_clk);
    waited = 4000;
    forever begin
      reg_read(RegAbandons, value);
      if (value[15:0] != 0)
        break;
      if (waited > 60000) begin
        fail("the stalled message was never abandoned");
        break;
      end
      repeat (100) @(posedge core_clk);
      waited += 100;
    end
    $display("stalled message abandoned, link resumed after %0d cycles", waited);
    u_taps.push_words(message + 6, 11, 2);
    wait_taps("the rest of the stalled message");
    wait_chips();
    wait_slots(slots_after[phase], $sformatf("phase %0d", phase));
  endtask

  task automatic run_tap_cut();
    int message;

    load_case("tap_cut");
    if (phases != 2)
      abort("case tap_cut must have two phases");
    write_case_regs();
    run_phase(0, 6);

    message_at(1, 2, message);
    send_around(1, message, 6);
    stall_across_solve(1, message);

    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(3);
    reg_expect(RegStatus, StatusAbandoned, StatusAbandoned);
    reg_expect(RegAbandons, 32'h1, 32'hFFFF);

    // clear while reading, then the sticky bit
    write_read_together(RegAbandons, 32'h0, 32'h1, 32'h0);
    reg_write(RegStatus, StatusAbandoned);
    reg_expect(RegStatus, 32'h0, StatusAbandoned);
  endtask

  task automatic tap_state_expect(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] value;
    reg_read(RegTapState, value);
    $display("TAP_STATE %08h %s", value, when);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("TAP_STATE reads %08h %s, expected %08h under mask %08h", value, when, expected, mask));
  endtask

  // User 0's taps are never taken into use. In slot 1 its only complete message is cut by
  // its next header, and in slot 2 the header after its complete message is abandoned at
  // the solve. Both times new_taps is cleared before the exchange, so the user is skipped.
  task automatic run_tap_unused();
    int message;

    load_case("tap_unused");
    if (phases != 2 || tap_count[0] < 21 || !u_taps.words[tap_base[0]][32] || !u_taps.words[tap_base[0] + 17][32]
        || u_taps.words[tap_base[0]][1:0] != 2'd0 || u_taps.words[tap_base[0] + 17][1:0] != 2'd0)
      abort("case tap_unused must have two phases and begin with two headers for user 0");
    u_antenna.interval = 4;
    write_case_regs();

    // user 0: valid 0, new 1, ptr 0 after its message, then all 0 after the next header
    send_taps(tap_base[0], 17, 3);
    tap_state_expect(32'h010, 32'h111, "after user 0's message");
    send_taps(tap_base[0] + 17, tap_count[0] - 17, 3);
    tap_state_expect(32'h020, 32'h333, "after user 0's next header and user 1's message");
    send_chips(chip_base[0], chip_count[0]);
    wait_slots(slots_after[0], "phase 0");
    reg_expect(RegSkipped, 32'h2, 32'hFFFF);

    message_at(1, 0, message);
    send_around(1, message, 3);
    tap_state_expect(32'h010, 32'h111, "after user 0's message in phase 1");
    stall_across_solve(1, message);

    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(2);
  endtask

  // The case runs until the despreader is busy and then stalls with the symbol queue full.
  // One word is taken, which lets one waiting symbol into the despreader's pipeline a fixed
  // number of cycles later, and lag edges after that word rst_core_n falls for 4 ns, between
  // two edges. The synchroniser holds the core in reset for two edges while the symbol is
  // still in the pipeline's first stages. The core restarts without a slot, so no symbol
  // word may be offered afterwards.
  task automatic reset_in_flight(input int lag);
    int received_before;
    int waited;

    u_symbols.restart(case_file("sym.hex"), sym_count);
    received_before = u_symbols.received;
    write_case_regs();
    send_taps(tap_base[0], tap_count[0], 0);
    u_antenna.start(chip_base[0], chip_count[0]);
    waited = 0;
    while (u_symbols.received < received_before + 20) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000)
        abort("time-out: no symbol words before the core reset");
    end
    u_symbols.ready_mode = ReadyLow;
    repeat (300) @(posedge core_clk);

    u_symbols.ready_pulses = 1;
    waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > 10)
        abort("no symbol word taken from the stalled queue");
    end while (!(sym_valid && sym_ready));
    repeat (lag) @(posedge core_clk);
    #0.5;
    core_reset_assert();
    #4;
    rst_core_n = 1'b1;
    u_antenna.stop();
    repeat (200) begin
      @(posedge core_clk);
      if (sym_valid) begin
        fail($sformatf("sym_valid is high after a core reset %0d cycles after a word was taken", lag));
        break;
      end
    end
    core_reset_settled();
    u_symbols.ready_mode = ReadyHigh;
  endtask

  task automatic run_reset_core();
    logic [32:0] header;
    logic [31:0] value;
    logic [31:0] drops_before;
    int user;
    int accepted_before;
    int taken;
    int released_at;
    int received_before;
    int waited;

    load_case("reset");
    disturbed = 1'b1;
    header = u_taps.words[tap_base[0]];
    if (!header[32] || tap_count[0] < 17 || chip_count[0] < 400)
      abort("case reset must begin with a complete tap message and hold a slot of chips");
    user = int'(header[1:0]);

    for (int lag = 1; lag <= 3; lag++)
      reset_in_flight(lag);

    // the case runs until the despreader is busy
    u_symbols.restart(case_file("sym.hex"), sym_count);
    received_before = u_symbols.received;
    write_case_regs();
    send_taps(tap_base[0], tap_count[0], 0);
    send_chips(chip_base[0], chip_count[0]);
    waited = 0;
    while (u_symbols.received < received_before + 100) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000)
        abort("time-out: no symbol words before the core reset");
    end
    $display("%0d symbol words compared before the core reset", u_symbols.received - received_before);

    // the despreader stalls full of work before the reset
    u_symbols.ready_mode = ReadyLow;
    repeat (300) @(posedge core_clk);
    reg_read(RegFifoDrops, drops_before);

    // Reset in the middle of a message while chips flow. The extra chips carry no sos and
    // are too few to overrun the slot.
    u_antenna.start(chip_base[0] + 1, 300);
    accepted_before = u_taps.accepted;
    u_taps.push_words(tap_base[0], 17, 0);
    while (u_taps.accepted < accepted_before + 8)
      @(posedge core_clk);
    #0.5;
    core_reset_assert();
    fork
      count_held();
    join_none
    repeat (6) @(posedge core_clk);
    #0.5;
    rst_core_n = 1'b1;
    released_at = cycles;
    u_symbols.ready_mode = ReadyHigh;
    taken = u_taps.accepted - accepted_before;
    $display("core reset after %0d words of the message to user %0d", taken, user);

    // header and register read offered in the first cycle after the release
    u_taps.replace(header);
    u_axi.add_read(RegId);
    u_axi.start_now = 1'b1;
    // the core leaves reset at the second edge, so no ready may show before the fourth
    fork
      axi_run();
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        @(posedge core_clk);
        if (tap_ready)
          fail($sformatf("tap_ready is high at edge %0d after rst_core_n rises", edge_number));
        if (axi_arready)
          fail($sformatf("axi_arready is high at edge %0d after rst_core_n rises", edge_number));
      end
    join
    if (u_axi.read_data[0] != IdValue)
      fail($sformatf("ID reads %08h right after the core reset", u_axi.read_data[0]));
    wait_taps("the header after the core reset");
    core_reset_settled();

    // the antenna keeps running for a while, and the writer must wait for a sos
    while (cycles < released_at + 64)
      @(posedge core_clk);
    u_antenna.stop();

    // taps of that header, then what the estimator still had of the cut message
    u_taps.push_words(tap_base[0] + 1, 16, 0);
    u_taps.push_words(tap_base[0] + taken, 17 - taken, 0);
    wait_taps("the words after the core reset");
    reg_expect(RegTapState, 32'h10 << user);

    reg_read(RegFifoDrops, value);
    check_held_drops(drops_before[15:0], value[15:0]);

    // the case again from its start
    u_symbols.restart(case_file("sym.hex"), sym_count);
    write_case_regs();
    for (int p = 0; p < phases; p++)
      run_phase(p, 0);
    drain_symbols();
    check_case_registers();
    check_idle();
  endtask

  task automatic run_reset_ant();
    logic [31:0] value;
    int accepted;

    load_case("reset");
    disturbed = 1'b1;
    if (chip_count[0] < 600)
      abort("case reset has too few chips");
    write_case_regs();
    send_taps(tap_base[0], tap_count[0], 3);
    send_chips(chip_base[0], 300);
    repeat (40) @(posedge core_clk);

    // The slot in progress took number 0, so the register is set back during the reset.
    // It must be written before the first sample after the release, which may start a slot.
    @(posedge ant_clk);
    #1;
    rst_ant_n = 1'b0;
    reg_write(RegSlotNum, 32'h0);

    // the slot waits through the reset and is dropped only once the release has crossed
    reg_expect(RegStatus, StatusSlotBusy, StatusSlotBusy | StatusRestart);
    reg_expect(RegRestarts, 32'h0, 32'hFFFF);
    repeat (4) @(posedge ant_clk);
    #1;
    rst_ant_n = 1'b1;
    u_antenna.send_one(u_antenna.chips[chip_base[0]]);

    repeat (80) @(posedge core_clk);
    reg_read(RegStatus, value);
    accepted = int'(value[8]);
    $display("note: chip 0 with ant_sos in the first ant_clk cycle after rst_ant_n rises was %s",
             accepted != 0 ? "accepted (a slot began)" : "ignored (no slot began)");
    send_chips(chip_base[0] + accepted, chip_count[0] - accepted);
    wait_slots(slots_after[0], "phase 0");
    for (int p = 1; p < phases; p++)
      run_phase(p, 3);

    drain_symbols();
    check_case_registers();
    check_idle();
    reg_expect(RegRestarts, 32'h1, 32'hFFFF);
    reg_expect(RegStatus, StatusRestart, StatusRestart);
  endtask

  realtime core_edge_at;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  // Both resets rise together, at offset after an ant_clk edge, while a chip arrives at every
  // edge. The chips of the first two edges are ignored and the FIFO accepts from the sixth to
  // the tenth edge, so the drops counted lie between the chips of edges 3 to 5 and those of
  // edges 3 to 9. The chip of the 11th edge carries the only sos.
  task automatic released_together(input real offset);
    logic [31:0] status;
    logic [31:0] slot_num;
    logic [31:0] early;
    logic [31:0] value;
    realtime written;
    realtime sos_edge;
    real core_phase;
    int ignored;
    int fewest;
    int most;
    bit sos_due;

    u_antenna.interval = 1;
    u_antenna.start(chip_base[0] + 1, chip_count[0] - 1);
    @(posedge core_clk);
    #0.5;
    core_reset_assert();
    rst_ant_n = 1'b0;

    repeat (20) @(posedge core_clk);
    @(posedge ant_clk);
    #(offset);
    rst_ant_n = 1'b1;
    rst_core_n = 1'b1;
    core_phase = $realtime - core_edge_at;
    sos_due = 1'b0;

    fork
      // CTRL offered at once, the slot read once the sos is in
      begin
        @(posedge core_clk);
        #1;
        u_axi.add_write(RegCtrl, 32'h3, 4'hF);
        u_axi.start_now = 1'b1;
        axi_run();
        written = $realtime;
        wait (sos_due);
        repeat (20) @(posedge core_clk);
        reg_read(RegStatus, status);
        reg_read(RegSlotNum, slot_num);
        reg_read(RegFifoDrops, early);
      end
      // chip counts, then the sos chip and the rest of the slot
      begin
        repeat (2) @(posedge ant_clk);
        ignored = u_antenna.sent;
        repeat (3) @(posedge ant_clk);
        fewest = u_antenna.sent - ignored;
        repeat (4) @(posedge ant_clk);
        most = u_antenna.sent - ignored;
        @(posedge ant_clk);
        u_antenna.start(chip_base[0], 701);
        @(posedge ant_clk);
        sos_edge = $realtime;
        sos_due = 1'b1;
        while (u_antenna.busy())
          @(posedge ant_clk);
        u_antenna.interval = 16;
        u_antenna.start(chip_base[0] + 701, chip_count[0] - 701);
      end
    join

    if (written > sos_edge)
      fail($sformatf("CTRL was written %0.1f ns after the sos edge", written - sos_edge));
    if ((status & StatusSlotBusy) == 0)
      fail($sformatf("STATUS reads %08h after the sos of the 11th ant_clk edge after both resets rose", status));
    if (slot_num[3:0] != 4'd1)
      fail($sformatf("SLOT_NUM reads %0d after the sos of the 11th ant_clk edge after both resets rose, expected 1",
                     slot_num[3:0]));
    if ((status & StatusSlotBusy) != 0)
      wait_slots(1, "the slot after both resets");

    // the count must have stood still since the sos
    u_antenna.stop();
    u_antenna.interval = 1;
    repeat (100) @(posedge core_clk);
    reg_read(RegFifoDrops, value);
    if (value[15:0] != early[15:0])
      fail($sformatf("FIFO_DROPS rose from %0d to %0d while chips arrived after the sos", early[15:0], value[15:0]));
    $display("both resets released %0.1f ns after an ant_clk edge and %0.2f ns after a core_clk edge:", offset,
             core_phase, " FIFO_DROPS %0d, %0d to %0d expected, SLOT_NUM %0d", value[15:0], fewest, most,
             slot_num[3:0]);
    if (fewest < 1 || int'(value[15:0]) < fewest || int'(value[15:0]) > most)
      fail($sformatf("FIFO_DROPS reads %0d after both resets were released together, expected %0d to %0d",
                     value[15:0], fewest, most));
    reg_expect(RegRestarts, 32'h0, 32'hFFFF);
    reg_expect(RegStatus, StatusFifoDrop, StatusFifoDrop | StatusRestart | StatusSlotBusy);
  endtask

  // rst_ant_n rises while the core is held in reset for hold more cycles, and one chip comes
  // at the third ant_clk edge after the rise. The antenna domain has left reset by then and
  // the write side is held, so exactly that chip is counted.
  task automatic ant_released_first(input int hold, input real ant_offset, input real core_offset);
    logic [31:0] value;

    @(posedge core_clk);
    #0.5;
    core_reset_assert();
    repeat (3) @(posedge core_clk);
    #2;
    rst_ant_n = 1'b0;
    repeat (6) @(posedge ant_clk);
    #(ant_offset);
    rst_ant_n = 1'b1;

    fork
      begin
        repeat (2) @(posedge ant_clk);
        u_antenna.send_one(u_antenna.chips[chip_base[0] + 1]);
      end
      begin
        repeat (hold) @(posedge core_clk);
        #(core_offset);
        rst_core_n = 1'b1;
      end
    join
    core_reset_settled();

    repeat (52) @(posedge core_clk);
    reg_read(RegFifoDrops, value);
    $display("rst_ant_n released %0.2f ns after an ant_clk edge, rst_core_n %0d cycles later: FIFO_DROPS %0d",
             ant_offset, hold, value[15:0]);
    if (value[15:0] != 16'd1)
      fail($sformatf("FIFO_DROPS reads %0d after one chip with rst_ant_n released first, expected 1", value[15:0]));
    reg_expect(RegRestarts, 32'h0, 32'hFFFF);
  endtask

  task automatic overlapping_resets();
    real offsets [4];
    if (chip_count[0] < 1200)
      abort("case reset has too few chips for the overlapping resets");
    offsets = '{1.5, 5.5, 9.5, 13.5};
    foreach (offsets[i])
      released_together(offsets[i]);

    // holds of 10 to 30 cycles, releases spread over both clock periods
    for (int i = 0; i < 12; i++)
      ant_released_first(10 + (5 * i) % 21, 1.0 + 1.25 * i, 0.5 + real'((5 * i) % 12));
  endtask

  // both domains from reset, as at power-up
  task automatic full_reset();
    @(posedge core_clk);
    #0.5;
    core_reset_assert();
    rst_ant_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.5;
    rst_ant_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_settled();
  endtask

  task automatic run_reset();
    run_reset_core();
    overlapping_resets();
    full_reset();
    run_reset_ant();
  endtask

  task automatic run_overrun();
    logic [31:0] value;
    logic [31:0] drops_before;

    load_case("overrun");
    disturbed = 1'b1;
    u_symbols.ready_mode = ReadyLow;
    u_symbols.compare = 1'b0;
    write_case_regs();
    for (int p = 0; p < phases; p++)
      send_taps(tap_base[p], tap_count[p], 3);
    send_chips(0, chip_total);
    repeat (2000) @(posedge core_clk);

    reg_expect(RegStatus, StatusOverrun, StatusOverrun);
    reg_read(RegOverruns, value);
    $display("OVERRUNS %0d after %0d chips with sym_ready low", value[15:0], chip_total);
    if (value[15:0] == 0)
      fail("OVERRUNS reads 0 after the buffer was overrun");

    u_symbols.ready_mode = ReadyHigh;
    repeat (3000) @(posedge core_clk);
    reg_expect(RegId, IdValue);
    $display("%0d symbol words drained after sym_ready rose", u_symbols.received);

    // samples sent while the core is in reset are dropped and counted
    reg_read(RegFifoDrops, drops_before);
    u_antenna.start(0, 600);
    repeat (100) @(posedge core_clk);
    #0.5;
    core_reset_assert();
    fork
      count_held();
    join_none
    repeat (8) @(posedge core_clk);
    #0.5;
    rst_core_n = 1'b1;
    core_reset_settled();
    wait_chips();
    repeat (100) @(posedge core_clk);
    reg_read(RegFifoDrops, value);
    check_held_drops(drops_before[15:0], value[15:0]);
    reg_expect(RegId, IdValue);

    fifo_fill();
  endtask

  // Twelve samples arrive while core_clk is stopped, so the FIFO fills. Exactly eight are
  // kept and four dropped, wherever the pointers stand. The one sample taken before each
  // stop moves the pointers by nine a round, so the rounds meet every pointer value.
  task automatic fifo_fill();
    logic [31:0] value;
    logic [31:0] drops_before;
    int rise;

    for (int round = 0; round < 16; round++) begin
      reg_read(RegFifoDrops, drops_before);
      send_chips(1, 1);
      repeat (20) @(posedge core_clk);
      stopped_burst(12);
      core_stopped = 1'b0;
      repeat (50) @(posedge core_clk);
      reg_read(RegFifoDrops, value);
      rise = int'(16'(value[15:0] - drops_before[15:0]));
      if (rise != 4)
        fail($sformatf("FIFO_DROPS rose by %0d in round %0d, expected 4 of 12 samples sent while core_clk stopped",
                       rise, round));
    end

    // An antenna reset shorter than one ant_clk cycle, in the cycle after the last drop. The
    // synchroniser stretches it over two edges, and the count must read 0 afterwards.
    stopped_burst(12);
    @(posedge ant_clk);
    #4;
    rst_ant_n = 1'b0;
    #4;
    rst_ant_n = 1'b1;
    repeat (4) @(posedge ant_clk);
    core_stopped = 1'b0;
    repeat (50) @(posedge core_clk);
    reg_expect(RegFifoDrops, 32'h0);
    reg_expect(RegId, IdValue);
  endtask

  // Stops core_clk, then sends count samples without sos at the full rate and returns in the
  // ant_clk cycle in which the last one is registered. core_clk is still stopped then.
  task automatic stopped_burst(input int count);
    core_stopped = 1'b1;
    repeat (4) @(posedge ant_clk);
    u_antenna.start(1, count);
    while (u_antenna.busy())
      @(posedge ant_clk);
  endtask

  // All users sit at offset 1,023, so W - S may reach 5,119 before the participants have
  // finished their first segments. The chips come at the full rate from the sos until the
  // solve holds the tap link and at half rate during the solve, which takes W - S past
  // 4,096 while the solve runs. The case ends at W - S = 5,119.
  task automatic run_overrun_solve();
    logic [31:0] value;
    bit flagged;
    int sos;
    int at_request;
    int at_end;
    int polls;
    bit switched;

    load_case("overrun_solve");
    sos = chip_base[0];
    while (sos < chip_base[0] + chip_count[0] && !u_antenna.chips[sos][32])
      sos++;
    if (phases != 1 || sos == chip_base[0] + chip_count[0])
      abort("case overrun_solve must have one phase with a sos chip");
    write_case_regs();
    send_taps(tap_base[0], tap_count[0], 3);

    u_antenna.interval = 16;
    u_antenna.start(chip_base[0], chip_count[0]);
    at_request = 0;
    at_end = 0;
    switched = 1'b0;
    flagged = 1'b0;
    polls = 0;
    fork
      begin
        while (u_antenna.next_chip < sos)
          @(posedge ant_clk);
        u_antenna.interval = 1;
        while (tap_ready && u_antenna.busy())
          @(posedge core_clk);
        if (!tap_ready) begin
          at_request = u_antenna.next_chip - sos;
          u_antenna.interval = 2;
          while (!tap_ready)
            @(posedge core_clk);
          at_end = u_antenna.next_chip - sos;
          switched = 1'b1;
        end
        u_antenna.interval = 16;
      end
      // the overrun and drop bits are read all through the slot
      begin
        do begin
          reg_read(RegStatus, value);
          polls++;
          if ((value & (StatusOverrun | StatusFifoDrop)) != 0 && !flagged) begin
            flagged = 1'b1;
            fail($sformatf("STATUS reads %08h with %0d chips sent from the sos", value, u_antenna.next_chip - sos));
          end
          repeat (100) @(posedge core_clk);
        end while (u_antenna.busy() || value[8]);
      end
    join
    $display("chips from the sos: %0d when tap_ready fell, %0d when it rose, %0d in all", at_request, at_end,
             u_antenna.next_chip - sos);
    $display("W - S above %0d during the solve, STATUS read %0d times", at_end - 12, polls);
    if (!switched)
      fail("tap_ready did not fall and rise again for the solve");
    else if (at_end - 12 <= 4096)
      fail($sformatf("the solve ended with only %0d chips from the sos, so W - S never passed 4,096", at_end));

    reg_expect(RegSlots, slots_after[0], 32'hFFFF);
    drain_symbols();
    check_case_registers();
    check_idle();
    check_slot_cycles(3);
  endtask

  // axi run

  // global registers 0x000 to 0x038, then eight per user
  function automatic void register_table();
    logic [31:0] user_masks [8];
    user_masks = '{32'h1, 32'h3FF, 32'hFF_FFFF, 32'hFF, 32'hFF_1FFF, 32'hFF_1FFF, 32'hFF_1FFF, 32'hFF_1FFF};
    for (int i = 0; i < 15; i++) begin
      table_addr[i] = 12'(4 * i);
      table_reset[i] = 32'h0;
      table_mask[i] = 32'h0;
    end
    table_reset[0] = IdValue;
    table_reset[1] = 32'h2;
    table_mask[1] = 32'h3;
    table_reset[4] = 32'h5;
    table_mask[4] = 32'hF;
    table_mask[5] = 32'hFF_FFFF;
    table_mask[6] = 32'hF;
    for (int user = 0; user < 4; user++)
      for (int k = 0; k < 8; k++) begin
        table_addr[15 + 8 * user + k] = 12'h100 + 12'(64 * user) + 12'(4 * k);
        table_reset[15 + 8 * user + k] = 32'h0;
        table_mask[15 + 8 * user + k] = user_masks[k];
      end
    for (int i = 0; i < RegTotal; i++)
      shadow[i] = table_reset[i];
  endfunction

  function automatic int table_index(input logic [11:0] addr);
    for (int i = 0; i < RegTotal; i++)
      if (table_addr[i] == addr)
        return i;
    return -1;
  endfunction

  // every register, back to back
  task automatic check_all_registers(input string when);
    logic [31:0] value;
    for (int i = 0; i < RegTotal; i++)
      u_axi.add_read(table_addr[i]);
    axi_run();
    for (int i = 0; i < RegTotal; i++) begin
      value = u_axi.read_data[i];
      if (value != shadow[i])
        fail($sformatf("register 0x%03h reads %08h %s, expected %08h", table_addr[i], value, when, shadow[i]));
    end
  endtask

  task automatic shaped_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    u_axi.aw_delay = $urandom_range(3);
    u_axi.w_delay = $urandom_range(3);
    u_axi.b_hold = $urandom_range(6);
    reg_write(addr, data, strb);
  endtask

  task automatic shaped_expect(input int index);
    logic [31:0] value;
    u_axi.r_hold = $urandom_range(4);
    reg_read(table_addr[index], value);
    if (value != shadow[index])
      fail($sformatf("register 0x%03h reads %08h, expected %08h", table_addr[index], value, shadow[index]));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] patterns [3];
    logic [11:0] unmapped [22];
    int index;
    int lanes;
    int capacity;

    load_case("axi");
    register_table();

    // reset values, with CONFIG checked for a legal lane count
    for (int i = 0; i < RegTotal; i++)
      u_axi.add_read(table_addr[i]);
    axi_run();
    for (int i = 0; i < RegTotal; i++) begin
      value = u_axi.read_data[i];
      if (table_addr[i] == RegConfig) begin
        lanes = int'(value[2:0]);
        capacity = int'(value[6:4]);
        $display("CONFIG %08h: %0d lanes, %0d users a slot", value, lanes, capacity);
        if (lanes < 4 || (value & ~32'h77) != 0 || capacity != (lanes <= 5 ? 2 : lanes - 3))
          fail($sformatf("CONFIG reads %08h", value));
        shadow[i] = value;
      end else if (value != table_reset[i]) begin
        fail($sformatf("register 0x%03h reads %08h after reset, expected %08h", table_addr[i], value, table_reset[i]));
      end
    end

    // responses held back by bready and rready
    for (int k = 0; k < 4; k++) begin
      u_axi.r_hold = 3 + 7 * k;
      reg_expect(RegId, IdValue);
      u_axi.b_hold = 3 + 7 * k;
      reg_write(RegCgIter, 32'h5);
    end

    // read-write registers
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    for (int i = 0; i < RegTotal; i++) begin
      if (table_mask[i] == 0 || table_addr[i] == RegCtrl)
        continue;
      for (int k = 0; k < 3; k++) begin
        value = patterns[k];
        if (table_addr[i] == RegSlotNum && k == 0)
          value = 32'hFFFF_FFFE;
        shaped_write(table_addr[i], value, 4'hF);
        shadow[i] = value & table_mask[i];
        shaped_expect(i);
      end
      shaped_write(table_addr[i], table_reset[i], 4'hF);
      shadow[i] = table_reset[i];
    end

    // CTRL, with the pass-through stopped for a while
    index = table_index(RegCtrl);
    reg_write(RegCtrl, 32'h1);
    shadow[index] = 32'h1;
    shaped_expect(index);
    repeat (64) @(posedge core_clk);
    reg_write(RegCtrl, 32'hFFFF_FFFF);
    shadow[index] = 32'h3;
    shaped_expect(index);
    reg_write(RegCtrl, 32'h2);
    shadow[index] = 32'h2;

    // read-only and clear-on-write registers keep their values
    for (int i = 0; i < RegTotal; i++)
      if (table_mask[i] == 0)
        shaped_write(table_addr[i], 32'hFFFF_FFFF, 4'hF);
    check_all_registers("after writes to read-only registers");

    // strobes: none writes nothing, any other writes the whole word
    index = table_index(RegCgIter);
    shaped_write(RegCgIter, 32'h9, 4'h0);
    shaped_expect(index);
    shaped_write(RegCgIter, 32'h3, 4'h1);
    shadow[index] = 32'h3;
    shaped_expect(index);
    shaped_write(RegCgIter, 32'h6, 4'h8);
    shadow[index] = 32'h6;
    shaped_expect(index);

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h03C, 12'h040, 12'h044, 12'h080, 12'h0C0, 12'h0FC, 12'h120, 12'h13C,
                 12'h160, 12'h17C, 12'h1A0, 12'h1E0, 12'h1FC, 12'h200, 12'h214, 12'h300,
                 12'h410, 12'h500, 12'h804, 12'h900, 12'hA10, 12'hFFC};
    for (int i = 0; i < 22; i++)
      u_axi.add_read(unmapped[i]);
    axi_run();
    for (int i = 0; i < 22; i++)
      if (u_axi.read_data[i] != 0)
        fail($sformatf("unmapped address 0x%03h reads %08h", unmapped[i], u_axi.read_data[i]));
    for (int i = 0; i < 22; i++)
      u_axi.add_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
    axi_run();
    check_all_registers("after writes to unmapped addresses");

    // write and read of one register in the same cycle
    write_read_together(RegCgIter, 32'h9, 32'h6, 32'h9);
    shadow[table_index(RegCgIter)] = 32'h9;
    write_read_together(RegSlotNum, 32'h7, 32'h0, 32'h7);
    shadow[table_index(RegSlotNum)] = 32'h7;
    write_read_together(RegDiagLoad, 32'h12_3456, 32'h0, 32'h12_3456);
    shadow[table_index(RegDiagLoad)] = 32'h12_3456;
    write_read_together(12'h188, 32'hAB_CDEF, 32'h0, 32'hAB_CDEF);
    shadow[table_index(12'h188)] = 32'hAB_CDEF;

    // Every read-write register takes its new value exactly at the edge that raises bvalid:
    // a read taken at that edge returns the old value and one taken at the next edge the new.
    for (int i = 0; i < RegTotal; i++) begin
      if (table_mask[i] == 0)
        continue;
      for (int lag = 1; lag <= 2; lag++) begin
        value = $urandom;
        if (table_addr[i] == RegCtrl)
          value[1] = 1'b1;
        if (table_addr[i] == RegSlotNum)
          value = value % 15;
        write_read_together(table_addr[i], value, shadow[i], value & table_mask[i], lag);
        shadow[i] = value & table_mask[i];
      end
    end
    check_all_registers("after writes with reads at the response edge");

    // back-to-back writes, then the address phase well ahead of the data and the reverse
    for (int k = 0; k < 8; k++) begin
      index = table_index(12'h140 + 12'(4 * k));
      value = $urandom;
      u_axi.add_write(table_addr[index], value, 4'hF);
      shadow[index] = value & table_mask[index];
    end
    axi_run();
    index = table_index(12'h1D4);
    u_axi.aw_delay = 6;
    reg_write(table_addr[index], 32'h3C5, 4'hF);
    shadow[index] = 32'h3C5 & table_mask[index];
    u_axi.w_delay = 6;
    reg_write(12'h1DC, 32'h00F1_0A5B, 4'hF);
    shadow[table_index(12'h1DC)] = 32'h00F1_0A5B & table_mask[table_index(12'h1DC)];
    check_all_registers("after back-to-back writes");

    // back to reset values, then the case
    for (int i = 0; i < RegTotal; i++)
      if (table_mask[i] != 0 && shadow[i] != table_reset[i]) begin
        u_axi.add_write(table_addr[i], table_reset[i], 4'hF);
        shadow[i] = table_reset[i];
      end
    axi_run();
    check_all_registers("after restoring reset values");

    write_case_regs();
    for (int p = 0; p < phases; p++)
      run_phase(p, 0);
    check_case_registers();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Both resets fall only after the clocks have run, because a reset that is low from time 0
    // has no edge and leaves flops on a stopped gated clock in their initial state.
    repeat (6) @(posedge core_clk);
    #0.5;
    rst_ant_n = 1'b0;
    rst_core_n = 1'b0;
    judging = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.5;
    rst_ant_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge core_clk);
    pt_settle = 1'b0;
    $display("test %s, seed %0d, core_clk %0.3f ns, ant_clk %0.3f ns", test_name, seed, core_period, AntPeriod);
    reg_expect(RegId, IdValue);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "offsets": run_standard("offsets", 3, 10, 3);
      "codes": run_late_config("codes", 10);
      "tap_unused": run_tap_unused();
      "tap_cut": run_tap_cut();
      "reset": run_reset();
      "axi": run_axi();
      "overrun": run_overrun();
      "overrun_solve": run_overrun_solve();
      "ties": run_standard("ties", 3, 2, 3);
      "range": run_standard("range", 3, 1, 3);
      default: abort($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int total;
    if (u_pass.checked < 100)
      fail($sformatf("pass-through compared in only %0d cycles", u_pass.checked));
    $display("symbol words: %0d received, %0d expected; pass-through compared in %0d cycles",
             u_symbols.received, u_symbols.expected_total(), u_pass.checked);
    total = errors + u_axi.errors + u_symbols.errors + u_pass.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", total);
    $finish;
  endtask

endmodule
