// Link scoreboard

module pss_tb_scoreboard
  import pss_pkg::*;
  import pss_ref_pkg::*;
  import pss_tb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pix_valid,
  input  logic                            pix_ready,
  input  logic [BEAT_BITS-1:0]            pix_data,
  input  logic [LANES-1:0]                beam_valid,
  input  logic [LANES-1:0]                beam_ready,
  input  logic [LANES-1:0][BEAT_BITS-1:0] beam_data,
  output int                              next_row,
  output int                              next_beat,
  output bit                              next_pause
);

  localparam int LATENCY = 12;
  localparam int DRAIN_CYCLES = 18;

  // After a stop the last beat leaves a beam slice, its empty flag passes two registers,
  // four drained cycles follow and pix_ready rises on the next edge.
  localparam int RESUME_CYCLES = 7;
  localparam int GAP_MIN = 45;
  localparam int GAP_MAX = 55;

  // Nothing is offered before the splitter has a snapshot, so the handshakes stay low while the reset
  // release passes the synchronizer and for the cycle after. The constraints rely on this.
  localparam int RELEASE_CYCLES = 4;

  // A refused beat on any link can delay beats accepted up to this many cycles later, until the
  // splitter has stopped. Such beats are exempt from the fixed latency.
  localparam int SETTLE_CYCLES = 16;

  typedef struct {
    beat_t  data;
    longint accepted;
    int     delay;
    int     frame;
    int     row;
    int     beat;
    int     slot;
    bit     replay;
    bit     replay_point;
    int     segment;
  } expected_t;

  pss_ref_model   model;
  stripe_config_t holding;
  expected_t      expected [LANES][$];

  // Frame progress
  bit     frame_active;
  int     frame_number;
  int     frames_done;
  int     frame_beats;
  longint frame_start_cycle [$];
  longint replay_cycle [LANES];

  // Flow state
  longint last_backpressure;
  longint link_backpressure [LANES];
  longint replay_start [LANES];
  longint last_delivery;
  bit     offered_while_stopped;
  longint last_accept;
  bit     last_was_pause;
  int     last_pause_rows;
  bit     last_was_frame_end;
  bit     pause_clean;
  bit     gap_expected;
  bit     check_gaps;
  bit     stopped;
  int     segment;
  bit     held [LANES];
  beat_t  held_data [LANES];

  // Results
  int     delivered [LANES];
  int     replayed;
  int     clean_beats;
  int     max_latency;
  int     max_row_interval;
  int     row_intervals;
  longint row_start_cycle [LANES];
  int     row_start_segment [LANES];
  bit     row_start_valid [LANES];
  int     drain_cycles [$];
  int     frame_gap_cycles [$];
  longint delivery_cycle [longint];
  int     delivery_count [longint];
  bit     checking;
  int     since_release;

  initial begin
    model = new();
    holding = pss_ref_registers::reset_values();
    checking = 0;
    since_release = RELEASE_CYCLES;
    check_gaps = 1;
    segment = 0;
    replayed = 0;
    clean_beats = 0;
    max_latency = 0;
    max_row_interval = 0;
    row_intervals = 0;
    for (int link = 0; link < LANES; link++)
      delivered[link] = 0;
    clear();
  end

  // Forget every beat in flight
  function automatic void clear();
    for (int link = 0; link < LANES; link++) begin
      expected[link].delete();
      held[link] = 0;
      row_start_valid[link] = 0;
      replay_cycle[link] = -1;
      link_backpressure[link] = -1000;
      replay_start[link] = -1000;
    end
    delivery_cycle.delete();
    delivery_count.delete();
    frame_active = 0;
    frame_number = 0;
    frames_done = 0;
    frame_beats = 0;
    last_backpressure = -1000;
    last_delivery = -1000;
    offered_while_stopped = 0;
    last_accept = -1000;
    last_was_pause = 0;
    last_was_frame_end = 0;
    gap_expected = 0;
    pause_clean = 0;
    stopped = 1;
    segment++;
    next_row = 0;
    next_beat = 0;
    next_pause = 0;
  endfunction

  function automatic bit links_empty();
    for (int link = 0; link < LANES; link++)
      if (expected[link].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int pending();
    int count = 0;
    for (int link = 0; link < LANES; link++)
      count += expected[link].size();
    return count;
  endfunction

  // Describe an expected beat
  function automatic string describe(expected_t item);
    if (item.replay)
      return $sformatf("frame %0d replay slot %0d row %0d beat %0d", item.frame, item.slot, item.row, item.beat);
    return $sformatf("frame %0d row %0d beat %0d", item.frame, item.row, item.beat);
  endfunction

  // Check one delivered beat against the model
  function automatic void deliver(int link);
    expected_t item;
    int latency;
    longint first;
    longint since;

    item = expected[link].pop_front();
    delivered[link]++;
    last_delivery = cycle;

    if (beam_data[link] !== item.data)
      fail($sformatf("beam%0d %s: data %h, expected %h", link, describe(item), beam_data[link], item.data));

    // Follow the beat at the replay point without a gap, unless this link refused a beat since
    if (item.replay) begin
      replayed++;
      if (link_backpressure[link] < replay_start[link]
          && cycle != replay_start[link] + 1 + ROW_BEATS * item.slot + item.beat)
        fail($sformatf("beam%0d %s: taken %0d cycles after the beat at its replay point", link, describe(item),
                       cycle - replay_start[link]));
    end else begin
      if (item.replay_point)
        replay_start[link] = cycle;

      // Check the fixed latency
      latency = int'(cycle - item.accepted);
      if (latency < LATENCY || (last_backpressure < item.accepted - SETTLE_CYCLES && latency != LATENCY))
        fail($sformatf("beam%0d %s: taken %0d cycles after its pixel beat, expected %0d",
                       link, describe(item), latency, LATENCY));
      if (last_backpressure < item.accepted - SETTLE_CYCLES) begin
        clean_beats++;
        if (latency > max_latency)
          max_latency = latency;
      end

      // Deliver every beat on all links in one cycle, unless a link refused beats meanwhile. A beat that
      // left the top late waited for a drain, so only later refusals on its own link excuse it. That is
      // judged where at most one link refused beats, since otherwise every link may have delayed it.
      first = delivery_count.exists(item.accepted) ? delivery_cycle[item.accepted] : cycle;
      since = (first == item.accepted + LATENCY) ? item.accepted - SETTLE_CYCLES : first - LATENCY;

      // Issue a beat held in the top only once every link has drained
      if (!delivery_count.exists(item.accepted) && first > item.accepted + LATENCY
          && links_backpressured(item.accepted - SETTLE_CYCLES) <= 1)
        for (int other = 0; other < LANES; other++)
          if (other != link && expected[other].size() > 0 && expected[other][0].accepted != item.accepted)
            fail($sformatf("beam%0d %s: left the top while beam%0d still had older beats", link, describe(item),
                           other));

      if (cycle != first && link_backpressure[link] < since
          && (first == item.accepted + LATENCY || links_backpressured(item.accepted - SETTLE_CYCLES) <= 1))
        fail($sformatf("beam%0d %s: taken in cycle %0d, %0d cycles after the first link", link, describe(item),
                       cycle, cycle - first));
      delivery_cycle[item.accepted] = first;
      delivery_count[item.accepted] = delivery_count.exists(item.accepted) ? delivery_count[item.accepted] + 1 : 1;
      if (delivery_count[item.accepted] == LANES) begin
        delivery_cycle.delete(item.accepted);
        delivery_count.delete(item.accepted);
      end
    end

    // Measure row starts while the stream flows
    if (item.beat == 0) begin
      if (row_start_valid[link] && row_start_segment[link] == item.segment
          && last_backpressure < row_start_cycle[link]) begin
        row_intervals++;
        if (cycle - row_start_cycle[link] > max_row_interval)
          max_row_interval = int'(cycle - row_start_cycle[link]);
        if (cycle - row_start_cycle[link] != ROW_BEATS)
          fail($sformatf("beam%0d %s: row started %0d cycles after the last one while the stream flowed",
                         link, describe(item), cycle - row_start_cycle[link]));
      end
      row_start_valid[link] = 1;
      row_start_cycle[link] = cycle;
      row_start_segment[link] = item.segment;
    end
  endfunction

  // Count the links that refused a beat since a cycle
  function automatic int links_backpressured(longint since);
    int count = 0;
    for (int link = 0; link < LANES; link++)
      if (link_backpressure[link] >= since)
        count++;
    return count;
  endfunction

  // Queue what every link must carry for an accepted beat
  function automatic void take_beat();
    beat_t live [LANES];
    int replay [LANES];
    int row;
    int beat;
    bit pause;
    int rows;
    bit resuming;
    expected_t item;

    resuming = frame_active && offered_while_stopped;

    // Start a frame with the holding registers as its snapshot
    if (!frame_active) begin
      if (!holding.enable)
        fail("a frame started while CTRL.enable was clear");
      if (!links_empty())
        fail("a frame started before the last one had drained");
      // Check the gap after a frame that ends without a replay
      if (gap_expected && pause_clean && last_pause_rows == 0) begin
        frame_gap_cycles.push_back(int'(cycle - last_accept - 1));
        if (cycle - last_accept - 1 < GAP_MIN || cycle - last_accept - 1 > GAP_MAX)
          fail($sformatf("frame started %0d cycles after the last frame's end, expected %0d to %0d",
                         cycle - last_accept - 1, GAP_MIN, GAP_MAX));
      end
      model.start_frame(holding);
      frame_active = 1;
      frame_number++;
      frame_beats = 0;
      last_was_pause = 0;
      frame_start_cycle.push_back(cycle);
      $display("[%0d] frame %0d started: %0d rows, P %0d, O %0d", cycle, frame_number,
               holding.frame_rows, holding.pitch, holding.overlap);
    end

    // Resume a set time after the last beat has left the links
    if (resuming && cycle - last_delivery != RESUME_CYCLES)
      fail($sformatf("stream resumed %0d cycles after the last beat left the links, expected %0d",
                     cycle - last_delivery, RESUME_CYCLES));

    // Check the drain of the last pause
    if (last_was_pause && pause_clean) begin
      drain_cycles.push_back(int'(cycle - last_accept - 1) - ROW_BEATS * last_pause_rows);
      if (drain_cycles[$] != DRAIN_CYCLES)
        fail($sformatf("stream resumed %0d cycles after a replay of %0d rows, expected a drain of %0d",
                       drain_cycles[$], last_pause_rows, DRAIN_CYCLES));
    end

    row = model.row;
    beat = model.beat;
    pause = model.pause_point(row, beat);
    rows = model.pause_rows(row, beat);
    model.accept(pix_data, live, replay);

    for (int lane = 0; lane < LANES; lane++) begin
      item.data = live[lane];
      item.accepted = cycle;
      item.delay = LATENCY;
      item.frame = frame_number;
      item.row = row;
      item.beat = beat;
      item.slot = -1;
      item.replay = 0;
      item.replay_point = replay[lane] > 0;
      item.segment = segment;
      expected[lane].push_back(item);
      if (replay[lane] > 0)
        replay_cycle[lane] = cycle;
      for (int slot = 0; slot < replay[lane]; slot++)
        for (int index = 0; index < ROW_BEATS; index++) begin
          item.data = model.replay_beat(lane, slot, index);
          item.delay = LATENCY + 1 + ROW_BEATS * slot + index;
          item.row = row - replay[lane] + 1 + slot;
          item.beat = index;
          item.slot = slot;
          item.replay = 1;
          item.replay_point = 0;
          expected[lane].push_back(item);
        end
    end

    last_accept = cycle;
    last_was_pause = pause && !model.frame_complete();
    last_was_frame_end = model.frame_complete();
    gap_expected = model.frame_complete();
    last_pause_rows = rows;
    pause_clean = 1;
    frame_beats++;
    if (model.frame_complete()) begin
      frame_active = 0;
      frames_done++;
    end
    if (pause)
      segment++;
  endfunction

  // Check the core outputs in every cycle
  always @(posedge clk) begin
    bit busy;
    bit backpressure;

    cycle++;

    if (!rst_n) begin
      if (checking && pix_ready !== 1'b0)
        fail("pix_ready high during core reset");
      if (checking && beam_valid !== '0)
        fail($sformatf("beam valid %b during core reset", beam_valid));
      since_release = 0;
      clear();
    end else begin
      if (since_release < RELEASE_CYCLES) begin
        since_release++;
        if (checking && (pix_ready !== 1'b0 || beam_valid !== '0))
          fail($sformatf("pix_ready %b, beam valid %b in cycle %0d after the core reset ended", pix_ready,
                         beam_valid, since_release));
      end
      busy = !links_empty();
      backpressure = |(beam_valid & ~beam_ready);

      for (int link = 0; link < LANES; link++) begin
        // Hold a refused beat until it is taken
        if (held[link] && beam_valid[link] !== 1'b1)
          fail($sformatf("beam%0d_valid fell before its beat was taken", link));
        else if (held[link] && beam_data[link] !== held_data[link])
          fail($sformatf("beam%0d_data changed before its beat was taken", link));
        held[link] = beam_valid[link] && !beam_ready[link];
        held_data[link] = beam_data[link];

        if (beam_valid[link] === 1'b1 && expected[link].size() == 0)
          fail($sformatf("beam%0d_valid high with no beat expected", link));
        else if (beam_valid[link] === 1'b1 && beam_ready[link])
          deliver(link);
        else if (beam_valid[link] !== 1'b0 && beam_valid[link] !== 1'b1)
          fail($sformatf("beam%0d_valid unknown", link));
      end

      if (backpressure) begin
        last_backpressure = cycle;
        pause_clean = 0;
        segment++;
      end
      for (int link = 0; link < LANES; link++)
        if (beam_valid[link] && !beam_ready[link])
          link_backpressure[link] = cycle;

      // Check that the stream pauses at once and resumes only when drained
      if (pix_ready === 1'b1 && cycle == last_accept + 1 && (last_was_pause || last_was_frame_end))
        fail("pix_ready still high in the cycle after a pause point");
      if (pix_ready === 1'b1 && stopped && busy)
        fail($sformatf("pix_ready rose with %0d beats still to come on the links", pending()));
      if (pix_ready !== 1'b1 && frame_active && !last_was_pause && last_accept > 0
          && last_backpressure < last_accept - SETTLE_CYCLES)
        fail("pix_ready low while the stream flows");
      stopped = pix_ready !== 1'b1;

      // Expect back-to-back frames only while the stream stays enabled
      if (!frame_active && (!holding.enable || !check_gaps))
        gap_expected = 0;

      if (pix_valid && pix_ready === 1'b1)
        take_beat();
      else if (frame_active && !pix_valid) begin
        pause_clean = 0;
        segment++;
      end
      offered_while_stopped = pix_valid && pix_ready !== 1'b1;
    end

    next_row = frame_active ? model.row : 0;
    next_beat = frame_active ? model.beat : 0;
    next_pause = frame_active && model.pause_point(model.row, model.beat);
  end

  // Check that a core reset drops the handshakes at once
  always @(negedge rst_n) begin
    #0.01;
    if (checking && pix_ready !== 1'b0)
      fail("pix_ready stayed high after rst_n fell");
    if (checking && beam_valid !== '0)
      fail("beam valid stayed high after rst_n fell");
  end

  // Print what the links carried
  function automatic void summary();
    string counts = "";
    for (int link = 0; link < LANES; link++)
      counts = {counts, $sformatf(" %0d", delivered[link])};
    $display("beats taken on links 0 to 7:%s", counts);
    $display("replay beats %0d, beats checked for latency %0d, frames started %0d", replayed, clean_beats,
             frame_number);
  endfunction

endmodule
