`timescale 1ns / 1ps

module l7p_tb;
  import l7p_model_pkg::*;
  import l7p_bench_pkg::*;

  localparam int DESC_SLOTS = 5;
  localparam bit [8:0] SPARE_FLOW = 9'd511;
  localparam real RESET_NS = 24.0;
  localparam int LATENCY_LIMIT = 11;
  localparam int VIRUS_FLOW_SPACING = 9;
  localparam int BIST_CYCLES = 5125;
  localparam real WATCHDOG_NS = 400000.0;

  // At most 13 words fit in the pipeline stages, skid entries and output register outside
  // a FIFO, so 14 outstanding words prove that the FIFO holds at least one.
  localparam int FIFO_FILL_WORDS = 14;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam bit [11:0] ADDR_WORDS = 12'h010;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h030;
  localparam bit [31:0] ID_VALUE = 32'h4C37_5001;
  localparam bit [31:0] STATUS_VALUE = 32'h0000_0500;

  // counters in register order
  localparam int WORDS = 0;
  localparam int DESCRIPTORS = 1;
  localparam int ERRORS = 2;
  localparam int MESSAGES = 3;
  localparam int STALLS = 4;

  // ready policies of the outputs
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic fabric_clk = 0;
  logic fabric_rst_n = 0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [255:0] m_axis_data_tdata;
  logic [31:0] m_axis_data_tkeep;
  logic m_axis_data_tlast;
  logic [8:0] m_axis_data_tuser;
  logic m_axis_data_tvalid;
  logic m_axis_data_tready = 0;
  logic [64*DESC_SLOTS-1:0] m_axis_desc_tdata;
  logic [8*DESC_SLOTS-1:0] m_axis_desc_tkeep;
  logic m_axis_desc_tlast;
  logic [8:0] m_axis_desc_tuser;
  logic m_axis_desc_tvalid;
  logic m_axis_desc_tready = 0;
  logic [511:0] pt_in_data = '0;
  logic pt_in_valid = 0;
  logic [511:0] pt_out_data;
  logic pt_out_valid;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic bist_mode = 0;
  logic bist_start = 0;
  logic bist_done;
  logic bist_fail;

  bit hready_hold;
  assign ahb_hready = ahb_hreadyout && !hready_hold;

  l7p_slice dut (.*);

  typedef struct {
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
    bit [8:0] flow;
    int gap;
  } word_t;

  typedef struct {
    bit [255:0] data;
    int lanes;
    bit last;
    bit [8:0] flow;
  } payload_t;

  typedef struct {
    bit [63:0] value;
    int word;
  } pending_descriptor_t;

  typedef struct {
    int left;
    int beats;
    int allowed;
  } word_info_t;

  string test = "random";
  int seed;
  int errors;
  real core_half_ns;
  real fabric_phase_ns;

  l7p_model model;
  l7p_http_source sources[512];

  // run summary
  longint core_cycles;
  int lost_cycles;
  int design_lost_cycles;
  bit lost_measured;
  int latency_max = -1;
  int latency_last;
  int many_descriptor_words;
  int region_ends;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (design_lost_cycles > 0)
      fail($sformatf("%0d cycles lost beyond the design's own events", design_lost_cycles));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency of %0d cycles is over the limit", latency_max));
    $display("FIGURE cycles %0d", core_cycles);
    if (lost_measured) $display("FIGURE lost_cycles %0d", lost_cycles);
    if (lost_measured) $display("FIGURE design_lost_cycles %0d", design_lost_cycles);
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
    $display("%s: %0d words, %0d with more than %0d descriptors, %0d counted-region ends, %0d errors",
             test, words_accepted, many_descriptor_words, DESC_SLOTS, region_ends, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // reset pin samples, newest last
  bit core_samples_core[$];
  bit core_samples_fabric[$];
  bit fabric_samples_fabric[$];

  function automatic bit sampled_low(ref bit samples[$], input int age);
    return samples.size() > age && !samples[samples.size() - 1 - age];
  endfunction

  // edges between a pin sample and the synchronized reset; none in test mode
  function automatic int sync_edges();
    return test_mode ? 0 : 2;
  endfunction

  // stream driver state
  word_t send_queue[$];
  word_t current;
  bit current_valid;

  // output ready policies
  int data_policy = READY_HIGH;
  int desc_policy = READY_HIGH;
  int data_burst;
  int desc_burst;

  // expected outputs
  payload_t payload_expected[$];
  pending_descriptor_t desc_expected[512][$];
  word_info_t word_info[int];
  int desc_outstanding;
  int words_accepted;
  int payload_left;
  int desc_words_left;
  int prev_flow = -1;

  // output stability between handshakes
  bit data_waiting;
  bit [297:0] data_held;
  bit desc_waiting;
  bit [64*DESC_SLOTS+8*DESC_SLOTS+9:0] desc_held;

  // throughput
  bit measuring;
  bit measure_started;
  int stall_cycles;
  int design_cycles;
  int stretch_words;
  longint stretch_first_cycle;
  longint stretch_last_cycle;
  int allowed_cycles;

  // latency
  bit latency_armed;
  bit latency_waiting;
  int latency_word;
  int latency_flow;
  longint latency_start;

  // power virus window
  bit virus_on;
  int virus_from;
  int virus_to;
  bit virus_in_window;
  int virus_cycles;
  realtime virus_start_ns;
  realtime virus_end_ns;
  longint virus_flow_cycle[int];

  // BIST and enable rules
  bit expect_no_input;
  realtime no_input_after;

  // counters as seen at the ports
  typedef longint counts_t[5];
  counts_t totals;
  counts_t totals_lag;
  counts_t totals_history[$];
  counts_t clear_early;
  counts_t clear_late;

  // pass-through history
  bit [511:0] pt_data_history[2];
  bit pt_valid_history[2];
  int pt_edges;
  int pt_mode;

  function automatic bit [31:0] keep_for(int lanes);
    bit [31:0] keep = (lanes == 32) ? '1 : ((32'd1 << lanes) - 1);
    if (lanes < 31) keep |= $urandom() & ~((32'd2 << lanes) - 1);
    return keep;
  endfunction

  function automatic word_t make_word(int flow, bit [255:0] data, int lanes, bit last, int gap = 0);
    word_t w;
    w.data = data;
    for (int i = lanes; i < 32; i++) w.data[8*i +: 8] = $urandom_range(255);
    w.keep = keep_for(lanes);
    w.last = last;
    w.flow = flow;
    w.gap = gap;
    return w;
  endfunction

  function automatic bit [255:0] text_data(string text, int first = 0);
    bit [255:0] data = '0;
    for (int i = 0; i < 32 && first + i < text.len(); i++) data[8*i +: 8] = text[first + i];
    return data;
  endfunction

  function automatic bit next_ready(int policy, ref int burst);
    case (policy)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(60);
      default: begin
        if (burst == 0) burst = chance(50) ? -$urandom_range(40, 1) : $urandom_range(30, 1);
        if (burst < 0) begin
          burst++;
          return 0;
        end
        burst--;
        return 1;
      end
    endcase
  endfunction

  function automatic void flush_expected();
    payload_expected.delete();
    foreach (desc_expected[i]) desc_expected[i].delete();
    word_info.delete();
    desc_outstanding = 0;
    payload_left = 0;
    desc_words_left = 0;
    prev_flow = -1;
    data_waiting = 0;
    desc_waiting = 0;
    latency_waiting = 0;
    model.reset();
  endfunction

  function automatic void accept_word();
    int lanes = valid_lanes(current.keep);
    int id = words_accepted;
    int switched;
    if (latency_armed && (payload_expected.size() > 0 || desc_outstanding > 0))
      fail("latency word did not enter an idle pipeline");
    model.word(current.flow, current.data, lanes, current.last);
    payload_expected.push_back('{current.data, lanes, current.last, current.flow});
    payload_left++;
    foreach (model.emitted[i])
      desc_expected[current.flow].push_back('{model.emitted[i].value, id});
    many_descriptor_words += model.emitted.size() > DESC_SLOTS;
    region_ends += model.region_ends;
    if (model.emitted.size() > 0) begin
      word_info[id] = '{model.emitted.size(), 0,
                        model.region_ends + 1 + (model.emitted.size() > DESC_SLOTS ? 1 : 0)};
      desc_outstanding += model.emitted.size();
      desc_words_left++;
    end
    switched = prev_flow >= 0 && prev_flow != current.flow && prev_flow[0] == current.flow[0];
    if (measuring) begin
      allowed_cycles += model.allowed_cycles() + (measure_started ? switched : 0);
      design_cycles += model.design_cycles(DESC_SLOTS) + (measure_started ? switched : 0);
      if (!measure_started) stretch_first_cycle = core_cycles;
      stretch_last_cycle = core_cycles;
      stretch_words++;
      measure_started = 1;
    end
    prev_flow = current.flow;
    if (virus_on) begin
      if (virus_flow_cycle.exists(current.flow) && core_cycles - virus_flow_cycle[current.flow] < VIRUS_FLOW_SPACING)
        fail($sformatf("virus: flow %0d again after %0d cycles", current.flow, core_cycles - virus_flow_cycle[current.flow]));
      virus_flow_cycle[current.flow] = core_cycles;
    end
    if (latency_armed) begin
      if (model.emitted.size() == 0) fail("latency word emits no descriptor");
      latency_armed = 0;
      latency_waiting = 1;
      latency_word = id;
      latency_flow = current.flow;
      latency_start = core_cycles;
    end
    words_accepted++;
    current_valid = 0;
  endfunction

  function automatic void check_payload();
    payload_t expected;
    bit [31:0] keep;
    if (payload_expected.size() == 0) begin
      fail($sformatf("payload beat of flow %0d with no word outstanding", m_axis_data_tuser));
      return;
    end
    expected = payload_expected.pop_front();
    payload_left--;
    keep = (expected.lanes == 32) ? '1 : ((32'd1 << expected.lanes) - 1);
    if (m_axis_data_tdata !== expected.data || m_axis_data_tkeep !== keep ||
        m_axis_data_tlast !== expected.last || m_axis_data_tuser !== expected.flow)
      fail($sformatf("payload beat: flow %0d keep %h last %0d, expected flow %0d keep %h last %0d%s",
                     m_axis_data_tuser, m_axis_data_tkeep, m_axis_data_tlast, expected.flow, keep,
                     expected.last, m_axis_data_tdata !== expected.data ? ", data differs" : ""));
  endfunction

  function automatic void check_descriptors();
    int flow = m_axis_desc_tuser;
    int slots = 0;
    int word = -1;
    bit stream_end = 0;
    while (slots < DESC_SLOTS && m_axis_desc_tkeep[8*slots +: 8] == 8'hFF) slots++;
    if (slots == 0 || m_axis_desc_tkeep != ((1 << (8 * slots)) - 1)) begin
      fail($sformatf("descriptor tkeep %h is not whole slots from slot 0", m_axis_desc_tkeep));
      return;
    end
    for (int k = 0; k < slots; k++) begin
      pending_descriptor_t expected;
      bit [63:0] value = m_axis_desc_tdata[64*k +: 64];
      if (desc_expected[flow].size() == 0) begin
        fail($sformatf("flow %0d slot %0d: unexpected descriptor %016h (%s)", flow, k, value,
                       describe(value)));
        return;
      end
      expected = desc_expected[flow].pop_front();
      desc_outstanding--;
      if (value != expected.value)
        fail($sformatf("flow %0d slot %0d: got %016h (%s), expected %016h (%s)", flow, k, value,
                       describe(value), expected.value, describe(expected.value)));
      if (k == 0) word = expected.word;
      else if (expected.word != word) fail($sformatf("flow %0d: one beat holds descriptors of two words", flow));
      stream_end |= expected.value[57] || expected.value[58] || expected.value[59];
      if (word_info.exists(expected.word)) word_info[expected.word].left--;
    end
    if (word_info.exists(word)) begin
      word_info[word].beats++;
      if (word_info[word].left == 0) begin
        if (word_info[word].beats > word_info[word].allowed)
          fail($sformatf("flow %0d: a word's descriptors took %0d beats, at most %0d allowed", flow,
                         word_info[word].beats, word_info[word].allowed));
        word_info.delete(word);
        desc_words_left--;
      end
    end
    if (m_axis_desc_tlast !== stream_end)
      fail($sformatf("flow %0d: descriptor tlast %0d, expected %0d", flow, m_axis_desc_tlast, stream_end));
    totals[DESCRIPTORS] += slots;
    for (int k = 0; k < slots; k++) begin
      totals[ERRORS] += m_axis_desc_tdata[64*k + 58];
      totals[MESSAGES] += m_axis_desc_tdata[64*k + 57];
    end
  endfunction

  // core clock: sample, check, then drive
  always @(posedge core_clk) begin : core_edge
    bit [255:0] half;
    int cycles;
    bit in_reset;
    bit was_in_reset;
    bit input_done;
    bit data_done;
    bit desc_done;

    core_cycles++;
    core_samples_core.push_back(core_rst_n);
    if (core_samples_core.size() > 4) void'(core_samples_core.pop_front());
    in_reset = !core_rst_n;
    was_in_reset = 0;
    for (int age = 1; age <= sync_edges() + 1; age++) was_in_reset |= sampled_low(core_samples_core, age);

    input_done = s_axis_tvalid && s_axis_tready;
    data_done = m_axis_data_tvalid && m_axis_data_tready;
    desc_done = m_axis_desc_tvalid && m_axis_desc_tready;

    // nothing passes while the datapath is in reset
    if ((in_reset || was_in_reset) && (s_axis_tready || m_axis_data_tvalid || m_axis_desc_tvalid)) begin
      fail($sformatf("core reset: tready %0d, data tvalid %0d, descriptor tvalid %0d",
                     s_axis_tready, m_axis_data_tvalid, m_axis_desc_tvalid));
      input_done = 0;
      data_done = 0;
      desc_done = 0;
    end
    if (in_reset) flush_expected();

    // AXI4-Stream: an offered output stays until taken
    if (!in_reset && data_waiting && (!m_axis_data_tvalid ||
        {m_axis_data_tdata, m_axis_data_tkeep, m_axis_data_tlast, m_axis_data_tuser} !== data_held))
      fail("payload output changed before it was taken");
    if (!in_reset && desc_waiting && (!m_axis_desc_tvalid ||
        {m_axis_desc_tdata, m_axis_desc_tkeep, m_axis_desc_tlast, m_axis_desc_tuser} !== desc_held))
      fail("descriptor output changed before it was taken");
    data_waiting = m_axis_data_tvalid && !m_axis_data_tready && !in_reset;
    data_held = {m_axis_data_tdata, m_axis_data_tkeep, m_axis_data_tlast, m_axis_data_tuser};
    desc_waiting = m_axis_desc_tvalid && !m_axis_desc_tready && !in_reset;
    desc_held = {m_axis_desc_tdata, m_axis_desc_tkeep, m_axis_desc_tlast, m_axis_desc_tuser};

    // latency: the first descriptor beat after an isolated word
    if (latency_waiting && m_axis_desc_tvalid) begin
      cycles = int'(core_cycles - latency_start - 1);
      if (m_axis_desc_tuser != latency_flow || desc_expected[latency_flow].size() == 0 ||
          desc_expected[latency_flow][0].word != latency_word)
        fail("first descriptor after an isolated word is not that word's");
      if (cycles > latency_max) latency_max = cycles;
      latency_last = cycles;
      latency_waiting = 0;
    end

    // power virus window
    if (virus_on && words_accepted >= virus_from && words_accepted < virus_to) begin
      if (!virus_in_window) virus_start_ns = $realtime;
      virus_in_window = 1;
      virus_end_ns = $realtime;
      virus_cycles++;
      if (!input_done || !data_done || !desc_done || m_axis_desc_tkeep != '1)
        fail($sformatf("virus window: accepted %0d, payload %0d, descriptor %0d, tkeep %h", input_done,
                       data_done, desc_done, m_axis_desc_tkeep));
      if (payload_left < FIFO_FILL_WORDS || desc_words_left < FIFO_FILL_WORDS)
        fail($sformatf("virus window: %0d words of payload and %0d of descriptors outstanding",
                       payload_left, desc_words_left));
    end

    // throughput
    if (measuring && measure_started && s_axis_tvalid && !s_axis_tready) stall_cycles++;

    // port events for the counters
    if (s_axis_tvalid && !s_axis_tready) totals[STALLS]++;
    if (input_done) totals[WORDS]++;

    if (input_done) begin
      if (bist_mode) fail("a word was accepted in BIST mode");
      if (expect_no_input && $realtime > no_input_after) fail("a word was accepted with ENABLE low");
      accept_word();
    end
    if (data_done) check_payload();
    if (desc_done) check_descriptors();

    // counter reset edges are A+2 to R+1, or A to R-1 in test mode
    if (sampled_low(core_samples_core, sync_edges())) begin
      clear_early = totals;
      clear_late = totals;
    end
    totals_history.push_back(totals);
    if (totals_history.size() > 5) void'(totals_history.pop_front());
    totals_lag = totals_history[0];

    // pass-through, two edges behind
    if (pt_edges >= 2) begin
      if (pt_out_valid !== pt_valid_history[1])
        fail($sformatf("pt_out_valid %0d, expected %0d", pt_out_valid, pt_valid_history[1]));
      else if (pt_valid_history[1] && pt_out_data !== pt_data_history[1])
        fail("pt_out_data differs from pt_in_data two cycles earlier");
    end
    pt_data_history[1] = pt_data_history[0];
    pt_valid_history[1] = pt_valid_history[0];
    pt_data_history[0] = pt_in_data;
    pt_valid_history[0] = pt_in_valid;
    pt_edges++;

    // drive the stream
    if (!current_valid && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0) send_queue[0].gap--;
      else begin
        current = send_queue.pop_front();
        current_valid = 1;
      end
    end
    s_axis_tvalid <= current_valid;
    s_axis_tdata <= current.data;
    s_axis_tkeep <= current.keep;
    s_axis_tlast <= current.last;
    s_axis_tuser <= current.flow;
    m_axis_data_tready <= next_ready(data_policy, data_burst);
    m_axis_desc_tready <= next_ready(desc_policy, desc_burst);

    // pass-through stimulus
    if (pt_mode == 1) begin
      half = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
              $urandom()};
      pt_in_data <= pt_in_data ^ {half, ~half};
      pt_in_valid <= 1;
    end else begin
      for (int i = 0; i < 16; i++) pt_in_data[32*i +: 32] <= $urandom();
      pt_in_valid <= chance(70);
    end
  end

  // The throughput figures of one measured stretch. lost_cycles counts the stalls beyond the
  // requirements' events (the end of a chunk's data, a same-bank flow switch, a word that closes
  // more than four fields); design_lost_cycles counts them beyond the design's own events, which
  // add the end of every Content-Length body and take more than DESC_SLOTS descriptors in place
  // of more than four fields.
  task automatic measure_begin();
    measuring = 1;
    measure_started = 0;
    stall_cycles = 0;
    allowed_cycles = 0;
    design_cycles = 0;
    stretch_words = 0;
  endtask

  task automatic measure_end();
    measuring = 0;
    lost_measured = 1;
    if (stall_cycles > allowed_cycles) lost_cycles += stall_cycles - allowed_cycles;
    if (stall_cycles > design_cycles) design_lost_cycles += stall_cycles - design_cycles;
    $display("throughput: %0d words from edge %0d to %0d, %0d stall cycles, %0d allowed by the requirements, %0d by the design's events",
             stretch_words, stretch_first_cycle, stretch_last_cycle, stall_cycles, allowed_cycles, design_cycles);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited = 0;
    while ((send_queue.size() > 0 || current_valid || payload_expected.size() > 0 || desc_outstanding > 0) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("outputs did not drain: %0d words queued, %0d payload beats and %0d descriptors outstanding",
                     send_queue.size() + current_valid, payload_expected.size(), desc_outstanding));
    wait_core(2);
  endtask

  task automatic send(word_t w);
    send_queue.push_back(w);
  endtask

  // a flow's bytes as whole words from lane 0, the last one short
  task automatic send_text(int flow, string text, bit last = 0, int size = 32);
    int first = 0;
    do begin
      int lanes = (text.len() - first < size) ? text.len() - first : size;
      send(make_word(flow, text_data(text, first), lanes, last && first + lanes >= text.len()));
      first += lanes;
    end while (first < text.len());
  endtask

  task automatic send_end(int flow);
    send(make_word(flow, '0, 0, 1));
  endtask

  function automatic void reset_sources();
    for (int i = 0; i < 512; i++) begin
      if (sources[i] == null) begin
        sources[i] = new();
        sources[i].client = chance(55);
      end
      sources[i].clear();
    end
  endfunction

  function automatic word_t source_word(int flow, int gap = 0);
    bit [255:0] data;
    int lanes;
    bit last;
    sources[flow].take(chance(4) ? $urandom_range(31) : 32, data, lanes, last);
    return make_word(flow, data, lanes, last, gap);
  endfunction

  function automatic void pick_flows(ref int flows[$], input int count, int parity = -1);
    bit used[512];
    flows.delete();
    while (flows.size() < count) begin
      int flow = $urandom_range(510);
      if (parity >= 0) flow = (flow & ~1) | parity;
      if (flow != SPARE_FLOW && !used[flow]) begin
        used[flow] = 1;
        flows.push_back(flow);
      end
    end
  endfunction

  // AHB-Lite master, one access at a time
  int fabric_edge;
  l7p_ahb_request ahb_queue[$];
  l7p_ahb_request ahb_offered;
  l7p_ahb_request ahb_active;
  bit ahb_wait_error;
  int ahb_waits;
  bit core_seen_edge[int];
  bit fabric_seen_edge[int];

  always @(posedge fabric_clk) begin
    fabric_edge++;
    core_samples_fabric.push_back(core_rst_n);
    fabric_samples_fabric.push_back(fabric_rst_n);
    if (core_samples_fabric.size() > 4) void'(core_samples_fabric.pop_front());
    if (fabric_samples_fabric.size() > 4) void'(fabric_samples_fabric.pop_front());
    core_seen_edge[fabric_edge] = sampled_low(core_samples_fabric, sync_edges());
    fabric_seen_edge[fabric_edge] = sampled_low(fabric_samples_fabric, sync_edges());

    // data phase
    if (ahb_active != null) begin
      if (ahb_hreadyout) begin
        ahb_active.error = ahb_hresp;
        ahb_active.rdata = ahb_hrdata;
        ahb_active.end_edge = fabric_edge;
        ahb_active.end_time = $realtime;
        ahb_active.counts_after = totals;
        if (ahb_hresp && !ahb_wait_error) ahb_active.problem = "ERROR response without its first cycle";
        if (!ahb_hresp && ahb_wait_error) ahb_active.problem = "ERROR first cycle ended with OKAY";
        ahb_active.done = 1;
        ahb_active = null;
      end else begin
        ahb_waits++;
        if (ahb_wait_error && !ahb_hresp) ahb_active.problem = "hresp fell inside an ERROR response";
        ahb_wait_error = ahb_hresp;
      end
    end

    // address phase
    if (ahb_offered != null) begin
      if (ahb_offered.ready_low > 0) begin
        ahb_offered.ready_low--;
        if (!ahb_hreadyout) ahb_offered.problem = "slave took an address phase while hready was low";
      end else if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_offered.taken = 1;
        ahb_offered.phase_edge = fabric_edge;
        ahb_offered.phase_time = $realtime;
        ahb_offered.counts_lagged = totals_lag;
        ahb_offered.counts_phase = totals;
        ahb_active = ahb_offered;
        ahb_wait_error = 0;
        ahb_waits = 0;
        ahb_hwdata <= ahb_offered.wdata;
        ahb_offered = null;
      end else if (!ahb_offered.select || !ahb_offered.trans[1]) begin
        if (!ahb_hreadyout) ahb_offered.problem = "slave answered a cycle that was not a transfer";
        ahb_offered.done = 1;
        ahb_offered = null;
      end
    end
    hready_hold <= ahb_offered != null && ahb_offered.ready_low > 0;

    // drive the next address phase
    if (ahb_offered == null && ahb_active == null && ahb_queue.size() > 0 && ahb_queue[0].at_edge <= fabric_edge + 1) begin
      ahb_offered = ahb_queue.pop_front();
      hready_hold <= ahb_offered.ready_low > 0;
    end
    if (ahb_offered != null) begin
      ahb_hsel <= ahb_offered.select;
      ahb_htrans <= ahb_offered.trans;
      ahb_haddr <= ahb_offered.address;
      ahb_hwrite <= ahb_offered.write;
      ahb_hsize <= ahb_offered.size;
    end else begin
      ahb_hsel <= chance(50);
      ahb_htrans <= 2'b00;
      ahb_haddr <= $urandom();
      ahb_hwrite <= chance(50);
      ahb_hsize <= $urandom();
    end
    ahb_hburst <= $urandom();
    ahb_hprot <= $urandom();
  end

  function automatic bit core_register(bit [11:0] address);
    return address == ADDR_CTRL || (address >= ADDR_WORDS && address <= ADDR_WORDS + 12'h10) ||
           address == ADDR_COUNTER_CLEAR;
  endfunction

  // the response that the AHB-Lite port rules give for a finished access
  function automatic void check_response(l7p_ahb_request request, output bit reset_met);
    bit bad_shape = request.size != 3'b010 || request.address[1:0] != 2'b00;
    bit core = core_register(request.address);
    int waits = request.end_edge - request.phase_edge - 1;
    reset_met = 0;
    for (int e = request.phase_edge; e < request.end_edge; e++) begin
      if (fabric_seen_edge[e]) reset_met = 1;
      if (core && core_seen_edge[e]) reset_met = 1;
    end
    if (request.problem != "") fail($sformatf("AHB %03h: %s", request.address, request.problem));
    if (request.error != (bad_shape || reset_met))
      fail($sformatf("AHB %s %03h size %0d: %s, expected %s", request.write ? "write" : "read",
                     request.address, request.size, request.error ? "ERROR" : "OKAY",
                     request.error ? "OKAY" : "ERROR"));
    else if (!request.error && !core && waits != 0)
      fail($sformatf("AHB %03h: %0d wait states on a fabric register", request.address, waits));
    else if (!request.error && !request.write && request.address == ADDR_STATUS &&
             request.rdata[0] !== core_seen_edge[request.phase_edge])
      fail($sformatf("STATUS.CORE_RESET reads %0d at fabric edge %0d, expected %0d", request.rdata[0],
                     request.phase_edge, core_seen_edge[request.phase_edge]));
    else if (!request.error && core && (waits < 4 || waits > 5))
      fail($sformatf("AHB %03h: %0d wait states on a core register", request.address, waits));
  endfunction

  task automatic ahb_start(l7p_ahb_request request);
    request.done = 0;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_finish(l7p_ahb_request request, output bit reset_met);
    int waited = 0;
    while (!request.done && waited < 200) begin
      @(posedge fabric_clk);
      waited++;
    end
    reset_met = 0;
    if (!request.done) fail($sformatf("AHB access to %03h never finished", request.address));
    else if (request.taken) check_response(request, reset_met);
  endtask

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, input bit [2:0] size = 3'b010, input int at_edge = 0);
    l7p_ahb_request request = new();
    bit reset_met;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.trans = chance(20) ? 2'b11 : 2'b10;
    request.at_edge = at_edge;
    ahb_start(request);
    ahb_finish(request, reset_met);
    rdata = request.rdata;
    error = request.error;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    ahb_access(1, address, wdata, rdata, error);
    if (error) fail($sformatf("write of %08h to %03h ended with ERROR", wdata, address));
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] rdata;
    bit error;
    ahb_access(0, address, 0, rdata, error);
    if (error) fail($sformatf("read of %03h ended with ERROR", address));
    else if (rdata !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, rdata, expected));
  endtask

  // a counter read agrees with the port events between the address phase and the end
  task automatic check_counter(int index);
    l7p_ahb_request request = new();
    bit reset_met;
    longint low;
    longint high;
    request.address = ADDR_WORDS + 12'(4 * index);
    ahb_start(request);
    ahb_finish(request, reset_met);
    if (request.error) return;
    low = request.counts_lagged[index] - clear_late[index];
    high = request.counts_after[index] - clear_early[index];
    if (low < 0) low = 0;
    if (longint'(request.rdata) < low || longint'(request.rdata) > high)
      fail($sformatf("counter %03h reads %0d, the ports saw %0d to %0d", request.address, request.rdata,
                     low, high));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 5; i++) check_counter(i);
  endtask

  task automatic clear_counters();
    l7p_ahb_request request = new();
    bit reset_met;
    request.write = 1;
    request.address = ADDR_COUNTER_CLEAR;
    request.wdata = 32'h1;
    ahb_start(request);
    ahb_finish(request, reset_met);
    if (!request.error) begin
      clear_early = request.counts_phase;
      clear_late = request.counts_after;
    end
  endtask

  // resets: a change of a pin never meets an edge of either clock
  function automatic real off_edge(real t);
    while (1) begin
      real core_phase = t - core_half_ns * $floor(t / core_half_ns);
      real fabric_phase = t - fabric_phase_ns - $floor(t - fabric_phase_ns);
      if (core_phase > 0.03 && core_phase < core_half_ns - 0.03 && fabric_phase > 0.03 && fabric_phase < 0.97)
        return t;
      t += 0.037;
    end
  endfunction

  task automatic off_edge_delay(real span);
    real target = off_edge($realtime + span);
    #(target - $realtime);
  endtask

  // fabric rising edge n is at fabric_phase_ns + 1 + 2 (n - 1)
  function automatic int fabric_edge_after(real t);
    return int'($floor((t - fabric_phase_ns - 1.0) / 2.0)) + 2;
  endfunction

  int core_release_edge;
  int fabric_release_edge;

  // Parallel steps use join_none and this count instead of fork-join, because Verilator
  // with line coverage can split a fork's join from its declaration and fail to compile.
  int branches;

  function automatic void core_reset_begins();
    send_queue.delete();
    reset_sources();
    current = make_word(SPARE_FLOW, text_data("GET / HTTP/1.1\r\n\r\n"), 18, 1);
    current_valid = 1;
  endfunction

  // An access given here is queued for fabric edge R + after, R being the first edge that
  // samples the released pin high.
  task automatic pulse_core_reset(real length = RESET_NS, l7p_ahb_request request = null, int after = 0);
    real release_time;
    off_edge_delay(0.0);
    release_time = off_edge($realtime + length);
    core_rst_n = 0;
    core_reset_begins();
    core_release_edge = fabric_edge_after(release_time);
    if (request != null) begin
      request.at_edge = core_release_edge + after;
      ahb_start(request);
    end
    #(0.001);
    if (s_axis_tready || m_axis_data_tvalid || m_axis_desc_tvalid)
      fail("tready or tvalid high just after core reset fell");
    #(release_time - $realtime);
    core_rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(real length = RESET_NS, l7p_ahb_request request = null, int after = 0);
    real release_time;
    off_edge_delay(0.0);
    release_time = off_edge($realtime + length);
    fabric_rst_n = 0;
    fabric_release_edge = fabric_edge_after(release_time);
    if (request != null) begin
      request.at_edge = fabric_release_edge + after;
      ahb_start(request);
    end
    #(release_time - $realtime);
    fabric_rst_n = 1;
  endtask

  // normal accesses again from edge R+2 of the later release
  task automatic settle_after_reset();
    int last = core_release_edge > fabric_release_edge ? core_release_edge : fabric_release_edge;
    while (fabric_edge < last + 1) @(posedge fabric_clk);
  endtask

  task automatic start_up();
    reset_sources();
    branches = 2;
    fork
      begin
        pulse_core_reset(RESET_NS + 3.0);
        branches--;
      end
      begin
        pulse_fabric_reset(RESET_NS + 1.0);
        branches--;
      end
    join_none
    wait (branches == 0);
    settle_after_reset();
    wait_core(4);
  endtask

  `include "l7p_tb_tests.svh"

  // clocks and watchdog, started once the periods are known
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(fabric_phase_ns);
    forever #(1.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    wait (clocks_on);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish();
  end

  // The core half period is kept to even picoseconds and the fabric edges to odd ones, so
  // edges of the two clocks never coincide and no sample depends on event order.
  initial begin
    real period = 0.9434;
    int phase_ps;
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 17;
      for (int i = 0; i < test.len(); i++) seed = seed * 31 + int'(test[i]);
    end
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period));
    core_half_ns = 2.0 * $floor(period * 250.0 + 0.5) / 1000.0;
    phase_ps = 2 * $urandom_range(700, 50) + 1;
    fabric_phase_ns = phase_ps / 1000.0;
    $display("%s: seed %0d, core period %0.4f ns, fabric phase %0.3f ns", test, seed,
             2.0 * core_half_ns, fabric_phase_ns);
    model = new();
    clocks_on = 1'b1;
    start_up();
    case (test)
      "virus": test_virus();
      "latency": test_latency();
      "directed": test_directed();
      "random": test_random();
      "switch": test_switch();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_drained();
    wait_core(8);
    check_counters();
    finish();
  end

endmodule
