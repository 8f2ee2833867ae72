module l7p_front_loop
  import l7p_front_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              run,
  input  logic              last,
  input  logic              enter,
  input  logic              enter_same,
  input  word_table_t       word,
  input  pass_out_t [31:0] pass_chunk_restart,
  input  pass_out_t         pass_message,
  input  logic [5:0]        next_bytes,
  input  logic [4:0]        lk_ctrl,
  input  line_data_t        lk_data,
  input  logic [39:0]       lk_count,
  input  logic [2:0]        lk_pend,

  output logic              more,
  output logic              finish,
  output logic              later_pass,
  output logic              pass_chunk,
  output pass_out_t         message_next,
  output logic [4:0]        pass_first,
  output logic [4:0]        pass_last,
  output logic [4:0]        start_ctrl,
  output line_data_t        start_data,
  output logic [39:0]       start_count,
  output logic [2:0]        start_pend,
  output logic [4:0]        end_ctrl,
  output line_data_t        end_data,
  output logic [39:0]       end_count,
  output logic [2:0]        end_pend
);

  // loop registers: the state of the flow whose word is in stage 5
  logic [CTRL_N-1:0] ctrl;
  line_data_t        data;
  logic [39:0]       count;
  logic [2:0]        pend;
  logic              ends;
  logic              in_pass;
  logic [4:0]        pass_lane;
  logic [4:0]        ends_lane;
  logic [31:0]       later_chunk;
  logic              later_message;

  function automatic logic [CTRL_N-1:0] one_hot(logic [4:0] code);
    logic [CTRL_N-1:0] result;
    for (int c = 0; c < CTRL_N; c++) begin
      result[c] = code == 5'(c);
    end
    return result;
  endfunction

  function automatic logic [4:0] encode(logic [CTRL_N-1:0] value);
    logic [4:0] result;
    for (int b = 0; b < 5; b++) begin
      logic [CTRL_N-1:0] mask;
      for (int c = 0; c < CTRL_N; c++) begin
        mask[c] = c[b];
      end
      result[b] = |(value & mask);
    end
    return result;
  endfunction

  // a header line state of cl_seen 0 moves to its twin of cl_seen 1
  function automatic logic [CTRL_N-1:0] promote(logic [CTRL_N-1:0] value);
    logic [CTRL_N-1:0] result;
    result = value;
    result[C_HEADER1 +: 5] = value[C_HEADER1 +: 5] | value[C_HEADER0 +: 5];
    result[C_HEADER0 +: 5] = '0;
    return result;
  endfunction

  function automatic logic [31:0] lane_bit(logic [4:0] lane);
    return 32'(1) << lane;
  endfunction

  function automatic logic [39:0] shift_in(logic [39:0] value, logic [3:0] digits, logic [39:0] low);
    logic [39:0] result;
    result = value;
    for (int k = 1; k <= 10; k++) begin
      if (digits == 4'(k)) begin
        result = value << (4 * k);
      end
    end
    return result | low;
  endfunction

  // BCD less a binary amount below 64: two digits subtract, the rest only borrow
  function automatic logic [39:0] bcd_less(logic [39:0] value, logic [5:0] amount);
    logic [3:0]  tens;
    logic [3:0]  ones;
    logic [4:0]  low;
    logic [4:0]  high;
    logic        borrow;
    logic        zero_below;
    logic [39:0] result;
    tens = 4'(amount / 6'd10);
    ones = 4'(amount % 6'd10);
    low = {1'b0, value[3:0]} - {1'b0, ones};
    result[3:0] = low[4] ? low[3:0] + 4'd10 : low[3:0];
    high = {1'b0, value[7:4]} - {1'b0, tens} - 5'(low[4]);
    result[7:4] = high[4] ? high[3:0] + 4'd10 : high[3:0];
    borrow = high[4];
    zero_below = 1'b1;
    for (int d = 2; d < 10; d++) begin
      result[4*d +: 4] = value[4*d +: 4];
      if (borrow & zero_below) begin
        result[4*d +: 4] = value[4*d +: 4] == 4'd0 ? 4'd9 : value[4*d +: 4] - 4'd1;
      end
      zero_below = zero_below & value[4*d +: 4] == 4'd0;
    end
    return result;
  endfunction

  // a small value with a line's digits shifted in, saturated at 128
  function automatic logic [7:0] merge_small(logic [7:0] value, logic [3:0] digits, logic [7:0] low, logic hex);
    logic [8:0] sum;
    logic       over;
    sum = 9'(value) + 9'(low);
    over = 1'b0;
    if (value != 8'd0) begin
      if (digits == 4'd1) begin
        sum = hex ? {value, 4'd0} + 9'(low) : 9'(value) * 9'd10 + 9'(low);
        over = hex ? value >= 8'd8 : value >= 8'd13;
      end else if (digits == 4'd2 && !hex) begin
        sum = 9'd100 + 9'(low);
        over = value >= 8'd2;
      end else if (digits != 4'd0) begin
        over = 1'b1;
      end
    end
    return over || sum >= 9'd128 ? 8'd128 : 8'(sum);
  endfunction

  // control value classes
  logic [4:0] header0;
  logic [4:0] header1;
  logic [4:0] trailer;
  logic       in_region;
  logic       absorbing;
  logic       anchor_zero;
  logic       restart_now;
  logic       region_end;
  logic       stays;
  logic       normal;
  logic       line_open;
  logic       block;
  logic [1:0] header_from;
  logic       trailer_zero;
  logic       trailer_one;
  logic       message_zero;
  logic       chunk_one;
  logic       empty_header;
  logic       empty_trailer;
  logic       chunk_line;
  logic       size_line;

  assign header0 = ctrl[C_HEADER0 +: 5];
  assign header1 = ctrl[C_HEADER1 +: 5];
  assign trailer = ctrl[C_TRAILER +: 5];
  assign in_region = ctrl[C_BODY] | ctrl[C_CDATA];
  assign absorbing = ctrl[C_UNTIL_CLOSE] | ctrl[C_ERROR];
  assign anchor_zero = ctrl[C_MSG] | header0[L_LINE_END] | header1[L_LINE_END] | trailer[L_LINE_END];
  assign restart_now = in_pass;
  assign region_end = !in_pass & in_region & ends;
  assign stays = !restart_now & !region_end & (in_region | absorbing);
  assign normal = !restart_now & !in_region & !absorbing;
  assign line_open = normal & !anchor_zero & !word.first_lf;
  assign block = normal & (anchor_zero | word.first_lf);
  assign header_from[0] = header0[L_LINE_END] | header1[L_LINE_END];
  assign header_from[1] = ctrl[C_START] | (|header0[2:0]) | (|header1[2:0]);
  assign trailer_zero = trailer[L_LINE_END];
  assign chunk_line = ctrl[C_CSIZE] | ctrl[C_CEXT] | ctrl[C_CSIZE_CR];
  assign size_line = ctrl[C_CSIZE];
  assign message_zero = ctrl[C_MSG];
  assign chunk_one = ctrl[C_CDATA_CR] | ctrl[C_CDATA_LF];
  assign empty_header = header0[L_EMPTY_CR] | header1[L_EMPTY_CR];
  assign empty_trailer = trailer[L_EMPTY_CR];

  // first line verdict
  logic       name_line;
  logic       length_name;
  logic       encoding_name;
  logic       length_any;
  logic       value_line;
  logic       colon_line;
  logic       size_zero;
  logic       value_above_zero;
  logic       colon_above_zero;
  logic       response;
  logic       no_body_status;
  logic [2:0] http_end;
  logic [3:0] status_end;
  logic       digit_break;
  logic       length_error;
  logic       broken;

  assign name_line = header0[L_NAME] | header1[L_NAME];
  assign length_name = name_line & word.name_colon & word.name_cl[data.name_code];
  assign encoding_name = name_line & word.name_colon & word.name_te[data.name_code];
  assign length_any = (|header1) | length_name;
  assign value_line = header1[L_VALUE] & data.digit_code != D_NONE;
  assign colon_line = header0[L_NAME] & length_name;
  assign size_zero = data.small_value == 8'd0 & (!size_line | word.hex_value == 8'd0);
  assign value_above_zero = data.small_value != 8'd0 | word.dec_value != 8'd0;
  assign colon_above_zero = word.colon_value.small_value != 8'd0;
  assign trailer_one = (|trailer[2:0]) | (chunk_line & size_zero);
  assign http_end = ctrl[C_START] && data.http_code < 3'd7 ? word.http_next[data.http_code] : data.http_code;
  assign status_end = ctrl[C_START] ? word.status_next[data.status_code] : data.status_code;

  // the start line's verdict compares every table entry before the carried code selects one
  always_comb begin
    logic [7:0]  response_at;
    logic [15:0] no_body_at;
    for (int code = 0; code < 8; code++) begin
      response_at[code] = code < 7 ? word.http_next[code] == 3'd5 : 1'b0;
    end
    for (int code = 0; code < 16; code++) begin
      no_body_at[code] = word.status_next[code] == {1'b1, l7p_pkg::SM_NOBODY};
    end
    response = ctrl[C_START] ? response_at[data.http_code] : data.http_code == 3'd5;
    no_body_status = ctrl[C_START] ? no_body_at[data.status_code] : data.status_code == {1'b1, l7p_pkg::SM_NOBODY};
  end

  always_comb begin
    digit_break = 1'b0;
    for (int code = 0; code < 13; code++) begin
      digit_break = digit_break | (value_line & data.digit_code == 4'(code) & word.cl_break[code]);
    end
    for (int code = 1; code < 10; code++) begin
      digit_break = digit_break | (size_line & data.digit_code == 4'(code) & word.size_break[code - 1]);
    end
  end

  assign length_error = length_any & ((header_from[0] & word.header[0].length_line) | (header_from[1] & word.header[1].length_line));
  assign broken = (|(ctrl & word.first_error)) | (header1[L_NAME] & length_name) | length_error | digit_break
                | (colon_line & word.colon_break);

  // framing fork at the first header end, for each anchor and for an empty line at lane 0
  function automatic logic [3:0] fork_of(logic response, logic no_body, logic chunked, logic seen, logic above);
    logic [3:0] result;
    result = '0;
    if (response & no_body) begin
      result[F_NONE] = 1'b1;
    end else if (chunked) begin
      result[F_CHUNKED] = 1'b1;
    end else if (seen & above) begin
      result[F_LENGTH] = 1'b1;
    end else if (seen | !response) begin
      result[F_NONE] = 1'b1;
    end else begin
      result[F_CLOSE] = 1'b1;
    end
    return result;
  endfunction

  logic       carried_chunked;
  logic       carried_above;
  logic [1:0] header_end;
  logic [1:0][3:0] header_fork;
  logic [3:0] empty_fork;

  assign carried_chunked = data.chunked | encoding_name;
  assign carried_above = data.length_set | (value_line & value_above_zero) | (colon_line & colon_above_zero);

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      header_end[a] = header_from[a] & word.header[a].header_end;
      header_fork[a] = fork_of(response, no_body_status, carried_chunked | word.header[a].chunked,
                               length_any | word.header[a].length_line, carried_above | word.header[a].length_set);
    end
    empty_fork = fork_of(response, no_body_status, data.chunked, |header1, data.length_set);
  end

  // one-hot choice of the outcome of a pass that starts from the control value; the groups
  // below exclude each other
  logic       pick_empty_trailer;
  logic       pick_empty_none;
  logic       pick_empty_chunk;
  logic       pick_empty_length;
  logic       pick_empty_close;
  logic       pick_chunk_region;
  logic [1:0] pick_message;
  logic [1:0] pick_no_body;
  logic [1:0] pick_chunk_body;
  logic [1:0] pick_length_body;
  logic [1:0] pick_body_region;
  logic [1:0] pick_close;
  logic       pick_colon_body;
  logic       pick_trailer_zero;
  logic       pick_trailer_one;
  logic       pick_message_zero;
  logic       pick_chunk_one;
  logic       pick_region;
  logic       pick_closes;

  always_comb begin
    pick_empty_trailer = block & empty_trailer;
    pick_empty_none = block & empty_header & empty_fork[F_NONE];
    pick_empty_chunk = block & empty_header & empty_fork[F_CHUNKED];
    pick_empty_length = block & empty_header & empty_fork[F_LENGTH];
    pick_empty_close = block & empty_header & empty_fork[F_CLOSE];
    pick_chunk_region = block & chunk_line & !size_zero;
    for (int a = 0; a < 2; a++) begin
      pick_message[a] = block & header_from[a] & !header_end[a];
      pick_no_body[a] = block & header_end[a] & header_fork[a][F_NONE];
      pick_chunk_body[a] = block & header_end[a] & header_fork[a][F_CHUNKED];
      pick_length_body[a] = block & header_end[a] & header_fork[a][F_LENGTH] & word.header[a].length_line;
      pick_body_region[a] = block & header_end[a] & header_fork[a][F_LENGTH] & !word.header[a].length_line
                          & !(a == 1 & colon_line);
      pick_close[a] = block & header_end[a] & header_fork[a][F_CLOSE];
    end
    pick_colon_body = block & header_end[1] & header_fork[1][F_LENGTH] & !word.header[1].length_line & colon_line;
    pick_trailer_zero = block & trailer_zero;
    pick_trailer_one = block & trailer_one;
    pick_message_zero = block & message_zero;
    pick_chunk_one = block & chunk_one;
    pick_region = pick_empty_length | pick_chunk_region | (|pick_body_region);
    pick_closes = pick_empty_close | (|pick_close);
  end

  // a later pass, selected from the pass register: after chunk data by one-hot lane, after a
  // body from the one message outcome that the first pass kept
  pass_out_t restarted;

  always_comb begin
    restarted = {$bits(pass_out_t){later_message}} & pass_message;
    for (int lane = 0; lane < 32; lane++) begin
      restarted = restarted | ({$bits(pass_out_t){later_chunk[lane]}} & pass_chunk_restart[lane]);
    end
  end

  // each table outcome's next control value, region end and look-ahead, formed before the choice
  typedef struct packed {
    logic [CTRL_N-1:0] ctrl;
    logic              more;
    logic              here;
    logic              ahead;
  } effect_t;

  logic [REGIONS-1:0] region_fits;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_fits[r] = word.regions[r].small_value <= 8'(next_bytes);
    end
  end

  function automatic effect_t effect_of(pass_out_t outcome, logic [5:0] bytes, logic [REGIONS-1:0] fits);
    effect_t result;
    result.here = outcome.stop & outcome.ends;
    result.ctrl = result.here ? (outcome.body ? one_hot(5'(C_MSG)) : one_hot(5'(C_CDATA_CR))) : one_hot(outcome.next_ctrl);
    result.more = result.here & ({1'b0, outcome.end_lane} < bytes - 6'd1);
    result.ahead = !result.here & (outcome.next_ctrl == 5'(C_BODY) | outcome.next_ctrl == 5'(C_CDATA)) & fits[outcome.region];
    return result;
  endfunction

  localparam int CHOICES = 14;

  effect_t                restart_effect;
  logic [CHOICES-1:0]     picked;
  effect_t [CHOICES-1:0]  effects;

  always_comb begin
    restart_effect = effect_of(restarted, word.bytes, region_fits);
    effects[0] = effect_of(word.empty_out[2], word.bytes, region_fits);
    effects[1] = effect_of(word.empty_out[0], word.bytes, region_fits);
    effects[2] = effect_of(word.empty_out[1], word.bytes, region_fits);
    effects[3] = effect_of(word.colon_body, word.bytes, region_fits);
    effects[4] = effect_of(word.trailer_own[0], word.bytes, region_fits);
    effects[5] = effect_of(word.trailer_own[1], word.bytes, region_fits);
    effects[6] = effect_of(word.message_own, word.bytes, region_fits);
    effects[7] = effect_of(word.chunk_own, word.bytes, region_fits);
    for (int a = 0; a < 2; a++) begin
      effects[8 + a] = effect_of(word.header[a].no_body, word.bytes, region_fits);
      effects[10 + a] = effect_of(word.header[a].chunk_body, word.bytes, region_fits);
      effects[12 + a] = effect_of(word.header[a].length_body, word.bytes, region_fits);
    end
    picked = {pick_length_body, pick_chunk_body, pick_no_body, pick_chunk_one, pick_message_zero, pick_trailer_one,
              pick_trailer_zero, pick_colon_body, pick_empty_chunk, pick_empty_none, pick_empty_trailer};
    if (broken) begin
      picked = '0;
    end
  end

  // the header block's own outcome moves to cl_seen 1 after a Content-Length line
  logic [1:0][CTRL_N-1:0] message_ctrl;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      message_ctrl[a] = one_hot(word.header[a].own.next_ctrl);
      if (length_any) begin
        message_ctrl[a] = promote(message_ctrl[a]);
      end
    end
  end

  // a region whose value is in the counter
  logic        region_chunk;
  logic [5:0]  region_room;
  logic [7:0]  region_small;
  logic        region_here;
  logic        region_more;
  logic [4:0]  region_lane;
  logic [7:0]  region_rest;
  logic        region_ahead;
  logic [39:0] region_left;
  logic [7:0]  value_small;
  logic [7:0]  size_small;
  logic [39:0] value_shifted;
  logic [39:0] size_shifted;

  assign value_small = merge_small(data.small_value, word.dec_digits, word.dec_value, 1'b0);
  assign size_small = merge_small(data.small_value, word.hex_digits, word.hex_value, 1'b1);
  assign value_shifted = shift_in(count, word.dec_digits, word.dec_bits);
  assign size_shifted = shift_in(count, word.hex_digits, word.hex_bits);

  always_comb begin
    region_chunk = chunk_line;
    if (region_chunk) begin
      region_room = word.chunk_room;
      region_small = size_line ? size_small : data.small_value;
      region_here = size_line ? {2'b00, data.small_value} < {4'd0, word.size_fit} : {2'b00, data.small_value} <= {4'd0, region_room};
      region_more = size_line ? {2'b00, data.small_value} < {4'd0, word.size_short} : {2'b00, data.small_value} < {4'd0, region_room};
      region_lane = word.first_lf_lane + region_small[4:0];
      region_left = (size_line ? size_shifted : count) - 40'(region_room);
    end else begin
      region_room = empty_header ? word.empty_room : header_from[0] ? word.header[0].body_room : word.header[1].body_room;
      region_small = value_line ? value_small : data.small_value;
      region_here = value_line ? {2'b00, data.small_value} < {4'd0, word.value_fit} : {2'b00, data.small_value} <= {4'd0, region_room};
      region_more = value_line ? {2'b00, data.small_value} < {4'd0, word.value_short} : {2'b00, data.small_value} < {4'd0, region_room};
      region_lane = 5'(word.bytes - region_room) + region_small[4:0] - 5'd1;
      region_left = bcd_less(value_line ? value_shifted : count, region_room);
    end
    region_rest = region_small - 8'(region_room);
    region_ahead = !region_here & region_rest <= 8'(next_bytes);
  end

  // a word inside a region that does not end in it
  logic [7:0] count_low;
  logic [7:0] stay_rest;
  logic       stay_ahead;

  assign count_low = ctrl[C_BODY] ? (count[39:8] != '0 ? 8'd127 : 8'(count[7:4]) * 8'd10 + 8'(count[3:0]))
                                  : (count[39:7] != '0 ? 8'd127 : 8'(count[6:0]));
  assign stay_rest = count_low - 8'(word.bytes);
  assign stay_ahead = in_region & stay_rest <= 8'(next_bytes);

  // the first line open through the word
  logic [CTRL_N-1:0] inline_ctrl;
  line_data_t        inline_data;
  logic [39:0]       inline_count;

  always_comb begin
    logic [4:0] code;
    code = '0;
    for (int c = 0; c < CTRL_N; c++) begin
      code = code | ({5{ctrl[c]}} & word.inline_next[c]);
    end
    inline_ctrl = one_hot(code);
    if (colon_line) begin
      inline_ctrl = promote(inline_ctrl);
    end
    inline_data = data;
    inline_data.name_code = word.name_colon ? 5'd0 : word.name_next[data.name_code];
    inline_data.chunked = carried_chunked;
    inline_count = count;
    if (value_line) begin
      inline_data.digit_code = data.digit_code < 4'd13 ? word.cl_next[data.digit_code] : 4'd0;
      inline_data.small_value = value_small;
      inline_count = value_shifted;
    end
    if (colon_line) begin
      inline_data.digit_code = word.colon_next;
      inline_data.small_value = word.colon_value.small_value;
      inline_count = word.colon_value.value;
    end
    if (size_line) begin
      inline_data.digit_code = data.digit_code >= 4'd1 && data.digit_code <= 4'd9 ? word.size_next[data.digit_code - 4'd1] : 4'd0;
      inline_data.small_value = size_small;
      inline_count = size_shifted;
    end
    if (ctrl[C_START]) begin
      inline_data.http_code = http_end;
      inline_data.status_code = status_end;
    end
    if ((value_line | colon_line) & inline_ctrl[C_HEADER1 + L_LINE_CR]) begin
      inline_data.length_set = inline_data.small_value != 8'd0;
      inline_data.digit_code = D_NONE;
    end
  end

  // next control value, region end and look-ahead; a restart pass has its own branch, selected
  // by the registered restart_now at the end, so that its late outcome skips the block choice
  logic [CTRL_N-1:0] next_ctrl;
  logic              stop_here;
  logic              stop_more;
  logic              table_ahead;
  logic              block_ahead;
  logic              next_ends;

  always_comb begin
    next_ctrl = '0;
    stop_more = 1'b0;
    stop_here = 1'b0;
    block_ahead = 1'b0;
    for (int i = 0; i < CHOICES; i++) begin
      next_ctrl = next_ctrl | ({CTRL_N{picked[i]}} & effects[i].ctrl);
      stop_more = stop_more | (picked[i] & effects[i].more);
      stop_here = stop_here | (picked[i] & effects[i].here);
      block_ahead = block_ahead | (picked[i] & effects[i].ahead);
    end
    for (int a = 0; a < 2; a++) begin
      next_ctrl = next_ctrl | ({CTRL_N{pick_message[a] & !broken}} & message_ctrl[a]);
    end
    if (pick_region & !broken) begin
      next_ctrl = next_ctrl | (region_here ? (region_chunk ? one_hot(5'(C_CDATA_CR)) : one_hot(5'(C_MSG)))
                                           : (region_chunk ? one_hot(5'(C_CDATA)) : one_hot(5'(C_BODY))));
      stop_more = stop_more | region_more;
      stop_here = stop_here | region_here;
    end
    next_ctrl[C_UNTIL_CLOSE] = next_ctrl[C_UNTIL_CLOSE] | (pick_closes & !broken);
    next_ctrl = next_ctrl | ({CTRL_N{line_open & !broken}} & inline_ctrl) | ({CTRL_N{stays}} & ctrl);
    next_ctrl[C_ERROR] = next_ctrl[C_ERROR] | (normal & broken);
    table_ahead = block_ahead;
    // a region that the look-ahead ends in this word is a pass of its own
    if (region_end) begin
      next_ctrl = ctrl[C_BODY] ? one_hot(5'(C_MSG)) : one_hot(5'(C_CDATA_CR));
      stop_more = {1'b0, ends_lane} < word.bytes - 6'd1;
      stop_here = 1'b1;
    end
    if (restart_now) begin
      next_ctrl = restart_effect.ctrl;
      stop_more = restart_effect.more;
      stop_here = restart_effect.here;
      table_ahead = restart_effect.ahead;
    end
    if (last) begin
      next_ctrl = one_hot(5'(C_MSG));
    end
    next_ends = !last & (table_ahead | (pick_region & !broken & region_ahead) | (stays & stay_ahead));
  end

  // the chosen table outcome for the data, the counter and the pending type; its region index is
  // also chosen one-hot, because a binary index would fan out to every region entry's selects
  localparam int OPTIONS = 16;

  pass_out_t [OPTIONS-1:0] options;
  logic [OPTIONS-1:0]      option_picked;
  pass_out_t               chosen;
  logic [REGIONS-1:0]      region_picked;
  logic [REGIONS-1:0]      restart_region;

  always_comb begin
    options[0] = word.empty_out[2];
    options[1] = word.empty_out[0];
    options[2] = word.empty_out[1];
    options[3] = word.colon_body;
    options[4] = word.trailer_own[0];
    options[5] = word.trailer_own[1];
    options[6] = word.message_own;
    options[7] = word.chunk_own;
    option_picked[0] = pick_empty_trailer;
    option_picked[1] = pick_empty_none | pick_empty_length | pick_empty_close;
    option_picked[2] = pick_empty_chunk;
    option_picked[3] = pick_colon_body;
    option_picked[4] = pick_trailer_zero;
    option_picked[5] = pick_trailer_one;
    option_picked[6] = pick_message_zero;
    option_picked[7] = pick_chunk_one;
    for (int a = 0; a < 2; a++) begin
      options[8 + a] = word.header[a].no_body;
      options[10 + a] = word.header[a].chunk_body;
      options[12 + a] = word.header[a].length_body;
      options[14 + a] = word.header[a].own;
      option_picked[8 + a] = pick_no_body[a];
      option_picked[10 + a] = pick_chunk_body[a];
      option_picked[12 + a] = pick_length_body[a];
      option_picked[14 + a] = pick_message[a] | pick_body_region[a] | pick_close[a];
    end
    chosen = '0;
    region_picked = '0;
    for (int i = 0; i < OPTIONS; i++) begin
      chosen = chosen | ({$bits(pass_out_t){option_picked[i]}} & options[i]);
      for (int r = 0; r < REGIONS; r++) begin
        region_picked[r] = region_picked[r] | (option_picked[i] & options[i].region == REGION_W'(r));
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      restart_region[r] = restarted.region == REGION_W'(r);
    end
  end

  // a table outcome's data and region value
  function automatic line_data_t outcome_data(pass_out_t outcome, logic [REGIONS-1:0] region_hot, tail_t [4:1] tails,
                                              region_t [REGIONS-1:0] regions);
    line_data_t result;
    result = '0;
    if (outcome.tail_kind != 3'(TK_NONE)) begin
      result.name_code = tails[outcome.tail_kind].name_code;
      result.digit_code = tails[outcome.tail_kind].digit_code;
    end else begin
      result.digit_code = outcome.next_ctrl == 5'(C_CSIZE) ? 4'd1 : D_NONE;
    end
    for (int r = 0; r < REGIONS; r++) begin
      result.small_value = result.small_value | ({8{region_hot[r]}} & regions[r].small_value);
    end
    result.http_code = outcome.http_code;
    result.status_code = outcome.status_code;
    result.start_line = outcome.tail_kind == 3'(TK_START);
    result.chunked = outcome.chunked;
    result.length_set = outcome.length_set;
    return result;
  endfunction

  function automatic logic [39:0] outcome_value(logic [REGIONS-1:0] region_hot, region_t [REGIONS-1:0] regions);
    logic [39:0] result;
    result = '0;
    for (int r = 0; r < REGIONS; r++) begin
      result = result | ({40{region_hot[r]}} & regions[r].value);
    end
    return result;
  endfunction

  // next data, counter and pending type
  line_data_t  next_data;
  logic [39:0] next_count;
  logic [2:0]  next_pend;
  logic        carried_message;
  logic        own_chosen;

  assign carried_message = |pick_message;
  assign own_chosen = carried_message | pick_trailer_zero | pick_trailer_one | pick_chunk_one;

  // the sources exclude each other, so they are joined by OR rather than by a chain of selects
  always_comb begin
    line_data_t  table_data;
    line_data_t  message_data;
    logic [39:0] region_value;
    logic [39:0] message_count;
    logic [39:0] stay_count;
    logic [2:0]  own_pend;
    logic        message_length;
    logic        own_first;
    logic        take_table;

    region_value = outcome_value(region_picked, word.regions);
    table_data = outcome_data(chosen, region_picked, word.tails, word.regions);

    message_length = (pick_message[0] & word.header[0].length_line) | (pick_message[1] & word.header[1].length_line);
    message_data = table_data;
    message_data.http_code = http_end;
    message_data.status_code = status_end;
    message_data.chunked = carried_chunked | chosen.chunked;
    message_data.length_set = carried_above | chosen.length_set;
    message_count = region_value;
    if (!message_length) begin
      message_count = value_line ? value_shifted : colon_line ? word.colon_value.value : count;
      message_data.small_value = value_line ? value_small : colon_line ? word.colon_value.small_value : data.small_value;
    end

    own_pend = ctrl[C_START] ? (response ? 3'(l7p_pkg::T_STATUS) : 3'(l7p_pkg::T_REQUEST))
             : (|trailer) ? 3'(l7p_pkg::T_TRAILER) : chunk_line ? 3'(l7p_pkg::T_CHUNK)
             : (data.start_line ? (response ? 3'(l7p_pkg::T_STATUS) : 3'(l7p_pkg::T_REQUEST)) : 3'(l7p_pkg::T_HEADER));
    if (header_from[0] | trailer_zero) begin
      own_pend = pend;
    end
    own_first = own_chosen & chosen.first_pending;

    stay_count = ctrl[C_BODY] ? bcd_less(count, word.bytes) : ctrl[C_CDATA] ? count - 40'(word.bytes) : count;

    take_table = !carried_message & !line_open & !stays & !region_end;
    next_data = ({$bits(line_data_t){take_table}} & table_data)
              | ({$bits(line_data_t){carried_message}} & message_data)
              | ({$bits(line_data_t){line_open}} & inline_data)
              | ({$bits(line_data_t){stays}} & data);
    next_count = ({40{take_table & !pick_region}} & region_value)
               | ({40{carried_message}} & message_count)
               | ({40{pick_region}} & region_left)
               | ({40{line_open}} & inline_count)
               | ({40{stays}} & stay_count);
    next_pend = ({3{!own_first & !line_open & !stays & !region_end}} & chosen.pend_type)
              | ({3{own_first}} & own_pend)
              | ({3{line_open | stays}} & pend);
    if (restart_now) begin
      next_data = outcome_data(restarted, restart_region, word.tails, word.regions);
      next_count = outcome_value(restart_region, word.regions);
      next_pend = restarted.pend_type;
    end
  end

  // Only a first pass can end a body before the word's last lane, at the look-ahead's lane or at
  // the end of a body whose value is in the counter, and neither lane waits for the pass's choice.
  // The message after it is selected here for the pass register, so that register keeps one
  // message outcome rather than one for every lane.
  always_comb begin
    logic [4:0] lane;
    lane = region_end ? ends_lane : region_lane;
    message_next = '0;
    for (int e = 0; e < 32; e++) begin
      message_next = message_next | ({$bits(pass_out_t){lane == 5'(e)}} & word.restart[e][0]);
    end
  end

  // another pass when a region ends before the word's last lane
  logic [4:0] stop_lane;
  logic       stop_chunk;

  assign stop_lane = restart_now ? restarted.end_lane : region_end ? ends_lane : pick_region ? region_lane : chosen.end_lane;
  assign stop_chunk = restart_now ? !restarted.body : region_end ? ctrl[C_CDATA] : pick_region ? region_chunk : !chosen.body;
  assign more = run & stop_more;

  // later passes end only chunk data, so the pass register keeps a single message outcome
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(run && in_pass && stop_more && !stop_chunk));
    end
  end
  assign finish = run & !stop_more;
  assign pass_first = in_pass ? pass_lane + 5'd1 : 5'd0;
  assign later_pass = in_pass;
  assign pass_last = stop_here ? stop_lane : 5'(word.bytes - 6'd1);

  // region end lane of the flow's next word when it enters at once; it is zero in a pass that
  // stops early, because an outcome that ends in the word has no look-ahead
  logic [4:0] next_lane;

  always_comb begin
    logic [4:0] table_lane;
    logic [4:0] restart_lane;
    table_lane = '0;
    restart_lane = '0;
    for (int r = 0; r < REGIONS; r++) begin
      table_lane = table_lane | ({5{region_picked[r]}} & (word.regions[r].small_value[4:0] - 5'd1));
      restart_lane = restart_lane | ({5{restart_region[r]}} & (word.regions[r].small_value[4:0] - 5'd1));
    end
    next_lane = ({5{block_ahead}} & table_lane)
              | ({5{pick_region & !broken & region_ahead}} & (region_rest[4:0] - 5'd1))
              | ({5{stays & stay_ahead}} & (stay_rest[4:0] - 5'd1));
    if (restart_now) begin
      next_lane = restart_lane;
    end
  end

  // look-ahead of a word that reads its counter from stage 4, or from these registers
  function automatic logic [6:0] low_value(logic [39:0] value, logic body);
    if (body) begin
      return value[39:8] != '0 ? 7'd127 : 7'(value[7:4]) * 7'd10 + 7'(value[3:0]);
    end
    return value[39:7] != '0 ? 7'd127 : value[6:0];
  endfunction

  logic [6:0]  lookup_low;
  logic        lookup_ends;
  logic [6:0]  held_low;
  logic        held_ends;

  assign lookup_low = low_value(lk_count, lk_ctrl == 5'(C_BODY));
  assign lookup_ends = (lk_ctrl == 5'(C_BODY) || lk_ctrl == 5'(C_CDATA)) && lookup_low <= 7'(next_bytes);
  assign held_low = low_value(count, ctrl[C_BODY]);
  assign held_ends = in_region && held_low <= 7'(next_bytes);

  // the registers take every pass's result; only a word's last pass leaves its state, because a
  // later pass reads none of them
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= '0;
      ctrl[C_MSG] <= 1'b1;
      data <= '0;
      count <= '0;
      pend <= '0;
      ends <= 1'b0;
      in_pass <= 1'b0;
      ends_lane <= '0;
      later_chunk <= '0;
      later_message <= 1'b0;
    end else begin
      if (run) begin
        in_pass <= stop_more;
        later_chunk <= stop_more & stop_chunk ? lane_bit(stop_lane) : '0;
        later_message <= stop_more & !stop_chunk;
        pass_lane <= stop_lane;
        pass_chunk <= stop_chunk;
      end
      if (enter & !enter_same) begin
        ctrl <= one_hot(lk_ctrl);
        data <= lk_data;
        count <= lk_count;
        pend <= lk_pend;
        ends <= lookup_ends;
        ends_lane <= 5'(lookup_low - 7'd1);
      end else if (run) begin
        ctrl <= next_ctrl;
        data <= end_data;
        count <= end_count;
        pend <= end_pend;
        ends <= next_ends;
        ends_lane <= next_lane;
      end else if (enter) begin
        ends <= held_ends;
        ends_lane <= 5'(held_low - 7'd1);
      end
    end
  end

  assign start_ctrl = encode(ctrl);
  assign start_data = data;
  assign start_count = count;
  assign start_pend = pend;

  // the restart branch gives its code straight from the table, not through the one-hot form
  logic [4:0] restart_code;

  assign restart_code = restart_effect.here ? (restarted.body ? 5'(C_MSG) : 5'(C_CDATA_CR)) : restarted.next_ctrl;
  assign end_ctrl = last ? 5'(C_MSG) : restart_now ? restart_code : encode(next_ctrl);
  assign end_data = last ? '0 : next_data;
  assign end_count = last | stop_here ? '0 : next_count;
  assign end_pend = last ? '0 : next_pend;

endmodule
