`timescale 1ns / 1ps

module bist_start_level_tb;

  localparam int SLOTS = 5;
  localparam int MACROS = 8 + SLOTS;
  localparam int RUN_EDGES = 5125;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bist_mode = 1'b1;
  logic bist_start = 1'b0;

  always #0.472 clk = ~clk;

  logic              bist_read;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic [1:0]        bist_wdata;
  logic              bist_check_256;
  logic              bist_check_128;
  logic              bist_check_64;
  logic [1:0]        bist_expect;
  logic              bist_done;
  logic              bist_fail;
  logic [MACROS-1:0] bist_fail_bits;

  l7p_mbist #(
    .SLOTS (SLOTS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check_256 (bist_check_256),
    .bist_check_128 (bist_check_128),
    .bist_check_64  (bist_check_64),
    .bist_expect    (bist_expect),
    .bist_mismatch  ('0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_bits (bist_fail_bits)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // inputs change between edges
  task automatic half_edge();
    @(posedge clk);
    #0.2;
  endtask

  // edges from the one that first samples the start condition to the one after which done is high
  task automatic count_run(string what, int expected);
    int edges = 0;
    while (!bist_done && edges < 3 * RUN_EDGES) begin
      half_edge();
      edges++;
    end
    if (!bist_done) fail($sformatf("%s: bist_done never rose", what));
    else if (edges != expected) fail($sformatf("%s: bist_done after %0d edges, expected %0d", what, edges, expected));
    else $display("%s: bist_done after %0d edges", what, edges);
  endtask

  task automatic datapath_reset(bit start_level);
    half_edge();
    rst = 1'b1;
    bist_start = start_level;
    repeat (4) half_edge();
    rst = 1'b0;
  endtask

  initial begin
    // a level held through the end of the reset counts as a rise
    datapath_reset(1'b1);
    count_run("bist_start held high through the reset", RUN_EDGES);

    // without bist_mode the level does nothing
    bist_mode = 1'b0;
    datapath_reset(1'b1);
    repeat (RUN_EDGES + 20) half_edge();
    if (bist_done) fail("a run started with bist_mode low");

    // a rise during a run starts it again
    bist_mode = 1'b1;
    datapath_reset(1'b0);
    repeat (3) half_edge();
    bist_start = 1'b1;
    repeat (1000) half_edge();
    bist_start = 1'b0;
    half_edge();
    bist_start = 1'b1;
    count_run("second rise 1,001 edges into a run", RUN_EDGES);

    // a core reset stops a run and clears done
    datapath_reset(1'b0);
    bist_start = 1'b1;
    repeat (2000) half_edge();
    datapath_reset(1'b0);
    repeat (RUN_EDGES + 20) half_edge();
    if (bist_done) fail("a reset in mid-run left bist_done high or the run going");

    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

endmodule
