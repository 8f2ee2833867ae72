module l7p_parse
  import l7p_pkg::*;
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
  logic keep_full;
  logic advance_down;
  logic advance_up;

  assign advance_down = !keep_full && !seg_hold;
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

  // stage 1, payload write and context allocation
  assign s1_valid = stage_valid[1];
  assign s1_flow = stage_word[1][271:263];
  assign s1_advance = stage_valid[1] && advance_up;
  assign df_wr_valid = s1_advance;
  assign df_wr_data = stage_word[1][255:0];
  assign df_wr_bytes = stage_word[1][261:256];
  assign df_wr_last = stage_word[1][262];
  assign df_wr_flow = stage_word[1][271:263];

  // lookups, with the whole parser state in the length piece
  logic leave_four;

  assign lk_flow_hdr = stage_word[3][271:263];
  assign lk_flow_len = stage_word[4][271:263];
  assign leave_four = stage_valid[4] && advance_down;
  assign wr_valid_hdr = leave_four;
  assign wr_flow_hdr = stage_word[4][271:263];
  assign wr_data_hdr = '0;

  // stage 5 word, with a one-entry skid in front for the holds it decides
  logic              word_valid;
  logic [WORD_W-1:0] word;
  logic [WORD_W-1:0] keep_word;
  logic [P_LEN_W-1:0] keep_piece;
  logic [P_LEN_W-1:0] looked_up;

  assign looked_up = lk_state_len[P_LEN_LO +: P_LEN_W];

  logic [8:0] end_flow;
  logic       end_valid;

  logic [255:0] data;
  logic [5:0]   bytes;
  logic         last;
  logic [8:0]   flow;

  assign data = word[255:0];
  assign bytes = word[261:256];
  assign last = word[262];
  assign flow = word[271:263];

  // the word's table from the reference, until stages 2 to 4 compute it
  l7p_front_pkg::word_table_t table_now;

  always_comb begin
    table_now = front_ref_pkg::build_table(data, int'(bytes));
  end

  // stage 5 control, one pass whenever the output is free
  logic run;
  logic finish;
  logic more;
  logic take;
  logic from_keep;
  logic from_four;
  logic to_keep;
  logic prior_valid;
  logic [8:0] prior_flow;
  logic enter;
  logic enter_same;
  logic [WORD_W-1:0] entering;
  logic [P_LEN_W-1:0] entering_piece;

  assign run = word_valid && !seg_hold;
  assign take = !seg_hold && (!word_valid || !more);
  assign from_keep = take && keep_full;
  assign from_four = take && !keep_full && leave_four;
  assign to_keep = leave_four && !take;
  assign prior_valid = word_valid || end_valid;
  assign prior_flow = word_valid ? flow : end_flow;
  assign enter = from_keep || from_four;
  assign entering = from_keep ? keep_word : stage_word[4];
  assign entering_piece = from_keep ? keep_piece : looked_up;
  assign enter_same = prior_valid && entering[271:263] == prior_flow;

  // the flow's pieces as the cache holds them
  logic [4:0]                 lk_ctrl;
  l7p_front_pkg::line_data_t  lk_data;
  logic [39:0]                lk_count;
  logic [2:0]                 lk_pend;

  always_comb begin
    lk_ctrl = entering_piece[4:0];
    lk_data = '0;
    {lk_data.name_code, lk_data.digit_code, lk_data.http_code, lk_data.status_code, lk_data.start_line,
     lk_data.chunked, lk_data.length_set} = entering_piece[23:5];
    lk_count = entering_piece[63:24];
    lk_pend = entering_piece[66:64];
    if (lk_ctrl inside {5'(l7p_front_pkg::C_CSIZE), 5'(l7p_front_pkg::C_CEXT), 5'(l7p_front_pkg::C_CSIZE_CR)}) begin
      lk_data.small_value = front_ref_pkg::saturate(longint'(lk_count));
    end else if (lk_ctrl == 5'(l7p_front_pkg::C_START) || (lk_ctrl >= 5'(l7p_front_pkg::C_HEADER0) && lk_ctrl < 5'(l7p_front_pkg::C_TRAILER))) begin
      lk_data.small_value = front_ref_pkg::saturate(front_ref_pkg::bcd_value(lk_count));
    end
  end

  logic                      later_pass;
  l7p_front_pkg::pass_out_t [31:0] chunk_restart;
  l7p_front_pkg::pass_out_t  message_next;
  l7p_front_pkg::pass_out_t  message_kept;
  logic [4:0]                pass_first;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      chunk_restart[lane] = table_now.restart[lane][1];
    end
  end

  always_ff @(posedge clk) begin
    if (run && !later_pass) begin
      message_kept <= message_next;
    end
  end
  logic [4:0]                pass_last;
  logic [4:0]                start_ctrl;
  l7p_front_pkg::line_data_t start_data;
  logic [39:0]               start_count;
  logic [2:0]                start_pend;
  logic [4:0]                end_ctrl;
  l7p_front_pkg::line_data_t end_data;
  logic [39:0]               end_count;
  logic [2:0]                end_pend;

  l7p_front_loop loop (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .last        (last),
    .enter       (enter),
    .enter_same  (enter_same),
    .word        (table_now),
    .pass_chunk_restart (chunk_restart),
    .pass_message (message_kept),
    .message_next (message_next),
    .next_bytes  (entering[261:256]),
    .lk_ctrl     (lk_ctrl),
    .lk_data     (lk_data),
    .lk_count    (lk_count),
    .lk_pend     (lk_pend),
    .more        (more),
    .finish      (finish),
    .later_pass  (later_pass),
    .pass_first  (pass_first),
    .pass_last   (pass_last),
    .start_ctrl  (start_ctrl),
    .start_data  (start_data),
    .start_count (start_count),
    .start_pend  (start_pend),
    .end_ctrl    (end_ctrl),
    .end_data    (end_data),
    .end_count   (end_count),
    .end_pend    (end_pend)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      keep_full <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      if (take) begin
        word_valid <= keep_full || leave_four;
      end
      if (from_keep) begin
        keep_full <= 1'b0;
      end else if (to_keep) begin
        keep_full <= 1'b1;
      end
      if (finish) begin
        end_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_keep) begin
      keep_word <= stage_word[4];
      keep_piece <= looked_up;
    end
    if (enter) begin
      word <= entering;
    end
    if (finish) begin
      end_flow <= flow;
    end
  end

  assign wr_valid_len = finish;
  assign wr_flow_len = flow;
  assign wr_data_len = P_LEN_W'({end_pend, end_count, end_data.name_code, end_data.digit_code, end_data.http_code,
                                 end_data.status_code, end_data.start_line, end_data.chunked, end_data.length_set,
                                 end_ctrl});

  // lanes of the pass, walked from its start by the reference until the lane stage selects them
  parse_state_t pass_start;
  parse_state_t walk_end;
  logic [31:0]  lanes;
  logic [127:0] out_st;
  logic [31:0]  out_ev;
  logic [127:0] out_type;
  logic [127:0] out_flags;
  logic [31:0]  out_pend;

  always_comb begin
    parse_state_t st;
    parse_state_t n;
    bit err;
    bit emit;
    bit emit_pend;
    logic [3:0] emit_type;
    logic [3:0] emit_flags;
    if (later_pass) begin
      pass_start = '0;
      if (loop.pass_chunk) begin
        pass_start.st = ST_CDATA_CR;
      end
    end else begin
      pass_start = front_ref_pkg::parser_state(start_ctrl, start_data, start_count, start_pend);
    end
    st = pass_start;
    lanes = '0;
    out_st = '0;
    out_ev = '0;
    out_type = '0;
    out_flags = '0;
    out_pend = '0;
    for (int i = 0; i < 32; i++) begin
      if (i >= int'(pass_first) && i <= int'(pass_last) && i < int'(bytes)) begin
        lanes[i] = 1'b1;
        if (st.st == ST_BODY || st.st == ST_CDATA) begin
          longint v;
          v = front_ref_pkg::region_value(st) - 1;
          if (v == 0) begin
            if (st.st == ST_BODY) begin
              out_ev[i] = 1'b1;
              out_type[4*i +: 4] = T_BODY;
              out_flags[4*i +: 4] = 4'(1 << F_MSG_END);
              st = '0;
            end else begin
              st.st = ST_CDATA_CR;
              st.count = '0;
            end
          end else begin
            st.count = st.st == ST_BODY ? front_ref_pkg::to_bcd(v) : 40'(v);
          end
        end else begin
          front_ref_pkg::step_event(st, data[8*i +: 8], 0, n, err, emit, emit_type, emit_flags, emit_pend);
          st = n;
          out_ev[i] = emit;
          out_type[4*i +: 4] = emit_type;
          out_flags[4*i +: 4] = emit_flags;
          out_pend[i] = emit_pend;
        end
        out_st[4*i +: 4] = st.st;
      end
    end
    walk_end = st;
  end

  // the loop's final state against the walk's
  always_ff @(posedge clk) begin
    if (!rst && finish && !last) begin
      if (front_ref_pkg::ctrl_code(walk_end) != end_ctrl) begin
        $error("loop flow %0d: control %0d, walk %0d (start %0d data %h count %h)", flow, end_ctrl,
                 front_ref_pkg::ctrl_code(walk_end), start_ctrl, start_data, start_count);
      end else if (walk_end.count != end_count && walk_end.st != ST_ERROR && walk_end.st != ST_UNTIL_CLOSE && walk_end.st != ST_MSG) begin
        $error("loop flow %0d: count %h, walk %h (control %0d)", flow, end_count, walk_end.count, end_ctrl);
      end else if (walk_end.st inside {ST_LINE_END, ST_EMPTY_CR} && walk_end.pend_type != end_pend) begin
        $error("loop flow %0d: pending %0d, walk %0d (control %0d, start %0d %h pend %0d, later %0d, first %0d)", flow, end_pend,
                 walk_end.pend_type, end_ctrl, start_ctrl, start_data, start_pend, later_pass, pass_first);
      end else if (data_differs(walk_end, end_data)) begin
        $error("loop flow %0d: data %h, walk %h (control %0d, start %0d %h)", flow, end_data,
                 front_ref_pkg::line_data(walk_end), end_ctrl, start_ctrl, start_data);
      end
    end
  end

  // first-line data that a later byte of the state reads
  function automatic bit data_differs(parse_state_t s, l7p_front_pkg::line_data_t d);
    l7p_front_pkg::line_data_t w;
    w = front_ref_pkg::line_data(s);
    if (s.st inside {ST_CSIZE, ST_CEXT, ST_CSIZE_CR}) begin
      return w.digit_code != d.digit_code || w.small_value != d.small_value;
    end
    if (s.st inside {ST_START, ST_NAME, ST_VALUE, ST_LINE_CR, ST_LINE_END, ST_EMPTY_CR} && !s.section) begin
      return w != d;
    end
    if (s.st inside {ST_NAME, ST_VALUE, ST_LINE_CR, ST_LINE_END, ST_EMPTY_CR}) begin
      return w.name_code != d.name_code || w.digit_code != d.digit_code;
    end
    return 0;
  endfunction

  // connection end after the word's last byte
  logic       conn_ev;
  logic [3:0] conn_type;
  logic [3:0] conn_flags;
  logic       conn_pend;

  always_comb begin
    conn_ev = last && !more;
    conn_type = open_type(walk_end);
    conn_flags = 4'(1 << F_CONN_END) | 4'(1 << F_ERR);
    conn_pend = 1'b0;
    case (walk_end.st)
      ST_MSG, ST_ERROR: begin
        conn_ev = 1'b0;
      end
      ST_LINE_END: begin
        conn_type = {1'b0, walk_end.pend_type};
        conn_flags = 4'(1 << F_CONN_END);
        conn_pend = 1'b1;
      end
      ST_EMPTY_CR: begin
        conn_type = {1'b0, walk_end.pend_type};
        conn_pend = 1'b1;
      end
      ST_UNTIL_CLOSE: begin
        conn_flags = 4'(1 << F_CONN_END) | 4'(1 << F_MSG_END);
      end
      default: begin
      end
    endcase
  end

  logic [3:0] event_count;

  always_comb begin
    event_count = 4'(conn_ev);
    for (int i = 0; i < 32; i++) begin
      event_count = event_count + 4'(out_ev[i]);
    end
  end

  // stage 5 output register
  localparam int SEG_W = 9 + 1 + 1 + 1 + 6 + 32 + 256 + 4 + 128 + 32 + 128 + 128 + 32 + 1 + 4 + 4 + 1 + 4;

  logic [SEG_W-1:0] segment;
  logic [SEG_W-1:0] segment_q;

  assign segment = {flow, !later_pass, !more, last && !more, bytes, lanes, data, pass_start.st,
                    out_st, out_ev, out_type, out_flags, out_pend,
                    conn_ev, conn_type, conn_flags, conn_pend, event_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else if (!seg_hold) begin
      seg_valid <= word_valid;
    end
  end

  l7p_gated_register #(
    .WIDTH (SEG_W)
  ) segment_register (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .d       (segment),
    .q       (segment_q)
  );

  assign {seg_flow, seg_first, seg_last, seg_conn_end, seg_nbytes, seg_lanes, seg_data, seg_st_in,
          seg_st, seg_ev, seg_ev_type, seg_ev_flags, seg_ev_pend,
          seg_conn_ev, seg_conn_type, seg_conn_flags, seg_conn_pend, seg_nev} = segment_q;

endmodule
