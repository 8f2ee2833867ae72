`timescale 1ns / 1ps

module reset_length_tb;

  localparam real MINIMUM_NS = 24.0;
  localparam real SHORTEST_NS = 2.0;
  localparam real STEP_NS = 0.5;
  localparam int PHASES = 24;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        core_rst;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ctrl_enable;

  always #0.4717 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  assign ahb_hready = ahb_hreadyout;

  l7p_control #(
    .DESC_SLOTS (5),
    .MACROS     (13)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (1'b0),
    .core_rst          (core_rst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hburst        (3'b000),
    .ahb_hprot         (4'b0011),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ctrl_enable       (ctrl_enable),
    .count_word        (1'b0),
    .count_descriptors (3'd0),
    .count_errors      (3'd0),
    .count_messages    (3'd0),
    .count_stall       (1'b0),
    .bist_done         (1'b0),
    .bist_fail         (1'b0),
    .bist_macro_fail   (13'd0)
  );

  // trial faults, counted apart from the case's own failures
  int trial_faults = 0;
  int failures = 0;
  int launches = 0;

  // every request that the core takes answers a launch that no reset cancelled
  always @(posedge fabric_clk) begin
    if (dut.ahb.state == 2'd1 && !dut.core_reset_fabric && !dut.fabric_reset_fabric) launches++;
    if (dut.ahb.done && dut.ahb.state != 2'd2) trial_faults++;
  end

  always @(posedge core_clk) begin
    if (dut.regs.request) begin
      if (launches == 0) trial_faults++;
      else launches--;
    end
    if (dut.core_reset_core || dut.fabric_reset_core) launches = 0;
  end

  task automatic fabric_edges(int count);
    repeat (count) @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] value,
                        output bit error, output int waits);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    fabric_edges(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    while (!ahb_hreadyout && waits < 40) begin
      fabric_edges(1);
      waits++;
    end
    error = ahb_hresp;
    value = ahb_hrdata;
    if (error) fabric_edges(1);
  endtask

  // CTRL written and read back, each answered normally
  task automatic round_trip(bit value, output bit good);
    bit [31:0] read_value;
    bit        error;
    int        waits;
    good = 1'b1;
    access(1'b1, 12'h004, {31'd0, value}, read_value, error, waits);
    if (error || waits < 4 || waits > 5) good = 1'b0;
    access(1'b0, 12'h004, 32'd0, read_value, error, waits);
    if (error || waits < 4 || waits > 5 || read_value !== {31'd0, value}) good = 1'b0;
  endtask

  // one reset of the given length, started at a phase after a write of 0 to CTRL that leaves
  // both toggles at 1, where a reset that clears one side too late looks like a new request
  task automatic trial(bit core_reset, real length, int phase, output bit good);
    bit        setup_good;
    bit        after_good;
    bit [31:0] read_value;
    bit        error;
    int        waits;
    int        faults_before;
    round_trip(1'b1, setup_good);
    access(1'b1, 12'h004, 32'd0, read_value, error, waits);
    if (!dut.ahb.request_toggle) access(1'b1, 12'h004, 32'd0, read_value, error, waits);
    if (!dut.ahb.request_toggle || !dut.regs.acknowledge_toggle) setup_good = 1'b0;
    faults_before = trial_faults;
    #(0.137 * phase);
    if (core_reset) core_rst_n = 1'b0;
    else fabric_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_edges(12);
    access(1'b0, 12'h004, 32'd0, read_value, error, waits);
    after_good = !error && waits >= 4 && waits <= 5 && read_value === {31'd0, core_reset};
    round_trip(1'b1, after_good);
    good = setup_good && after_good && trial_faults == faults_before;
    if (!good) begin
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      #(MINIMUM_NS);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      fabric_edges(12);
    end
  endtask

  task automatic sweep(bit core_reset);
    real shortest_good = -1.0;
    real length = SHORTEST_NS;
    while (length <= MINIMUM_NS + 0.01) begin
      int bad = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        bit good;
        trial(core_reset, length, phase, good);
        if (!good) bad++;
      end
      if (bad > 0) begin
        shortest_good = -1.0;
        if (length >= MINIMUM_NS) begin
          failures++;
          $display("ERROR: %s reset of %0.1f ns fails in %0d of %0d phases", core_reset ? "core" : "fabric",
                   length, bad, PHASES);
        end
      end else if (shortest_good < 0.0) begin
        shortest_good = length;
      end
      length += STEP_NS;
    end
    $display("%s reset alone: every length from %0.1f ns to %0.1f ns passes in all %0d phases",
             core_reset ? "core" : "fabric", shortest_good, MINIMUM_NS, PHASES);
  endtask

  initial begin
    #(MINIMUM_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_edges(12);
    sweep(1'b1);
    sweep(1'b0);
    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

endmodule
