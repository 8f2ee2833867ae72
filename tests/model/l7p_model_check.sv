module l7p_model_check;
  import l7p_model_pkg::*;

  typedef bit [63:0] descriptor_list_t[$];

  l7p_model model;
  int failures = 0;
  int checks = 0;

  function automatic bit [255:0] pack(string text, int first, int lanes);
    bit [255:0] data = '0;
    for (int i = 0; i < lanes; i++) data[8*i +: 8] = text[first + i];
    return data;
  endfunction

  // feeds text to one flow in words of the given size and gathers the descriptors
  task automatic feed(string text, int size, bit last, output expected_t result[$],
                      output int ends);
    int first = 0;
    result.delete();
    ends = 0;
    do begin
      int lanes = (text.len() - first < size) ? text.len() - first : size;
      bit final_word = first + lanes >= text.len();
      model.word(7, pack(text, first, lanes), lanes, last && final_word);
      foreach (model.emitted[i]) result.push_back(model.emitted[i]);
      ends += model.region_ends;
      first += lanes;
    end while (first < text.len());
  endtask

  task automatic check_stream(string label, string text, bit last, descriptor_list_t expected,
                              int expected_ends);
    int sizes[5] = '{32, 1, 3, 7, 13};
    expected_t result[$];
    int ends;
    foreach (sizes[s]) begin
      bit good;
      model.reset();
      feed(text, sizes[s], last, result, ends);
      good = result.size() == expected.size() && ends == expected_ends;
      for (int i = 0; good && i < result.size(); i++)
        good = result[i].value == expected[i];
      checks++;
      if (!good) begin
        failures++;
        $display("FAIL %s in words of %0d: %0d descriptors, %0d region ends", label, sizes[s],
                 result.size(), ends);
        foreach (result[i]) $display("  got      %016h  %s", result[i].value, describe(result[i].value));
        foreach (expected[i]) $display("  expected %016h  %s", expected[i], describe(expected[i]));
      end
    end
  endtask

  task automatic check_crc(string name, bit [15:0] expected);
    checks++;
    if (crc16_string(name) !== expected) begin
      failures++;
      $display("FAIL crc of %s is %04h, expected %04h", name, crc16_string(name), expected);
    end
  endtask

  initial begin
    expected_t result[$];
    int ends;
    model = new();

    // check values of the name hash
    check_crc("host", 16'h8C92);
    check_crc("content-length", 16'hF668);
    check_crc("Content-Length", 16'hF668);
    check_crc("transfer-encoding", 16'hBA47);
    check_crc("get", 16'h18AB);

    // request without body
    check_stream("request", "GET / HTTP/1.1\r\nHost: example.com\r\n\r\n", 0, '{
        64'h1_0_18ab_00000_0000e,
        64'h3_3_8c92_00016_0000b}, 0);

    // content-length body
    check_stream("length body", "HTTP/1.1 200 OK\r\nContent-Length: 5\r\n\r\nhello", 0, '{
        64'h2_0_abee_00000_0000f,
        64'h3_1_f668_00021_00001,
        64'h5_2_0000_00026_00005}, 1);

    // chunked body with an extension and a trailer
    check_stream("chunked",
        "POST /up HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n3;x=1\r\nabc\r\n0\r\nEtag: z\r\n\r\n", 0, '{
        64'h1_0_12f6_00000_00011,
        64'h3_1_ba47_00026_00007,
        64'h6_0_0000_00038_00003,
        64'h6_0_0000_0003d_00000,
        64'h4_2_41c5_00046_00001}, 1);

    // white space in a name
    check_stream("name space", "GET / HTTP/1.1\r\nBad Name: x\r\n", 0, '{
        64'h1_0_18ab_00000_0000e,
        64'h3_4_0000_00013_00000}, 0);

    // response read until close
    check_stream("until close", "HTTP/1.0 200 OK\r\n\r\nabcdef", 1, '{
        64'h2_1_bbcf_00000_0000f,
        64'h5_a_0000_00013_00006}, 0);

    // 204 with content-length, then a request
    check_stream("no content",
        "HTTP/1.1 204 No Content\r\nContent-Length: 10\r\n\r\nGET / HTTP/1.1\r\n\r\n", 0, '{
        64'h2_0_abee_00000_00017,
        64'h3_3_f668_00029_00002,
        64'h1_3_18ab_00000_0000e}, 0);

    // connection end inside a value
    check_stream("end in value", "GET / HTTP/1.1\r\nHost: a", 1, '{
        64'h1_0_18ab_00000_0000e,
        64'h3_c_0000_00017_00000}, 0);

    // bad content-length digit
    check_stream("length digit", "POST / HTTP/1.1\r\nContent-Length: 1x\r\n", 0, '{
        64'h1_0_12f6_00000_0000f,
        64'h3_4_0000_00022_00000}, 0);

    // ninth chunk-size digit
    check_stream("chunk digits",
        "HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n123456789\r\n", 0, '{
        64'h2_0_abee_00000_0000f,
        64'h3_1_ba47_00024_00007,
        64'h6_4_0000_00037_00000}, 0);

    // empty and padded values
    check_stream("white space values", "GET / HTTP/1.1\r\nA:  \t\r\nB: x y \r\n\r\n", 0, '{
        64'h1_0_18ab_00000_0000e,
        64'h3_0_9d77_00015_00000,
        64'h3_3_ad14_0001a_00003}, 0);

    // bare line feed, leading empty line
    check_stream("bare lf", "GET /\n", 0, '{64'h1_4_0000_00005_00000}, 0);
    check_stream("leading crlf", "\r\nGET", 0, '{64'h1_4_0000_00000_00000}, 0);

    // folded header line
    check_stream("folded line", "GET / HTTP/1.1\r\nA: b\r\n c\r\n", 0, '{
        64'h1_0_18ab_00000_0000e,
        64'h3_4_9d77_00013_00001}, 0);

    // connection ends after a line and after a cr
    check_stream("end after line", "GET / HTTP/1.1\r\n", 1, '{64'h1_8_18ab_00000_0000e}, 0);
    check_stream("end after cr", "GET / HTTP/1.1\r\n\r", 1, '{64'h1_c_18ab_00000_0000e}, 0);

    // interim response
    check_stream("continue",
        "HTTP/1.1 100 Continue\r\n\r\nHTTP/1.1 200 OK\r\nContent-Length: 0\r\n\r\n", 0, '{
        64'h2_3_abee_00000_00015,
        64'h2_0_abee_00000_0000f,
        64'h3_3_f668_00021_00001}, 0);

    // second content-length
    check_stream("second length",
        "POST / HTTP/1.1\r\nContent-Length: 3\r\ncontent-length: 3\r\n", 0, '{
        64'h1_0_12f6_00000_0000f,
        64'h3_0_f668_00021_00001,
        64'h3_4_0000_00032_00000}, 0);

    // connection ends inside a body and inside chunk data
    check_stream("end in body", "POST / HTTP/1.1\r\nContent-Length: 9\r\n\r\nab", 1, '{
        64'h1_0_12f6_00000_0000f,
        64'h3_1_f668_00021_00001,
        64'h5_c_0000_00028_00000}, 0);
    check_stream("end in chunk data",
        "POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n3\r\nab", 1, '{
        64'h1_0_12f6_00000_00010,
        64'h3_1_ba47_00025_00007,
        64'h6_c_0000_00035_00000}, 0);

    // ten descriptors in one word
    model.reset();
    feed("POST / HTTP/1.1\r\nContent-Length: 1\r\n", 32, 0, result, ends);
    model.word(7, pack("a:\r\na:\r\na:\r\na:\r\na:\r\na:\r\na:\r\n\r\nx\n", 0, 32), 32, 0);
    begin
      bit [63:0] expected[$];
      int lanes[10];
      bit good;
      expected = '{
          64'h3_0_f668_00021_00001,
          64'h3_0_9d77_00026_00000,
          64'h3_0_9d77_0002a_00000,
          64'h3_0_9d77_0002e_00000,
          64'h3_0_9d77_00032_00000,
          64'h3_0_9d77_00036_00000,
          64'h3_0_9d77_0003a_00000,
          64'h3_1_9d77_0003e_00000,
          64'h5_2_0000_00042_00001,
          64'h1_4_0000_00000_00000};
      lanes = '{0, 4, 8, 12, 16, 20, 24, 29, 30, 31};
      good = model.emitted.size() == 10 && model.region_ends == 1 && model.chunk_ends == 0 &&
             model.allowed_cycles() == 1 && model.design_cycles(5) == 2;
      for (int i = 0; good && i < 10; i++)
        good = model.emitted[i].value == expected[i] && model.emitted[i].lane == lanes[i];
      checks++;
      if (!good) begin
        failures++;
        $display("FAIL ten descriptors: %0d emitted, %0d region ends", model.emitted.size(),
                 model.region_ends);
        foreach (model.emitted[i])
          $display("  lane %0d %016h", model.emitted[i].lane, model.emitted[i].value);
      end
    end

    // flows are independent
    model.reset();
    model.word(4, pack("GET / HTTP/1.1\r\nHost: a", 0, 23), 23, 0);
    model.word(5, pack("HTTP/1.1 200 OK\r\n", 0, 17), 17, 0);
    model.word(4, pack("b\r\n\r\n", 0, 5), 5, 0);
    checks++;
    if (model.emitted.size() != 1 || model.emitted[0].value != 64'h3_3_8c92_00016_00002) begin
      failures++;
      $display("FAIL interleaved flows");
    end

    $display("%0d model checks, %0d failed", checks, failures);
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
  end

endmodule
