`timescale 1ns / 1ps

module slice_reset_edges_tb;

  localparam int DESC_SLOTS = 5;
  localparam int RUN_EDGES = 5125;
  localparam bit [143:0] REQUEST = "GET / HTTP/1.1\r\n\r\n";

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b1;
  logic                     fabric_clk = 1'b0;
  logic                     fabric_rst_n = 1'b0;
  logic [255:0]             s_axis_tdata = '0;
  logic [31:0]              s_axis_tkeep = '0;
  logic                     s_axis_tlast = 1'b0;
  logic [8:0]               s_axis_tuser = '0;
  logic                     s_axis_tvalid = 1'b0;
  logic                     s_axis_tready;
  logic [255:0]             m_axis_data_tdata;
  logic [31:0]              m_axis_data_tkeep;
  logic                     m_axis_data_tlast;
  logic [8:0]               m_axis_data_tuser;
  logic                     m_axis_data_tvalid;
  logic                     m_axis_data_tready = 1'b1;
  logic [64*DESC_SLOTS-1:0] m_axis_desc_tdata;
  logic [8*DESC_SLOTS-1:0]  m_axis_desc_tkeep;
  logic                     m_axis_desc_tlast;
  logic [8:0]               m_axis_desc_tuser;
  logic                     m_axis_desc_tvalid;
  logic                     m_axis_desc_tready = 1'b1;
  logic [511:0]             pt_in_data = '0;
  logic                     pt_in_valid = 1'b0;
  logic [511:0]             pt_out_data;
  logic                     pt_out_valid;
  logic                     ahb_hsel = 1'b0;
  logic [11:0]              ahb_haddr = '0;
  logic [1:0]               ahb_htrans = 2'b00;
  logic                     ahb_hwrite = 1'b0;
  logic [2:0]               ahb_hsize = 3'b010;
  logic [2:0]               ahb_hburst = '0;
  logic [3:0]               ahb_hprot = '0;
  logic [31:0]              ahb_hwdata = '0;
  logic                     ahb_hready;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [31:0]              ahb_hrdata;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [31:0]              scan_in = '0;
  logic [31:0]              scan_out;
  logic                     bist_mode = 1'b0;
  logic                     bist_start = 1'b0;
  logic                     bist_done;
  logic                     bist_fail;

  always #0.472 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  assign ahb_hready = ahb_hreadyout;

  l7p_slice #(
    .DESC_SLOTS (DESC_SLOTS)
  ) dut (.*);

  int failures = 0;
  int edge_count = 0;
  int release_edge = -1;
  int accept_edge = -1;
  int done_edge = -1;

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // edge R is the first that samples core_rst_n high, counted with the handshakes seen there
  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n && release_edge < 0) release_edge = edge_count;
    if (!core_rst_n) release_edge = -1;
    if (s_axis_tvalid && s_axis_tready && accept_edge < 0 && release_edge >= 0) accept_edge = edge_count;
    if (bist_done && done_edge < 0 && release_edge >= 0) done_edge = edge_count;
  end

  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  // bist_mode and bist_start change only inside the reset
  task automatic core_reset(bit enter_bist);
    core_rst_n = 1'b0;
    #(10.0);
    if (enter_bist) begin
      bist_mode = 1'b1;
      bist_start = 1'b1;
    end
    #(20.0);
    core_rst_n = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < 18; i++) s_axis_tdata[8 * i +: 8] = REQUEST[8 * (17 - i) +: 8];
    s_axis_tkeep = 32'h0003_FFFF;
    s_axis_tlast = 1'b1;
    s_axis_tuser = 9'd3;

    // the pin falls before the first clock edge, so the asynchronous reset acts from the start
    #0.1;
    core_rst_n = 1'b0;
    #(30.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_edges(8);

    // a word offered through the end of a core reset is accepted at edge R+3
    s_axis_tvalid = 1'b1;
    core_reset(1'b0);
    while (accept_edge < 0 && edge_count < 1000) core_edges(1);
    s_axis_tvalid = 1'b0;
    if (accept_edge - release_edge != 3)
      fail($sformatf("first word accepted at edge R+%0d, expected R+3", accept_edge - release_edge));
    else $display("first word after a core reset accepted at edge R+3");
    core_edges(40);

    // bist_start held high through the end of a core reset starts a run at edge R+2
    core_reset(1'b1);
    while (done_edge < 0 && edge_count < 20000) core_edges(1);
    if (done_edge < 0) fail("bist_done never rose after a reset that ended with bist_start high");
    else if (done_edge - release_edge != 2 + RUN_EDGES)
      fail($sformatf("bist_done first seen high at edge R+%0d, expected R+%0d", done_edge - release_edge,
                     2 + RUN_EDGES));
    else $display("bist_start high at the end of the reset: bist_done first seen high at edge R+%0d",
                  done_edge - release_edge);
    if (bist_fail) fail("bist_fail high after the run");

    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

endmodule
