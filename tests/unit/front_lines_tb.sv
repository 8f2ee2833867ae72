module front_lines_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [255:0]      data;
  logic [5:0]        bytes;
  logic [31:0]       valid;
  logic [31:0]       cr;
  logic [31:0]       lf;
  logic [31:0]       colon;
  logic [31:0]       white;
  logic [31:0]       space;
  logic [31:0]       semicolon;
  logic [31:0]       digit;
  logic [31:0]       hex;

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

  l7p_front_lines dut (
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

  // status matcher values
  localparam int SM_NONE = 0;
  localparam int SM_NOBODY = 1;
  localparam int SM_TWO = 2;
  localparam int SM_THREE = 3;
  localparam int SM_X0 = 4;
  localparam int SM_OTHER = 5;

  // error rules, counted so that the run shows each was reached
  typedef enum int {
    R_LINE_FIRST_LF, R_LINE_FIRST_COLON, R_LINE_FIRST_WS, R_EMPTY_NOT_LF,
    R_NAME_CR, R_NAME_LF, R_NAME_WS, R_VALUE_LF, R_LINE_CR_NOT_LF,
    R_LENGTH_ELEVENTH, R_LENGTH_OTHER, R_LENGTH_DIGIT_AFTER_WS, R_LENGTH_CR_NO_DIGIT,
    R_SIZE_NINTH, R_SIZE_SEPARATOR_NO_DIGIT, R_SIZE_CR_NO_DIGIT, R_SIZE_OTHER, R_EXT_LF,
    R_SIZE_CR_NOT_LF,
    R_START_FIRST_CR, R_START_FIRST_LF, R_START_FIRST_WS, R_START_BARE_LF, R_START_CR_NOT_LF,
    R_LENGTH_VALUE, R_LENGTH_OPEN, R_EMPTY_LINE, R_NO_BODY_STATUS, R_SIZE_COMPLETE, R_NAME_OPEN,
    R_COUNT
  } rule_t;

  int rule_hits [R_COUNT];

  byte unsigned word [32];
  int           count;

  function automatic bit is_white(byte unsigned b);
    return b == 8'h20 || b == 8'h09;
  endfunction

  function automatic bit is_digit(byte unsigned b);
    return b >= "0" && b <= "9";
  endfunction

  function automatic bit is_hex(byte unsigned b);
    return is_digit(b) || (b >= "a" && b <= "f") || (b >= "A" && b <= "F");
  endfunction

  function automatic int hex_value(byte unsigned b);
    if (is_digit(b)) return b - "0";
    if (b >= "a") return b - "a" + 10;
    return b - "A" + 10;
  endfunction

  function automatic byte unsigned lower(byte unsigned b);
    return (b >= "A" && b <= "Z") ? b + 8'h20 : b;
  endfunction

  // header or trailer line from lane s, entering in LINE_END
  typedef struct {
    bit          error;
    int          error_lane;
    bit          stop;
    int          stop_lane;
    bit          colon;
    bit          length_name;
    bit          encoding_name;
    int          code;
    int          digits;
    logic [39:0] bcd;
    bit          trailing;
  } header_walk_t;

  function automatic header_walk_t walk_header(int s, bit trailer, bit count_rules);
    typedef enum {LINE_END, NAME, VALUE, LINE_CR, EMPTY_CR} line_state_t;
    typedef enum {LEAD, DIGITS, TRAIL} value_phase_t;
    header_walk_t w;
    line_state_t  state;
    value_phase_t phase;
    string        name;
    bit           counted;
    bit           done;
    rule_t        rule;
    w = '{default: 0};
    state = LINE_END;
    phase = LEAD;
    name = "";
    counted = 1'b0;
    done = 1'b0;
    for (int t = s; t < count && !done && !w.error; t++) begin
      byte unsigned b;
      b = word[t];
      case (state)
        LINE_END: begin
          if (b == 8'h0d) begin
            state = EMPTY_CR;
            w.stop = 1;
            w.stop_lane = t;
          end else if (b == 8'h0a || b == ":" || is_white(b)) begin
            w.error = 1;
            w.stop = 1;
            w.stop_lane = t;
            rule = b == 8'h0a ? R_LINE_FIRST_LF : b == ":" ? R_LINE_FIRST_COLON : R_LINE_FIRST_WS;
          end else begin
            state = NAME;
            name = {name, string'(lower(b))};
          end
        end
        NAME: begin
          if (b == ":") begin
            state = VALUE;
            w.stop = 1;
            w.stop_lane = t;
            w.colon = 1;
            w.length_name = name == "content-length";
            w.encoding_name = name == "transfer-encoding";
            counted = w.length_name && !trailer;
          end else if (b == 8'h0d || b == 8'h0a || is_white(b)) begin
            w.error = 1;
            w.stop = 1;
            w.stop_lane = t;
            rule = b == 8'h0d ? R_NAME_CR : b == 8'h0a ? R_NAME_LF : R_NAME_WS;
          end else begin
            name = {name, string'(lower(b))};
          end
        end
        VALUE: begin
          if (counted && is_digit(b)) begin
            if (phase == TRAIL) begin
              w.error = 1;
              rule = R_LENGTH_DIGIT_AFTER_WS;
            end else if (w.digits == 10) begin
              w.error = 1;
              rule = R_LENGTH_ELEVENTH;
            end else begin
              phase = DIGITS;
              w.digits++;
              w.bcd = {w.bcd[35:0], 4'(b - "0")};
            end
          end else if (counted && is_white(b)) begin
            if (phase == DIGITS) phase = TRAIL;
          end else if (b == 8'h0d) begin
            if (counted && w.digits == 0) begin
              w.error = 1;
              rule = R_LENGTH_CR_NO_DIGIT;
            end else begin
              state = LINE_CR;
            end
          end else if (b == 8'h0a) begin
            w.error = 1;
            rule = R_VALUE_LF;
          end else if (counted) begin
            w.error = 1;
            rule = R_LENGTH_OTHER;
          end
        end
        LINE_CR: begin
          if (b == 8'h0a) begin
            done = 1;
            if (counted && count_rules) rule_hits[R_LENGTH_VALUE]++;
          end else begin
            w.error = 1;
            rule = R_LINE_CR_NOT_LF;
          end
        end
        EMPTY_CR: begin
          if (b == 8'h0a) begin
            done = 1;
            if (count_rules) rule_hits[R_EMPTY_LINE]++;
          end else begin
            w.error = 1;
            rule = R_EMPTY_NOT_LF;
          end
        end
      endcase
      if (w.error) begin
        w.error_lane = t;
        if (count_rules) rule_hits[rule]++;
      end
    end
    w.trailing = phase == TRAIL;
    if (!w.error && !done && state == NAME) begin
      if (name.len() <= 14 && name == LENGTH_PREFIX(name.len())) begin
        w.code = name.len();
      end else if (name.len() <= 17 && name == ENCODING_PREFIX(name.len())) begin
        w.code = 14 + name.len();
      end
      if (count_rules && w.code != 0) rule_hits[R_NAME_OPEN]++;
    end
    if (!w.error && !done && counted && count_rules) rule_hits[R_LENGTH_OPEN]++;
    return w;
  endfunction

  function automatic string LENGTH_PREFIX(int k);
    string full;
    full = "content-length";
    return full.substr(0, k - 1);
  endfunction

  function automatic string ENCODING_PREFIX(int k);
    string full;
    full = "transfer-encoding";
    return full.substr(0, k - 1);
  endfunction

  // chunk-size line from lane s, entering in CSIZE
  typedef struct {
    bit          error;
    int          error_lane;
    int          digits;
    logic [31:0] value;
    bit          ext;
    int          ext_lane;
    bit          cr;
    int          cr_lane;
  } chunk_walk_t;

  function automatic chunk_walk_t walk_chunk(int s, bit count_rules);
    typedef enum {CSIZE, CEXT, CSIZE_CR} size_state_t;
    chunk_walk_t w;
    size_state_t state;
    bit          done;
    rule_t       rule;
    w = '{default: 0};
    state = CSIZE;
    done = 1'b0;
    for (int t = s; t < count && !done && !w.error; t++) begin
      byte unsigned b;
      b = word[t];
      case (state)
        CSIZE: begin
          if (is_hex(b)) begin
            if (w.digits == 8) begin
              w.error = 1;
              rule = R_SIZE_NINTH;
            end else begin
              w.digits++;
              w.value = {w.value[27:0], 4'(hex_value(b))};
            end
          end else if (b == ";" || is_white(b)) begin
            if (w.digits == 0) begin
              w.error = 1;
              rule = R_SIZE_SEPARATOR_NO_DIGIT;
            end else begin
              state = CEXT;
              w.ext = 1;
              w.ext_lane = t;
            end
          end else if (b == 8'h0d) begin
            if (w.digits == 0) begin
              w.error = 1;
              rule = R_SIZE_CR_NO_DIGIT;
            end else begin
              state = CSIZE_CR;
              w.cr = 1;
              w.cr_lane = t;
            end
          end else begin
            w.error = 1;
            rule = R_SIZE_OTHER;
          end
        end
        CEXT: begin
          if (b == 8'h0d) begin
            state = CSIZE_CR;
            w.cr = 1;
            w.cr_lane = t;
          end else if (b == 8'h0a) begin
            w.error = 1;
            rule = R_EXT_LF;
          end
        end
        CSIZE_CR: begin
          if (b == 8'h0a) begin
            done = 1;
            if (count_rules) rule_hits[R_SIZE_COMPLETE]++;
          end else begin
            w.error = 1;
            rule = R_SIZE_CR_NOT_LF;
          end
        end
      endcase
      if (w.error) begin
        w.error_lane = t;
        if (count_rules) rule_hits[rule]++;
      end
    end
    return w;
  endfunction

  // start line from lane s, entering in MSG
  typedef struct {
    bit error;
    int error_lane;
    bit ok;
    int http;
    bit space;
    int space_lane;
    int status;
  } start_walk_t;

  function automatic start_walk_t walk_start(int s, bit count_rules);
    typedef enum {MSG, START, LINE_CR} start_state_t;
    start_walk_t  w;
    start_state_t state;
    string        http;
    int           taken;
    bit           match;
    bit           done;
    rule_t        rule;
    w = '{default: 0};
    http = "HTTP/";
    state = MSG;
    taken = 0;
    match = 1;
    done = 0;
    for (int t = s; t < count && !done && !w.error; t++) begin
      byte unsigned b;
      b = word[t];
      case (state)
        MSG: begin
          if (b == 8'h0d || b == 8'h0a || is_white(b)) begin
            w.error = 1;
            rule = b == 8'h0d ? R_START_FIRST_CR : b == 8'h0a ? R_START_FIRST_LF : R_START_FIRST_WS;
          end else begin
            state = START;
            w.ok = 1;
            taken = 1;
            match = b == http[0];
          end
        end
        START: begin
          if (b == 8'h0d) begin
            state = LINE_CR;
          end else if (b == 8'h0a) begin
            w.error = 1;
            rule = R_START_BARE_LF;
          end else begin
            if (taken < 5) begin
              match = match && b == http[taken];
              taken++;
            end
            if (!w.space) begin
              if (b == 8'h20) begin
                w.space = 1;
                w.space_lane = t;
              end
            end else begin
              case (w.status)
                SM_NONE: w.status = b == "1" ? SM_NOBODY : b == "2" ? SM_TWO : b == "3" ? SM_THREE : SM_OTHER;
                SM_TWO, SM_THREE: w.status = b == "0" ? SM_X0 : SM_OTHER;
                SM_X0: w.status = b == "4" ? SM_NOBODY : SM_OTHER;
                default: ;
              endcase
            end
          end
        end
        LINE_CR: begin
          if (b == 8'h0a) begin
            done = 1;
            if (count_rules && match && taken == 5 && w.status == SM_NOBODY) rule_hits[R_NO_BODY_STATUS]++;
          end else begin
            w.error = 1;
            rule = R_START_CR_NOT_LF;
          end
        end
      endcase
      if (w.error) begin
        w.error_lane = t;
        if (count_rules) rule_hits[rule]++;
      end
    end
    w.http = !w.ok ? 0 : match ? taken : 6;
    return w;
  endfunction

  int failures;
  int words_checked;
  int lane_checks;
  int length_values;

  task automatic expect_equal(string field, int lane, longint expected, longint got);
    lane_checks++;
    if (expected != got) begin
      failures++;
      if (failures <= 20) begin
        string text;
        text = "";
        for (int t = 0; t < 32; t++) text = {text, $sformatf("%02x", word[t])};
        $display("FAIL %s lane %0d: expected %0h, got %0h (bytes %0d, word %s)", field, lane, expected, got,
                 count, text);
      end
    end
  endtask

  // lane facts that are meaningful only when found
  task automatic expect_lane(string field, int lane, bit expected_found, int expected_lane, bit got_found,
                             int got_lane);
    expect_equal({field, " found"}, lane, expected_found, got_found);
    if (expected_found && got_found) begin
      expect_equal({field, " lane"}, lane, expected_lane, got_lane);
    end
  endtask

  task automatic check_word();
    bit          line_start [32];
    bit          length_expected;
    bit          length_checked;
    bit [10:0][31:0] group_expected;
    int              open_name_expected;
    int              open_digits_expected;
    int          length_start;
    header_walk_t length_walk;

    // the lane classes of stage 1
    for (int t = 0; t < 32; t++) begin
      byte unsigned b;
      b = word[t];
      data[8 * t +: 8] = b;
      valid[t] = t < count;
      cr[t] = valid[t] && b == 8'h0d;
      lf[t] = valid[t] && b == 8'h0a;
      colon[t] = valid[t] && b == ":";
      white[t] = valid[t] && is_white(b);
      space[t] = valid[t] && b == 8'h20;
      semicolon[t] = valid[t] && b == ";";
      digit[t] = valid[t] && is_digit(b);
      hex[t] = valid[t] && is_hex(b);
    end
    bytes = 6'(count);
    @(posedge clk);
    #1;
    words_checked++;

    length_expected = 0;
    length_checked = 1;
    group_expected = '0;
    open_name_expected = 0;
    open_digits_expected = 0;
    for (int s = 0; s < 32; s++) begin
      bit lf_seen;
      bit cr_seen;
      int lf_at;
      int cr_at;
      start_walk_t  start;
      chunk_walk_t  chunk;
      header_walk_t header;
      header_walk_t trailer;

      // lane facts
      lf_seen = 0;
      cr_seen = 0;
      lf_at = 0;
      cr_at = 0;
      for (int t = s; t < count && !lf_seen; t++) begin
        if (word[t] == 8'h0a) begin
          lf_seen = 1;
          lf_at = t;
        end else if (word[t] == 8'h0d && !cr_seen) begin
          cr_seen = 1;
          cr_at = t;
        end
      end
      line_start[s] = s < count && (s == 0 || word[s - 1] == 8'h0a);
      expect_equal("after_lf", s, s > 0 && s < count && word[s - 1] == 8'h0a, after_lf[s]);
      expect_lane("lf", s, lf_seen, lf_at, lf_found[s], lf_lane[s]);
      expect_equal("empty_line", s, s + 1 < count && word[s] == 8'h0d && word[s + 1] == 8'h0a, empty_line[s]);
      expect_equal("cr_found", s, cr_seen, cr_found[s]);

      // start line from every lane
      start = walk_start(s, 1);
      expect_equal("start_ok", s, start.ok, start_ok[s]);
      expect_equal("start_http", s, start.http, start_http[s]);
      expect_lane("start_space", s, start.space, start.space_lane, start_space_found[s], start_space_lane[s]);
      expect_equal("start_status", s, start.status, start_status[s]);
      expect_lane("start_error", s, start.error, start.error_lane, start_error_found[s], start_error_lane[s]);

      // chunk-size line from every lane; the extension starts after the digits, and the CR of a
      // line without error is before its LF or, with the line open, on the word's last byte
      chunk = walk_chunk(s, line_start[s]);
      if (line_start[s] && !lf_seen) begin
        open_digits_expected = chunk.digits;
      end
      expect_equal("chunk_low", s, chunk.value[4:0], chunk_low[s]);
      expect_equal("chunk_short", s, chunk.value[31:5] == 0, chunk_short[s]);
      expect_equal("chunk_nonzero", s, chunk.value != 0, chunk_nonzero[s]);
      if (line_start[s] && !chunk.error) begin
        group_expected[s / 3] |= chunk.value;
      end
      expect_equal("chunk_ext", s, chunk.ext, chunk_ext_found[s]);
      expect_lane("chunk_error", s, chunk.error, chunk.error_lane, chunk_error_found[s], chunk_error_lane[s]);
      if (chunk.cr && !chunk.error) begin
        expect_lane("chunk_cr", s, 1, chunk.cr_lane, cr_found[s], lf_found[s] ? lf_lane[s] - 1 : count - 1);
      end

      // header and trailer lines from lane 0 and every lane after an LF
      if (s == 0 || line_start[s]) begin
        header = walk_header(s, 0, 1);
        trailer = walk_header(s, 1, 1);
        expect_lane("name_stop", s, header.stop, header.stop_lane, name_stop_found[s], name_stop_lane[s]);
        expect_equal("name_colon", s, header.colon, name_colon[s]);
        expect_equal("name_length", s, header.length_name, name_length[s]);
        expect_equal("name_encoding", s, header.encoding_name, name_encoding[s]);
        if (line_start[s] && !lf_seen) begin
          open_name_expected = header.code;
        end
        expect_lane("header_error", s, header.error, header.error_lane, header_error_found[s],
                    header_error_lane[s]);
        expect_lane("trailer_error", s, trailer.error, trailer.error_lane, trailer_error_found[s],
                    trailer_error_lane[s]);
        if (header.length_name) begin
          if (header.error) begin
            length_checked = 0;
          end else if (header.digits > 0) begin
            length_expected = 1;
            length_start = s;
            length_walk = header;
          end
        end
      end
    end

    expect_equal("open_name", 0, open_name_expected, open_name);
    expect_equal("open_digits", 0, open_digits_expected, open_digits);
    for (int g = 0; g < 11; g++) begin
      expect_equal("chunk_group", g, group_expected[g], chunk_group[g]);
    end

    // the word's Content-Length value, when every Content-Length line is free of errors
    if (length_checked) begin
      expect_equal("length_found", 0, length_expected, length_found);
      if (length_expected && length_found) begin
        longint value;
        length_values++;
        value = 0;
        for (int k = 9; k >= 0; k--) value = value * 10 + length_walk.bcd[4 * k +: 4];
        expect_equal("length_line", 0, length_start, length_line);
        expect_equal("length_digits", 0, length_walk.digits, length_digits);
        expect_equal("length_bcd", 0, length_walk.bcd, length_bcd);
        expect_equal("length_trailing", 0, length_walk.trailing, length_trailing);
        expect_equal("length_above_zero", 0, value > 0, length_above_zero);
        expect_equal("length_small", 0, value > 127 ? 128 : value, length_small);
      end
    end
  endtask

  // random words dense in delimiters, digits, hex letters and the two names
  function automatic string mixed_case(string text);
    string result;
    result = text;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "a" && text[i] <= "z" && $urandom_range(1, 0)) result[i] = text[i] - 8'h20;
    end
    return result;
  endfunction

  function automatic string digit_run(int length, bit hex_letters);
    string result;
    string alphabet;
    alphabet = hex_letters ? "0123456789abcdefABCDEF" : "0123456789";
    result = "";
    for (int i = 0; i < length; i++) begin
      result = {result, string'(alphabet[$urandom_range(alphabet.len() - 1, 0)])};
    end
    return result;
  endfunction

  function automatic string random_token();
    int    pick;
    string name;
    pick = $urandom_range(99, 0);
    if (pick < 14) return "\r\n";
    if (pick < 18) return "\r";
    if (pick < 22) return "\n";
    if (pick < 27) return ":";
    if (pick < 32) return " ";
    if (pick < 34) return "\t";
    if (pick < 36) return ";";
    if (pick < 44) return digit_run($urandom_range(3, 1), 0);
    if (pick < 48) return digit_run($urandom_range(12, 8), 0);
    if (pick < 54) return digit_run($urandom_range(10, 1), 1);
    if (pick < 58) return mixed_case("xyzgq");
    if (pick < 70) begin
      name = mixed_case($urandom_range(1, 0) ? "content-length" : "transfer-encoding");
      if ($urandom_range(3, 0) == 0) name = name.substr(0, $urandom_range(name.len() - 1, 0));
      return name;
    end
    if (pick < 76) return {mixed_case("content-length"), ":", $urandom_range(1, 0) ? " " : "",
                           digit_run($urandom_range(11, 1), 0), $urandom_range(1, 0) ? " " : "", "\r\n"};
    if (pick < 82) begin
      string codes [7] = '{"204", "304", "100", "200", "20", "3", "1"};
      return {$urandom_range(3, 0) == 0 ? "HTTX/1.1" : "HTTP/1.1", " ", codes[$urandom_range(6, 0)],
              $urandom_range(1, 0) ? " OK" : "", "\r\n"};
    end
    if (pick < 85) return "HTTP/";
    if (pick < 88) return "GET / ";
    if (pick < 94) return {digit_run($urandom_range(9, 1), 1), $urandom_range(1, 0) ? ";x" : "", "\r\n"};
    if (pick < 97) return "0\r\n\r\n";
    return "\r\n\r\n";
  endfunction

  task automatic random_word();
    string text;
    int    skip;
    text = "";
    while (text.len() < 80) text = {text, random_token()};
    skip = $urandom_range(20, 0);
    for (int t = 0; t < 32; t++) word[t] = text[skip + t];
    count = $urandom_range(9, 0) < 7 ? 32 : $urandom_range(32, 0);
  endtask

  // a directed line placed after an LF at every lane, cut at the word end and at its own end
  string directed [$] = '{
    "\nx", ":x", " x", "\tx", "\rx", "\r\n",
    "ab\rc", "ab\nc", "ab c", "a\tb", "ab:c\n", "ab:c\rd", "ab:c\r\n",
    "content-length: 12345678901\r\n", "content-length: 1x\r\n", "content-length: 1 2\r\n",
    "content-length:\r\n", "content-length:  \r\n", "Content-Length:\t42\t\r\n", "CONTENT-LENGTH:0\r\n",
    "content-length:9999999999 \r\n", "content-length:128\r\n", "content-length:127\r\n",
    "content-length: 1\n", "content-length: 1\rx", "content-lengthx: 1\r\n", "content-lengt: 1\r\n",
    "content-length:", "content-length: 0012", "content-length", "Transfer-Encoding: chunked\r\n",
    "transfer-encodin", "transfer-encodingz:x\r\n",
    "123456789\r\n", ";x\r\n", " x\r\n", "\r\n", "g\r\n", "1a;ext\nx", "ff\rx", "0\r\n", "7fffffff\r\n",
    "1 ;x\r\n", "A;\r\n", "12345678",
    "\rx", "\nx", " x", "GET /\nx", "GET /\rx", "HTTP/1.1 204 No Content\r\n", "HTTP/1.1 304\r\n",
    "HTTP/1.1 101\r\n", "HTTP/1.1 200 OK\r\n", "HTTP/1.1 20\r\n", "HTTP/1.1 2", "HTTP/1.1  204\r\n",
    "HTTP/1.0 3", "HTTP", "HTTP/1.1 30", "HTTX/1.1 204\r\n", "GET / HTTP/1.1\r\n"
  };

  task automatic directed_words();
    foreach (directed[i]) begin
      for (int lane = 0; lane < 32; lane++) begin
        for (int cut = 0; cut < 2; cut++) begin
          string text;
          text = "";
          for (int t = 0; t + 1 < lane; t++) text = {text, "q"};
          if (lane > 0) text = {text, "\n"};
          text = {text, directed[i]};
          while (text.len() < 32) text = {text, "z"};
          for (int t = 0; t < 32; t++) word[t] = text[t];
          count = cut == 0 ? 32 : (lane + directed[i].len() < 32 ? lane + directed[i].len() : 32);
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
    lane_checks = 0;
    length_values = 0;
    data = '0;
    bytes = '0;
    @(posedge clk);

    directed_words();
    $display("directed: %0d words", words_checked);
    for (int i = 0; i < words; i++) begin
      random_word();
      check_word();
    end
    $display("random: %0d words", words);
    $display("checked: %0d words, %0d comparisons, %0d Content-Length values", words_checked, lane_checks,
             length_values);
    for (int r = 0; r < R_COUNT; r++) begin
      rule_t rule;
      rule = rule_t'(r);
      $display("rule %-26s %0d", rule.name(), rule_hits[r]);
      if (rule_hits[r] == 0) begin
        $display("FAIL rule %s never reached", rule.name());
        failures++;
      end
    end
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
