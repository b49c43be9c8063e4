package mda_ref_pkg;

  typedef bit [255:0] feed_word_t;
  typedef bit [268:0] update_t;
  typedef bit [511:0] line_t;

  localparam bit [1:0] SIDE_BID = 2'd0;
  localparam bit [1:0] SIDE_ASK = 2'd1;
  localparam bit [1:0] SIDE_TRADE = 2'd2;
  localparam bit [1:0] SIDE_INVALID = 2'd3;

  // feed update as a decoder sends it
  function automatic feed_word_t make_feed(bit [10:0] instrument, bit [1:0] side, bit [31:0] sequence_number,
                                           bit [63:0] price, bit [31:0] size, bit [63:0] exchange_time);
    feed_word_t word;
    word = '0;
    word[10:0] = instrument;
    word[12:11] = side;
    word[63:32] = sequence_number;
    word[127:64] = price;
    word[159:128] = size;
    word[255:192] = exchange_time;
    return word;
  endfunction

  // packed update as the ingress stamps it
  function automatic update_t pack_update(feed_word_t word, bit [63:0] stamp);
    update_t update;
    update[10:0] = word[10:0];
    update[12:11] = word[12:11];
    update[44:13] = word[63:32];
    update[108:45] = word[127:64];
    update[140:109] = word[159:128];
    update[204:141] = word[255:192];
    update[268:205] = stamp;
    return update;
  endfunction

  function automatic bit [10:0] update_instrument(update_t update);
    return update[10:0];
  endfunction

  function automatic bit [1:0] update_side(update_t update);
    return update[12:11];
  endfunction

  function automatic bit [31:0] update_sequence(update_t update);
    return update[44:13];
  endfunction

  function automatic bit [63:0] update_price(update_t update);
    return update[108:45];
  endfunction

  function automatic bit [31:0] update_size(update_t update);
    return update[140:109];
  endfunction

  function automatic bit [63:0] line_word(line_t line, int k);
    return line[64*k +: 64];
  endfunction

  function automatic bit [31:0] line_sequence(line_t line);
    return line[319:288];
  endfunction

  function automatic bit [10:0] line_instrument(line_t line);
    return line[458:448];
  endfunction

  // merge rule: returns the change flag
  function automatic bit merge_line(line_t stored, bit line_valid, bit published, update_t update,
                                    output line_t next);
    line_t base;
    bit changed;
    bit [63:0] price;
    bit [31:0] size;
    base = line_valid ? stored : '0;
    next = base;
    price = update_price(update);
    size = update_size(update);
    changed = 1'b0;
    case (update_side(update))
      SIDE_BID: begin
        changed = base[63:0] != price || base[223:192] != size;
        next[63:0] = price;
        next[223:192] = size;
      end
      SIDE_ASK: begin
        changed = base[127:64] != price || base[255:224] != size;
        next[127:64] = price;
        next[255:224] = size;
      end
      default: begin
        changed = 1'b1;
        next[191:128] = price;
        next[287:256] = size;
      end
    endcase
    if (!published)
      changed = 1'b1;
    next[319:288] = update_sequence(update);
    next[383:320] = update[204:141];
    next[447:384] = update[268:205];
    next[511:448] = {51'd0, update_side(update), update_instrument(update)};
    return changed;
  endfunction

  class mda_book;
    line_t lines[int];
    bit line_valid[int];
    bit published[int];
    bit slice_enabled[8];

    function new();
      foreach (slice_enabled[s])
        slice_enabled[s] = 1'b1;
    endfunction

    function bit apply(update_t update, output line_t next);
      int instrument;
      bit changed;
      line_t stored;
      instrument = update_instrument(update);
      stored = lines.exists(instrument) ? lines[instrument] : '0;
      changed = merge_line(stored, line_valid.exists(instrument) && line_valid[instrument],
                           published.exists(instrument) && published[instrument], update, next);
      lines[instrument] = next;
      line_valid[instrument] = 1'b1;
      published[instrument] = slice_enabled[instrument >> 8];
      return changed;
    endfunction

    // change flag as if the published bit were set
    function bit content_change(update_t update);
      int instrument;
      line_t next;
      instrument = update_instrument(update);
      return merge_line(lines.exists(instrument) ? lines[instrument] : '0,
                        line_valid.exists(instrument) && line_valid[instrument], 1'b1, update, next);
    endfunction

    function void reset();
      line_valid.delete();
      published.delete();
    endfunction

    function void set_enable(int slice, bit enable);
      slice_enabled[slice] = enable;
      if (!enable)
        foreach (published[instrument])
          if ((instrument >> 8) == slice)
            published[instrument] = 1'b0;
    endfunction

    function void force_line(int instrument, line_t line);
      lines[instrument] = line;
      line_valid[instrument] = 1'b1;
      published[instrument] = slice_enabled[instrument >> 8];
    endfunction
  endclass

  // changed states of one instrument in one core-reset epoch
  class mda_history;
    bit [31:0] sequences[$];
    line_t states[$];
    bit changed[$];
    int matched = -1;
    int required = -1;
  endclass

  class mda_scoreboard;
    mda_book book;
    mda_history histories[int];
    int sequence_key[bit [31:0]];
    int sequence_index[bit [31:0]];
    int applied[bit [31:0]];
    bit excluded[int];
    bit maybe_change[bit [31:0]];
    bit published_uncertain[int];
    int epoch;
    line_t compare_mask;
    bit drop_disabled_lines;
    int lines_checked;
    int errors;

    function new();
      book = new();
      compare_mask = '1;
    endfunction

    function int key(int instrument);
      return epoch * 2048 + instrument;
    endfunction

    function mda_history history(int instrument);
      if (!histories.exists(key(instrument)))
        histories[key(instrument)] = new();
      return histories[key(instrument)];
    endfunction

    function bit accept(update_t update);
      line_t next;
      bit changed;
      bit content;
      bit [31:0] sequence_number;
      mda_history entry;
      sequence_number = update_sequence(update);
      content = book.content_change(update);
      changed = book.apply(update, next);

      // the design may have set the published bit already, so only a content change is owed
      if (published_uncertain.exists(update_instrument(update))) begin
        published_uncertain.delete(update_instrument(update));
        if (changed && !content) begin
          maybe_change[sequence_number] = 1'b1;
          changed = 1'b0;
        end
      end
      applied[sequence_number] = 1;
      if (!excluded.exists(update_instrument(update))) begin
        entry = history(update_instrument(update));
        entry.sequences.push_back(sequence_number);
        entry.states.push_back(next);
        entry.changed.push_back(changed);
        sequence_key[sequence_number] = key(update_instrument(update));
        sequence_index[sequence_number] = entry.states.size() - 1;
        if (changed && (book.slice_enabled[update_instrument(update) >> 8] || !drop_disabled_lines))
          entry.required = entry.states.size() - 1;
      end
      return changed;
    endfunction

    // empty string when the line is a changed state reached after the last one seen
    function string check_line(line_t line);
      bit [31:0] sequence_number;
      mda_history entry;
      int index;
      line_t expected;
      string text;
      lines_checked++;
      sequence_number = line_sequence(line);
      if (!sequence_key.exists(sequence_number)) begin
        errors++;
        return $sformatf("instrument %0d: sequence %0d was never accepted", line_instrument(line), sequence_number);
      end
      entry = histories[sequence_key[sequence_number]];
      index = sequence_index[sequence_number];
      expected = entry.states[index];
      if (!entry.changed[index] && !maybe_change.exists(sequence_number)) begin
        errors++;
        return $sformatf("instrument %0d: line of sequence %0d is not a changed state", line_instrument(line), sequence_number);
      end
      if (index <= entry.matched) begin
        errors++;
        return $sformatf("instrument %0d: state %0d repeated or out of order after state %0d",
                         line_instrument(expected), index, entry.matched);
      end
      if ((line & compare_mask) != (expected & compare_mask)) begin
        text = $sformatf("instrument %0d sequence %0d:", line_instrument(expected), sequence_number);
        for (int k = 0; k < 8; k++)
          if ((line[64*k +: 64] & compare_mask[64*k +: 64]) != (expected[64*k +: 64] & compare_mask[64*k +: 64]))
            text = {text, $sformatf(" word %0d %h expected %h", k, line[64*k +: 64], expected[64*k +: 64])};
        errors++;
        return text;
      end
      entry.matched = index;
      return "";
    endfunction

    function void core_reset();
      epoch++;
      book.reset();
      published_uncertain.delete();
    endfunction

    // lines of a disabled slice may be dropped, so nothing is owed for them
    function void set_enable(int slice, bit enable);
      book.set_enable(slice, enable);
      if (!enable)
        foreach (histories[k])
          if (k / 2048 == epoch && ((k % 2048) >> 8) == slice)
            histories[k].required = -1;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (histories[k])
        if (k / 2048 == epoch && histories[k].required > histories[k].matched)
          count++;
      return count;
    endfunction

    function int final_check(int limit);
      int missing;
      missing = 0;
      foreach (histories[k])
        if (k / 2048 == epoch && histories[k].required > histories[k].matched) begin
          missing++;
          if (missing <= limit)
            $display("BENCH FAIL instrument %0d: last changed state %0d of %0d was not published (last seen %0d)",
                     k % 2048, histories[k].required, histories[k].states.size(), histories[k].matched);
        end
      return missing;
    endfunction
  endclass

endpackage
