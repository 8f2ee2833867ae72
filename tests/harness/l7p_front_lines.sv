module l7p_front_lines (
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  input  logic [255:0]      data,
  input  logic [5:0]        bytes,
  input  logic [31:0]       valid,
  input  logic [31:0]       cr,
  input  logic [31:0]       lf,
  input  logic [31:0]       colon,
  input  logic [31:0]       white,
  input  logic [31:0]       space,
  input  logic [31:0]       semicolon,
  input  logic [31:0]       digit,
  input  logic [31:0]       hex,

  output logic [31:0]       after_lf,
  output logic [31:0]       lf_found,
  output logic [31:0][4:0]  lf_lane,
  output logic [31:0]       empty_line,
  output logic [31:0]       cr_found,

  output logic [31:0]       name_stop_found,
  output logic [31:0][4:0]  name_stop_lane,
  output logic [31:0]       name_colon,
  output logic [31:0]       name_length,
  output logic [31:0]       name_encoding,
  output logic [4:0]        open_name,
  output logic [31:0]       header_error_found,
  output logic [31:0][4:0]  header_error_lane,
  output logic [31:0]       trailer_error_found,
  output logic [31:0][4:0]  trailer_error_lane,

  output logic              length_found,
  output logic [4:0]        length_line,
  output logic [3:0]        length_digits,
  output logic [39:0]       length_bcd,
  output logic              length_trailing,
  output logic              length_above_zero,
  output logic [7:0]        length_small,

  output logic [3:0]        open_digits,
  output logic [31:0][4:0]  chunk_low,
  output logic [31:0]       chunk_short,
  output logic [31:0]       chunk_nonzero,
  output logic [10:0][31:0] chunk_group,
  output logic [31:0]       chunk_ext_found,
  output logic [31:0]       chunk_error_found,
  output logic [31:0][4:0]  chunk_error_lane,

  output logic [31:0]       start_ok,
  output logic [31:0][2:0]  start_http,
  output logic [31:0]       start_space_found,
  output logic [31:0][4:0]  start_space_lane,
  output logic [31:0][2:0]  start_status,
  output logic [31:0]       start_error_found,
  output logic [31:0][4:0]  start_error_lane
);

  localparam int LANES = 32;
  // lanes past the word read as outside it, so that a match can look 17 lanes ahead
  localparam int SPAN = LANES + 18;

  // two valid chunk-size lines start at least three lanes apart
  localparam int GROUPS = (LANES + 2) / 3;

  localparam logic [8*14-1:0] LENGTH_NAME = "content-length";
  localparam logic [8*17-1:0] ENCODING_NAME = "transfer-encoding";
  localparam logic [8*5-1:0] HTTP_NAME = "HTTP/";

  localparam logic [2:0] SM_NONE = 3'd0;
  localparam logic [2:0] SM_NOBODY = 3'd1;
  localparam logic [2:0] SM_TWO = 3'd2;
  localparam logic [2:0] SM_THREE = 3'd3;
  localparam logic [2:0] SM_X0 = 3'd4;
  localparam logic [2:0] SM_OTHER = 3'd5;

  typedef struct packed {
    logic       found;
    logic [4:0] lane;
    logic [3:0] tag;
  } first_t;

  // first lane at or after each lane that hits, by a Sklansky suffix scan; entry 32 is empty
  function automatic first_t [LANES:0] find_first(logic [LANES-1:0] hit, logic [LANES-1:0][3:0] tag);
    first_t [LANES:0] result;
    first_t [LANES:0] next;
    for (int s = 0; s < LANES; s++) begin
      result[s].found = hit[s];
      result[s].lane = 5'(s);
      result[s].tag = hit[s] ? tag[s] : 4'd0;
    end
    result[LANES] = '0;
    for (int half = 1; half < LANES; half = half * 2) begin
      next = result;
      for (int s = 0; s < LANES; s++) begin
        if ((s / half) % 2 == 0 && (s / half + 1) * half < LANES && !result[s].found) begin
          next[s] = result[(s / half + 1) * half];
        end
      end
      result = next;
    end
    return result;
  endfunction

  // whether a lane of the same line before this one hits, by a segmented prefix scan
  function automatic logic [LANES-1:0] seen_before(logic [LANES-1:0] hit, logic [LANES-1:0] start);
    logic [LANES-1:0] value;
    logic [LANES-1:0] segment;
    logic [LANES-1:0] next_value;
    logic [LANES-1:0] next_segment;
    logic [LANES-1:0] result;
    value = hit;
    segment = start;
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      next_value = value;
      next_segment = segment;
      for (int t = distance; t < LANES; t++) begin
        if (!segment[t]) begin
          next_value[t] = value[t] | value[t - distance];
          next_segment[t] = segment[t - distance];
        end
      end
      value = next_value;
      segment = next_segment;
    end
    for (int t = 0; t < LANES; t++) begin
      result[t] = t > 0 && !start[t] && value[t - 1];
    end
    return result;
  endfunction

  // a letter of a name, case folded; the hyphen is compared exactly because CR folds onto it
  function automatic logic letter_is(logic [7:0] b, logic [7:0] letter);
    if (letter == 8'h2d) begin
      return b == letter;
    end
    return (b | 8'h20) == letter;
  endfunction

  // lane classes, clear past the word
  logic [SPAN-1:0]      in_word;
  logic [SPAN-1:0]      is_cr;
  logic [SPAN-1:0]      is_lf;
  logic [SPAN-1:0]      is_colon;
  logic [SPAN-1:0]      is_white;
  logic [SPAN-1:0]      is_semicolon;
  logic [SPAN-1:0]      is_digit;
  logic [SPAN-1:0]      is_hex;
  logic [SPAN-1:0][7:0] byte_at;
  logic [SPAN-1:0][3:0] nibble;

  always_comb begin
    in_word = SPAN'(valid);
    is_cr = SPAN'(cr);
    is_lf = SPAN'(lf);
    is_colon = SPAN'(colon);
    is_white = SPAN'(white);
    is_semicolon = SPAN'(semicolon);
    is_digit = SPAN'(digit);
    is_hex = SPAN'(hex);
    for (int t = 0; t < SPAN; t++) begin
      byte_at[t] = t < LANES ? data[8 * t +: 8] : 8'h00;
      nibble[t] = is_digit[t] ? byte_at[t][3:0] : byte_at[t][3:0] + 4'd9;
    end
  end

  logic [LANES-1:0] line_start;
  logic [LANES-1:0] stop;
  logic [LANES-1:0] mismatch;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      line_start[t] = t == 0 || is_lf[t - 1];
      stop[t] = is_colon[t] | is_cr[t] | is_lf[t] | is_white[t];
      // a CR must be followed by an LF, and an LF must follow a CR
      mismatch[t] = in_word[t] && ((t > 0 && is_cr[t - 1]) != is_lf[t]);
    end
  end

  // suffix scans
  logic [LANES-1:0][3:0] no_tag;
  logic [LANES-1:0][3:0] cr_tag;
  logic [LANES-1:0][3:0] stop_tag;
  logic [LANES-1:0][3:0] mismatch_tag;
  logic [LANES-1:0][3:0] space_tag;
  logic [LANES-1:0][2:0] status_after;
  first_t [LANES:0]      next_lf;
  first_t [LANES:0]      next_cr;
  first_t [LANES:0]      next_stop;
  first_t [LANES:0]      next_mismatch;
  first_t [LANES:0]      next_space;

  // status matcher over the up to three bytes after a space, stopping at CR, LF or the word end
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic go1;
      logic go2;
      logic go3;
      go1 = in_word[p + 1] && !is_cr[p + 1] && !is_lf[p + 1];
      go2 = go1 && in_word[p + 2] && !is_cr[p + 2] && !is_lf[p + 2];
      go3 = go2 && in_word[p + 3] && !is_cr[p + 3] && !is_lf[p + 3];
      status_after[p] = SM_NONE;
      if (go1) begin
        if (byte_at[p + 1] == "1") begin
          status_after[p] = SM_NOBODY;
        end else if (byte_at[p + 1] == "2" || byte_at[p + 1] == "3") begin
          if (!go2) begin
            status_after[p] = byte_at[p + 1] == "2" ? SM_TWO : SM_THREE;
          end else if (byte_at[p + 2] != "0") begin
            status_after[p] = SM_OTHER;
          end else if (!go3) begin
            status_after[p] = SM_X0;
          end else begin
            status_after[p] = byte_at[p + 3] == "4" ? SM_NOBODY : SM_OTHER;
          end
        end else begin
          status_after[p] = SM_OTHER;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      no_tag[t] = 4'd0;
      cr_tag[t] = {3'd0, is_cr[t]};
      stop_tag[t] = {2'd0, is_cr[t] | is_white[t], is_colon[t]};
      mismatch_tag[t] = {3'd0, mismatch[t]};
      space_tag[t] = {status_after[t], space[t]};
    end
  end

  assign next_lf = find_first(lf, no_tag);
  assign next_cr = find_first(cr | lf, cr_tag);
  assign next_stop = find_first(stop, stop_tag);
  assign next_mismatch = find_first(mismatch | lf, mismatch_tag);
  assign next_space = find_first(space | cr | lf, space_tag);

  // names
  logic [LANES-1:0] length_letters;
  logic [LANES-1:0] encoding_letters;
  logic [LANES-1:0] length_exact;
  logic [LANES-1:0] encoding_exact;
  logic [LANES-1:0] length_open;
  logic [LANES-1:0] encoding_open;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      length_letters[s] = 1'b1;
      for (int j = 0; j < 14; j++) begin
        length_letters[s] &= letter_is(byte_at[s + j], LENGTH_NAME[8 * (13 - j) +: 8]) || !in_word[s + j];
      end
      encoding_letters[s] = 1'b1;
      for (int j = 0; j < 17; j++) begin
        encoding_letters[s] &= letter_is(byte_at[s + j], ENCODING_NAME[8 * (16 - j) +: 8]) || !in_word[s + j];
      end
      length_exact[s] = length_letters[s] && is_colon[s + 14];
      encoding_exact[s] = encoding_letters[s] && is_colon[s + 17];
      length_open[s] = length_letters[s] && in_word[s] && !in_word[s + 14];
      encoding_open[s] = encoding_letters[s] && in_word[s] && !in_word[s + 17];
    end
  end

  // a name holds no CR or LF, so the first mismatch after the line's first lane is the line's
  // first error unless the name stops at a CR or white space
  logic [LANES-1:0]      line_error;
  logic [LANES-1:0][4:0] line_error_lane;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      if (is_lf[s] || is_colon[s] || is_white[s]) begin
        line_error[s] = 1'b1;
        line_error_lane[s] = 5'(s);
      end else if (!stop[s] && next_stop[s].found && next_stop[s].tag[1]) begin
        line_error[s] = 1'b1;
        line_error_lane[s] = next_stop[s].lane;
      end else begin
        line_error[s] = next_mismatch[s + 1].found && next_mismatch[s + 1].tag[0];
        line_error_lane[s] = next_mismatch[s + 1].lane;
      end
    end
  end

  // a Content-Length value starts 15 lanes after its line, so its errors are searched from there
  // for every line and the name match only selects the result, which keeps it off the search
  logic [LANES-1:0] digit_pair;
  logic [LANES-1:0] seen_digit;
  logic [LANES-1:0] seen_pair;
  logic [LANES-1:0] eleventh;
  logic [LANES-1:0] value_break;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      digit_pair[t] = t > 0 && is_digit[t - 1] && is_white[t];
      eleventh[t] = t >= 10;
      for (int k = 0; k <= 10 && k <= t; k++) begin
        eleventh[t] &= is_digit[t - k];
      end
    end
  end

  assign seen_digit = seen_before(digit, line_start);
  assign seen_pair = seen_before(digit_pair, line_start);

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      value_break[t] = in_word[t] && !(t > 0 && is_cr[t - 1])
                     && (!(is_digit[t] || is_white[t] || is_cr[t]) || (is_cr[t] && !seen_digit[t])
                         || (is_digit[t] && (seen_pair[t] || eleventh[t])));
    end
  end

  logic [LANES-1:0][3:0] value_error_tag;
  first_t [LANES:0]      next_value_error;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      value_error_tag[t] = {3'd0, mismatch[t] | value_break[t]};
    end
  end

  assign next_value_error = find_first(mismatch | value_break | lf, value_error_tag);

  // the Content-Length value, held once: only one line of a word can have one of its digits
  logic [LANES-1:0]      length_line_start;
  logic [LANES-1:0]      run_end;
  logic [LANES-1:0]      value_end;
  logic [LANES-1:0]      has_value;
  logic [LANES-1:0][4:0] line_if_value;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      length_line_start[t] = line_start[t] && length_exact[t];
      run_end[t] = is_digit[t] && !is_digit[t + 1];
      value_end[t] = 1'b0;
      has_value[t] = 1'b0;
    end
    for (int s = 0; s + 15 < LANES; s++) begin
      logic open;
      open = 1'b1;
      for (int t = s + 15; t < LANES; t++) begin
        if (open && run_end[t]) begin
          value_end[t] |= length_line_start[s];
          has_value[s] |= length_line_start[s];
        end
        open &= !is_lf[t];
      end
    end
    for (int s = 0; s < LANES; s++) begin
      line_if_value[s] = has_value[s] ? 5'(s) : 5'd0;
    end
  end

  logic [39:0] value_bcd;
  logic [3:0]  value_digits;
  logic        value_trailing;
  logic        value_above_zero;
  logic [7:0]  value_small;

  // the small value of each digit run, so that it does not wait for the run's line to be known
  always_comb begin
    value_bcd = '0;
    value_digits = '0;
    value_trailing = 1'b0;
    value_above_zero = 1'b0;
    value_small = '0;
    for (int t = 15; t < LANES; t++) begin
      logic        run;
      logic [39:0] window;
      logic [3:0]  count;
      logic [9:0]  low;
      logic [7:0]  saturated;
      run = 1'b1;
      window = '0;
      count = '0;
      for (int k = 0; k < 10; k++) begin
        run &= is_digit[t - k];
        if (run) begin
          window[4 * k +: 4] = byte_at[t - k][3:0];
          count = 4'(k + 1);
        end
      end
      low = 10'(window[11:8]) * 10'd100 + 10'(window[7:4]) * 10'd10 + 10'(window[3:0]);
      saturated = (|window[39:12]) || low > 10'd127 ? 8'd128 : low[7:0];
      if (value_end[t]) begin
        value_bcd |= window;
        value_digits |= count;
        value_trailing |= is_white[t + 1];
        value_above_zero |= |window;
        value_small |= saturated;
      end
    end
  end

  // chunk-size lines
  logic [LANES-1:0][3:0]  size_digits;
  logic [LANES-1:0][31:0] size_value;
  logic [LANES-1:0]       size_ext;
  logic [LANES-1:0]       size_error;
  logic [LANES-1:0][4:0]  size_error_lane;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic [8:0]  run;
      logic        end_cr;
      logic        end_ext;
      logic        end_in_word;
      logic        prior;
      prior = 1'b1;
      size_digits[s] = '0;
      end_cr = 1'b0;
      end_ext = 1'b0;
      end_in_word = 1'b0;
      for (int j = 0; j < 9; j++) begin
        run[j] = prior && is_hex[s + j];
        if (prior && !run[j]) begin
          size_digits[s] = 4'(j);
          end_cr = is_cr[s + j];
          end_ext = is_semicolon[s + j] || is_white[s + j];
          end_in_word = in_word[s + j];
        end
        prior = run[j];
      end
      if (run[8]) begin
        size_digits[s] = 4'd8;
      end

      // the last digit goes to the low nibble, selected by the digit count; a ninth digit leaves
      // the first eight
      size_value[s] = '0;
      for (int count = 1; count <= 8; count++) begin
        for (int k = 0; k < count; k++) begin
          if (size_digits[s] == 4'(count)) begin
            size_value[s][4 * k +: 4] = nibble[s + count - 1 - k];
          end
        end
      end

      size_ext[s] = size_digits[s] != 4'd0 && !run[8] && end_ext;
      size_error[s] = 1'b1;
      if (run[8]) begin
        size_error_lane[s] = 5'(s + 8);
      end else if (size_digits[s] == 4'd0) begin
        size_error[s] = in_word[s];
        size_error_lane[s] = 5'(s);
      end else if (end_in_word && !end_cr && !end_ext) begin
        size_error_lane[s] = 5'(s + 32'(size_digits[s]));
      end else begin
        size_error[s] = next_mismatch[s + 1].found && next_mismatch[s + 1].tag[0];
        size_error_lane[s] = next_mismatch[s + 1].lane;
      end
    end
  end

  // start lines, at every lane
  logic [LANES-1:0]      opens;
  logic [LANES-1:0][2:0] http_code;
  logic [LANES-1:0]      start_error;
  logic [LANES-1:0][4:0] start_error_at;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic       go;
      logic       match;
      logic [2:0] taken;
      opens[s] = in_word[s] && !is_cr[s] && !is_lf[s] && !is_white[s];
      go = 1'b1;
      match = 1'b1;
      taken = '0;
      for (int j = 0; j < 5; j++) begin
        go &= in_word[s + j] && !is_cr[s + j] && !is_lf[s + j];
        if (go) begin
          taken = 3'(j + 1);
          match &= byte_at[s + j] == HTTP_NAME[8 * (4 - j) +: 8];
        end
      end
      http_code[s] = !opens[s] ? 3'd0 : match ? taken : 3'd6;
      if (!opens[s]) begin
        start_error[s] = in_word[s];
        start_error_at[s] = 5'(s);
      end else begin
        start_error[s] = next_mismatch[s + 1].found && next_mismatch[s + 1].tag[0];
        start_error_at[s] = next_mismatch[s + 1].lane;
      end
    end
  end

  // stage register
  typedef struct packed {
    logic [LANES-1:0]       after_lf;
    logic [LANES-1:0]       lf_found;
    logic [LANES-1:0][4:0]  lf_lane;
    logic [LANES-1:0]       empty_line;
    logic [LANES-1:0]       cr_found;
    logic [LANES-1:0]       name_stop_found;
    logic [LANES-1:0][4:0]  name_stop_lane;
    logic [LANES-1:0]       name_colon;
    logic [LANES-1:0]       name_length;
    logic [LANES-1:0]       name_encoding;
    logic [4:0]             open_name;
    logic [LANES-1:0]       header_error_found;
    logic [LANES-1:0][4:0]  header_error_lane;
    logic [LANES-1:0]       trailer_error_found;
    logic [LANES-1:0][4:0]  trailer_error_lane;
    logic                   length_found;
    logic [4:0]             length_line;
    logic [3:0]             length_digits;
    logic [39:0]            length_bcd;
    logic                   length_trailing;
    logic                   length_above_zero;
    logic [7:0]             length_small;
    logic [3:0]             open_digits;
    logic [LANES-1:0][4:0]  chunk_low;
    logic [LANES-1:0]       chunk_short;
    logic [LANES-1:0]       chunk_nonzero;
    logic [GROUPS-1:0][31:0] chunk_group;
    logic [LANES-1:0]       chunk_ext_found;
    logic [LANES-1:0]       chunk_error_found;
    logic [LANES-1:0][4:0]  chunk_error_lane;
    logic [LANES-1:0]       start_ok;
    logic [LANES-1:0][2:0]  start_http;
    logic [LANES-1:0]       start_space_found;
    logic [LANES-1:0][4:0]  start_space_lane;
    logic [LANES-1:0][2:0]  start_status;
    logic [LANES-1:0]       start_error_found;
    logic [LANES-1:0][4:0]  start_error_lane;
  } facts_t;

  facts_t facts;
  facts_t held;

  always_comb begin
    facts = '0;
    for (int s = 0; s < LANES; s++) begin
      facts.after_lf[s] = in_word[s] && s > 0 && is_lf[s - 1];
      facts.lf_found[s] = next_lf[s].found;
      facts.lf_lane[s] = next_lf[s].lane;
      facts.empty_line[s] = is_cr[s] && is_lf[s + 1];
      facts.cr_found[s] = next_cr[s].found && next_cr[s].tag[0];

      facts.name_stop_found[s] = next_stop[s].found;
      facts.name_stop_lane[s] = next_stop[s].lane;
      facts.name_colon[s] = next_stop[s].found && next_stop[s].tag[0] && !stop[s];
      facts.name_length[s] = length_exact[s];
      facts.name_encoding[s] = encoding_exact[s];
      // later stages read the name code and digit count of the line open at the word's end only
      if (in_word[s] && line_start[s] && !next_lf[s].found) begin
        facts.open_name = length_open[s] ? 5'(bytes - 6'(s)) : encoding_open[s] ? 5'(6'd14 + bytes - 6'(s)) : 5'd0;
        facts.open_digits = size_digits[s];
      end
      facts.trailer_error_found[s] = line_error[s];
      facts.trailer_error_lane[s] = line_error_lane[s];
      if (s + 15 <= LANES && length_exact[s]) begin
        facts.header_error_found[s] = next_value_error[s + 15].found && next_value_error[s + 15].tag[0];
        facts.header_error_lane[s] = next_value_error[s + 15].lane;
      end else begin
        facts.header_error_found[s] = facts.trailer_error_found[s];
        facts.header_error_lane[s] = facts.trailer_error_lane[s];
      end

      facts.chunk_low[s] = size_value[s][4:0];
      facts.chunk_short[s] = size_value[s][31:5] == '0;
      facts.chunk_nonzero[s] = size_value[s] != '0;
      if (in_word[s] && line_start[s] && !size_error[s]) begin
        facts.chunk_group[s / 3] |= size_value[s];
      end
      facts.chunk_ext_found[s] = size_ext[s];
      facts.chunk_error_found[s] = size_error[s];
      facts.chunk_error_lane[s] = size_error_lane[s];

      facts.start_ok[s] = opens[s];
      facts.start_http[s] = http_code[s];
      facts.start_space_found[s] = opens[s] && next_space[s + 1].found && next_space[s + 1].tag[0];
      facts.start_space_lane[s] = next_space[s + 1].lane;
      facts.start_status[s] = facts.start_space_found[s] ? next_space[s + 1].tag[3:1] : SM_NONE;
      facts.start_error_found[s] = start_error[s];
      facts.start_error_lane[s] = start_error_at[s];
    end
    facts.length_found = |has_value;
    facts.length_line = '0;
    for (int s = 0; s < LANES; s++) begin
      facts.length_line |= line_if_value[s];
    end
    facts.length_digits = value_digits;
    facts.length_bcd = value_bcd;
    facts.length_trailing = value_trailing;
    facts.length_above_zero = value_above_zero;
    facts.length_small = value_small;
  end

  l7p_gated_register #(
    .WIDTH ($bits(facts_t))
  ) stage_register (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .d       (facts),
    .q       (held)
  );

  assign after_lf = held.after_lf;
  assign lf_found = held.lf_found;
  assign lf_lane = held.lf_lane;
  assign empty_line = held.empty_line;
  assign cr_found = held.cr_found;
  assign name_stop_found = held.name_stop_found;
  assign name_stop_lane = held.name_stop_lane;
  assign name_colon = held.name_colon;
  assign name_length = held.name_length;
  assign name_encoding = held.name_encoding;
  assign open_name = held.open_name;
  assign header_error_found = held.header_error_found;
  assign header_error_lane = held.header_error_lane;
  assign trailer_error_found = held.trailer_error_found;
  assign trailer_error_lane = held.trailer_error_lane;
  assign length_found = held.length_found;
  assign length_line = held.length_line;
  assign length_digits = held.length_digits;
  assign length_bcd = held.length_bcd;
  assign length_trailing = held.length_trailing;
  assign length_above_zero = held.length_above_zero;
  assign length_small = held.length_small;
  assign open_digits = held.open_digits;
  assign chunk_low = held.chunk_low;
  assign chunk_short = held.chunk_short;
  assign chunk_nonzero = held.chunk_nonzero;
  assign chunk_group = held.chunk_group;
  assign chunk_ext_found = held.chunk_ext_found;
  assign chunk_error_found = held.chunk_error_found;
  assign chunk_error_lane = held.chunk_error_lane;
  assign start_ok = held.start_ok;
  assign start_http = held.start_http;
  assign start_space_found = held.start_space_found;
  assign start_space_lane = held.start_space_lane;
  assign start_status = held.start_status;
  assign start_error_found = held.start_error_found;
  assign start_error_lane = held.start_error_lane;

endmodule
