// Stimulus and checks for one clock-gated register file against its ungated model.
module gated_ram_bench #(
  parameter string NAME = "ram",
  parameter int    ADDRESS_BITS = 6,
  parameter int    WIDTH = 64,
  parameter int    RANDOM_CYCLES = 40000,
  parameter int    TEST_CYCLES = 10000
) (
  input  logic                    clk,
  output logic                    test_enable,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WIDTH-1:0]        write_data,
  input  logic [WIDTH-1:0]        gated_read_data,
  input  logic [WIDTH-1:0]        reference_read_data,
  input  logic                    gated_read_clk,   // rclk inside the wrapper
  input  logic                    gated_write_clk,  // wclk inside the wrapper
  output logic                    done,
  output int                      errors
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  // PORT REGISTERS
  // The ports are driven by registers on clk, as in the design, so the
  // gated clocks meet the same race against new port values as they do
  // there. The sequence below sets the next values at the falling edge.
  logic                    next_test_enable = 1'b0;
  logic                    next_read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] next_read_address = '0;
  logic                    next_write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] next_write_address = '0;
  logic [WIDTH-1:0]        next_write_data = '0;

  initial begin
    test_enable = 1'b0;
    read_enable = 1'b0;
    read_address = '0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
  end

  always @(posedge clk) begin
    test_enable <= next_test_enable;
    read_enable <= next_read_enable;
    read_address <= next_read_address;
    write_enable <= next_write_enable;
    write_address <= next_write_address;
    write_data <= next_write_data;
  end

  int cycle = 0;
  int edge_errors = 0;
  int data_errors = 0;
  int stimulus_errors = 0;

  always @(posedge clk)
    cycle++;

  // Only the first few findings of each kind are printed.
  task automatic fail(inout int count, input string message);
    count++;
    errors++;
    if (count <= 5)
      $display("ERROR %s cycle %0d: %s", NAME, cycle, message);
  endtask

  // EDGE COUNTS
  // Inputs change only at the rising edge of clk, so the value sampled at
  // the falling edge is the one that the next rising edge will see. The
  // count of expected edges is updated at the edge itself, from the values
  // before the edge.
  logic read_open;
  logic write_open;
  int   read_edges = 0;
  int   write_edges = 0;
  int   read_expected = 0;
  int   write_expected = 0;

  always @(negedge clk) begin
    read_open = read_enable | test_enable;
    write_open = write_enable | test_enable;
  end

  always @(posedge clk) begin
    if (read_enable | test_enable)
      read_expected++;
    if (write_enable | test_enable)
      write_expected++;
  end

  logic read_stray = 1'b0;
  logic write_stray = 1'b0;

  always @(posedge gated_read_clk) begin
    read_edges++;
    if (read_open !== 1'b1)
      read_stray = 1'b1;
  end

  always @(posedge gated_write_clk) begin
    write_edges++;
    if (write_open !== 1'b1)
      write_stray = 1'b1;
  end

  // PER CYCLE COMPARISON
  // A difference between the edge counts is reported in the cycle in which
  // it changes, so a missing or extra edge is reported once. Read data is
  // compared from the first read on, because both models start with
  // arbitrary output registers.
  int   read_slip = 0;
  int   write_slip = 0;
  logic read_seen = 1'b0;

  always @(posedge clk)
    if (read_enable)
      read_seen <= 1'b1;

  always @(negedge clk) begin
    if (read_stray)
      fail(edge_errors, "rclk edge in a cycle with read_enable and test_enable low");
    if (write_stray)
      fail(edge_errors, "wclk edge in a cycle with write_enable and test_enable low");
    read_stray = 1'b0;
    write_stray = 1'b0;
    if (read_edges - read_expected != read_slip) begin
      fail(edge_errors, $sformatf("%0d rclk edges for %0d open read cycles", read_edges, read_expected));
      read_slip = read_edges - read_expected;
    end
    if (write_edges - write_expected != write_slip) begin
      fail(edge_errors, $sformatf("%0d wclk edges for %0d open write cycles", write_edges, write_expected));
      write_slip = write_edges - write_expected;
    end
    if (read_seen && gated_read_data !== reference_read_data)
      fail(data_errors, $sformatf("read_data %h, ungated model %h", gated_read_data, reference_read_data));
  end

  // CYCLE CLASSES
  int idle_cycles = 0;
  int read_cycles = 0;
  int write_cycles = 0;
  int both_cycles = 0;
  int same_word_cycles = 0;
  int test_idle_cycles = 0;
  int test_access_cycles = 0;
  int read_toggles = 0;
  int write_toggles = 0;
  logic last_read_enable = 1'b0;
  logic last_write_enable = 1'b0;

  always @(posedge clk) begin
    if (test_enable && !read_enable && !write_enable)
      test_idle_cycles++;
    else if (test_enable)
      test_access_cycles++;
    else if (read_enable && write_enable)
      both_cycles++;
    else if (read_enable)
      read_cycles++;
    else if (write_enable)
      write_cycles++;
    else
      idle_cycles++;
    if (read_enable && write_enable && read_address == write_address)
      same_word_cycles++;
    if (read_enable != last_read_enable)
      read_toggles++;
    if (write_enable != last_write_enable)
      write_toggles++;
    last_read_enable <= read_enable;
    last_write_enable <= write_enable;
  end

  // STIMULUS
  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32)
      word = {word, 32'($urandom)};
    return word;
  endfunction

  task automatic drive(input logic read, input logic write);
    @(negedge clk);
    next_read_enable = read;
    next_write_enable = write;
    next_read_address = ADDRESS_BITS'($urandom);
    next_write_address = ADDRESS_BITS'($urandom);
    next_write_data = random_word();
  endtask

  task automatic drive_same_word(input logic read, input logic write);
    logic [ADDRESS_BITS-1:0] address;
    address = ADDRESS_BITS'($urandom);
    @(negedge clk);
    next_read_enable = read;
    next_write_enable = write;
    next_read_address = address;
    next_write_address = address;
    next_write_data = random_word();
  endtask

  task automatic random_cycle();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 2)
      drive_same_word($urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0);
    else
      drive($urandom_range(0, 1), $urandom_range(0, 1));
  endtask

  task automatic traffic(input int cycles);
    int count;
    int mode;
    int run;
    logic read_level;
    logic write_level;
    count = 0;
    while (count < cycles) begin
      mode = $urandom_range(0, 3);
      run = $urandom_range(1, 24);
      read_level = $urandom_range(0, 1);
      write_level = $urandom_range(0, 1);
      for (int step = 0; step < run; step++) begin
        case (mode)
          0: random_cycle();
          1: drive_same_word(read_level, write_level);
          2: drive(read_level, write_level);
          default: begin
            drive_same_word(read_level, write_level);
            read_level = !read_level;
            if ($urandom_range(0, 1))
              write_level = !write_level;
          end
        endcase
      end
      count += run;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);

    // every word is written once before the first read
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      next_read_enable = 1'b0;
      next_write_enable = 1'b1;
      next_write_address = ADDRESS_BITS'(word);
      next_read_address = ADDRESS_BITS'($urandom);
      next_write_data = random_word();
    end

    traffic(RANDOM_CYCLES);

    next_test_enable = 1'b1;
    traffic(TEST_CYCLES);

    next_test_enable = 1'b0;
    traffic(RANDOM_CYCLES / 4);

    @(negedge clk);
    next_read_enable = 1'b0;
    next_write_enable = 1'b0;
    repeat (3) @(negedge clk);

    if (idle_cycles == 0 || read_cycles == 0 || write_cycles == 0 || both_cycles == 0 ||
        same_word_cycles == 0 || test_idle_cycles == 0 || test_access_cycles == 0)
      fail(stimulus_errors, "the stimulus missed a class of cycle");
    $display("%s: %0d edge and %0d data mismatches, %0d rclk and %0d wclk edges",
             NAME, edge_errors, data_errors, read_edges, write_edges);
    $display("%s cycles: %0d idle, %0d read, %0d write, %0d both (%0d on one word), %0d test_enable idle, %0d test_enable access, %0d read and %0d write enable changes",
             NAME, idle_cycles, read_cycles, write_cycles, both_cycles, same_word_cycles,
             test_idle_cycles, test_access_cycles, read_toggles, write_toggles);
    done = 1'b1;
  end

endmodule
