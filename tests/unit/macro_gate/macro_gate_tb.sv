// Unit testbench of the clock-gated register-file wrappers against the ungated models.
module macro_gate_tb;

  logic clk = 1'b0;
  logic running = 1'b1;

  // The clock stops after the verdict, so the simulation ends when it runs
  // out of events and the verdict stays the last line of the output.
  initial
    while (running)
      #1 clk = !clk;

  initial begin
    repeat (100000) @(posedge clk);
    $fatal(1, "ERROR watchdog: the test did not finish in 100000 cycles");
  end

  // TRACK STORE LANE
  logic        track_test_enable;
  logic        track_read_enable;
  logic [5:0]  track_read_address;
  logic [63:0] track_gated_data;
  logic [63:0] track_reference_data;
  logic        track_write_enable;
  logic [5:0]  track_write_address;
  logic [63:0] track_write_data;
  logic        track_done;
  int          track_errors;

  track_store_ram track_gated (
    .clk           (clk),
    .test_enable   (track_test_enable),
    .read_enable   (track_read_enable),
    .read_address  (track_read_address),
    .read_data     (track_gated_data),
    .write_enable  (track_write_enable),
    .write_address (track_write_address),
    .write_data    (track_write_data)
  );

  fakeregfile_64x64 track_reference (
    .rclk      (clk),
    .ren_in    (track_read_enable),
    .raddr_in  (track_read_address),
    .rdata_out (track_reference_data),
    .wclk      (clk),
    .wen_in    (track_write_enable),
    .waddr_in  (track_write_address),
    .wdata_in  (track_write_data),
    .wmask_in  ({64{1'b1}})
  );

  gated_ram_bench #(
    .NAME         ("track_store_ram"),
    .ADDRESS_BITS (6),
    .WIDTH        (64)
  ) track_bench (
    .clk                 (clk),
    .test_enable         (track_test_enable),
    .read_enable         (track_read_enable),
    .read_address        (track_read_address),
    .write_enable        (track_write_enable),
    .write_address       (track_write_address),
    .write_data          (track_write_data),
    .gated_read_data     (track_gated_data),
    .reference_read_data (track_reference_data),
    .gated_read_clk      (track_gated.u_macro.rclk),
    .gated_write_clk     (track_gated.u_macro.wclk),
    .done                (track_done),
    .errors              (track_errors)
  );

  // HISTOGRAM BANK
  logic        bank_test_enable;
  logic        bank_read_enable;
  logic [4:0]  bank_read_address;
  logic [45:0] bank_gated_data;
  logic [45:0] bank_reference_data;
  logic        bank_write_enable;
  logic [4:0]  bank_write_address;
  logic [45:0] bank_write_data;
  logic        bank_done;
  int          bank_errors;

  histogram_ram bank_gated (
    .clk           (clk),
    .test_enable   (bank_test_enable),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_gated_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  fakeregfile_32x46 bank_reference (
    .rclk      (clk),
    .ren_in    (bank_read_enable),
    .raddr_in  (bank_read_address),
    .rdata_out (bank_reference_data),
    .wclk      (clk),
    .wen_in    (bank_write_enable),
    .waddr_in  (bank_write_address),
    .wdata_in  (bank_write_data),
    .wmask_in  ({46{1'b1}})
  );

  gated_ram_bench #(
    .NAME         ("histogram_ram"),
    .ADDRESS_BITS (5),
    .WIDTH        (46)
  ) bank_bench (
    .clk                 (clk),
    .test_enable         (bank_test_enable),
    .read_enable         (bank_read_enable),
    .read_address        (bank_read_address),
    .write_enable        (bank_write_enable),
    .write_address       (bank_write_address),
    .write_data          (bank_write_data),
    .gated_read_data     (bank_gated_data),
    .reference_read_data (bank_reference_data),
    .gated_read_clk      (bank_gated.u_macro.rclk),
    .gated_write_clk     (bank_gated.u_macro.wclk),
    .done                (bank_done),
    .errors              (bank_errors)
  );

  // VERDICT
  initial begin
    wait (track_done && bank_done);
    if (track_errors + bank_errors != 0)
      $fatal(1, "ERROR %0d mismatches in track_store_ram and %0d in histogram_ram", track_errors, bank_errors);
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
