// APB4 register file holding the shadow configuration and the last committed set.
module apb_registers
  import vertex_finder_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,          // synchronized APB reset
  input  logic        scan_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pslverr,
  output config_t     committed,
  output logic        commit,
  input  logic        transfer_busy,
  input  logic [31:0] events_count,
  input  logic [31:0] dropped_count,
  input  logic [31:0] split_count
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_COMMIT       = 12'h004;
  localparam logic [11:0] ADDR_D0_MAX       = 12'h008;
  localparam logic [11:0] ADDR_D0_CLASS     = 12'h00C;
  localparam logic [11:0] ADDR_WEIGHT0      = 12'h010;
  localparam logic [11:0] ADDR_WEIGHT1      = 12'h014;
  localparam logic [11:0] ADDR_WEIGHT2      = 12'h018;
  localparam logic [11:0] ADDR_WEIGHT3      = 12'h01C;
  localparam logic [11:0] ADDR_Z_BINNING    = 12'h020;
  localparam logic [11:0] ADDR_BEAM_SPOT    = 12'h024;
  localparam logic [11:0] ADDR_PRIOR        = 12'h028;
  localparam logic [11:0] ADDR_SEED         = 12'h02C;
  localparam logic [11:0] ADDR_WINDOW       = 12'h030;
  localparam logic [11:0] ADDR_CLASS_WEIGHT = 12'h034;
  localparam logic [11:0] ADDR_EVENTS       = 12'h040;
  localparam logic [11:0] ADDR_DROPPED      = 12'h044;
  localparam logic [11:0] ADDR_SPLIT        = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5654_5802;

  // DEFAULT CONFIGURATION
  localparam logic [10:0]      D0_MAX_DEFAULT         = 11'd400;
  localparam logic [10:0]      CLASS_EDGE1_DEFAULT    = 11'd20;
  localparam logic [10:0]      CLASS_EDGE2_DEFAULT    = 11'd80;
  localparam logic [111:0]     WEIGHT_DEFAULT         = {7'd127, 7'd119, 7'd111, 7'd103, 7'd95, 7'd87, 7'd79, 7'd71,
                                                         7'd63, 7'd55, 7'd47, 7'd39, 7'd31, 7'd23, 7'd15, 7'd7};
  localparam logic [1:0]       Z_SHIFT_DEFAULT        = 2'd0;
  localparam logic [11:0]      BEAM_X_DEFAULT         = 12'd0;
  localparam logic [11:0]      BEAM_Y_DEFAULT         = 12'd0;
  localparam logic [7:0]       PRIOR_WEIGHT_DEFAULT   = 8'd16;
  localparam logic [8:0]       CLASS_WEIGHT_DEFAULT   = {3'd1, 3'd2, 3'd4};
  localparam logic [19:0]      SEED_THRESHOLD_DEFAULT = 20'd64;
  localparam logic [2:0]       HALF_WIDTH_DEFAULT     = 3'd3;

  localparam logic [2:0] HALF_WIDTH_MIN = 3'd3;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    return merged;
  endfunction

  // SHADOW REGISTERS
  logic [10:0]      d0_max;
  logic [10:0]      class_edge1;
  logic [10:0]      class_edge2;
  logic [15:0][6:0] weight;
  logic [1:0]       z_shift;
  logic [11:0]      beam_x;
  logic [11:0]      beam_y;
  logic [7:0]       prior_weight;
  logic [19:0]      seed_threshold;
  logic [2:0]       half_width;
  logic [2:0][2:0]  class_weight;
  config_t          shadow;

  assign shadow.d0_max         = d0_max;
  assign shadow.class_edge1    = class_edge1;
  assign shadow.class_edge2    = class_edge2;
  assign shadow.weight         = weight;
  assign shadow.z_shift        = z_shift;
  assign shadow.beam_x         = beam_x;
  assign shadow.beam_y         = beam_y;
  assign shadow.prior_weight   = prior_weight;
  assign shadow.class_weight   = class_weight;
  assign shadow.seed_threshold = seed_threshold;
  assign shadow.half_width     = half_width;

  // REGISTER IMAGES
  logic [31:0]      image_d0_max;
  logic [31:0]      image_d0_class;
  logic [3:0][31:0] image_weight;
  logic [31:0]      image_z_binning;
  logic [31:0]      image_beam_spot;
  logic [31:0]      image_prior;
  logic [31:0]      image_seed;
  logic [31:0]      image_window;
  logic [31:0]      image_class_weight;

  assign image_d0_max       = {21'd0, d0_max};
  assign image_d0_class     = {5'd0, class_edge2, 5'd0, class_edge1};
  assign image_z_binning    = {30'd0, z_shift};
  assign image_beam_spot    = {4'd0, beam_y, 4'd0, beam_x};
  assign image_prior        = {24'd0, prior_weight};
  assign image_seed         = {12'd0, seed_threshold};
  assign image_window       = {29'd0, half_width};
  assign image_class_weight = {21'd0, class_weight[2], 1'b0, class_weight[1], 1'b0, class_weight[0]};

  for (genvar i = 0; i < 4; i++) begin : g_weight_image
    assign image_weight[i] = {1'b0, weight[4*i+3], 1'b0, weight[4*i+2], 1'b0, weight[4*i+1], 1'b0, weight[4*i]};
  end

  // DECODE
  logic        access;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic [31:0] merged_window;
  logic        window_illegal;
  logic        refused;
  logic        write_ok;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      ADDR_COMMIT:       read_value = {31'd0, transfer_busy};
      ADDR_D0_MAX:       read_value = image_d0_max;
      ADDR_D0_CLASS:     read_value = image_d0_class;
      ADDR_WEIGHT0:      read_value = image_weight[0];
      ADDR_WEIGHT1:      read_value = image_weight[1];
      ADDR_WEIGHT2:      read_value = image_weight[2];
      ADDR_WEIGHT3:      read_value = image_weight[3];
      ADDR_Z_BINNING:    read_value = image_z_binning;
      ADDR_BEAM_SPOT:    read_value = image_beam_spot;
      ADDR_PRIOR:        read_value = image_prior;
      ADDR_SEED:         read_value = image_seed;
      ADDR_WINDOW:       read_value = image_window;
      ADDR_CLASS_WEIGHT: read_value = image_class_weight;
      ADDR_EVENTS: begin
        read_value = events_count;
        read_only = 1'b1;
      end
      ADDR_DROPPED: begin
        read_value = dropped_count;
        read_only = 1'b1;
      end
      ADDR_SPLIT: begin
        read_value = split_count;
        read_only = 1'b1;
      end
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
  end

  assign merged_window  = merge_bytes(image_window, pwdata, pstrb);
  assign window_illegal = (paddr == ADDR_WINDOW) & (merged_window[2:0] < HALF_WIDTH_MIN);

  assign access   = psel & penable;
  assign refused  = !mapped | (pwrite & (read_only | window_illegal));
  assign write_ok = access & pwrite & !refused;

  assign prdata  = read_value;
  assign pslverr = access & refused;

  // WRITE STROBES
  logic       write_d0_max;
  logic       write_d0_class;
  logic [3:0] write_weight;
  logic       write_z_binning;
  logic       write_beam_spot;
  logic       write_prior;
  logic       write_seed;
  logic       write_window;
  logic       write_class_weight;

  assign write_d0_max       = write_ok & (paddr == ADDR_D0_MAX);
  assign write_d0_class     = write_ok & (paddr == ADDR_D0_CLASS);
  assign write_weight[0]    = write_ok & (paddr == ADDR_WEIGHT0);
  assign write_weight[1]    = write_ok & (paddr == ADDR_WEIGHT1);
  assign write_weight[2]    = write_ok & (paddr == ADDR_WEIGHT2);
  assign write_weight[3]    = write_ok & (paddr == ADDR_WEIGHT3);
  assign write_z_binning    = write_ok & (paddr == ADDR_Z_BINNING);
  assign write_beam_spot    = write_ok & (paddr == ADDR_BEAM_SPOT);
  assign write_prior        = write_ok & (paddr == ADDR_PRIOR);
  assign write_seed         = write_ok & (paddr == ADDR_SEED);
  assign write_window       = write_ok & (paddr == ADDR_WINDOW);
  assign write_class_weight = write_ok & (paddr == ADDR_CLASS_WEIGHT);

  assign commit = write_ok & (paddr == ADDR_COMMIT) & pstrb[0] & pwdata[0];

  // VOTE CUTS GROUP
  logic        cuts_clk;
  logic [31:0] merged_d0_max;
  logic [31:0] merged_d0_class;
  logic [31:0] merged_z_binning;

  assign merged_d0_max    = merge_bytes(image_d0_max, pwdata, pstrb);
  assign merged_d0_class  = merge_bytes(image_d0_class, pwdata, pstrb);
  assign merged_z_binning = merge_bytes(image_z_binning, pwdata, pstrb);

  clock_gate u_cuts_gate (
    .clk         (pclk),
    .enable      (write_d0_max | write_d0_class | write_z_binning | !presetn),
    .test_enable (scan_en),
    .gated_clk   (cuts_clk)
  );

  always_ff @(posedge cuts_clk) begin
    if (!presetn) begin
      d0_max      <= D0_MAX_DEFAULT;
      class_edge1 <= CLASS_EDGE1_DEFAULT;
      class_edge2 <= CLASS_EDGE2_DEFAULT;
      z_shift     <= Z_SHIFT_DEFAULT;
    end else begin
      if (write_d0_max)
        d0_max <= merged_d0_max[10:0];
      if (write_d0_class) begin
        class_edge1 <= merged_d0_class[10:0];
        class_edge2 <= merged_d0_class[26:16];
      end
      if (write_z_binning)
        z_shift <= merged_z_binning[1:0];
    end
  end

  // WEIGHTS GROUP
  logic         weights_clk;
  logic [127:0] merged_weight;

  for (genvar i = 0; i < 4; i++) begin : g_weight_merge
    assign merged_weight[32*i +: 32] = merge_bytes(image_weight[i], pwdata, pstrb);
  end

  clock_gate u_weights_gate (
    .clk         (pclk),
    .enable      (|write_weight | !presetn),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (!presetn) begin
      weight <= WEIGHT_DEFAULT;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_weight[i]) begin
          for (int j = 0; j < 4; j++)
            weight[4*i+j] <= merged_weight[32*i+8*j +: 7];
        end
      end
    end
  end

  // FIT PRIOR GROUP
  logic        prior_clk;
  logic [31:0] merged_beam_spot;
  logic [31:0] merged_prior;

  assign merged_beam_spot = merge_bytes(image_beam_spot, pwdata, pstrb);
  assign merged_prior     = merge_bytes(image_prior, pwdata, pstrb);

  clock_gate u_prior_gate (
    .clk         (pclk),
    .enable      (write_beam_spot | write_prior | !presetn),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    if (!presetn) begin
      beam_x       <= BEAM_X_DEFAULT;
      beam_y       <= BEAM_Y_DEFAULT;
      prior_weight <= PRIOR_WEIGHT_DEFAULT;
    end else begin
      if (write_beam_spot) begin
        beam_x <= merged_beam_spot[11:0];
        beam_y <= merged_beam_spot[27:16];
      end
      if (write_prior)
        prior_weight <= merged_prior[7:0];
    end
  end

  // SEARCH GROUP
  logic        search_clk;
  logic [31:0] merged_seed;
  logic [31:0] merged_class_weight;

  assign merged_seed         = merge_bytes(image_seed, pwdata, pstrb);
  assign merged_class_weight = merge_bytes(image_class_weight, pwdata, pstrb);

  clock_gate u_search_gate (
    .clk         (pclk),
    .enable      (write_seed | write_window | write_class_weight | !presetn),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!presetn) begin
      seed_threshold <= SEED_THRESHOLD_DEFAULT;
      half_width     <= HALF_WIDTH_DEFAULT;
      class_weight   <= CLASS_WEIGHT_DEFAULT;
    end else begin
      if (write_seed)
        seed_threshold <= merged_seed[19:0];
      if (write_window)
        half_width <= merged_window[2:0];
      if (write_class_weight) begin
        class_weight[0] <= merged_class_weight[2:0];
        class_weight[1] <= merged_class_weight[6:4];
        class_weight[2] <= merged_class_weight[10:8];
      end
    end
  end

  // COMMITTED SET
  // A commit copies the whole shadow set at once, so later shadow writes never reach a held
  // transfer. The gate is open in reset and the register follows the shadow registers, so it
  // holds the defaults from the second reset edge on without a reset of its own.
  logic committed_clk;

  clock_gate u_committed_gate (
    .clk         (pclk),
    .enable      (commit | !presetn),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk)
    committed <= shadow;

endmodule
