module vertex_finder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH       = 16384;
  localparam int EXPECT_DEPTH     = 4096;
  localparam int EVENTS_MAX       = 1024;
  localparam int STREAM_WORDS     = 1024;     // per stream and event
  localparam int RECORD_CYCLES    = 100000;   // core cycles allowed for one record
  localparam int WATCHDOG_CYCLES  = 2000000;
  localparam int QUIET_CYCLES     = 2000;
  localparam int READ_POLLS       = 200;
  localparam int COMMIT_POLLS     = 1000;
  localparam int APB_STALL_CYCLES = 10000;
  localparam int REPORT_LIMIT     = 8;
  localparam int VOTE_DELAY_MAX   = 4;        // core cycles from a take until its vote waits
  localparam int VOTE_LIST        = 1024;     // waiting votes kept, a power of two
  localparam int ITERATION_LIMIT  = 120;      // core cycles for one seed, pass and removal

  // RECORD KINDS
  localparam logic [3:0] KIND_END       = 4'd0;
  localparam logic [3:0] KIND_WORD_A    = 4'd1;
  localparam logic [3:0] KIND_WORD_B    = 4'd2;
  localparam logic [3:0] KIND_EVENT     = 4'd3;
  localparam logic [3:0] KIND_WRITE     = 4'd4;
  localparam logic [3:0] KIND_COMMIT    = 4'd5;
  localparam logic [3:0] KIND_DRAIN     = 4'd6;
  localparam logic [3:0] KIND_READ      = 4'd7;
  localparam logic [3:0] KIND_CORE_RESET = 4'd8;
  localparam logic [3:0] KIND_APB_RESET = 4'd9;
  localparam logic [3:0] KIND_IDLE      = 4'd10;
  localparam logic [3:0] KIND_BACKPRESSURE = 4'd11;
  localparam logic [3:0] KIND_APB_CLOCK_STOP = 4'd12;
  localparam int         DURING_RESET_BIT = 63;  // APB write or read issued while rst_n is low

  // Both clocks are sampled and driven away from their edges, so that gated clocks inside the design see
  // no race with the bench in zero-delay simulation.
  localparam real CORE_DRIVE    = 0.2;       // fractions of the core period after the rising edge
  localparam real CORE_SAMPLE   = 0.9;
  localparam real CORE_RESET    = 0.55;
  localparam real APB_HIGH_NS   = 5.001;     // slightly uneven, so the clocks drift
  localparam real APB_LOW_NS    = 5.002;
  localparam real APB_PHASE_NS  = 3.217;
  localparam real APB_DRIVE_NS  = 2.0;
  localparam real APB_SAMPLE_NS = 8.5;
  localparam real APB_RESET_NS  = 4.3;

  localparam logic [11:0] COMMIT_ADDRESS = 12'h004;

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
  string       test_name = "";
  bit          finished = 0;
  int          errors = 0;
  int          mismatches = 0;
  longint      cycle = 0;
  real         core_sample_time = -1.0;
  event        core_sampled;

  // CASE FILES
  logic [79:0] stim [STIM_DEPTH];
  logic [67:0] expect_list [EXPECT_DEPTH];
  int          stim_count = 0;
  int          expect_count = 0;
  int          expected_events = 0;
  int          expect_event_end [EVENTS_MAX];

  // TRACK STREAM SOURCES (index 0 is stream A, 1 is stream B)
  logic [63:0] stream_word [2][STREAM_WORDS];
  logic        stream_last [2][STREAM_WORDS];
  int          stream_total [2];
  int          stream_limit [2];              // words that may be offered so far
  int          stream_moved [2];
  bit          stream_valid [2];
  logic [63:0] stream_data [2];
  logic        stream_end [2];
  bit          stream_lockstep = 0;
  bit          stream_ended [2];              // last word taken, event not yet swapped
  logic [31:0] gap_random = 32'h2545_f491;

  // VOTE ORDER
  // The delay from a take until its vote waits is not given as a number, so each delay up to
  // VOTE_DELAY_MAX is followed at once, and a delay is dropped when stream B's ready contradicts it.
  logic [10:0] event_d0_max = 11'd400;
  logic [1:0]  event_z_shift = 2'd0;
  int          event_tracks = 0;              // tracks numbered in the event on offer
  logic [2:0]  vote_bank [VOTE_LIST];
  logic [4:0]  vote_word [VOTE_LIST];
  longint      vote_cycle [VOTE_LIST];
  int          votes_taken = 0;
  int          vote_head [1:VOTE_DELAY_MAX];
  bit          delay_live [1:VOTE_DELAY_MAX];
  int          holds_seen = 0;

  // EVENT BEING LISTED
  logic [63:0] pending_word [2][STREAM_WORDS];
  logic        pending_last [2][STREAM_WORDS];
  int          pending_count [2];
  bit          preoffered = 0;

  // VERTEX SINK
  int          ready_percent = 0;
  bit          ready_always = 1;
  logic [31:0] ready_random = 32'h6c07_8965;
  int          received = 0;
  bit          vertex_pending = 0;
  logic [64:0] vertex_pending_word = '0;

  // RESET TRACKING
  bit          core_reset_seen = 1;
  int          core_release_samples = 0;
  bit          core_outputs_live = 0;
  bit          apb_reset_seen = 1;
  bit          apb_outputs_live = 0;
  bit          apb_reset_active = 0;
  bit          apb_bus_busy = 0;

  // APB CLOCK STOP
  bit          apb_clock_stop = 0;
  bit          apb_clock_held = 0;
  bit          reset_unanswered = 0;          // rst_n asserted while apb_pclk is stopped
  int          unanswered_offers = 0;

  // APB PROTOCOL MONITOR
  bit          apb_previous_setup = 0;
  bit          apb_previous_stalled = 0;
  logic [51:0] apb_previous_request = '0;

  // EVENT ACCOUNTING AND FIGURES
  int          events_offered = 0;
  bit          event_back_to_back [EVENTS_MAX];
  bit          since_event_clean = 0;
  int          completions = 0;
  bit          completion_open = 0;
  longint      previous_completion = 0;
  longint      event_interval_max = 0;
  bit          event_interval_seen = 0;
  bit          iteration_open = 0;
  longint      previous_move = 0;
  longint      iteration_max = 0;
  bit          iteration_seen = 0;

  // REPORTING
  function automatic void error(input string text);
    errors++;
    if (errors <= 4 * REPORT_LIMIT)
      $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
  endfunction

  function automatic void summary();
    $display("test %s: %0d of %0d vertex words received, %0d mismatched, %0d other errors",
             test_name, received, expect_count, mismatches, errors);
  endfunction

  function automatic void fail_now(input string reason);
    if (finished)
      return;
    finished = 1;
    $display("ERROR: %s (cycle %0d, %0t)", reason, cycle, $realtime);
    summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("gap_seed=%h", gap_random));
    if (gap_random == 0)
      gap_random = 32'h2545_f491;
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
      if (apb_clock_stop) begin
        apb_clock_held = 1;
        wait (!apb_clock_stop);
        apb_clock_held = 0;
        #(APB_LOW_NS);
      end
      apb_pclk = 1'b1;
      #(APB_HIGH_NS);
      apb_pclk = 1'b0;
      #(APB_LOW_NS);
    end
  end

  // CORE CYCLE
  initial begin
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      #(CORE_DRIVE * period_ns);
      drive_core();
      #((CORE_SAMPLE - CORE_DRIVE) * period_ns);
      sample_core();
      -> core_sampled;
    end
  end

  function automatic void drive_stream(input int s);
    int next;
    int other;
    bit offer;
    other = 1 - s;

    // The link block shares rst_n, so a reset drops whatever the source was offering.
    if (!rst_n) begin
      stream_valid[s] = 0;
      stream_total[s] = 0;
      stream_limit[s] = 0;
      stream_moved[s] = 0;
    end else if (!stream_valid[s]) begin
      next = stream_moved[s];
      offer = next < stream_limit[s];
      if (offer && stream_lockstep && stream_moved[other] < ((next < stream_total[other]) ? next : stream_total[other]))
        offer = 0;
      if (offer && !stream_lockstep) begin
        gap_random = step(gap_random);
        offer = gap_random[1:0] != 2'b00;
      end
      if (offer) begin
        stream_valid[s] = 1;
        stream_data[s] = stream_word[s][next];
        stream_end[s] = stream_last[s][next];
      end
    end

    if (!stream_valid[s]) begin
      gap_random = step(gap_random);
      stream_data[s] = {gap_random, ~gap_random};
      stream_end[s] = gap_random[9];
    end
  endfunction

  function automatic void drive_core();
    drive_stream(0);
    drive_stream(1);
    track_a_valid = stream_valid[0];
    track_a_data = stream_data[0];
    track_a_last = stream_end[0];
    track_b_valid = stream_valid[1];
    track_b_data = stream_data[1];
    track_b_last = stream_end[1];

    if (ready_percent == 0) begin
      vertex_ready = 1'b1;
    end else begin
      ready_random = step(ready_random);
      vertex_ready = (ready_random % 100) >= ready_percent;
    end
  endfunction

  function automatic void take_vertex(input longint moved_at);
    logic [64:0] word;
    word = {vertex_last, vertex_data};

    if (received >= expect_count) begin
      error($sformatf("extra vertex word %0d: %h last %b", received, vertex_data, vertex_last));
    end else if (word !== expect_list[received][64:0]) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("ERROR: vertex word %0d mismatch: got %h last %b, expected %h last %b (cycle %0d)",
                 received, vertex_data, vertex_last, expect_list[received][63:0], expect_list[received][64], cycle);
    end
    received++;

    // A word leaves once the next vertex's removal starts, so with the port always ready the gap
    // between two words of one event is one iteration.
    if (iteration_open && ready_always) begin
      if (moved_at - previous_move > iteration_max)
        iteration_max = moved_at - previous_move;
      if (moved_at - previous_move > ITERATION_LIMIT)
        error($sformatf("vertex word %0d left %0d cycles after the one before, over the %0d-cycle iteration limit",
                        received - 1, moved_at - previous_move, ITERATION_LIMIT));
      iteration_seen = 1;
    end
    iteration_open = !vertex_last;
    previous_move = moved_at;

    if (vertex_last) begin
      if (completion_open && completions < EVENTS_MAX && event_back_to_back[completions]) begin
        if (moved_at - previous_completion > event_interval_max)
          event_interval_max = moved_at - previous_completion;
        event_interval_seen = 1;
      end
      completion_open = 1;
      previous_completion = moved_at;
      completions++;
    end
  endfunction

  // STREAM B HOLDS
  function automatic void clear_votes();
    votes_taken = 0;
    for (int d = 1; d <= VOTE_DELAY_MAX; d++) begin
      vote_head[d] = 0;
      delay_live[d] = 1;
    end
  endfunction

  // Tracks past 256 are dropped and out-of-range tracks are stored, and neither votes.
  function automatic void take_track(input logic [63:0] word);
    logic signed [15:0] z0;
    logic signed [10:0] d0;
    logic [10:0] magnitude;
    logic [7:0] bin;
    if (event_tracks >= 256)
      return;
    event_tracks++;
    z0 = word[62:47];
    d0 = word[46:36];
    magnitude = d0 < 0 ? 11'(-d0) : 11'(d0);
    if (magnitude > event_d0_max)
      return;
    bin = 8'(z0 >>> (8 + event_z_shift)) + 8'd128;
    vote_bank[votes_taken % VOTE_LIST] = bin[2:0];
    vote_word[votes_taken % VOTE_LIST] = bin[7:3];
    vote_cycle[votes_taken % VOTE_LIST] = cycle;
    votes_taken++;
  endfunction

  // Each delay issues the two oldest waiting votes together, or only the older one when they are
  // for different words of one bank, and then stream B must be held. Without such a clash the
  // readies must be equal until a stream has delivered its last word.
  function automatic void check_hold();
    bit clash;
    bit fits;
    bit any_live;
    bit held;
    int waiting;
    int head;
    held = track_a_ready === 1'b1 && track_b_ready !== 1'b1 && !stream_ended[0] && !stream_ended[1];
    if (held)
      holds_seen++;
    any_live = 0;

    for (int d = 1; d <= VOTE_DELAY_MAX; d++) begin
      head = vote_head[d];
      waiting = 0;
      while (waiting < 2 && head + waiting < votes_taken && vote_cycle[(head + waiting) % VOTE_LIST] <= cycle - d)
        waiting++;
      clash = waiting == 2 && vote_bank[head % VOTE_LIST] == vote_bank[(head + 1) % VOTE_LIST]
                           && vote_word[head % VOTE_LIST] != vote_word[(head + 1) % VOTE_LIST];
      vote_head[d] = head + (clash ? 1 : waiting);
      if (votes_taken - vote_head[d] >= VOTE_LIST)
        delay_live[d] = 0;

      if (clash)
        fits = track_b_ready === 1'b0;
      else if (stream_ended[0] || stream_ended[1])
        fits = 1;
      else
        fits = track_a_ready === track_b_ready;
      if (!fits)
        delay_live[d] = 0;
      any_live = any_live || delay_live[d];
    end

    if (!any_live) begin
      error($sformatf("track_a_ready %b and track_b_ready %b fit no vote delay from 1 to %0d cycles (stream B hold %0d)",
                      track_a_ready, track_b_ready, VOTE_DELAY_MAX, holds_seen));
      for (int d = 1; d <= VOTE_DELAY_MAX; d++)
        delay_live[d] = 1;
    end
  endfunction

  function automatic void sample_core();
    bit quiet;
    bit move;
    bit vertex_move;
    core_sample_time = $realtime;

    quiet = !rst_n || core_reset_seen;
    core_reset_seen = 0;
    if (quiet)
      core_release_samples = 0;
    else if (core_release_samples < 1000)
      core_release_samples++;
    if (!quiet)
      core_outputs_live = 1;

    if (cycle > WATCHDOG_CYCLES)
      fail_now($sformatf("watchdog: no verdict after %0d core cycles", WATCHDOG_CYCLES));

    // Known outputs
    if (core_outputs_live) begin
      if ($isunknown({track_a_ready, track_b_ready, vertex_valid, vertex_last}))
        error($sformatf("unknown core output: track_a_ready %b track_b_ready %b vertex_valid %b vertex_last %b",
                        track_a_ready, track_b_ready, vertex_valid, vertex_last));
      if (vertex_valid === 1'b1 && $isunknown(vertex_data))
        error($sformatf("unknown vertex_data %h", vertex_data));
      if (vertex_valid === 1'b0 && vertex_last !== 1'b0)
        error("vertex_last high while vertex_valid is low");
    end

    // Track streams
    if (quiet)
      clear_votes();
    if (core_outputs_live && !quiet)
      check_hold();
    if (quiet || (track_a_ready === 1'b1 && track_b_ready === 1'b1)) begin
      stream_ended[0] = 0;
      stream_ended[1] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      move = s == 0 ? (track_a_valid && track_a_ready === 1'b1) : (track_b_valid && track_b_ready === 1'b1);
      if (move && (quiet || core_release_samples <= 2))
        error($sformatf("stream %s took a word during core reset or in the first cycle after it", s == 0 ? "A" : "B"));
      if (move) begin
        stream_valid[s] = 0;
        stream_moved[s]++;
        if (stream_end[s])
          stream_ended[s] = 1;
        if (!stream_data[s][63])
          take_track(stream_data[s]);
      end
    end

    // Core reset with apb_pclk stopped
    // The configuration cannot arrive before apb_pclk runs again, so no word may be taken.
    if (!rst_n && apb_clock_held)
      reset_unanswered = 1;
    if (reset_unanswered && !quiet && (track_a_valid || track_b_valid))
      unanswered_offers++;
    if (reset_unanswered && !quiet && ((track_a_valid && track_a_ready === 1'b1) || (track_b_valid && track_b_ready === 1'b1)))
      error("a track word was taken after a core reset while apb_pclk is stopped");

    // Vertex stream
    if (core_outputs_live && !rst_n && vertex_valid !== 1'b0)
      error("vertex_valid high while rst_n is low");
    if (vertex_pending && !quiet && (vertex_valid !== 1'b1 || {vertex_last, vertex_data} !== vertex_pending_word))
      error($sformatf("vertex word %h last %b withdrawn or changed before it moved (now valid %b, %h last %b)",
                      vertex_pending_word[63:0], vertex_pending_word[64], vertex_valid, vertex_data, vertex_last));
    vertex_move = rst_n && !quiet && vertex_valid === 1'b1 && vertex_ready;
    if (vertex_move)
      take_vertex(cycle + 1);
    vertex_pending = rst_n && !quiet && vertex_valid === 1'b1 && !vertex_ready;
    vertex_pending_word = {vertex_last, vertex_data};

    if (quiet) begin
      iteration_open = 0;
      completion_open = 0;
    end
  endfunction

  task automatic core_sync();
    if ($realtime != core_sample_time)
      @(core_sampled);
  endtask

  // APB MONITOR
  initial begin
    forever begin
      @(posedge apb_pclk);
      #(APB_SAMPLE_NS);
      sample_apb();
    end
  end

  function automatic void sample_apb();
    bit quiet;
    bit access;
    logic [51:0] request;

    quiet = !apb_presetn || apb_reset_seen;
    apb_reset_seen = 0;
    if (!quiet)
      apb_outputs_live = 1;
    access = apb_psel && apb_penable;
    request = {apb_paddr, apb_pwrite, apb_pwdata, apb_pstrb, apb_pprot};

    if (access && apb_pready === 1'b1 && quiet)
      error($sformatf("APB access to %h completed while apb_presetn is low", apb_paddr));

    // Known outputs
    if (apb_outputs_live) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        error($sformatf("unknown APB output: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (access && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        error($sformatf("unknown apb_prdata %h from %h", apb_prdata, apb_paddr));
    end

    // Own APB4 protocol
    if (apb_penable && !apb_psel)
      error("APB penable without psel");
    if (access && !(apb_previous_setup || apb_previous_stalled))
      error("APB access phase without a setup phase");
    if ((apb_previous_setup || apb_previous_stalled) && !access)
      error("APB transfer left before it completed");
    if (access && request !== apb_previous_request)
      error("APB request changed during a transfer");
    if (apb_psel && !apb_pwrite && apb_pstrb !== 4'b0000)
      error("APB read with byte strobes set");
    apb_previous_setup = apb_psel && !apb_penable;
    apb_previous_stalled = access && apb_pready !== 1'b1;
    apb_previous_request = request;
  endfunction

  // APB DRIVER
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit at_once,
                              output logic [31:0] read_data, output logic refused);
    int stalls;
    if (!at_once) begin
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'b000;

    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;

    stalls = 0;
    forever begin
      #(APB_SAMPLE_NS - APB_DRIVE_NS);
      if (apb_pready === 1'b1)
        break;
      stalls++;
      if (stalls > APB_STALL_CYCLES)
        fail_now($sformatf("time-out: APB access to %h never completed", address));
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end
    read_data = apb_prdata;
    refused = apb_pslverr;

    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic refused);
    wait (!apb_bus_busy);
    apb_bus_busy = 1;
    apb_transfer(write, address, data, strobe, 0, read_data, refused);
    apb_bus_busy = 0;
  endtask

  task automatic apb_reset(input int cycles, input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic refused;
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b0;
    apb_reset_seen = 1;
    repeat (cycles < 1 ? 1 : cycles) @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;

    // The write starts in the same step as the release, so its setup phase is the first cycle out of reset.
    if (write) begin
      apb_transfer(1'b1, address, data, 4'hf, 1, read_data, refused);
      apb_bus_busy = 0;
    end
    apb_reset_active = 0;
  endtask

  // CASE LOADING
  task automatic load_case();
    string case_folder;
    string stim_file;
    string expect_file;
    int events;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    stim_file = {case_folder, "/", test_name, ".stim.hex"};
    expect_file = {case_folder, "/", test_name, ".expect.hex"};

    // Fill with kinds that no record has, so a missing end record is seen.
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {4'hf, 76'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_list[i] = {3'b001, 65'h0};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_list);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][79:76] == KIND_END) begin
        stim_count = i;
        break;
      end
      if (stim[i][79:76] > KIND_APB_CLOCK_STOP || $isunknown(stim[i]))
        break;
    end
    if (stim_count < 0)
      fail_now($sformatf("%s has no end record, or a record of unknown kind", stim_file));

    expect_count = -1;
    events = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_list[i][67:65] == 3'b111) begin
        expect_count = i;
        break;
      end
      if (expect_list[i][67:65] != 3'b000 || $isunknown(expect_list[i]))
        break;
      if (expect_list[i][64]) begin
        if (events < EVENTS_MAX)
          expect_event_end[events] = i + 1;
        events++;
      end
    end
    if (expect_count < 0)
      fail_now($sformatf("%s has no end record, or a malformed record", expect_file));
    expected_events = events;
    $display("test %s: %0d stimulus records, %0d expected vertex words in %0d events, clk period %0.3f ns, from %s",
             test_name, stim_count, expect_count, expected_events, period_ns, case_folder);
  endtask

  // STREAM RECORDS
  function automatic void list_word(input int s, input logic [79:0] record);
    if (pending_count[s] >= STREAM_WORDS)
      fail_now($sformatf("more than %0d words on one stream of an event", STREAM_WORDS));
    pending_word[s][pending_count[s]] = record[63:0];
    pending_last[s][pending_count[s]] = record[64];
    pending_count[s]++;
  endfunction

  function automatic void load_sources(input bit lockstep, input bit keep_progress, input logic [63:0] setting);
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < pending_count[s]; n++) begin
        stream_word[s][n] = pending_word[s][n];
        stream_last[s][n] = pending_last[s][n];
      end
      stream_total[s] = pending_count[s];
      stream_limit[s] = pending_count[s];
      if (!keep_progress) begin
        stream_moved[s] = 0;
        stream_valid[s] = 0;
      end
    end
    stream_lockstep = lockstep;
    event_d0_max = setting[10:0];
    event_z_shift = setting[17:16];
    if (!keep_progress)
      event_tracks = 0;
  endfunction

  task automatic wait_sources(input int index, input int first_a, input int first_b);
    int waited;
    waited = 0;
    while (stream_moved[0] < first_a || stream_moved[1] < first_b) begin
      @(core_sampled);
      waited++;
      if (waited > RECORD_CYCLES)
        fail_now($sformatf("time-out: record %0d, track words not taken (A %0d of %0d, B %0d of %0d)",
                           index, stream_moved[0], first_a, stream_moved[1], first_b));
    end
  endtask

  task automatic run_event(input int index);
    event_back_to_back[events_offered < EVENTS_MAX ? events_offered : 0] = since_event_clean;
    core_sync();
    load_sources(stim[index][64], preoffered, stim[index][63:0]);
    preoffered = 0;
    pending_count[0] = 0;
    pending_count[1] = 0;
    wait_sources(index, stream_total[0], stream_total[1]);
    events_offered++;
    since_event_clean = 1;
  endtask

  // CORE RESET
  // The first payload[15:0] words of the next listed event are offered, then rst_n is asserted
  // mid-cycle with the following words on offer. APB records marked for the reset run while rst_n
  // is low. After the release the first word of the event after it is offered at once, unless an
  // APB record comes between.
  task automatic run_core_reset(input int index, output int resume);
    int close;
    int offered;
    int hold;
    int lost;
    int first [2];
    int next_close;
    int next_stream;
    int n;
    longint reset_cycle;

    if (pending_count[0] != 0 || pending_count[1] != 0)
      fail_now($sformatf("record %0d: track words listed ahead of a core reset record", index));
    offered = stim[index][15:0];
    hold = stim[index][31:16];
    if (hold < 1)
      hold = 1;

    // Without a drain ahead of it, payload[39:32] counts the events offered before the reset whose
    // words are all still held at the vertex port. The expected list omits them, so they leave the
    // count of offered events here, and no word of theirs may have moved.
    lost = stim[index][39:32];
    if (lost != 0) begin
      if (lost > events_offered)
        fail_now($sformatf("record %0d: %0d events lost, but only %0d offered", index, lost, events_offered));
      events_offered -= lost;
      if (received != listed_vertices())
        error($sformatf("record %0d: %0d vertex words received, %0d expected ahead of the %0d lost events",
                        index, received, listed_vertices(), lost));
    end

    close = -1;
    first[0] = 0;
    first[1] = 0;
    n = 0;
    for (int i = index + 1; i < stim_count; i++) begin
      if (stim[i][79:76] == KIND_EVENT) begin
        close = i;
        break;
      end
      if (stim[i][79:76] == KIND_WORD_A || stim[i][79:76] == KIND_WORD_B) begin
        list_word(stim[i][79:76] == KIND_WORD_A ? 0 : 1, stim[i]);
        if (n < offered)
          first[stim[i][79:76] == KIND_WORD_A ? 0 : 1]++;
        n++;
      end
    end
    if (close < 0)
      fail_now($sformatf("record %0d: no event record follows the core reset record", index));

    core_sync();
    load_sources(stim[close][64], 0, stim[close][63:0]);
    stream_limit[0] = first[0];
    stream_limit[1] = first[1];
    wait_sources(index, first[0], first[1]);
    stream_limit[0] = stream_total[0];
    stream_limit[1] = stream_total[1];
    pending_count[0] = 0;
    pending_count[1] = 0;

    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    if (lost != 0 && vertex_valid !== 1'b1)
      error($sformatf("record %0d: no vertex word waiting at the port as the reset starts", index));
    rst_n = 1'b0;
    core_reset_seen = 1;
    reset_cycle = cycle;

    // APB records marked for the reset
    resume = close + 1;
    while (resume < stim_count && during_reset(resume)) begin
      if (stim[resume][79:76] == KIND_WRITE)
        run_write(resume);
      else
        run_read(resume);
      resume++;
    end
    if (resume > close + 1 && cycle >= reset_cycle + hold)
      error($sformatf("record %0d: the APB records of the core reset took %0d cycles, over the %0d held",
                      index, cycle - reset_cycle, hold));

    do
      @(core_sampled);
    while (cycle < reset_cycle + hold);
    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    rst_n = 1'b1;

    next_close = -1;
    next_stream = -1;
    for (int i = resume; i < stim_count; i++) begin
      logic [3:0] kind;
      kind = stim[i][79:76];
      if (kind == KIND_WRITE || kind == KIND_READ || kind == KIND_COMMIT || kind == KIND_CORE_RESET ||
          kind == KIND_APB_RESET)
        break;
      if (kind == KIND_WORD_A && next_stream != 0) begin
        next_stream = 0;
        pending_word[0][0] = stim[i][63:0];
        pending_last[0][0] = stim[i][64];
      end
      if (kind == KIND_WORD_B && next_stream < 0) begin
        next_stream = 1;
        pending_word[1][0] = stim[i][63:0];
        pending_last[1][0] = stim[i][64];
      end
      if (kind == KIND_EVENT) begin
        next_close = i;
        break;
      end
    end
    if (next_close >= 0 && next_stream >= 0) begin
      pending_count[next_stream] = 1;
      load_sources(stim[next_close][64], 0, stim[next_close][63:0]);
      pending_count[next_stream] = 0;
      preoffered = 1;
    end else begin
      $display("note: record %0d, no track word offered right after the core reset", index);
    end

    since_event_clean = 0;
  endtask

  function automatic bit during_reset(input int index);
    logic [3:0] kind;
    kind = stim[index][79:76];
    return (kind == KIND_WRITE || kind == KIND_READ) && stim[index][DURING_RESET_BIT];
  endfunction

  // APB CLOCK STOP
  // apb_pclk stops low at the end of a low phase, and the sequencer goes on once it stands.
  task automatic run_clock_stop(input int index);
    if (apb_clock_stop || apb_bus_busy || apb_reset_active)
      fail_now($sformatf("record %0d: apb_pclk stop with the clock stopped or an APB access under way", index));
    apb_clock_stop = 1;
    wait (apb_clock_held);
    fork
      automatic int record = index;
      automatic int cycles = stim[index][15:0];
      begin
        repeat (cycles) @(core_sampled);
        if (reset_unanswered && unanswered_offers == 0)
          error($sformatf("record %0d: no track word was offered after the core reset while apb_pclk was stopped", record));
        if (reset_unanswered)
          $display("note: record %0d, a track word waited %0d cycles after the core reset until apb_pclk ran again",
                   record, unanswered_offers);
        reset_unanswered = 0;
        unanswered_offers = 0;
        apb_clock_stop = 0;
      end
    join_none
  endtask

  // APB RECORDS
  task automatic run_write(input int index);
    logic [31:0] read_data;
    logic refused;
    apb_access(1'b1, stim[index][75:64], stim[index][31:0], stim[index][35:32], read_data, refused);
    if (refused !== stim[index][36])
      error($sformatf("record %0d: write of %h to %h gave pslverr %b, expected %b", index, stim[index][31:0],
                      stim[index][75:64], refused, stim[index][36]));
  endtask

  task automatic run_commit(input int index);
    logic [31:0] read_data;
    logic refused;
    int polls;
    apb_access(1'b1, COMMIT_ADDRESS, 32'h1, 4'hf, read_data, refused);
    if (refused !== 1'b0)
      error($sformatf("record %0d: the write to COMMIT was refused", index));
    polls = 0;
    do begin
      apb_access(1'b0, COMMIT_ADDRESS, 32'h0, 4'h0, read_data, refused);
      polls++;
    end while (read_data[0] !== 1'b0 && polls < COMMIT_POLLS);
    if (read_data[0] !== 1'b0)
      error($sformatf("record %0d: COMMIT still reads %h after %0d polls", index, read_data, polls));
  endtask

  task automatic run_read(input int index);
    logic [11:0] address;
    logic [31:0] expected;
    logic expected_refused;
    logic [31:0] read_data;
    logic refused;
    int polls;
    address = stim[index][75:64];
    expected = stim[index][31:0];
    expected_refused = stim[index][32];
    polls = 0;
    do begin
      apb_access(1'b0, address, 32'h0, 4'h0, read_data, refused);
      polls++;
    end while ((read_data !== expected || refused !== expected_refused) && polls < READ_POLLS);
    if (read_data !== expected || refused !== expected_refused)
      error($sformatf("record %0d: read of %h gave %h pslverr %b, expected %h pslverr %b", index, address,
                      read_data, refused, expected, expected_refused));
  endtask

  // VERTEX DRAIN
  task automatic wait_vertices(input int index, input int target);
    int waited;
    waited = 0;
    while (received < target) begin
      @(core_sampled);
      waited++;
      if (waited > RECORD_CYCLES)
        fail_now($sformatf("time-out: record %0d, missing vertex words (%0d of %0d received)", index, received, target));
    end
  endtask

  function automatic int listed_vertices();
    if (events_offered == 0)
      return 0;
    if (events_offered > expected_events || events_offered > EVENTS_MAX)
      return expect_count;
    return expect_event_end[events_offered - 1];
  endfunction

  // FIGURES AND VERDICT
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    summary();
    begin
      string delays = "";
      for (int d = 1; d <= VOTE_DELAY_MAX; d++)
        if (delay_live[d])
          delays = {delays, $sformatf(" %0d", d)};
      $display("note: %0d stream B holds, vote delays that fit all of them:%s", holds_seen, delays);
    end
    if (iteration_seen)
      $display("FIGURE iteration_cycles %0d", iteration_max);
    if (test_name == "workload") begin
      if (event_interval_seen)
        $display("FIGURE event_cycles %0d", event_interval_max);
      else
        $display("note: no events offered back to back, so event_cycles was not measured");
    end
    if (errors == 0 && mismatches == 0 && received == expect_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // SEQUENCER
  initial begin
    int index;
    int resume;
    logic [3:0] kind;

    // Both resets fall just after time 0, so that the asynchronous assertion sees an edge from any start state.
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    track_a_valid = 1'b0;
    track_a_data = '0;
    track_a_last = 1'b0;
    track_b_valid = 1'b0;
    track_b_data = '0;
    track_b_last = 1'b0;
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
    for (int s = 0; s < 2; s++) begin
      stream_total[s] = 0;
      stream_limit[s] = 0;
      stream_moved[s] = 0;
      stream_valid[s] = 0;
      stream_data[s] = '0;
      stream_end[s] = 1'b0;
      stream_ended[s] = 0;
      pending_count[s] = 0;
    end
    for (int i = 0; i < EVENTS_MAX; i++) begin
      event_back_to_back[i] = 0;
      expect_event_end[i] = 0;
    end
    clear_votes();

    #(0.05);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    load_case();

    // Power-on reset
    repeat (4) @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    repeat (16) @(core_sampled);
    #((1.0 + CORE_RESET - CORE_SAMPLE) * period_ns);
    rst_n = 1'b1;

    index = 0;
    while (index < stim_count) begin
      kind = stim[index][79:76];
      resume = index + 1;
      if (kind != KIND_WORD_A && kind != KIND_WORD_B && kind != KIND_EVENT)
        since_event_clean = 0;
      case (kind)
        KIND_WORD_A:
          list_word(0, stim[index]);
        KIND_WORD_B:
          list_word(1, stim[index]);
        KIND_EVENT:
          run_event(index);
        KIND_WRITE, KIND_READ:
          if (during_reset(index))
            fail_now($sformatf("record %0d: an APB record marked for a core reset follows no core reset", index));
          else if (kind == KIND_WRITE)
            run_write(index);
          else
            run_read(index);
        KIND_COMMIT:
          run_commit(index);
        KIND_DRAIN:
          wait_vertices(index, listed_vertices());
        KIND_CORE_RESET:
          run_core_reset(index, resume);
        KIND_APB_RESET: begin
          wait (!apb_reset_active);
          apb_reset_active = 1;
          if (stim[index][16]) begin
            wait (!apb_bus_busy);
            apb_bus_busy = 1;
          end
          fork
            automatic logic [79:0] record = stim[index];
            apb_reset(record[15:0], record[16], record[75:64], record[63:32]);
          join_none
        end
        KIND_IDLE: begin
          core_sync();
          repeat (stim[index][15:0]) @(core_sampled);
        end
        KIND_BACKPRESSURE: begin
          ready_percent = stim[index][7:0];
          if (ready_percent != 0)
            ready_always = 0;
        end
        KIND_APB_CLOCK_STOP:
          run_clock_stop(index);
        default:
          fail_now($sformatf("record %0d has unknown kind %0d", index, kind));
      endcase
      index = resume;
    end

    // End of stimulus
    wait_vertices(stim_count, expect_count);
    repeat (QUIET_CYCLES) @(core_sampled);
    wait (!apb_reset_active);
    wait (!apb_clock_stop);
    finish_run();
  end

endmodule
