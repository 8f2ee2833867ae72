package l7p_model_pkg;

  localparam int FLOWS = 512;
  localparam longint OFFSET_MASK = 64'hF_FFFF;
  localparam longint LENGTH_MAX = 64'hF_FFFF;

  // descriptor types
  localparam bit [3:0] TYPE_REQUEST = 4'd1;
  localparam bit [3:0] TYPE_STATUS = 4'd2;
  localparam bit [3:0] TYPE_HEADER = 4'd3;
  localparam bit [3:0] TYPE_TRAILER = 4'd4;
  localparam bit [3:0] TYPE_BODY = 4'd5;
  localparam bit [3:0] TYPE_CHUNK = 4'd6;

  // descriptor flags
  localparam bit [3:0] FLAG_HDR_END = 4'b0001;
  localparam bit [3:0] FLAG_MSG_END = 4'b0010;
  localparam bit [3:0] FLAG_ERR = 4'b0100;
  localparam bit [3:0] FLAG_CONN_END = 4'b1000;

  typedef enum int {
    MSG, START, NAME, VALUE, LINE_CR, LINE_END, EMPTY_CR, BODY, UNTIL_CLOSE,
    CSIZE, CEXT, CSIZE_CR, CDATA, CDATA_CR, CDATA_LF, ERROR
  } parse_state_e;

  typedef enum int {FIELD_START, FIELD_LINE, FIELD_CHUNK, FIELD_BODY} field_e;

  // an emitted descriptor and the lane of the byte that emitted it (32 for a connection end)
  typedef struct {
    bit [63:0] value;
    int lane;
  } expected_t;

  function automatic bit [7:0] lower_case(bit [7:0] b);
    return (b >= "A" && b <= "Z") ? b + 8'h20 : b;
  endfunction

  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] b);
    bit [15:0] c;
    c = crc ^ {b, 8'h00};
    for (int i = 0; i < 8; i++)
      c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic bit [15:0] crc16_string(string s);
    bit [15:0] c = 16'hFFFF;
    for (int i = 0; i < s.len(); i++)
      c = crc16_byte(c, lower_case(s[i]));
    return c;
  endfunction

  function automatic bit [63:0] descriptor(bit [3:0] kind, bit [3:0] flags, bit [15:0] hash,
                                           longint offset, longint length);
    bit [19:0] length_field;
    length_field = (length > LENGTH_MAX) ? 20'hF_FFFF : 20'(length);
    return {kind, flags, hash, 20'(offset & OFFSET_MASK), length_field};
  endfunction

  function automatic string describe(bit [63:0] d);
    return $sformatf("type %0d flags %b hash %04h offset %0d length %0d",
                     d[63:60], d[59:56], d[55:40], d[39:20], d[19:0]);
  endfunction

  function automatic bit is_ws(bit [7:0] b);
    return b == 8'h20 || b == 8'h09;
  endfunction

  function automatic bit is_hex(bit [7:0] b);
    return (b >= "0" && b <= "9") || (b >= "a" && b <= "f") || (b >= "A" && b <= "F");
  endfunction

  function automatic int hex_value(bit [7:0] b);
    if (b >= "0" && b <= "9") return int'(b) - 48;
    if (b >= "a" && b <= "f") return int'(b) - 87;
    return int'(b) - 55;
  endfunction

  class l7p_flow_parser;
    parse_state_e state;
    bit trailers;
    longint position;
    bit response;
    bit [7:0] status[3];
    int status_bytes;
    bit cl_seen;
    longint cl;
    bit chunked;
    bit pending_valid;
    bit [63:0] pending;
    longint count;

    // open field
    field_e field;
    bit [3:0] line_type;

    // start line
    longint line_bytes;
    bit http_prefix;
    bit space_seen;
    bit [15:0] hash;

    // name and value
    string name;
    bit cl_line;
    bit te_line;
    longint value_first;
    longint value_last;
    int cl_phase;
    int cl_digits;
    longint cl_value;

    // chunks and bodies
    longint chunk_line;
    int chunk_digits;
    longint chunk_size;
    longint data_start;

    expected_t emitted[$];
    int region_ends;
    int chunk_ends;
    int lane;

    function new();
      idle();
    endfunction

    function void idle();
      state = MSG;
      position = 0;
      pending_valid = 0;
      pending = '0;
      count = 0;
      start_message();
    endfunction

    function void start_message();
      trailers = 0;
      response = 0;
      status_bytes = 0;
      cl_seen = 0;
      cl = 0;
      chunked = 0;
      position = 0;
    endfunction

    function bit [3:0] start_type();
      return (line_bytes >= 5 && http_prefix) ? TYPE_STATUS : TYPE_REQUEST;
    endfunction

    function bit [3:0] open_type();
      case (field)
        FIELD_START: return start_type();
        FIELD_LINE: return line_type;
        FIELD_CHUNK: return TYPE_CHUNK;
        default: return TYPE_BODY;
      endcase
    endfunction

    function void emit(bit [63:0] value);
      expected_t entry;
      entry.value = value;
      entry.lane = lane;
      emitted.push_back(entry);
    endfunction

    function void emit_pending(bit [3:0] flags);
      emit({pending[63:60], flags, pending[55:0]});
      pending_valid = 0;
    endfunction

    function void fail_open(bit [3:0] kind);
      emit(descriptor(kind, FLAG_ERR, 16'h0, position, 0));
      state = ERROR;
    endfunction

    function void fail_pending();
      emit_pending(FLAG_ERR);
      state = ERROR;
    endfunction

    function void open_line(bit [7:0] b);
      field = FIELD_LINE;
      line_type = trailers ? TYPE_TRAILER : TYPE_HEADER;
      name = $sformatf("%c", lower_case(b));
      hash = crc16_byte(16'hFFFF, lower_case(b));
      state = NAME;
    endfunction

    function void open_chunk();
      field = FIELD_CHUNK;
      chunk_line = position + 1;
      chunk_digits = 0;
      chunk_size = 0;
      state = CSIZE;
    endfunction

    function void start_byte(bit [7:0] b);
      if (line_bytes < 5) begin
        string prefix = "HTTP/";
        if (b != prefix[int'(line_bytes)]) http_prefix = 0;
      end
      if (!space_seen) begin
        if (b == 8'h20) space_seen = 1;
        else hash = crc16_byte(hash, lower_case(b));
      end else if (status_bytes < 3) begin
        status[status_bytes] = b;
        status_bytes++;
      end
      line_bytes++;
      if (line_bytes == 5) response = http_prefix;
    endfunction

    function bit no_body_status();
      if (!response || status_bytes == 0) return 0;
      if (status[0] == "1") return 1;
      if (status_bytes < 3) return 0;
      return (status[0] == "2" && status[1] == "0" && status[2] == "4") ||
             (status[0] == "3" && status[1] == "0" && status[2] == "4");
    endfunction

    // Content-Length value pattern, returns 1 when b breaks it
    function bit cl_break(bit [7:0] b);
      if (b >= "0" && b <= "9") begin
        if (cl_phase == 2 || cl_digits == 10) return 1;
        cl_phase = 1;
        cl_digits++;
        cl_value = cl_value * 10 + longint'(b) - 48;
        return 0;
      end
      if (is_ws(b)) begin
        if (cl_phase == 1) cl_phase = 2;
        return 0;
      end
      return 1;
    endfunction

    function void header_end();
      if (no_body_status()) begin
        emit_pending(FLAG_HDR_END | FLAG_MSG_END);
        state = MSG;
      end else if (chunked) begin
        emit_pending(FLAG_HDR_END);
        open_chunk();
      end else if (cl_seen && cl > 0) begin
        emit_pending(FLAG_HDR_END);
        count = cl;
        data_start = position + 1;
        field = FIELD_BODY;
        state = BODY;
      end else if (cl_seen || !response) begin
        emit_pending(FLAG_HDR_END | FLAG_MSG_END);
        state = MSG;
      end else begin
        emit_pending(FLAG_HDR_END);
        data_start = position + 1;
        field = FIELD_BODY;
        state = UNTIL_CLOSE;
      end
    endfunction

    function void parse(bit [7:0] b);
      bit cr = b == 8'h0D;
      bit lf = b == 8'h0A;
      bit colon = b == 8'h3A;
      bit ws = is_ws(b);

      if (state == MSG) start_message();

      case (state)
        MSG: begin
          if (cr || lf || ws) begin
            fail_open(TYPE_REQUEST);
          end else begin
            field = FIELD_START;
            line_bytes = 0;
            http_prefix = 1;
            space_seen = 0;
            hash = 16'hFFFF;
            start_byte(b);
            state = START;
          end
        end

        START: begin
          if (cr) state = LINE_CR;
          else if (lf) fail_open(start_type());
          else start_byte(b);
        end

        NAME: begin
          if (colon) begin
            cl_line = !trailers && name == "content-length";
            te_line = !trailers && name == "transfer-encoding";
            value_first = -1;
            value_last = -1;
            cl_phase = 0;
            cl_digits = 0;
            cl_value = 0;
            if (cl_line && cl_seen) fail_open(line_type);
            else state = VALUE;
          end else if (cr || lf || ws) begin
            fail_open(line_type);
          end else begin
            name = $sformatf("%s%c", name, lower_case(b));
            hash = crc16_byte(hash, lower_case(b));
          end
        end

        VALUE: begin
          if (cr) begin
            if (cl_line && cl_digits == 0) fail_open(line_type);
            else begin
              if (value_first < 0) value_first = position;
              state = LINE_CR;
            end
          end else if (lf) begin
            fail_open(line_type);
          end else if (cl_line && cl_break(b)) begin
            fail_open(line_type);
          end else if (!ws) begin
            if (value_first < 0) value_first = position;
            value_last = position;
          end
        end

        LINE_CR: begin
          if (lf) begin
            if (field == FIELD_START) begin
              pending = descriptor(start_type(), 4'h0, hash, 0, line_bytes);
            end else begin
              pending = descriptor(line_type, 4'h0, hash, value_first,
                                   value_last < 0 ? 0 : value_last - value_first + 1);
              if (cl_line) begin
                cl_seen = 1;
                cl = cl_value;
              end
              if (te_line) chunked = 1;
            end
            pending_valid = 1;
            state = LINE_END;
          end else begin
            fail_open(open_type());
          end
        end

        LINE_END: begin
          if (cr) state = EMPTY_CR;
          else if (lf || colon || ws) fail_pending();
          else begin
            emit_pending(4'h0);
            open_line(b);
          end
        end

        EMPTY_CR: begin
          if (!lf) fail_pending();
          else if (!trailers) header_end();
          else begin
            emit_pending(FLAG_MSG_END);
            state = MSG;
          end
        end

        BODY: begin
          count--;
          if (count == 0) begin
            emit(descriptor(TYPE_BODY, FLAG_MSG_END, 16'h0, data_start, cl));
            region_ends++;
            state = MSG;
          end
        end

        UNTIL_CLOSE: ;

        CSIZE: begin
          if (is_hex(b)) begin
            if (chunk_digits == 8) fail_open(TYPE_CHUNK);
            else begin
              chunk_size = chunk_size * 16 + longint'(hex_value(b));
              chunk_digits++;
            end
          end else if ((b == 8'h3B || ws) && chunk_digits > 0) begin
            state = CEXT;
          end else if (cr && chunk_digits > 0) begin
            state = CSIZE_CR;
          end else begin
            fail_open(TYPE_CHUNK);
          end
        end

        CEXT: begin
          if (cr) state = CSIZE_CR;
          else if (lf) fail_open(TYPE_CHUNK);
        end

        CSIZE_CR: begin
          if (!lf) fail_open(TYPE_CHUNK);
          else if (chunk_size > 0) begin
            count = chunk_size;
            data_start = position + 1;
            state = CDATA;
          end else begin
            pending = descriptor(TYPE_CHUNK, 4'h0, 16'h0, chunk_line, 0);
            pending_valid = 1;
            trailers = 1;
            state = LINE_END;
          end
        end

        CDATA: begin
          count--;
          if (count == 0) begin
            region_ends++;
            chunk_ends++;
            state = CDATA_CR;
          end
        end

        CDATA_CR: begin
          if (cr) state = CDATA_LF;
          else fail_open(TYPE_CHUNK);
        end

        CDATA_LF: begin
          if (lf) begin
            emit(descriptor(TYPE_CHUNK, 4'h0, 16'h0, data_start, chunk_size));
            open_chunk();
          end else begin
            fail_open(TYPE_CHUNK);
          end
        end

        default: ;
      endcase

      position++;
    endfunction

    function void connection_end();
      case (state)
        MSG, ERROR: ;
        LINE_END: emit_pending(FLAG_CONN_END);
        EMPTY_CR: emit_pending(FLAG_ERR | FLAG_CONN_END);
        UNTIL_CLOSE:
          emit(descriptor(TYPE_BODY, FLAG_MSG_END | FLAG_CONN_END, 16'h0, data_start,
                          position - data_start));
        default:
          emit(descriptor(open_type(), FLAG_ERR | FLAG_CONN_END, 16'h0, position, 0));
      endcase
      idle();
    endfunction
  endclass

  class l7p_model;
    l7p_flow_parser flows[FLOWS];

    // results of the last word
    expected_t emitted[$];
    int region_ends;
    int chunk_ends;

    function new();
      foreach (flows[i]) flows[i] = new();
    endfunction

    function void reset();
      foreach (flows[i]) flows[i].idle();
    endfunction

    function void word(int flow, bit [255:0] data, int lanes, bit last);
      l7p_flow_parser parser = flows[flow];
      parser.emitted.delete();
      parser.region_ends = 0;
      parser.chunk_ends = 0;
      for (int i = 0; i < lanes; i++) begin
        parser.lane = i;
        parser.parse(data[8*i +: 8]);
      end
      parser.lane = 32;
      if (last) parser.connection_end();
      emitted = parser.emitted;
      region_ends = parser.region_ends;
      chunk_ends = parser.chunk_ends;
    endfunction

    // cycles that the requirements' throughput rule allows for a word, less a flow switch: one
    // for the end of a chunk's data and one for a word that closes more than four fields (a
    // field closes in the word that emits its descriptor)
    function int allowed_cycles();
      return chunk_ends + (emitted.size() > 4 ? 1 : 0);
    endfunction

    // cycles that the design's own events take for a word, less a flow switch: one for the end
    // of each counted region (a chunk's data or a Content-Length body) and one for a word that
    // emits more than the descriptor output's slots
    function int design_cycles(int slots);
      return region_ends + (emitted.size() > slots ? 1 : 0);
    endfunction
  endclass

  function automatic int valid_lanes(bit [31:0] keep);
    int n = 0;
    while (n < 32 && keep[n]) n++;
    return n;
  endfunction

endpackage
