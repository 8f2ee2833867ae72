module l7p_front_lines_top (
  input  logic clk,
  input  logic scan_en,
  input  logic serial_in,
  input  logic load,
  output logic serial_out
);

  // the word and its byte count as stage 1 registers them, loaded by a shift chain so that every
  // bit is independent
  logic [261:0] word_q;

  l7p_gated_register #(
    .WIDTH (262)
  ) word_register (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       ({word_q[260:0], serial_in}),
    .q       (word_q)
  );

  // the word as stage 2 registers it, with the lane classes formed again from it as the parser
  // model does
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
    data <= word_q[255:0];
    bytes <= word_q[261:256];
  end

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      logic [7:0] b;
      logic       in_word;
      b = data[8 * t +: 8];
      in_word = 6'(t) < bytes;
      valid[t] = in_word;
      cr[t] = in_word && b == 8'h0d;
      lf[t] = in_word && b == 8'h0a;
      colon[t] = in_word && b == 8'h3a;
      white[t] = in_word && (b == 8'h20 || b == 8'h09);
      space[t] = in_word && b == 8'h20;
      semicolon[t] = in_word && b == 8'h3b;
      digit[t] = in_word && b >= 8'h30 && b <= 8'h39;
      hex[t] = in_word && (b >= 8'h30 && b <= 8'h39 || (b | 8'h20) >= 8'h61 && (b | 8'h20) <= 8'h66);
    end
  end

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

  // every result reaches the output through a parity register per field, so that none is removed
  logic [36:0] parity;

  always_ff @(posedge clk) begin
    parity <= {^after_lf, ^lf_found, ^lf_lane, ^empty_line, ^cr_found,
               ^name_stop_found, ^name_stop_lane, ^name_colon, ^name_length, ^name_encoding,
               ^open_name, ^header_error_found, ^header_error_lane, ^trailer_error_found,
               ^trailer_error_lane, length_found, ^length_line, ^length_digits, ^length_bcd,
               length_trailing, length_above_zero, ^length_small, ^open_digits, ^chunk_low, ^chunk_short,
               ^chunk_nonzero, ^chunk_group, ^chunk_ext_found, ^chunk_error_found, ^chunk_error_lane, ^start_ok, ^start_http,
               ^start_space_found, ^start_space_lane, ^start_status, ^start_error_found,
               ^start_error_lane};
    serial_out <= ^parity;
  end

endmodule
