module front_first_tb;
  import l7p_front_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // the word and its classes as stage 1 registers them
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

  // the same, one stage on, beside the line facts
  logic [255:0] data_2;
  logic [5:0]   bytes_2;
  logic [31:0]  valid_2;
  logic [31:0]  cr_2;
  logic [31:0]  lf_2;
  logic [31:0]  colon_2;
  logic [31:0]  white_2;
  logic [31:0]  space_2;
  logic [31:0]  semicolon_2;
  logic [31:0]  digit_2;
  logic [31:0]  hex_2;

  always_ff @(posedge clk) begin
    data_2 <= data;
    bytes_2 <= bytes;
    valid_2 <= valid;
    cr_2 <= cr;
    lf_2 <= lf;
    colon_2 <= colon;
    white_2 <= white;
    space_2 <= space;
    semicolon_2 <= semicolon;
    digit_2 <= digit;
    hex_2 <= hex;
  end

  logic [31:0]       after_lf;
  logic [31:0]       lf_found;
  logic [31:0][4:0]  lf_lane;
  logic [31:0]       empty_line;
  logic [31:0]       cr_found;
  logic [31:0]       name_stop_found;
  logic [31:0][4:0]  name_stop_lane;
  logic [31:0]       name_colon_at;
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
    .enable              (1'b1),
    .scan_en             (1'b0),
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
    .name_colon          (name_colon_at),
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

  logic [5:0]  body_room;
  word_table_t got;

  l7p_front_first dut (
    .clk             (clk),
    .enable          (1'b1),
    .scan_en         (1'b0),
    .data            (data_2),
    .bytes           (bytes_2),
    .valid           (valid_2),
    .cr              (cr_2),
    .lf              (lf_2),
    .colon           (colon_2),
    .white           (white_2),
    .space           (space_2),
    .semicolon       (semicolon_2),
    .digit           (digit_2),
    .hex             (hex_2),
    .lf_found        (lf_found[0]),
    .lf_lane         (lf_lane[0]),
    .name_stop_found (name_stop_found[0]),
    .name_stop_lane  (name_stop_lane[0]),
    .name_length     (name_length[0]),
    .body_room       (body_room),
    .table_bytes     (got.bytes),
    .first_lf        (got.first_lf),
    .first_lf_lane   (got.first_lf_lane),
    .first_error     (got.first_error),
    .inline_next     (got.inline_next),
    .name_colon      (got.name_colon),
    .name_cl         (got.name_cl),
    .name_te         (got.name_te),
    .name_next       (got.name_next),
    .cl_break        (got.cl_break),
    .cl_next         (got.cl_next),
    .colon_break     (got.colon_break),
    .colon_next      (got.colon_next),
    .colon_value     (got.colon_value),
    .size_break      (got.size_break),
    .size_next       (got.size_next),
    .dec_digits      (got.dec_digits),
    .dec_bits        (got.dec_bits),
    .dec_value       (got.dec_value),
    .hex_digits      (got.hex_digits),
    .hex_bits        (got.hex_bits),
    .hex_value       (got.hex_value),
    .http_next       (got.http_next),
    .status_next     (got.status_next),
    .chunk_room      (got.chunk_room),
    .empty_room      (got.empty_room),
    .size_fit        (got.size_fit),
    .size_short      (got.size_short),
    .value_fit       (got.value_fit),
    .value_short     (got.value_short)
  );

  localparam int FIELDS = 30;
  localparam string FIELD_NAME [FIELDS] = '{
    "bytes", "first_lf", "first_lf_lane", "first_error", "inline_next", "name_colon", "name_cl",
    "name_te", "name_next", "cl_break", "cl_next", "colon_break", "colon_next", "colon_value",
    "size_break", "size_next", "dec_digits", "dec_bits", "dec_value", "hex_digits", "hex_bits",
    "hex_value", "http_next", "status_next", "chunk_room", "empty_room", "size_fit", "size_short",
    "value_fit", "value_short"
  };

  byte unsigned word [32];
  int           count;
  int           failures;
  int           words_run;
  int           compared [FIELDS];
  int           nonzero [FIELDS];

  // each field as a wide vector, so that one loop compares them all
  function automatic logic [1023:0] field(word_table_t t, int f);
    case (f)
      0: return 1024'(t.bytes);
      1: return 1024'(t.first_lf);
      2: return 1024'(t.first_lf_lane);
      3: return 1024'(t.first_error);
      4: return 1024'(t.inline_next);
      5: return 1024'(t.name_colon);
      6: return 1024'(t.name_cl);
      7: return 1024'(t.name_te);
      8: return 1024'(t.name_next);
      9: return 1024'(t.cl_break);
      10: return 1024'(t.cl_next);
      11: return 1024'(t.colon_break);
      12: return 1024'(t.colon_next);
      13: return 1024'(t.colon_value);
      14: return 1024'(t.size_break);
      15: return 1024'(t.size_next);
      16: return 1024'(t.dec_digits);
      17: return 1024'(t.dec_bits);
      18: return 1024'(t.dec_value);
      19: return 1024'(t.hex_digits);
      20: return 1024'(t.hex_bits);
      21: return 1024'(t.hex_value);
      22: return 1024'(t.http_next);
      23: return 1024'(t.status_next);
      24: return 1024'(t.chunk_room);
      25: return 1024'(t.empty_room);
      26: return 1024'(t.size_fit);
      27: return 1024'(t.size_short);
      28: return 1024'(t.value_fit);
      default: return 1024'(t.value_short);
    endcase
  endfunction

  // the same fields of an idle word, to count the words in which a field says something
  word_table_t quiet;

  task automatic check_word();
    word_table_t expected;
    string       text;
    for (int t = 0; t < 32; t++) begin
      byte unsigned b;
      b = t < count ? word[t] : 8'h00;
      data[8 * t +: 8] = t < count ? word[t] : 8'($urandom);
      valid[t] = t < count;
      cr[t] = valid[t] && b == 8'h0d;
      lf[t] = valid[t] && b == 8'h0a;
      colon[t] = valid[t] && b == ":";
      white[t] = valid[t] && (b == 8'h20 || b == 8'h09);
      space[t] = valid[t] && b == 8'h20;
      semicolon[t] = valid[t] && b == ";";
      digit[t] = valid[t] && b >= "0" && b <= "9";
      hex[t] = valid[t] && (b >= "0" && b <= "9" || (b | 8'h20) >= "a" && (b | 8'h20) <= "f");
    end
    bytes = 6'(count);
    expected = front_ref_pkg::build_table(data, count);
    @(posedge clk);
    @(posedge clk);
    body_room = expected.header[1].body_room;
    #1;
    words_run++;
    text = "";
    for (int t = 0; t < count; t++) text = {text, $sformatf("%02x", word[t])};
    for (int f = 0; f < FIELDS; f++) begin
      compared[f]++;
      if (field(expected, f) != field(quiet, f)) nonzero[f]++;
      if (field(expected, f) != field(got, f)) begin
        failures++;
        if (failures <= 20) begin
          $display("FAIL %s: expected %0h, got %0h (bytes %0d, word %s)", FIELD_NAME[f], field(expected, f),
                   field(got, f), count, text);
        end
      end
    end
  endtask

  function automatic byte unsigned random_case(byte unsigned b);
    return (b >= "a" && b <= "z" && $urandom_range(1)) ? b - 8'h20 : b;
  endfunction

  task automatic put(byte unsigned b);
    if (count < 32) begin
      word[count] = b;
      count++;
    end
  endtask

  task automatic put_text(string s);
    for (int i = 0; i < s.len(); i++) put(random_case(s[i]));
  endtask

  // a name from a letter on, sometimes a letter short or long
  task automatic put_name(string name, int from);
    int drop;
    drop = $urandom_range(5) == 0 ? $urandom_range(name.len() - 1) : -1;
    for (int i = from; i < name.len(); i++) begin
      if (i != drop) put(random_case(name[i]));
    end
    if ($urandom_range(5) == 0) put(random_case("s"));
  endtask

  task automatic put_digits(int n, bit hex_letters);
    string letters;
    letters = hex_letters ? "0123456789abcdefABCDEF" : "0123456789";
    for (int i = 0; i < n; i++) put(letters[$urandom_range(letters.len() - 1)]);
  endtask

  task automatic put_token();
    case ($urandom_range(19))
      0: put(8'h0d);
      1: put(8'h0a);
      2, 3: begin
        put(8'h0d);
        put(8'h0a);
      end
      4: put(":");
      5: put(" ");
      6: put(8'h09);
      7: put(";");
      8: put_digits($urandom_range(1, 12), 0);
      9: put_digits($urandom_range(1, 10), 1);
      10: put_name("content-length", 0);
      11: put_name("transfer-encoding", 0);
      12: put_text("HTTP/1.1 ");
      13: put_text($urandom_range(3) == 0 ? "204" : $urandom_range(2) == 0 ? "304" : $urandom_range(1) ? "100" : "200");
      14: put(8'($urandom_range(8'h21, 8'h7e)));
      15: put(8'($urandom));
      16: put("0");
      17: put_text("x-a");
      18: begin
        put(":");
        put(" ");
      end
      default: put(random_case(8'($urandom_range("a", "z"))));
    endcase
  endtask

  // lane 0 continues something that an earlier word started
  task automatic random_word(int size);
    count = 0;
    case ($urandom_range(11))
      0: put_name("content-length", $urandom_range(14));
      1: put_name("transfer-encoding", $urandom_range(17));
      2: begin
        put_name("content-length", $urandom_range(14));
        put(":");
        repeat ($urandom_range(2)) put(" ");
        put_digits($urandom_range(12), 0);
      end
      3: put_digits($urandom_range(12), 0);
      4: begin
        repeat ($urandom_range(2)) put(" ");
        put_digits($urandom_range(12), 0);
        repeat ($urandom_range(2)) put(" ");
      end
      5: put_digits($urandom_range(11), 1);
      6: begin
        string status_line;
        status_line = "HTTP/1.1 204 x";
        put_text(status_line.substr($urandom_range(13), 13));
      end
      7: begin
        put(8'h0d);
        put(8'h0a);
      end
      8: put_name("transfer-encoding", $urandom_range(17));
      default: ;
    endcase
    while (count < 32) put_token();
    count = size;
    check_word();
  endtask

  task automatic directed(string s);
    for (int size = 0; size <= 32; size++) begin
      count = 0;
      for (int i = 0; i < s.len(); i++) put(s[i]);
      while (count < 32) put("x");
      count = size;
      check_word();
    end
  endtask

  initial begin
    int seed;
    int words;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", words)) words = 20000;
    void'($urandom(seed));
    quiet = front_ref_pkg::build_table('0, 0);
    failures = 0;
    words_run = 0;
    body_room = '0;
    @(negedge clk);

    directed("no line end in this word at all!");
    directed("\nafter an LF at lane 0\r\n");
    directed("thirty-one bytes without a LF.\n");
    directed("12345678901\r\n");
    directed("Content-Length: 12345678901\r\n");
    directed("Content-Length: 1234567890\r\n\r\n");
    directed("tent-length:  0012 \r\n");
    directed("123456789\r\n");
    directed("abcdef012;ext\r\n");
    directed("00000000001\r\n");
    directed("10000000000\r\n");
    directed("a0000000000;x\r\n");
    directed("12\r\n\r\nabcdefghijklmnopqrstuvwxyz");
    directed("3\r\nX-A: 1\r\n\r\nabc");
    directed("12 3\r\n");
    directed("ntent-length: 1a\r\n");
    directed("h: \r\n");
    directed("ngth:5 5\r\n");
    directed(" 7 \r\nx");
    directed("content-lengt: 5\r\n");
    directed("content-lengthh: 5\r\n");
    directed("ontent-length: 5\r\n");
    directed("transfer-encodin: chunked\r\n");
    directed("transfer-encodingg: x\r\n");
    directed("ransfer-encoding: chunked\r\n");
    directed("Content-Length: 5\nx");
    directed("TP/1.1 204 No Content\r\n");
    directed(" 304 Not Modified\r\n");
    directed("04 OK\r\n");
    directed("0\r\n\r\n");
    directed("\r\n\r\n");
    directed("\r\nContent-Length: 3\r\n\r\nabcGET");
    directed("5;ext\r\nhello\r\n");
    $display("directed: %0d words", words_run);

    for (int i = 0; i < words; i++) begin
      random_word(i % 33);
    end
    $display("random: %0d words", words);
    for (int f = 0; f < FIELDS; f++) begin
      $display("field %-13s compared %0d, not idle in %0d", FIELD_NAME[f], compared[f], nonzero[f]);
    end
    $display("checked: %0d words, %0d fields each, %0d differences", words_run, FIELDS, failures);
    if (failures == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
