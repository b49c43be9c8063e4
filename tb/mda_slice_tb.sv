`timescale 1ns/1ps

class slice_stimulus;
  mda_ref_pkg::mda_book book;
  bit [2:0] slice_id;
  bit [31:0] next_sequence = 1;

  function mda_ref_pkg::update_t make_update(int lane, int line, bit [1:0] side, bit [63:0] price, bit [31:0] size);
    mda_ref_pkg::feed_word_t word;
    word = mda_ref_pkg::make_feed({slice_id, lane[0], line[6:0]}, side, next_sequence, price, size, {$urandom, $urandom});
    next_sequence++;
    return mda_ref_pkg::pack_update(word, {$urandom, $urandom});
  endfunction

  function mda_ref_pkg::update_t random_update(int lane, int line);
    bit [1:0] side;
    int pick;
    pick = $urandom_range(0, 99);
    side = pick < 42 ? mda_ref_pkg::SIDE_BID : pick < 84 ? mda_ref_pkg::SIDE_ASK : mda_ref_pkg::SIDE_TRADE;
    return make_update(lane, line, side, 64'd1000 + $urandom_range(0, 3), 32'd100 * $urandom_range(1, 3));
  endfunction

  // an update that changes nothing stored but the sequence and stamps
  function mda_ref_pkg::update_t repeat_update(int lane, int line, bit [1:0] side);
    int instrument;
    mda_ref_pkg::line_t stored;
    instrument = {slice_id, lane[0], line[6:0]};
    stored = book.lines.exists(instrument) ? book.lines[instrument] : '0;
    if (side == mda_ref_pkg::SIDE_BID)
      return make_update(lane, line, side, stored[63:0], stored[223:192]);
    return make_update(lane, line, side, stored[127:64], stored[255:224]);
  endfunction

  function mda_ref_pkg::update_t wide_update(int lane, int line, bit [1:0] side);
    return make_update(lane, line, side, {$urandom, $urandom}, $urandom);
  endfunction
endclass

module mda_slice_tb;
  import mda_ref_pkg::*;

`ifdef MDA_LANES
  localparam int LANES = `MDA_LANES;
`else
  localparam int LANES = 2;
`endif

  real period_ns = 0.8696;
  string test_name = "random";
  int seed = 1;

  bit core_clk;
  logic core_rst_n = 1'b0;
  logic cfg_enable = 1'b1;
  wire cfg_idle;
  logic [1:0] upd_valid = '0;
  wire [1:0] upd_ready;
  logic [268:0] upd_data [2];
  wire [1:0] pub_valid;
  logic [1:0] pub_ready = '0;
  wire [511:0] pub_line [2];
  wire [7:0] pub_index [2];
  wire [31:0] scan_out;

  mda_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_idle(cfg_idle),
    .upd0_valid(upd_valid[0]),
    .upd0_ready(upd_ready[0]),
    .upd0_data(upd_data[0]),
    .upd1_valid(upd_valid[1]),
    .upd1_ready(upd_ready[1]),
    .upd1_data(upd_data[1]),
    .pub0_valid(pub_valid[0]),
    .pub0_ready(pub_ready[0]),
    .pub0_line(pub_line[0]),
    .pub0_index(pub_index[0]),
    .pub1_valid(pub_valid[1]),
    .pub1_ready(pub_ready[1]),
    .pub1_line(pub_line[1]),
    .pub1_index(pub_index[1]),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  mda_scoreboard board;
  slice_stimulus stimulus;

  // bench state
  update_t lane_queue [2][$];
  int lane_delay [2][$];
  bit holding [2];
  int ready_percent [2];
  int stall_edge [2];
  bit [2:0] slice_id;
  int cycle;
  bit judging;
  bit reset_previous = 1'b1;
  bit enable_previous = 1'b1;
  bit expect_full_rate;
  bit saw_backpressure [2];
  bit stalled_previous [2];
  logic [511:0] line_previous [2];
  logic [7:0] index_previous [2];
  bit [63:0] accept_history;
  bit [63:0] valid_history;
  bit [63:0] reset_history;
  int accepted [2];
  int published [2];
  int line_count [int];
  int failures;

  function void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, text);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  task automatic push(int lane, update_t update, int delay = 0);
    lane_queue[lane].push_back(update);
    lane_delay[lane].push_back(delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_empty();
    while (lane_queue[0].size() != 0 || lane_queue[1].size() != 0)
      @(posedge core_clk);
  endtask

  // all queued updates merged and every owed line published
  task automatic wait_drained(int limit);
    int waited;
    wait_empty();
    waited = 0;
    while ((board.pending_count() != 0 || cfg_idle !== 1'b1 || pub_valid != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(24);
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles, %0d instruments owe a line", limit, board.pending_count()));
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    wait_cycles(length);
    #0.1 core_rst_n = 1'b1;
  endtask

  task automatic set_enable(bit value);
    @(posedge core_clk);
    #0.1 cfg_enable = value;
  endtask

  // monitor and scoreboard
  always begin
    @(negedge core_clk);
    monitor();
    @(posedge core_clk);
    cycle++;
    #0.1 drive();
  end

  function void monitor();
    bit reset_now;
    bit [1:0] accept;
    string text;
    int edge_now;
    edge_now = cycle + 1;
    reset_now = !core_rst_n;

    // handshakes at the coming edge
    for (int lane = 0; lane < 2; lane++) begin
      accept[lane] = upd_valid[lane] && upd_ready[lane] === 1'b1;
      if (judging && reset_previous && (upd_ready[lane] !== 1'b0 || pub_valid[lane] !== 1'b0))
        fail($sformatf("lane %0d ready or publish valid high in reset", lane));
      if (judging && stalled_previous[lane] && !reset_previous) begin
        if (pub_valid[lane] !== 1'b1 || pub_line[lane] !== line_previous[lane] || pub_index[lane] !== index_previous[lane])
          fail($sformatf("pub%0d dropped or changed a line before ready", lane));
      end
      if (judging && pub_valid[lane] === 1'b1 && pub_ready[lane]) begin
        published[lane]++;
        line_count[pub_line[lane][458:448]] = line_count.exists(pub_line[lane][458:448])
                                              ? line_count[pub_line[lane][458:448]] + 1 : 1;
        if (pub_index[lane] !== pub_line[lane][455:448])
          fail($sformatf("pub%0d index %h for line of instrument %h", lane, pub_index[lane], pub_line[lane][458:448]));
        if (LANES == 2 && pub_index[lane][7] !== lane[0])
          fail($sformatf("pub%0d carries a line of bank %0d", lane, pub_index[lane][7]));
        if (pub_line[lane][458:456] !== slice_id)
          fail($sformatf("pub%0d line carries instrument %h", lane, pub_line[lane][458:448]));
        text = board.check_line(pub_line[lane]);
        if (text != "")
          fail(text);
      end
      if (LANES == 1 && judging && pub_valid[1] === 1'b1)
        fail("pub1 valid with a single lane");
      if (judging && expect_full_rate && upd_valid[lane] && upd_ready[lane] !== 1'b1)
        fail($sformatf("lane %0d input stalled with the queue nearly empty", lane));
      if (upd_valid[lane] && upd_ready[lane] !== 1'b1)
        saw_backpressure[lane] = 1'b1;
      stalled_previous[lane] = pub_valid[lane] === 1'b1 && !pub_ready[lane];
      holding[lane] = upd_valid[lane] && !accept[lane];
      line_previous[lane] = pub_line[lane];
      index_previous[lane] = pub_index[lane];
    end

    // enable changes reach the model while the slice is quiet
    if (cfg_enable != enable_previous)
      board.set_enable(slice_id, cfg_enable);
    enable_previous = cfg_enable;

    for (int lane = 0; lane < 2; lane++)
      if (accept[lane]) begin
        void'(lane_queue[lane].pop_front());
        void'(lane_delay[lane].pop_front());
        if (!reset_now) begin
          accepted[lane]++;
          void'(board.accept(upd_data[lane]));
        end
      end
    if (reset_now && !reset_previous && judging)
      board.core_reset();
    if (reset_now)
      judging = 1'b1;

    // idle flag
    if (judging && reset_previous && cfg_idle !== 1'b1)
      fail("cfg_idle low in reset");
    if (judging && !reset_now && reset_history == 0) begin
      if ((accept_history[2] || accept_history[3]) && cfg_idle !== 1'b0)
        fail("cfg_idle high with an update in the lane");
      if (valid_history[0] && pub_valid != 0 && cfg_idle !== 1'b0)
        fail("cfg_idle high with a line on the publish output");
      if (accept_history[19:0] == 0 && valid_history[9:0] == 0 && upd_valid == 0 && cfg_idle !== 1'b1)
        fail("cfg_idle low in a quiet slice");
    end
    accept_history = {accept_history[62:0], accept != 0};
    valid_history = {valid_history[62:0], pub_valid != 0};
    reset_history = {reset_history[62:0], reset_now};
    reset_previous = reset_now;
  endfunction

  function void drive();
    for (int lane = 0; lane < 2; lane++) begin
      if (holding[lane] && lane_queue[lane].size() != 0) begin
        upd_data[lane] = lane_queue[lane][0];
      end else if (lane_queue[lane].size() != 0 && lane_delay[lane][0] > 0) begin
        lane_delay[lane][0]--;
        upd_valid[lane] = 1'b0;
      end else if (lane_queue[lane].size() != 0) begin
        upd_valid[lane] = 1'b1;
        upd_data[lane] = lane_queue[lane][0];
      end else begin
        upd_valid[lane] = 1'b0;
        upd_data[lane] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      pub_ready[lane] = stall_edge[lane] != cycle + 1 && $urandom_range(0, 99) < ready_percent[lane];
    end
  endfunction

  // tests
  task automatic test_forward();
    int lane_line [2];
    expect_full_rate = 1'b1;
    for (int distance = 1; distance <= 6; distance++)
      repeat (4)
        for (int lane = 0; lane < 2; lane++) begin
          lane_line[lane] = $urandom_range(0, 127);
          for (int step = 0; step < 4; step++) begin
            push(lane, stimulus.random_update(lane, lane_line[lane]));
            for (int other = 1; other < distance; other++)
              push(lane, stimulus.random_update(lane, (lane_line[lane] + 1 + $urandom_range(0, 20)) % 128));
          end
        end

    // idle cycles between two updates to one line
    for (int idle = 1; idle <= 5; idle++)
      repeat (3)
        for (int lane = 0; lane < 2; lane++) begin
          lane_line[lane] = $urandom_range(0, 127);
          push(lane, stimulus.random_update(lane, lane_line[lane]));
          push(lane, stimulus.random_update(lane, lane_line[lane]), idle);
          push(lane, stimulus.random_update(lane, lane_line[lane]), idle % 3);
        end

    // long runs on one line, every side and unchanged repeats among them
    for (int run = 0; run < 6; run++)
      for (int lane = 0; lane < 2; lane++) begin
        lane_line[lane] = $urandom_range(0, 127);
        repeat (12)
          case ($urandom_range(0, 3))
            0: push(lane, stimulus.repeat_update(lane, lane_line[lane], SIDE_BID));
            default: push(lane, stimulus.random_update(lane, lane_line[lane]));
          endcase
      end
    wait_drained(400);

    // repeats checked against the model after it has seen the earlier updates
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 4; k++) begin
        push(lane, stimulus.repeat_update(lane, lane_line[lane], SIDE_ASK));
        wait_cycles(8);
      end
    wait_drained(400);
    expect_full_rate = 1'b0;
  endtask

  task automatic test_coalesce();
    int lane;
    int line;
    for (int distance = 1; distance <= 3; distance++)
      for (int stall = -1; stall <= 10; stall++)
        for (int count = 2; count <= 3; count++) begin
          lane = $urandom_range(0, 1);
          line = $urandom_range(0, 127);
          wait_drained(200);
          @(posedge core_clk);
          if (stall >= 0)
            stall_edge[lane] = cycle + 2 + stall;
          for (int k = 0; k < count; k++) begin
            push(lane, stimulus.make_update(lane, line, SIDE_TRADE, 64'd5000 + k, 32'd7 + k));
            for (int other = 1; other < distance; other++)
              push(lane, stimulus.make_update(lane, (line + other) % 128, SIDE_TRADE, 64'd6000 + k, 32'd9));
          end
        end
    wait_drained(200);

    // both lanes at once, stalls on every second cycle
    for (int round = 0; round < 40; round++) begin
      for (int side_lane = 0; side_lane < 2; side_lane++) begin
        line = $urandom_range(0, 3);
        repeat ($urandom_range(1, 4))
          push(side_lane, stimulus.wide_update(side_lane, line, SIDE_TRADE));
      end
      ready_percent[0] = 50;
      ready_percent[1] = 50;
      wait_cycles($urandom_range(0, 6));
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_drained(400);
    deep_coalesce(1'b0);
    deep_coalesce(1'b1);
  endtask

  // changes to lines queued far from the head overwrite them and publish once
  task automatic deep_coalesce(bit draining);
    int instrument;
    int count;
    int first;
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    for (int line = 0; line < 40; line++)
      for (int lane = 0; lane < 2; lane++)
        push(lane, stimulus.make_update(lane, line, SIDE_TRADE, 64'd900 + line, 32'd1));
    wait_empty();
    wait_cycles(20);
    line_count.delete();

    // a slow drain keeps the head well away from the changed lines
    first = draining ? 32 : 24;
    if (draining) begin
      ready_percent[0] = 25;
      ready_percent[1] = 25;
    end
    for (int round = 0; round < 3; round++)
      for (int line = first; line < 40; line++)
        for (int lane = 0; lane < 2; lane++)
          push(lane, stimulus.make_update(lane, line, SIDE_TRADE, 64'd1900 + line + round, 32'd2));
    wait_empty();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_drained(800);
    for (int line = first; line < 40; line++)
      for (int lane = 0; lane < 2; lane++) begin
        instrument = {slice_id, lane[0], line[6:0]};
        count = line_count.exists(instrument) ? line_count[instrument] : 0;
        if (count != 1)
          fail($sformatf("instrument %h queued away from the head published %0d times", instrument, count));
      end
  endtask

  task automatic test_full();
    int before_full [2];
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      saw_backpressure[lane] = 1'b0;
      for (int line = 0; line < 128; line++)
        push(lane, stimulus.make_update(lane, line, SIDE_TRADE, 64'd77 + line, 32'd1));
      for (int k = 0; k < 64; k++)
        push(lane, stimulus.random_update(lane, $urandom_range(0, 127)));
    end
    wait_cycles(400);
    for (int lane = 0; lane < 2; lane++) begin
      before_full[lane] = accepted[lane];
      if (!saw_backpressure[lane])
        fail($sformatf("lane %0d took every update with its publish output stalled", lane));
      if (accepted[lane] > 64 + 8)
        fail($sformatf("lane %0d took %0d distinct changed lines into a 64-entry queue", lane, accepted[lane]));
    end

    // drain slowly, then fill again while draining
    ready_percent[0] = 30;
    ready_percent[1] = 60;
    wait_empty();
    for (int lane = 0; lane < 2; lane++)
      repeat (300)
        push(lane, stimulus.random_update(lane, $urandom_range(0, 127)));
    wait_empty();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_drained(800);
  endtask

  task automatic fill_book();
    for (int line = 0; line < 128; line++)
      for (int lane = 0; lane < 2; lane++) begin
        push(lane, stimulus.wide_update(lane, line, SIDE_BID));
        push(lane, stimulus.wide_update(lane, line, SIDE_ASK));
        push(lane, stimulus.wide_update(lane, line, SIDE_TRADE));
      end
    wait_drained(2000);
  endtask

  task automatic test_reset();
    fill_book();
    core_reset(3 + $urandom_range(0, 4));
    wait_cycles(4);

    // one side after the reset, then a trade to see the whole line
    for (int line = 0; line < 128; line++)
      for (int lane = 0; lane < 2; lane++)
        push(lane, stimulus.random_update(lane, line));
    wait_drained(1000);
    for (int line = 0; line < 128; line++)
      for (int lane = 0; lane < 2; lane++)
        push(lane, stimulus.make_update(lane, line, SIDE_TRADE, 64'd3, 32'd4));
    wait_drained(1000);

    // reset in mid-traffic with the output stalled
    for (int round = 0; round < 6; round++) begin
      ready_percent[0] = $urandom_range(0, 100);
      ready_percent[1] = $urandom_range(0, 100);
      for (int lane = 0; lane < 2; lane++)
        repeat (60)
          push(lane, stimulus.random_update(lane, $urandom_range(0, 127)));
      wait_cycles($urandom_range(5, 60));
      core_reset(1 + $urandom_range(0, 3));
      lane_queue[0].delete();
      lane_queue[1].delete();
      lane_delay[0].delete();
      lane_delay[1].delete();
      for (int lane = 0; lane < 2; lane++)
        repeat (40)
          push(lane, stimulus.random_update(lane, $urandom_range(0, 127)));
      ready_percent[0] = 100;
      ready_percent[1] = 100;
      wait_drained(1000);
    end
  endtask

  task automatic test_enable();
    fill_book();

    // unchanged updates publish nothing
    for (int line = 0; line < 16; line++)
      for (int lane = 0; lane < 2; lane++)
        push(lane, stimulus.repeat_update(lane, line, line % 2 ? SIDE_BID : SIDE_ASK));
    wait_drained(400);

    // after the slice was disabled they must publish
    set_enable(1'b0);
    wait_cycles(6);
    set_enable(1'b1);
    wait_cycles(6);
    for (int line = 0; line < 16; line++)
      for (int lane = 0; lane < 2; lane++)
        push(lane, stimulus.repeat_update(lane, line, line % 2 ? SIDE_BID : SIDE_ASK));
    wait_drained(400);

    // traffic while disabled: every update publishes
    set_enable(1'b0);
    wait_cycles(6);
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 80; k++)
        push(lane, stimulus.repeat_update(lane, k % 8, SIDE_BID));
    wait_drained(800);
    set_enable(1'b1);
    wait_cycles(6);
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 40; k++)
        push(lane, stimulus.repeat_update(lane, k % 8, SIDE_ASK));
    wait_drained(800);
  endtask

  task automatic test_idle();
    int lane;
    for (int round = 0; round < 30; round++) begin
      lane = $urandom_range(0, 1);
      push(lane, stimulus.random_update(lane, $urandom_range(0, 127)));
      if (round % 3 == 0) begin
        ready_percent[0] = 0;
        ready_percent[1] = 0;
        wait_cycles($urandom_range(10, 30));
        ready_percent[0] = 100;
        ready_percent[1] = 100;
      end
      wait_cycles($urandom_range(0, 40));
    end
    wait_drained(400);
  endtask

  task automatic test_random(int ready_low, int ready_high, int rounds);
    int lines [2];
    for (int round = 0; round < rounds; round++) begin
      lines[0] = 1 << $urandom_range(2, 7);
      lines[1] = 1 << $urandom_range(2, 7);
      ready_percent[0] = $urandom_range(ready_low, ready_high);
      ready_percent[1] = $urandom_range(ready_low, ready_high);
      for (int lane = 0; lane < 2; lane++)
        repeat ($urandom_range(50, 300)) begin
          if ($urandom_range(0, 9) == 0)
            push(lane, stimulus.repeat_update(lane, $urandom_range(0, lines[lane] - 1), SIDE_BID));
          else
            push(lane, stimulus.random_update(lane, $urandom_range(0, lines[lane] - 1)),
                 $urandom_range(0, 15) == 0 ? $urandom_range(1, 6) : 0);
        end
      wait_empty();
      case ($urandom_range(0, 5))
        0: core_reset(1 + $urandom_range(0, 4));
        1: begin
          ready_percent[0] = 100;
          ready_percent[1] = 100;
          wait_drained(1500);
          set_enable(1'b0);
          wait_cycles(4);
          for (int lane = 0; lane < 2; lane++)
            repeat (20)
              push(lane, stimulus.random_update(lane, $urandom_range(0, lines[lane] - 1)));
          wait_drained(1500);
          set_enable(1'b1);
          wait_cycles(4);
        end
        default: ;
      endcase
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_drained(2000);
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board = new();
    stimulus = new();
    stimulus.book = board.book;
    slice_id = $urandom_range(0, 5);
    stimulus.slice_id = slice_id;
    board.book.slice_enabled[slice_id] = 1'b1;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    stall_edge[0] = -1;
    stall_edge[1] = -1;
    upd_data[0] = '0;
    upd_data[1] = '0;
    core_reset(16);
    wait_cycles(4);

    case (test_name)
      "forward": test_forward();
      "coalesce": test_coalesce();
      "full": test_full();
      "reset": test_reset();
      "enable": test_enable();
      "idle": test_idle();
      "random": test_random(60, 100, 12);
      "random_stall": test_random(0, 40, 10);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(3000);
    failures += board.final_check(10);
    $display("lines %0d %0d accepted %0d %0d checked %0d", published[0], published[1], accepted[0], accepted[1], board.lines_checked);
    if (board.lines_checked == 0)
      fail("no line was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
