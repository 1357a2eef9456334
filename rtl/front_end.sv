// Ingest, votes, histogram, track store and event sequencing of the vertex finder.
module front_end
  import vertex_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TRACK STREAMS
  input  logic        track_a_valid,
  output logic        track_a_ready,
  input  logic [63:0] track_a_data,
  input  logic        track_a_last,
  input  logic        track_b_valid,
  output logic        track_b_ready,
  input  logic [63:0] track_b_data,
  input  logic        track_b_last,

  // CONFIGURATION
  input  config_t     config_pending,
  input  logic        config_pending_valid,
  output logic        config_take,

  // SEARCH CONTROL
  output logic        search_start,
  output logic [8:0]  search_count,
  output config_t     search_config,
  input  logic        search_done,

  // HISTOGRAM SEARCH PORT
  input  logic        srch_read_enable [BANKS],
  input  logic [4:0]  srch_read_word [BANKS],
  output logic [45:0] srch_read_data [BANKS],
  input  logic        srch_write_enable [BANKS],
  input  logic [4:0]  srch_write_word [BANKS],
  input  logic [45:0] srch_write_data [BANKS],

  // STORE READ PORT
  input  logic        store_read_enable [LANES],
  input  logic [4:0]  store_read_row [LANES],
  output logic [63:0] store_read_data [LANES],

  output logic [31:0] dropped_count
);

  logic        accept_a;
  logic        accept_b;
  logic        fill_half;
  config_t     fill_config;
  logic        swap;
  logic        word_taken;
  logic        last_a_taken;
  logic        last_b_taken;
  logic [8:0]  track_count;
  logic        ingest_busy;
  logic        vote_busy;
  logic        clear_busy;
  logic        clear_start;

  logic        store_write_valid [2];
  logic [7:0]  store_write_slot [2];
  logic        store_write_half [2];
  logic [63:0] store_write_data [2];

  logic        vote_valid [BANKS];
  logic [4:0]  vote_word [BANKS];
  logic [23:0] vote_increment [BANKS];
  logic        vote_copy [BANKS];

  ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .track_a_valid     (track_a_valid),
    .track_a_ready     (track_a_ready),
    .track_a_data      (track_a_data),
    .track_a_last      (track_a_last),
    .track_b_valid     (track_b_valid),
    .track_b_ready     (track_b_ready),
    .track_b_data      (track_b_data),
    .track_b_last      (track_b_last),
    .accept_a          (accept_a),
    .accept_b          (accept_b),
    .fill_half         (fill_half),
    .fill_config       (fill_config),
    .swap              (swap),
    .word_taken        (word_taken),
    .last_a_taken      (last_a_taken),
    .last_b_taken      (last_b_taken),
    .track_count       (track_count),
    .busy              (ingest_busy),
    .store_write_valid (store_write_valid),
    .store_write_slot  (store_write_slot),
    .store_write_half  (store_write_half),
    .store_write_data  (store_write_data),
    .vote_valid        (vote_valid),
    .vote_word         (vote_word),
    .vote_increment    (vote_increment),
    .vote_copy         (vote_copy),
    .dropped_count     (dropped_count)
  );

  event_sequencer u_event_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .config_pending       (config_pending),
    .config_pending_valid (config_pending_valid),
    .config_take          (config_take),
    .word_taken           (word_taken),
    .last_a_taken         (last_a_taken),
    .last_b_taken         (last_b_taken),
    .track_count          (track_count),
    .front_busy           (ingest_busy | vote_busy),
    .accept_a             (accept_a),
    .accept_b             (accept_b),
    .fill_half            (fill_half),
    .fill_config          (fill_config),
    .swap                 (swap),
    .clear_busy           (clear_busy),
    .clear_start          (clear_start),
    .search_start         (search_start),
    .search_count         (search_count),
    .search_config        (search_config),
    .search_done          (search_done)
  );

  histogram u_histogram (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .vote_valid        (vote_valid),
    .vote_word         (vote_word),
    .vote_increment    (vote_increment),
    .vote_copy         (vote_copy),
    .vote_busy         (vote_busy),
    .search_copy       (~fill_half),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .srch_read_enable  (srch_read_enable),
    .srch_read_word    (srch_read_word),
    .srch_read_data    (srch_read_data),
    .srch_write_enable (srch_write_enable),
    .srch_write_word   (srch_write_word),
    .srch_write_data   (srch_write_data)
  );

  track_store u_track_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .store_write_valid (store_write_valid),
    .store_write_slot  (store_write_slot),
    .store_write_half  (store_write_half),
    .store_write_data  (store_write_data),
    .search_half       (~fill_half),
    .store_read_enable (store_read_enable),
    .store_read_row    (store_read_row),
    .store_read_data   (store_read_data)
  );

endmodule
