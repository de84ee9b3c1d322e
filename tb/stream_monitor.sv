`timescale 1ns/1ps

module stream_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic [7:0]  tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  localparam int MaxWords = 1 << 16;
  localparam int MaxSlots = 1024;

  case_params params;
  string run_name;

  // expected words and their slots
  logic [43:0] expected [MaxWords];
  int expected_count;
  bit has_expected;
  int slot_start [MaxSlots];
  int slot_length [MaxSlots];
  logic [7:0] slot_tag [MaxSlots];
  int slot_count;

  // matching state
  int slot_pointer;
  int matched_slot;
  int word_in_slot;
  bit in_slot;
  logic [7:0] current_tag;
  bit have_previous_tag;
  logic [7:0] previous_tag;
  bit loose_tag [256];
  bit partial_tag [256];
  bit resync_pending;
  logic [7:0] resync_tag;
  bit done;
  int words_seen;
  int whole_slots_matched;
  int mismatches;
  int property_errors;
  int printed;

  // ready pattern
  bit holding;
  int ready_percent;
  logic [31:0] random_state;

  // stall check
  bit reset_acted;
  bit stalled;
  logic [40:0] stalled_word;

  // throughput
  real slot_first_time [MaxSlots];
  int slot_first_tag [MaxSlots];
  bit slot_whole [MaxSlots];
  int observed_slots;

  initial
    tready = 1'b0;

  // fresh state for one case
  function automatic void reload(string name);
    expected_count = 0;
    has_expected = 0;
    slot_count = 0;
    slot_pointer = 0;
    matched_slot = -1;
    word_in_slot = 0;
    in_slot = 0;
    current_tag = '0;
    have_previous_tag = 0;
    previous_tag = '0;
    foreach (loose_tag[t]) begin
      loose_tag[t] = 0;
      partial_tag[t] = 0;
    end
    resync_pending = 0;
    resync_tag = '0;
    done = 0;
    holding = 0;
    words_seen = 0;
    whole_slots_matched = 0;
    mismatches = 0;
    property_errors = 0;
    printed = 0;
    ready_percent = 100;
    random_state = 32'h2545_f491;
    reset_acted = 0;
    stalled = 0;
    stalled_word = '0;
    observed_slots = 0;
    run_name = name;
    params = new(run_name);
    params.load();
    load_expected();
  endfunction

  function automatic void load_expected();
    string file;
    int fd;
    int first;

    foreach (expected[k])
      expected[k] = 44'h800_0000_0000;
    file = params.path("expect_stream.hex");
    fd = $fopen(file, "r");
    if (fd == 0)
      return;
    $fclose(fd);
    $readmemh(file, expected);
    has_expected = 1;
    while (expected_count < MaxWords && !expected[expected_count][43])
      expected_count++;

    // split into slots at tlast or at a change of tag
    first = 0;
    for (int k = 0; k < expected_count; k++) begin
      if (k == expected_count - 1 || expected[k][40]
          || expected[k + 1][39:32] != expected[k][39:32]) begin
        slot_start[slot_count] = first;
        slot_length[slot_count] = k - first + 1;
        slot_tag[slot_count] = expected[k][39:32];
        slot_count++;
        first = k + 1;
      end
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void report(string text);
    if (printed < 20)
      $display("MISMATCH at %0.3f us: stream: %s", $realtime / 1000.0, text);
    printed++;
  endfunction

  // run controls
  function automatic void set_ready(int percent);
    ready_percent = percent;
  endfunction

  function automatic void set_loose(logic [7:0] tag);
    loose_tag[tag] = 1;
  endfunction

  // a slot that combining may leave early, with tlast on its last word
  function automatic void set_partial(logic [7:0] tag);
    partial_tag[tag] = 1;
  endfunction

  // after a core reset the next slot must be `tag`, and slots before it are lost
  function automatic void resync(logic [7:0] tag);
    if (in_slot && matched_slot >= 0)
      slot_pointer = matched_slot + 1;
    in_slot = 0;
    matched_slot = -1;
    stalled = 0;
    resync_pending = 1;
    resync_tag = tag;
  endfunction

  function automatic void release_hold();
    holding = 0;
  endfunction

  function automatic int find_slot(logic [7:0] tag);
    for (int s = slot_pointer; s < slot_count; s++)
      if (slot_tag[s] === tag)
        return s;
    return -1;
  endfunction

  // a slot ends with tlast, or without it when a reset cuts it
  function automatic void close_slot(bit by_tlast);
    if (!in_slot)
      return;
    if (matched_slot >= 0) begin
      if (word_in_slot == slot_length[matched_slot] && by_tlast)
        whole_slots_matched++;
      else if (partial_tag[current_tag] && by_tlast && word_in_slot < slot_length[matched_slot]) begin
        if (matched_slot == slot_count - 1)
          done = 1;
      end else begin
        report($sformatf("slot tag %0d ended after %0d words, expected %0d",
                         current_tag, word_in_slot, slot_length[matched_slot]));
        mismatches++;
      end
      slot_pointer = matched_slot + 1;
    end
    slot_whole[observed_slots - 1] = by_tlast && matched_slot >= 0
                                     && word_in_slot == slot_length[matched_slot];
    in_slot = 0;
    matched_slot = -1;
  endfunction

  function automatic void open_slot(logic [7:0] tag);
    int found;
    bit restarted;

    restarted = resync_pending;
    resync_pending = 0;
    if (restarted && tag !== resync_tag) begin
      report($sformatf("first slot after the restart has tag %0d, expected %0d", tag, resync_tag));
      mismatches++;
    end
    if (have_previous_tag && tag !== 8'(previous_tag + 8'd1) && !restarted) begin
      report($sformatf("slot tag %0d follows tag %0d", tag, previous_tag));
      property_errors++;
    end
    have_previous_tag = 1;
    previous_tag = tag;
    in_slot = 1;
    current_tag = tag;
    word_in_slot = 0;
    slot_first_time[observed_slots] = $realtime;
    slot_first_tag[observed_slots] = tag;
    slot_whole[observed_slots] = 0;
    if (observed_slots < MaxSlots - 1)
      observed_slots++;
    matched_slot = -1;
    if (!has_expected)
      return;
    found = find_slot(tag);
    if (found < 0) begin
      report($sformatf("slot tag %0d is not expected", tag));
      mismatches++;
      return;
    end
    if (found != slot_pointer && !restarted) begin
      report($sformatf("slot tag %0d arrived, expected slot tag %0d first", tag, slot_tag[slot_pointer]));
      mismatches++;
    end
    matched_slot = found;
  endfunction

  function automatic void take_word(logic [40:0] word);
    logic [43:0] want;

    words_seen++;
    if (done) begin
      follow_word(word);
      return;
    end
    if (!in_slot)
      open_slot(word[39:32]);
    else if (word[39:32] !== current_tag) begin
      report($sformatf("tag changed from %0d to %0d inside a slot", current_tag, word[39:32]));
      property_errors++;
      close_slot(0);
      open_slot(word[39:32]);
    end
    if (matched_slot >= 0) begin
      if (word_in_slot >= slot_length[matched_slot]) begin
        report($sformatf("slot tag %0d longer than %0d words", current_tag, slot_length[matched_slot]));
        mismatches++;
      end else begin
        want = expected[slot_start[matched_slot] + word_in_slot];
        if (partial_tag[current_tag] && word[40])
          want[40] = 1'b1;
        if (word[40:32] !== want[40:32] || (word[31:0] !== want[31:0] && !loose_tag[current_tag])) begin
          report($sformatf("word %0d (slot tag %0d index %0d): got last %0d tag %0d data %08h, expected last %0d tag %0d data %08h",
                           slot_start[matched_slot] + word_in_slot, current_tag, word_in_slot,
                           word[40], word[39:32], word[31:0], want[40], want[39:32], want[31:0]));
          mismatches++;
        end
      end
    end
    word_in_slot++;
    if (matched_slot == slot_count - 1 && word_in_slot == slot_length[matched_slot])
      done = 1;
    if (word[40])
      close_slot(1);
  endfunction

  // outputs are judged from the first clock edge in reset on
  always @(posedge clk)
    if (!rst_n)
      reset_acted = 1;

  // past the file only the tags and slot ends are followed
  function automatic void follow_word(logic [40:0] word);
    if (!in_slot) begin
      if (word[39:32] !== 8'(previous_tag + 8'd1)) begin
        report($sformatf("slot tag %0d follows tag %0d", word[39:32], previous_tag));
        property_errors++;
      end
      previous_tag = word[39:32];
      current_tag = word[39:32];
      in_slot = 1;
    end else if (word[39:32] !== current_tag) begin
      report($sformatf("tag changed from %0d to %0d inside a slot", current_tag, word[39:32]));
      property_errors++;
      current_tag = word[39:32];
    end
    if (word[40])
      in_slot = 0;
  endfunction

  // drive between edges, then sample what moves at the next edge
  always @(negedge clk) begin
    if (holding)
      tready = 1'b0;
    else if (ready_percent >= 100)
      tready = 1'b1;
    else
      tready = (next_random() % 100) < ready_percent;
    #1;
    if (reset_acted && !rst_n) begin
      if (tvalid !== 1'b0) begin
        report($sformatf("axis_tvalid %b in core reset", tvalid));
        property_errors++;
      end
      stalled = 0;
    end else if (reset_acted) begin
      if ($isunknown(tvalid) || (tvalid === 1'b1 && $isunknown({tlast, tuser}))) begin
        report($sformatf("unknown bits in axis_tvalid %b, axis_tlast %b or axis_tuser %h", tvalid, tlast, tuser));
        property_errors++;
      end
      if (stalled && (tvalid !== 1'b1 || {tlast, tuser, tdata} !== stalled_word)) begin
        report("word changed or withdrawn before it moved");
        property_errors++;
      end
      stalled = 0;
      if (tvalid === 1'b1 && tready)
        take_word({tlast, tuser, tdata});
      else if (tvalid === 1'b1) begin
        stalled = 1;
        stalled_word = {tlast, tuser, tdata};
      end
    end
  end

  // symbols per microsecond from the first word of slot `tag` to that of the slot `slots` later
  function automatic real throughput(logic [7:0] tag, int slots);
    int words;

    for (int first = 0; first + slots < observed_slots; first++) begin
      if (slot_first_tag[first] != tag)
        continue;
      words = 0;
      for (int s = first; s < first + slots; s++) begin
        if (!slot_whole[s])
          return -1.0;
        words += slot_length_of_tag(slot_first_tag[s]);
      end
      return real'(words) * 1000.0 / (slot_first_time[first + slots] - slot_first_time[first]);
    end
    return -1.0;
  endfunction

  function automatic int slot_length_of_tag(int tag);
    for (int s = 0; s < slot_count; s++)
      if (slot_tag[s] == 8'(tag))
        return slot_length[s];
    return 0;
  endfunction

endmodule
