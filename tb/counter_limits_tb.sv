module counter_limits_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int EVENT_CYCLES    = 20000;     // core cycles allowed for one event
  localparam int STATUS_POLLS    = 100;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int TRACKS_MAX      = 256;

  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] EVENTS_ADDRESS  = 12'h040;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h044;
  localparam logic [11:0] SPLIT_ADDRESS   = 12'h048;
  localparam logic [31:0] ID_VALUE        = 32'h5654_5802;
  localparam logic [31:0] ALL_ONES        = 32'hffff_ffff;

  // DRIVE AND SAMPLE POINTS
  localparam real CORE_DRIVE    = 0.2;
  localparam real CORE_SAMPLE   = 0.9;
  localparam real CORE_RESET    = 0.55;
  localparam real APB_HIGH_NS   = 5.001;
  localparam real APB_LOW_NS    = 5.002;
  localparam real APB_PHASE_NS  = 3.217;
  localparam real APB_DRIVE_NS  = 2.0;
  localparam real APB_SAMPLE_NS = 8.5;
  localparam real APB_RESET_NS  = 4.3;

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        track_a_valid;
  logic        track_a_ready;
  logic [63:0] track_a_data;
  logic        track_a_last;
  logic        track_b_valid;
  logic        track_b_ready;
  logic [63:0] track_b_data;
  logic        track_b_last;
  logic        vertex_valid;
  logic        vertex_ready;
  logic [63:0] vertex_data;
  logic        vertex_last;
  logic        apb_pclk;
  logic        apb_presetn;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  vertex_finder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .track_a_valid (track_a_valid),
    .track_a_ready (track_a_ready),
    .track_a_data  (track_a_data),
    .track_a_last  (track_a_last),
    .track_b_valid (track_b_valid),
    .track_b_ready (track_b_ready),
    .track_b_data  (track_b_data),
    .track_b_last  (track_b_last),
    .vertex_valid  (vertex_valid),
    .vertex_ready  (vertex_ready),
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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  real         period_ns = 1.188;
  int          errors = 0;
  longint      cycle = 0;
  event        core_sampled;

  // TRACK SOURCE (index 0 is stream A, 1 is stream B)
  int          stream_count [2];
  int          stream_moved [2];
  int          event_compatible = 0;
  int          tracks_taken = 0;
  int          pairs_dropped = 0;             // cycles in which two tracks beyond 256 moved

  // VERTEX SINK
  int          events_completed = 0;
  int          tracks_left = 0;

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
  endfunction

  function automatic void fail_now(input string text);
    error(text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HIGH_NS);
      apb_pclk = 1'b0;
      #(APB_LOW_NS);
    end
  end

  // TRACK WORDS
  // Slot n of an event goes to stream n % 2. The first slots are compatible with seed 127 and
  // share one histogram word, so stream B is never held. The rest are out of range and never vote.
  function automatic logic [63:0] track_word(input int slot);
    logic [10:0] d0;
    logic [11:0] phi;
    d0 = slot < event_compatible ? 11'd0 : 11'd500;
    phi = 12'(37 * slot);
    return {1'b0, 16'sd128, d0, phi, 10'd0, 8'd0, 6'd0};
  endfunction

  function automatic void drive_core();
    bit lead;
    lead = stream_moved[0] == stream_moved[1];
    track_a_valid = rst_n && stream_moved[0] < stream_count[0] && (lead || stream_moved[0] < stream_moved[1]);
    track_b_valid = rst_n && stream_moved[1] < stream_count[1] && (lead || stream_moved[1] < stream_moved[0]);
    track_a_data = track_word(2 * stream_moved[0]);
    track_b_data = track_word(2 * stream_moved[1] + 1);
    track_a_last = stream_moved[0] == stream_count[0] - 1;
    track_b_last = stream_moved[1] == stream_count[1] - 1;
  endfunction

  // Every event has more than 64 compatible tracks or none, so its vertices take 64 tracks
  // each until the rest, and an event without compatible tracks gives the null word.
  function automatic void sample_core();
    bit move_a;
    bit move_b;
    int expected;
    move_a = track_a_valid && track_a_ready === 1'b1;
    move_b = track_b_valid && track_b_ready === 1'b1;
    if (move_a && move_b && tracks_taken >= TRACKS_MAX)
      pairs_dropped++;
    tracks_taken += int'(move_a) + int'(move_b);
    stream_moved[0] += int'(move_a);
    stream_moved[1] += int'(move_b);

    if (rst_n && vertex_valid === 1'b1) begin
      expected = tracks_left > 64 ? 64 : tracks_left;
      if (event_compatible == 0 ? vertex_data !== 64'h8000_0000_0000_0000 : vertex_data[58:52] !== 7'(expected)) begin
        error($sformatf("vertex word %h of event %0d, expected %0d tracks", vertex_data, events_completed, expected));
      end
      tracks_left -= expected;
      if (vertex_last === 1'b1)
        events_completed++;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > WATCHDOG_CYCLES)
        fail_now($sformatf("watchdog: no verdict after %0d core cycles", WATCHDOG_CYCLES));
      #(CORE_DRIVE * period_ns);
      drive_core();
      #((CORE_SAMPLE - CORE_DRIVE) * period_ns);
      sample_core();
      -> core_sampled;
    end
  end

  // EVENTS
  task automatic run_event(input string title, input int compatible, input int total);
    int waited;
    int completed;
    $display("event %0d: %s, %0d tracks, %0d compatible", events_completed, title, total, compatible);
    @(core_sampled);
    event_compatible = compatible;
    tracks_left = compatible;
    tracks_taken = 0;
    pairs_dropped = 0;
    stream_moved[0] = 0;
    stream_moved[1] = 0;
    stream_count[0] = (total + 1) / 2;
    stream_count[1] = total / 2;
    completed = events_completed + 1;
    waited = 0;
    while (events_completed < completed) begin
      @(core_sampled);
      waited++;
      if (waited > EVENT_CYCLES)
        fail_now($sformatf("time-out: %0d of %0d tracks taken, %0d events completed", tracks_taken, total, events_completed));
    end
    if (tracks_left != 0)
      error($sformatf("the event ended with %0d compatible tracks not in a vertex", tracks_left));
  endtask

  // The deposit comes between two edges with no track, vote or vertex in flight.
  task automatic preload(input logic [31:0] events, input logic [31:0] dropped, input logic [31:0] split);
    repeat (10) @(core_sampled);
    @(posedge clk);
    #(CORE_DRIVE * period_ns);
    dut.u_core.u_output_buffer.events_count = events;
    dut.u_core.u_front_end.u_ingest.dropped_count = dropped;
    dut.u_core.u_output_buffer.split_count = split;
    $display("note: counters preloaded to EVENTS %h, DROPPED %h, SPLIT %h", events, dropped, split);
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      #(APB_SAMPLE_NS - APB_DRIVE_NS);
      if (apb_pready === 1'b1)
        break;
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end
    data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      error($sformatf("read of %h refused", address));
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The three copies cross together, so once EVENTS shows the event the other two are its own.
  task automatic check_counters(input string after, input logic [31:0] events, input logic [31:0] dropped,
                                input logic [31:0] split);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(EVENTS_ADDRESS, data);
      polls++;
    end while (data !== events && polls < STATUS_POLLS);
    if (data !== events)
      error($sformatf("%s: EVENTS reads %h, expected %h", after, data, events));
    apb_read(DROPPED_ADDRESS, data);
    if (data !== dropped)
      error($sformatf("%s: DROPPED reads %h, expected %h", after, data, dropped));
    apb_read(SPLIT_ADDRESS, data);
    if (data !== split)
      error($sformatf("%s: SPLIT reads %h, expected %h", after, data, split));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    rst_n = 1'b1;
    apb_presetn = 1'b1;
    vertex_ready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    stream_count[0] = 0;
    stream_count[1] = 0;
    stream_moved[0] = 0;
    stream_moved[1] = 0;

    // Power-on reset
    #(0.05);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    repeat (16) @(core_sampled);
    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    rst_n = 1'b1;

    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      error($sformatf("ID reads %h, expected %h", data, ID_VALUE));

    run_event("one split", 80, 100);
    check_counters("the first event", 1, 0, 1);

    // Preloaded near the top
    preload(32'hffff_fffe, 32'hffff_fffd, 32'hffff_fffe);
    run_event("one drop and one split", 80, 257);
    check_counters("one drop to 0xfffffffe", ALL_ONES, 32'hffff_fffe, ALL_ONES);
    run_event("two drops in one cycle and two splits", 140, 258);
    if (pairs_dropped != 1)
      error($sformatf("%0d cycles with two drops, expected 1", pairs_dropped));
    check_counters("two drops at 0xfffffffe", 32'h0000_0000, ALL_ONES, ALL_ONES);
    run_event("eight drops and one split", 80, 264);
    if (pairs_dropped != 4)
      error($sformatf("%0d cycles with two drops, expected 4", pairs_dropped));
    check_counters("counters held at the top", 32'h0000_0001, ALL_ONES, ALL_ONES);

    // APB reset
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    check_counters("the APB reset", 0, 0, 0);
    run_event("no vertex", 0, 2);
    check_counters("the event after the APB reset", 32'h0000_0002, ALL_ONES, ALL_ONES);

    // Core reset
    @(core_sampled);
    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    rst_n = 1'b0;
    repeat (4) @(core_sampled);
    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    rst_n = 1'b1;
    check_counters("the core reset", 32'h0000_0002, ALL_ONES, ALL_ONES);
    run_event("one drop and one split after the core reset", 80, 257);
    check_counters("the event after the core reset", 32'h0000_0001, 32'h0000_0001, 32'h0000_0001);

    repeat (200) @(core_sampled);
    $display("counter limits: %0d events, %0d errors", events_completed, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
