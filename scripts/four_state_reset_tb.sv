`timescale 1ns/1ps

module four_state_reset_tb;

  // ID of the release under test, 0x56545802 unless +id=HEX is given
  logic [31:0] id_value = 32'h5654_5802;

  initial begin
    void'($value$plusargs("id=%h", id_value));
  end

  // CLOCKS
  localparam realtime CORE_HALF = 0.594;
  localparam realtime APB_HALF  = 5.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        track_a_valid = 1'b0;
  logic [63:0] track_a_data = '0;
  logic        track_a_last = 1'b0;
  logic        track_b_valid = 1'b0;
  logic [63:0] track_b_data = '0;
  logic        track_b_last = 1'b0;
  logic        vertex_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;

  wire         track_a_ready;
  wire         track_b_ready;
  wire         vertex_valid;
  wire  [63:0] vertex_data;
  wire         vertex_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [8:0]  scan_out;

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
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Each domain is checked at its falling edge from the first release of its
  // reset on, including later resets, since outputs must stay known then too.
  bit     core_checked = 1'b0;
  bit     apb_checked = 1'b0;
  integer core_samples = 0;
  integer apb_samples = 0;
  string  phase = "both resets";

  task automatic fail(input string reason);
    $display("RESET_X FAIL %s at %0.3f ns (%s)", reason, $realtime, phase);
    $finish;
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(track_a_ready)) fail($sformatf("track_a_ready is %b", track_a_ready));
      if ($isunknown(track_b_ready)) fail($sformatf("track_b_ready is %b", track_b_ready));
      if ($isunknown(vertex_valid))  fail($sformatf("vertex_valid is %b", vertex_valid));
      if ($isunknown(vertex_last))   fail($sformatf("vertex_last is %b", vertex_last));
      if ($isunknown(scan_out))      fail($sformatf("scan_out is %b", scan_out));
      if (vertex_valid && $isunknown(vertex_data))
        fail($sformatf("vertex_data is %h while vertex_valid", vertex_data));
      core_samples++;
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready))  fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is %h while apb_pready", apb_prdata));
      apb_samples++;
    end
  end

  // TASKS
  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_ready(input integer limit);
    integer waited;
    waited = 0;
    while (!(track_a_ready === 1'b1 && track_b_ready === 1'b1)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) fail("track streams never became ready");
    end
  endtask

  // One null word with last on each stream, then the null vertex word.
  task automatic empty_event(input integer limit);
    integer waited;
    track_a_valid = 1'b1;
    track_a_data = 64'h8000_0000_0000_0000;
    track_a_last = 1'b1;
    track_b_valid = 1'b1;
    track_b_data = 64'h8000_0000_0000_0000;
    track_b_last = 1'b1;
    waited = 0;
    while (track_a_valid || track_b_valid) begin
      @(posedge clk);
      if (track_a_ready === 1'b1) track_a_valid <= 1'b0;
      if (track_b_ready === 1'b1) track_b_valid <= 1'b0;
      #0.1;
      waited++;
      if (waited > limit) fail("empty event was not taken");
    end
    track_a_last = 1'b0;
    track_b_last = 1'b0;
    waited = 0;
    while (!(vertex_valid === 1'b1 && vertex_last === 1'b1)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) fail("no vertex word for the empty event");
    end
    if (vertex_data !== 64'h8000_0000_0000_0000)
      fail($sformatf("empty event gave vertex word %h, not the null word", vertex_data));
    core_cycles(2);
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input integer limit);
    integer waited;
    @(posedge apb_pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > limit) fail($sformatf("APB read of 0x%03h never completed", address));
    end while (apb_pready !== 1'b1);
    if (apb_prdata !== expected)
      fail($sformatf("APB read of 0x%03h gave %h, not %h", address, apb_prdata, expected));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  localparam integer LIMIT = 4000;

  initial begin
    #50.3;
    rst_n = 1'b1;
    core_checked = 1'b1;
    #1.8;
    apb_presetn = 1'b1;
    apb_checked = 1'b1;
    phase = "after both resets";

    apb_read(12'h000, id_value, 20);
    apb_read(12'h100, 32'h0000_0000, 20);
    wait_ready(LIMIT);
    empty_event(LIMIT);
    apb_read(12'h008, 32'd400, 20);

    // Core reset alone, in the middle of an event.
    phase = "core reset alone";
    track_a_valid = 1'b1;
    track_a_data = 64'h8000_0000_0000_0000;
    track_a_last = 1'b1;
    core_cycles(3);
    rst_n = 1'b0;
    core_cycles(20);
    rst_n = 1'b1;
    track_a_valid = 1'b0;
    track_a_last = 1'b0;
    wait_ready(LIMIT);
    empty_event(LIMIT);

    // APB reset alone, with a read waiting at its release.
    phase = "APB reset alone";
    @(posedge apb_pclk);
    #2.2;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #2.2;
    apb_presetn = 1'b1;
    apb_read(12'h000, id_value, 20);
    empty_event(LIMIT);

    $display("RESET_X PASS %0d core samples, %0d APB samples, %0.1f ns", core_samples, apb_samples, $realtime);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50000;
    fail("watchdog");
  end

endmodule
