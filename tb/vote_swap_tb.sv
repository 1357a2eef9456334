module vote_swap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int EVENTS          = 5;
  localparam int PAIRS           = 4;         // per event, the last one carries both last bits
  localparam int VOTE_DELAY_MAX  = 4;         // core cycles from a take until its vote waits
  localparam int PIPELINE_CYCLES = 3;         // read, add and write of one vote
  localparam int FINAL_GAP       = 8;         // idle cycles ahead of an event's last pair
  localparam int SEARCH_GAP      = 64;        // cycles after the previous event's last word
  localparam int QUIET_CYCLES    = 300;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam real CORE_DRIVE     = 0.2;       // fractions of the core period after the rising edge
  localparam real CORE_SAMPLE    = 0.9;
  localparam real CORE_RESET     = 0.55;
  localparam real APB_HALF_NS    = 5.0;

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
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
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
    .apb_paddr     (12'h000),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'h0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  real         period_ns = 1.188;
  bit          finished = 0;
  bit          live = 0;
  int          errors = 0;
  longint      cycle = 0;

  // PAIRS ON OFFER
  logic [63:0] pair_word [EVENTS][PAIRS][2];
  int          pair_index = 0;
  int          gap_left = 0;
  bit          stream_valid [2];
  logic [63:0] stream_data [2];
  logic        stream_end [2];
  int          stream_event [2];
  int          stream_pair [2];

  // TAKES AND VOTE TIMING
  longint      first_take [EVENTS];
  longint      last_vote [EVENTS];
  longint      clash_take = -1;
  int          clash_event = -1;
  int          vote_delay = 0;
  int          delays_seen = 0;
  int          boundaries = 0;
  int          tight_boundaries = 0;

  // VERTEX SINK
  int          completions = 0;
  longint      completion_cycle [EVENTS];

  function automatic void error(input string text);
    errors++;
    if (errors <= 16)
      $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
  endfunction

  function automatic void fail_now(input string text);
    if (finished)
      return;
    finished = 1;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // TRACK WORDS
  // Every track is in range and of class 0 under the reset configuration (z_shift 0, d0 5).
  function automatic logic [63:0] track(input int bin, input int pt);
    logic [15:0] z0;
    z0 = 16'((bin - 128) * 256 + 37);
    return {1'b0, z0, 11'd5, 12'h2a7, 10'h041, 8'(pt), 6'h0};
  endfunction

  localparam logic [63:0] NULL_WORD = 64'h8000_0000_0000_0000;

  // Each event opens with a pair for bins 17 and 25 (bank 1, words 2 and 3), so that the stream B
  // hold shows the vote delay. The last pairs vote into banks 5 and 6, bank 0 alone, one word of
  // bank 3 twice, bank 7 alone, and banks 2 and 4, in event order.
  initial begin
    int final_bin [EVENTS][2];
    final_bin = '{'{133, 134}, '{128, -1}, '{131, 131}, '{135, -1}, '{146, 148}};
    for (int e = 0; e < EVENTS; e++) begin
      pair_word[e][0][0] = track(17, 8'h35 + e);
      pair_word[e][0][1] = track(25, 8'h52);
      pair_word[e][1][0] = track(83, 8'h90);
      pair_word[e][1][1] = track(84, 8'h17 + e);
      pair_word[e][2][0] = track(101, 8'hc4);
      pair_word[e][2][1] = track(102, 8'h6b);
      for (int s = 0; s < 2; s++)
        pair_word[e][3][s] = final_bin[e][s] < 0 ? NULL_WORD : track(final_bin[e][s], 8'h48 + 16 * s);
      first_take[e] = -1;
      last_vote[e] = -1;
      completion_cycle[e] = -1;
    end
  end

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
    #(3.217);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_NS);
      apb_pclk = 1'b0;
      #(APB_HALF_NS);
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
    end
  end

  // SOURCE
  // Pairs are offered in lockstep. The last pair of an event waits until the search of the event
  // before it has ended, so that only its own votes stand between it and the swap.
  function automatic bit pair_may_start(input int index);
    int e;
    int p;
    e = index / PAIRS;
    p = index % PAIRS;
    if (p != PAIRS - 1)
      return 1;
    if (e > 0 && (completion_cycle[e - 1] < 0 || cycle < completion_cycle[e - 1] + SEARCH_GAP))
      return 0;
    return 1;
  endfunction

  function automatic void drive_core();
    if (live && !stream_valid[0] && !stream_valid[1] && pair_index < EVENTS * PAIRS) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (pair_may_start(pair_index)) begin
        for (int s = 0; s < 2; s++) begin
          stream_valid[s] = 1;
          stream_data[s] = pair_word[pair_index / PAIRS][pair_index % PAIRS][s];
          stream_end[s] = pair_index % PAIRS == PAIRS - 1;
          stream_event[s] = pair_index / PAIRS;
          stream_pair[s] = pair_index % PAIRS;
        end
        pair_index++;
        if (pair_index % PAIRS == PAIRS - 1)
          gap_left = FINAL_GAP;
      end
    end
    track_a_valid = stream_valid[0];
    track_a_data = stream_data[0];
    track_a_last = stream_valid[0] && stream_end[0];
    track_b_valid = stream_valid[1];
    track_b_data = stream_data[1];
    track_b_last = stream_valid[1] && stream_end[1];
    vertex_ready = 1'b1;
  endfunction

  // TAKES
  // A vote starts to wait a fixed d cycles after its take, and is read, added and written back in
  // the three cycles from then at the earliest. The swap needs a cycle in which the vote pipeline
  // is empty, and no word of the next event is taken before the swap. That word therefore comes at
  // least d + 4 cycles after the last vote of the event before.
  function automatic void take(input int s);
    int e;
    longint earliest;
    e = stream_event[s];
    if (first_take[e] < 0) begin
      first_take[e] = cycle;
      if (e > 0) begin
        if (vote_delay == 0)
          fail_now($sformatf("event %0d started before the vote delay was seen", e));
        earliest = last_vote[e - 1] + vote_delay + PIPELINE_CYCLES + 1;
        if (cycle < earliest)
          error($sformatf("event %0d: first word taken %0d cycles after the last vote of event %0d, before that vote can have been written back and the copies swapped (%0d at the earliest with a vote delay of %0d)",
                          e, cycle - last_vote[e - 1], e - 1, earliest - last_vote[e - 1], vote_delay));
        else
          $display("note: event %0d first taken %0d cycles after the last vote of event %0d, %0d beyond the earliest",
                   e, cycle - last_vote[e - 1], e - 1, cycle - earliest);
        boundaries++;
        if (cycle == earliest)
          tight_boundaries++;
      end
    end
    if (!stream_data[s][63])
      last_vote[e] = cycle;
    if (stream_pair[s] == 0) begin
      if (s == 1 && clash_event == e && clash_take != cycle)
        error($sformatf("event %0d: the words of its first pair were taken in different cycles", e));
      clash_event = e;
      clash_take = cycle;
    end
    stream_valid[s] = 0;
  endfunction

  // The clashing first pair holds stream B once both votes wait, which gives d.
  function automatic void watch_clash();
    int delay;
    if (clash_take < 0)
      return;
    delay = int'(cycle - clash_take);
    if (delay < 1)
      return;
    if (track_a_ready === 1'b1 && track_b_ready === 1'b0) begin
      if (vote_delay != 0 && delay != vote_delay)
        error($sformatf("event %0d: stream B held %0d cycles after its clashing pair, but %0d before", clash_event, delay, vote_delay));
      vote_delay = delay;
      delays_seen++;
      clash_take = -1;
    end else if (delay >= VOTE_DELAY_MAX) begin
      error($sformatf("event %0d: stream B not held within %0d cycles of its clashing pair", clash_event, VOTE_DELAY_MAX));
      clash_take = -1;
    end
  endfunction

  function automatic void sample_core();
    bit move [2];
    if (!live)
      return;

    if (cycle > WATCHDOG_CYCLES)
      fail_now($sformatf("watchdog: no verdict after %0d core cycles (%0d pairs offered, %0d events complete)",
                         WATCHDOG_CYCLES, pair_index, completions));

    if ($isunknown({track_a_ready, track_b_ready, vertex_valid, vertex_last}))
      error($sformatf("unknown core output: track_a_ready %b track_b_ready %b vertex_valid %b vertex_last %b",
                      track_a_ready, track_b_ready, vertex_valid, vertex_last));
    if (vertex_valid === 1'b1 && $isunknown(vertex_data))
      error($sformatf("unknown vertex_data %h", vertex_data));

    watch_clash();

    move[0] = stream_valid[0] && track_a_ready === 1'b1;
    move[1] = stream_valid[1] && track_b_ready === 1'b1;
    for (int s = 0; s < 2; s++)
      if (move[s])
        take(s);

    if (vertex_valid === 1'b1 && vertex_last === 1'b1) begin
      if (completions >= EVENTS)
        error("vertex_last of an event that was never offered");
      else
        completion_cycle[completions] = cycle;
      completions++;
    end
  endfunction

  // SEQUENCER
  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    for (int s = 0; s < 2; s++) begin
      stream_valid[s] = 0;
      stream_data[s] = '0;
      stream_end[s] = 1'b0;
      stream_event[s] = 0;
      stream_pair[s] = 0;
    end
    track_a_valid = 1'b0;
    track_a_data = '0;
    track_a_last = 1'b0;
    track_b_valid = 1'b0;
    track_b_data = '0;
    track_b_last = 1'b0;
    vertex_ready = 1'b1;

    #(0.05);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(4.3);
    apb_presetn = 1'b1;
    repeat (16) @(posedge clk);
    #(CORE_RESET * period_ns);
    rst_n = 1'b1;
    live = 1;

    wait (completions >= EVENTS || finished);
    repeat (QUIET_CYCLES) @(posedge clk);

    if (delays_seen != EVENTS)
      error($sformatf("the vote delay was seen in %0d of %0d events", delays_seen, EVENTS));
    if (boundaries != EVENTS - 1)
      error($sformatf("%0d of %0d event boundaries measured", boundaries, EVENTS - 1));
    if (completions != EVENTS)
      error($sformatf("%0d events completed, %0d offered", completions, EVENTS));
    $display("vote_swap: vote delay %0d, %0d of %0d boundaries at the earliest cycle, %0d events complete, %0d errors",
             vote_delay, tight_boundaries, boundaries, completions, errors);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
