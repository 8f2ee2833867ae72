`timescale 1ns / 1ps

module ahb_reset_response_tb;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        core_rst;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ctrl_enable;

  always #0.472 core_clk = ~core_clk;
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
    .ahb_hwdata        (32'd0),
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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic fabric_edge();
    @(posedge fabric_clk);
    #0.1;
  endtask

  // outputs after reset edges A+2, A+3 and A+4 with no transfer offered
  task automatic check_response(string what, bit [1:0] after_a2, bit [1:0] after_a3, bit [1:0] after_a4);
    fabric_edge();
    fabric_edge();
    fabric_edge();
    if ({ahb_hreadyout, ahb_hresp} !== after_a2)
      fail($sformatf("%s: hreadyout and hresp %b%b after A+2, expected %b", what, ahb_hreadyout, ahb_hresp, after_a2));
    fabric_edge();
    if ({ahb_hreadyout, ahb_hresp} !== after_a3)
      fail($sformatf("%s: hreadyout and hresp %b%b after A+3, expected %b", what, ahb_hreadyout, ahb_hresp, after_a3));
    fabric_edge();
    if ({ahb_hreadyout, ahb_hresp} !== after_a4)
      fail($sformatf("%s: hreadyout and hresp %b%b after A+4, expected %b", what, ahb_hreadyout, ahb_hresp, after_a4));
    repeat (6) begin
      fabric_edge();
      if ({ahb_hreadyout, ahb_hresp} !== 2'b10) fail($sformatf("%s: outputs left idle inside the reset", what));
    end
  endtask

  task automatic release_resets();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (6) fabric_edge();
  endtask

  initial begin
    repeat (15) fabric_edge();
    release_resets();

    // a CTRL read still waiting for the core at edge A+2 gets both error cycles there
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    fabric_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fabric_rst_n = 1'b0;
    check_response("read waiting at the reset", 2'b01, 2'b11, 2'b10);
    release_resets();

    // an address phase at edge A+2 is refused the same way
    fabric_rst_n = 1'b0;
    fabric_edge();
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    fabric_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if ({ahb_hreadyout, ahb_hresp} !== 2'b01) fail("address phase at A+2: no first error cycle");
    fabric_edge();
    if ({ahb_hreadyout, ahb_hresp} !== 2'b11) fail("address phase at A+2: no second error cycle");
    fabric_edge();
    if ({ahb_hreadyout, ahb_hresp} !== 2'b10) fail("address phase at A+2: outputs not idle two edges later");
    release_resets();

    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

endmodule
