module parse_tb;
  import l7p_pkg::*;

  localparam int SLOTS = 6;
  localparam int RING = 8192;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst;
  logic               ctrl_enable;
  logic [255:0]       s_axis_tdata;
  logic [31:0]        s_axis_tkeep;
  logic               s_axis_tlast;
  logic [8:0]         s_axis_tuser;
  logic               s_axis_tvalid;
  logic               ready;
  logic               word_accepted;
  logic               df_wr_valid;
  logic [255:0]       df_wr_data;
  logic [5:0]         df_wr_bytes;
  logic               df_wr_last;
  logic [8:0]         df_wr_flow;
  logic [6:0]         df_free_count;
  logic               s1_valid;
  logic [8:0]         s1_flow;
  logic               s1_advance;
  logic               s1_hold;
  logic [8:0]         lk_flow_hdr;
  logic [STATE_W-1:0] lk_state_hdr;
  logic [8:0]         lk_flow_len;
  logic [STATE_W-1:0] lk_state_len;
  logic               wr_valid_hdr;
  logic [8:0]         wr_flow_hdr;
  logic [P_HDR_W-1:0] wr_data_hdr;
  logic               wr_valid_len;
  logic [8:0]         wr_flow_len;
  logic [P_LEN_W-1:0] wr_data_len;
  logic               seg_valid;
  logic [8:0]         seg_flow;
  logic               seg_first;
  logic               seg_last;
  logic               seg_conn_end;
  logic [5:0]         seg_nbytes;
  logic [31:0]        seg_lanes;
  logic [255:0]       seg_data;
  logic [3:0]         seg_st_in;
  logic [127:0]       seg_st;
  logic [31:0]        seg_ev;
  logic [127:0]       seg_ev_type;
  logic [127:0]       seg_ev_flags;
  logic [31:0]        seg_ev_pend;
  logic               seg_conn_ev;
  logic [3:0]         seg_conn_type;
  logic [3:0]         seg_conn_flags;
  logic               seg_conn_pend;
  logic [3:0]         seg_nev;
  logic               seg_hold;

  l7p_parse dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .ctrl_enable    (ctrl_enable),
    .bist_mode      (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .ready          (ready),
    .word_accepted  (word_accepted),
    .df_wr_valid    (df_wr_valid),
    .df_wr_data     (df_wr_data),
    .df_wr_bytes    (df_wr_bytes),
    .df_wr_last     (df_wr_last),
    .df_wr_flow     (df_wr_flow),
    .df_free_count  (df_free_count),
    .s1_valid       (s1_valid),
    .s1_flow        (s1_flow),
    .s1_advance     (s1_advance),
    .s1_hold        (s1_hold),
    .lk_flow_hdr    (lk_flow_hdr),
    .lk_state_hdr   (lk_state_hdr),
    .lk_flow_len    (lk_flow_len),
    .lk_state_len   (lk_state_len),
    .wr_valid_hdr   (wr_valid_hdr),
    .wr_flow_hdr    (wr_flow_hdr),
    .wr_data_hdr    (wr_data_hdr),
    .wr_valid_len   (wr_valid_len),
    .wr_flow_len    (wr_flow_len),
    .wr_data_len    (wr_data_len),
    .seg_valid      (seg_valid),
    .seg_flow       (seg_flow),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_conn_end   (seg_conn_end),
    .seg_nbytes     (seg_nbytes),
    .seg_lanes      (seg_lanes),
    .seg_data       (seg_data),
    .seg_st_in      (seg_st_in),
    .seg_st         (seg_st),
    .seg_ev         (seg_ev),
    .seg_ev_type    (seg_ev_type),
    .seg_ev_flags   (seg_ev_flags),
    .seg_ev_pend    (seg_ev_pend),
    .seg_conn_ev    (seg_conn_ev),
    .seg_conn_type  (seg_conn_type),
    .seg_conn_flags (seg_conn_flags),
    .seg_conn_pend  (seg_conn_pend),
    .seg_nev        (seg_nev),
    .seg_hold       (seg_hold)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // context store: a lookup sees every write of an earlier edge
  logic [P_HDR_W-1:0] store_hdr [512];
  logic [P_LEN_W-1:0] store_len [512];

  initial begin
    for (int f = 0; f < 512; f++) begin
      store_hdr[f] = '0;
      store_len[f] = '0;
    end
  end

  always_comb begin
    lk_state_hdr = '0;
    lk_state_hdr[P_HDR_LO +: P_HDR_W] = store_hdr[lk_flow_hdr];
    lk_state_len = '0;
    lk_state_len[P_LEN_LO +: P_LEN_W] = store_len[lk_flow_len];
  end

  always @(posedge clk) begin
    if (!rst && wr_valid_hdr) begin
      store_hdr[wr_flow_hdr] <= wr_data_hdr;
    end
    if (!rst && wr_valid_len) begin
      store_len[wr_flow_len] <= wr_data_len;
    end
  end

  // holds, each from a register
  int  hold_one_pct = 0;
  int  hold_seg_pct = 0;
  bit  force_hold = 0;
  int  drain_pct = 100;
  logic hold_one_q;

  always @(posedge clk) begin
    hold_one_q <= ($urandom % 100) < hold_one_pct;
    seg_hold <= !rst && (force_hold || ($urandom % 100) < hold_seg_pct);
  end

  assign s1_hold = s1_valid && hold_one_q;

  always @(posedge clk) begin
    if (s1_advance && s1_hold) begin
      fail("stage 1 advanced while held");
    end
  end

  // payload fifo with a registered free count
  int fifo_used = 0;

  always @(posedge clk) begin
    int used;
    used = fifo_used + int'(df_wr_valid);
    if (used > 64) begin
      fail("payload fifo overflow");
    end
    if (used > 0 && ($urandom % 100) < drain_pct) begin
      used--;
    end
    fifo_used <= used;
    df_free_count <= 7'(64 - used);
  end

  // reference model, one flow at a time, byte by byte
  int     m_st [512];
  bit     m_section [512];
  bit     m_start_line [512];
  int     m_pend_type [512];
  byte    m_start [512][5];
  int     m_start_len [512];
  bit     m_space [512];
  byte    m_status [512][3];
  int     m_status_len [512];
  bit     m_cl_seen [512];
  longint m_cl [512];
  bit     m_chunked [512];
  byte    m_name [512][20];
  int     m_name_len [512];
  bit     m_cl_line [512];
  int     m_cl_phase [512];
  int     m_cl_digits [512];
  longint m_size [512];
  int     m_size_digits [512];
  longint m_count [512];

  function automatic void m_reset(int f);
    m_st[f] = 0;
    m_section[f] = 0;
    m_start_line[f] = 0;
    m_pend_type[f] = 0;
    m_start_len[f] = 0;
    m_space[f] = 0;
    m_status_len[f] = 0;
    m_cl_seen[f] = 0;
    m_cl[f] = 0;
    m_chunked[f] = 0;
    m_name_len[f] = 0;
    m_cl_line[f] = 0;
    m_cl_phase[f] = 0;
    m_cl_digits[f] = 0;
    m_size[f] = 0;
    m_size_digits[f] = 0;
    m_count[f] = 0;
  endfunction

  function automatic bit m_response(int f);
    return m_start_len[f] >= 5 && m_start[f][0] == "H" && m_start[f][1] == "T" && m_start[f][2] == "T" &&
           m_start[f][3] == "P" && m_start[f][4] == "/";
  endfunction

  function automatic bit m_nobody(int f);
    bit one;
    bit two;
    if (!m_response(f) || m_status_len[f] == 0) begin
      return 0;
    end
    one = m_status[f][0] == "1";
    two = m_status_len[f] == 3 && (m_status[f][0] == "2" || m_status[f][0] == "3") && m_status[f][1] == "0" &&
          m_status[f][2] == "4";
    return one || two;
  endfunction

  function automatic bit m_name_is(int f, string name);
    if (m_name_len[f] != name.len()) begin
      return 0;
    end
    for (int i = 0; i < name.len(); i++) begin
      if (m_name[f][i] != name[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int m_open_type(int f);
    int line;
    int start;
    start = m_response(f) ? 2 : 1;
    line = m_section[f] ? 4 : 3;
    case (m_st[f])
      0: return 1;
      1: return start;
      2, 3: return line;
      4: return m_start_line[f] ? start : line;
      7, 8: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic byte lower(byte b);
    return (b >= "A" && b <= "Z") ? b + 8'h20 : b;
  endfunction

  function automatic int hex_value(byte b);
    if (b >= "0" && b <= "9") return b - "0";
    if (lower(b) >= "a" && lower(b) <= "f") return lower(b) - "a" + 10;
    return -1;
  endfunction

  function automatic void m_step(int f, byte b, output bit ev, output int ty, output int fl, output bit pend,
                                 output bit region_end);
    bit cr;
    bit lf;
    bit colon;
    bit ws;
    bit err;
    int s;
    cr = b == 8'h0d;
    lf = b == 8'h0a;
    colon = b == 8'h3a;
    ws = b == 8'h20 || b == 8'h09;
    err = 0;
    ev = 0;
    ty = 0;
    fl = 0;
    pend = 0;
    region_end = 0;
    s = m_st[f];
    if (s == 0) begin
      m_reset(f);
    end
    case (s)
      0: begin
        if (cr || lf || ws) err = 1;
        else begin
          m_st[f] = 1;
          m_start_line[f] = 1;
          m_start[f][0] = b;
          m_start_len[f] = 1;
        end
      end
      1: begin
        if (cr) m_st[f] = 4;
        else if (lf) err = 1;
        else begin
          if (m_start_len[f] < 5) begin
            m_start[f][m_start_len[f]] = b;
            m_start_len[f]++;
          end
          if (!m_space[f]) m_space[f] = b == 8'h20;
          else if (m_status_len[f] < 3) begin
            m_status[f][m_status_len[f]] = b;
            m_status_len[f]++;
          end
        end
      end
      2: begin
        if (colon) begin
          m_st[f] = 3;
          if (!m_section[f] && m_name_is(f, "content-length")) begin
            if (m_cl_seen[f]) err = 1;
            m_cl_seen[f] = 1;
            m_cl_line[f] = 1;
            m_cl_phase[f] = 0;
            m_cl_digits[f] = 0;
            m_cl[f] = 0;
          end
          if (!m_section[f] && m_name_is(f, "transfer-encoding")) m_chunked[f] = 1;
        end else if (cr || lf || ws) err = 1;
        else if (m_name_len[f] < 20) begin
          m_name[f][m_name_len[f]] = lower(b);
          m_name_len[f]++;
        end
      end
      3: begin
        if (!m_cl_line[f]) begin
          if (cr) m_st[f] = 4;
          else if (lf) err = 1;
        end else if (b >= "0" && b <= "9") begin
          if (m_cl_phase[f] == 2 || m_cl_digits[f] == 10) err = 1;
          else begin
            m_cl[f] = m_cl[f] * 10 + longint'(b - "0");
            m_cl_digits[f]++;
            m_cl_phase[f] = 1;
          end
        end else if (ws) begin
          if (m_cl_phase[f] == 1) m_cl_phase[f] = 2;
        end else if (cr && m_cl_digits[f] > 0) m_st[f] = 4;
        else err = 1;
      end
      4: begin
        if (lf) begin
          if (m_start_line[f]) m_pend_type[f] = m_response(f) ? 2 : 1;
          else m_pend_type[f] = m_section[f] ? 4 : 3;
          m_start_line[f] = 0;
          m_cl_line[f] = 0;
          m_st[f] = 5;
        end else err = 1;
      end
      5: begin
        if (cr) m_st[f] = 6;
        else if (lf || colon || ws) err = 1;
        else begin
          ev = 1;
          pend = 1;
          ty = m_pend_type[f];
          m_st[f] = 2;
          m_name[f][0] = lower(b);
          m_name_len[f] = 1;
        end
      end
      6: begin
        if (lf) begin
          ev = 1;
          pend = 1;
          ty = m_pend_type[f];
          if (m_section[f]) begin
            fl = 2;
            m_st[f] = 0;
          end else if (m_nobody(f)) begin
            fl = 3;
            m_st[f] = 0;
          end else if (m_chunked[f]) begin
            fl = 1;
            m_st[f] = 9;
            m_size[f] = 0;
            m_size_digits[f] = 0;
          end else if (m_cl_seen[f] && m_cl[f] > 0) begin
            fl = 1;
            m_st[f] = 7;
            m_count[f] = m_cl[f];
          end else if (m_cl_seen[f] || !m_response(f)) begin
            fl = 3;
            m_st[f] = 0;
          end else begin
            fl = 1;
            m_st[f] = 8;
          end
        end else err = 1;
      end
      7: begin
        m_count[f]--;
        if (m_count[f] == 0) begin
          ev = 1;
          ty = 5;
          fl = 2;
          m_st[f] = 0;
          region_end = 1;
        end
      end
      9: begin
        if (hex_value(b) >= 0) begin
          if (m_size_digits[f] == 8) err = 1;
          else begin
            m_size[f] = m_size[f] * 16 + longint'(hex_value(b));
            m_size_digits[f]++;
          end
        end else if ((b == 8'h3b || ws) && m_size_digits[f] > 0) m_st[f] = 10;
        else if (cr && m_size_digits[f] > 0) m_st[f] = 11;
        else err = 1;
      end
      10: begin
        if (cr) m_st[f] = 11;
        else if (lf) err = 1;
      end
      11: begin
        if (!lf) err = 1;
        else if (m_size[f] > 0) begin
          m_st[f] = 12;
          m_count[f] = m_size[f];
        end else begin
          m_pend_type[f] = 6;
          m_section[f] = 1;
          m_st[f] = 5;
        end
      end
      12: begin
        m_count[f]--;
        if (m_count[f] == 0) begin
          m_st[f] = 13;
          region_end = 1;
        end
      end
      13: begin
        if (cr) m_st[f] = 14;
        else err = 1;
      end
      14: begin
        if (lf) begin
          ev = 1;
          ty = 6;
          m_st[f] = 9;
          m_size[f] = 0;
          m_size_digits[f] = 0;
        end else err = 1;
      end
      default: begin
      end
    endcase
    if (err) begin
      ev = 1;
      fl = 4;
      if (s == 5 || s == 6) begin
        pend = 1;
        ty = m_pend_type[f];
      end else begin
        pend = 0;
        m_st[f] = s;
        ty = m_open_type(f);
      end
      m_st[f] = 15;
    end
  endfunction

  function automatic void m_conn(int f, output bit ev, output int ty, output int fl, output bit pend);
    ev = 1;
    pend = 0;
    ty = m_open_type(f);
    fl = 8 + 4;
    case (m_st[f])
      0, 15: ev = 0;
      5: begin
        ty = m_pend_type[f];
        fl = 8;
        pend = 1;
      end
      6: begin
        ty = m_pend_type[f];
        pend = 1;
      end
      8: begin
        ty = 5;
        fl = 8 + 2;
      end
      default: begin
      end
    endcase
    m_reset(f);
  endfunction

  // expected results, one ring entry per accepted word
  int           x_flow [RING];
  int           x_bytes [RING];
  bit           x_last [RING];
  logic [255:0] x_data [RING];
  int           x_st [RING][33];
  bit [31:0]    x_ev [RING];
  int           x_type [RING][32];
  int           x_flags [RING][32];
  bit [31:0]    x_pend [RING];
  bit [31:0]    x_rend [RING];
  bit           x_conn_ev [RING];
  int           x_conn_type [RING];
  int           x_conn_flags [RING];
  bit           x_conn_pend [RING];
  int           x_write = 0;
  int           x_read = 0;
  int           x_lane = 0;
  int           payload_read = 0;
  longint       region_ends = 0;
  int           words_checked = 0;
  int           segments_checked = 0;
  int           events_checked = 0;
  int           dump = 0;

  function automatic void expect_word(int f, logic [255:0] data, int n, bit last);
    int k;
    bit ev;
    int ty;
    int fl;
    bit pend;
    bit rend;
    k = x_write % RING;
    x_flow[k] = f;
    x_bytes[k] = n;
    x_last[k] = last;
    x_data[k] = data;
    x_ev[k] = '0;
    x_pend[k] = '0;
    x_rend[k] = '0;
    x_st[k][0] = m_st[f];
    for (int i = 0; i < 32; i++) begin
      x_type[k][i] = 0;
      x_flags[k][i] = 0;
      if (i < n) begin
        m_step(f, data[8*i +: 8], ev, ty, fl, pend, rend);
        x_ev[k][i] = ev;
        x_type[k][i] = ty;
        x_flags[k][i] = fl;
        x_pend[k][i] = pend;
        x_rend[k][i] = rend;
        region_ends += longint'(rend);
      end
      x_st[k][i+1] = m_st[f];
    end
    x_conn_ev[k] = 0;
    x_conn_type[k] = 0;
    x_conn_flags[k] = 0;
    x_conn_pend[k] = 0;
    if (last) begin
      m_conn(f, ev, ty, fl, pend);
      x_conn_ev[k] = ev;
      x_conn_type[k] = ty;
      x_conn_flags[k] = fl;
      x_conn_pend[k] = pend;
    end
    if (dump > 0) begin
      string text;
      text = "";
      for (int i = 0; i < n; i++) text = {text, $sformatf("%02x", data[8*i +: 8])};
      $display("word flow %0d n %0d last %0d st %0d->%0d events %08x: %s", f, n, last, x_st[k][0], x_st[k][n], x_ev[k], text);
      dump--;
    end
    x_write++;
  endfunction

  // segment check against the model, lane by lane
  always @(posedge clk) begin
    if (!rst && seg_valid && !seg_hold) begin
      int k;
      int lo;
      int hi;
      int n;
      int count;
      k = x_read % RING;
      n = x_bytes[k];
      segments_checked++;
      if (x_read >= x_write) begin
        fail("segment without an accepted word");
      end else begin
        lo = -1;
        hi = -1;
        for (int i = 0; i < 32; i++) begin
          if (seg_lanes[i]) begin
            if (lo < 0) lo = i;
            if (hi >= 0 && hi != i - 1) fail("segment lanes not contiguous");
            hi = i;
          end
        end
        if (seg_flow != 9'(x_flow[k])) fail($sformatf("segment flow %0d, expected %0d", seg_flow, x_flow[k]));
        if (seg_nbytes != 6'(n)) fail("segment byte count");
        if (seg_first != (x_lane == 0)) fail("seg_first");
        for (int i = 0; i < n; i++) begin
          if (seg_data[8*i +: 8] != x_data[k][8*i +: 8]) fail("segment data");
        end
        if (n == 0) begin
          if (seg_lanes != 0) fail("lanes in an empty word");
          if (!seg_last) fail("empty word not last");
          if (seg_st_in != 4'(x_st[k][0])) fail("st_in of an empty word");
          hi = -1;
        end else begin
          if (lo != x_lane) fail($sformatf("segment starts at lane %0d, expected %0d", lo, x_lane));
          if (seg_st_in != 4'(x_st[k][lo < 0 ? 0 : lo])) begin
            fail($sformatf("seg_st_in %0d, expected %0d", seg_st_in, x_st[k][lo < 0 ? 0 : lo]));
          end
          if (seg_last && hi != n - 1) fail("last segment does not reach the last lane");
          if (!seg_last && (hi < 0 || hi >= n - 1 || !x_rend[k][hi])) fail("segment ends where no region ends");
        end
        count = 0;
        for (int i = 0; i < 32; i++) begin
          if (seg_lanes[i]) begin
            if (seg_st[4*i +: 4] != 4'(x_st[k][i+1])) begin
              fail($sformatf("flow %0d word %0d lane %0d state %0d, expected %0d", x_flow[k], x_read, i,
                             seg_st[4*i +: 4], x_st[k][i+1]));
            end
            if (seg_ev[i] != x_ev[k][i]) begin
              fail($sformatf("flow %0d word %0d lane %0d event %0d, expected %0d", x_flow[k], x_read, i, seg_ev[i],
                             x_ev[k][i]));
            end else if (seg_ev[i]) begin
              events_checked++;
              count++;
              if (seg_ev_type[4*i +: 4] != 4'(x_type[k][i]) || seg_ev_flags[4*i +: 4] != 4'(x_flags[k][i]) ||
                  seg_ev_pend[i] != x_pend[k][i]) begin
                fail($sformatf("flow %0d word %0d lane %0d event %0d/%0h/%0d, expected %0d/%0h/%0d", x_flow[k],
                               x_read, i, seg_ev_type[4*i +: 4], seg_ev_flags[4*i +: 4], seg_ev_pend[i],
                               x_type[k][i], x_flags[k][i], x_pend[k][i]));
              end
            end
          end else if (seg_ev[i]) begin
            fail("event outside the segment's lanes");
          end
        end
        if (seg_last) begin
          if (seg_conn_end != x_last[k]) fail("seg_conn_end");
          if (seg_conn_ev != x_conn_ev[k]) begin
            fail($sformatf("flow %0d word %0d connection event %0d, expected %0d", x_flow[k], x_read, seg_conn_ev,
                           x_conn_ev[k]));
          end else if (seg_conn_ev) begin
            events_checked++;
            count++;
            if (seg_conn_type != 4'(x_conn_type[k]) || seg_conn_flags != 4'(x_conn_flags[k]) ||
                seg_conn_pend != x_conn_pend[k]) begin
              fail($sformatf("flow %0d connection end %0d/%0h/%0d, expected %0d/%0h/%0d", x_flow[k], seg_conn_type,
                             seg_conn_flags, seg_conn_pend, x_conn_type[k], x_conn_flags[k], x_conn_pend[k]));
            end
          end
          x_read++;
          x_lane = 0;
          words_checked++;
        end else begin
          if (seg_conn_ev) fail("connection event before the last segment");
          x_lane = hi + 1;
        end
        if (seg_nev != 4'(count)) fail($sformatf("seg_nev %0d, expected %0d", seg_nev, count));
      end
    end
  end

  // payload writes in acceptance order
  always @(posedge clk) begin
    if (!rst && df_wr_valid) begin
      int k;
      k = payload_read % RING;
      if (payload_read >= x_write) begin
        fail("payload write without an accepted word");
      end else if (df_wr_flow != 9'(x_flow[k]) || df_wr_bytes != 6'(x_bytes[k]) || df_wr_last != x_last[k]) begin
        fail("payload write fields");
      end else begin
        for (int i = 0; i < x_bytes[k]; i++) begin
          if (df_wr_data[8*i +: 8] != x_data[k][8*i +: 8]) fail("payload data");
        end
      end
      payload_read++;
    end
  end

  // stimulus: per slot byte streams of generated messages
  string stream [SLOTS];
  int  slot_flow [SLOTS];
  int  last_slot = 0;
  int  same_pct = 30;
  int  last_pct = 4;
  int  full_pct = 70;
  int  idle_pct = 0;
  int  mutate_pct = 6;

  function automatic string pick(string options [$]);
    return options[$urandom % options.size()];
  endfunction

  function automatic string token(int length);
    string text;
    string letters;
    letters = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-._/?=&";
    text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, string'(letters[$urandom % letters.len()])};
    end
    return text;
  endfunction

  function automatic string body_bytes(int length);
    string text;
    byte b;
    text = "";
    for (int i = 0; i < length; i++) begin
      case ($urandom % 10)
        0: b = 8'h0d;
        1: b = 8'h0a;
        2: b = ":";
        3: b = " ";
        default: b = byte'($urandom % 255 + 1);
      endcase
      text = {text, string'(b)};
    end
    return text;
  endfunction

  function automatic string decimal_text(longint value, int width);
    string text;
    text = $sformatf("%0d", value);
    while (text.len() < width) text = {"0", text};
    return text;
  endfunction

  function automatic string hex_text(int value);
    string text;
    text = $urandom % 2 ? $sformatf("%0h", value) : $sformatf("%0H", value);
    if ($urandom % 6 == 0) text = {"0", text};
    return text;
  endfunction

  function automatic string ws_text();
    return pick('{"", "", " ", "  ", "\t", " \t"});
  endfunction

  function automatic string message();
    string text;
    bit response;
    bit chunked;
    int length;
    int headers;
    string status;
    response = $urandom % 2;
    chunked = 0;
    length = -1;
    if (response) begin
      status = pick('{"200", "200", "404", "204", "304", "100", "101", "1", "20", "30", "2040", "199"});
      text = pick('{"HTTP/1.1 ", "HTTP/1.0 ", "HTTP/1.1 ", "HTTX/1.1 ", "HTTP/"});
      text = {text, status, pick('{" OK", "", " Not Found"})};
    end else begin
      text = {pick('{"GET", "POST", "PUT", "HEAD", "X"}), " /", token($urandom % 12), pick('{" HTTP/1.1", "", " HTTP/1.0"})};
    end
    text = {text, "\r\n"};
    headers = $urandom % 6;
    for (int h = 0; h < headers; h++) begin
      case ($urandom % 16)
        0, 1, 5, 6: begin
          length = $urandom % 4 == 0 ? $urandom % 3 : $urandom % 70;
          if ($urandom % 20 == 0) length = 300 + $urandom % 2000;
          text = {text, pick('{"Content-Length", "content-length", "CONTENT-LENGTH", "Content-length"}), ":",
                  ws_text(), decimal_text(length, $urandom % 5 == 0 ? 10 : 0), ws_text(), "\r\n"};
        end
        2, 7: begin
          chunked = 1;
          text = {text, pick('{"Transfer-Encoding", "transfer-encoding", "TRANSFER-ENCODING"}), ": ",
                  pick('{"chunked", "gzip, chunked", ""}), "\r\n"};
        end
        3: begin
          text = {text, pick('{"Content-Lengthx", "Content-Lengt", "Transfer-Encodin", "XContent-Length",
                               "Transfer-Encodingx"}), ": ", token($urandom % 6), "\r\n"};
        end
        4: begin
          text = {text, "Content-Length:", pick('{"", "12345678901", "1 2", "x", " 7x", "\t"}), "\r\n"};
        end
        default: begin
          text = {text, pick('{"Host", "X-A", "a", "Accept", "Cookie"}), ":", ws_text(), token($urandom % 20),
                  "\r\n"};
        end
      endcase
    end
    text = {text, "\r\n"};
    if (chunked) begin
      int chunks;
      chunks = $urandom % 5;
      for (int c = 0; c < chunks; c++) begin
        int size;
        size = $urandom % 3 == 0 ? 1 + $urandom % 4 : 1 + $urandom % 40;
        text = {text, hex_text(size), pick('{"", "", ";a=b", " ", ";"}), "\r\n", body_bytes(size), "\r\n"};
      end
      text = {text, "0\r\n"};
      for (int t = $urandom % 3; t > 0; t--) begin
        text = {text, "X-T:", token($urandom % 8), "\r\n"};
      end
      text = {text, "\r\n"};
    end else if (length > 0) begin
      text = {text, body_bytes(length)};
    end else if (response) begin
      text = {text, body_bytes($urandom % 40)};
    end
    if ($urandom % 100 < mutate_pct) begin
      int at;
      at = $urandom % text.len();
      text[at] = byte'(pick('{"\r", "\n", " ", ":", "x", "\t", "9"}));
    end
    return text;
  endfunction

  function automatic void append(int slot, string text);
    stream[slot] = {stream[slot], text};
  endfunction

  // a word to send: flow, bytes and last
  logic [255:0] word_data;
  logic [31:0]  word_keep;
  int           word_flow;
  int           word_bytes;
  bit           word_last;

  function automatic void make_word(int f, int n, bit last);
    word_flow = f;
    word_bytes = n;
    word_last = last;
    word_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word_keep = $urandom;
    if (n < 32) begin
      word_keep[n] = 1'b0;
    end
    for (int i = 0; i < n; i++) begin
      word_keep[i] = 1'b1;
    end
  endfunction

  function automatic void random_word();
    int slot;
    int n;
    bit last;
    slot = ($urandom % 100 < same_pct) ? last_slot : $urandom % SLOTS;
    last_slot = slot;
    while (stream[slot].len() < 40) begin
      append(slot, message());
    end
    n = ($urandom % 100 < full_pct) ? 32 : $urandom % 33;
    // a flow in error or reading until close waits for its connection end
    case (m_st[slot_flow[slot]])
      15: last = ($urandom % 100) < 40;
      8: last = ($urandom % 100) < 25;
      default: last = ($urandom % 100) < last_pct;
    endcase
    make_word(slot_flow[slot], n, last);
    for (int i = 0; i < n; i++) begin
      word_data[8*i +: 8] = stream[slot][i];
    end
    stream[slot] = stream[slot].substr(n, stream[slot].len() - 1);
    if (last) begin
      stream[slot] = "";
      if ($urandom % 3 == 0) begin
        slot_flow[slot] = new_flow();
      end
    end
  endfunction

  function automatic int new_flow();
    int f;
    bit used;
    do begin
      f = $urandom % 512;
      used = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_flow[s] == f) used = 1;
      end
    end while (used);
    return f;
  endfunction

  // directed words wait in a list ahead of the random ones
  logic [255:0] d_data [$];
  int           d_flow [$];
  int           d_bytes [$];
  bit           d_last [$];
  int           d_gap [$];
  bit           d_hold [$];
  int           gap_next = 0;
  bit           hold_next = 0;

  function automatic void directed(int f, string text, int first, bit end_connection);
    int at;
    int n;
    logic [255:0] data;
    at = 0;
    n = first;
    while (at < text.len()) begin
      if (n > text.len() - at) n = text.len() - at;
      data = '0;
      for (int i = 0; i < n; i++) begin
        data[8*i +: 8] = text[at + i];
      end
      at += n;
      d_data.push_back(data);
      d_flow.push_back(f);
      d_bytes.push_back(n);
      d_last.push_back(end_connection && at >= text.len());
      d_gap.push_back(gap_next);
      d_hold.push_back(hold_next);
      gap_next = 0;
      hold_next = 0;
      n = 32;
    end
  endfunction

  function automatic void directed_cases();
    string header;
    string text;
    string body;
    string next;
    // a body end at every lane, then the next message in the same word
    for (int lane = 0; lane < 32; lane++) begin
      header = "POST /u HTTP/1.1\r\nContent-Length: 40\r\n\r\n";
      body = "";
      for (int i = 0; i < 40; i++) begin
        body = {body, string'(i % 5 == 1 ? 8'h0d : i % 5 == 2 ? 8'h0a : i % 5 == 3 ? ":" : "b")};
      end
      next = "GET / HTTP/1.1\r\nHost: a\r\n\r\nGET /z HTTP/1.1\r\n\r\n";
      text = {header, body, next};
      directed(lane % 3, text, (header.len() + 39 - lane) % 32, 1);
    end
    // four 3-byte chunks in one word
    header = "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n";
    text = {header, "3\r\nabc\r\n3\r\n\r\n:\r\n3\r\na\nc\r\n3\r\nxyz\r\n0\r\n\r\n"};
    directed(5, text, header.len() % 32, 1);
    // a last chunk followed by trailers and another message
    header = "HTTP/1.1 200 OK\r\ntransfer-encoding: chunked\r\nContent-Length: 9\r\n\r\n";
    text = {header, "5;x=1\r\n12345\r\n0\r\nX-T: 1\r\nX-U: 2\r\n\r\nHTTP/1.1 204 No\r\nContent-Length: 4\r\n\r\n",
            "HTTP/1.1 200 OK\r\nContent-Length: 3\r\n\r\nabcHTTP/1.1 101 S\r\n\r\n"};
    directed(6, text, header.len() % 32, 1);
    // small bodies right after the header end, several in a word
    text = "";
    for (int i = 1; i < 6; i++) begin
      text = {text, "P / H\r\nContent-Length:", $sformatf("%0d", i), "\r\n\r\n", body_bytes(i)};
    end
    directed(7, text, 32, 1);
    // until close, errors and split line ends
    text = "HTTP/1.1 200 OK\r\nX: y\r\n\r\nanything\r\n\r\nGET";
    directed(8, text, 17, 1);
    directed(9, "GET / HTTP/1.1\r", 32, 0);
    directed(9, "\nHost: x\r\n\r", 32, 0);
    directed(9, "\nGET / HTTP/1.1\r\n\r\n", 32, 1);
    directed(10, "GET / HTTP/1.1\r\nContent-Length: 1\r\nContent-Length: 1\r\n\r\nx", 32, 1);
    directed(11, "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n123456789\r\n", 32, 1);
    directed(12, "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\nffffffff\r\nab", 32, 1);
    directed(13, "GET / HTTP/1.1\r\nContent-Length: 9999999999\r\n\r\nab", 32, 1);
    directed(14, "GET / HTTP/1.1\r\nContent-Length: 12345678901\r\n\r\n", 32, 1);
  endfunction


  // cases of the review of the input register as the skid, and of the region-end pass
  function automatic void review_cases();
    string chunked;
    string words;
    string text;
    string size_line;
    int    size;
    int    f;
    chunked = "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n";
    // two chunk ends inside the word, so a first pass and two later ones
    words = "3\r\nabc\r\n5\r\nhello\r\nb\r\n0123456789";

    // later passes of one flow with another flow's word behind them at once (I6), laid out two ways
    // (I7), with the same flow behind them at once, and with gaps of one and two cycles
    for (int variant = 0; variant < 5; variant++) begin
      f = 100 + 2 * variant;
      directed(f, chunked, 32, 0);
      directed(f, words, 32, 0);
      if (variant == 0) directed(f + 1, "GET /b HTTP/1.1\r\nHost: b\r\n\r\n", 32, 0);
      if (variant == 1) directed(f + 1, "HEAD /abcdefgh HTTP/1.1\r\nX: y\r\nZ", 32, 0);
      if (variant == 3) gap_next = 1;
      if (variant == 4) gap_next = 2;
      directed(f, "x\r\n0\r\n\r\n", 32, 1);
      if (variant <= 1) directed(f + 1, ": 1\r\n\r\n", 32, 1);
    end

    // a bubble behind the later pass, then another flow's word, with and without a hold (I9)
    for (int variant = 0; variant < 4; variant++) begin
      f = 110 + 2 * variant;
      directed(f, chunked, 32, 0);
      directed(f, words, 32, 0);
      gap_next = 1 + variant % 2;
      hold_next = variant >= 2;
      directed(f + 1, "GET / HTTP/1.1\r\nHost: q\r\n\r\n", 32, 1);
      directed(f, "x\r\n0\r\n\r\n", 32, 1);
    end

    // a word entering in CDATA_LF whose chunk opens and ends at lane 31 (I8)
    directed(120, chunked, 32, 0);
    directed(120, "2\r\nab\r", 32, 0);
    directed(120, {"\n1B\r\n", body_bytes(27)}, 32, 0);
    directed(120, "\r\n0\r\n\r\n", 32, 1);

    // a chunk that opens and ends in one word, its end at every lane from 4 to 31, in full and
    // short words (I8)
    for (int lane = 4; lane < 32; lane++) begin
      for (int shortened = 0; shortened < 2; shortened++) begin
        f = 130 + 2 * (lane - 4) + shortened;
        size = lane - 3;
        size_line = $sformatf("%02x\r\n", size);
        directed(f, chunked, 32, 0);
        text = {size_line, body_bytes(size), "\r\n0\r\n\r\n"};
        directed(f, text, shortened ? lane + 1 : 32, 1);
      end
    end

    // a body whose value is in the counter, ending at lane 31 of the word in which it opens (I8)
    directed(190, "GET / HTTP/1.1\r\nContent-Length: 30\r\n", 32, 0);
    directed(190, {"\r\n", body_bytes(30)}, 32, 0);
    directed(190, "GET / HTTP/1.1\r\n\r\n", 32, 1);
    directed(191, "GET / HTTP/1.1\r\nContent-Length: 29\r\nX: y\r\n", 32, 0);
    directed(191, {"\r\n", body_bytes(29)}, 31, 0);
    directed(191, "GET / HTTP/1.1\r\n\r\n", 32, 1);

    // 40 body bytes left, a 32-byte word, then a 4-byte word with tlast (I11)
    directed(192, "POST / HTTP/1.1\r\nContent-Length: 40\r\n\r\n", 32, 0);
    directed(192, body_bytes(32), 32, 0);
    directed(192, body_bytes(4), 32, 1);
    // the same without tlast, so that the short word's state is seen in the word after it
    directed(193, "POST / HTTP/1.1\r\nContent-Length: 40\r\n\r\n", 32, 0);
    directed(193, body_bytes(32), 32, 0);
    directed(193, body_bytes(4), 32, 0);
    directed(193, {body_bytes(4), "GET / HTTP/1.1\r\n\r\n"}, 32, 1);

    // a start line open across words and ended by tlast, with another flow at once, the same
    // flow at once and a gap behind it (I12)
    for (int variant = 0; variant < 3; variant++) begin
      f = 194 + 2 * variant;
      directed(f, "HTT", 32, 0);
      directed(f, "P/1.1 200 OK", 32, 1);
      if (variant == 2) gap_next = 1;
      directed(variant == 1 ? f : f + 1, "GET / HTTP/1.1\r\n\r\n", 32, 1);
    end

    // a region that the look-ahead ends at every lane from 0 to 30, body and chunk data, with the
    // same flow and another flow behind it at once
    for (int lane = 0; lane < 31; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        f = 200 + 4 * lane + 2 * kind;
        if (kind == 0) begin
          text = $sformatf("POST / HTTP/1.1\r\nContent-Length: %0d\r\n\r\n", 32 + lane + 1);
          directed(f, text, 32, 0);
          directed(f, body_bytes(32), 32, 0);
          directed(f, {body_bytes(lane + 1), "GET /n HTTP/1.1\r\nA: b\r\n\r\nGET /"}, 32, 0);
        end else begin
          directed(f, chunked, 32, 0);
          directed(f, {$sformatf("%02x\r\n", 29 + lane), body_bytes(28)}, 32, 0);
          directed(f, {body_bytes(lane + 1), "\r\n1\r\nz\r\n0\r\n\r\nGET /"}, 32, 0);
        end
        if (lane % 2 == 0) directed(f + 1, "GET / HTTP/1.1\r\n\r\n", 32, 1);
        directed(f, " HTTP/1.1\r\n\r\n", 32, 1);
      end
    end

    // a body that the look-ahead ends at lane 0, then a chunked message whose chunk ends in the same
    // word, so a third pass follows the message outcome that the first pass kept
    for (int variant = 0; variant < 2; variant++) begin
      f = 330 + 2 * variant;
      directed(f, "POST / HTTP/1.1\r\nContent-Length: 33\r\n\r\n", 32, 0);
      directed(f, body_bytes(32), 32, 0);
      directed(f, {"b", "a\r\nTransfer-Encoding:\r\n\r\n1\r\nz\r\n"}, 32, 0);
      if (variant == 1) directed(f + 1, "GET / HTTP/1.1\r\n\r\n", 32, 1);
      directed(f, "0\r\n\r\n", 32, 1);
    end
  endfunction

  // drive a word and wait for it to be accepted
  longint stalls = 0;
  bit     counting = 0;
  int     accepted_words = 0;
  int     latency = -1;
  int     accept_cycle = 0;

  task automatic send();
    s_axis_tdata = word_data;
    s_axis_tkeep = word_keep;
    s_axis_tlast = word_last;
    s_axis_tuser = 9'(word_flow);
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (ready) break;
      if (counting) stalls++;
    end
    accept_cycle = cycle;
    accepted_words++;
    expect_word(word_flow, word_data, word_bytes, word_last);
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((x_read < x_write || payload_read < x_write) && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    #1;
  endtask

  task automatic random_words(int count);
    for (int w = 0; w < count; w++) begin
      random_word();
      send();
      if (idle_pct > 0 && ($urandom % 100) < idle_pct) idle($urandom % 4);
    end
  endtask

  task automatic send_directed();
    int gap;
    bit hold;
    while (d_data.size() > 0) begin
      word_data = d_data.pop_front();
      word_flow = d_flow.pop_front();
      word_bytes = d_bytes.pop_front();
      word_last = d_last.pop_front();
      gap = d_gap.pop_front();
      hold = d_hold.pop_front();
      word_keep = word_bytes == 32 ? '1 : (32'd1 << word_bytes) - 32'd1;
      if (gap > 0) begin
        force_hold = hold;
        idle(gap);
        force_hold = 0;
      end
      send();
    end
    drain();
  endtask

  int seed;
  int random_count;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", random_count)) random_count = 20000;
    if (!$value$plusargs("dump=%d", dump)) dump = 0;
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++) slot_flow[s] = -1;
    for (int s = 0; s < SLOTS; s++) slot_flow[s] = new_flow();
    for (int f = 0; f < 512; f++) m_reset(f);
    rst = 1'b1;
    ctrl_enable = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    // latency of one word into an idle pipeline
    begin
      string text;
      text = "GET / HTTP/1.1\r\nHo:a";
      make_word(20, text.len(), 0);
      for (int i = 0; i < text.len(); i++) word_data[8*i +: 8] = text[i];
    end
    send();
    while (!seg_valid) @(posedge clk);
    latency = cycle - accept_cycle - 1;
    drain();
    $display("latency: output register loaded at edge %0d after acceptance", latency);
    if (latency != 6) fail("latency");

    // directed cases, no holds
    directed_cases();
    send_directed();
    $display("directed: %0d words, %0d segments, %0d events checked", words_checked, segments_checked, events_checked);
    review_cases();
    send_directed();
    $display("review: %0d words, %0d segments, %0d events checked", words_checked, segments_checked, events_checked);

    // random traffic with every hold
    hold_one_pct = 10;
    hold_seg_pct = 15;
    drain_pct = 60;
    idle_pct = 10;
    random_words(random_count / 2);
    drain();
    $display("random with holds: %0d words checked, %0d events", words_checked, events_checked);

    // full rate: no holds, the input always offered
    hold_one_pct = 0;
    hold_seg_pct = 0;
    drain_pct = 100;
    idle_pct = 0;
    same_pct = 50;
    idle(10);
    region_ends = 0;
    stalls = 0;
    counting = 1;
    random_words(random_count / 2);
    counting = 0;
    drain();
    $display("full rate: %0d stall cycles, %0d region ends", stalls, region_ends);
    if (stalls > region_ends) fail($sformatf("%0d cycles lost beyond region ends", stalls - region_ends));

    // stop with ready low when disabled
    ctrl_enable = 1'b0;
    repeat (3) @(posedge clk);
    if (ready) fail("ready while disabled");

    if (x_read != x_write) fail($sformatf("%0d words not resolved", x_write - x_read));
    $display("checked %0d words, %0d segments, %0d events", words_checked, segments_checked, events_checked);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
