  int next_directed_flow = 1;
  bit traffic_on;
  int traffic_flows[$];

  function automatic int new_flow();
    next_directed_flow += 1 + $urandom_range(2);
    if (next_directed_flow >= 510) next_directed_flow = 1 + $urandom_range(8);
    return next_directed_flow;
  endfunction

  function automatic string repeat_text(string text, int count);
    string result = "";
    repeat (count) result = {result, text};
    return result;
  endfunction

  // a header line that moves the next byte of a stream of the given length to the lane
  function automatic string pad_line(int length, int lane);
    int size = ((lane - length - 9) % 32 + 32) % 32 + 9;
    return {"X-Pad: ", repeat_text("p", size - 9), "\r\n"};
  endfunction

  function automatic string body_with_delimiters(int length);
    string pattern = "a\r\n:b:\r\r\n\n c";
    string result = "";
    while (result.len() < length) result = {result, pattern};
    return result.substr(0, length - 1);
  endfunction

  int traffic_flow;

  function automatic word_t traffic_word(int stay_percent, int gap_percent);
    if (!chance(stay_percent)) traffic_flow = traffic_flows[$urandom_range(traffic_flows.size() - 1)];
    return source_word(traffic_flow, chance(gap_percent) ? $urandom_range(3, 1) : 0);
  endfunction

  task automatic background_traffic(int stay_percent, int gap_percent);
    traffic_flow = traffic_flows[0];
    while (traffic_on) begin
      while (traffic_on && send_queue.size() > 3) @(posedge core_clk);
      if (traffic_on) send(traffic_word(stay_percent, gap_percent));
    end
  endtask

  task automatic start_traffic(int stay_percent = 50, int gap_percent = 5);
    traffic_on = 1;
    fork
      background_traffic(stay_percent, gap_percent);
    join_none
  endtask

  // Stops new words and ends every open connection, so later checks start from idle flows.
  task automatic stop_traffic();
    traffic_on = 0;
    @(posedge core_clk);
    foreach (traffic_flows[i]) begin
      sources[traffic_flows[i]].clear();
      send_end(traffic_flows[i]);
    end
  endtask

  // power virus
  string virus_carry[512];
  bit virus_started[512];

  function automatic string virus_line(int length);
    string names = "abcdefghijklmnopqrstuvwxyz0123456789-_";
    string values = " :;\t,=-/0123456789abcdefXYZ:; ";
    int name_length = $urandom_range(length - 3 < 8 ? length - 3 : 8, 1);
    string line = "";
    for (int i = 0; i < name_length; i++) begin
      int pick = $urandom_range(names.len() - 1);
      line = {line, names.substr(pick, pick)};
    end
    line = {line, ":"};
    for (int i = 0; i < length - 3 - name_length; i++) begin
      int pick = $urandom_range(values.len() - 1);
      line = {line, values.substr(pick, pick)};
    end
    return {line, "\r\n"};
  endfunction

  // Each word starts five header lines, the last running into the next word, so every word
  // emits exactly DESC_SLOTS descriptors. A flow's first word starts with a 15-byte status
  // line that leaves room for five more line starts.
  function automatic word_t virus_word(int flow);
    string text;
    int slack;
    int next_start;
    if (!virus_started[flow]) virus_carry[flow] = "HTTP/1.1 200 \r\n";
    virus_started[flow] = 1;
    text = virus_carry[flow];
    slack = 31 - text.len() - 16;
    for (int i = 0; i < 4; i++) begin
      int extra = $urandom_range(slack);
      slack -= extra;
      text = {text, virus_line(4 + extra)};
    end
    next_start = text.len();
    text = {text, virus_line($urandom_range(32 - next_start + 15, 32 - next_start < 4 ? 4 : 32 - next_start))};
    virus_carry[flow] = text.substr(32, text.len() - 1);
    return make_word(flow, text_data(text), 32, 0);
  endfunction

  task automatic test_virus();
    int evens[$];
    int odds[$];
    pick_flows(evens, 64, 0);
    pick_flows(odds, 64, 1);
    pt_mode = 1;
    data_policy = READY_LOW;
    desc_policy = READY_LOW;
    virus_from = 256;
    virus_to = virus_from + 2048;
    virus_on = 1;
    branches = 2;
    fork
      begin
        for (int i = 0; i < virus_to + 40; i++) begin
          while (send_queue.size() > 3) @(posedge core_clk);
          send(virus_word(i % 2 == 0 ? evens[(i / 2) % 64] : odds[(i / 2) % 64]));
        end
        branches--;
      end
      begin
        wait (words_accepted >= 32);
        data_policy = READY_HIGH;
        desc_policy = READY_HIGH;
        measure_begin();
        wait (words_accepted >= virus_to);
        measure_end();
        branches--;
      end
    join_none
    wait (branches == 0);
    virus_on = 0;
    wait_drained();
    if (virus_cycles != virus_to - virus_from)
      fail($sformatf("virus window held %0d cycles, expected %0d", virus_cycles, virus_to - virus_from));
    $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
    $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
  endtask

  // latency of isolated words
  task automatic latency_case(int flow, string prep, string measured, bit last = 0, int limit = LATENCY_LIMIT);
    if (prep != "") send_text(flow, prep);
    wait_drained();
    wait_core(24);
    latency_armed = 1;
    send(make_word(flow, text_data(measured), measured.len(), last));
    wait_drained();
    if (latency_armed || latency_waiting) fail("an isolated word gave no latency figure");
    else if (latency_last > limit) fail($sformatf("latency of %0d cycles, at most %0d expected", latency_last, limit));
    latency_armed = 0;
    latency_waiting = 0;
  endtask

  task automatic test_latency();
    int flows[$];
    pick_flows(flows, 2, 0);
    pick_flows(traffic_flows, 2, 1);
    flows = {flows, traffic_flows};
    foreach (flows[i]) begin
      int flow = flows[i];
      latency_case(flow, "", "GET /index.htm HTTP/1.1\r\nHost: a");
      latency_case(flow, "", "b\r\nAccept: */*\r\nUser-Agent: x\r\n");
      latency_case(flow, "", "\r\n");
      latency_case(flow, "POST /form HTTP/1.1\r\nContent-Length: 10\r\n\r\n",
                   "0123456789GET / HTTP/1.1\r\nHost:x");
      latency_case(flow, "\r\n\r\nPOST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n",
                   "3\r\nabc\r\n3\r\ndef\r\n3\r\nghi\r\n3\r\njkl\r\n");
      latency_case(flow, "0\r\n\r\nPOST / HTTP/1.1\r\nContent-Length: 1\r\n",
                   {repeat_text("a:\r\n", 7), "\r\nx\n"});
      send_end(flow);
      latency_case(flow, "GET / HTTP/1.1\r\n", "Bad Name: x\r\n");
      send_end(flow);
      latency_case(flow, "GET / HTTP/1.1\r\n", "", 1);
      latency_case(flow, "GET / HTTP/1.1\r\nHost: a\r\n", {repeat_text("a:\r\n", 7), "b"});
      send_end(flow);
      latency_case(flow, "POST / HTTP/1.1\r\nContent-Length: 6\r\n\r\nabcde",
                   "fGET / HTTP/1.1\r\nHost: a\r\n\r\n");

      // one chunk byte left
      latency_case(flow, "POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n5\r\nabcd",
                   "e\r\n0\r\n\r\n");
      $display("latency: chunk end at lane 0, %0d cycles", latency_last);
      latency_case(flow, {"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n28\r\n", body_with_delimiters(39)},
                   "x\r\n0\r\n\r\n");
      latency_case(flow, "POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n5\r\nabcd",
                   "e\r\n0\r\nX: 1\r\n\r\nGET / HTTP/1.1\r\n\r\n");
    end
  endtask

  // directed streams
  task automatic body_end_lanes(int minimum);
    int flow = new_flow();
    string text = "";
    for (int lane = 0; lane < 32; lane++) begin
      for (int length = minimum; length < minimum + 40; length++) begin
        string head = $sformatf("POST /upload HTTP/1.1\r\nHost: a\r\nContent-Length: %0d\r\n\r\n", length);
        if ((text.len() + head.len() + length - 1) % 32 == lane) begin
          text = {text, head, body_with_delimiters(length)};
          break;
        end
      end
    end
    send_text(flow, {text, "GET /next HTTP/1.1\r\nHost: b\r\n\r\n"}, 1);
  endtask

  task automatic chunk_cases();
    int flow = new_flow();
    string head = "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n";
    string text = {head, pad_line(head.len(), 30), "\r\n"};
    text = {text, repeat_text("3\r\nabc\r\n", 4), repeat_text("3\r\n\r\n:\r\n", 4)};
    text = {text, "0\r\nExpires: 0\r\nX-Sum: ab\r\n\r\n"};
    text = {text, "PUT /d HTTP/1.1\r\ntransfer-ENCODING: gzip, chunked\r\n\r\n"};
    text = {text, "0000000a;name=\"v\"\r\n0123456789\r\n1A \r\n", body_with_delimiters(26), "\r\n"};
    text = {text, "1\r\n\n\r\n2\r\n\r\r\n0;end\r\n\r\nGET / HTTP/1.1\r\n\r\n"};
    send_text(flow, text, 1);
  endtask

  task automatic no_body_responses();
    int flow = new_flow();
    string text = "HTTP/1.1 100 Continue\r\nContent-Length: 5\r\n\r\n";
    text = {text, "HTTP/1.1 103 Early Hints\r\nLink: </style.css>; rel=preload\r\n\r\n"};
    text = {text, "HTTP/1.1 204 No Content\r\nContent-Length: 7\r\n\r\n"};
    text = {text, "HTTP/1.1 304 Not Modified\r\nContent-Length: 99\r\nETag: \"x\"\r\n\r\n"};
    text = {text, "HTTP/1.1 200 OK\r\nContent-Length: 3\r\n\r\nabc"};
    text = {text, "HTTP/1.1 205 Reset Content\r\nContent-Length: 0\r\n\r\n"};
    text = {text, "HTTP/1.1 201 Created\r\nContent-Length: 2\r\nTransfer-Encoding: chunked\r\n\r\n2\r\nok\r\n0\r\n\r\n"};
    send_text(flow, text, 1);
  endtask

  task automatic dense_words();
    int flow = new_flow();
    string head = "POST / HTTP/1.1\r\n";
    string text = {head, pad_line(head.len() + 19, 0), "Content-Length: 1\r\n"};
    send_text(flow, {text, repeat_text("a:\r\n", 7), "\r\nx\n"}, 1);
    flow = new_flow();
    head = "GET /eight HTTP/1.1\r\nHost: ab\r\n";
    text = {head, pad_line(head.len(), 0), repeat_text("a:\r\n", 24)};
    text = {text, repeat_text("Ab:c\r\n", 5), "a:\r\n\r\n"};
    send_text(flow, text, 1);
    flow = new_flow();
    head = "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n";
    text = {head, pad_line(head.len() + 2, 0), "\r\n", repeat_text("1\r\nx\r\n", 16)};
    send_text(flow, {text, "0\r\na:\r\nb:\r\nc:\r\n\r\n"}, 1);
  endtask

  // a connection ending in every parser state, then the flow reused
  task automatic connection_ends();
    string chunked = "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n";
    string cases[$] = '{
      "GET / HT", "GET / HTTP/1.1\r", "GET / HTTP/1.1\r\n", "GET / HTTP/1.1\r\nHo",
      "GET / HTTP/1.1\r\nHost: a", "GET / HTTP/1.1\r\nHost: a\r", "GET / HTTP/1.1\r\nHost: a\r\n",
      "GET / HTTP/1.1\r\nHost: a\r\n\r", "GET / HTTP/1.1\r\nHost: a\r\n\r\n",
      "POST / HTTP/1.1\r\nContent-Length: 20\r\n\r\nabc", "HTTP/1.1 200 OK\r\n\r\n",
      "HTTP/1.0 200 OK\r\nServer: x\r\n\r\n<html>\r\n<body>: text</body>\r\n</html>\r\n"};
    string chunk_tails[$] = '{"", "1", "5;a=b", "5\r", "5\r\nab", "2\r\nab", "2\r\nab\r", "0\r\n",
                              "0\r\nExp", "0\r\nExpires: 0\r\n", "0\r\nExpires: 0\r\n\r"};
    foreach (chunk_tails[i]) cases.push_back({chunked, chunk_tails[i]});
    foreach (cases[i]) begin
      int flow = new_flow();
      if (i % 2 == 0) send_text(flow, cases[i], 1);
      else begin
        send_text(flow, cases[i]);
        send_end(flow);
      end
      send_text(flow, "GET /again HTTP/1.1\r\nHost: reused\r\n\r\n");
    end
  endtask

  // every error of the parser, each followed by bytes that the error state ignores
  task automatic error_cases();
    string get = "GET / HTTP/1.1\r\n";
    string post = "POST / HTTP/1.1\r\n";
    string chunked = "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n";
    string cases[$] = '{
      "\r\nGET", "\nGET", " GET", "HTT\n", "GET /\n", "HTTP/1.1 200 OK\n",
      {get, "Ho\r"}, {get, "Ho\n"}, {get, "Ho st: a"}, {get, "Host: a\nb"}, "GET / HTTP/1.1\rX",
      {get, "Host: a\rX"}, {get, "\n"}, {get, ":a"}, {get, " a"}, {get, "Host: a\r\n\rX"},
      {get, "Host: a\r\n\tb"}, {chunked, ";"}, {chunked, " "}, {chunked, "\r"}, {chunked, "g"},
      {chunked, "123456789"}, {chunked, "5;a\n"}, {chunked, "5\rX"}, {chunked, "2\r\nabX"},
      {chunked, "2\r\nab\rX"}, {chunked, "0\r\nExp ires: 0"}, {chunked, "0\r\n a"},
      {chunked, "0\r\nA: 1\r\n\rX"}, {post, "Content-Length: 12345678901\r\n"},
      {post, "Content-Length: 1a\r\n"}, {post, "Content-Length: 1 2\r\n"},
      {post, "Content-Length: \r\n"}, {post, "Content-Length:x\r\n"},
      {post, "Content-Length: 5\r\nHost: a\r\ncontent-length: 5\r\n"}};
    foreach (cases[i]) begin
      int flow = new_flow();
      send_text(flow, {cases[i], "\r\ntrailing bytes: ignored\r\n\r\n"}, 1);
      send_text(flow, "HTTP/1.1 200 OK\r\nContent-Length: 2\r\n\r\nok");
    end
  endtask

  // line ends, digits and region ends split between words
  task automatic split_cases();
    int padding;
    int flow = new_flow();
    string head = "POST /s HTTP/1.1\r\n";
    string text = {head, pad_line(head.len() + 16, 31), "Content-Length: 12\r\n\r\n"};
    text = {text, "0123456789ABGET / HTTP/1.1\r\n"};
    text = {text, pad_line(text.len(), 31), "\r\n"};
    text = {text, "POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n"};
    text = {text, pad_line(text.len() + 2, 31), "\r\n"};
    send_text(flow, {text, "10\r\n", body_with_delimiters(16), "\r\n1\r\nx\r\n0\r\n\r\n"}, 1);

    // chunk-size digits split, with the whole chunk in the second word
    flow = new_flow();
    text = "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n";
    padding = ((31 - text.len() - 6) % 32 + 32) % 32;
    if (padding < 16) padding += 32;
    text = {text, $sformatf("%0x\r\n", padding), body_with_delimiters(padding), "\r\n1"};
    send_text(flow, {text, "4\r\n", body_with_delimiters(20), "\r\n0\r\n\r\n"}, 1);

    flow = new_flow();
    head = "GET /crlf HTTP/1.1";
    text = {head, repeat_text("a", 31 - head.len()), "\r\nHost: a"};
    text = {text, repeat_text("b", 63 - text.len()), "\r\n"};
    text = {text, pad_line(text.len(), 31), "\r\nGET / HTTP/1.1\r\n\r\n"};
    send_text(flow, text, 1);
  endtask

  // short words inside a connection, and empty words that end nothing
  task automatic short_words();
    int flow = new_flow();
    string text = "PUT /p HTTP/1.1\r\nCONTENT-LENGTH:\t0040 \r\nHost: a\r\n\r\n";
    text = {text, body_with_delimiters(40), "GET / HTTP/1.1\r\n\r\n"};
    send_text(flow, text, 0, 5);
    send(make_word(flow, '0, 0, 0));
    send_text(flow, "HEAD / HTTP/1.1\r\n\r\n", 1, 3);
    flow = new_flow();
    text = {"POST /big HTTP/1.1\r\nContent-Length: 5000\r\n\r\n", body_with_delimiters(5000)};
    send_text(flow, {text, "GET / HTTP/1.1\r\n\r\n"}, 1);
  endtask

  // Pads the header block after the head so that the first '|' of the pieces falls between two
  // words. Every later '|' must fall between words as well.
  function automatic string split_text(string head, string pieces);
    string text;
    int first = 0;
    while (first < pieces.len() && pieces[first] != "|") first++;
    text = {head, pad_line(head.len() + first, 0)};
    for (int i = 0; i < pieces.len(); i++) begin
      if (pieces[i] != "|") text = {text, pieces.substr(i, i)};
      else if (text.len() % 32 != 0)
        fail($sformatf("a word split of a directed case falls at lane %0d", text.len() % 32));
    end
    return text;
  endfunction

  // a flow's bytes as whole words, with empty cycles before every word after the first
  task automatic send_spaced(int flow, string text, int gap);
    for (int first = 0; first < text.len(); first += 32) begin
      int lanes = text.len() - first < 32 ? text.len() - first : 32;
      send(make_word(flow, text_data(text, first), lanes, 0, first > 0 ? gap : 0));
    end
  endtask

  // framing facts split between words
  task automatic split_framing_cases();
    string heads[2] = '{"POST /f HTTP/1.1\r\n", "HTTP/1.1 200 OK\r\n"};
    string nexts[2] = '{"GET /next HTTP/1.1\r\nHost: b\r\n\r\n", "HTTP/1.1 200 OK\r\nServer: b\r\n\r\nuntil close"};
    string splits[$] = '{
      "Content-Leng|th: 5\r\n\r\nhello", "C|ontent-Length: 5\r\n\r\nhello", "Content-Length|: 5\r\n\r\nhello",
      "Content-Length: 1|2\r\n\r\nhello world!", "Content-Length: 5\r\n\r|\nhello",
      "Transfer-Enc|oding: chunked\r\n\r\n5\r\nhello\r\n0\r\n\r\n",
      "Transfer-Encoding: chunked\r\n\r|\n5\r\nhello\r\n0\r\n\r\n",
      "Content-Lengt|hs: 5\r\n\r\n", "Ho|st: a\r\n\r\n", "Host: a\r\n\r|\n"};
    foreach (splits[i])
      foreach (heads[h])
        foreach (nexts[n]) send_text(new_flow(), {split_text(heads[h], splits[i]), nexts[n]}, 1);
  endtask

  // second Content-Length line
  task automatic second_length_cases();
    string post = "POST /l HTTP/1.1\r\n";
    string chunked = "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n";
    string cases[$] = '{
      "Content-Length: 5\r\n|X: 1\r\nContent-Length: 5\r\nHost: a|\r\n\r\nhello",
      "Content-Length: 5\r\nHost: a\r\n|Accept: */*\r\ncontent-length: 5\r\n|\r\nhello",
      "CONTENT-LENGTH: 5\r\n|X: 1\r\nContent-length: 9\r\nHost: a|\r\n\r\nhello",
      "Content-Length: 5\r\nContent-Len|gth: 5\r\n\r\nhello",
      "Content-Length: 5\r\nContent-Length|: 5\r\n\r\nhello",
      "Content-Length: 5\r\nContent-Length:| 5\r\n\r\nhello",
      "Content-Length: 5\r\nX: 1\r\nC|ontent-Length: 5\r\n\r\nhello",
      "Content-Len|gth: 5\r\nContent-Length: 5\r\n\r\nhello",
      "Content-Length: |5\r\ncontent-length:5\r\n\r\nhello",
      "Content-Length: 5\r|\nContent-Length: 5\r\n\r\nhello",
      "Content-Length: 5\r\n|Content-Length: 5\r\n\r\nhello"};
    foreach (cases[i]) begin
      int flow = new_flow();
      send_text(flow, split_text(i % 3 == 2 ? "HTTP/1.1 200 OK\r\n" : post, cases[i]), 1);
      send_text(flow, "GET /again HTTP/1.1\r\nHost: reused\r\n\r\n");
    end

    // next message and trailers, no error
    send_text(new_flow(), {split_text(post, "Content-Len|gth: 2\r\n\r\nokPOST / HTTP/1.1\r\nContent-Length: 3\r\n\r\nabc"),
                           "GET / HTTP/1.1\r\n\r\n"}, 1);
    send_text(new_flow(), {split_text(chunked, "\r\n0\r\nContent-Length: 5\r\ncontent-le|ngth: 6\r\n\r\n"),
                           "GET / HTTP/1.1\r\n\r\n"}, 1);
  endtask

  // empty line's CRLF split
  task automatic split_empty_line_cases();
    string get = "GET / HTTP/1.1\r\n";
    string chunked = "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n";
    string next = "GET /next HTTP/1.1\r\nHost: b\r\n\r\n";
    send_text(new_flow(), {split_text(get, "Host: a\r\n\r|\n"), next}, 1);
    send_text(new_flow(), {split_text(get, "\r|\n"), next}, 1);
    send_text(new_flow(), {split_text("HTTP/1.1 204 No Content\r\n", "Server: a\r\n\r|\n"),
                           "HTTP/1.1 200 OK\r\nContent-Length: 2\r\n\r\nok"}, 1);
    send_text(new_flow(), {split_text("HTTP/1.1 200 OK\r\n", "Content-Length: 0\r\n\r|\n"), next}, 1);
    send_text(new_flow(), {split_text(chunked, "\r\n3\r\nabc\r\n0\r\nX: 1\r\n\r|\n"), next}, 1);
    send_text(new_flow(), {split_text(chunked, "\r\n3\r\nabc\r\n0\r\n\r|\n"), next}, 1);
    send_text(new_flow(), {split_text(get, "Host: a\r\n\r|X"), next}, 1);
  endtask

  // Content-Length line, header line, empty line
  task automatic held_length_cases();
    string post = "POST /h HTTP/1.1\r\n";
    string next = "GET /next HTTP/1.1\r\n\r\n";
    string host = {"Host: ", repeat_text("h", 24), "\r\n"};
    int lengths[6] = '{1, 5, 30, 31, 40, 100};
    foreach (lengths[i]) begin
      string line = $sformatf("Content-Length: %0d\r\n|", lengths[i]);
      send_text(new_flow(), {split_text(post, {line, host, "|\r\n", body_with_delimiters(lengths[i])}), next}, 1);
    end
    send_text(new_flow(), {split_text("HTTP/1.1 200 OK\r\n", {"Content-Length: 5\r\n|", host, "|\r\nhello"}), next}, 1);
    send_text(new_flow(), {split_text(post, "Content-Length: 5\r\n|A: 1\r\nB: 2\r\nC: 3\r\nD: 4\r\nE: 555\r\n|\r\nhello"),
                           next}, 1);
    send_text(new_flow(), {split_text(post, {"Content-Length: 5\r\n|", host, "|", host, "|\r\nhello"}), next}, 1);
    send_text(new_flow(), {split_text(post, {"Content-Length: 5\r|\n", host.substr(0, 28), "\r\n|\r\nhello"}), next}, 1);
    send_text(new_flow(), {split_text(post, "Content-Length: 5\r\n|Transfer-Encoding: chunked\r\nX:\r\n|\r\n5\r\nhello\r\n0\r\n\r\n"),
                           next}, 1);
  endtask

  // spaced body and chunk words
  task automatic spaced_region_cases();
    string next = "GET /next HTTP/1.1\r\n\r\n";
    for (int gap = 1; gap <= 3; gap++) begin
      send_spaced(new_flow(), {split_text("POST /g HTTP/1.1\r\n", "Content-Length: 40\r\n\r\n|"), body_with_delimiters(40),
                               next}, gap);
      send_spaced(new_flow(), {"POST /g HTTP/1.1\r\nContent-Length: 50\r\n\r\n", body_with_delimiters(50), next}, gap);
      send_spaced(new_flow(), {split_text("POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n", "\r\n28\r\n|"),
                               body_with_delimiters(40), "\r\n0\r\n\r\n", next}, gap);
    end
  endtask

  // Content-Length value split
  task automatic split_value_cases();
    string post = "POST /v HTTP/1.1\r\n";
    string next = "GET /next HTTP/1.1\r\n\r\n";
    string twelve = "hello world!";
    string cases[$] = '{
      {"Content-Length: 1|2\r\n\r\n", twelve}, {"Content-Length:|12\r\n\r\n", twelve},
      {"Content-Length: |12 \r\n\r\n", twelve}, {"Content-Length: 12|\r\n\r\n", twelve},
      {"Content-Length: 12 |\r\n\r\n", twelve}, {"Content-Length: 12\r|\n\r\n", twelve},
      "Content-Length: 0|\r\n\r\n", "Content-Length: 0|0\r\n\r\n", {"Content-Length: 4|5\r\n\r\n", body_with_delimiters(45)},
      "Content-Length: 1|x\r\n\r\n", "Content-Length: 1 |2\r\n\r\n", "Content-Length: 123456789|01\r\n\r\n",
      "Content-Length: 1234567890|\r\n\r\nabc"};
    foreach (cases[i]) begin
      int flow = new_flow();
      send_text(flow, {split_text(post, cases[i]), next}, 1);
      send_text(flow, {split_text("HTTP/1.1 200 OK\r\n", cases[i]), next}, 1);
    end
  endtask

  // short body in its own word
  task automatic short_body_word();
    int flow = new_flow();
    string first = "POST /ppppppppp HTTP/1.1\r\nHost: ";
    string word = "a\r\nContent-Length:1\r\n\r\nxGET /";
    if (first.len() != 32 || word.len() != 29) fail("short body word: words of the wrong size");
    wait_drained();
    measure_begin();
    repeat (24) begin
      send_text(flow, first);
      send_text(flow, word);
      send_text(flow, " HTTP/1.1\r\nHost: b\r\n\r\n");
    end
    wait_drained();
    $display("short body word, next message in the same word");
    measure_end();
    measure_begin();
    repeat (24) begin
      send_text(flow, first);
      send_text(flow, word.substr(0, 23));
      send_text(flow, "GET / HTTP/1.1\r\nHost: b\r\n\r\n");
    end
    send_end(flow);
    wait_drained();
    $display("short body word, next message in the next word");
    measure_end();
  endtask

  // connection end mid-line
  task automatic start_line_ends();
    string get = "GET / HTTP/1.1\r\n";
    string cases[$] = '{
      "\r\nHT|T", "\r\nHTTP/|1", "\r\nHTTP/1.1 200 O|K\r", "\r\nHTTP/1.1 200 OK|\r",
      "\r\nHTTP/1.1 200 OK\r\nServer: |a\r", "\r\nHTTP/1.1 200 OK\r\nServer: a|\r", "\r\nHTTP|", "\r\nHTTP/|",
      "\r\nHTT|P/1.1 2", "\r\nGET / HTTP/1.1|\r", "\r\nGET / HTTP/1.1\r\nHost: a|\r", "\r\nhttp/|1",
      "\r\nHTTX|/1", "\r\nGET|"};
    foreach (cases[i]) begin
      int flow = new_flow();
      string text = split_text(get, cases[i]);
      if (i % 2 == 0) send_text(flow, text, 1);
      else begin
        send_text(flow, text);
        send_end(flow);
      end
      send_text(flow, "GET /again HTTP/1.1\r\nHost: reused\r\n\r\n");
    end
    send_text(new_flow(), split_text("POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n", "\r\n0\r\nX: |1\r"), 1);
  endtask

  // body end before a request
  task automatic body_end_requests(int minimum);
    int flow = new_flow();
    string request = "GET /n HTTP/1.1\r\n\r\n";
    string text = "";
    for (int lane = 0; lane < 32; lane++) begin
      for (int length = minimum; length < minimum + 40; length++) begin
        string head = $sformatf("HTTP/1.1 200 OK\r\nContent-Length: %0d\r\n\r\n", length);
        if ((text.len() + head.len() + length - 1) % 32 == lane) begin
          text = {text, head, body_with_delimiters(length), request};
          break;
        end
      end
    end
    send_text(flow, text, 1);
  endtask

  // carried value digits
  task automatic carried_digit_cases();
    string post = "POST /d HTTP/1.1\r\n";
    string next = "GET /next HTTP/1.1\r\n\r\n";
    string tail27 = body_with_delimiters(27);
    string cases[$] = '{
      {"Content-Length: 4|0\r\n\r\n", tail27, "|", body_with_delimiters(13)},
      {"Content-Length: 2|8\r\n\r\n", tail27, "|x"},
      {"Content-Length: 5|9\r\n\r\n", tail27, "|", body_with_delimiters(32)},
      {"Content-Length: 6|0\r\n\r\n", tail27, "|", body_with_delimiters(32), "|x"},
      {"Content-Length: 2|7\r\n\r\n", tail27, "|"},
      {"Content-Length: 1|0\r\n\r\n", body_with_delimiters(10)},
      {"Content-Length: 1|00\r\n\r\n", body_with_delimiters(100)},
      {"Content-Length: 12|7\r\n\r\n", body_with_delimiters(127)},
      {"Content-Length: 12|8\r\n\r\n", body_with_delimiters(128)},
      {"Content-Length: 4|0 \r\n\r\n", body_with_delimiters(40)}};
    foreach (cases[i]) send_text(new_flow(), {split_text(post, cases[i]), next}, 1);
    send_text(new_flow(), {split_text("HTTP/1.1 200 OK\r\n", cases[0]), next}, 1);
    send_text(new_flow(), {split_text("POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n",
                                      {"\r\n2|8\r\n", body_with_delimiters(29), "|", body_with_delimiters(11)}),
                           "\r\n0\r\n\r\n", next}, 1);
  endtask

  // one long body, back to back
  task automatic long_single_body();
    int flow = new_flow();
    string head = "POST /bulk HTTP/1.1\r\nContent-Length: 100000\r\n\r\n";
    string first = {head, body_with_delimiters(64 - head.len())};
    bit [255:0] body = text_data(body_with_delimiters(32));
    int words = (100000 - (64 - head.len())) / 32;
    int rest = 100000 - (64 - head.len()) - 32 * words;
    wait_drained();
    measure_begin();
    send_text(flow, first);
    repeat (words) send(make_word(flow, body, 32, 0));
    send_text(flow, {body_with_delimiters(rest), "GET /after HTTP/1.1\r\n\r\n"}, 1);
    wait_drained();
    $display("long single body");
    measure_end();
  endtask

  // Responses of 43 bytes back to back on one flow, each with a five-byte Content-Length body,
  // cut into 32-byte words from lane 0. No word ends a chunk's data, switches flow or closes
  // more than four fields, so the requirements' throughput rule allows no lost cycle: one word
  // per cycle. Each word but a few ends a body.
  task automatic body_stream();
    int flow = new_flow();
    string text = repeat_text("HTTP/1.1 200 OK\r\nContent-Length: 5\r\n\r\nhello", 600);
    int cycles;
    wait_drained();
    measure_begin();
    send_text(flow, text, 1);
    wait_drained();
    measure_end();
    cycles = int'(stretch_last_cycle - stretch_first_cycle) + 1;
    $display("body stream: %0d words in %0d cycles, %0.3f words per cycle", stretch_words, cycles,
             real'(stretch_words) / real'(cycles));
    $display("FIGURE stream_words %0d", stretch_words);
    $display("FIGURE stream_cycles %0d", cycles);
  endtask

  task automatic test_directed();
    measure_begin();
    body_end_lanes(1);
    body_end_lanes(33);
    chunk_cases();
    no_body_responses();
    dense_words();
    connection_ends();
    error_cases();
    split_cases();
    short_words();
    split_framing_cases();
    second_length_cases();
    split_empty_line_cases();
    held_length_cases();
    spaced_region_cases();
    split_value_cases();
    start_line_ends();
    body_end_requests(1);
    body_end_requests(33);
    carried_digit_cases();
    wait_drained(60000);
    measure_end();
    short_body_word();
    long_single_body();
    body_stream();
  endtask

  // Bodies past 2^20 bytes, built word by word because a string of that size is too slow to
  // build, with random traffic between their words. A chunked message wraps the offsets and a
  // counted body saturates the length.
  task automatic long_body(int flow, string head, int length, string tail);
    int sent = 0;
    send_text(flow, head);
    while (sent < length) begin
      int lanes = length - sent < 32 ? length - sent : 32;
      while (send_queue.size() > 3) @(posedge core_clk);
      if (chance(50)) send(traffic_word(50, 0));
      send(make_word(flow, text_data(body_with_delimiters(32)), lanes, 0));
      sent += lanes;
    end
    send_text(flow, tail);
  endtask

  task automatic long_messages(int flows[$]);
    string chunk = "41000\r\n";
    send_text(flows[0], "POST /archive HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n");
    for (int i = 0; i < 4; i++) long_body(flows[0], i == 0 ? chunk : {"\r\n", chunk}, 32'h41000, "");
    send_text(flows[0], "\r\n0\r\nX-Sum: 1f\r\n\r\n");
    long_body(flows[1], "HTTP/1.1 200 OK\r\nContent-Length: 1200000\r\n\r\n", 1200000,
              "HTTP/1.1 204 No Content\r\n\r\n");
  endtask

  task automatic test_random();
    pick_flows(traffic_flows, 40);
    if (seed % 2 == 1) begin
      int policies[4][2] = '{'{READY_RANDOM, READY_RANDOM}, '{READY_BURSTS, READY_BURSTS},
                             '{READY_HIGH, READY_BURSTS}, '{READY_BURSTS, READY_HIGH}};
      start_traffic(50, 5);
      for (int phase = 0; phase < 8; phase++) begin
        data_policy = policies[phase % 4][0];
        desc_policy = policies[phase % 4][1];
        wait_core(2000);
      end
      data_policy = READY_LOW;
      desc_policy = READY_HIGH;
      wait_core(300);
      data_policy = READY_HIGH;
      desc_policy = READY_LOW;
      wait_core(400);
      data_policy = READY_HIGH;
      desc_policy = READY_HIGH;
      stop_traffic();
    end else begin
      int long_flows[$];
      long_flows.push_back(traffic_flows.pop_back());
      long_flows.push_back(traffic_flows.pop_back());
      measure_begin();
      traffic_flow = traffic_flows[0];
      long_messages(long_flows);
      start_traffic(50, 0);
      wait_core(3000);
      stop_traffic();
      wait_drained();
      measure_end();
    end
  endtask

  // flow switching
  task automatic send_flows(int flows[$], int rounds);
    for (int r = 0; r < rounds; r++)
      foreach (flows[i]) begin
        while (send_queue.size() > 3) @(posedge core_clk);
        send(source_word(flows[i]));
      end
  endtask

  task automatic switch_patterns();
    int evens[$];
    int odds[$];
    int pattern[$];
    pick_flows(evens, 24, 0);
    pick_flows(odds, 24, 1);

    // two flows alternating, across and within a bank
    send_flows('{evens[0], odds[0]}, 120);
    send_flows('{evens[1], evens[2]}, 120);

    // a flow switched out and back while its state is in flight
    for (int gap = 1; gap <= 9; gap++) begin
      pattern = '{evens[3]};
      for (int i = 0; i < gap; i++) pattern.push_back(i % 2 == 0 ? odds[1 + i] : evens[4 + i]);
      send_flows(pattern, 6);
      pattern = '{odds[11]};
      for (int i = 0; i < gap; i++) pattern.push_back(odds[12 + i]);
      send_flows(pattern, 4);
    end

    // alternating banks, a second bank-0 flow, then the first flow returning twice
    repeat (6) begin
      send_flows('{evens[20], odds[20], evens[21], odds[21], evens[22], odds[22], evens[23], evens[19],
                   odds[19], evens[20], odds[18], evens[18], evens[20]}, 1);
    end

    // long runs of same-bank switches, more flows than the state cache holds
    pattern = '{};
    for (int i = 0; i < 20; i++) pattern.push_back(evens[i]);
    send_flows(pattern, 5);
    pattern = '{};
    for (int i = 0; i < 16; i++) pattern.push_back(odds[i]);
    send_flows(pattern, 5);

    // random switching among a few flows
    pattern = '{evens[0], evens[1], odds[0], odds[1], evens[5]};
    for (int i = 0; i < 600; i++) begin
      while (send_queue.size() > 3) @(posedge core_clk);
      send(source_word(pattern[$urandom_range(4)]));
    end
    traffic_flows = {evens, odds};
  endtask

  // A hot flow keeps the second cache entry while cold flows of the same bank rotate through the
  // others, so when it stops, the oldest entry waiting for its bank is not the next one in
  // allocation order.
  task automatic hot_and_cold_flows();
    int evens[$];
    int cold = 0;
    pick_flows(evens, 23, 0);
    for (int round = 0; round < 4; round++) begin
      wait_drained();
      wait_core(30);
      send(source_word(evens[0]));
      for (int i = 0; i < 40; i++) begin
        send(source_word(evens[19 + round]));
        for (int k = 0; k < 5; k++) begin
          while (send_queue.size() > 3) @(posedge core_clk);
          send(source_word(evens[1 + cold % 18]));
          cold++;
        end
      end
      for (int i = 0; i < 60; i++) begin
        while (send_queue.size() > 3) @(posedge core_clk);
        send(source_word(evens[1 + cold % 18]));
        cold++;
      end
    end
  endtask

  task automatic test_switch();
    for (int i = 0; i < 512; i++) begin
      sources[i].close_percent = 2;
      sources[i].large_percent = 0;
    end
    measure_begin();
    hot_and_cold_flows();
    switch_patterns();
    stop_traffic();
    wait_drained();
    measure_end();
    data_policy = READY_BURSTS;
    desc_policy = READY_RANDOM;
    switch_patterns();
    desc_policy = READY_BURSTS;
    data_policy = READY_RANDOM;
    switch_patterns();
    stop_traffic();
    data_policy = READY_HIGH;
    desc_policy = READY_HIGH;
  endtask

  // registers
  task automatic expect_error(bit write, bit [11:0] address, bit [2:0] size);
    bit [31:0] rdata;
    bit error;
    ahb_access(write, address, 32'h0, rdata, error, size);
    if (!error) fail($sformatf("AHB access to %03h with size %0d was not answered with ERROR", address, size));
  endtask

  // ENABLE acts at a core edge inside the access, and the registered tready follows one
  // edge later, so input is checked from two core cycles after the access ends.
  task automatic enable_input(bit enable);
    if (enable) expect_no_input = 0;
    ahb_write(ADDR_CTRL, {31'h0, enable});
    if (!enable) begin
      no_input_after = $realtime + 4.0 * core_half_ns;
      expect_no_input = 1;
    end
  endtask

  task automatic test_ahb();
    l7p_ahb_request request;
    bit reset_met;
    int accepted;
    bit [11:0] unmapped[7] = '{12'h024, 12'h028, 12'h02C, 12'h034, 12'h404, 12'h808, 12'hFFC};

    // reset values and the decode
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_STATUS, STATUS_VALUE);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    check_counters();
    ahb_expect(ADDR_COUNTER_CLEAR, 32'h0);
    foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0);

    // sizes and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1, ADDR_CTRL, size);
        expect_error(0, ADDR_WORDS, size);
        expect_error(0, ADDR_ID, size);
      end
    expect_error(1, ADDR_CTRL + 1, 3'b010);
    expect_error(0, ADDR_STATUS + 2, 3'b010);
    expect_error(1, ADDR_COUNTER_CLEAR + 3, 3'b010);
    ahb_expect(ADDR_CTRL, 32'h1);

    // writable bits, read-only registers and aliases
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_expect(ADDR_CTRL, 32'h0);
    ahb_write(12'h404, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'h1);
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_STATUS, STATUS_VALUE);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);

    // writes to counter addresses and a clear with bit 0 low leave CTRL alone
    ahb_write(ADDR_WORDS, 32'h0);
    ahb_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
    ahb_expect(ADDR_CTRL, 32'h1);

    // cycles that are not transfers, and an address phase held by hready
    request = new();
    request.address = ADDR_CTRL;
    request.write = 1;
    request.trans = 2'b01;
    ahb_start(request);
    ahb_finish(request, reset_met);
    request = new();
    request.address = ADDR_CTRL;
    request.write = 1;
    request.select = 0;
    ahb_start(request);
    ahb_finish(request, reset_met);
    request = new();
    request.address = ADDR_WORDS;
    request.ready_low = 3;
    ahb_start(request);
    ahb_finish(request, reset_met);
    ahb_expect(ADDR_CTRL, 32'h1);

    // counters against the ports, quiet and while counting
    pick_flows(traffic_flows, 16);
    data_policy = READY_BURSTS;
    desc_policy = READY_RANDOM;
    start_traffic();
    wait_core(1500);
    stop_traffic();
    wait_drained();
    check_counters();
    for (int i = 0; i < 5; i++) ahb_write(ADDR_WORDS + 12'(4 * i), 32'hFFFF_FFFF);
    ahb_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
    check_counters();
    clear_counters();
    check_counters();
    start_traffic();
    repeat (6) begin
      wait_core($urandom_range(300, 50));
      check_counter($urandom_range(4));
      if (chance(40)) clear_counters();
    end

    // ENABLE low stops input and lets the inside drain
    enable_input(0);
    accepted = words_accepted;
    wait_core(600);
    ahb_expect(ADDR_CTRL, 32'h0);
    check_counter(STALLS);
    enable_input(1);
    wait_core(40);
    if (words_accepted == accepted) fail("input did not resume after ENABLE was set");
    repeat (3) begin
      wait_core($urandom_range(400, 100));
      enable_input(0);
      wait_core($urandom_range(200, 20));
      enable_input(1);
    end
    stop_traffic();
    wait_drained();
    ahb_expect(ADDR_ID, ID_VALUE);
    check_counters();
  endtask

  // the access has its address phase taken, then a reset comes some fabric cycles later
  task automatic crossing_reset(int kind, bit core_reset, bit fabric_reset, int cycles, bit [31:0] ctrl_value,
                                output bit error);
    l7p_ahb_request request = new();
    bit reset_met;
    request.write = kind != 1;
    request.address = kind == 0 ? ADDR_CTRL : (kind == 1 ? ADDR_WORDS + 12'(4 * $urandom_range(4)) : ADDR_COUNTER_CLEAR);
    request.wdata = kind == 0 ? ctrl_value : 32'h1;
    ahb_start(request);
    while (!request.taken) @(posedge fabric_clk);
    repeat (cycles) @(posedge fabric_clk);
    off_edge_delay($urandom_range(1800, 50) / 1000.0);
    branches = 2;
    fork
      begin
        if (core_reset) pulse_core_reset();
        branches--;
      end
      begin
        if (fabric_reset) begin
          if (core_reset) off_edge_delay($urandom_range(3000) / 1000.0);
          pulse_fabric_reset();
        end
        branches--;
      end
    join_none
    wait (branches == 0);
    ahb_finish(request, reset_met);
    settle_after_reset();
    error = request.error;
    if (kind == 2 && !core_reset && !request.error) begin
      clear_early = request.counts_phase;
      clear_late = request.counts_after;
    end else if (kind == 2 && !core_reset) clear_late = totals;
  endtask

  // an access with its address phase at edge R + after of a release
  task automatic access_after_release(bit [11:0] address, int after, bit core_reset, bit fabric_reset,
                                      real core_length = RESET_NS, real fabric_length = RESET_NS,
                                      real skew = 0.0);
    l7p_ahb_request request = new();
    bit reset_met;
    int release_edge;
    real core_end = (skew < 0 ? -skew : 0.0) + core_length;
    real fabric_end = (skew > 0 ? skew : 0.0) + fabric_length;
    bit core_last = core_reset && (!fabric_reset || core_end >= fabric_end);
    request.address = address;
    branches = 2;
    fork
      begin
        if (core_reset) begin
          if (skew < 0) off_edge_delay(-skew);
          if (core_last) pulse_core_reset(core_length, request, after);
          else pulse_core_reset(core_length);
        end
        branches--;
      end
      begin
        if (fabric_reset) begin
          if (skew > 0) off_edge_delay(skew);
          if (!core_last) pulse_fabric_reset(fabric_length, request, after);
          else pulse_fabric_reset(fabric_length);
        end
        branches--;
      end
    join_none
    wait (branches == 0);
    ahb_finish(request, reset_met);
    release_edge = request.at_edge - after;
    if (request.phase_edge != request.at_edge)
      fail($sformatf("access meant for edge R+%0d was taken at R+%0d", after, request.phase_edge - release_edge));
    settle_after_reset();
  endtask

  // an access with its address phase at edge A + after of a reset's assertion
  task automatic access_at_fall(bit [11:0] address, bit write, int after, bit core_reset);
    l7p_ahb_request request = new();
    bit reset_met;
    real fall_time = off_edge($realtime + 5.0);
    request.address = address;
    request.write = write;
    request.wdata = 32'h1;
    request.at_edge = fabric_edge_after(fall_time) + after;
    ahb_start(request);
    #(fall_time - $realtime);
    if (core_reset) pulse_core_reset();
    else pulse_fabric_reset();
    ahb_finish(request, reset_met);
    if (request.phase_edge != request.at_edge)
      fail($sformatf("access meant for edge A+%0d was taken at edge %0d, not %0d", after, request.phase_edge,
                     request.at_edge));
    settle_after_reset();
  endtask

  task automatic ctrl_round_trip(bit [31:0] expected);
    ahb_expect(ADDR_CTRL, expected);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_expect(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1);
  endtask

  // a flow in the middle of a body when the core is reset starts idle afterwards
  task automatic reset_mid_body();
    int flow = new_flow();
    int first = words_accepted;
    send_text(flow, {"POST /m HTTP/1.1\r\nContent-Length: 500\r\n\r\n", body_with_delimiters(60)});
    wait (words_accepted >= first + 3);
    wait_core($urandom_range(6));
    off_edge_delay(0.1);
    pulse_core_reset();
    send_text(flow, "GET /after HTTP/1.1\r\nHost: a\r\n\r\n");
    wait_drained();
  endtask

  task automatic test_reset_core();
    bit error;
    pick_flows(traffic_flows, 24);
    data_policy = READY_RANDOM;
    desc_policy = READY_BURSTS;
    start_traffic();

    // mid-traffic, with a stream word and an AHB access right after release
    for (int i = 0; i < 6; i++) begin
      wait_core($urandom_range(400, 60));
      off_edge_delay($urandom_range(900) / 1000.0);
      access_after_release(i % 2 ? ADDR_CTRL : ADDR_WORDS, 1 + i % 2, 1, 0);
      ahb_expect(ADDR_CTRL, 32'h1);
    end

    // fabric registers stay readable inside a core reset, core registers answer ERROR
    for (int i = 0; i < 4; i++) begin
      branches = 2;
      fork
        begin
          pulse_core_reset();
          branches--;
        end
        begin
          #(6.0);
          if (i == 3) ahb_expect(ADDR_BIST_FAIL, 32'h0);
          else ahb_expect(ADDR_STATUS, STATUS_VALUE | 32'h1);
          case (i)
            0: expect_error(0, ADDR_WORDS + 12'(4 * $urandom_range(4)), 3'b010);
            1: expect_error(1, ADDR_CTRL, 3'b010);
            2: expect_error(1, ADDR_COUNTER_CLEAR, 3'b010);
            default: expect_error(0, ADDR_CTRL, 3'b010);
          endcase
          branches--;
        end
      join_none
      wait (branches == 0);
      settle_after_reset();
      ahb_expect(ADDR_STATUS, STATUS_VALUE);
      ahb_expect(ADDR_CTRL, 32'h1);
      wait_core($urandom_range(200, 30));
    end

    // address phases at the first edges of the reset, before the slave sees it
    for (int after = 0; after < 3; after++) begin
      access_at_fall(ADDR_CTRL, after != 1, after, 1);
      access_at_fall(ADDR_WORDS + 12'(4 * $urandom_range(4)), 0, after, 1);
      access_at_fall(ADDR_STATUS, 0, after, 1);
      ahb_expect(ADDR_CTRL, 32'h1);
    end

    // in each cycle of a CTRL write and a counter read
    for (int cycles = 0; cycles < 9; cycles++) begin
      crossing_reset(0, 1, 0, cycles, 32'h0, error);
      ctrl_round_trip(32'h1);
      crossing_reset(1, 1, 0, cycles, 32'h0, error);
      check_counter($urandom_range(4));
    end

    // outputs held off until the input stalls, so that every stage and skid register holds a
    // word when the reset comes
    for (int i = 0; i < 3; i++) begin
      int stalled = 0;
      int waited = 0;
      data_policy = i == 0 ? READY_HIGH : READY_LOW;
      desc_policy = i == 1 ? READY_HIGH : READY_LOW;
      while (stalled < 20 && waited < 4000) begin
        @(posedge core_clk);
        stalled = (s_axis_tvalid && !s_axis_tready) ? stalled + 1 : 0;
        waited++;
      end
      if (stalled < 20) fail("input did not stall with the outputs held off");
      off_edge_delay($urandom_range(900) / 1000.0);
      pulse_core_reset();
      data_policy = READY_RANDOM;
      desc_policy = READY_BURSTS;
      settle_after_reset();
      wait_core($urandom_range(300, 100));
    end

    stop_traffic();
    wait_drained();
    reset_mid_body();
    check_counters();
  endtask

  task automatic test_reset_fabric();
    bit error;
    bit read_error;
    bit [31:0] ctrl = 32'h1;
    bit [31:0] rdata;
    int accepted;
    pick_flows(traffic_flows, 24);
    data_policy = READY_RANDOM;
    desc_policy = READY_RANDOM;
    start_traffic();

    // the parser keeps running, and keeps a low ENABLE
    for (int i = 0; i < 4; i++) begin
      wait_core($urandom_range(300, 60));
      accepted = words_accepted;
      off_edge_delay($urandom_range(1900) / 1000.0);
      if (i == 2) enable_input(0);
      access_after_release(i % 2 ? ADDR_CTRL : ADDR_ID, i % 3, 0, 1);
      if (i != 2 && words_accepted == accepted) fail("input stopped during a fabric reset");
      ahb_expect(ADDR_CTRL, i == 2 ? 32'h0 : 32'h1);
      if (i == 2) enable_input(1);
    end
    access_after_release(ADDR_WORDS, 2, 0, 1);
    for (int after = 0; after < 3; after++) begin
      access_at_fall(ADDR_ID, 0, after, 0);
      access_at_fall(ADDR_CTRL, 1, after, 0);
      ahb_expect(ADDR_CTRL, 32'h1);
    end

    // in each cycle of a CTRL write, a counter read and a clear
    for (int cycles = 0; cycles < 9; cycles++) begin
      bit [31:0] value = cycles % 2;
      crossing_reset(0, 0, 1, cycles, value, error);
      ahb_access(0, ADDR_CTRL, 0, rdata, read_error);
      if (read_error) fail("CTRL read after a fabric reset ended with ERROR");
      else if (rdata != value && (!error || rdata != ctrl))
        fail($sformatf("CTRL reads %0h after a write of %0h that ended with %s", rdata, value,
                       error ? "ERROR" : "OKAY"));
      ctrl = rdata;
      if (ctrl == 0) begin
        enable_input(1);
        ctrl = 1;
      end
      crossing_reset(1, 0, 1, cycles, 0, error);
      crossing_reset(2, 0, 1, cycles, 0, error);
      check_counter($urandom_range(4));
    end
    stop_traffic();
    wait_drained();
    check_counters();
  endtask

  task automatic test_reset_both();
    bit error;
    pick_flows(traffic_flows, 24);
    data_policy = READY_BURSTS;
    desc_policy = READY_RANDOM;
    start_traffic();

    // together, and overlapping in either order
    for (int i = 0; i < 6; i++) begin
      wait_core($urandom_range(300, 60));
      off_edge_delay($urandom_range(900) / 1000.0);
      case (i % 3)
        0: access_after_release(i % 2 ? ADDR_CTRL : ADDR_STATUS, 2, 1, 1);
        1: access_after_release(ADDR_WORDS, i % 2 + 1, 1, 1, RESET_NS + 4.0, RESET_NS, 2.0);
        default: access_after_release(ADDR_CTRL, i % 2 + 1, 1, 1, RESET_NS, RESET_NS + 6.0, -1.0);
      endcase
      ahb_expect(ADDR_CTRL, 32'h1);
    end

    // in each cycle of a crossing transfer
    for (int cycles = 0; cycles < 9; cycles++) begin
      crossing_reset(cycles % 3, 1, 1, cycles, 32'h0, error);
      ctrl_round_trip(32'h1);
    end
    test_mode_resets();
    stop_traffic();
    wait_drained();
    check_counters();
  endtask

  // test_mode changes only while both resets are asserted
  task automatic both_resets_with_test_mode(bit value);
    branches = 3;
    fork
      begin
        pulse_core_reset();
        branches--;
      end
      begin
        off_edge_delay(1.0);
        pulse_fabric_reset();
        branches--;
      end
      begin
        #(8.0);
        test_mode = value;
        branches--;
      end
    join_none
    wait (branches == 0);
    settle_after_reset();
  endtask

  // In test mode every reset follows its pin, so the slave and the core see a reset at the first
  // edge that samples the pin low and no longer at the edge that samples it high.
  task automatic test_mode_resets();
    both_resets_with_test_mode(1);
    ctrl_round_trip(32'h1);
    access_at_fall(ADDR_STATUS, 0, 0, 1);
    access_at_fall(ADDR_CTRL, 0, 0, 1);
    access_at_fall(ADDR_ID, 0, 0, 0);
    for (int after = 0; after < 2; after++) begin
      access_after_release(ADDR_STATUS, after, 1, 0);
      access_after_release(ADDR_CTRL, after, 1, 0);
      access_after_release(ADDR_ID, after, 0, 1);
      access_after_release(ADDR_WORDS, after, 1, 1);
    end
    both_resets_with_test_mode(0);
    ctrl_round_trip(32'h1);
  endtask

  task automatic test_bist();
    int waited;
    bit [31:0] rdata;
    bit error;
    pick_flows(traffic_flows, 16);
    start_traffic();
    wait_core(400);

    // enter under reset; offered words must wait
    branches = 2;
    fork
      begin
        pulse_core_reset();
        branches--;
      end
      begin
        off_edge_delay(8.0);
        bist_mode = 1;
        branches--;
      end
    join_none
    wait (branches == 0);
    // drive and sample between edges, so that the count does not depend on the
    // simulator's order of events at the edge (netlists have buffered clocks)
    wait_core(20);
    off_edge_delay(0.0);
    bist_start = 1;
    waited = 0;
    while (!bist_done && waited < 60000) begin
      @(posedge core_clk);
      off_edge_delay(0.0);
      waited++;
    end
    if (!bist_done) fail("bist_done did not rise");
    else if (bist_fail) fail("bist_fail is high");
    else if (waited != BIST_CYCLES) fail($sformatf("memory BIST took %0d core cycles, not %0d", waited, BIST_CYCLES));
    $display("memory BIST took %0d core cycles", waited);
    repeat (5) @(posedge fabric_clk);
    ahb_expect(ADDR_STATUS, STATUS_VALUE | 32'h2);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    bist_start = 0;
    wait_core(20);

    // a second start clears the result and runs again
    off_edge_delay(0.0);
    bist_start = 1;
    wait_core(3);
    off_edge_delay(0.0);
    if (bist_done) fail("bist_done still high 3 cycles after a new bist_start");
    waited = 0;
    while (!bist_done && waited < 60000) begin
      @(posedge core_clk);
      off_edge_delay(0.0);
      waited++;
    end
    if (!bist_done) fail("bist_done did not rise after the second start");
    else if (bist_fail) fail("bist_fail is high after the second run");
    else if (waited + 3 != BIST_CYCLES)
      fail($sformatf("second memory BIST took %0d core cycles, not %0d", waited + 3, BIST_CYCLES));
    bist_start = 0;
    wait_core(20);

    // leave through a core reset and resume traffic
    branches = 2;
    fork
      begin
        pulse_core_reset();
        branches--;
      end
      begin
        off_edge_delay(8.0);
        bist_mode = 0;
        branches--;
      end
    join_none
    wait (branches == 0);
    repeat (5) @(posedge fabric_clk);
    ahb_expect(ADDR_STATUS, STATUS_VALUE);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    waited = words_accepted;
    wait_core(800);
    if (words_accepted < waited + 100) fail("traffic did not resume after BIST");
    stop_traffic();
  endtask
