module l7p_front_blocks_nodes
  import l7p_front_pkg::*;
  import l7p_front_blocks_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  input  logic [5:0]        bytes,
  input  logic [31:0]       valid,

  input  logic [31:0]       after_lf,
  input  logic [31:0]       lf_found,
  input  logic [31:0][4:0]  lf_lane,
  input  logic [31:0]       empty_line,
  input  logic [31:0]       cr_found,
  input  logic [31:0]       name_stop_found,
  input  logic [31:0]       name_length,
  input  logic [31:0]       name_encoding,
  input  logic [4:0]        open_name,
  input  logic [31:0]       header_error_found,
  input  logic [31:0]       trailer_error_found,
  input  logic              length_found,
  input  logic [4:0]        length_line,
  input  logic [3:0]        length_digits,
  input  logic [39:0]       length_bcd,
  input  logic              length_trailing,
  input  logic              length_above_zero,
  input  logic [7:0]        length_small,
  input  logic [3:0]        open_digits,
  input  logic [31:0][4:0]  chunk_low,
  input  logic [31:0]       chunk_short,
  input  logic [31:0]       chunk_nonzero,
  input  logic [CHUNK_GROUPS-1:0][31:0] chunk_group,
  input  logic [31:0]       chunk_ext_found,
  input  logic [31:0]       chunk_error_found,
  input  logic [31:0][2:0]  start_http,
  input  logic [31:0]       start_space_found,
  input  logic [31:0][2:0]  start_status,
  input  logic [31:0]       start_error_found,

  output blocks_t           blocks
);

  localparam int LANES = 32;

  // first stop from each lane, by a Sklansky suffix scan
  function automatic block_t [LANES:0] first_stop(block_t [LANES-1:0] lane_value);
    block_t [LANES:0] result;
    block_t [LANES:0] next;
    for (int s = 0; s < LANES; s++) begin
      result[s] = lane_value[s];
    end
    result[LANES] = '0;
    for (int half = 1; half < LANES; half = half * 2) begin
      next = result;
      for (int s = 0; s < LANES; s++) begin
        int far;
        far = (s / half + 1) * half;
        if ((s / half) % 2 == 0 && far < LANES && !result[s].found) begin
          next[s].found = result[far].found;
          next[s].blank = result[far].blank;
          next[s].lane = result[far].lane;
          next[s].chunked = result[s].chunked | result[far].chunked;
          next[s].length = result[s].length | result[far].length;
        end
      end
      result = next;
    end
    return result;
  endfunction

  // lines
  logic [LANES-1:0] in_word;
  logic [LANES-1:0] line_start;
  logic [LANES-1:0] blank;
  logic [LANES-1:0] length_at;
  logic [LANES-1:0] last_lane;

  always_comb begin
    in_word = valid;
    for (int t = 0; t < LANES; t++) begin
      line_start[t] = in_word[t] && (t == 0 || after_lf[t]);
      blank[t] = line_start[t] && empty_line[t];
      length_at[t] = line_start[t] && name_length[t];
      last_lane[t] = in_word[t] && (t == LANES - 1 || !in_word[(t + 1) % LANES]);
    end
  end

  // later lines with an LF
  logic [LANES-1:0] lf_line;
  logic [LANES-1:0] lf_line_after;

  always_comb begin
    logic [LANES-1:0] seen;
    logic [LANES-1:0] shifted;
    for (int t = 0; t < LANES; t++) begin
      lf_line[t] = t > 0 && line_start[t] && lf_found[t];
    end
    seen = {1'b0, lf_line[LANES-1:1]};
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      shifted = seen;
      for (int t = 0; t + distance < LANES; t++) begin
        shifted[t] = seen[t] | seen[t + distance];
      end
      seen = shifted;
    end
    lf_line_after = seen;
  end

  // header and trailer blocks from each lane
  block_t [LANES-1:0] header_lane;
  block_t [LANES-1:0] trailer_lane;
  block_t [LANES:0]   header_block;
  block_t [LANES:0]   trailer_block;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      header_lane[t].found = blank[t] | (line_start[t] & header_error_found[t]);
      header_lane[t].blank = blank[t];
      header_lane[t].lane = 5'(t);
      header_lane[t].chunked = line_start[t] & name_encoding[t];
      header_lane[t].length = length_at[t];
      trailer_lane[t].found = blank[t] | (line_start[t] & trailer_error_found[t]);
      trailer_lane[t].blank = blank[t];
      trailer_lane[t].lane = 5'(t);
      trailer_lane[t].chunked = 1'b0;
      trailer_lane[t].length = 1'b0;
    end
  end

  assign header_block = first_stop(header_lane);
  assign trailer_block = first_stop(trailer_lane);

  // the word's last line
  logic [LANES-1:0] last_start;
  logic             lf_at_end;
  logic             last_cr;
  logic             last_stop;
  logic             last_length;
  logic [4:0]       last_name;
  logic [3:0]       last_digits;
  logic             last_extension;
  logic             last_alone;

  // the open line is the line start with no LF after it, and there is none after a final LF
  always_comb begin
    last_start = line_start & ~lf_found;
    lf_at_end = |(last_lane & lf_found);
    last_cr = |(last_lane & cr_found);
    last_stop = 1'b0;
    last_length = 1'b0;
    last_name = open_name;
    last_digits = open_digits;
    last_extension = 1'b0;
    last_alone = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      last_stop = last_stop | (last_start[t] & name_stop_found[t]);
      last_length = last_length | (last_start[t] & length_at[t]);
      last_extension = last_extension | (last_start[t] & chunk_ext_found[t]);
      last_alone = last_alone | (last_start[t] & last_lane[t]);
    end
  end

  // last line as a header or trailer line
  logic [2:0] last_state;
  logic       value_open;

  always_comb begin
    if (!in_word[0] || lf_at_end) begin
      last_state = 3'(L_LINE_END);
    end else if (last_alone && last_cr) begin
      last_state = 3'(L_EMPTY_CR);
    end else if (!last_stop) begin
      last_state = 3'(L_NAME);
    end else if (last_cr) begin
      last_state = 3'(L_LINE_CR);
    end else begin
      last_state = 3'(L_VALUE);
    end
    value_open = last_state == 3'(L_VALUE) && last_length;
  end

  // Content-Length line's block
  block_t     length_block;
  logic [5:0] length_room;

  always_comb begin
    length_block = '0;
    for (int t = 0; t < LANES; t++) begin
      if (length_line == 5'(t)) begin
        length_block = header_block[t];
      end
    end
    length_room = bytes - 6'(length_block.lane) - 6'd2;
  end

  // the borrow into the upper bits is a prefix of their zeros rather than a ripple
  function automatic logic [31:0] less(logic [31:0] value, logic [4:0] amount);
    logic [5:0]  low;
    logic [26:0] upper;
    logic [26:0] zero_below;
    logic [26:0] shifted;
    low = {1'b0, value[4:0]} - {1'b0, amount};
    upper = value[31:5];
    zero_below = {~upper[25:0], 1'b1};
    for (int distance = 1; distance < 27; distance = distance * 2) begin
      shifted = zero_below;
      for (int k = distance; k < 27; k++) begin
        shifted[k] = zero_below[k] & zero_below[k - distance];
      end
      zero_below = shifted;
    end
    return {low[5] ? upper ^ zero_below : upper, low[4:0]};
  endfunction

  // chunk-size lines by groups of three lanes, whose values stage 2 has already joined
  logic [CHUNK_GROUPS-1:0][31:0] chunk_left;

  always_comb begin
    for (int g = 0; g < CHUNK_GROUPS; g++) begin
      logic [4:0] room;
      room = '0;
      for (int t = 3 * g; t < 3 * g + 3 && t < LANES; t++) begin
        logic pick;
        pick = line_start[t] && !chunk_error_found[t];
        room = room | ({5{pick & lf_found[t]}} & 5'(bytes - 6'd1 - 6'(lf_lane[t])));
      end
      chunk_left[g] = less(chunk_group[g], room);
    end
  end

  // outcome classes from each lane
  lane_node_t [LANES-1:0] node;

  always_comb begin
    for (int x = 0; x < LANES; x++) begin
      block_t     header_rest;
      block_t     trailer_rest;
      logic [4:0] lf;
      logic [5:0] room;
      logic       response;
      logic       no_body;
      header_rest = header_block[x + 1];
      trailer_rest = trailer_block[x + 1];
      lf = lf_lane[x];
      room = bytes - 6'd1 - 6'(lf);
      response = start_http[x] == 3'd5;
      no_body = start_status[x] == l7p_pkg::SM_NOBODY;

      node[x] = '0;
      node[x].line_cr = cr_found[x];
      node[x].response = response;
      node[x].http_code = start_http[x];
      node[x].status_code = {start_space_found[x], start_status[x]};
      node[x].length = header_rest.length;
      node[x].chunked = header_rest.chunked;
      node[x].start_pending = !lf_line_after[x];
      node[x].extension = chunk_ext_found[x];
      node[x].ends = chunk_short[x] && {1'b0, chunk_low[x]} <= room;
      node[x].end_lane = lf + chunk_low[x];
      node[x].chunk_pending = !lf_line_after[x];
      node[x].blank = blank[x];

      if (!in_word[x]) begin
        node[x].message = M_IDLE;
      end else if (start_error_found[x] || (lf_found[x] && header_rest.found && !header_rest.blank)) begin
        node[x].message = M_ERROR;
      end else if (!lf_found[x]) begin
        node[x].message = M_START;
      end else if (!header_rest.found) begin
        node[x].message = M_BLOCK;
      end else if (response && no_body) begin
        node[x].message = M_NEXT_MESSAGE;
      end else if (header_rest.chunked) begin
        node[x].message = M_NEXT_CHUNK;
      end else if (header_rest.length && length_above_zero) begin
        node[x].message = M_LENGTH;
      end else if (header_rest.length || !response) begin
        node[x].message = M_NEXT_MESSAGE;
      end else begin
        node[x].message = M_CLOSE;
      end

      if (!in_word[x]) begin
        node[x].chunk = S_FRESH;
      end else if (chunk_error_found[x]) begin
        node[x].chunk = S_ERROR;
      end else if (!lf_found[x]) begin
        node[x].chunk = S_OPEN;
      end else if (chunk_nonzero[x]) begin
        node[x].chunk = room == 6'd0 ? S_DATA_END : S_DATA_STOP;
      end else if (trailer_rest.found && !trailer_rest.blank) begin
        node[x].chunk = S_ERROR;
      end else if (!trailer_rest.found) begin
        node[x].chunk = S_TRAILER;
      end else begin
        node[x].chunk = S_NEXT_MESSAGE;
      end

      // chunk data's CRLF from the next lane
      if (x == LANES - 1 || !in_word[(x + 1) % LANES]) begin
        node[x].data_end = D_CR_END;
      end else if (last_lane[(x + 1) % LANES]) begin
        node[x].data_end = last_cr ? D_LF_END : D_ERROR;
      end else begin
        node[x].data_end = empty_line[(x + 1) % LANES] ? D_NODE : D_ERROR;
      end
    end
  end

  // node-map selects are decoded here so that the chain starts from registers
  lane_node_t [LANES-1:0] routed;

  always_comb begin
    routed = node;
    for (int x = 0; x < LANES; x++) begin
      lane_node_t after;
      after = node[(x + 2) % LANES];
      if (x + 2 < LANES && blank[x]) begin
        routed[x].map_message = after.message == M_NEXT_MESSAGE;
        routed[x].map_chunk = after.message == M_NEXT_CHUNK;
        routed[x].map_length = after.message == M_LENGTH && x + 2 <= LENGTH_USER_LAST;
        routed[x].map_chunk_message = after.chunk == S_NEXT_MESSAGE;
      end
    end
  end

  blocks_t next;

  always_comb begin
    next = '0;
    next.bytes = bytes;
    next.lanes = routed;
    next.header0_ctrl = 5'(C_HEADER0) + 5'(last_state);
    next.header1_ctrl = 5'(C_HEADER1) + 5'(last_state);
    next.trailer_ctrl = 5'(C_TRAILER) + 5'(last_state);
    next.line_tail = last_state == 3'(L_NAME) || last_state == 3'(L_VALUE) || last_state == 3'(L_LINE_CR);
    next.last_cr = last_cr;
    next.length_set = length_above_zero && !value_open;
    next.above_zero = length_above_zero;
    next.first_lf_lane = lf_lane[0];
    next.header[0] = header_block[0];
    next.header[1] = header_block[1];
    next.trailer[0] = trailer_block[0];
    next.trailer[1] = trailer_block[1];
    next.first_pending[0] = bytes == 6'd0 || (bytes == 6'd1 && last_cr);
    next.first_pending[1] = 6'(lf_lane[0]) == bytes - 6'd1 || (6'(lf_lane[0]) == bytes - 6'd2 && last_cr);
    next.length_blank = length_found && length_block.found && length_block.blank;
    next.length_room = length_room;
    next.length_at_end = length_room == 6'd0;
    next.length_fits = length_room != 6'd0 && {1'b0, length_small} <= {3'd0, length_room};
    next.length_next = 6'(length_block.lane) + 6'd2 + 6'(length_small[4:0]);
    next.length_bcd = length_bcd;
    next.length_small = length_small;
    next.chunk_left = chunk_left;
    next.header_name = last_state == 3'(L_NAME) ? last_name : 5'd0;
    if (value_open) begin
      if (length_found && |(last_start & (32'(1) << length_line))) begin
        next.header_digits = length_trailing ? D_TRAIL : length_digits + 4'd1;
      end else begin
        next.header_digits = D_LEAD;
      end
    end
    next.chunk_digits = !last_cr && !last_extension ? last_digits + 4'd1 : 4'd0;
  end

  l7p_gated_register #(
    .WIDTH ($bits(blocks_t))
  ) node_register (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .d       (next),
    .q       (blocks)
  );

endmodule
