// Takes the two track streams, numbers the tracks and issues store writes and votes.
module ingest
  import vertex_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TRACK STREAMS
  input  logic        track_a_valid,
  output logic        track_a_ready,
  input  logic [63:0] track_a_data,
  input  logic        track_a_last,
  input  logic        track_b_valid,
  output logic        track_b_ready,
  input  logic [63:0] track_b_data,
  input  logic        track_b_last,

  // SEQUENCER
  input  logic        accept_a,
  input  logic        accept_b,
  input  logic        fill_half,
  input  config_t     fill_config,
  input  logic        swap,
  output logic        word_taken,
  output logic        last_a_taken,
  output logic        last_b_taken,
  output logic [8:0]  track_count,
  output logic        busy,

  // STORE WRITES, even and odd slots
  output logic        store_write_valid [2],
  output logic [7:0]  store_write_slot [2],
  output logic        store_write_half [2],
  output logic [63:0] store_write_data [2],

  // VOTES, one request per bank
  output logic        vote_valid [BANKS],
  output logic [4:0]  vote_word [BANKS],
  output logic [23:0] vote_increment [BANKS],   // three 8-bit class fields
  output logic        vote_copy [BANKS],

  output logic [31:0] dropped_count
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [2:0] bank;
    logic [4:0] word;
    logic [1:0] class_index;
    logic [6:0] weight;
    logic       copy;
  } vote_t;

  logic        take [2];
  logic        present [2];
  logic        stored [2];
  logic [7:0]  slot [2];
  logic [8:0]  count_plus_one;
  logic [1:0]  dropped_now;

  logic        held_valid [2];
  logic [7:0]  held_slot [2];
  logic [63:0] held_data [2];
  logic        held_half;

  logic        conflict;

  // PORT HANDSHAKE
  assign track_a_ready = accept_a;
  assign track_b_ready = accept_b & ~conflict;

  assign take[0] = track_a_valid & track_a_ready;
  assign take[1] = track_b_valid & track_b_ready;
  assign present[0] = take[0] & ~track_a_data[TRACK_NULL];
  assign present[1] = take[1] & ~track_b_data[TRACK_NULL];

  assign word_taken = take[0] | take[1];
  assign last_a_taken = take[0] & track_a_last;
  assign last_b_taken = take[1] & track_b_last;

  // NUMBERING
  // Stream A is numbered first. Only the first TRACKS_MAX tracks are stored.
  assign count_plus_one = track_count + 9'd1;
  assign slot[0] = track_count[7:0];
  assign stored[0] = present[0] & ~track_count[8];
  assign slot[1] = present[0] ? count_plus_one[7:0] : track_count[7:0];
  assign stored[1] = present[1] & (present[0] ? ~count_plus_one[8] : ~track_count[8]);

  always_ff @(posedge clk) begin
    if (!rst_n || swap)
      track_count <= '0;
    else
      track_count <= track_count + 9'(stored[0]) + 9'(stored[1]);
  end

  assign dropped_now[0] = present[0] & ~stored[0];
  assign dropped_now[1] = present[1] & ~stored[1];

  // The drops are registered before the count, to keep the port handshake off the 32-bit carry.
  // The count saturates, so the carry out of bit 31 selects all ones.
  logic [1:0]  dropped_held;
  logic [32:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_count} + 33'(dropped_held[0]) + 33'(dropped_held[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_held <= '0;
      dropped_count <= '0;
    end else begin
      dropped_held <= dropped_now;
      dropped_count <= dropped_sum[32] ? '1 : dropped_sum[31:0];
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
    end else begin
      held_valid[0] <= stored[0];
      held_valid[1] <= stored[1];
    end
  end

  // Data registers load every cycle and are qualified by the valid bits, to save hold muxes.
  always_ff @(posedge clk) begin
    held_data[0] <= track_a_data;
    held_data[1] <= track_b_data;
    held_slot[0] <= slot[0];
    held_slot[1] <= slot[1];
    held_half <= fill_half;
  end

  // TRACK FIELDS
  // The event's configuration is loaded at the edge that takes its first word, so it is
  // already in place here.
  logic [15:0] z0 [2];
  logic [10:0] d0 [2];
  logic [10:0] abs_d0 [2];
  logic [7:0]  shifted_z0 [2];
  logic [7:0]  bin [2];
  logic        in_range [2];
  logic [1:0]  class_index [2];
  logic [6:0]  weight [2];
  logic        votes [2];
  vote_t       record [2];

  for (genvar s = 0; s < 2; s++) begin : g_field
    assign z0[s] = held_data[s][TRACK_Z0_LSB +: 16];
    assign d0[s] = held_data[s][TRACK_D0_LSB +: 11];
    assign abs_d0[s] = d0[s][10] ? (~d0[s] + 11'd1) : d0[s];

    always_comb begin
      case (fill_config.z_shift)
        2'd0:    shifted_z0[s] = z0[s][15:8];
        2'd1:    shifted_z0[s] = {{1{z0[s][15]}}, z0[s][15:9]};
        2'd2:    shifted_z0[s] = {{2{z0[s][15]}}, z0[s][15:10]};
        default: shifted_z0[s] = {{3{z0[s][15]}}, z0[s][15:11]};
      endcase
    end

    // Adding 128 to the signed 8-bit bin only flips its top bit.
    assign bin[s] = {~shifted_z0[s][7], shifted_z0[s][6:0]};

    assign in_range[s] = abs_d0[s] <= fill_config.d0_max;

    always_comb begin
      if (abs_d0[s] < fill_config.class_edge1)
        class_index[s] = 2'd0;
      else if (abs_d0[s] < fill_config.class_edge2)
        class_index[s] = 2'd1;
      else
        class_index[s] = 2'd2;
    end

    assign weight[s] = fill_config.weight[held_data[s][TRACK_PT_LSB + 4 +: 4]];
    assign votes[s] = held_valid[s] & in_range[s];

    assign record[s].bank = bin[s][2:0];
    assign record[s].word = bin[s][7:3];
    assign record[s].class_index = class_index[s];
    assign record[s].weight = weight[s];
    assign record[s].copy = held_half;
  end

  // STORE WRITE REGISTER
  // Two tracks taken together have consecutive slots, so one goes to an even lane and the
  // other to an odd lane. Each parity has its own bus to four lanes.
  logic [63:0] store_word [2];
  logic        from_a [2];
  logic        from_b [2];

  for (genvar s = 0; s < 2; s++) begin : g_store_word
    assign store_word[s] = {z0[s], d0[s],
                            held_data[s][TRACK_PHI_LSB +: 12],
                            held_data[s][TRACK_TANL_LSB +: 10],
                            weight[s], class_index[s], in_range[s], 5'd0};
  end

  for (genvar p = 0; p < 2; p++) begin : g_store_bus
    assign from_a[p] = held_valid[0] & (held_slot[0][0] == 1'(p));
    assign from_b[p] = held_valid[1] & (held_slot[1][0] == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n)
        store_write_valid[p] <= 1'b0;
      else
        store_write_valid[p] <= from_a[p] | from_b[p];
    end

    always_ff @(posedge clk) begin
      store_write_slot[p] <= from_a[p] ? held_slot[0] : held_slot[1];
      store_write_data[p] <= from_a[p] ? store_word[0] : store_word[1];
      store_write_half[p] <= held_half;
    end
  end

  // VOTE QUEUE
  // Votes wait here in track order. The two oldest issue together unless they are for
  // different words of one bank. Stream B is held in every cycle that issues only one of two,
  // which keeps the queue within three entries although the hold acts on words that reach the
  // queue two cycles later.
  vote_t      queue [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] issued;
  logic [1:0] remaining;
  logic [1:0] arrivals;
  vote_t      arrival [2];
  vote_t      shifted [QUEUE_DEPTH];
  logic       pair;
  logic       merge;

  assign conflict = (queue_count >= 2'd2)
                  & (queue[0].bank == queue[1].bank)
                  & (queue[0].word != queue[1].word);

  always_comb begin
    if (queue_count == 2'd0)
      issued = 2'd0;
    else if (queue_count == 2'd1 || conflict)
      issued = 2'd1;
    else
      issued = 2'd2;
  end

  assign remaining = queue_count - issued;
  assign arrivals = 2'(votes[0]) + 2'(votes[1]);
  assign arrival[0] = votes[0] ? record[0] : record[1];
  assign arrival[1] = record[1];

  always_comb begin
    shifted = queue;
    if (issued == 2'd1) begin
      shifted[0] = queue[1];
      shifted[1] = queue[2];
    end else if (issued == 2'd2) begin
      shifted[0] = queue[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (2'(j) < remaining)
        queue[j] <= shifted[j];
      else if (2'(j) == remaining)
        queue[j] <= arrival[0];
      else
        queue[j] <= arrival[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= remaining + arrivals;
  end

  // VOTE ISSUE
  assign pair = issued == 2'd2;
  assign merge = pair & (queue[0].bank == queue[1].bank);

  logic [23:0] first_increment;
  logic [23:0] second_increment;

  for (genvar c = 0; c < 3; c++) begin : g_increment
    logic [7:0] first_part;
    logic [7:0] merged_part;

    assign first_part = (queue[0].class_index == 2'(c)) ? {1'b0, queue[0].weight} : 8'd0;
    assign second_increment[8*c +: 8] = (queue[1].class_index == 2'(c)) ? {1'b0, queue[1].weight} : 8'd0;
    assign merged_part = merge ? second_increment[8*c +: 8] : 8'd0;
    assign first_increment[8*c +: 8] = first_part + merged_part;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    logic first_hit;
    logic second_hit;

    assign first_hit = (queue_count != 2'd0) & (queue[0].bank == 3'(b));
    assign second_hit = pair & ~merge & (queue[1].bank == 3'(b));

    always_ff @(posedge clk) begin
      if (!rst_n)
        vote_valid[b] <= 1'b0;
      else
        vote_valid[b] <= first_hit | second_hit;
    end

    always_ff @(posedge clk) begin
      vote_word[b] <= first_hit ? queue[0].word : queue[1].word;
      vote_increment[b] <= first_hit ? first_increment : second_increment;
      vote_copy[b] <= first_hit ? queue[0].copy : queue[1].copy;
    end
  end

  // PIPELINE STATE
  logic any_vote;

  always_comb begin
    any_vote = 1'b0;
    for (int b = 0; b < BANKS; b++)
      any_vote = any_vote | vote_valid[b];
  end

  assign busy = held_valid[0] | held_valid[1] | (queue_count != 2'd0) | any_vote;

  // ASSERTIONS
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    3'(remaining) + 3'(arrivals) <= 3'(QUEUE_DEPTH));

  merged_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !merge || queue[0].word == queue[1].word);

endmodule
