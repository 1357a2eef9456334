// The two histogram copies, their vote pipelines and the clear engine.
module histogram
  import vertex_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // VOTES INTO THE FILL COPY
  input  logic        vote_valid [BANKS],
  input  logic [4:0]  vote_word [BANKS],
  input  logic [23:0] vote_increment [BANKS],
  input  logic        vote_copy [BANKS],
  output logic        vote_busy,

  // SEQUENCER
  input  logic        search_copy,
  input  logic        clear_start,
  output logic        clear_busy,

  // SEARCH PORT ON THE SEARCH COPY
  input  logic        srch_read_enable [BANKS],
  input  logic [4:0]  srch_read_word [BANKS],
  output logic [45:0] srch_read_data [BANKS],
  input  logic        srch_write_enable [BANKS],
  input  logic [4:0]  srch_write_word [BANKS],
  input  logic [45:0] srch_write_data [BANKS]
);

  logic [1:0] clear_copies;
  logic [4:0] clear_word;

  // CLEAR ENGINE
  // Reset starts a clear of both copies. A clear after a search covers the search copy only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_copies <= 2'b11;
      clear_word <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_copies <= search_copy ? 2'b10 : 2'b01;
      clear_word <= '0;
    end else if (clear_busy) begin
      clear_word <= clear_word + 5'd1;
      if (clear_word == 5'(BANK_WORDS - 1))
        clear_busy <= 1'b0;
    end
  end

  // BANKS
  logic [45:0] ram_read_data [2][BANKS];
  logic        write_valid [BANKS];
  logic [4:0]  write_word [BANKS];
  logic [45:0] write_data [BANKS];
  logic        write_copy [BANKS];
  logic        bank_busy [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [45:0] bank_read_data [2];

    assign bank_read_data[0] = ram_read_data[0][b];
    assign bank_read_data[1] = ram_read_data[1][b];

    vote_pipeline u_vote_pipeline (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .request_valid     (vote_valid[b]),
      .request_word      (vote_word[b]),
      .request_increment (vote_increment[b]),
      .request_copy      (vote_copy[b]),
      .read_data         (bank_read_data),
      .write_valid       (write_valid[b]),
      .write_word        (write_word[b]),
      .write_data        (write_data[b]),
      .write_copy        (write_copy[b]),
      .busy              (bank_busy[b])
    );

    for (genvar c = 0; c < 2; c++) begin : g_copy
      logic        vote_read;
      logic        vote_write;
      logic        search_side;
      logic        clearing;
      logic        ram_read_enable;
      logic [4:0]  ram_read_address;
      logic        ram_write_enable;
      logic [4:0]  ram_write_address;
      logic [45:0] ram_write_data;

      assign vote_read = vote_valid[b] & (vote_copy[b] == 1'(c));
      assign vote_write = write_valid[b] & (write_copy[b] == 1'(c));
      assign search_side = search_copy == 1'(c);
      assign clearing = clear_busy & clear_copies[c];

      assign ram_read_enable = vote_read | (srch_read_enable[b] & search_side);
      assign ram_read_address = vote_read ? vote_word[b] : srch_read_word[b];
      assign ram_write_enable = vote_write | clearing | (srch_write_enable[b] & search_side);

      always_comb begin
        if (vote_write) begin
          ram_write_address = write_word[b];
          ram_write_data = write_data[b];
        end else if (clearing) begin
          ram_write_address = clear_word;
          ram_write_data = '0;
        end else begin
          ram_write_address = srch_write_word[b];
          ram_write_data = srch_write_data[b];
        end
      end

      // Reads are held off during reset, when the enables come from registers that
      // have not taken their reset yet and could read a word never written.
      histogram_ram u_ram (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (ram_read_enable && rst_n),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data[c][b]),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data)
      );
    end

    // The search copy changes only at a swap, and the search port is idle then.
    assign srch_read_data[b] = search_copy ? ram_read_data[1][b] : ram_read_data[0][b];
  end

  always_comb begin
    vote_busy = 1'b0;
    for (int b = 0; b < BANKS; b++)
      vote_busy = vote_busy | bank_busy[b];
  end

  // ASSERTIONS
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    vote_read_fill_copy : assert property (@(posedge clk) disable iff (!rst_n)
      !vote_valid[b] || vote_copy[b] != search_copy);

    vote_write_fill_copy : assert property (@(posedge clk) disable iff (!rst_n)
      !write_valid[b] || write_copy[b] != search_copy);

    search_port_idle_in_clear : assert property (@(posedge clk) disable iff (!rst_n)
      !clear_busy || !(srch_read_enable[b] || srch_write_enable[b]));
  end

endmodule
