module l7p_parse
  import l7p_pkg::*;
  import l7p_front_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               ctrl_enable,
  input  logic               bist_mode,

  input  logic [255:0]       s_axis_tdata,
  input  logic [31:0]        s_axis_tkeep,
  input  logic               s_axis_tlast,
  input  logic [8:0]         s_axis_tuser,
  input  logic               s_axis_tvalid,
  output logic               ready,
  output logic               word_accepted,

  output logic               df_wr_valid,
  output logic [255:0]       df_wr_data,
  output logic [5:0]         df_wr_bytes,
  output logic               df_wr_last,
  output logic [8:0]         df_wr_flow,
  input  logic [6:0]         df_free_count,

  output logic [8:0]         s0_flow,
  output logic               s1_enter,
  output logic               s1_valid,
  output logic [8:0]         s1_flow,
  output logic               s1_advance,
  input  logic               s1_hold,
  output logic [8:0]         lk_flow_hdr,
  input  logic [STATE_W-1:0] lk_state_hdr,
  output logic [8:0]         lk_flow_len,
  input  logic [STATE_W-1:0] lk_state_len,
  output logic               wr_valid_hdr,
  output logic [8:0]         wr_flow_hdr,
  output logic [P_HDR_W-1:0] wr_data_hdr,
  output logic               wr_valid_len,
  output logic [8:0]         wr_flow_len,
  output logic [P_LEN_W-1:0] wr_data_len,

  output logic               seg_valid,
  output logic [8:0]         seg_flow,
  output logic               seg_first,
  output logic               seg_last,
  output logic               seg_conn_end,
  output logic [5:0]         seg_nbytes,
  output logic [31:0]        seg_lanes,
  output logic [255:0]       seg_data,
  output logic [3:0]         seg_st_in,
  output logic [127:0]       seg_st,
  output logic [31:0]        seg_ev,
  output logic [127:0]       seg_ev_type,
  output logic [127:0]       seg_ev_flags,
  output logic [31:0]        seg_ev_pend,
  output logic               seg_conn_ev,
  output logic [3:0]         seg_conn_type,
  output logic [3:0]         seg_conn_flags,
  output logic               seg_conn_pend,
  output logic [3:0]         seg_nev,
  input  logic               seg_hold
);

  localparam int WORD_W = 256 + 6 + 1 + 9;

  // stage 0, skid buffer behind the registered ready
  logic              allow;
  logic              skid_valid;
  logic [WORD_W-1:0] skid_word;
  logic              pop;

  // every word in flight must find room in the payload fifo: two skid entries,
  // stage 1, one more accepted word and one write not yet seen in the free count
  assign allow = ctrl_enable && !bist_mode && df_free_count >= 7'd6;

  l7p_in_skid skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .allow     (allow),
    .in_valid  (s_axis_tvalid),
    .in_data   (s_axis_tdata),
    .in_keep   (s_axis_tkeep),
    .in_last   (s_axis_tlast),
    .in_flow   (s_axis_tuser),
    .ready     (ready),
    .accepted  (word_accepted),
    .out_valid (skid_valid),
    .out_data  (skid_word[255:0]),
    .out_bytes (skid_word[261:256]),
    .out_last  (skid_word[262]),
    .out_flow  (skid_word[271:263]),
    .pop       (pop)
  );

  // stalls, all from registers
  logic word_valid;
  logic later_pass;
  logic advance_down;
  logic advance_up;

  // stage 4 waits while stage 5 runs a later pass with the next word already in its input register
  assign advance_down = !seg_hold && !(word_valid && later_pass);
  assign advance_up = advance_down && !s1_hold;
  assign pop = advance_up && skid_valid;

  // stages 1 to 4 move together
  logic [4:1]        stage_valid;
  logic [WORD_W-1:0] stage_word [5];

  assign stage_word[0] = skid_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      if (advance_up) begin
        stage_valid[1] <= skid_valid;
      end
      if (advance_down) begin
        stage_valid[2] <= stage_valid[1] && advance_up;
        stage_valid[3] <= stage_valid[2];
        stage_valid[4] <= stage_valid[3];
      end
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_stage
    logic load;

    if (k == 1) begin : g_first
      assign load = pop;
    end else if (k == 2) begin : g_second
      assign load = advance_up && stage_valid[1];
    end else begin : g_later
      assign load = advance_down && stage_valid[k-1];
    end

    l7p_gated_register #(
      .WIDTH (WORD_W)
    ) word (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .d       (stage_word[k-1]),
      .q       (stage_word[k])
    );
  end

  logic load_3;
  logic load_4;

  assign load_3 = advance_down && stage_valid[2];
  assign load_4 = advance_down && stage_valid[3];

  // stage 1, payload write and context allocation
  assign s0_flow = skid_word[271:263];
  assign s1_enter = advance_up;
  assign s1_valid = stage_valid[1];
  assign s1_flow = stage_word[1][271:263];
  assign s1_advance = stage_valid[1] && advance_up;
  assign df_wr_valid = s1_advance;
  assign df_wr_data = stage_word[1][255:0];
  assign df_wr_bytes = stage_word[1][261:256];
  assign df_wr_last = stage_word[1][262];
  assign df_wr_flow = stage_word[1][271:263];

  // lane classes, formed again from the word in stages 2 and 3 rather than carried in registers
  typedef struct packed {
    logic [31:0] valid;
    logic [31:0] cr;
    logic [31:0] lf;
    logic [31:0] colon;
    logic [31:0] white;
    logic [31:0] space;
    logic [31:0] semicolon;
    logic [31:0] digit;
    logic [31:0] hex;
  } classes_t;

  function automatic classes_t classify(logic [255:0] data, logic [5:0] bytes);
    classes_t result;
    for (int t = 0; t < 32; t++) begin
      logic [7:0] b;
      logic       in_word;
      b = data[8*t +: 8];
      in_word = 6'(t) < bytes;
      result.valid[t] = in_word;
      result.cr[t] = in_word && b == 8'h0d;
      result.lf[t] = in_word && b == 8'h0a;
      result.colon[t] = in_word && b == 8'h3a;
      result.white[t] = in_word && (b == 8'h20 || b == 8'h09);
      result.space[t] = in_word && b == 8'h20;
      result.semicolon[t] = in_word && b == 8'h3b;
      result.digit[t] = in_word && b >= 8'h30 && b <= 8'h39;
      result.hex[t] = in_word && (b >= 8'h30 && b <= 8'h39 || (b | 8'h20) >= 8'h61 && (b | 8'h20) <= 8'h66);
    end
    return result;
  endfunction

  classes_t classes_2;
  classes_t classes_3;

  assign classes_2 = classify(stage_word[2][255:0], stage_word[2][261:256]);
  assign classes_3 = classify(stage_word[3][255:0], stage_word[3][261:256]);

  // stage 2, line facts at every lane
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
    .enable              (load_3),
    .scan_en             (scan_en),
    .data                (stage_word[2][255:0]),
    .bytes               (stage_word[2][261:256]),
    .valid               (classes_2.valid),
    .cr                  (classes_2.cr),
    .lf                  (classes_2.lf),
    .colon               (classes_2.colon),
    .white               (classes_2.white),
    .space               (classes_2.space),
    .semicolon           (classes_2.semicolon),
    .digit               (classes_2.digit),
    .hex                 (classes_2.hex),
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

  // stages 3 and 4, the word's table
  word_table_t table_4;
  logic [5:0]  body_room;

  l7p_front_first first (
    .clk             (clk),
    .enable          (load_4),
    .scan_en         (scan_en),
    .data            (stage_word[3][255:0]),
    .bytes           (stage_word[3][261:256]),
    .valid           (classes_3.valid),
    .cr              (classes_3.cr),
    .lf              (classes_3.lf),
    .colon           (classes_3.colon),
    .white           (classes_3.white),
    .space           (classes_3.space),
    .semicolon       (classes_3.semicolon),
    .digit           (classes_3.digit),
    .hex             (classes_3.hex),
    .lf_found        (lf_found[0]),
    .lf_lane         (lf_lane[0]),
    .name_stop_found (name_stop_found[0]),
    .name_stop_lane  (name_stop_lane[0]),
    .name_length     (name_length[0]),
    .body_room       (body_room),
    .table_bytes     (table_4.bytes),
    .first_lf        (table_4.first_lf),
    .first_lf_lane   (table_4.first_lf_lane),
    .first_error     (table_4.first_error),
    .inline_next     (table_4.inline_next),
    .name_colon      (table_4.name_colon),
    .name_cl         (table_4.name_cl),
    .name_te         (table_4.name_te),
    .name_next       (table_4.name_next),
    .cl_break        (table_4.cl_break),
    .cl_next         (table_4.cl_next),
    .colon_break     (table_4.colon_break),
    .colon_next      (table_4.colon_next),
    .colon_value     (table_4.colon_value),
    .size_break      (table_4.size_break),
    .size_next       (table_4.size_next),
    .dec_digits      (table_4.dec_digits),
    .dec_bits        (table_4.dec_bits),
    .dec_value       (table_4.dec_value),
    .hex_digits      (table_4.hex_digits),
    .hex_bits        (table_4.hex_bits),
    .hex_value       (table_4.hex_value),
    .http_next       (table_4.http_next),
    .status_next     (table_4.status_next),
    .chunk_room      (table_4.chunk_room),
    .empty_room      (table_4.empty_room),
    .size_fit        (table_4.size_fit),
    .size_short      (table_4.size_short),
    .value_fit       (table_4.value_fit),
    .value_short     (table_4.value_short)
  );

  l7p_front_blocks blocks (
    .clk                 (clk),
    .enable              (load_4),
    .scan_en             (scan_en),
    .bytes               (stage_word[3][261:256]),
    .valid               (classes_3.valid),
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
    .colon_value         (table_4.colon_value),
    .header              (table_4.header),
    .colon_body          (table_4.colon_body),
    .trailer_own         (table_4.trailer_own),
    .message_own         (table_4.message_own),
    .chunk_own           (table_4.chunk_own),
    .empty_out           (table_4.empty_out),
    .restart             (table_4.restart),
    .regions             (table_4.regions),
    .tails               (table_4.tails),
    .body_room           (body_room)
  );

  // lookups of the parser pieces, both in stage 4
  logic leave_four;

  assign lk_flow_hdr = stage_word[4][271:263];
  assign lk_flow_len = stage_word[4][271:263];
  assign leave_four = stage_valid[4] && advance_down;

  // control value and first-line data in the header piece, counter and pending type in the length piece
  localparam int HDR_USED = 5 + 19;
  localparam int LEN_USED = 40 + 3;

  typedef struct packed {
    logic [HDR_USED-1:0] header;
    logic [LEN_USED-1:0] length;
  } pieces_t;

  pieces_t looked_up;

  assign looked_up.header = lk_state_hdr[P_HDR_LO +: HDR_USED];
  assign looked_up.length = lk_state_len[P_LEN_LO +: LEN_USED];

  // stage 5 input register; its word enters the loop only at the last pass of the word ahead,
  // so the pieces that stage 4 looked up wait with it
  logic [WORD_W-1:0] word_5;
  word_table_t       table_5;
  pieces_t           pieces_5;

  // stage 6 register, which during a later pass still holds the word from its previous pass
  typedef struct packed {
    logic [8:0]   flow;
    logic         first;
    logic         final_pass;
    logic         last;
    logic [5:0]   bytes;
    logic [4:0]   pass_first;
    logic [4:0]   pass_last;
    logic [31:0]  lanes;
    logic [255:0] data;
    logic [3:0]   st_in;
  } pass_start_t;

  pass_start_t pass_start;
  pass_start_t pass_6;

  // later passes read the restart outcomes, region table and tails from the pass register
  typedef struct packed {
    pass_out_t [31:0]      chunk_restart;
    pass_out_t             message;
    region_t [REGIONS-1:0] regions;
    tail_t [4:1]           tails;
  } later_t;

  later_t later;
  later_t later_next;

  logic [8:0] end_flow;
  logic       end_valid;

  logic [WORD_W-1:0] word;
  logic [255:0]      data;
  logic [5:0]        bytes;
  logic              last;
  logic [8:0]        flow;
  word_table_t       table_view;

  assign word = later_pass ? {pass_6.flow, pass_6.last, pass_6.bytes, pass_6.data} : word_5;
  assign data = word[255:0];
  assign bytes = word[261:256];
  assign last = word[262];
  assign flow = word[271:263];

  always_comb begin
    table_view = table_5;
    if (later_pass) begin
      table_view.bytes = pass_6.bytes;
      table_view.regions = later.regions;
      table_view.tails = later.tails;
    end
  end

  // stage 5 control: a later pass from the pass register, or the first pass of the input word
  logic run;
  logic first_pass;
  logic finish;
  logic more;
  logic waiting;
  logic enter;
  logic enter_same;
  logic prior_valid;
  logic [8:0] prior_flow;
  logic [WORD_W-1:0] entering;
  pieces_t entering_pieces;

  assign run = !seg_hold && (later_pass || word_valid);
  assign first_pass = run && !later_pass;
  assign waiting = later_pass && word_valid;
  assign enter = later_pass ? run && !more && (word_valid || leave_four) : leave_four && (!word_valid || !more);
  assign entering = waiting ? word_5 : stage_word[4];
  assign entering_pieces = waiting ? pieces_5 : looked_up;
  assign prior_valid = later_pass || word_valid || end_valid;
  assign prior_flow = later_pass || word_valid ? flow : end_flow;
  assign enter_same = prior_valid && entering[271:263] == prior_flow;

  // a counter below 128 gives the small value of an open count
  function automatic logic [7:0] small_binary(logic [39:0] count);
    return |count[39:7] ? 8'd128 : {1'b0, count[6:0]};
  endfunction

  function automatic logic [7:0] small_decimal(logic [39:0] count);
    logic [9:0] value;
    value = 10'(count[11:8]) * 10'd100 + 10'(count[7:4]) * 10'd10 + 10'(count[3:0]);
    return |count[39:12] || value >= 10'd128 ? 8'd128 : value[7:0];
  endfunction

  logic [4:0]  lk_ctrl;
  line_data_t  lk_data;
  logic [39:0] lk_count;
  logic [2:0]  lk_pend;

  always_comb begin
    lk_ctrl = entering_pieces.header[4:0];
    lk_data = '0;
    {lk_data.name_code, lk_data.digit_code, lk_data.http_code, lk_data.status_code, lk_data.start_line,
     lk_data.chunked, lk_data.length_set} = entering_pieces.header[HDR_USED-1:5];
    lk_count = entering_pieces.length[39:0];
    lk_pend = entering_pieces.length[42:40];
    if (lk_ctrl inside {5'(C_CSIZE), 5'(C_CEXT), 5'(C_CSIZE_CR)}) begin
      lk_data.small_value = small_binary(lk_count);
    end else if (lk_ctrl == 5'(C_START) || (lk_ctrl >= 5'(C_HEADER0) && lk_ctrl < 5'(C_TRAILER))) begin
      lk_data.small_value = small_decimal(lk_count);
    end
  end

  logic        pass_chunk;
  pass_out_t   message_next;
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
    .run          (run),
    .last         (last),
    .enter        (enter),
    .enter_same   (enter_same),
    .word         (table_view),
    .pass_chunk_restart (later.chunk_restart),
    .pass_message (later.message),
    .next_bytes   (entering[261:256]),
    .lk_ctrl      (lk_ctrl),
    .lk_data      (lk_data),
    .lk_count     (lk_count),
    .lk_pend      (lk_pend),
    .more         (more),
    .finish       (finish),
    .later_pass   (later_pass),
    .pass_chunk   (pass_chunk),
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

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      if (advance_down) begin
        word_valid <= stage_valid[4];
      end
      if (finish) begin
        end_valid <= 1'b1;
      end
    end
  end

  l7p_gated_register #(
    .WIDTH (WORD_W + $bits(word_table_t) + $bits(pieces_t))
  ) word_register (
    .clk     (clk),
    .enable  (leave_four),
    .scan_en (scan_en),
    .d       ({stage_word[4], table_4, looked_up}),
    .q       ({word_5, table_5, pieces_5})
  );

  // a later pass follows a region end at lane 30 at the latest and never opens the first line's
  // value, so the outcomes after lane 31 and those two region entries are not kept
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      later_next.chunk_restart[lane] = lane < 31 ? table_5.restart[lane][1] : '0;
    end
    later_next.message = message_next;
    later_next.regions = table_5.regions;
    later_next.regions[RG_ZERO] = '0;
    later_next.regions[RG_COLON] = '0;
    later_next.tails = table_5.tails;
  end

  l7p_gated_register #(
    .WIDTH ($bits(later_t))
  ) later_register (
    .clk     (clk),
    .enable  (first_pass),
    .scan_en (scan_en),
    .d       (later_next),
    .q       (later)
  );

  always_ff @(posedge clk) begin
    if (finish) begin
      end_flow <= flow;
    end
  end

  // every pass writes its end state, so that the write enable comes from registers; the last
  // pass's write is the word's final state
  assign wr_valid_hdr = run;
  assign wr_flow_hdr = flow;
  assign wr_data_hdr = P_HDR_W'({end_data.name_code, end_data.digit_code, end_data.http_code, end_data.status_code,
                                 end_data.start_line, end_data.chunked, end_data.length_set, end_ctrl});
  assign wr_valid_len = run;
  assign wr_flow_len = flow;
  assign wr_data_len = P_LEN_W'({end_pend, end_count});

  // word facts beside stage 5, registered with the pass start for stage 6
  l7p_front_lanes_pkg::facts_t facts;
  l7p_front_lanes_pkg::facts_t facts_6;
  l7p_front_lanes_pkg::piece_t piece;
  l7p_front_lanes_pkg::piece_t piece_6;

  l7p_front_lanes_facts facts_unit (
    .data        (data),
    .bytes       (bytes),
    .later_pass  (later_pass),
    .pass_chunk  (pass_chunk),
    .pass_first  (pass_first),
    .start_ctrl  (start_ctrl),
    .start_data  (start_data),
    .start_count (start_count),
    .facts       (facts)
  );

  l7p_front_lanes_start start_unit (
    .bytes       (bytes),
    .facts       (facts),
    .later_pass  (later_pass),
    .start_ctrl  (start_ctrl),
    .start_data  (start_data),
    .start_count (start_count),
    .start_pend  (start_pend),
    .piece       (piece)
  );

  // parser state of the pass start, for the extractor's first lanes
  function automatic logic [3:0] start_state(logic later, logic chunk, logic [4:0] ctrl);
    logic [3:0] result;
    if (later) begin
      result = chunk ? ST_CDATA_CR : ST_MSG;
    end else if (ctrl >= 5'(C_HEADER0)) begin
      case ((ctrl - 5'(C_HEADER0)) % 5)
        5'(L_NAME): result = ST_NAME;
        5'(L_VALUE): result = ST_VALUE;
        5'(L_LINE_CR): result = ST_LINE_CR;
        5'(L_LINE_END): result = ST_LINE_END;
        default: result = ST_EMPTY_CR;
      endcase
    end else begin
      case (ctrl)
        5'(C_MSG): result = ST_MSG;
        5'(C_START): result = ST_START;
        5'(C_BODY): result = ST_BODY;
        5'(C_UNTIL_CLOSE): result = ST_UNTIL_CLOSE;
        5'(C_CSIZE): result = ST_CSIZE;
        5'(C_CEXT): result = ST_CEXT;
        5'(C_CSIZE_CR): result = ST_CSIZE_CR;
        5'(C_CDATA): result = ST_CDATA;
        5'(C_CDATA_CR): result = ST_CDATA_CR;
        5'(C_CDATA_LF): result = ST_CDATA_LF;
        default: result = ST_ERROR;
      endcase
    end
    return result;
  endfunction

  logic [31:0] lanes;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lanes[i] = 5'(i) >= pass_first && 5'(i) <= pass_last && 6'(i) < bytes;
    end
  end

  assign pass_start = '{flow: flow, first: !later_pass, final_pass: !more, last: last, bytes: bytes,
                        pass_first: pass_first, pass_last: pass_last, lanes: lanes, data: data,
                        st_in: start_state(later_pass, pass_chunk, start_ctrl)};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else if (!seg_hold) begin
      seg_valid <= later_pass || word_valid;
    end
  end

  l7p_gated_register #(
    .WIDTH ($bits(pass_start_t) + $bits(l7p_front_lanes_pkg::facts_t) + $bits(l7p_front_lanes_pkg::piece_t))
  ) lane_register (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .d       ({pass_start, facts, piece}),
    .q       ({pass_6, facts_6, piece_6})
  );

  // stage 6, state code and event of every lane
  l7p_front_lanes lane_stage (
    .bytes       (pass_6.bytes),
    .facts       (facts_6),
    .piece       (piece_6),
    .pass_first  (pass_6.pass_first),
    .pass_last   (pass_6.pass_last),
    .word_last   (pass_6.last),
    .final_pass  (pass_6.final_pass),
    .out_st      (seg_st),
    .out_ev      (seg_ev),
    .out_type    (seg_ev_type),
    .out_flags   (seg_ev_flags),
    .out_pend    (seg_ev_pend),
    .conn_ev     (seg_conn_ev),
    .conn_type   (seg_conn_type),
    .conn_flags  (seg_conn_flags),
    .conn_pend   (seg_conn_pend),
    .event_count (seg_nev)
  );

  assign seg_flow = pass_6.flow;
  assign seg_first = pass_6.first;
  assign seg_last = pass_6.final_pass;
  assign seg_conn_end = pass_6.last && pass_6.final_pass;
  assign seg_nbytes = pass_6.bytes;
  assign seg_lanes = pass_6.lanes;
  assign seg_data = pass_6.data;
  assign seg_st_in = pass_6.st_in;

endmodule
