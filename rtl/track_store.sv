// The eight lanes of the track store, one event in each half.
module track_store
  import vertex_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITES, even and odd slots
  input  logic        store_write_valid [2],
  input  logic [7:0]  store_write_slot [2],
  input  logic        store_write_half [2],
  input  logic [63:0] store_write_data [2],

  // READS FROM THE SEARCH HALF
  input  logic        search_half,
  input  logic        store_read_enable [LANES],
  input  logic [4:0]  store_read_row [LANES],
  output logic [63:0] store_read_data [LANES]
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int PARITY = l % 2;

    logic write_enable;

    assign write_enable = store_write_valid[PARITY] & (store_write_slot[PARITY][2:0] == 3'(l));

    // Reads are held off during reset, when the enables come from registers that
    // have not taken their reset yet and could read a word never written.
    track_store_ram u_ram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (store_read_enable[l] && rst_n),
      .read_address  ({search_half, store_read_row[l]}),
      .read_data     (store_read_data[l]),
      .write_enable  (write_enable),
      .write_address ({store_write_half[PARITY], store_write_slot[PARITY][7:3]}),
      .write_data    (store_write_data[PARITY])
    );
  end

  // ASSERTIONS
  for (genvar p = 0; p < 2; p++) begin : g_check
    write_fill_half : assert property (@(posedge clk) disable iff (!rst_n)
      !store_write_valid[p] || store_write_half[p] != search_half);
  end

endmodule
