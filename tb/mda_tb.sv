`timescale 1ns/1ps

class top_stimulus;
  mda_ref_pkg::mda_book book;
  bit [31:0] next_sequence = 1;
  int mode;
  int invalid_percent;
  int disabled_percent;
  int lines_per_lane = 128;
  bit guard;
  bit slice_on [6];
  bit slice_paused [6];
  bit [63:0] price [int];

  function mda_ref_pkg::feed_word_t word(bit [10:0] instrument, bit [1:0] side, bit [63:0] price_value,
                                         bit [31:0] size);
    next_sequence++;
    return mda_ref_pkg::make_feed(instrument, side, next_sequence, price_value, size, {$urandom, $urandom});
  endfunction

  // each instrument belongs to the feed given by its line modulo 4
  function bit [10:0] owned(int feed, int slice, int bank);
    int line;
    line = ($urandom_range(0, lines_per_lane / 4 - 1) * 4 + feed) % 128;
    return {slice[2:0], bank[0], line[6:0]};
  endfunction

  function int pick_slice(bit want_enabled);
    int candidates [$];
    for (int s = 0; s < 6; s++)
      if (slice_on[s] == want_enabled && !slice_paused[s])
        candidates.push_back(s);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  function bit [1:0] pick_side();
    int pick;
    pick = $urandom_range(0, 99);
    return pick < 42 ? mda_ref_pkg::SIDE_BID : pick < 84 ? mda_ref_pkg::SIDE_ASK : mda_ref_pkg::SIDE_TRADE;
  endfunction

  // an update that rewrites only the sequence, stamps and side of what is stored
  function mda_ref_pkg::feed_word_t repeat_word(bit [10:0] instrument);
    mda_ref_pkg::line_t stored;
    bit [1:0] side;
    if (!book.line_valid.exists(instrument) || !book.line_valid[instrument])
      return word(instrument, mda_ref_pkg::SIDE_BID, 64'd0, 32'd0);
    stored = book.lines[instrument];
    side = stored[460:459];
    case (side)
      mda_ref_pkg::SIDE_BID: return word(instrument, side, stored[63:0], stored[223:192]);
      mda_ref_pkg::SIDE_ASK: return word(instrument, side, stored[127:64], stored[255:224]);
      default: return word(instrument, side, stored[191:128], stored[287:256]);
    endcase
  endfunction

  function mda_ref_pkg::feed_word_t invalid_word(int feed);
    int slice;
    slice = pick_slice(1'b1);
    if (slice < 0 || $urandom_range(0, 1) == 0)
      return word({$urandom_range(6, 7), owned(feed, 0, $urandom_range(0, 1))[7:0]}, pick_side(), 64'd1, 32'd1);
    return word(owned(feed, slice, $urandom_range(0, 1)), mda_ref_pkg::SIDE_INVALID, 64'd2, 32'd2);
  endfunction

  function mda_ref_pkg::feed_word_t random_word(int feed);
    int slice;
    int pick;
    pick = $urandom_range(0, 99);
    if (mode == 3 || pick < invalid_percent)
      return invalid_word(feed);
    slice = -1;
    if (pick < invalid_percent + disabled_percent)
      slice = pick_slice(1'b0);
    if (slice < 0)
      slice = pick_slice(1'b1);
    if (slice < 0)
      return invalid_word(feed);
    if (guard)
      return repeat_word(owned(feed, slice, $urandom_range(0, 1)));
    return word(owned(feed, slice, $urandom_range(0, 1)), pick_side(), 64'd1000 + $urandom_range(0, 3),
                32'd100 * $urandom_range(1, 3));
  endfunction

  // market-like traffic: each feed owns three lanes, popular lines are updated more often
  function mda_ref_pkg::feed_word_t workload_word(int feed);
    int lane;
    int line;
    int instrument;
    int pick;
    bit [1:0] side;
    lane = 3 * feed + $urandom_range(0, 2);
    line = $urandom_range(0, 39);
    if ($urandom_range(0, 1) == 0)
      line = line % 8;
    instrument = (lane / 2) * 256 + (lane % 2) * 128 + line;
    if (!price.exists(instrument))
      price[instrument] = 64'd100000 + $urandom_range(0, 1000);
    pick = $urandom_range(0, 99);
    side = pick < 45 ? mda_ref_pkg::SIDE_BID : pick < 90 ? mda_ref_pkg::SIDE_ASK : mda_ref_pkg::SIDE_TRADE;
    if ($urandom_range(0, 2) == 0)
      price[instrument] = price[instrument] + $urandom_range(0, 2) - 1;
    return word(instrument[10:0], side, price[instrument] + (side == mda_ref_pkg::SIDE_ASK ? 5 : 0),
                32'd100 * $urandom_range(1, 4));
  endfunction

  function mda_ref_pkg::feed_word_t next_word(int feed);
    if (mode == 2)
      return workload_word(feed);
    return random_word(feed);
  endfunction
endclass

class register_history;
  int edges [$];
  bit [31:0] values [$];

  function void write(int edge_index, bit [31:0] value);
    edges.push_back(edge_index);
    values.push_back(value);
  endfunction

  function bit [31:0] value_before(int edge_index);
    bit [31:0] value;
    value = '0;
    foreach (edges[k])
      if (edges[k] < edge_index)
        value = values[k];
    return value;
  endfunction

  function bit [31:0] current();
    return values.size() == 0 ? 32'd0 : values[$];
  endfunction
endclass

module mda_tb;
  import mda_ref_pkg::*;

  localparam real TOD_PERIOD = 3.2;
  localparam int REG_ENABLE = 16'h20;
  localparam int REG_STATUS = 16'h24;
  localparam int REG_DROP_INVALID = 16'h30;
  localparam int REG_DROP_DISABLED = 16'h34;
  localparam int REG_DROP_LINES = 16'h38;
  localparam int REG_LINK_SEQ = 16'h3C;

  real period_ns = 0.8696;
  real axi_offset_ns;
  string test_name = "random";
  int seed = 1;

  bit core_clk;
  bit axi_clk;
  bit tod_clk;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic tod_rst_n = 1'b0;
  logic [3:0] feed_valid = '0;
  wire [3:0] feed_ready;
  logic [255:0] feed_data [4];
  wire req_valid;
  logic req_ready = 1'b0;
  wire [511:0] req_data;
  wire [63:0] req_header;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic [63:0] tod_time;
  wire [215:0] scan_out;

  mda_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .tod_clk(tod_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .tod_rst_n(tod_rst_n),
    .feed0_valid(feed_valid[0]),
    .feed0_ready(feed_ready[0]),
    .feed0_data(feed_data[0]),
    .feed1_valid(feed_valid[1]),
    .feed1_ready(feed_ready[1]),
    .feed1_data(feed_data[1]),
    .feed2_valid(feed_valid[2]),
    .feed2_ready(feed_ready[2]),
    .feed2_data(feed_data[2]),
    .feed3_valid(feed_valid[3]),
    .feed3_ready(feed_ready[3]),
    .feed3_data(feed_data[3]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_header(req_header),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .tod_time(tod_time),
    .scan_en(1'b0),
    .scan_in(216'd0),
    .scan_out(scan_out)
  );

  mda_scoreboard board;
  top_stimulus stimulus;
  register_history registers [int];

  // feeds
  feed_word_t feed_queue [4][$];
  feed_word_t head [4];
  bit offered [4];
  int feed_rate [4];
  int req_ready_percent = 100;
  int req_low_cycles;

  // bench view of the registers in force
  bit slice_on [6];
  bit feed_on [4];
  bit [31:0] base_active [6];
  real slice_off_time [6];
  real slice_change_time [6];
  bit [31:0] recent_sequence [$];
  real recent_time [$];
  real feed_off_time [4];
  int late_lines [6];
  bit drained_seen [6];
  int slice_lines [6];
  int lane_lines [12];

  // expected counters
  int expected_invalid;
  int expected_disabled;
  int uncertain_disabled;
  int expected_lines_dropped;
  bit lines_dropped_known = 1'b1;
  int link_count;
  bit [31:0] expected_tag;
  bit tag_restart;

  // time and reset tracking
  int core_cycle;
  int axi_cycle;
  int core_reset_edges;
  int core_release_edges = 1000;
  int tod_reset_edges;
  int tod_release_edges = 1000;
  int axi_reset_edges;
  int axi_release_edges = 1000;
  real release_time;
  bit waiting_ready;
  real stamp_lag;
  real tod_sample_time [bit [63:0]];
  real accept_time [bit [31:0]];
  int accept_edge [bit [31:0]];
  int first_valid_edge [bit [31:0]];
  int latency_worst;
  bit measure_latency;
  int accepted_total;
  int feed_accepts [4];
  int first_accept_edge = -1;
  int last_accept_edge;
  bit judging;
  bit req_stalled;
  logic [511:0] req_data_previous;
  logic [63:0] req_header_previous;
  bit [10:0] free_order_instrument = 11'h7FF;
  line_t free_order_lines [$];
  int failures;

  function void fail(string text);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    stamp_lag = 3.0 * TOD_PERIOD + 4.0 * period_ns;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // the axi_clk edge follows every second core_clk edge by the divider's delay
  initial begin
    @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      #(axi_offset_ns) axi_clk = 1'b1;
      @(posedge core_clk);
      #(axi_offset_ns) axi_clk = 1'b0;
    end
  end

  initial begin
    tod_time = {1'b0, 31'($urandom), $urandom};
    #($urandom_range(0, 3199) / 1000.0);
    forever begin
      #(TOD_PERIOD / 2.0) tod_clk = 1'b1;
      #(TOD_PERIOD / 2.0) tod_clk = 1'b0;
    end
  end

  always @(posedge tod_clk)
    tod_sample_time[tod_time] = $realtime;

  always @(negedge tod_clk)
    tod_time <= tod_time + 64'd3200;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (!tod_rst_n) begin
      tod_reset_edges++;
      tod_release_edges = 0;
    end else begin
      tod_reset_edges = 0;
      tod_release_edges++;
    end
  end

  always @(posedge axi_clk) begin
    axi_cycle++;
    if (!axi_rst_n) begin
      axi_reset_edges++;
      axi_release_edges = 0;
    end else begin
      axi_reset_edges = 0;
      axi_release_edges++;
    end
  end

  // core monitor and drivers
  always begin
    @(negedge core_clk);
    monitor();
    @(posedge core_clk);
    #0.1 drive();
  end

  function void on_accept(int feed, feed_word_t word, real edge_time, int edge_index);
    update_t update;
    bit [2:0] slice;
    accepted_total++;
    if (first_accept_edge < 0)
      first_accept_edge = edge_index;
    last_accept_edge = edge_index;
    if (!core_rst_n)
      return;
    slice = word[10:8];
    if (word[12:11] == SIDE_INVALID || slice >= 6) begin
      expected_invalid++;
      return;
    end
    // the core sees an enable change up to four edges after the register
    if (edge_time - slice_change_time[slice] < 4.5 * period_ns) begin
      uncertain_disabled++;
    end else if (!slice_on[slice]) begin
      expected_disabled++;
      return;
    end
    update = pack_update(word, 64'd0);
    void'(board.accept(update));
    recent_sequence.push_back(word[63:32]);
    recent_time.push_back(edge_time);
    while (recent_time.size() > 0 && edge_time - recent_time[0] > 4000.0 * period_ns) begin
      void'(recent_sequence.pop_front());
      void'(recent_time.pop_front());
    end
    accept_time[word[63:32]] = edge_time;
    accept_edge[word[63:32]] = edge_index;
  endfunction

  function void on_line(real edge_time, int edge_index);
    bit [2:0] slice;
    bit [31:0] sequence_number;
    bit [63:0] stamp;
    string text;
    slice = req_data[458:456];
    sequence_number = req_data[319:288];

    // tag
    if (tag_restart) begin
      if (req_header[63:32] == 0) begin
        tag_restart = 1'b0;
        expected_tag = 1;
      end else if (!core_rst_n && req_header[63:32] == expected_tag) begin
        expected_tag++;
      end else begin
        fail($sformatf("tag %0d after a core reset", req_header[63:32]));
        expected_tag = req_header[63:32] + 1;
      end
    end else if (req_header[63:32] != expected_tag) begin
      fail($sformatf("tag %0d, expected %0d", req_header[63:32], expected_tag));
      expected_tag = req_header[63:32] + 1;
    end else begin
      expected_tag++;
    end
    link_count++;

    if (slice >= 6) begin
      fail($sformatf("line of instrument %h sent", req_data[458:448]));
      return;
    end
    slice_lines[slice]++;
    lane_lines[2 * slice + req_data[455]]++;
    if (req_header[31:0] != base_active[slice] + req_data[455:448])
      fail($sformatf("header address %h for instrument %h, base %h", req_header[31:0], req_data[458:448],
                     base_active[slice]));
    if (!slice_on[slice]) begin
      if (drained_seen[slice])
        fail($sformatf("line of slice %0d sent after it read as drained", slice));
      else if (edge_time - slice_off_time[slice] > 5.5 * period_ns) begin
        late_lines[slice]++;
        if (late_lines[slice] > 2)
          fail($sformatf("line of disabled slice %0d sent", slice));
      end
    end

    if (req_data[458:448] == free_order_instrument) begin
      free_order_lines.push_back(req_data);
    end else begin
      text = board.check_line(req_data);
      if (text != "")
        fail(text);
    end

    // stamp lag
    if (accept_time.exists(sequence_number)) begin
      stamp = req_data[447:384];
      if (!tod_sample_time.exists(stamp))
        fail($sformatf("stamp %h of sequence %0d is no sampled time of day", stamp, sequence_number));
      else if (tod_sample_time[stamp] > accept_time[sequence_number] + 0.001
               || tod_sample_time[stamp] < accept_time[sequence_number] - stamp_lag - 0.001)
        fail($sformatf("stamp of sequence %0d sampled at %0t for an accept at %0t", sequence_number,
                       tod_sample_time[stamp], accept_time[sequence_number]));
    end
  endfunction

  function void monitor();
    real edge_time;
    int edge_index;
    edge_time = $realtime + period_ns / 2.0;
    edge_index = core_cycle + 1;
    if (core_reset_edges >= 4)
      judging = 1'b1;

    // readies held low by reset, time and enables
    for (int feed = 0; feed < 4; feed++) begin
      if (judging && feed_ready[feed] !== 1'b0) begin
        if (core_reset_edges >= 3 || (core_rst_n && core_release_edges < 2))
          fail($sformatf("feed%0d ready in core reset (%0d edges low, %0d high)", feed, core_reset_edges, core_release_edges));
        if (tod_reset_edges >= 4 || (tod_rst_n && tod_release_edges < 2))
          fail($sformatf("feed%0d ready in time-of-day reset (%0d edges low, %0d high)", feed, tod_reset_edges, tod_release_edges));
        if (!feed_on[feed] && edge_time - feed_off_time[feed] > 4.5 * period_ns)
          fail($sformatf("feed%0d ready while disabled", feed));
      end
      if (feed_valid[feed] && feed_ready[feed] === 1'b1) begin
        on_accept(feed, feed_data[feed], edge_time, edge_index);
        feed_accepts[feed]++;
        offered[feed] = 1'b0;
        if (waiting_ready) begin
          waiting_ready = 1'b0;
          if (edge_time - release_time > 4.0 * TOD_PERIOD + 7.0 * period_ns)
            fail($sformatf("feeds ready %0t after the last reset ended", edge_time - release_time));
        end
      end
    end

    // request channel
    if (judging) begin
      if (core_reset_edges >= 4 && req_valid !== 1'b0)
        fail("req_valid high in core reset");
      if (req_stalled && core_reset_edges < 4) begin
        if (req_valid !== 1'b1 || req_data !== req_data_previous || req_header !== req_header_previous)
          fail("request line changed or withdrawn before req_ready");
      end
      if (req_valid === 1'b1 && !first_valid_edge.exists(req_data[319:288])) begin
        first_valid_edge[req_data[319:288]] = edge_index;
        if (measure_latency && accept_edge.exists(req_data[319:288])
            && edge_index - accept_edge[req_data[319:288]] > latency_worst)
          latency_worst = edge_index - accept_edge[req_data[319:288]];
      end
      if (req_valid === 1'b1 && req_ready)
        on_line(edge_time, edge_index);
    end
    req_stalled = judging && req_valid === 1'b1 && !req_ready;
    req_data_previous = req_data;
    req_header_previous = req_header;
  endfunction

  function void drive();
    for (int feed = 0; feed < 4; feed++) begin
      if (!offered[feed]) begin
        if (feed_queue[feed].size() != 0) begin
          head[feed] = feed_queue[feed].pop_front();
          offered[feed] = 1'b1;
        end else if (stimulus.mode != 0 && $urandom_range(0, 99) < feed_rate[feed]) begin
          head[feed] = stimulus.next_word(feed);
          offered[feed] = 1'b1;
        end
      end
      feed_valid[feed] = offered[feed];
      feed_data[feed] = offered[feed] ? head[feed] : {8{$urandom}};
    end
    if (req_low_cycles > 0) begin
      req_low_cycles--;
      req_ready = 1'b0;
    end else begin
      req_ready = $urandom_range(0, 99) < req_ready_percent;
    end
  endfunction

  // axi checks
  always begin
    @(negedge axi_clk);
    if (judging) begin
      if ((s_axi_awvalid && s_axi_awready === 1'b1) != (s_axi_wvalid && s_axi_wready === 1'b1))
        fail("write address and data accepted apart");
      if (s_axi_awready !== s_axi_wready)
        fail("awready differs from wready");
      if ((axi_reset_edges >= 3 || (axi_rst_n && axi_release_edges < 2))
          && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0))
        fail("AXI ready in reset");
      if (axi_reset_edges >= 4 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("AXI response valid in reset");
    end
  end

  // register view
  function void register_written(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, int edge_index);
    bit [31:0] value;
    bit [31:0] previous;
    if (address[15:6] != 0)
      return;
    if (address[5:2] <= 5 || address[5:2] == 8) begin
      previous = registers[address[5:2]].current();
      value = previous;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8*b +: 8] = data[8*b +: 8];
      if (address[5:2] == 8) begin
        value = {18'd0, strobe[1] ? data[13:8] : previous[13:8], 4'd0, strobe[0] ? data[3:0] : previous[3:0]};
        enable_changed(value);
      end
      registers[address[5:2]].write(edge_index, value);
    end
  endfunction

  function void enable_changed(bit [31:0] value);
    for (int feed = 0; feed < 4; feed++) begin
      if (feed_on[feed] && !value[feed])
        feed_off_time[feed] = $realtime;
      feed_on[feed] = value[feed];
    end
    for (int s = 0; s < 6; s++) begin
      if (slice_on[s] != value[8 + s])
        slice_change_time[s] = $realtime;

      // updates held in relays or queues under back-pressure can reach the slice after the disable and find the
      // published table clear, so their lines may appear and the next update's change flag is open
      if (slice_on[s] && !value[8 + s]) begin
        slice_off_time[s] = $realtime;
        late_lines[s] = 0;
        board.set_enable(s, 1'b0);
        foreach (recent_sequence[k])
          if (board.sequence_key.exists(recent_sequence[k]) && ((board.sequence_key[recent_sequence[k]] % 2048) >> 8) == s) begin
            board.maybe_change[recent_sequence[k]] = 1'b1;
            board.published_uncertain[board.sequence_key[recent_sequence[k]] % 2048] = 1'b1;
          end
      end
      if (!slice_on[s] && value[8 + s]) begin
        base_active[s] = registers[s].current();
        drained_seen[s] = 1'b0;
        board.set_enable(s, 1'b1);
      end
      slice_on[s] = value[8 + s];
      stimulus.slice_on[s] = value[8 + s];
    end
  endfunction

  function void axi_reset_seen();
    for (int r = 0; r < 6; r++)
      registers[r].write(axi_cycle, 32'd0);
    registers[8].write(axi_cycle, 32'd0);
    lines_dropped_known = 1'b0;
    enable_changed(32'd0);
    for (int feed = 0; feed < 4; feed++)
      feed_off_time[feed] = $realtime + 10.0 * period_ns;
    for (int s = 0; s < 6; s++) begin
      slice_off_time[s] = $realtime + 10.0 * period_ns;
      slice_change_time[s] = $realtime + 10.0 * period_ns;
    end
  endfunction

  // AXI master
  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    @(posedge axi_clk);
    #0.1;
    if (!axi_rst_n)
      return;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
    end
    register_written(address, data, strobe, axi_cycle + 1);
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = $urandom_range(0, 2) != 0;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n)
        break;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== 2'd0)
          fail($sformatf("write response %0d", s_axi_bresp));
        break;
      end
      @(posedge axi_clk);
      #0.1 s_axi_bready = $urandom_range(0, 2) != 0;
    end
    @(posedge axi_clk);
    #0.1 s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data);
    int read_edge;
    data = 32'hDEAD_BEEF;
    @(posedge axi_clk);
    #0.1;
    if (!axi_rst_n)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
    end
    read_edge = axi_cycle + 1;
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = $urandom_range(0, 2) != 0;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n)
        return;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'd0)
          fail($sformatf("read response %0d", s_axi_rresp));
        break;
      end
      @(posedge axi_clk);
      #0.1 s_axi_rready = $urandom_range(0, 2) != 0;
    end
    @(posedge axi_clk);
    #0.1 s_axi_rready = 1'b0;

    // registers with a known value
    if (address[15:6] != 0 || address[5:2] inside {6, 7, 10, 11, [15:15]}) begin
      if (address[15:6] != 0 || address[5:2] inside {6, 7, 10, 11})
        if (data !== 32'd0)
          fail($sformatf("unmapped address %h read %h", address, data));
    end else if (address[5:2] <= 5 || address[5:2] == 8) begin
      if (data !== registers[address[5:2]].value_before(read_edge))
        fail($sformatf("register %h read %h, expected %h", address, data,
                       registers[address[5:2]].value_before(read_edge)));
    end else if (address[5:2] == 9) begin
      if (data[31:9] != 0 || data[7:6] != 0)
        fail($sformatf("STATUS reads %h", data));
      for (int s = 0; s < 6; s++)
        if (data[s]) begin
          if (slice_on[s])
            fail($sformatf("slice %0d reads drained while enabled", s));
          else
            drained_seen[s] = 1'b1;
        end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check_counter(bit [15:0] address, int expected, int uncertain, string name);
    bit [31:0] value;
    axi_read(address, value);
    if (value < expected || value > expected + uncertain)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, expected, expected + uncertain));
  endtask

  // resets, asserted between clock edges
  task automatic pulse_core(int cycles);
    #($urandom_range(50, 800) / 1000.0);
    core_rst_n = 1'b0;
    board.core_reset();
    tag_restart = 1'b1;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
    reset_released();
    expected_invalid = 0;
    expected_disabled = 0;
    uncertain_disabled = 0;
    expected_lines_dropped = 0;
    lines_dropped_known = 1'b1;
    link_count = 0;
  endtask

  task automatic pulse_axi(int cycles);
    #($urandom_range(50, 1600) / 1000.0);
    axi_rst_n = 1'b0;
    axi_reset_seen();
    #(cycles * 2.0 * period_ns);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_tod(int cycles);
    #($urandom_range(50, 3100) / 1000.0);
    tod_rst_n = 1'b0;
    #(cycles * TOD_PERIOD);
    tod_rst_n = 1'b1;
    reset_released();
  endtask

  function void reset_released();
    release_time = $realtime;
    waiting_ready = 1'b0;
    for (int feed = 0; feed < 4; feed++)
      if (feed_on[feed] && offered[feed])
        waiting_ready = 1'b1;
  endfunction

  task automatic configure(bit [3:0] feeds, bit [5:0] slices);
    for (int s = 0; s < 6; s++)
      axi_write(16'(4 * s), {$urandom_range(0, 65535), 16'h0000} + s * 32'h100);
    axi_write(REG_ENABLE, {18'd0, slices, 4'd0, feeds});
  endtask

  task automatic wait_time_valid();
    bit [31:0] status;
    for (int k = 0; k < 100; k++) begin
      axi_read(REG_STATUS, status);
      if (status[8])
        return;
    end
    fail("time of day never became valid");
  endtask

  // stop traffic and wait until every owed line is out
  task automatic drain(int limit);
    int waited;
    int quiet;
    stimulus.mode = 0;
    waited = 0;
    while (waited < limit && (offered[0] || offered[1] || offered[2] || offered[3])) begin
      for (int feed = 0; feed < 4; feed++)
        if (!feed_on[feed] && offered[feed] && feed_queue[feed].size() == 0) begin
          offered[feed] = 1'b0;
        end
      @(posedge core_clk);
      waited++;
    end
    req_ready_percent = 100;
    quiet = 0;
    while (waited < limit && quiet < 40) begin
      @(posedge core_clk);
      waited++;
      if (req_valid === 1'b1 || board.pending_count() != 0)
        quiet = 0;
      else
        quiet++;
    end
    if (waited >= limit)
      fail($sformatf("traffic not drained after %0d cycles, %0d instruments owe a line", limit,
                     board.pending_count()));
  endtask

  task automatic check_counters();
    bit [31:0] value;
    check_counter(REG_DROP_INVALID, expected_invalid, 0, "DROP_INVALID");
    axi_read(REG_DROP_DISABLED, value);
    if (value < expected_disabled || value > expected_disabled + uncertain_disabled)
      fail($sformatf("DROP_DISABLED reads %0d, expected %0d to %0d", value, expected_disabled,
                     expected_disabled + uncertain_disabled));
    expected_disabled = value;
    uncertain_disabled = 0;
    axi_read(REG_DROP_LINES, value);
    if (lines_dropped_known && value != expected_lines_dropped)
      fail($sformatf("DROP_LINES reads %0d, expected %0d", value, expected_lines_dropped));
    expected_lines_dropped = value;
    lines_dropped_known = 1'b1;
    check_counter(REG_LINK_SEQ, link_count, 0, "LINK_SEQ");
  endtask

  task automatic finish();
    bit [31:0] status;
    drain(6000);
    failures += board.final_check(10);
    check_counters();
    wait_cycles(8);
    axi_read(REG_STATUS, status);
    if (status[8] !== 1'b1)
      fail("time not valid at the end");
    for (int s = 0; s < 6; s++)
      if (status[s] !== !slice_on[s])
        fail($sformatf("slice %0d drained bit %0d at the end", s, status[s]));
    $display("accepted %0d lines checked %0d", accepted_total, board.lines_checked);
    if (board.lines_checked == 0)
      fail("no line was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endtask

  task automatic set_traffic(int mode, int rate_low, int rate_high, int ready_percent);
    stimulus.mode = mode;
    for (int feed = 0; feed < 4; feed++)
      feed_rate[feed] = $urandom_range(rate_low, rate_high);
    req_ready_percent = ready_percent;
  endtask

  // tests
  task automatic test_workload();
    int start_edge;
    configure(4'hF, 6'h3F);
    set_traffic(2, 100, 100, 100);
    wait_cycles(5000);
    stimulus.mode = 0;
    $display("FIGURE updates_per_kcycle %0d",
             longint'(accepted_total) * 1000 / (last_accept_edge - first_accept_edge + 1));
  endtask

  task automatic test_latency();
    bit [10:0] instrument;
    bit [31:0] sequence_number;
    int waited;
    configure(4'hF, 6'h3F);
    wait_time_valid();
    wait_cycles(10);
    measure_latency = 1'b1;
    for (int feed = 0; feed < 4; feed++)
      for (int lane = 0; lane < 12; lane++) begin
        instrument = {3'(lane / 2), 1'(lane % 2), 7'($urandom_range(0, 127))};
        feed_queue[feed].push_back(stimulus.word(instrument, SIDE_TRADE, {$urandom, $urandom}, $urandom));
        sequence_number = stimulus.next_sequence;
        waited = 0;
        while (!first_valid_edge.exists(sequence_number) && waited < 100) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 100)
          fail($sformatf("line of feed %0d lane %0d not seen", feed, lane));
        wait_cycles($urandom_range(4, 9));
      end
    measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 16 || latency_worst == 0)
      fail($sformatf("latency %0d cycles", latency_worst));
  endtask

  task automatic test_random(int ready_low, int ready_high, int lines);
    stimulus.lines_per_lane = lines;
    stimulus.invalid_percent = 3;
    configure(4'hF, 6'h3F);
    if (ready_high < 50) begin
      set_traffic(1, 100, 100, 50);
      wait_cycles(300);
      check_fairness(1500);
    end
    for (int phase = 0; phase < 8; phase++) begin
      set_traffic(1, 40, 100, $urandom_range(ready_low, ready_high));
      if (ready_high < 50 && phase % 2 == 1)
        req_low_cycles = 150;
      wait_cycles(500);
    end
    if (ready_high < 50)
      check_capacity();
  endtask

  task automatic withdraw_feed(int feed);
    @(posedge core_clk);
    #0.2;
    feed_queue[feed].delete();
    offered[feed] = 1'b0;
    feed_valid[feed] = 1'b0;
  endtask

  // changes to distinct lines of one lane, with req_ready low, until its feed stops taking them
  task automatic fill_lane(int lane, bit spaced, output int held);
    int feed;
    int start;
    int seen;
    int quiet;
    bit [10:0] instrument;
    feed = lane % 4;
    start = feed_accepts[feed];
    req_ready_percent = 0;
    for (int line = 0; line < 128; line++) begin
      instrument = {3'(lane / 2), 1'(lane % 2), 7'(line)};
      feed_queue[feed].push_back(stimulus.word(instrument, SIDE_TRADE, {$urandom, $urandom}, $urandom));
      if (spaced) begin
        quiet = 0;
        while (feed_accepts[feed] - start <= line && quiet < 60) begin
          @(posedge core_clk);
          quiet++;
        end
        if (quiet >= 60)
          break;
        wait_cycles(3);
      end
    end
    quiet = 0;
    seen = feed_accepts[feed];
    while (quiet < 60) begin
      @(posedge core_clk);
      quiet = feed_accepts[feed] == seen ? quiet + 1 : 0;
      seen = feed_accepts[feed];
    end
    withdraw_feed(feed);
    held = feed_accepts[feed] - start;
    drain(4000);
  endtask

  // a blocked lane holds as many updates when they arrive one at a time as when they stream, since every
  // register on the way loads while it is empty, whatever the slice's ready
  task automatic check_capacity();
    int streamed;
    int spaced;
    drain(4000);
    for (int lane = 0; lane < 12; lane++) begin
      fill_lane(lane, 1'b0, streamed);
      fill_lane(lane, 1'b1, spaced);
      $display("lane %0d holds %0d updates streamed, %0d spaced", lane, streamed, spaced);
      if (streamed >= 128)
        fail($sformatf("lane %0d took 128 updates with req_ready low", lane));
      else if (spaced != streamed)
        fail($sformatf("lane %0d holds %0d updates that arrive one at a time, %0d that stream", lane, spaced,
                       streamed));
    end
  endtask

  // every lane gets its share of a saturated request channel
  task automatic check_fairness(int cycles);
    int total;
    lane_lines = '{default: 0};
    wait_cycles(cycles);
    total = 0;
    foreach (lane_lines[lane])
      total += lane_lines[lane];
    $display("lines per lane %p", lane_lines);
    foreach (lane_lines[lane])
      if (lane_lines[lane] * 12 * 10 < total * 6 || lane_lines[lane] * 12 * 10 > total * 15)
        fail($sformatf("lane %0d sent %0d of %0d lines under full load", lane, lane_lines[lane], total));
  endtask

  task automatic test_invalid();
    configure(4'h7, 6'h0F);

    // an invalid update on every cycle of every feed
    stimulus.invalid_percent = 100;
    set_traffic(1, 100, 100, 100);
    wait_cycles(400);

    // disabled slices and mixed traffic
    stimulus.invalid_percent = 20;
    stimulus.disabled_percent = 30;
    set_traffic(1, 60, 100, 80);
    wait_cycles(800);

    // feed enables change in mid-traffic
    axi_write(REG_ENABLE, {18'd0, 6'h0F, 4'd0, 4'hE});
    wait_cycles(300);
    axi_write(REG_ENABLE, {18'd0, 6'h0F, 4'd0, 4'h5}, 4'b0001);
    wait_cycles(300);
    stimulus.invalid_percent = 100;
    set_traffic(1, 100, 100, 100);
    wait_cycles(200);
  endtask

  task automatic change_base(int slice);
    bit [31:0] status;
    int polls;
    stimulus.slice_paused[slice] = 1'b1;
    while ((offered[0] && head[0][10:8] == slice) || (offered[1] && head[1][10:8] == slice)
           || (offered[2] && head[2][10:8] == slice) || (offered[3] && head[3][10:8] == slice))
      @(posedge core_clk);
    wait_cycles(2);
    lines_dropped_known = 1'b0;
    axi_write(REG_ENABLE, registers[8].current() & ~(32'h100 << slice));
    status = 0;
    polls = 0;
    while (!status[slice] && polls < 1000) begin
      axi_read(REG_STATUS, status);
      polls++;
    end
    if (!status[slice])
      fail($sformatf("slice %0d never drained (status %h, offset %0f)", slice, status, axi_offset_ns));
    axi_write(16'(4 * slice), $urandom);
    axi_write(REG_ENABLE, registers[8].current() | (32'h100 << slice));
    stimulus.slice_paused[slice] = 1'b0;
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [15:0] address;
    bit [15:0] unmapped [$] = '{16'h18, 16'h1C, 16'h28, 16'h2C, 16'h40, 16'h100, 16'h1000, 16'hFFFC};

    // reset values and unmapped addresses
    wait_time_valid();
    wait_cycles(8);
    for (int r = 0; r < 16; r++)
      axi_read(16'(4 * r), value);
    axi_read(REG_STATUS, value);
    if (value !== 32'h13F)
      fail($sformatf("STATUS after reset reads %h", value));
    foreach (unmapped[k])
      axi_read(unmapped[k], value);

    // every register, byte enables and ignored writes
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 6; r++)
        axi_write(16'(4 * r + $urandom_range(0, 3)), $urandom, 4'($urandom_range(0, 15)));
      axi_write(REG_ENABLE, $urandom, 4'($urandom_range(0, 15)));
      for (int r = 0; r < 16; r++)
        axi_read(16'(4 * r), value);
      axi_write(16'h24 + 4 * $urandom_range(0, 7), $urandom);
      axi_write(unmapped[$urandom_range(0, unmapped.size() - 1)], $urandom);
      axi_write(16'h40 + 4 * $urandom_range(0, 5), $urandom);
      for (int r = 0; r < 16; r++)
        axi_read(16'(4 * r), value);
    end
    axi_write(REG_ENABLE, 32'd0);

    // a write address alone is not taken
    @(posedge axi_clk);
    #0.1 s_axi_awaddr = 16'h0;
    s_axi_awvalid = 1'b1;
    repeat (4) @(posedge axi_clk);
    #0.1 s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b1;
    repeat (4) @(posedge axi_clk);
    #0.1 s_axi_wvalid = 1'b0;

    // reads and writes together
    for (int round = 0; round < 40; round++) begin
      address = 16'(4 * $urandom_range(0, 5));
      fork
        begin
          repeat ($urandom_range(0, 1)) @(posedge axi_clk);
          axi_write(address, $urandom);
        end
        begin
          repeat ($urandom_range(0, 1)) @(posedge axi_clk);
          axi_read($urandom_range(0, 1) ? address : 16'(4 * $urandom_range(0, 15)), value);
        end
      join
    end

    // base change in mid-traffic
    configure(4'hF, 6'h3F);
    stimulus.invalid_percent = 2;
    set_traffic(1, 50, 100, 70);
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      change_base($urandom_range(0, 5));
      wait_cycles(150);
    end
    for (int r = 0; r < 16; r++)
      axi_read(16'(4 * r), value);
  endtask

  task automatic test_reset_core();
    configure(4'hF, 6'h3F);
    for (int round = 0; round < 3; round++) begin
      set_traffic(1, 60, 100, $urandom_range(30, 100));
      wait_cycles($urandom_range(300, 600));
      pulse_core(16 + $urandom_range(0, 20));
      wait_cycles(300);
      drain(4000);
      check_counters();
    end
    set_traffic(1, 60, 100, 90);
    wait_cycles(300);
  endtask

  task automatic guard_on();
    stimulus.guard = 1'b1;
    wait_cycles(30);
  endtask

  task automatic test_reset_axi();
    configure(4'hF, 6'h3F);
    for (int round = 0; round < 2; round++) begin
      set_traffic(1, 60, 100, $urandom_range(40, 100));
      wait_cycles($urandom_range(300, 600));
      guard_on();
      pulse_axi(8 + $urandom_range(0, 6));
      configure(4'hF, 6'h3F);
      wait_cycles(20);
      stimulus.guard = 1'b0;
      wait_cycles(300);
      drain(4000);
      check_counters();
    end
    set_traffic(1, 60, 100, 90);
    wait_cycles(300);
  endtask

  task automatic test_reset_tod();
    bit [31:0] status;
    configure(4'hF, 6'h3F);
    for (int round = 0; round < 3; round++) begin
      set_traffic(1, 70, 100, $urandom_range(40, 100));
      wait_cycles($urandom_range(200, 400));
      fork
        pulse_tod(8 + $urandom_range(0, 8));
        begin
          wait_cycles(12);
          axi_read(REG_STATUS, status);
          if (status[8] !== 1'b0 && !tod_rst_n)
            fail("time valid during a time-of-day reset");
        end
      join
      wait_cycles(300);
    end
  endtask

  task automatic test_reset_min();
    configure(4'hF, 6'h3F);
    set_traffic(1, 60, 100, 80);
    wait_cycles(200);

    // each alone, then together
    pulse_core(16);
    wait_cycles(150);
    guard_on();
    pulse_axi(8);
    configure(4'hF, 6'h3F);
    stimulus.guard = 1'b0;
    wait_cycles(150);
    pulse_tod(8);
    wait_cycles(150);
    guard_on();
    fork
      pulse_core(16);
      pulse_axi(8);
      pulse_tod(8);
    join
    configure(4'hF, 6'h3F);
    stimulus.guard = 1'b0;
    wait_cycles(150);

    // every phase of a time word crossing
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge tod_clk);
      #(phase * TOD_PERIOD / 8.0);
      if (phase % 2 == 0)
        pulse_tod(8);
      else
        pulse_core(16);
      wait_cycles(80);
    end
  endtask

  task automatic test_drain();
    bit [31:0] status;
    int slice;
    int sent_before;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    configure(4'hF, 6'h3F);
    wait_time_valid();
    for (int round = 0; round < 6; round++) begin
      slice = (round + seed) % 6;
      axi_read(REG_DROP_LINES, dropped_before);
      sent_before = slice_lines[slice];

      // lines of one slice held behind req_ready
      req_ready_percent = 0;
      for (int k = 0; k < 20; k++)
        feed_queue[k % 4].push_back(stimulus.word({3'(slice), 1'(k % 2), 7'(k * 4 + $urandom_range(0, 3))},
                                                  SIDE_TRADE, {$urandom, $urandom}, $urandom));
      wait_cycles(120);
      axi_write(REG_ENABLE, registers[8].current() & ~(32'h100 << slice));
      for (int k = 0; k < 10; k++) begin
        axi_read(REG_STATUS, status);
        if (status[slice])
          fail($sformatf("slice %0d drained with its lines held", slice));
      end

      // released, the slice drains and its base can change
      req_ready_percent = 100;
      status = 0;
      for (int k = 0; k < 100 && !status[slice]; k++)
        axi_read(REG_STATUS, status);
      if (!status[slice])
        fail($sformatf("slice %0d never drained", slice));
      axi_read(REG_DROP_LINES, dropped_after);
      if (dropped_after - dropped_before + slice_lines[slice] - sent_before != 20)
        fail($sformatf("slice %0d: %0d lines sent and %0d dropped of 20", slice, slice_lines[slice] - sent_before,
                       dropped_after - dropped_before));
      expected_lines_dropped = dropped_after;
      axi_write(16'(4 * slice), $urandom);
      axi_write(REG_ENABLE, registers[8].current() | (32'h100 << slice));
      for (int k = 0; k < 20; k++)
        feed_queue[k % 4].push_back(stimulus.word({3'(slice), 1'(k % 2), 7'(k * 4 + $urandom_range(0, 3))},
                                                  SIDE_BID, 64'd1, 32'd1));
      wait_cycles(100);
    end

    // a disabled slice drains while the other slices carry full traffic
    drain(2000);
    set_traffic(1, 100, 100, 100);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(100);
      change_base($urandom_range(0, 5));
    end
  endtask

  // two changes to one line on an idle lane, with a request stall at every offset
  task automatic review_coalesce();
    bit [10:0] instrument;
    for (int stall = -1; stall < 14; stall++) begin
      instrument = {3'($urandom_range(0, 5)), 1'($urandom_range(0, 1)), 7'($urandom_range(0, 31) * 4)};
      feed_queue[0].push_back(stimulus.word(instrument, SIDE_BID, 64'd1, 32'd5));
      feed_queue[0].push_back(stimulus.word(instrument, SIDE_BID, 64'd0, 32'd5));
      if (stall >= 0) begin
        wait_cycles(stall);
        req_low_cycles = stall < 7 ? 1 : 6;
      end
      drain(400);
    end
  endtask

  // fields written before a core reset never reappear
  task automatic review_stale_lines();
    bit [10:0] instruments [$];
    for (int k = 0; k < 24; k++) begin
      instruments.push_back({3'(k % 6), 1'(k % 2), 7'(k * 4)});
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_BID, {$urandom, $urandom}, $urandom));
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_ASK, {$urandom, $urandom}, $urandom));
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_TRADE, {$urandom, $urandom}, $urandom));
    end
    drain(2000);
    pulse_core(16);
    wait_time_valid();

    // a zero bid publishes, a repeat does not, and a trade shows every word
    foreach (instruments[k])
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_BID, 64'd0, 32'd0));
    drain(2000);
    foreach (instruments[k])
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_BID, 64'd0, 32'd0));
    drain(2000);
    foreach (instruments[k]) begin
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_BID, 64'd9, 32'd9));
      feed_queue[0].push_back(stimulus.word(instruments[k], SIDE_TRADE, 64'd7, 32'd7));
    end
    drain(2000);
  endtask

  // an unchanged update publishes after the slice was disabled and enabled
  task automatic review_published();
    bit [10:0] instrument;
    for (int s = 0; s < 6; s++) begin
      instrument = {3'(s), 1'(s % 2), 7'(8 + s * 4)};
      feed_queue[0].push_back(stimulus.word(instrument, SIDE_ASK, 64'd50, 32'd60));
      drain(400);
      feed_queue[0].push_back(stimulus.repeat_word(instrument));
      drain(400);
      change_base(s);
      feed_queue[0].push_back(stimulus.repeat_word(instrument));
      drain(400);
    end
  endtask

  // two feeds to one instrument: either order of merge
  task automatic review_free_order();
    bit [10:0] instrument;
    feed_word_t first;
    feed_word_t second;
    line_t stored;
    line_t ab [2];
    line_t ba [2];
    line_t mask;
    bit stored_valid;
    bit stored_published;
    bit found;
    mask = board.compare_mask;
    for (int round = 0; round < 8; round++) begin
      instrument = {3'($urandom_range(0, 5)), 1'($urandom_range(0, 1)), 7'($urandom_range(0, 127))};
      drain(400);
      stored = board.book.lines.exists(instrument) ? board.book.lines[instrument] : '0;
      stored_valid = board.book.line_valid.exists(instrument) && board.book.line_valid[instrument];
      stored_published = board.book.published.exists(instrument) && board.book.published[instrument];
      first = stimulus.word(instrument, SIDE_TRADE, {$urandom, $urandom}, $urandom);
      second = stimulus.word(instrument, round % 2 ? SIDE_BID : SIDE_TRADE, {$urandom, $urandom}, $urandom);
      void'(merge_line(stored, stored_valid, stored_published, pack_update(first, 0), ab[0]));
      void'(merge_line(ab[0], 1'b1, 1'b1, pack_update(second, 0), ab[1]));
      void'(merge_line(stored, stored_valid, stored_published, pack_update(second, 0), ba[0]));
      void'(merge_line(ba[0], 1'b1, 1'b1, pack_update(first, 0), ba[1]));
      free_order_instrument = instrument;
      free_order_lines.delete();
      board.excluded[instrument] = 1'b1;
      feed_queue[round % 4].push_back(first);
      repeat (round % 3) @(posedge core_clk);
      feed_queue[(round + 1) % 4].push_back(second);
      drain(400);
      free_order_instrument = 11'h7FF;
      board.excluded.delete(instrument);
      foreach (free_order_lines[k]) begin
        found = 1'b0;
        foreach (ab[j])
          if ((free_order_lines[k] & mask) == (ab[j] & mask) || (free_order_lines[k] & mask) == (ba[j] & mask))
            found = 1'b1;
        if (!found)
          fail($sformatf("instrument %h: line is neither order of the two feeds", instrument));
      end
      if (free_order_lines.size() == 0)
        fail($sformatf("instrument %h: no line for two changes", instrument));
      else if ((free_order_lines[$] & mask) == (ab[1] & mask))
        board.book.force_line(instrument, ab[1]);
      else if ((free_order_lines[$] & mask) == (ba[1] & mask))
        board.book.force_line(instrument, ba[1]);
      else
        fail($sformatf("instrument %h: last line is neither order of the two feeds", instrument));
    end
  endtask

  // one feed's order is kept while another feed loads the same lane
  task automatic review_feed_order();
    bit [10:0] instrument;
    for (int round = 0; round < 6; round++) begin
      instrument = {3'($urandom_range(0, 5)), 1'($urandom_range(0, 1)), 7'($urandom_range(0, 31) * 4)};
      feed_queue[0].push_back(stimulus.word(instrument, SIDE_BID, 64'd70, 32'd1));
      feed_queue[0].push_back(stimulus.word(instrument, SIDE_BID, 64'd71, 32'd1));
      for (int k = 0; k < 4; k++)
        feed_queue[1].push_back(stimulus.word({instrument[10:7], 7'(k * 4 + 1)}, SIDE_TRADE, 64'd3, 32'd3));
      drain(400);
    end
  endtask

  task automatic test_review();
    configure(4'hF, 6'h3F);
    wait_time_valid();
    review_coalesce();
    review_stale_lines();
    review_published();
    review_free_order();
    review_feed_order();
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test_name.len()));
    axi_offset_ns = $urandom_range(1, 30) / 1000.0;
    board = new();
    board.compare_mask[447:384] = '0;
    board.drop_disabled_lines = 1'b1;
    stimulus = new();
    stimulus.book = board.book;
    for (int r = 0; r < 16; r++)
      registers[r] = new();
    for (int s = 0; s < 6; s++)
      board.set_enable(s, 1'b0);
    for (int feed = 0; feed < 4; feed++)
      feed_data[feed] = '0;
    tag_restart = 1'b1;

    // resets at their minimum lengths together, or longer
    if (test_name == "reset_min") begin
      fork
        #(16 * period_ns + 0.2) core_rst_n = 1'b1;
        #(16 * period_ns + 0.3) axi_rst_n = 1'b1;
        #(8 * TOD_PERIOD + 0.1) tod_rst_n = 1'b1;
      join
    end else begin
      #40;
      tod_rst_n = 1'b1;
      #($urandom_range(0, 3000) / 1000.0) axi_rst_n = 1'b1;
      #($urandom_range(0, 3000) / 1000.0) core_rst_n = 1'b1;
    end
    reset_released();
    link_count = 0;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random(60, 100, 128);
      "random_stall": test_random(5, 30, 128);
      "invalid": test_invalid();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_tod": test_reset_tod();
      "reset_min": test_reset_min();
      "review": test_review();
      "drain": test_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog in %s at cycle %0d", test_name, core_cycle);
    $finish;
  end

endmodule
