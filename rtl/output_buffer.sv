// Two-word buffer in front of the vertex stream, with the event counters.
module output_buffer (
  input  logic               clk,
  input  logic               rst_n,

  // FROM THE LOOP
  input  logic               reserve,
  input  logic [2:0]         index,
  input  logic [6:0]         tracks,
  input  logic [7:0]         seed,
  input  logic               follows,
  input  logic               event_end,
  input  logic               event_empty,
  input  logic               split,
  output logic               space,

  // FROM THE SOLVER
  input  logic               fill,
  input  logic               singular,
  input  logic signed [11:0] x,
  input  logic signed [11:0] y,
  input  logic signed [15:0] z,

  // VERTEX STREAM
  output logic               vertex_valid,
  input  logic               vertex_ready,
  output logic [63:0]        vertex_data,
  output logic               vertex_last,

  // COUNTERS
  output logic [31:0]        events_count,
  output logic [31:0]        split_count,
  output logic               status_update
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic        valid;
    logic        complete;   // solver result in
    logic        resolved;   // known whether another vertex follows
    logic        last;
    logic        empty;
    logic        singular;
    logic [2:0]  index;
    logic [6:0]  tracks;
    logic [15:0] z;
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0]  seed;
  } entry_t;

  entry_t entry [DEPTH];
  entry_t updated [DEPTH];
  entry_t shifted [DEPTH];
  entry_t entry_next [DEPTH];
  entry_t pushed;
  logic   move;
  logic   push;

  // PORT
  // Entry 0 is the head, so the stream is driven from registers.
  assign vertex_valid = entry[0].valid && entry[0].complete && entry[0].resolved;
  assign vertex_last = entry[0].last;
  assign vertex_data = {entry[0].empty, entry[0].singular, entry[0].index, entry[0].tracks, entry[0].z,
                        entry[0].x, entry[0].y, entry[0].seed, 4'd0};
  assign move = vertex_valid && vertex_ready;
  assign space = !entry[DEPTH-1].valid;

  // UPDATES
  // At most one entry waits for the solver and at most one for the next vertex.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      updated[i] = entry[i];
      if (fill && entry[i].valid && !entry[i].complete) begin
        updated[i].complete = 1'b1;
        updated[i].singular = singular;
        updated[i].x = x;
        updated[i].y = y;
        updated[i].z = z;
      end
      if ((follows || (event_end && !event_empty)) && entry[i].valid && !entry[i].resolved) begin
        updated[i].resolved = 1'b1;
        updated[i].last = event_end;
      end
    end
  end

  always_comb begin
    pushed = '0;
    pushed.valid = 1'b1;
    if (reserve) begin
      pushed.index = index;
      pushed.tracks = tracks;
      pushed.seed = seed;
    end else begin
      pushed.complete = 1'b1;
      pushed.resolved = 1'b1;
      pushed.last = 1'b1;
      pushed.empty = 1'b1;
    end
  end

  assign push = reserve || (event_end && event_empty);

  always_comb begin
    if (move) begin
      shifted[0] = updated[1];
      shifted[1] = '0;
    end else begin
      shifted = updated;
    end
    entry_next = shifted;
    if (push) begin
      if (!shifted[0].valid)
        entry_next[0] = pushed;
      else
        entry_next[1] = pushed;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
      if (!rst_n) begin
        entry[i].valid <= 1'b0;
        entry[i].complete <= 1'b0;
        entry[i].resolved <= 1'b0;
        entry[i].last <= 1'b0;
      end
    end
  end

  // COUNTERS
  // The completion is registered before the count, to keep vertex_ready off the 32-bit carry.
  // The event count wraps, and the split count holds at all ones.
  logic completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 1'b0;
      events_count <= '0;
      split_count <= '0;
      status_update <= 1'b0;
    end else begin
      completed <= move && vertex_last;
      if (completed)
        events_count <= events_count + 32'd1;
      if (split && split_count != '1)
        split_count <= split_count + 32'd1;
      status_update <= completed;
    end
  end

endmodule
