module l7p_front_blocks_top
  import l7p_front_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic serial_in,
  input  logic load,
  output logic serial_out
);

  // the word, its byte count and the first line's value after its colon, loaded by a shift chain
  // so that every bit is independent
  localparam int INPUT_W = 262 + $bits(region_t);

  logic [INPUT_W-1:0] input_q;

  l7p_gated_register #(
    .WIDTH (INPUT_W)
  ) input_register (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       ({input_q[INPUT_W-2:0], serial_in}),
    .q       (input_q)
  );

  // lane classes, registered as stage 1 does
  logic [255:0] data;
  logic [5:0]   bytes;
  logic [31:0]  valid;
  logic [31:0]  cr;
  logic [31:0]  lf;
  logic [31:0]  colon;
  logic [31:0]  white;
  logic [31:0]  space;
  logic [31:0]  semicolon;
  logic [31:0]  digit;
  logic [31:0]  hex;

  always_ff @(posedge clk) begin
    data <= input_q[255:0];
    bytes <= input_q[261:256];
    for (int t = 0; t < 32; t++) begin
      logic [7:0] b;
      logic       in_word;
      b = input_q[8 * t +: 8];
      in_word = 6'(t) < input_q[261:256];
      valid[t] <= in_word;
      cr[t] <= in_word && b == 8'h0d;
      lf[t] <= in_word && b == 8'h0a;
      colon[t] <= in_word && b == 8'h3a;
      white[t] <= in_word && (b == 8'h20 || b == 8'h09);
      space[t] <= in_word && b == 8'h20;
      semicolon[t] <= in_word && b == 8'h3b;
      digit[t] <= in_word && b >= 8'h30 && b <= 8'h39;
      hex[t] <= in_word && (b >= 8'h30 && b <= 8'h39 || (b | 8'h20) >= 8'h61 && (b | 8'h20) <= 8'h66);
    end
  end

  // stage 2 and the values that its register carries beside the facts
  logic [31:0]       after_lf;
  logic [31:0]       lf_found;
  logic [31:0][4:0]  lf_lane;
  logic [31:0]       empty_line;
  logic [31:0]       cr_found;
  logic [31:0]       name_stop_found;
  logic [31:0][4:0]  name_stop_lane;
  logic [31:0]       name_colon;
  logic [31:0]       name_length;
  logic [31:0]       name_encoding;
  logic [4:0]        open_name;
  logic [31:0]       header_error_found;
  logic [31:0][4:0]  header_error_lane;
  logic [31:0]       trailer_error_found;
  logic [31:0][4:0]  trailer_error_lane;
  logic              length_found;
  logic [4:0]        length_line;
  logic [3:0]        length_digits;
  logic [39:0]       length_bcd;
  logic              length_trailing;
  logic              length_above_zero;
  logic [7:0]        length_small;
  logic [3:0]        open_digits;
  logic [31:0][4:0]  chunk_low;
  logic [31:0]       chunk_short;
  logic [31:0]       chunk_nonzero;
  logic [10:0][31:0] chunk_group;
  logic [31:0]       chunk_ext_found;
  logic [31:0]       chunk_error_found;
  logic [31:0][4:0]  chunk_error_lane;
  logic [31:0]       start_ok;
  logic [31:0][2:0]  start_http;
  logic [31:0]       start_space_found;
  logic [31:0][4:0]  start_space_lane;
  logic [31:0][2:0]  start_status;
  logic [31:0]       start_error_found;
  logic [31:0][4:0]  start_error_lane;

  l7p_front_lines lines (
    .clk                 (clk),
    .enable              (load),
    .scan_en             (scan_en),
    .data                (data),
    .bytes               (bytes),
    .valid               (valid),
    .cr                  (cr),
    .lf                  (lf),
    .colon               (colon),
    .white               (white),
    .space               (space),
    .semicolon           (semicolon),
    .digit               (digit),
    .hex                 (hex),
    .after_lf            (after_lf),
    .lf_found            (lf_found),
    .lf_lane             (lf_lane),
    .empty_line          (empty_line),
    .cr_found            (cr_found),
    .name_stop_found     (name_stop_found),
    .name_stop_lane      (name_stop_lane),
    .name_colon          (name_colon),
    .name_length         (name_length),
    .name_encoding       (name_encoding),
    .open_name           (open_name),
    .header_error_found  (header_error_found),
    .header_error_lane   (header_error_lane),
    .trailer_error_found (trailer_error_found),
    .trailer_error_lane  (trailer_error_lane),
    .length_found        (length_found),
    .length_line         (length_line),
    .length_digits       (length_digits),
    .length_bcd          (length_bcd),
    .length_trailing     (length_trailing),
    .length_above_zero   (length_above_zero),
    .length_small        (length_small),
    .open_digits         (open_digits),
    .chunk_low           (chunk_low),
    .chunk_short         (chunk_short),
    .chunk_nonzero       (chunk_nonzero),
    .chunk_group         (chunk_group),
    .chunk_ext_found     (chunk_ext_found),
    .chunk_error_found   (chunk_error_found),
    .chunk_error_lane    (chunk_error_lane),
    .start_ok            (start_ok),
    .start_http          (start_http),
    .start_space_found   (start_space_found),
    .start_space_lane    (start_space_lane),
    .start_status        (start_status),
    .start_error_found   (start_error_found),
    .start_error_lane    (start_error_lane)
  );

  logic [5:0]  bytes_2;
  logic [31:0] valid_2;
  region_t     colon_2;
  region_t     colon_3;

  always_ff @(posedge clk) begin
    if (load) begin
      bytes_2 <= bytes;
      valid_2 <= valid;
      colon_2 <= input_q[INPUT_W-1:262];
      colon_3 <= colon_2;
    end
  end

  // stages 3 and 4
  header_out_t [1:0]     header;
  pass_out_t             colon_body;
  pass_out_t [1:0]       trailer_own;
  pass_out_t             message_own;
  pass_out_t             chunk_own;
  pass_out_t [2:0]       empty_out;
  pass_out_t [31:0][1:0] restart;
  region_t [REGIONS-1:0] regions;
  tail_t [4:1]           tails;
  logic [5:0]            body_room;

  l7p_front_blocks blocks (
    .clk                 (clk),
    .enable              (load),
    .scan_en             (scan_en),
    .bytes               (bytes_2),
    .valid               (valid_2),
    .after_lf            (after_lf),
    .lf_found            (lf_found),
    .lf_lane             (lf_lane),
    .empty_line          (empty_line),
    .cr_found            (cr_found),
    .name_stop_found     (name_stop_found),
    .name_length         (name_length),
    .name_encoding       (name_encoding),
    .open_name           (open_name),
    .header_error_found  (header_error_found),
    .trailer_error_found (trailer_error_found),
    .length_found        (length_found),
    .length_line         (length_line),
    .length_digits       (length_digits),
    .length_bcd          (length_bcd),
    .length_trailing     (length_trailing),
    .length_above_zero   (length_above_zero),
    .length_small        (length_small),
    .open_digits         (open_digits),
    .chunk_low           (chunk_low),
    .chunk_short         (chunk_short),
    .chunk_nonzero       (chunk_nonzero),
    .chunk_group         (chunk_group),
    .chunk_ext_found     (chunk_ext_found),
    .chunk_error_found   (chunk_error_found),
    .start_http          (start_http),
    .start_space_found   (start_space_found),
    .start_status        (start_status),
    .start_error_found   (start_error_found),
    .colon_value         (colon_3),
    .header              (header),
    .colon_body          (colon_body),
    .trailer_own         (trailer_own),
    .message_own         (message_own),
    .chunk_own           (chunk_own),
    .empty_out           (empty_out),
    .restart             (restart),
    .regions             (regions),
    .tails               (tails),
    .body_room           (body_room)
  );

  // stage 5 input register for these fields of the word's table
  typedef struct packed {
    header_out_t [1:0]     header;
    pass_out_t             colon_body;
    pass_out_t [1:0]       trailer_own;
    pass_out_t             message_own;
    pass_out_t             chunk_own;
    pass_out_t [2:0]       empty_out;
    pass_out_t [31:0][1:0] restart;
    region_t [REGIONS-1:0] regions;
    tail_t [4:1]           tails;
    logic [5:0]            body_room;
  } table_part_t;

  table_part_t table_part;

  l7p_gated_register #(
    .WIDTH ($bits(table_part_t))
  ) stage5_register (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       ({header, colon_body, trailer_own, message_own, chunk_own, empty_out, restart, regions, tails, body_room}),
    .q       (table_part)
  );

  // every result reaches the output through one register
  always_ff @(posedge clk) begin
    serial_out <= ^table_part;
  end

endmodule
