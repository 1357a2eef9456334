// Unit testbench of the APB registers, the clock-domain crossings and the port gating at the top.
`timescale 1ns/1ps
module apb_unit_tb;
  import vertex_finder_pkg::*;

  localparam real CORE_PERIOD = 1.188;
  localparam real APB_PERIOD  = 10.0;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        track_a_ready;
  logic        track_b_ready;
  logic        vertex_valid;
  logic [63:0] vertex_data;
  logic        vertex_last;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_out;

  vertex_finder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .track_a_valid (1'b0),
    .track_a_ready (track_a_ready),
    .track_a_data  (64'd0),
    .track_a_last  (1'b0),
    .track_b_valid (1'b0),
    .track_b_ready (track_b_ready),
    .track_b_data  (64'd0),
    .track_b_last  (1'b0),
    .vertex_valid  (vertex_valid),
    .vertex_ready  (1'b1),
    .vertex_data   (vertex_data),
    .vertex_last   (vertex_last),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real apb_phase = 3.3;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  initial begin
    void'($value$plusargs("apb_phase=%f", apb_phase));
    #(apb_phase);
    forever #(APB_PERIOD / 2.0) apb_pclk = !apb_pclk;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog: the test did not finish");
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // REGISTER MODEL
  localparam logic [11:0] ID = 12'h000, COMMIT = 12'h004, D0_MAX = 12'h008, D0_CLASS = 12'h00C;
  localparam logic [11:0] WEIGHT0 = 12'h010, Z_BINNING = 12'h020, BEAM_SPOT = 12'h024, PRIOR = 12'h028;
  localparam logic [11:0] SEED = 12'h02C, WINDOW = 12'h030, CLASS_WEIGHT = 12'h034;
  localparam logic [11:0] EVENTS = 12'h040, DROPPED = 12'h044, SPLIT = 12'h048;

  config_t defaults;
  config_t shadow;

  function automatic config_t default_config();
    config_t value;
    value.d0_max = 400;
    value.class_edge1 = 20;
    value.class_edge2 = 80;
    for (int n = 0; n < 16; n++)
      value.weight[n] = 7'(8 * n + 7);
    value.z_shift = 0;
    value.beam_x = 0;
    value.beam_y = 0;
    value.prior_weight = 16;
    value.class_weight[0] = 4;
    value.class_weight[1] = 2;
    value.class_weight[2] = 1;
    value.seed_threshold = 64;
    value.half_width = 3;
    return value;
  endfunction

  function automatic logic [31:0] image(input config_t value, input logic [11:0] address);
    case (address)
      D0_MAX:       return {21'd0, value.d0_max};
      D0_CLASS:     return {5'd0, value.class_edge2, 5'd0, value.class_edge1};
      Z_BINNING:    return {30'd0, value.z_shift};
      BEAM_SPOT:    return {4'd0, value.beam_y, 4'd0, value.beam_x};
      PRIOR:        return {24'd0, value.prior_weight};
      SEED:         return {12'd0, value.seed_threshold};
      WINDOW:       return {29'd0, value.half_width};
      CLASS_WEIGHT: return {21'd0, value.class_weight[2], 1'b0, value.class_weight[1], 1'b0, value.class_weight[0]};
      default: begin
        logic [31:0] word;
        int group;
        group = (address - WEIGHT0) / 4;
        for (int j = 0; j < 4; j++)
          word[8*j +: 8] = {1'b0, value.weight[4*group+j]};
        return word;
      end
    endcase
  endfunction

  function automatic config_t with_image(input config_t value, input logic [11:0] address, input logic [31:0] word);
    config_t result;
    result = value;
    case (address)
      D0_MAX:       result.d0_max = word[10:0];
      D0_CLASS: begin
        result.class_edge1 = word[10:0];
        result.class_edge2 = word[26:16];
      end
      Z_BINNING:    result.z_shift = word[1:0];
      BEAM_SPOT: begin
        result.beam_x = word[11:0];
        result.beam_y = word[27:16];
      end
      PRIOR:        result.prior_weight = word[7:0];
      SEED:         result.seed_threshold = word[19:0];
      WINDOW:       result.half_width = word[2:0];
      CLASS_WEIGHT: begin
        result.class_weight[0] = word[2:0];
        result.class_weight[1] = word[6:4];
        result.class_weight[2] = word[10:8];
      end
      default: begin
        int group;
        group = (address - WEIGHT0) / 4;
        for (int j = 0; j < 4; j++)
          result.weight[4*group+j] = word[8*j +: 7];
      end
    endcase
    return result;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    logic [31:0] word;
    for (int i = 0; i < 4; i++)
      word[8*i +: 8] = strobe[i] ? new_word[8*i +: 8] : old_word[8*i +: 8];
    return word;
  endfunction

  logic [11:0] shadow_addresses[12] = '{D0_MAX, D0_CLASS, WEIGHT0, WEIGHT0 + 4, WEIGHT0 + 8, WEIGHT0 + 12,
                                       Z_BINNING, BEAM_SPOT, PRIOR, SEED, WINDOW, CLASS_WEIGHT};

  // APB MASTER
  // Inputs change 1 ns after a pclk edge and outputs are sampled 1 ns before one.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    logic ready;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'd0;
    apb_pprot = 3'($urandom);
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      #(APB_PERIOD - 2.0);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      #1;
    end while (!ready);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (!error && address >= D0_MAX && address <= CLASS_WEIGHT)
      shadow = with_image(shadow, address, merge(image(shadow, address), data, strobe));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic check_shadow();
    for (int i = 0; i < 12; i++)
      apb_check(shadow_addresses[i], image(shadow, shadow_addresses[i]));
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(COMMIT, data);
      polls++;
    end while (data[0] && polls < 50);
    if (data[0])
      fail("COMMIT still reads 1 after 50 polls");
  endtask

  task automatic commit_wait();
    apb_write(COMMIT, 32'd1);
    wait_idle();
  endtask

  task automatic random_shadow();
    for (int i = 0; i < 12; i++) begin
      logic [31:0] word;
      word = $urandom;
      if (shadow_addresses[i] == WINDOW)
        word[2:0] = 3'(3 + $urandom_range(0, 4));
      apb_write(shadow_addresses[i], word);
    end
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
    #1;
  endtask

  // CORE STUB ACCESS
  int taken_seen = 0;

  task automatic expect_taken(input config_t expected[$], input string label);
    config_t got[$];
    while (taken_seen < dut.u_core.taken.size()) begin
      got.push_back(dut.u_core.taken[taken_seen]);
      taken_seen++;
    end
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: the core took %0d sets, expected %0d", label, got.size(), expected.size()));
      return;
    end
    foreach (got[i])
      if (got[i] !== expected[i])
        fail($sformatf("%s: set %0d taken by the core differs from the committed set", label, i));
  endtask

  function automatic config_t last_taken();
    return dut.u_core.taken[dut.u_core.taken.size() - 1];
  endfunction

  task automatic finish_events(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      dut.u_core.finish_event = 1'b1;
      @(posedge clk);
      #0.1;
      dut.u_core.finish_event = 1'b0;
    end
  endtask

  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #0.01;
    if (track_a_ready !== 1'b0 || track_b_ready !== 1'b0 || vertex_valid !== 1'b0)
      fail("stream handshakes stay up after rst_n falls");
    #(length);
    rst_n = 1'b1;
    @(posedge clk);
    #0.01;
    if (track_a_ready !== 1'b0)
      fail("track_a_ready rose before the synchronized reset");
    @(posedge clk);
    #0.01;
    if (track_a_ready !== 1'b1)
      fail("track_a_ready low two edges after rst_n rose");
  endtask

  task automatic apb_reset_pulse(input int cycles);
    apb_presetn = 1'b0;
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready stays up after apb_presetn falls");
    repeat (cycles) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] data;
    config_t expected[$];
    config_t snapshot;
    config_t first;

    $timeformat(-9, 1, " ns", 0);
    defaults = default_config();
    shadow = defaults;

    // POWER-UP
    #50;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_check(ID, 32'h5654_5802);
    check_shadow();
    apb_check(EVENTS, 0);
    apb_check(DROPPED, 0);
    apb_check(SPLIT, 0);
    apb_cycles(10);
    apb_check(COMMIT, 0);
    expected = '{defaults};
    expect_taken(expected, "power-up");

    // ACCESSES AND BYTE STROBES
    random_shadow();
    check_shadow();
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      logic [31:0] word;
      address = shadow_addresses[$urandom_range(0, 11)];
      word = $urandom;
      if (address == WINDOW)
        word[2:0] = 3'(3 + $urandom_range(0, 4));
      apb_write(address, word, 4'($urandom));
      apb_check(address, image(shadow, address));
    end
    apb_write(COMMIT, 32'd0);
    apb_check(COMMIT, 0);
    apb_write(COMMIT, 32'd1, 4'b1110);
    apb_check(COMMIT, 0);
    apb_cycles(10);
    expect_taken('{}, "writes without commit");

    // REFUSED ACCESSES
    foreach (shadow_addresses[i])
      apb_check(shadow_addresses[i], image(shadow, shadow_addresses[i]));
    apb_write(ID, 32'hffff_ffff, 4'hf, 1'b1);
    apb_write(EVENTS, 32'h1234, 4'hf, 1'b1);
    apb_write(DROPPED, 32'h1234, 4'hf, 1'b1);
    apb_write(SPLIT, 32'h1234, 4'hf, 1'b1);
    apb_write(12'h038, 32'h1, 4'hf, 1'b1);
    apb_write(12'h04C, 32'h1, 4'hf, 1'b1);
    apb_write(12'hFFC, 32'h1, 4'hf, 1'b1);
    apb_write(12'h00A, 32'h1, 4'hf, 1'b1);
    apb_read(12'h03C, data, 1'b1);
    apb_read(12'h800, data, 1'b1);
    apb_read(12'h031, data, 1'b1);
    for (int width = 0; width < 3; width++)
      apb_write(WINDOW, 32'hffff_fff8 | width, 4'hf, 1'b1);
    apb_write(WINDOW, 32'h0000_0008, 4'h1, 1'b1);
    apb_write(WINDOW, 32'h0000_0000, 4'he, 1'b0);
    apb_write(WINDOW, 32'h0000_0007, 4'h1, 1'b0);
    apb_check(ID, 32'h5654_5802);
    apb_check(EVENTS, 0);
    check_shadow();

    // COMMIT
    random_shadow();
    snapshot = shadow;
    commit_wait();
    expect_taken('{snapshot}, "commit");
    apb_write(D0_MAX, 32'h7ff);
    apb_cycles(10);
    expect_taken('{}, "shadow write after a commit");

    // COMMIT DURING A TRANSFER
    // The second commit is held, and must carry the shadow set of its own write.
    random_shadow();
    first = shadow;
    apb_write(COMMIT, 32'd1);
    apb_write(D0_MAX, 32'h123);
    apb_write(WEIGHT0, 32'h0102_0304);
    apb_check(COMMIT, 1);
    snapshot = shadow;
    apb_write(COMMIT, 32'd1);
    apb_write(D0_CLASS, 32'h0111_0022);
    apb_write(SEED, 32'h5_5555);
    wait_idle();
    expect_taken('{first, snapshot}, "held commit");
    snapshot = shadow;
    commit_wait();
    expect_taken('{snapshot}, "commit after a held one");

    // APB RESET WITH NO ACCESS
    random_shadow();
    apb_cycles(2);
    apb_reset_pulse(3);
    shadow = defaults;
    check_shadow();
    apb_check(COMMIT, 0);

    // APB RESET IN MID-HANDSHAKE, THEN A WRITE IN THE FIRST CYCLE
    for (int delay = 0; delay < 8; delay++) begin
      random_shadow();
      snapshot = shadow;
      apb_write(COMMIT, 32'd1);
      apb_cycles(delay);
      #2;
      apb_reset_pulse(1 + delay % 3);
      shadow = defaults;
      apb_write(D0_MAX, 32'(100 + delay));
      apb_check(D0_MAX, 32'(100 + delay));
      apb_check(WINDOW, 3);
      apb_cycles(10);
      while (taken_seen < dut.u_core.taken.size()) begin
        if (dut.u_core.taken[taken_seen] !== snapshot)
          fail($sformatf("APB reset %0d cycles after a commit: the core took a set that was never committed", delay));
        taken_seen++;
      end
      snapshot = shadow;
      commit_wait();
      expect_taken('{snapshot}, $sformatf("commit after an APB reset %0d cycles into a handshake", delay));
    end

    // CORE RESET
    random_shadow();
    snapshot = shadow;
    commit_wait();
    expect_taken('{snapshot}, "commit before a core reset");
    @(posedge clk);
    #0.3;
    core_reset(7.0);
    apb_cycles(1);
    apb_check(COMMIT, 1);
    apb_cycles(10);
    apb_check(COMMIT, 0);
    expect_taken('{snapshot}, "core reset re-request");

    // CORE RESET IN MID-HANDSHAKE
    for (int delay = 0; delay < 40; delay += 3) begin
      random_shadow();
      snapshot = shadow;
      apb_write(COMMIT, 32'd1);
      #(delay * 1.0);
      core_reset(2.5);
      apb_cycles(12);
      apb_check(COMMIT, 0);
      if (dut.u_core.taken.size() == taken_seen)
        fail($sformatf("core reset %0d ns into a handshake: no set taken", delay));
      while (taken_seen < dut.u_core.taken.size()) begin
        if (dut.u_core.taken[taken_seen] !== snapshot)
          fail($sformatf("core reset %0d ns into a handshake: the core took a wrong set", delay));
        taken_seen++;
      end
    end

    // CORE RESET AFTER AN APB RESET
    apb_reset_pulse(2);
    shadow = defaults;
    core_reset(5.0);
    apb_cycles(12);
    expect_taken('{defaults}, "core reset after an APB reset");

    // STATUS
    finish_events(1);
    apb_cycles(8);
    apb_check(EVENTS, 1);
    apb_check(DROPPED, 3);
    apb_check(SPLIT, 1);
    finish_events(4);
    dut.u_core.drop_step = 32'h0100_0001;
    finish_events(1);
    apb_cycles(8);
    apb_check(EVENTS, 6);
    apb_check(DROPPED, 32'h0100_0010);
    apb_check(SPLIT, 6);

    // CORE RESET AND STATUS
    core_reset(4.0);
    apb_cycles(12);
    apb_check(EVENTS, 6);
    finish_events(1);
    apb_cycles(8);
    apb_check(EVENTS, 1);
    // The copy must hold either the old or the new counters, never a mixture.
    for (int delay = 0; delay < 30; delay += 2) begin
      logic [31:0] events_before;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      dut.u_core.drop_step = 32'h0101_0101 * (delay + 1);
      apb_read(EVENTS, events_before);
      apb_read(DROPPED, dropped_before);
      finish_events(1);
      #(delay * 1.0);
      core_reset(3.0);
      apb_cycles(12);
      apb_read(EVENTS, data);
      apb_read(DROPPED, dropped_after);
      if (!(data === events_before && dropped_after === dropped_before)
          && !(data === events_before + 1 && dropped_after === dropped_before + dut.u_core.drop_step))
        fail($sformatf("core reset %0d ns after an event: EVENTS %h and DROPPED %h", delay, data, dropped_after));
      finish_events(1);
      apb_cycles(8);
      apb_check(EVENTS, 1);
      apb_check(DROPPED, dut.u_core.drop_step);
    end

    // APB RESET AND STATUS
    finish_events(2);
    apb_cycles(8);
    apb_check(EVENTS, 3);
    finish_events(1);
    apb_cycles(1);
    apb_reset_pulse(1);
    apb_cycles(8);
    apb_read(EVENTS, data);
    if (data !== 0 && data !== 4)
      fail($sformatf("APB reset during a status transfer: EVENTS reads %h", data));
    finish_events(1);
    apb_cycles(8);
    apb_check(EVENTS, 5);

    // TEST MODE RESET BYPASS
    test_mode = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    if (track_a_ready !== 1'b0)
      fail("track_a_ready up with rst_n low in test mode");
    #3;
    rst_n = 1'b1;
    #0.01;
    if (track_a_ready !== 1'b1)
      fail("test mode does not bypass the core reset synchronizer");
    test_mode = 1'b0;
    apb_cycles(12);

    if (errors == 0)
      $display("APB UNIT PASS");
    else
      $display("APB UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
