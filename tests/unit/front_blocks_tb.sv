module front_blocks_tb;
  import l7p_front_pkg::*;
  import l7p_front_blocks_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stage 1 registers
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

  // stage 2 facts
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

  // the first line's value after its colon comes from another unit, so the reference gives it
  region_t               colon_value;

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

  // the word's length rides along with the facts, as stage 2's register carries it
  logic [5:0]  bytes_2;
  logic [31:0] valid_2;

  always_ff @(posedge clk) begin
    bytes_2 <= bytes;
    valid_2 <= valid;
  end

  l7p_front_blocks dut (
    .clk                 (clk),
    .enable              (1'b1),
    .scan_en             (1'b0),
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
    .colon_value         (colon_value),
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

  byte unsigned word [32];
  int           count;
  int           failures;
  int           words_checked;
  int           outcomes_checked;
  int           control_hits [CTRL_N];
  int           stop_hits [4];
  int           message_hits [8];
  int           chunk_hits [8];
  int           data_end_hits [4];
  int           length_next_hits;
  int           colon_next_hits;
  int           colon_checks;
  int           chunk_slot_hits;
  int           header_end_hits;

  function automatic string word_text();
    string text;
    text = "";
    for (int t = 0; t < count; t++) begin
      if (word[t] >= 8'h20 && word[t] < 8'h7f) text = {text, string'(word[t])};
      else text = {text, $sformatf("<%02x>", word[t])};
    end
    return text;
  endfunction

  task automatic fail(string what);
    failures++;
    if (failures <= 20) $display("FAIL %s (bytes %0d, word \"%s\")", what, count, word_text());
  endtask

  function automatic bit line_state(logic [4:0] ctrl);
    return ctrl >= 5'(C_HEADER0);
  endfunction

  function automatic bit pending_state(logic [4:0] ctrl);
    int l;
    if (ctrl < 5'(C_HEADER0)) return 0;
    l = (int'(ctrl) - C_HEADER0) % 5;
    return l == L_LINE_END || l == L_EMPTY_CR;
  endfunction

  // the fields that the loop reads after each control value, as its own comparison with the lane
  // walk does: the region through the table, the tail by kind, the pending type in LINE_END and
  // EMPTY_CR, and the start line's data and framing in section HEADERS
  task automatic compare_outcome(string name, pass_out_t expected, pass_out_t got, word_table_t reference);
    logic [4:0] c;
    outcomes_checked++;
    c = expected.next_ctrl;
    if (got.next_ctrl != c || got.stop != expected.stop) begin
      fail($sformatf("%s: control %0d stop %0d, expected %0d stop %0d", name, got.next_ctrl, got.stop, c,
                     expected.stop));
      return;
    end
    control_hits[c]++;
    if (expected.stop) begin
      stop_hits[{expected.body, expected.ends}]++;
      if (got.body != expected.body || got.ends != expected.ends || (expected.ends && got.end_lane != expected.end_lane)) begin
        fail($sformatf("%s: region body %0d ends %0d lane %0d, expected %0d %0d %0d", name, got.body, got.ends,
                       got.end_lane, expected.body, expected.ends, expected.end_lane));
      end else if (!expected.ends && regions[got.region] != reference.regions[expected.region]) begin
        fail($sformatf("%s: region %h/%0d, expected %h/%0d", name, regions[got.region].value,
                       regions[got.region].small_value, reference.regions[expected.region].value,
                       reference.regions[expected.region].small_value));
      end
      return;
    end
    if (c == 5'(C_ERROR) || c == 5'(C_UNTIL_CLOSE)) return;
    if (regions[got.region] != reference.regions[expected.region]) begin
      fail($sformatf("%s: region %h/%0d, expected %h/%0d (control %0d)", name, regions[got.region].value,
                     regions[got.region].small_value, reference.regions[expected.region].value,
                     reference.regions[expected.region].small_value, c));
    end
    if (got.region >= REGION_W'(RG_CHUNK)) chunk_slot_hits++;
    if (got.tail_kind != expected.tail_kind) begin
      fail($sformatf("%s: tail kind %0d, expected %0d (control %0d)", name, got.tail_kind, expected.tail_kind, c));
    end else if (expected.tail_kind != 3'(TK_NONE) && tails[got.tail_kind] != reference.tails[expected.tail_kind]) begin
      fail($sformatf("%s: tail %h, expected %h (kind %0d)", name, tails[got.tail_kind],
                     reference.tails[expected.tail_kind], expected.tail_kind));
    end
    if (pending_state(c) && (got.pend_type != expected.pend_type || got.first_pending != expected.first_pending)) begin
      fail($sformatf("%s: pending %0d first %0d, expected %0d %0d (control %0d)", name, got.pend_type,
                     got.first_pending, expected.pend_type, expected.first_pending, c));
    end
    if ((c == 5'(C_START) || (line_state(c) && c < 5'(C_TRAILER)))
        && (got.http_code != expected.http_code || got.status_code != expected.status_code
            || got.chunked != expected.chunked || got.length_set != expected.length_set)) begin
      fail($sformatf("%s: start %0d/%h framing %0d%0d, expected %0d/%h %0d%0d (control %0d)", name, got.http_code,
                     got.status_code, got.chunked, got.length_set, expected.http_code, expected.status_code,
                     expected.chunked, expected.length_set, c));
    end
  endtask

  task automatic compare_header(int a, word_table_t reference);
    header_out_t e;
    header_out_t g;
    string       name;
    e = reference.header[a];
    g = header[a];
    name = $sformatf("header[%0d]", a);
    if (g.header_end != e.header_end || g.length_line != e.length_line) begin
      fail($sformatf("%s: end %0d length line %0d, expected %0d %0d", name, g.header_end, g.length_line,
                     e.header_end, e.length_line));
      return;
    end
    if (!e.header_end) begin
      compare_outcome({name, ".own"}, e.own, g.own, reference);
      return;
    end
    header_end_hits++;
    if (g.chunked != e.chunked || g.length_set != e.length_set || g.body_room != e.body_room) begin
      fail($sformatf("%s: chunked %0d length %0d room %0d, expected %0d %0d %0d", name, g.chunked, g.length_set,
                     g.body_room, e.chunked, e.length_set, e.body_room));
    end
    compare_outcome({name, ".no_body"}, e.no_body, g.no_body, reference);
    compare_outcome({name, ".chunk_body"}, e.chunk_body, g.chunk_body, reference);
    if (e.length_set) compare_outcome({name, ".length_body"}, e.length_body, g.length_body, reference);
  endtask

  task automatic check_word();
    word_table_t reference;
    blocks_t      held;
    logic [255:0] packed_word;
    bit           first_lf;

    for (int t = 0; t < 32; t++) begin
      byte unsigned b;
      b = word[t];
      packed_word[8 * t +: 8] = b;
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
    data = packed_word;
    bytes = 6'(count);
    reference = front_ref_pkg::build_table(packed_word, count);
    @(posedge clk);
    @(posedge clk);
    #1;
    colon_value = reference.colon_value;
    #1;
    words_checked++;

    held = dut.blocks;
    for (int x = 0; x < 32; x++) begin
      message_hits[held.lanes[x].message]++;
      chunk_hits[held.lanes[x].chunk]++;
      data_end_hits[held.lanes[x].data_end]++;
      if (dut.chain.to_length[x]) length_next_hits++;
    end

    first_lf = reference.first_lf;
    compare_header(0, reference);
    if (first_lf) begin
      compare_header(1, reference);
      if (body_room != reference.header[1].body_room) fail($sformatf("body_room %0d, expected %0d", body_room,
                                                                    reference.header[1].body_room));
    end
    compare_outcome("trailer_own[0]", reference.trailer_own[0], trailer_own[0], reference);
    if (first_lf) compare_outcome("trailer_own[1]", reference.trailer_own[1], trailer_own[1], reference);
    compare_outcome("message_own", reference.message_own, message_own, reference);
    if (first_lf && reference.first_lf_lane <= 5'd1) compare_outcome("chunk_own", reference.chunk_own, chunk_own,
                                                                     reference);
    if (reference.header[1].header_end && reference.name_colon && reference.colon_value.value != '0) begin
      colon_checks++;
      if (reference.colon_value.small_value <= 8'(reference.header[1].body_room)) colon_next_hits++;
      compare_outcome("colon_body", reference.colon_body, colon_body, reference);
    end
    if (count > 0 && word[0] == 8'h0a) begin
      for (int k = 0; k < 3; k++) begin
        compare_outcome($sformatf("empty_out[%0d]", k), reference.empty_out[k], empty_out[k], reference);
      end
    end
    for (int e = 0; e < 32; e++) begin
      for (int k = 0; k < 2; k++) begin
        compare_outcome($sformatf("restart[%0d][%0d]", e, k), reference.restart[e][k], restart[e][k], reference);
      end
    end
  endtask

  // words from messages, chunked bodies and loose delimiters, dense in small values
  function automatic string mixed_case(string text);
    string result;
    result = text;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "a" && text[i] <= "z" && $urandom_range(1, 0)) result[i] = text[i] - 8'h20;
    end
    return result;
  endfunction

  function automatic string filler(int length);
    string alphabet;
    string result;
    alphabet = "abcxyz:; \r\n0123456789ABCDEF/";
    result = "";
    for (int i = 0; i < length; i++) result = {result, string'(alphabet[$urandom_range(alphabet.len() - 1, 0)])};
    return result;
  endfunction

  function automatic string hex_digits(int value);
    return $urandom_range(1, 0) ? $sformatf("%0x", value) : $sformatf("%0X", value);
  endfunction

  function automatic string random_token();
    int    pick;
    int    size;
    pick = $urandom_range(99, 0);
    if (pick < 10) return "\r\n";
    if (pick < 13) return "\r\n\r\n";
    if (pick < 15) return $urandom_range(1, 0) ? "\r" : "\n";
    if (pick < 18) return $urandom_range(1, 0) ? ":" : " ";
    if (pick < 22) return filler($urandom_range(4, 1));
    if (pick < 30) return {$urandom_range(1, 0) ? "GET / HTTP/1.1" : "PUT /x", "\r\n"};
    if (pick < 38) begin
      string codes [8] = '{"204", "304", "100", "101", "200", "200", "404", "2"};
      return {$urandom_range(5, 0) == 0 ? "HTTX/1.1" : "HTTP/1.1", " ", codes[$urandom_range(7, 0)], "\r\n"};
    end
    if (pick < 48) return {mixed_case("content-length"), ":", $urandom_range(1, 0) ? " " : "",
                           $sformatf("%0d", $urandom_range(4, 0) == 0 ? $urandom_range(200, 0) : $urandom_range(12, 0)),
                           "\r\n"};
    if (pick < 54) return {mixed_case("transfer-encoding"), ":", $urandom_range(1, 0) ? "chunked" : "x", "\r\n"};
    if (pick < 60) return {filler($urandom_range(2, 1)), ":", filler($urandom_range(2, 0)), "\r\n"};
    if (pick < 70) begin
      size = $urandom_range(3, 0) == 0 ? $urandom_range(300, 0) : $urandom_range(12, 0);
      return {hex_digits(size), $urandom_range(4, 0) == 0 ? ";x" : "", "\r\n", filler(size < 6 ? size : 0),
              size < 6 ? "\r\n" : ""};
    end
    if (pick < 75) return "0\r\n\r\n";
    if (pick < 79) return "0\r\nt:1\r\n\r\n";
    if (pick < 85) return {"a:", $sformatf("%0d", $urandom_range(9, 0)), "\r\n"};
    if (pick < 90) return mixed_case($urandom_range(1, 0) ? "content-len" : "transfer-enc");
    if (pick < 95) return $sformatf("%0d", $urandom_range(99, 0));
    return filler($urandom_range(8, 1));
  endfunction

  task automatic random_word();
    string text;
    int    skip;
    text = "";
    while (text.len() < 90) text = {text, random_token()};
    skip = $urandom_range(40, 0);
    for (int t = 0; t < 32; t++) word[t] = text[skip + t];
    count = $urandom_range(9, 0) < 6 ? 32 : $urandom_range(32, 0);
  endtask

  // directed words, each checked at every byte count
  string directed [$] = '{
    // two bodies framed by word data in one pass: the first line's value, then a Content-Length line
    "h:1\r\n\r\nxA\r\ncontent-length:1\r\n\r\ny",
    ":1\r\n\r\nxA\r\ncontent-length:1\r\n\r\nyz",
    "A\r\ncontent-length:1\r\n\r\nyB\r\n\r\nC",
    "5\r\n\r\nabcdeGET / HTTP/1.1\r\n\r\nGET",
    // a chunk of size zero, then trailers and the next message
    "0\r\nx-t: 1\r\n\r\nGET / HTTP/1.1\r\n\r\n",
    "\r\n0\r\nt:1\r\n\r\nHTTP/1.1 200 OK\r\n",
    "\r\n3\r\nabc\r\n0\r\n\r\nGET /\r\n\r\n",
    // a region end near the last lane
    "HTTP/1.1 200\r\nContent-Length: 5\r\n\r\n",
    "GET / HTTP/1.1\r\nTransfer-Encoding: x\r\n\r\n",
    "a\r\ntransfer-encoding:x\r\n\r\n1\r\nz",
    "abcdefghijklmnopqrstuvwxyz0123\r\n",
    // errors before the first empty line
    "GET / HTTP/1.1\r\nBad Header: 1\r\n\r\n",
    "GET / HTTP/1.1\r\ncontent-length: 1x\r\n\r\n",
    "HTTP/1.1 304\r\na:1\n\r\n",
    // responses without a body and until close
    "HTTP/1.1 204 x\r\n\r\nHTTP/1.1 101\r\n\r\n",
    "HTTP/1.1 200 OK\r\n\r\nzzzz",
    "HTTP/1.1 100\r\n\r\nHTTP/1.1 200\r\n\r\n",
    // a Content-Length body that ends inside the word and one that does not
    "GET / HTTP/1.1\r\nContent-Length:2\r\n\r\nabG",
    "a:1\r\ncontent-length: 99\r\n\r\nxyzw",
    // chunk-size lines at the word's end
    "\r\n1a;ext\r\n",
    "\r\n0\r\n",
    "\r\n12345678",
    "\r\nf\r\nf\r\nf\r\nf\r\nf\r\nf\r\nf\r\nf\r\nf\r\nf",
    "\nff\r\nff\r\nff\r\nff\r\nf\r\na\r\n7\r\n4\r\n1"
  };

  task automatic directed_words();
    foreach (directed[i]) begin
      for (int shift = 0; shift < 3; shift++) begin
        string text;
        text = directed[i];
        if (shift == 1) text = {"x\r\n", text};
        if (shift == 2) text = {"\n", text};
        while (text.len() < 32) text = {text, "q"};
        for (int t = 0; t < 32; t++) word[t] = text[t];
        for (int n = 0; n <= 32; n++) begin
          count = n;
          check_word();
        end
      end
    end
  endtask

  initial begin
    int seed;
    int words;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", words)) words = 20000;
    void'($urandom(seed));
    failures = 0;
    words_checked = 0;
    outcomes_checked = 0;
    length_next_hits = 0;
    colon_next_hits = 0;
    colon_checks = 0;
    chunk_slot_hits = 0;
    header_end_hits = 0;
    for (int i = 0; i < CTRL_N; i++) control_hits[i] = 0;
    for (int i = 0; i < 8; i++) begin
      message_hits[i] = 0;
      chunk_hits[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      stop_hits[i] = 0;
      data_end_hits[i] = 0;
    end
    data = '0;
    bytes = '0;
    colon_value = '0;
    @(posedge clk);

    directed_words();
    $display("directed: %0d words", words_checked);
    for (int i = 0; i < words; i++) begin
      random_word();
      check_word();
    end
    $display("random: %0d words", words);
    $display("checked: %0d words, %0d outcomes", words_checked, outcomes_checked);
    $display("reached: %0d header ends, %0d colon bodies (%0d ending in the word), %0d lanes after a Content-Length body, %0d chunk regions",
             header_end_hits, colon_checks, colon_next_hits, length_next_hits, chunk_slot_hits);
    for (int i = 0; i < 8; i++) begin
      if (message_hits[i] == 0) begin
        $display("FAIL message class %0d never reached", i);
        failures++;
      end
      if (i < 7 && chunk_hits[i] == 0) begin
        $display("FAIL chunk class %0d never reached", i);
        failures++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (data_end_hits[i] == 0) begin
        $display("FAIL data end class %0d never reached", i);
        failures++;
      end
      if (i < 3 && stop_hits[i] == 0) begin
        $display("FAIL region stop %0d never reached", i);
        failures++;
      end
    end
    for (int c = 0; c < CTRL_N; c++) begin
      if (control_hits[c] == 0) begin
        $display("FAIL control value %0d never reached", c);
        failures++;
      end
    end
    if (length_next_hits == 0 || colon_next_hits == 0) begin
      $display("FAIL no message after a body of word data");
      failures++;
    end
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
