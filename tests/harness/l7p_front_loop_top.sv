module l7p_front_loop_top
  import l7p_front_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic serial_in,
  input  logic load,
  output logic serial_out
);

  // the word's table and what stage 4 registers beside it
  typedef struct packed {
    logic        run;
    logic        last;
    logic        enter;
    logic        enter_same;
    logic [5:0]  next_bytes;
    logic [4:0]  lk_ctrl;
    line_data_t  lk_data;
    logic [39:0] lk_count;
    logic [2:0]  lk_pend;
    word_table_t table_word;
  } stage_input_t;

  localparam int INPUT_W = $bits(stage_input_t);

  logic [INPUT_W-1:0] input_q;
  stage_input_t       word;

  l7p_gated_register #(
    .WIDTH (INPUT_W)
  ) input_register (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       ({input_q[INPUT_W-2:0], serial_in}),
    .q       (input_q)
  );

  assign word = input_q;

  // later passes read the restart outcomes, region table, tails and byte count from the pass
  // register, which loads when the word's first pass runs, so that the input register can take the
  // next word; the loop sees them through a select by the registered later-pass flag
  typedef struct packed {
    pass_out_t [31:0]      chunk_restart;
    pass_out_t             message;
    region_t [REGIONS-1:0] regions;
    tail_t [4:1]           tails;
    logic [5:0]            bytes;
  } later_t;

  logic             first_pass;
  later_t           later;
  pass_out_t [31:0] chunk_restart;
  pass_out_t        message_next;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      chunk_restart[lane] = word.table_word.restart[lane][1];
    end
  end

  logic        later_pass;
  word_table_t table_view;

  always_ff @(posedge clk) begin
    first_pass <= load;
  end

  l7p_gated_register #(
    .WIDTH ($bits(later_t))
  ) pass_register (
    .clk     (clk),
    .enable  (first_pass),
    .scan_en (scan_en),
    .d       ({chunk_restart, message_next, word.table_word.regions, word.table_word.tails, word.table_word.bytes}),
    .q       (later)
  );

  always_comb begin
    table_view = word.table_word;
    if (later_pass) begin
      table_view.bytes = later.bytes;
      table_view.regions = later.regions;
      table_view.tails = later.tails;
    end
  end

  logic        more;
  logic        finish;
  logic [4:0]  pass_first;
  logic [4:0]  pass_last;
  logic [4:0]  start_ctrl;
  line_data_t  start_data;
  logic [39:0] start_count;
  logic [2:0]  start_pend;
  logic [4:0]  end_ctrl;
  line_data_t  end_data;
  logic [39:0] end_count;
  logic [2:0]  end_pend;

  l7p_front_loop loop (
    .clk          (clk),
    .rst          (rst),
    .run          (word.run),
    .last         (word.last),
    .enter        (word.enter),
    .enter_same   (word.enter_same),
    .word         (table_view),
    .pass_chunk_restart (later.chunk_restart),
    .pass_message (later.message),
    .next_bytes   (word.next_bytes),
    .lk_ctrl      (word.lk_ctrl),
    .lk_data      (word.lk_data),
    .lk_count     (word.lk_count),
    .lk_pend      (word.lk_pend),
    .more         (more),
    .finish       (finish),
    .later_pass   (later_pass),
    .message_next (message_next),
    .pass_first   (pass_first),
    .pass_last    (pass_last),
    .start_ctrl   (start_ctrl),
    .start_data   (start_data),
    .start_count  (start_count),
    .start_pend   (start_pend),
    .end_ctrl     (end_ctrl),
    .end_data     (end_data),
    .end_count    (end_count),
    .end_pend     (end_pend)
  );

  // the pass start for the lane stage, and the flow's pieces for the state cache's write
  logic [4:0]  pass_start_ctrl;
  line_data_t  pass_start_data;
  logic [39:0] pass_start_count;
  logic [2:0]  pass_start_pend;
  logic [9:0]  pass_lanes;
  logic [2:0]  pass_flags;
  logic [4:0]  write_ctrl;
  line_data_t  write_data;
  logic [39:0] write_count;
  logic [2:0]  write_pend;

  always_ff @(posedge clk) begin
    if (word.run) begin
      pass_start_ctrl <= start_ctrl;
      pass_start_data <= start_data;
      pass_start_count <= start_count;
      pass_start_pend <= start_pend;
      pass_lanes <= {pass_first, pass_last};
      pass_flags <= {more, finish, later_pass};
    end
    if (finish) begin
      write_ctrl <= end_ctrl;
      write_data <= end_data;
      write_count <= end_count;
      write_pend <= end_pend;
    end
  end

  // every result reaches the output through one register
  always_ff @(posedge clk) begin
    serial_out <= ^{pass_start_ctrl, pass_start_data, pass_start_count, pass_start_pend, pass_lanes, pass_flags,
                    write_ctrl, write_data, write_count, write_pend};
  end

endmodule
