// Top-level testbench

`timescale 1ns/1ps

module beas_tg_tb;

  import tg_model_pkg::*;

  // Register addresses
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_MBIST_STATUS = 7'h03;
  localparam bit [6:0] REG_TABLE_ADDRESS = 7'h04;
  localparam bit [6:0] REG_TABLE_COMMAND = 7'h05;
  localparam bit [6:0] REG_TABLE_DATA0 = 7'h06;
  localparam bit [6:0] REG_TABLE_DATA1 = 7'h07;
  localparam bit [6:0] REG_TABLE_DATA2 = 7'h08;
  localparam bit [6:0] REG_VECTOR_COUNT = 7'h0A;
  localparam bit [6:0] REG_UNDERRUN_COUNT = 7'h0B;
  localparam bit [6:0] REG_SKIPPED_COUNT = 7'h0C;
  localparam bit [6:0] REG_CONFIG = 7'h0D;
  localparam bit [6:0] REG_CH0_EDGE_COUNT = 7'h10;

  // CTRL bits
  localparam bit [15:0] CTRL_RESET_TCLK = 16'h0001;
  localparam bit [15:0] CTRL_RESET_BCLK = 16'h0002;
  localparam bit [15:0] CTRL_CLEAR_COUNTS = 16'h0004;
  localparam bit [15:0] CTRL_MBIST_SELECT = 16'h0010;
  localparam bit [15:0] CTRL_MBIST_START = 16'h0020;

  // STATUS bits
  localparam int STATUS_UNDERRUN = 0;
  localparam int STATUS_SKIPPED = 1;
  localparam int STATUS_CH0_LATE = 2;
  localparam int STATUS_CH1_LATE = 3;
  localparam int STATUS_CH0_QUEUE_FULL = 4;
  localparam int STATUS_CH1_QUEUE_FULL = 5;
  localparam int STATUS_FIFO_OVERFLOW = 6;
  localparam int STATUS_RUNNING = 8;
  localparam int STATUS_FIFO_EMPTY = 9;

  localparam bit [15:0] CHIP_ID = 16'h7A62;
  localparam bit [18:0] BEAT_IDLE = 19'h40000;

  // Pads
  logic        tclk;
  logic        bclk;
  logic        spi_sck;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] vec_data;
  logic        vec_valid;
  wire         vec_stall;
  wire  [18:0] ev0_data;
  wire         ev0_clk;
  wire  [18:0] ev1_data;
  wire         ev1_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;

  beas_tg dut (
    .tclk(tclk),
    .bclk(bclk),
    .spi_sck(spi_sck),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .vec_data(vec_data),
    .vec_valid(vec_valid),
    .vec_stall(vec_stall),
    .ev0_data(ev0_data),
    .ev0_clk(ev0_clk),
    .ev1_data(ev1_data),
    .ev1_clk(ev1_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Run settings
  string   test_name = "";
  realtime tclk_period = 7.272;
  realtime bclk_period = 19.998;
  realtime tclk_half = 3.636;
  realtime bclk_half = 9.999;
  int      queue_depth = 16;
  tg_tables tables = new();

  // Check counts
  int checks = 0;
  int errors = 0;
  int reported = 0;

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (reported < 40)
        $display("%12.3f ns  ERROR %s", $realtime, message);
      reported++;
    end
  endfunction

  // Clocks
  initial begin
    tclk = 1'b0;
    #2.0;
    forever begin
      tclk = 1'b1;
      #(tclk_half);
      tclk = 1'b0;
      #(tclk_half);
    end
  end

  initial begin
    bclk = 1'b0;
    #3.0;
    forever begin
      bclk = 1'b1;
      #(bclk_half);
      bclk = 1'b0;
      #(bclk_half);
    end
  end

  longint  tclk_count = 0;
  realtime tclk_last_rise = 0.0;
  realtime bclk_last_rise = 0.0;

  always @(posedge tclk) begin
    tclk_count++;
    tclk_last_rise = $realtime;
  end

  always @(posedge bclk)
    bclk_last_rise = $realtime;

  task automatic wait_tclk(int count);
    repeat (count) @(posedge tclk);
  endtask

  task automatic wait_bclk(int count);
    repeat (count) @(posedge bclk);
  endtask

  // Phase of a bclk edge against tclk, in quarters
  function automatic int phase_bin(realtime at);
    real phase;
    phase = (at - tclk_last_rise) / tclk_period;
    return int'($floor(phase * 4.0)) % 4;
  endfunction

  // Sequencer

  typedef struct {
    bit [11:0] data;
    realtime   capture;
    int        phase;
  } captured_t;

  bit [11:0] offer [$];
  bit        offer_ignore_stall = 1'b0;
  captured_t captured [$];
  bit        stall_sampled = 1'b0;
  int        launched_under_stall = 0;

  always @(negedge bclk)
    stall_sampled = (vec_stall === 1'b1);

  initial begin
    captured_t item;
    vec_valid = 1'b0;
    vec_data = 12'd0;
    forever begin
      @(posedge bclk);

      // Record what the chip captures on this edge
      if (vec_valid === 1'b1) begin
        item.data = vec_data;
        item.capture = $realtime;
        item.phase = phase_bin($realtime);
        captured.push_back(item);
      end

      // Launch the next vector unless stall was sampled high
      #2.0;
      if (offer.size() > 0 && (offer_ignore_stall || !stall_sampled)) begin
        if (vec_stall === 1'b1)
          launched_under_stall++;
        vec_valid = 1'b1;
        vec_data = offer.pop_front();
      end else begin
        vec_valid = 1'b0;
        vec_data = 12'($urandom);
      end
    end
  end

  function automatic bit [11:0] vector(int set_index, int code0, int code1);
    return {2'(code1), 2'(code0), 8'(set_index)};
  endfunction

  task automatic wait_offer_empty();
    while (offer.size() > 0)
      @(posedge bclk);
    wait_bclk(2);
  endtask

  // Stall monitor
  int      stall_rises = 0;
  int      stall_falls = 0;
  realtime stall_rise_time = 0.0;
  realtime stall_fall_time = 0.0;
  bit      stall_watch = 1'b0;

  always @(vec_stall) begin
    if (stall_watch && rst_n === 1'b1) begin
      check(vec_stall === 1'b0 || vec_stall === 1'b1, "vec_stall is unknown");
      check($realtime - bclk_last_rise < 0.001, $sformatf("vec_stall changed %.3f ns after a bclk edge", $realtime - bclk_last_rise));
      if (vec_stall === 1'b1) begin
        stall_rises++;
        stall_rise_time = $realtime;
      end else begin
        stall_falls++;
        stall_fall_time = $realtime;
      end
    end
  end

  // Event bus monitor

  typedef struct {
    longint  clock;
    int      code;
    int      fraction;
    realtime launch;
  } observed_t;

  // Stream comparison against the model

  class edge_checker;
    tg_tables    tables;
    real         tclk_period;
    observed_t   observed [2][$];
    captured_t   vectors [$];
    timing_set_t versions [$];
    bit          skipped [$];
    bit          override_sets = 1'b0;
    int          segments = 0;
    int          bad_vector = -1;
    real         latency [$];
    int          latency_phase [$];
    longint      latency_offset [$];
    bit          restart_allowed [int];
    longint      restart_gap [$];
    int          edges [2];
    int          coalesced [2];
    string       message = "";
    bit          dump_context = 1'b1;

    function cycle_t cycle_of(int index);
      cycle_t cycle;
      if (override_sets)
        cycle.set = versions[index];
      else
        cycle.set = tables.get(int'(vectors[index].data[7:0]));
      cycle.code[0] = vectors[index].data[9:8];
      cycle.code[1] = vectors[index].data[11:10];
      return cycle;
    endfunction

    function string edge_text(edge_t item, longint offset);
      return $sformatf("clock %0d code %0d fraction %0d (vector %0d, E%0d)", item.clock + offset, item.code, item.fraction,
                       item.cycle, item.number);
    endfunction

    // Print the edges around a difference, expected beside observed
    function void show_context(int channel, tg_segment model, int index, longint offset);
      int low;
      string expected_text;
      string observed_text;
      low = (index > 6) ? index - 6 : 0;
      for (int row = low; row < index + 6; row++) begin
        expected_text = (row < model.expected[channel].size()) ? edge_text(model.expected[channel][row], offset) : "-";
        observed_text = (row < observed[channel].size())
                        ? $sformatf("clock %0d code %0d fraction %0d", observed[channel][row].clock,
                                    observed[channel][row].code, observed[channel][row].fraction)
                        : "-";
        $display("    ch%0d %s %-52s | %s", channel, (row == index) ? ">" : " ", expected_text, observed_text);
      end
    endfunction

    // Expected edges of every vector, with each restart at its given start
    function tg_segment build_model(longint restarts [int]);
      tg_segment model;
      model = new();
      foreach (vectors[index]) begin
        model.add(cycle_of(index));
        if (index < skipped.size())
          model.skipped[index] = skipped[index];
      end
      model.restart_clock = restarts;
      model.build();
      return model;
    endfunction

    // Walk both channels to their first difference and return the earliest cycle that differs
    function int first_difference(tg_segment model, longint offset, output int bad_cycle [2], output int bad_index [2],
                                  output int matched);
      edge_t item;
      matched = 0;
      for (int channel = 0; channel < 2; channel++) begin
        bad_cycle[channel] = 32'h7fffffff;
        bad_index[channel] = -1;
        for (int index = 0; index <= model.expected[channel].size(); index++) begin
          // Edges past the model belong to no vector
          if (index == model.expected[channel].size()) begin
            if (index < observed[channel].size()) begin
              bad_cycle[channel] = vectors.size();
              bad_index[channel] = index;
            end
            break;
          end
          item = model.expected[channel][index];
          if (index >= observed[channel].size()
              || observed[channel][index].clock != item.clock + offset
              || observed[channel][index].code != item.code
              || observed[channel][index].fraction != item.fraction) begin
            bad_cycle[channel] = item.cycle;
            bad_index[channel] = index;
            break;
          end
          matched++;
        end
      end
      return (bad_cycle[0] < bad_cycle[1]) ? bad_cycle[0] : bad_cycle[1];
    endfunction

    // Line each edge of the restarting cycles up with an observed edge and keep the start that matches furthest
    function bit find_restart(tg_segment model, longint restarts [int], int index, longint offset, output longint best_start);
      tg_segment head;
      tg_segment trial;
      bit tried [longint];
      longint start;
      int best_cycle;
      int best_matched;
      int cycle;
      int matched;
      int bad_cycle [2];
      int bad_index [2];
      longint lowest;
      longint highest;
      longint captured_clock;
      edge_t item;

      // Search from just before the lost cycle's start to 40 clocks past the vector's capture
      lowest = (model.start_without_restart(index) >>> 6) - 2;
      captured_clock = observed[0].size() > 0
                       ? observed[0][0].clock - offset + longint'($rtoi((vectors[index].capture - observed[0][0].launch) / tclk_period))
                       : observed[1][0].clock - offset + longint'($rtoi((vectors[index].capture - observed[1][0].launch) / tclk_period));
      highest = ((captured_clock > lowest) ? captured_clock : lowest) + 40;

      head = new();
      for (int later = index; later < vectors.size() && later < index + 4; later++) begin
        head.add(cycle_of(later));
        if (later < skipped.size())
          head.skipped[later - index] = skipped[later];
      end
      head.build();

      best_cycle = index;
      best_matched = -1;
      best_start = 0;
      for (int channel = 0; channel < 2; channel++) begin
        foreach (head.candidates[channel][candidate]) begin
          item = head.candidates[channel][candidate];
          foreach (observed[channel][position]) begin
            start = observed[channel][position].clock - offset - item.clock;
            if (start < lowest)
              continue;
            if (start > highest)
              break;
            if (observed[channel][position].code != item.code || observed[channel][position].fraction != item.fraction)
              continue;
            if (tried.exists(start))
              continue;
            tried[start] = 1'b1;
            restarts[index] = start;
            trial = build_model(restarts);
            cycle = first_difference(trial, offset, bad_cycle, bad_index, matched);
            if (cycle > best_cycle || (cycle == best_cycle && cycle > index
                                       && (matched > best_matched || (matched == best_matched && start < best_start)))) begin
              best_cycle = cycle;
              best_matched = matched;
              best_start = start;
            end
          end
        end
      end
      return best_cycle > index;
    endfunction

    // Compare the observed edges with the model, allowing restarts anywhere or at one vector
    function bit compare(bit restart_anywhere, int restart_at);
      longint restarts [int];
      tg_segment model;
      int bad_cycle [2];
      int bad_index [2];
      int matched;
      int earliest;
      int last_restart;
      int anchor;
      int first;
      int last;
      int position;
      longint offset;
      longint start;
      edge_t item;

      segments = 0;
      bad_vector = -1;
      latency.delete();
      latency_phase.delete();
      latency_offset.delete();
      restart_gap.delete();
      edges = '{0, 0};
      coalesced = '{0, 0};
      message = "";
      model = build_model(restarts);

      // Anchor the first cycle start on the earliest edge
      anchor = -1;
      for (int channel = 0; channel < 2; channel++)
        if (model.expected[channel].size() > 0)
          if (anchor < 0 || model.expected[channel][0].clock < model.expected[anchor][0].clock)
            anchor = channel;
      if (anchor < 0) begin
        segments = 1;
        for (int channel = 0; channel < 2; channel++) begin
          if (observed[channel].size() > 0) begin
            bad_vector = vectors.size();
            message = $sformatf("channel %0d sent %0d edges where no vector asked for one", channel, observed[channel].size());
            return 1'b0;
          end
        end
        return 1'b1;
      end
      if (observed[anchor].size() == 0) begin
        bad_vector = 0;
        message = $sformatf("channel %0d sent nothing", anchor);
        return 1'b0;
      end
      offset = observed[anchor][0].clock - model.expected[anchor][0].clock;

      // Add a restart at each difference that one explains
      last_restart = 0;
      forever begin
        earliest = first_difference(model, offset, bad_cycle, bad_index, matched);
        if (earliest == 32'h7fffffff)
          break;
        if (earliest > last_restart && earliest < vectors.size()
            && (restart_anywhere || earliest == restart_at || restart_allowed.exists(earliest))) begin
          if (find_restart(model, restarts, earliest, offset, start)) begin
            restarts[earliest] = start;
            model = build_model(restarts);
            last_restart = earliest;
            continue;
          end
        end

        // Report the first difference
        bad_vector = earliest;
        for (int channel = 0; channel < 2; channel++) begin
          if (bad_cycle[channel] == earliest) begin
            if (bad_index[channel] >= model.expected[channel].size())
              message = $sformatf("channel %0d sent %0d edges beyond the stream, first at clock %0d code %0d", channel,
                                  observed[channel].size() - bad_index[channel], observed[channel][bad_index[channel]].clock,
                                  observed[channel][bad_index[channel]].code);
            else begin
              item = model.expected[channel][bad_index[channel]];
              if (bad_index[channel] < observed[channel].size())
                message = $sformatf("channel %0d expected %s, saw clock %0d code %0d fraction %0d", channel,
                                    edge_text(item, offset), observed[channel][bad_index[channel]].clock,
                                    observed[channel][bad_index[channel]].code, observed[channel][bad_index[channel]].fraction);
              else
                message = $sformatf("channel %0d expected %s, saw no more edges", channel, edge_text(item, offset));
            end
            message = $sformatf("%s; %0d restarts before it", message, restarts.size());
            if (dump_context)
              show_context(channel, model, bad_index[channel], offset);
            break;
          end
        end
        return 1'b0;
      end

      // Latency of each segment's earliest edge, and the gap from each lost cycle to its restart
      segments = restarts.size() + 1;
      first = 0;
      for (int segment = 0; segment < segments; segment++) begin
        last = vectors.size();
        foreach (restarts[index])
          if (index > first && index < last)
            last = index;
        anchor = -1;
        position = -1;
        for (int channel = 0; channel < 2; channel++) begin
          foreach (model.expected[channel][index]) begin
            if (model.expected[channel][index].cycle >= first && model.expected[channel][index].cycle < last) begin
              if (anchor < 0 || model.expected[channel][index].clock < model.expected[anchor][position].clock) begin
                anchor = channel;
                position = index;
              end
              break;
            end
          end
        end
        if (anchor >= 0) begin
          latency.push_back((observed[anchor][position].launch - vectors[first].capture) / tclk_period
                            - real'(model.expected[anchor][position].clock - model.start_clock(first)));
          latency_phase.push_back(vectors[first].phase);
          latency_offset.push_back(model.expected[anchor][position].clock - model.start_clock(first));
        end
        if (first > 0)
          restart_gap.push_back(model.start_clock(first) - (model.start_without_restart(first) >>> 6));
        first = last;
      end
      for (int channel = 0; channel < 2; channel++) begin
        edges[channel] = model.expected[channel].size();
        coalesced[channel] = model.coalesced[channel];
      end
      return 1'b1;
    endfunction

    // On a failure, find which cycles are missing if the others kept their times
    function void report_absent_cycles();
      bit passed;
      int previous;
      string list;
      dump_context = 1'b0;
      skipped.delete();
      restart_allowed.delete();
      foreach (vectors[index])
        skipped.push_back(1'b0);

      // Take each difference as a missing cycle or as a restart, whichever explains more
      passed = compare(1'b0, -1);
      for (int attempt = 0; attempt < vectors.size() && !passed; attempt++) begin
        int reach_skip;
        previous = bad_vector;
        if (previous < 1 || previous >= vectors.size())
          break;
        skipped[previous] = 1'b1;
        passed = compare(1'b0, -1);
        reach_skip = passed ? vectors.size() + 1 : bad_vector;
        skipped[previous] = 1'b0;
        restart_allowed[previous] = 1'b1;
        passed = compare(1'b0, -1);
        if (!passed && reach_skip > bad_vector) begin
          restart_allowed.delete(previous);
          skipped[previous] = 1'b1;
          passed = compare(1'b0, -1);
        end
        if (!passed && bad_vector <= previous)
          break;
      end
      dump_context = 1'b1;
      list = "";
      foreach (skipped[index])
        if (skipped[index])
          list = $sformatf("%s %0d (%.1f ns)", list, index, vectors[index].capture);
      note($sformatf("cycles absent:%s", list));
      list = "";
      foreach (restart_allowed[index])
        list = $sformatf("%s %0d (%.1f ns)", list, index, vectors[index].capture);
      note($sformatf("restarts at:%s", list));
      if (passed)
        note("the edges fit these absent cycles and restarts");
      else begin
        note("the edges fit no choice of absent cycles and restarts");
        void'(compare(1'b0, -1));
      end
      skipped.delete();
      restart_allowed.delete();
    endfunction


    function void clear_observed();
      observed[0].delete();
      observed[1].delete();
    endfunction

    function void note(string message);
      $display("%12.3f ns  %s", $realtime, message);
    endfunction
  endclass

  edge_checker scoreboard = new();

  bit        ev_watch = 1'b0;
  bit        ev_stop_allowed = 1'b0;
  realtime   ev_stop_grace = 0.0;
  bit        ev_started [2] = '{1'b0, 1'b0};
  realtime   ev_last_rise [2] = '{0.0, 0.0};
  realtime   ev_first_change [2] = '{0.0, 0.0};
  realtime   ev_last_change [2] = '{0.0, 0.0};
  bit        ev_changed [2] = '{1'b0, 1'b0};
  bit        ev_idle_checked [2] = '{1'b0, 1'b0};
  int        ev_stops [2] = '{0, 0};
  realtime   ev_restart [2] = '{0.0, 0.0};
  longint    time_base_zero = 0;

  function automatic void ev_change(int channel);
    if (!ev_changed[channel])
      ev_first_change[channel] = $realtime;
    ev_last_change[channel] = $realtime;
    ev_changed[channel] = 1'b1;
  endfunction

  function automatic void ev_beat(int channel, logic [18:0] data);
    realtime gap;
    observed_t item;
    logic [8:0] slot;

    // Note clock 0 of the time base, in whose middle ev0_clk first rises after a tclk reset
    if (channel == 0 && (!ev_started[0] || $realtime - ev_last_rise[0] > 2.0 * tclk_period + 0.002))
      time_base_zero = tclk_count;

    if (ev_watch) begin
      if (ev_started[channel]) begin
        gap = $realtime - ev_last_rise[channel];
        if (gap > 2.0 * tclk_period + 0.002) begin
          ev_stops[channel]++;
          ev_restart[channel] = $realtime;
          check(ev_stop_allowed || $realtime < ev_stop_grace, $sformatf("ev%0d_clk stopped for %.3f ns outside a tclk reset", channel, gap));
        end else begin
          check(gap > 2.0 * tclk_period - 0.002, $sformatf("ev%0d_clk period %.3f ns", channel, gap));
          if (ev_changed[channel]) begin
            check($realtime - ev_first_change[channel] > 1.5 * tclk_period - 0.002
                  && $realtime - ev_last_change[channel] < 1.5 * tclk_period + 0.002,
                  $sformatf("ev%0d_data changed %.3f ns before ev%0d_clk rose, not 1.5 tclk", channel,
                            $realtime - ev_last_change[channel], channel));
          end
        end
      end

      // Decode both slots
      check(!$isunknown(data), $sformatf("ev%0d_data is unknown", channel));
      check(^data === 1'b1, $sformatf("ev%0d_data parity is even (%05h)", channel, data));
      for (int slot_index = 0; slot_index < 2; slot_index++) begin
        slot = data[slot_index * 9 +: 9];
        item.code = int'(slot[2:0]);
        item.fraction = int'(slot[8:3]);
        item.clock = tclk_count - 4 + slot_index;
        item.launch = $realtime - 1.5 * tclk_period;
        check(item.code != CODE_NEVER, $sformatf("ev%0d slot with code 7", channel));
        if (item.code == CODE_NONE)
          check(item.fraction == 0, $sformatf("ev%0d empty slot with fraction %0d", channel, item.fraction));
        else
          scoreboard.observed[channel].push_back(item);
      end
    end
    ev_started[channel] = 1'b1;
    ev_idle_checked[channel] = 1'b0;
    ev_last_rise[channel] = $realtime;
    ev_changed[channel] = 1'b0;
  endfunction

  always @(ev0_data) ev_change(0);
  always @(ev1_data) ev_change(1);
  always @(posedge ev0_clk) ev_beat(0, ev0_data);
  always @(posedge ev1_clk) ev_beat(1, ev1_data);

  // A stopped forwarded clock must leave the idle beat on the pads
  always @(negedge tclk) begin
    if (ev_watch && rst_n === 1'b1) begin
      if (ev_started[0] && !ev_idle_checked[0] && $realtime - ev_last_rise[0] > 3.0 * tclk_period) begin
        check(ev0_data === BEAT_IDLE && ev0_clk === 1'b0, $sformatf("ev0 bus while stopped: data %05h clk %b", ev0_data, ev0_clk));
        ev_idle_checked[0] = 1'b1;
      end
      if (ev_started[1] && !ev_idle_checked[1] && $realtime - ev_last_rise[1] > 3.0 * tclk_period) begin
        check(ev1_data === BEAT_IDLE && ev1_clk === 1'b0, $sformatf("ev1 bus while stopped: data %05h clk %b", ev1_data, ev1_clk));
        ev_idle_checked[1] = 1'b1;
      end
    end
  end

  // SPI host, mode 0

  bit [15:0] shadow_data [4];
  bit        shadow_data_valid [4];
  bit [15:0] shadow_address;
  bit        shadow_address_valid = 1'b0;
  int        frames = 0;

  function automatic void forget_shadow();
    for (int index = 0; index < 4; index++)
      shadow_data_valid[index] = 1'b0;
    shadow_address_valid = 1'b0;
  endfunction

  // One host process drives every frame and table access, so their code exists once in the compiled bench
  localparam int HOST_FRAME = 0;
  localparam int HOST_TABLE_WRITE = 1;
  localparam int HOST_TABLE_READ = 2;

  int        host_kind = HOST_FRAME;
  bit [31:0] host_frame = 32'd0;
  int        host_edges = 32;
  int        host_table = 0;
  int        host_index = 0;
  bit [63:0] host_value = 64'd0;
  bit        host_pending = 1'b0;

  task automatic host_spi_frame(input bit [31:0] frame, input int edges, output bit [15:0] read_data);
    read_data = 16'd0;
    spi_sck = 1'b0;
    spi_mosi = frame[31];
    spi_cs_n = 1'b0;
    #20.0;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      // Sample miso just before the rising edge
      if (edge_index >= 17 && edge_index <= 32) begin
        check(spi_miso === 1'b0 || spi_miso === 1'b1, "spi_miso is unknown in the data phase");
        read_data[32 - edge_index] = (spi_miso === 1'b1);
      end else begin
        check(spi_miso === 1'b0, $sformatf("spi_miso is %b before rising edge %0d", spi_miso, edge_index));
      end
      spi_sck = 1'b1;

      // Raise spi_cs_n 20 ns after the last rising edge, the earliest allowed
      if (edge_index == edges) begin
        #19.9;
        spi_sck = 1'b0;
        #0.1;
      end else begin
        #20.0;
        spi_sck = 1'b0;
        spi_mosi = (edge_index < 32) ? frame[31 - edge_index] : 1'b0;
        #20.0;
      end
    end
    spi_cs_n = 1'b1;
    frames++;
    #40.0;
    check(spi_miso === 1'b0, "spi_miso is not 0 between frames");
  endtask

  // Set the table address unless the register already holds it
  task automatic host_table_address();
    bit [15:0] address;
    bit [15:0] ignored;
    address = {5'd0, 3'(host_table), 8'(host_index)};
    if (!shadow_address_valid || shadow_address != address) begin
      host_spi_frame({1'b0, REG_TABLE_ADDRESS, 8'($urandom), address}, 32, ignored);
      shadow_address = address;
      shadow_address_valid = 1'b1;
    end
  endtask

  initial begin
    int registers;
    bit [15:0] word;
    forever begin
      wait (host_pending);
      case (host_kind)
        HOST_TABLE_WRITE: begin
          // Write only the data registers that change
          registers = (table_width(host_table) + 15) / 16;
          if (registers == 0)
            registers = 4;
          for (int register_index = 0; register_index < registers; register_index++) begin
            word = host_value[16 * register_index +: 16];
            if (!shadow_data_valid[register_index] || shadow_data[register_index] != word) begin
              host_spi_frame({1'b0, REG_TABLE_DATA0 + 7'(register_index), 8'($urandom), word}, 32, word);
              shadow_data[register_index] = host_value[16 * register_index +: 16];
              shadow_data_valid[register_index] = 1'b1;
            end
          end
          host_table_address();
          host_spi_frame({1'b0, REG_TABLE_COMMAND, 8'($urandom), 16'd1}, 32, word);
        end
        HOST_TABLE_READ: begin
          host_table_address();
          host_spi_frame({1'b0, REG_TABLE_COMMAND, 8'($urandom), 16'd2}, 32, word);
          for (int register_index = 0; register_index < 4; register_index++) begin
            host_spi_frame({1'b1, REG_TABLE_DATA0 + 7'(register_index), 8'($urandom), 16'($urandom)}, 32, word);
            host_value[16 * register_index +: 16] = word;
            shadow_data[register_index] = word;
            shadow_data_valid[register_index] = 1'b1;
          end
        end
        default: begin
          host_spi_frame(host_frame, host_edges, word);
          host_value = {48'd0, word};
        end
      endcase
      host_pending = 1'b0;
    end
  end

  task automatic host_request(int kind);
    host_kind = kind;
    host_pending = 1'b1;
    wait (!host_pending);
  endtask

  task automatic spi_frame(input bit [31:0] frame, output bit [15:0] read_data, input int edges = 32);
    host_frame = frame;
    host_edges = edges;
    host_request(HOST_FRAME);
    read_data = host_value[15:0];
  endtask

  task automatic spi_write(bit [6:0] address, bit [15:0] data);
    bit [15:0] ignored;
    spi_frame({1'b0, address, 8'($urandom), data}, ignored);
  endtask

  task automatic spi_read(bit [6:0] address, output bit [15:0] data);
    spi_frame({1'b1, address, 8'($urandom), 16'($urandom)}, data);
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] expected, bit [15:0] mask, string name);
    bit [15:0] value;
    spi_read(address, value);
    check((value & mask) == (expected & mask), $sformatf("%s reads %04h, expected %04h (mask %04h)", name, value, expected, mask));
  endtask

  // Table access

  task automatic table_write(int table_index, int index, bit [63:0] value);
    host_table = table_index;
    host_index = index;
    host_value = value;
    host_request(HOST_TABLE_WRITE);
    tables.write_word(table_index, index, value);
  endtask

  task automatic table_read(int table_index, int index, output bit [63:0] value);
    host_table = table_index;
    host_index = index;
    host_request(HOST_TABLE_READ);
    value = host_value;
  endtask

  task automatic load_set(int index, timing_set_t set);
    tg_tables staging;
    staging = new();
    staging.put(index, set);
    for (int table_index = 0; table_index < 7; table_index++)
      table_write(table_index, index, staging.word(table_index, index));
  endtask

  // Set construction helpers

  function automatic bit [15:0] at(real clocks);
    return 16'($rtoi(clocks * 64.0 + 0.5));
  endfunction

  function automatic bit [31:0] period_of(real clocks);
    return 32'($rtoi(clocks * 64.0 + 0.5));
  endfunction

  function automatic timing_set_t empty_set(real period_clocks);
    timing_set_t set;
    set.period = period_of(period_clocks);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set.format[channel] = 16'd0;
      for (int number = 0; number < EDGES; number++)
        set.offset[channel][number] = 16'd0;
    end
    return set;
  endfunction

  function automatic void set_channel(ref timing_set_t set, input int channel, input bit [15:0] format,
                                      input real e0, input real e1, input real e2,
                                      input real e3, input real e4, input real e5);
    set.format[channel] = format;
    set.offset[channel][0] = at(e0);
    set.offset[channel][1] = at(e1);
    set.offset[channel][2] = at(e2);
    set.offset[channel][3] = at(e3);
    set.offset[channel][4] = at(e4);
    set.offset[channel][5] = at(e5);
  endfunction

  // Chip reset and counts

  // In reset the bus stalls, the event pads hold the idle beat and spi_miso is 0
  function automatic void expect_reset_pads(string label);
    check(vec_stall === 1'b1, $sformatf("%s: vec_stall is %b", label, vec_stall));
    check(ev0_data === BEAT_IDLE && ev1_data === BEAT_IDLE && ev0_clk === 1'b0 && ev1_clk === 1'b0,
          $sformatf("%s: event pads %05h/%05h, clocks %b/%b", label, ev0_data, ev1_data, ev0_clk, ev1_clk));
    check(spi_miso === 1'b0, $sformatf("%s: spi_miso is %b", label, spi_miso));
  endfunction

  // Release rst_n and return at the earliest time a frame may start
  task automatic chip_reset();
    rst_n = 1'b0;
    #60.0;
    expect_reset_pads("rst_n low");
    rst_n = 1'b1;
    ev_stop_grace = $realtime + 40.0 * tclk_period;
    forget_shadow();
    #100.0;
  endtask

  task automatic clear_counts();
    spi_write(REG_CTRL, CTRL_CLEAR_COUNTS);
  endtask

  typedef struct {
    bit [15:0] status;
    bit [15:0] vectors;
    bit [15:0] underruns;
    bit [15:0] skipped;
    bit [15:0] edges [2];
    bit [15:0] coalesced [2];
    bit [15:0] late [2];
    bit [15:0] peak [2];
  } counts_t;

  task automatic read_counts(output counts_t counts);
    spi_read(REG_STATUS, counts.status);
    spi_read(REG_VECTOR_COUNT, counts.vectors);
    spi_read(REG_UNDERRUN_COUNT, counts.underruns);
    spi_read(REG_SKIPPED_COUNT, counts.skipped);
    for (int channel = 0; channel < 2; channel++) begin
      spi_read(REG_CH0_EDGE_COUNT + 7'(4 * channel), counts.edges[channel]);
      spi_read(REG_CH0_EDGE_COUNT + 7'(4 * channel + 1), counts.coalesced[channel]);
      spi_read(REG_CH0_EDGE_COUNT + 7'(4 * channel + 2), counts.late[channel]);
      spi_read(REG_CH0_EDGE_COUNT + 7'(4 * channel + 3), counts.peak[channel]);
    end
    note($sformatf("status %04h vectors %0d underruns %0d skipped %0d edges %0d/%0d coalesced %0d/%0d late %0d/%0d peak %0d/%0d",
                   counts.status, counts.vectors, counts.underruns, counts.skipped, counts.edges[0], counts.edges[1],
                   counts.coalesced[0], counts.coalesced[1], counts.late[0], counts.late[1], counts.peak[0], counts.peak[1]));
  endtask

  function automatic void stream_from(int first, int last);
    scoreboard.vectors.delete();
    scoreboard.versions.delete();
    scoreboard.skipped.delete();
    scoreboard.override_sets = 1'b0;
    for (int index = first; index < last; index++)
      scoreboard.vectors.push_back(captured[index]);
  endfunction

  // Check a captured range as one run segment and consume its edges
  task automatic expect_stream(string label, int first, int last, int segments = 1);
    bit passed;
    stream_from(first, last);
    passed = scoreboard.compare(segments != 1, -1);
    check(passed, $sformatf("%s: %s", label, scoreboard.message));

    // The first edge leaves within 20 clocks, one more when it lies in a later clock of opposite parity
    if (scoreboard.latency.size() > 0)
      check(scoreboard.latency[0] <= ((scoreboard.latency_offset[0] == 0) ? 20.0 : 21.0),
            $sformatf("%s: first edge %.2f clocks after capture, %0d clocks into the cycle", label, scoreboard.latency[0],
                      scoreboard.latency_offset[0]));
    if (passed && segments > 0)
      check(scoreboard.segments == segments, $sformatf("%s: %0d segments, expected %0d", label, scoreboard.segments, segments));
    note($sformatf("%s: %0d vectors, %0d segments, edges %0d/%0d, coalesced %0d/%0d", label, last - first,
                   scoreboard.segments, scoreboard.edges[0], scoreboard.edges[1], scoreboard.coalesced[0], scoreboard.coalesced[1]));
    scoreboard.clear_observed();
  endtask

  // Check that each restart starts 3 or more clocks after the lost cycle's start, and after an empty FIFO keeps the latency limit
  function automatic void check_restarts(string label, bit from_empty = 1'b1);
    string gaps;
    gaps = "";
    foreach (scoreboard.restart_gap[index]) begin
      gaps = $sformatf("%s %0d", gaps, scoreboard.restart_gap[index]);
      check(scoreboard.restart_gap[index] >= 3, $sformatf("%s: restart %0d starts %0d clocks after the lost cycle's start",
                                                          label, index + 1, scoreboard.restart_gap[index]));
    end
    for (int segment = 1; segment < scoreboard.latency.size() && from_empty; segment++)
      check(scoreboard.latency[segment] <= ((scoreboard.latency_offset[segment] == 0) ? 20.0 : 21.0),
            $sformatf("%s: restart %0d, first edge %.2f clocks after capture", label, segment, scoreboard.latency[segment]));
    note($sformatf("%s: restart gaps%s", label, gaps));
  endfunction

  // Wait until the pattern has run out and its edges have left
  task automatic wait_pattern_done(int first, int tail_clocks = 40);
    real span;
    real reach;
    timing_set_t set;
    wait_offer_empty();
    span = 0.0;
    reach = 0.0;
    for (int index = first; index < captured.size(); index++) begin
      set = tables.get(int'(captured[index].data[7:0]));
      span += real'(set.period) / 64.0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int number = 0; number < EDGES; number++)
          if (real'(set.offset[channel][number]) / 64.0 > reach)
            reach = real'(set.offset[channel][number]) / 64.0;
    end
    if (first < captured.size())
      while ($realtime < captured[first].capture + (span + reach + 24.0 + real'(tail_clocks)) * tclk_period)
        @(posedge tclk);
    wait_tclk(tail_clocks);
  endtask

  task automatic expect_idle_flags(counts_t counts, string label, bit underrun);
    check(counts.status[STATUS_UNDERRUN] == underrun, $sformatf("%s: UNDERRUN is %b", label, counts.status[STATUS_UNDERRUN]));
    check(counts.status[STATUS_SKIPPED] == 1'b0, $sformatf("%s: SKIPPED is set", label));
    check(counts.status[STATUS_CH0_LATE] == 1'b0 && counts.status[STATUS_CH1_LATE] == 1'b0, $sformatf("%s: a LATE flag is set", label));
    check(counts.status[STATUS_CH0_QUEUE_FULL] == 1'b0 && counts.status[STATUS_CH1_QUEUE_FULL] == 1'b0,
          $sformatf("%s: a QUEUE_FULL flag is set", label));
    check(counts.status[STATUS_FIFO_OVERFLOW] == 1'b0, $sformatf("%s: FIFO_OVERFLOW is set", label));
    check(counts.late[0] == 0 && counts.late[1] == 0, $sformatf("%s: late counts %0d/%0d", label, counts.late[0], counts.late[1]));
    check(counts.skipped == 0, $sformatf("%s: SKIPPED_COUNT %0d", label, counts.skipped));
    check(counts.status[STATUS_RUNNING] == 1'b0 && counts.status[STATUS_FIFO_EMPTY] == 1'b1,
          $sformatf("%s: status %04h after the pattern, expected RUNNING clear and FIFO_EMPTY set", label, counts.status));
  endtask

  // Workload sets with return-to-zero drive and window-strobe compare at 20 ns
  localparam int SET_DRIVE_A = 8'h55;
  localparam int SET_COMPARE_A = 8'hAA;
  localparam int SET_DRIVE_B = 8'h33;
  localparam int SET_COMPARE_B = 8'hCC;

  task automatic load_workload_sets();
    timing_set_t set;
    set = empty_set(2.75);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.25, 1.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.5, 1.75, 0.0, 0.0, 0.0);
    load_set(SET_DRIVE_A, set);
    set = empty_set(2.75);
    set_channel(set, 0, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 0.75, 2.0);
    set_channel(set, 1, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 0.375, 2.5);
    load_set(SET_COMPARE_A, set);
    set = empty_set(2.75);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.125, 1.25, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.625, 2.0, 0.0, 0.0, 0.0);
    load_set(SET_DRIVE_B, set);
    set = empty_set(2.75);
    set_channel(set, 0, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 0.5, 2.25);
    set_channel(set, 1, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 1.0, 2.625);
    load_set(SET_COMPARE_B, set);
  endtask

  // Alternate drive and compare vectors, switching the set on every vector
  function automatic bit [11:0] workload_vector(int index);
    int set_index;
    bit compare;
    case (index % 4)
      0: set_index = SET_DRIVE_A;
      1: set_index = SET_COMPARE_A;
      2: set_index = SET_DRIVE_B;
      default: set_index = SET_COMPARE_B;
    endcase
    compare = index % 2;
    return vector(set_index, {compare, 1'($urandom)}, {compare, 1'($urandom)});
  endfunction

  task automatic offer_workload(int count);
    for (int index = 0; index < count; index++)
      offer.push_back(workload_vector(index));
  endtask

  // Wait so that a vector offered now is launched on this edge and captured at the given phase
  task automatic align_phase(int target);
    real phase;
    forever begin
      @(posedge bclk);
      #0.5;
      phase = (bclk_last_rise - tclk_last_rise) / tclk_period + bclk_period / tclk_period;
      phase = phase - $floor(phase);
      if (int'($floor(phase * 4.0)) % 4 == target)
        break;
    end
  endtask

  // Runs

  task automatic run_workload();
    int count;
    int first;
    int window_first;
    int window_last;
    int rises;
    real rate;
    counts_t counts;
    bit [15:0] status;

    note("loading the workload sets");
    load_workload_sets();
    clear_counts();
    scoreboard.clear_observed();

    count = workload_vectors;
    note($sformatf("offering %0d vectors, one on every bclk edge", count));
    rises = stall_rises;
    first = captured.size();
    offer_workload(count);

    // Look at the live flags while the pattern runs
    wait_bclk(count / 3);
    spi_read(REG_STATUS, status);
    check(status[STATUS_RUNNING] == 1'b1, "RUNNING is clear in the middle of the workload");
    check(status[6:0] == 7'd0, $sformatf("sticky flags %02h in the middle of the workload", status[6:0]));
    wait_pattern_done(first);

    check(captured.size() - first == count, $sformatf("%0d of %0d vectors captured", captured.size() - first, count));
    check(stall_rises == rises, "vec_stall rose during the workload");
    expect_stream("workload", first, captured.size());

    // Rate over the steady window
    window_first = first + count / 10;
    window_last = captured.size() - count / 10;
    rate = real'(window_last - window_first) / (captured[window_last].capture - captured[window_first].capture) * 1000.0;
    $display("FIGURE vector_rate_mhz %.3f", rate);
    $display("FIGURE steady_start_ns %.1f", captured[window_first].capture);
    $display("FIGURE steady_end_ns %.1f", captured[window_last].capture);
    check(rate >= 50.0, $sformatf("vector rate %.3f MHz is under 50", rate));

    read_counts(counts);
    expect_idle_flags(counts, "workload", 1'b1);
    check(counts.vectors == 16'(count), $sformatf("VECTOR_COUNT %0d, expected %0d", counts.vectors, count));
    check(counts.underruns == 16'd1, $sformatf("UNDERRUN_COUNT %0d after one pattern", counts.underruns));
    for (int channel = 0; channel < 2; channel++) begin
      check(counts.edges[channel] == 16'(scoreboard.edges[channel]),
            $sformatf("CH%0d_EDGE_COUNT %0d, expected %0d", channel, counts.edges[channel], 16'(scoreboard.edges[channel])));
      check(counts.coalesced[channel] == 16'(scoreboard.coalesced[channel]),
            $sformatf("CH%0d_COALESCED %0d, expected %0d", channel, counts.coalesced[channel], scoreboard.coalesced[channel]));
      check(counts.peak[channel] < 16'(queue_depth), $sformatf("CH%0d_QUEUE_PEAK %0d reaches the depth %0d", channel, counts.peak[channel], queue_depth));
    end
    $display("FIGURE workload_queue_peak %0d", (counts.peak[0] > counts.peak[1]) ? counts.peak[0] : counts.peak[1]);
  endtask

  task automatic run_latency();
    timing_set_t set;
    int gaps [8] = '{25, 31, 40, 53, 28, 37, 46, 61};
    int first;
    real worst;
    bit covered [4];
    counts_t counts;

    note("loading the latency sets");
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h10, set);
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 1.5, 2.25, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b011000, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.5, 1.75, 0.0);
    load_set(8'h11, set);
    clear_counts();
    scoreboard.clear_observed();

    worst = 0.0;
    covered = '{1'b0, 1'b0, 1'b0, 1'b0};
    foreach (gaps[restart]) begin
      wait_bclk(gaps[restart]);
      align_phase(restart % 4);
      first = captured.size();
      offer.push_back(vector(8'h10, 1, 0));
      offer.push_back(vector(8'h11, 0, 3));
      wait_pattern_done(first);
      expect_stream($sformatf("restart %0d", restart), first, captured.size());
      if (scoreboard.latency.size() > 0) begin
        covered[scoreboard.latency_phase[0]] = 1'b1;
        note($sformatf("restart %0d: phase %0d/4, first edge %.2f clocks after capture", restart, scoreboard.latency_phase[0],
                       scoreboard.latency[0]));
        if (scoreboard.latency[0] > worst)
          worst = scoreboard.latency[0];
        check(scoreboard.latency[0] <= 20.0, $sformatf("first-edge latency %.2f clocks over 20", scoreboard.latency[0]));
      end
    end
    foreach (covered[phase])
      check(covered[phase], $sformatf("no restart at bclk phase %0d/4", phase));
    $display("FIGURE first_edge_latency_clocks %.2f", worst);

    read_counts(counts);
    expect_idle_flags(counts, "latency", 1'b1);
    check(counts.underruns == 16'($size(gaps)), $sformatf("UNDERRUN_COUNT %0d after %0d patterns", counts.underruns, $size(gaps)));
    check(counts.vectors == 16'(2 * $size(gaps)), $sformatf("VECTOR_COUNT %0d", counts.vectors));
  endtask

  task automatic run_phases();
    int first;
    counts_t counts;
    bit [15:0] status;

    note("loading the workload sets");
    load_workload_sets();
    clear_counts();
    scoreboard.clear_observed();

    for (int phase = 0; phase < 4; phase++) begin
      wait_bclk(20);
      spi_write(REG_STATUS, 16'h007F);
      align_phase(phase);
      first = captured.size();
      offer_workload(phase_vectors);

      // The restart must leave every later vector on time
      spi_read(REG_STATUS, status);
      check(status[STATUS_RUNNING] == 1'b1 && status[STATUS_UNDERRUN] == 1'b0,
            $sformatf("phase %0d: status %04h while running", phase, status));
      wait_pattern_done(first);
      expect_stream($sformatf("phase %0d", phase), first, captured.size());
      check(scoreboard.latency_phase.size() > 0 && scoreboard.latency_phase[0] == phase,
            $sformatf("phase %0d: the pattern started at another phase", phase));
      read_counts(counts);
      expect_idle_flags(counts, $sformatf("phase %0d", phase), 1'b1);
      check(counts.underruns == 16'(phase + 1), $sformatf("phase %0d: UNDERRUN_COUNT %0d", phase, counts.underruns));
    end
  endtask

  // Edge formats, trailing edges and coalescing

  task automatic run_edges();
    timing_set_t set;
    int first;
    int bursts;
    int total_edges [2];
    int total_coalesced [2];
    int total_vectors;
    counts_t counts;

    note("loading the format sets");

    // Every drive format, edge and window strobe, all enables
    set = empty_set(8.0);
    set_channel(set, 0, format_word(6'b111111, FORMAT_NR, 1'b0), 0.5, 1.25, 3.0, 4.5, 5.25, 6.75);
    set_channel(set, 1, format_word(6'b111111, FORMAT_RZ, 1'b0), 0.25, 1.0, 2.5, 3.75, 5.0, 7.5);
    load_set(8'h01, set);
    set = empty_set(8.0);
    set_channel(set, 0, format_word(6'b111111, FORMAT_RO, 1'b1), 0.125, 1.5, 2.75, 4.0, 5.5, 7.25);
    set_channel(set, 1, format_word(6'b111111, FORMAT_SBC, 1'b1), 0.75, 1.75, 3.25, 4.25, 6.0, 7.875);
    load_set(8'h02, set);
    set = empty_set(8.0);
    set_channel(set, 0, format_word(6'b111111, FORMAT_SBC, 1'b0), 0.0, 2.0, 4.0, 1.0, 3.0, 5.0);
    set_channel(set, 1, format_word(6'b111111, FORMAT_NR, 1'b1), 0.5, 2.5, 4.5, 1.5, 3.5, 5.5);
    load_set(8'h03, set);

    // Partial enables
    set = empty_set(8.0);
    set_channel(set, 0, format_word(6'b010101, FORMAT_RZ, 1'b1), 0.25, 1.25, 2.25, 3.25, 4.25, 5.25);
    set_channel(set, 1, format_word(6'b101010, FORMAT_SBC, 1'b1), 0.375, 1.375, 2.375, 3.375, 4.375, 5.375);
    load_set(8'h04, set);

    // Trailing edges, offsets past the period
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 7.5, 10.25, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 4.125, 9.0, 12.5);
    load_set(8'h05, set);

    // Ties in one cycle, won by the greater fraction and then the higher edge number
    set = empty_set(6.0);
    set_channel(set, 0, format_word(6'b111110, FORMAT_RZ, 1'b0), 0.0, 2.25, 2.75, 1.5, 1.25, 1.5);
    set_channel(set, 1, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 2.75, 2.25, 0.0, 0.0, 0.0);
    load_set(8'h06, set);
    set = empty_set(6.0);
    set_channel(set, 0, format_word(6'b111110, FORMAT_RZ, 1'b1), 0.0, 3.5, 3.5, 2.5, 2.5, 2.5);
    set_channel(set, 1, format_word(6'b111111, FORMAT_SBC, 1'b1), 3.5, 3.5, 3.5, 1.0, 1.5, 1.0);
    load_set(8'h07, set);

    // Ties across cycles, won by the later cycle on an equal fraction and by the greater fraction otherwise
    set = empty_set(2.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.5, 2.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000110, FORMAT_RO, 1'b0), 0.0, 0.25, 2.75, 0.0, 0.0, 0.0);
    load_set(8'h08, set);
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.5, 4.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000110, FORMAT_RO, 1'b0), 0.0, 0.75, 4.25, 0.0, 0.0, 0.0);
    load_set(8'h0A, set);

    // Hold one generator on a long trailing edge while the other runs ahead, with each cycle's E1 on the next one's E0
    set = empty_set(3.0);
    set_channel(set, 0, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.25, 3.25, 15.25, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000011, FORMAT_SBC, 1'b0), 0.5, 3.5, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h0C, set);
    set = empty_set(3.0);
    set_channel(set, 0, format_word(6'b000011, FORMAT_SBC, 1'b0), 0.25, 3.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000011, FORMAT_SBC, 1'b0), 0.5, 3.5, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h0D, set);
    set = empty_set(3.0);
    set_channel(set, 0, format_word(6'b000011, FORMAT_SBC, 1'b0), 0.25, 3.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.5, 3.5, 18.5, 0.0, 0.0, 0.0);
    load_set(8'h0E, set);
    set = empty_set(40.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.5, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h0F, set);

    // Every edge at every rank of the sort, drive and compare
    for (int rotation = 0; rotation < 3; rotation++) begin
      set = empty_set(8.0);
      for (int channel = 0; channel < 2; channel++) begin
        real ranked [3];
        for (int number = 0; number < 3; number++)
          ranked[number] = 0.5 + 0.25 * channel + 1.5 * ((number + 3 - rotation) % 3);
        set_channel(set, channel, format_word(6'b111111, FORMAT_SBC, 1'b1), ranked[0], ranked[1], ranked[2],
                    ranked[0] + 0.125, ranked[1] + 0.125, ranked[2] + 0.125);
      end
      load_set(8'h30 + rotation, set);
    end

    // A three-edge cycle whose last edge meets the next cycle's edge at the merger in one clock
    set = empty_set(2.0);
    set_channel(set, 0, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.25, 1.25, 2.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.375, 1.375, 2.75, 0.0, 0.0, 0.0);
    load_set(8'h34, set);
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.5, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.75, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h35, set);

    // Three edges in the first two clocks after a restart, the last entering the queue one clock ahead
    set = empty_set(8.0);
    set_channel(set, 0, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.0, 0.5, 1.25, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.25, 0.75, 1.5, 0.0, 0.0, 0.0);
    load_set(8'h36, set);

    clear_counts();
    scoreboard.clear_observed();
    total_edges = '{0, 0};
    total_coalesced = '{0, 0};
    total_vectors = 0;
    bursts = 0;

    // Formats with every code on both channels
    first = captured.size();
    for (int set_index = 1; set_index <= 4; set_index++)
      for (int code = 0; code < 4; code++)
        offer.push_back(vector(set_index, code, (code + set_index) % 4));
    wait_pattern_done(first);
    expect_stream("formats", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Trailing edges
    first = captured.size();
    for (int index = 0; index < 10; index++)
      offer.push_back(vector(8'h05, index % 2, 2 + (index / 2) % 2));
    wait_pattern_done(first, 60);
    expect_stream("trailing", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Ties inside one cycle
    first = captured.size();
    for (int index = 0; index < 8; index++)
      offer.push_back(vector(8'h06 + (index / 4), index % 4, (index + 1) % 4));
    wait_pattern_done(first);
    expect_stream("ties in one cycle", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Ties across cycles, with the data alternating so the codes differ
    first = captured.size();
    for (int index = 0; index < 12; index++)
      offer.push_back(vector((index % 2) ? 8'h08 : 8'h0A, index % 2, (index / 2) % 2));
    wait_pattern_done(first);
    expect_stream("ties across cycles", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Each edge at each rank, on both generators
    first = captured.size();
    for (int rotation = 0; rotation < 3; rotation++)
      for (int code = 0; code < 4; code++)
        offer.push_back(vector(8'h30 + rotation, code, code ^ 1));
    wait_pattern_done(first);
    expect_stream("sort ranks", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Ties at the merger between a cycle and the next, with the heavy cycle on either generator
    first = captured.size();
    offer.push_back(vector(8'h0F, 1, 1));
    for (int index = 0; index < 13; index++) begin
      int pair;
      pair = (index < 6) ? index / 2 : (index - 1) / 2;
      if ((index < 6 && index % 2 == 0) || (index > 6 && index % 2 == 1))
        offer.push_back(vector(8'h34, pair % 2, (pair / 2) % 2));
      else
        offer.push_back(vector(8'h35, pair % 2, (pair / 2) % 2));
    end
    wait_pattern_done(first);
    expect_stream("ties at the merger", first, captured.size());
    accumulate(total_edges, total_coalesced, total_vectors, bursts);

    // Queue entry one clock ahead of the edge
    for (int code = 0; code < 2; code++) begin
      first = captured.size();
      offer.push_back(vector(8'h36, code, code ^ 1));
      wait_pattern_done(first);
      expect_stream($sformatf("entry ahead %0d", code), first, captured.size());
      accumulate(total_edges, total_coalesced, total_vectors, bursts);
    end

    // Overtaking between the generators, trailing edge on either generator
    for (int variant = 0; variant < 2; variant++) begin
      first = captured.size();
      offer.push_back(vector(8'h0F, 1, 1));
      for (int index = 0; index < 24; index++) begin
        if (index % 4 == variant)
          offer.push_back(vector(8'h0C, index % 2, (index / 2) % 2));
        else if (index % 4 == variant + 1)
          offer.push_back(vector(8'h0E, index % 2, (index / 2) % 2));
        else
          offer.push_back(vector(8'h0D, index % 2, (index / 2) % 2));
      end
      wait_pattern_done(first, 80);
      expect_stream($sformatf("overtaking %0d", variant), first, captured.size());
      accumulate(total_edges, total_coalesced, total_vectors, bursts);
    end

    // Counts
    read_counts(counts);
    expect_idle_flags(counts, "edges", 1'b1);
    check(counts.vectors == 16'(total_vectors), $sformatf("VECTOR_COUNT %0d, expected %0d", counts.vectors, total_vectors));
    check(counts.underruns == 16'(bursts), $sformatf("UNDERRUN_COUNT %0d, expected %0d", counts.underruns, bursts));
    for (int channel = 0; channel < 2; channel++) begin
      check(counts.edges[channel] == 16'(total_edges[channel]),
            $sformatf("CH%0d_EDGE_COUNT %0d, expected %0d", channel, counts.edges[channel], total_edges[channel]));
      check(counts.coalesced[channel] == 16'(total_coalesced[channel]),
            $sformatf("CH%0d_COALESCED %0d, expected %0d", channel, counts.coalesced[channel], total_coalesced[channel]));
      check(total_coalesced[channel] > 0, $sformatf("the edges run coalesced nothing on channel %0d", channel));
    end
  endtask

  function automatic void accumulate(ref int edges [2], ref int coalesced [2], ref int vectors, ref int bursts);
    for (int channel = 0; channel < 2; channel++) begin
      edges[channel] += scoreboard.edges[channel];
      coalesced[channel] += scoreboard.coalesced[channel];
    end
    vectors += scoreboard.vectors.size();
    bursts += scoreboard.segments;
  endfunction

  // Queue full, short periods, stall skid and FIFO overflow

  task automatic run_limits();
    timing_set_t set;
    int first;
    int accepted;
    int rises;
    int skipped;
    bit passed;
    counts_t counts;

    note("loading the limit sets");
    set = empty_set(24.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.5, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 3.25, 9.0);
    load_set(8'h20, set);
    set = empty_set(100.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 1.25, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h21, set);
    for (int index = 0; index < 7; index++) begin
      set = empty_set((index == 6) ? 30.0 : 0.0);
      set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 2.25 + index, 0.0, 0.0, 0.0, 0.0);
      set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 2.5 + index, 0.0, 0.0, 0.0, 0.0);
      load_set(8'h28 + index, set);
    end
    set = empty_set(60.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.125, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h23, set);
    set = empty_set(3.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 40.25, 41.5, 0.0, 0.0, 0.0);
    load_set(8'h24, set);
    set = empty_set(1.5);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.5, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h25, set);
    set = empty_set(1.75);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.75, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.125, 0.0, 0.0, 0.0, 0.0);
    load_set(8'h26, set);
    set = empty_set(2.5);
    set_channel(set, 0, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.25, 1.0, 1.75, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.5, 1.5, 2.25, 0.0, 0.0, 0.0);
    load_set(8'h3A, set);
    set = empty_set(2.25);
    set_channel(set, 0, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.125, 1.25, 2.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 0.375, 1.125, 1.875, 0.0, 0.0, 0.0);
    load_set(8'h3B, set);
    set = empty_set(3.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 600.25, 601.5, 0.0, 0.0, 0.0);
    load_set(8'h2F, set);

    // Let the sequencer offer until it samples vec_stall high
    note("stall skid");
    clear_counts();
    scoreboard.clear_observed();
    rises = stall_rises;
    launched_under_stall = 0;
    first = captured.size();
    for (int index = 0; index < 40; index++)
      offer.push_back(vector(8'h20, index % 2, 2 + (index / 2) % 2));
    wait_pattern_done(first);
    check(stall_rises > rises, "vec_stall never rose with the FIFO filling");
    check(launched_under_stall > 0, "no vector was launched while vec_stall was high");
    check(captured.size() - first == 40, $sformatf("%0d of 40 vectors captured", captured.size() - first));
    expect_stream("stall skid", first, captured.size());
    read_counts(counts);
    expect_idle_flags(counts, "stall skid", 1'b1);
    check(counts.vectors == 16'd40, $sformatf("VECTOR_COUNT %0d after the skid", counts.vectors));

    // Overflow the FIFO with the sequencer ignoring vec_stall
    note("FIFO overflow");
    clear_counts();
    offer_ignore_stall = 1'b1;
    first = captured.size();
    for (int index = 0; index < 24; index++)
      offer.push_back(vector(8'h21, index % 2, (index / 2) % 2));
    wait_offer_empty();
    offer_ignore_stall = 1'b0;
    wait_tclk(100 * 24 + 60);
    read_counts(counts);
    accepted = int'(counts.vectors);
    check(counts.status[STATUS_FIFO_OVERFLOW] == 1'b1, "FIFO_OVERFLOW is clear after the sequencer ignored vec_stall");
    check(accepted >= 16 && accepted < 24, $sformatf("%0d of 24 vectors accepted past a 16-entry FIFO", accepted));
    if (accepted > 24)
      accepted = 24;
    expect_stream("FIFO overflow", first, first + accepted);

    // Put seven cycles on one start, which needs 28 generator clocks where the dispatch window holds 11
    note("short periods");
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    offer.push_back(vector(8'h23, 1, 0));
    for (int index = 0; index < 7; index++)
      offer.push_back(vector(8'h28 + index, index % 2, (index / 2) % 2));
    offer.push_back(vector(8'h23, 1, 1));
    offer.push_back(vector(8'h23, 0, 1));
    wait_pattern_done(first, 200);
    read_counts(counts);

    // Cluster cycles after the first follow a period of 0, so each may be skipped or lost to an underrun
    stream_from(first, captured.size());
    check(scoreboard.vectors.size() == 10, $sformatf("short periods: %0d of 10 vectors captured", scoreboard.vectors.size()));
    for (int index = 2; index < 8; index++)
      scoreboard.restart_allowed[index] = 1'b1;
    passed = 1'b0;
    scoreboard.dump_context = 1'b0;
    for (int mask = 0; mask < 64 && !passed; mask++) begin
      scoreboard.skipped.delete();
      skipped = 0;
      for (int index = 0; index < scoreboard.vectors.size(); index++) begin
        scoreboard.skipped.push_back((index >= 2 && index < 8) ? mask[index - 2] : 1'b0);
        skipped += scoreboard.skipped[index];
      end
      if (skipped != int'(counts.skipped))
        continue;
      passed = scoreboard.compare(1'b0, -1) && int'(counts.underruns) == scoreboard.segments;
    end
    scoreboard.dump_context = 1'b1;
    check(passed, $sformatf("short periods: no choice of %0d skipped cycles and %0d underruns fits the edges", counts.skipped,
                            counts.underruns));
    if (!passed) begin
      scoreboard.skipped.delete();
      void'(scoreboard.compare(1'b0, -1));
      note($sformatf("short periods: %s", scoreboard.message));
    end
    scoreboard.restart_allowed.delete();
    note($sformatf("short periods: %0d skipped, %0d segments", counts.skipped, scoreboard.segments));
    check_restarts("short periods", 1'b0);

    // At least one cluster cycle is lost, and the counts follow the edges
    check(int'(counts.skipped) + int'(counts.underruns) > 1, "short periods: every cycle of the cluster was generated");
    check(counts.status[STATUS_SKIPPED] == (counts.skipped != 0), $sformatf("short periods: SKIPPED is %b with SKIPPED_COUNT %0d",
                                                                         counts.status[STATUS_SKIPPED], counts.skipped));
    check(counts.status[STATUS_UNDERRUN] == 1'b1, "short periods: UNDERRUN is clear");
    check(counts.vectors == 16'd10, $sformatf("short periods: VECTOR_COUNT %0d", counts.vectors));
    check(counts.status[5:2] == 4'd0 && counts.late[0] == 0 && counts.late[1] == 0,
          $sformatf("short periods: status %04h, late counts %0d/%0d", counts.status, counts.late[0], counts.late[1]));
    if (passed) begin
      for (int channel = 0; channel < 2; channel++) begin
        check(counts.edges[channel] == 16'(scoreboard.edges[channel]),
              $sformatf("short periods: CH%0d_EDGE_COUNT %0d, expected %0d", channel, counts.edges[channel], scoreboard.edges[channel]));
        check(counts.coalesced[channel] == 16'(scoreboard.coalesced[channel]),
              $sformatf("short periods: CH%0d_COALESCED %0d, expected %0d", channel, counts.coalesced[channel], scoreboard.coalesced[channel]));
      end
    end
    scoreboard.skipped.delete();
    scoreboard.clear_observed();

    // Run periods of 1.5 and 1.75 clocks with one edge, then 2.5 and 2.25 clocks with three, after a long cycle fills the FIFO
    for (int round = 0; round < 2; round++) begin
      string label;
      label = round ? "three edges at 2.25 to 2.5 clocks" : "one edge at 1.5 to 1.75 clocks";
      note(label);
      clear_counts();
      first = captured.size();
      offer.push_back(vector(8'h23, 1, 0));
      for (int index = 0; index < sustained_vectors; index++)
        offer.push_back(vector((round ? 8'h3A : 8'h25) + index % 2, index % 2, (index / 2) % 2));
      wait_pattern_done(first, 60);
      read_counts(counts);
      expect_sustained(label, counts, first, captured.size(), round ? 3 : 1, round == 0, round == 1);
      check_restarts(label, 1'b0);
      scoreboard.clear_observed();
    end

    // Fill the channel 0 queue with trailing edges at a short period, near and then far ahead of the time base
    for (int round = 0; round < 2; round++) begin
      string label;
      label = round ? "queue full, far edges" : "queue full";
      note(label);
      clear_counts();
      first = captured.size();
      for (int index = 0; index < 30; index++)
        offer.push_back(vector(round ? 8'h2F : 8'h24, index % 2, 0));
      wait_pattern_done(first, 120);
      expect_subset(label, 0, first, captured.size());
      check(scoreboard.observed[1].size() == 0, $sformatf("%s: channel 1 sent edges with none enabled", label));
      scoreboard.clear_observed();
      read_counts(counts);
      check(counts.status[STATUS_CH0_QUEUE_FULL] == 1'b1, $sformatf("%s: CH0_QUEUE_FULL is clear", label));
      check(counts.status[STATUS_CH1_QUEUE_FULL] == 1'b0, $sformatf("%s: CH1_QUEUE_FULL is set with channel 1 idle", label));
      check(int'(counts.peak[0]) == queue_depth, $sformatf("%s: CH0_QUEUE_PEAK %0d with a full queue of %0d", label, counts.peak[0], queue_depth));
      check(int'(counts.edges[0]) == subset_sent, $sformatf("%s: CH0_EDGE_COUNT %0d, %0d edges seen", label, counts.edges[0], subset_sent));

      // Both sets have two channel 0 edges a cycle, and a skipped cycle sends neither
      check(subset_sent + int'(counts.coalesced[0]) + int'(counts.late[0]) + 2 * int'(counts.skipped) == subset_total,
            $sformatf("%s: sent %0d, coalesced %0d, late %0d and %0d skipped cycles do not add up to the %0d edges", label, subset_sent,
                      counts.coalesced[0], counts.late[0], counts.skipped, subset_total));
      check(counts.status[STATUS_SKIPPED] == (counts.skipped != 0), $sformatf("%s: SKIPPED is %b with SKIPPED_COUNT %0d", label,
                                                                           counts.status[STATUS_SKIPPED], counts.skipped));
    end
  endtask

  int subset_sent = 0;
  int subset_total = 0;
  int sustained_vectors = 60;
  int sustained_channel [$];
  int sustained_index [$];

  // Cycle whose edge the chip sent at this time, or -1 when no cycle of the model has it
  function automatic int sustained_cycle(tg_segment model, longint offset, int channel, int index);
    observed_t item;
    item = scoreboard.observed[channel][index];
    foreach (model.candidates[channel][candidate])
      if (model.candidates[channel][candidate].clock + offset == item.clock && model.candidates[channel][candidate].code == item.code
          && model.candidates[channel][candidate].fraction == item.fraction)
        return model.candidates[channel][candidate].cycle;
    return -1;
  endfunction

  // Edges in a row from one step on that the model places at their times
  function automatic int sustained_run(tg_segment model, longint offset, int step);
    int run;
    run = 0;
    for (int later = step; later < sustained_channel.size() && run < 12; later++) begin
      if (sustained_cycle(model, offset, sustained_channel[later], sustained_index[later]) < 0)
        break;
      run++;
    end
    return run;
  endfunction

  // Restart at the vector and start that explain more edges from this step on than no restart
  function automatic bit sustained_restart(ref longint restarts [int], input tg_segment model, input longint offset,
                                         input int sent_last, input int step, input int run_without);
    tg_segment head;
    tg_segment trial;
    longint trial_restarts [int];
    longint start;
    longint best_start;
    int best_vector;
    int best_run;
    int run;
    int lowest;
    int channel;
    observed_t item;

    channel = sustained_channel[step];
    item = scoreboard.observed[channel][sustained_index[step]];
    best_vector = -1;
    best_run = run_without;
    lowest = sent_last + 1;
    foreach (restarts[index])
      if (index + 1 > lowest)
        lowest = index + 1;
    for (int vector_index = lowest; vector_index < scoreboard.vectors.size() && vector_index < sent_last + 40; vector_index++) begin
      head = new();
      for (int later = vector_index; later < scoreboard.vectors.size() && later < vector_index + 4; later++)
        head.add(scoreboard.cycle_of(later));
      head.build();
      foreach (head.candidates[channel][candidate]) begin
        if (head.candidates[channel][candidate].code != item.code || head.candidates[channel][candidate].fraction != item.fraction)
          continue;
        start = item.clock - offset - head.candidates[channel][candidate].clock;
        if (start < (model.start_without_restart(vector_index) >>> 6) + 3)
          continue;
        trial_restarts = restarts;
        trial_restarts[vector_index] = start;
        trial = scoreboard.build_model(trial_restarts);
        run = sustained_run(trial, offset, step);
        if (run > best_run) begin
          best_run = run;
          best_vector = vector_index;
          best_start = start;
        end
      end
    end
    if (best_vector < 0)
      return 1'b0;
    restarts[best_vector] = best_start;
    return 1'b1;
  endfunction

  // Sent edges are the model's at their times, skips remove whole cycles, and underruns restart the pattern
  // With one_segment set, the pattern must run without a restart and underrun once, when the FIFO runs dry.
  task automatic expect_sustained(string label, counts_t counts, int first, int last, int edges_per_cycle, bit under_two,
                                  bit one_segment = 1'b0);
    longint restarts [int];
    tg_segment model;
    longint offset;
    bit sent_cycle [int];
    int sent_last;
    int cycle;
    int silent;
    int expected;
    int position [2];
    int run;

    stream_from(first, last);
    foreach (scoreboard.vectors[index])
      scoreboard.skipped.push_back(1'b0);
    model = scoreboard.build_model(restarts);
    if (scoreboard.observed[0].size() == 0 || scoreboard.observed[1].size() == 0) begin
      check(1'b0, $sformatf("%s: %0d/%0d edges sent", label, scoreboard.observed[0].size(), scoreboard.observed[1].size()));
      return;
    end
    offset = scoreboard.observed[0][0].clock - model.candidates[0][0].clock;

    // Take both channels' edges in time order
    sustained_channel.delete();
    sustained_index.delete();
    position = '{0, 0};
    while (position[0] < scoreboard.observed[0].size() || position[1] < scoreboard.observed[1].size()) begin
      if (position[1] >= scoreboard.observed[1].size()
          || (position[0] < scoreboard.observed[0].size() && scoreboard.observed[0][position[0]].clock <= scoreboard.observed[1][position[1]].clock)) begin
        sustained_channel.push_back(0);
        sustained_index.push_back(position[0]++);
      end else begin
        sustained_channel.push_back(1);
        sustained_index.push_back(position[1]++);
      end
    end

    // Each sent edge is an edge of some cycle at its time, or starts a segment after an underrun
    sent_last = -1;
    foreach (sustained_channel[step]) begin
      cycle = sustained_cycle(model, offset, sustained_channel[step], sustained_index[step]);
      run = sustained_run(model, offset, step);
      if (run < 4 && run < sustained_channel.size() - step
          && sustained_restart(restarts, model, offset, sent_last, step, run)) begin
        model = scoreboard.build_model(restarts);
        cycle = sustained_cycle(model, offset, sustained_channel[step], sustained_index[step]);
      end
      if (cycle < 0) begin
        check(1'b0, $sformatf("%s: channel %0d sent clock %0d code %0d fraction %0d, which no cycle or restart explains", label,
                              sustained_channel[step], scoreboard.observed[sustained_channel[step]][sustained_index[step]].clock,
                              scoreboard.observed[sustained_channel[step]][sustained_index[step]].code,
                              scoreboard.observed[sustained_channel[step]][sustained_index[step]].fraction));
        break;
      end
      sent_cycle[cycle] = 1'b1;
      if (cycle > sent_last)
        sent_last = cycle;
    end

    // Skipped cycles send nothing, and the first cycle is never skipped
    silent = 0;
    foreach (scoreboard.vectors[index])
      if (!sent_cycle.exists(index))
        silent++;
    check(sent_cycle.exists(0), $sformatf("%s: the first cycle sent nothing", label));
    check(counts.status[STATUS_SKIPPED] == (counts.skipped != 0),
          $sformatf("%s: SKIPPED is %b, SKIPPED_COUNT %0d", label, counts.status[STATUS_SKIPPED], counts.skipped));
    check(silent >= int'(counts.skipped), $sformatf("%s: SKIPPED_COUNT %0d, but %0d cycles sent edges", label, counts.skipped,
                                                    scoreboard.vectors.size() - silent));
    // The pair cannot follow periods under 2 clocks, and a restart whose segment sent nothing is not seen
    check(!under_two || int'(counts.skipped) + int'(counts.underruns) > 1, $sformatf("%s: every cycle was generated", label));
    check(int'(counts.underruns) >= restarts.size() + 1,
          $sformatf("%s: %0d skipped and %0d underruns for %0d restarts seen", label, counts.skipped, counts.underruns, restarts.size()));
    if (one_segment)
      check(restarts.size() == 0 && counts.underruns == 16'd1,
            $sformatf("%s: UNDERRUN_COUNT %0d and %0d restarts, expected one underrun at the end of the pattern and no restart",
                      label, counts.underruns, restarts.size()));

    // Every cycle but the first has the same number of edges on each channel
    for (int channel = 0; channel < 2; channel++) begin
      expected = model.candidates[channel].size() - edges_per_cycle * int'(counts.skipped);
      check(int'(counts.edges[channel]) == scoreboard.observed[channel].size(),
            $sformatf("%s: CH%0d_EDGE_COUNT %0d, %0d edges seen", label, channel, counts.edges[channel], scoreboard.observed[channel].size()));
      check(scoreboard.observed[channel].size() + int'(counts.coalesced[channel]) + int'(counts.late[channel]) == expected,
            $sformatf("%s: channel %0d sent %0d, coalesced %0d and late %0d of %0d edges in cycles not skipped", label, channel,
                      scoreboard.observed[channel].size(), counts.coalesced[channel], counts.late[channel], expected));
      check(counts.status[STATUS_CH0_LATE + channel] == (counts.late[channel] != 0),
            $sformatf("%s: CH%0d_LATE is %b with %0d late", label, channel, counts.status[STATUS_CH0_LATE + channel], counts.late[channel]));
    end
    check(int'(counts.vectors) == last - first, $sformatf("%s: VECTOR_COUNT %0d of %0d", label, counts.vectors, last - first));
    check(counts.status[STATUS_CH0_QUEUE_FULL] == 1'b0 && counts.status[STATUS_CH1_QUEUE_FULL] == 1'b0,
          $sformatf("%s: a QUEUE_FULL flag is set", label));
    scoreboard.restart_gap.delete();
    foreach (restarts[index])
      scoreboard.restart_gap.push_back(restarts[index] - (model.start_without_restart(index) >>> 6));
    note($sformatf("%s: %0d vectors, %0d skipped, %0d silent, %0d restarts, sent %0d/%0d of %0d/%0d", label, last - first,
                   counts.skipped, silent, restarts.size(), scoreboard.observed[0].size(), scoreboard.observed[1].size(),
                   model.candidates[0].size(), model.candidates[1].size()));
    scoreboard.skipped.delete();
  endtask

  // Every edge that was sent must be one of the stream's, at its time
  task automatic expect_subset(string label, int channel, int first, int last);
    tg_segment segment;
    longint offset;
    int found;
    int position;
    stream_from(first, last);
    segment = new();
    foreach (scoreboard.vectors[index])
      segment.add(scoreboard.cycle_of(index));
    segment.build();
    subset_total = segment.candidates[channel].size();
    subset_sent = scoreboard.observed[channel].size();
    if (scoreboard.observed[channel].size() == 0 || segment.candidates[channel].size() == 0) begin
      check(1'b0, $sformatf("%s: no edges on channel %0d", label, channel));
      return;
    end
    offset = scoreboard.observed[channel][0].clock - segment.candidates[channel][0].clock;
    position = 0;
    foreach (scoreboard.observed[channel][index]) begin
      found = 0;
      while (position < segment.candidates[channel].size() && segment.candidates[channel][position].clock + offset < scoreboard.observed[channel][index].clock)
        position++;
      for (int candidate = position; candidate < segment.candidates[channel].size(); candidate++) begin
        if (segment.candidates[channel][candidate].clock + offset != scoreboard.observed[channel][index].clock)
          break;
        if (segment.candidates[channel][candidate].code == scoreboard.observed[channel][index].code
            && segment.candidates[channel][candidate].fraction == scoreboard.observed[channel][index].fraction)
          found = 1;
      end
      check(found == 1, $sformatf("%s: channel %0d sent clock %0d code %0d fraction %0d, which no vector asked for", label,
                                  channel, scoreboard.observed[channel][index].clock, scoreboard.observed[channel][index].code, scoreboard.observed[channel][index].fraction));
    end
    note($sformatf("%s: %0d of %0d edges sent", label, subset_sent, subset_total));
  endtask

  task automatic run_underrun();
    int first;
    bit passed;
    counts_t counts;

    note($sformatf("bclk at %.3f ns against tclk at %.3f ns", bclk_period, tclk_period));
    note("loading the workload sets");
    load_workload_sets();
    clear_counts();
    scoreboard.clear_observed();

    // A long pattern with tclk fast must underrun and restart
    first = captured.size();
    offer_workload(underrun_vectors);
    wait_pattern_done(first, 100);
    stream_from(first, captured.size());
    passed = scoreboard.compare(1'b1, -1);
    check(passed, $sformatf("underrun: %s", scoreboard.message));
    if (!passed)
      scoreboard.report_absent_cycles();
    note($sformatf("underrun: %0d vectors ran in %0d segments", scoreboard.vectors.size(), scoreboard.segments));
    check(scoreboard.segments >= 2, "no underrun with tclk fast against bclk");
    check_restarts("underrun");
    scoreboard.clear_observed();

    // Every vector runs, and the counts follow the edges across the restarts
    read_counts(counts);
    expect_idle_flags(counts, "underrun", 1'b1);
    check(int'(counts.underruns) == scoreboard.segments, $sformatf("UNDERRUN_COUNT %0d for %0d segments", counts.underruns, scoreboard.segments));
    check(counts.vectors == 16'(scoreboard.vectors.size()), $sformatf("VECTOR_COUNT %0d, expected %0d", counts.vectors, scoreboard.vectors.size()));
    for (int channel = 0; channel < 2; channel++) begin
      check(counts.edges[channel] == 16'(scoreboard.edges[channel]),
            $sformatf("underrun: CH%0d_EDGE_COUNT %0d, expected %0d", channel, counts.edges[channel], scoreboard.edges[channel]));
      check(counts.coalesced[channel] == 16'(scoreboard.coalesced[channel]),
            $sformatf("underrun: CH%0d_COALESCED %0d, expected %0d", channel, counts.coalesced[channel], scoreboard.coalesced[channel]));
    end

    // A short pattern afterwards runs clean
    clear_counts();
    first = captured.size();
    offer_workload(24);
    wait_pattern_done(first);
    expect_stream("after underrun", first, captured.size());
    read_counts(counts);
    expect_idle_flags(counts, "after underrun", 1'b1);
  endtask

  // Prefetch rate at periods of 2 clocks and more

  localparam int SET_LONG = 8'd20;
  localparam int SET_SHORT = 8'd21;
  localparam int SET_TRAILING = 8'd22;
  localparam int SET_WRAP_FAR = 8'd23;
  localparam int SET_WRAP_NEAR = 8'd24;

  // Check a pattern that must run in one segment and end in its only underrun
  // The first vector can wait in the FIFO, so the latency limit is not applied here.
  task automatic expect_one_segment(string label, int first, int count);
    bit passed;
    counts_t counts;

    check(captured.size() - first == count, $sformatf("%s: %0d of %0d vectors captured", label, captured.size() - first, count));
    stream_from(first, captured.size());
    passed = scoreboard.compare(1'b0, -1);
    check(passed, $sformatf("%s: %s", label, scoreboard.message));
    note($sformatf("%s: %0d vectors, edges %0d/%0d", label, captured.size() - first, scoreboard.edges[0], scoreboard.edges[1]));
    scoreboard.clear_observed();

    read_counts(counts);
    expect_idle_flags(counts, label, 1'b1);
    check(counts.underruns == 16'd1, $sformatf("%s: UNDERRUN_COUNT %0d, expected 1 at the end of the pattern", label, counts.underruns));
    check(counts.vectors == 16'(count), $sformatf("%s: VECTOR_COUNT %0d, expected %0d", label, counts.vectors, count));
    if (passed)
      for (int channel = 0; channel < 2; channel++)
        check(counts.edges[channel] == 16'(scoreboard.edges[channel]),
              $sformatf("%s: CH%0d_EDGE_COUNT %0d, expected %0d", label, channel, counts.edges[channel], scoreboard.edges[channel]));
  endtask

  task automatic run_prefetch();
    timing_set_t set;
    real held_periods [3] = '{2.0, 2.25, 2.5};
    int burst_lengths [3] = '{30, 40, 46};
    int first;
    string label;
    bit [15:0] value;
    counts_t counts;

    note("loading the prefetch sets");
    set = empty_set(12.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.25, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 1.5, 0.0, 0.0, 0.0, 0.0);
    load_set(SET_LONG, set);
    set = empty_set(2.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    load_set(SET_SHORT, set);
    set = empty_set(2.75);
    set_channel(set, 0, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 40.0, 60.25, 80.5);
    set_channel(set, 1, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 45.0, 65.25, 85.5);
    load_set(SET_TRAILING, set);
    set = empty_set(0.25);
    set_channel(set, 0, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 600.5, 601.25, 602.75);
    set_channel(set, 1, format_word(6'b000111, FORMAT_SBC, 1'b0), 600.25, 601.5, 602.0, 0.0, 0.0, 0.0);
    load_set(SET_WRAP_FAR, set);
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.0, 1.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b011000, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.125, 1.5, 0.0);
    load_set(SET_WRAP_NEAR, set);

    // Release 16 vectors held in the FIFO by MBIST_SELECT
    foreach (held_periods[step]) begin
      label = $sformatf("16 held vectors at %.2f clocks", held_periods[step]);
      note(label);
      table_write(0, SET_SHORT, {32'd0, period_of(held_periods[step])});
      clear_counts();
      scoreboard.clear_observed();
      spi_write(REG_CTRL, CTRL_MBIST_SELECT);
      first = captured.size();
      for (int index = 0; index < 16; index++)
        offer.push_back(vector(SET_SHORT, index % 2, (index / 2) % 2));
      wait_bclk(24);
      note($sformatf("%s: %0d captured before the release, vec_stall %b", label, captured.size() - first, vec_stall));
      spi_write(REG_CTRL, 16'h0000);
      wait_offer_empty();
      wait_tclk(300);
      expect_one_segment(label, first, 16);
    end

    // Run bursts of 2 clocks behind long cycles that fill the FIFO
    table_write(0, SET_SHORT, {32'd0, period_of(2.0)});
    foreach (burst_lengths[step]) begin
      label = $sformatf("%0d cycles at 2 clocks after 24 of 12 clocks", burst_lengths[step]);
      note(label);
      clear_counts();
      scoreboard.clear_observed();
      first = captured.size();
      for (int index = 0; index < 24 + burst_lengths[step]; index++)
        offer.push_back(vector((index < 24) ? SET_LONG : SET_SHORT, index % 2, (index / 2) % 2));
      wait_pattern_done(first);
      expect_one_segment(label, first, 24 + burst_lengths[step]);
    end

    // End a burst at 2.25 clocks with a long cycle, whose vector is captured well before its start
    label = "12 clocks after 46 cycles at 2.25 clocks";
    note(label);
    table_write(0, SET_SHORT, {32'd0, period_of(2.25)});
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    for (int index = 0; index < 71; index++)
      offer.push_back(vector((index < 24 || index == 70) ? SET_LONG : SET_SHORT, index % 2, (index / 2) % 2));
    wait_pattern_done(first);
    expect_one_segment(label, first, 71);

    // Release 16 held vectors whose trailing edges fill the queues, and keep sending to 140
    // Cycles are skipped while the merger holds a generator, but every set is ready, so nothing underruns
    // before the FIFO runs dry.
    label = "trailing edges at 2.75 clocks";
    note(label);
    clear_counts();
    scoreboard.clear_observed();
    spi_write(REG_CTRL, CTRL_MBIST_SELECT);
    first = captured.size();
    for (int index = 0; index < 140; index++)
      offer.push_back(vector(SET_TRAILING, 2 + index % 2, 2 + (index / 2) % 2));
    wait_bclk(24);
    check(vec_stall === 1'b1, $sformatf("%s: vec_stall is %b with the FIFO held", label, vec_stall));
    spi_write(REG_CTRL, 16'h0000);

    // Sample the counts while the FIFO still holds vectors, which the live STATUS bits show
    note($sformatf("%s: released, %0d vectors left to send", label, offer.size()));
    spi_read(REG_UNDERRUN_COUNT, value);
    check(value == 16'd0, $sformatf("%s: UNDERRUN_COUNT %0d soon after the release", label, value));
    note($sformatf("%s: UNDERRUN_COUNT %0d, %0d vectors left to send", label, value, offer.size()));
    spi_read(REG_STATUS, value);
    check(value[STATUS_UNDERRUN] == 1'b0 && value[STATUS_RUNNING] == 1'b1 && value[STATUS_FIFO_EMPTY] == 1'b0,
          $sformatf("%s: STATUS %04h with the FIFO not yet dry, expected RUNNING and no UNDERRUN", label, value));
    note($sformatf("%s: STATUS %04h, %0d vectors left to send", label, value, offer.size()));

    // Check the sent edges and that the counts add up
    wait_offer_empty();
    wait_tclk(200);
    check(captured.size() - first == 140, $sformatf("%s: %0d of 140 vectors captured", label, captured.size() - first));
    read_counts(counts);
    for (int channel = 0; channel < 2; channel++) begin
      expect_subset($sformatf("%s, channel %0d", label, channel), channel, first, captured.size());
      check(int'(counts.edges[channel]) == subset_sent,
            $sformatf("%s: CH%0d_EDGE_COUNT %0d, %0d edges seen", label, channel, counts.edges[channel], subset_sent));
      check(subset_sent + int'(counts.coalesced[channel]) + int'(counts.late[channel]) + 3 * int'(counts.skipped) == subset_total,
            $sformatf("%s: channel %0d sent %0d, coalesced %0d, late %0d and %0d skipped cycles do not add up to the %0d edges",
                      label, channel, subset_sent, counts.coalesced[channel], counts.late[channel], counts.skipped, subset_total));
    end
    scoreboard.clear_observed();
    check(counts.underruns == 16'd1, $sformatf("%s: UNDERRUN_COUNT %0d, expected 1 at the end of the pattern", label, counts.underruns));
    check(counts.skipped > 16'd0 && counts.status[STATUS_SKIPPED] == 1'b1,
          $sformatf("%s: SKIPPED_COUNT %0d, STATUS %04h, expected skipped cycles", label, counts.skipped, counts.status));
    check(counts.vectors == 16'd140, $sformatf("%s: VECTOR_COUNT %0d", label, counts.vectors));
    check(counts.status[STATUS_RUNNING] == 1'b0 && counts.status[STATUS_FIFO_EMPTY] == 1'b1,
          $sformatf("%s: STATUS %04h after the pattern", label, counts.status));

    merge_across_wrap();
  endtask

  // Merge the two generators' heads across a multiple of 2048 clocks of the time base
  // The first cycle leaves three edges 600 clocks out in generator 0. The second starts 0.25 clocks later and
  // is taken with a lead of 5 clocks, so generator 1 offers each of its two edges in the last clock in which
  // the merger can take it. When a multiple of 2048 lies between the heads, their 12-bit clocks differ in
  // bit 11, and a merger that takes generator 0 first there makes both edges late.
  task automatic merge_across_wrap();
    longint boundary;
    longint start;
    int first;
    string label;

    // Reset, so that the time base counts from a known clock and the first cycle goes to generator 0
    // Each round takes two cycles, which hands the first cycle of the next round to generator 0 as well.
    note("merger across a multiple of 2048 clocks of the time base");
    chip_reset();

    // Take bit 11 rising first and the time base wrapping second, each with room to aim at it
    for (int round = 0; round < 2; round++) begin
      boundary = round ? 4096 : 2048;
      while (boundary - 500 < longint'(tclk_count) - time_base_zero)
        boundary += 4096;
      label = $sformatf("merge across time base clock %0d (%0d modulo 4096)", boundary, boundary % 4096);
      note(label);
      clear_counts();
      scoreboard.clear_observed();

      // Hold both vectors in the FIFO, so that the prefetch hands over their sets 2 clocks apart
      spi_write(REG_CTRL, CTRL_MBIST_SELECT);
      first = captured.size();
      offer.push_back(vector(SET_WRAP_FAR, 3, 0));
      offer.push_back(vector(SET_WRAP_NEAR, 1, 2));
      wait_offer_empty();

      // Release about 190 clocks before the first cycle starts, which puts that start 300 clocks before the boundary
      while (longint'(tclk_count) - time_base_zero < boundary - 490)
        @(posedge tclk);
      spi_write(REG_CTRL, 16'h0000);
      wait_tclk(700);

      // Place the first cycle start from generator 0's last channel 0 edge, which lies 602 clocks after it
      check(scoreboard.observed[0].size() > 0, $sformatf("%s: channel 0 sent nothing", label));
      if (scoreboard.observed[0].size() > 0) begin
        start = scoreboard.observed[0][scoreboard.observed[0].size() - 1].clock - 602;
        check((start + 1 - time_base_zero) / 2048 < (start + 600 - time_base_zero) / 2048,
              $sformatf("%s: the cycles started at time base clock %0d, with no multiple of 2048 between the two generators' edges",
                        label, start - time_base_zero));
        note($sformatf("%s: first cycle at time base clock %0d, generator 1 edges at %0d and %0d, generator 0 edges from %0d",
                       label, start - time_base_zero, start - time_base_zero, start + 1 - time_base_zero,
                       start + 600 - time_base_zero));
      end
      expect_one_segment(label, first, 2);
    end
  endtask

  // Table load, read-back and rewrite

  task automatic run_tables();
    bit [15:0] value;
    bit [63:0] word;
    bit [63:0] expected;
    int indexes [3];
    timing_set_t set;
    int first;
    int changes [2];
    bit passed;
    bit [31:0] old_period;

    // A write as the first frame after reset
    chip_reset();
    note("write as the first frame after rst_n");
    spi_write(REG_TABLE_DATA0, 16'h1234);
    expect_register(REG_TABLE_DATA0, 16'h1234, 16'hFFFF, "TABLE_DATA0 after the first frame");

    // Fixed and unused registers
    expect_register(REG_ID, CHIP_ID, 16'hFFFF, "ID");
    spi_write(REG_ID, 16'hFFFF);
    expect_register(REG_ID, CHIP_ID, 16'hFFFF, "ID after a write");
    spi_read(REG_CONFIG, value);
    check(value[4:0] >= 5'd8 && value[4:0] <= 5'd24, $sformatf("CONFIG gives a queue depth of %0d", value[4:0]));
    spi_write(7'h0E, 16'hFFFF);
    expect_register(7'h0E, 16'h0000, 16'hFFFF, "unused 0x0E");
    expect_register(7'h18, 16'h0000, 16'hFFFF, "unused 0x18");
    expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused 0x7F");

    // Frames that end early are discarded, edges past 32 are ignored
    spi_frame({1'b0, REG_TABLE_DATA0, 8'h00, 16'hBEEF}, value, 20);
    expect_register(REG_TABLE_DATA0, 16'h1234, 16'hFFFF, "TABLE_DATA0 after a short frame");
    spi_frame({1'b0, REG_TABLE_DATA0, 8'h00, 16'h4321}, value, 40);
    expect_register(REG_TABLE_DATA0, 16'h4321, 16'hFFFF, "TABLE_DATA0 after a long frame");
    spi_write(REG_TABLE_DATA1, 16'h1111);
    spi_write(REG_TABLE_DATA1, 16'h2222);
    expect_register(REG_TABLE_DATA1, 16'h2222, 16'hFFFF, "TABLE_DATA1 after two writes");

    // Each data register keeps its own value, written downwards and then upwards
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 4; step++)
        spi_write(REG_TABLE_DATA0 + 7'(round ? step : 3 - step), 16'hD000 | 16'(round << 8) | 16'(round ? step : 3 - step));
      for (int register_index = 0; register_index < 4; register_index++)
        expect_register(REG_TABLE_DATA0 + 7'(register_index), 16'hD000 | 16'(round << 8) | 16'(register_index), 16'hFFFF,
                        $sformatf("TABLE_DATA%0d after writes to all four", register_index));
    end
    forget_shadow();

    // Write every table at three sets, then read back
    note("table load and read-back");
    indexes[0] = 0;
    indexes[1] = 255;
    indexes[2] = int'($urandom_range(1, 254));
    for (int table_index = 0; table_index < 7; table_index++)
      foreach (indexes[item])
        table_write(table_index, indexes[item], {$urandom, $urandom} & ((64'd1 << table_width(table_index)) - 1));
    spi_read(REG_TABLE_COMMAND, value);
    check(value[15] == 1'b0, "TABLE_COMMAND bit 15 set after a write was done");
    for (int table_index = 0; table_index < 7; table_index++) begin
      foreach (indexes[item]) begin
        // Fill the data registers so a narrow read must clear them
        if (item == 0)
          for (int register_index = 0; register_index < 4; register_index++)
            spi_write(REG_TABLE_DATA0 + 7'(register_index), 16'hA5C3);
        table_read(table_index, indexes[item], word);
        expected = tables.word(table_index, indexes[item]);
        check(word == expected, $sformatf("table %0d set %0d reads %016h, expected %016h", table_index, indexes[item], word, expected));
      end
    end

    // Table 7 writes nothing and reads 0
    note("table 7");
    table_write(7, indexes[2], 64'hFFFF_FFFF_FFFF_FFFF);
    for (int table_index = 0; table_index < 8; table_index++) begin
      table_read(table_index, indexes[2], word);
      expected = tables.word(table_index, indexes[2]);
      check(word == expected, $sformatf("table %0d set %0d reads %016h after a table 7 write, expected %016h", table_index,
                                        indexes[2], word, expected));
    end

    // Rewrite a set while a pattern uses it, the offsets first and then the period
    note("set rewritten while in use");
    set = empty_set(12.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.25, 3.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b110000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 0.0, 1.5, 6.0);
    load_set(8'h60, set);
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    for (int index = 0; index < 160; index++)
      offer.push_back(vector(8'h60, index % 2, 2 + (index / 2) % 2));
    wait_bclk(60);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 2.75, 3.5, 0.0, 0.0, 0.0);
    table_write(1, 8'h60, {set.offset[0][3], set.offset[0][2], set.offset[0][1], set.offset[0][0]});
    old_period = set.period;
    set.period = period_of(13.5);
    table_write(0, 8'h60, {32'd0, set.period});
    wait_pattern_done(first, 60);

    // Find where each rewrite took effect, the period never before the offsets
    stream_from(first, captured.size());
    scoreboard.override_sets = 1'b1;
    changes = '{scoreboard.vectors.size(), scoreboard.vectors.size()};
    passed = 1'b0;
    scoreboard.dump_context = 1'b0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      scoreboard.versions.delete();
      foreach (scoreboard.vectors[index]) begin
        timing_set_t version;
        version = tables.get(8'h60);
        if (index < changes[0])
          version.offset[0][1] = at(0.25);
        if (index < changes[1])
          version.period = old_period;
        scoreboard.versions.push_back(version);
      end
      passed = scoreboard.compare(1'b0, -1);
      if (passed || scoreboard.bad_vector >= scoreboard.vectors.size())
        break;
      // A new period shows first in the start of the next cycle
      if (changes[0] == scoreboard.vectors.size())
        changes[0] = scoreboard.bad_vector;
      else if (changes[1] == scoreboard.vectors.size() && scoreboard.bad_vector > changes[0])
        changes[1] = scoreboard.bad_vector - 1;
      else
        break;
    end
    scoreboard.dump_context = 1'b1;
    check(passed, $sformatf("rewrite: no vector order of old and new words fits: %s", scoreboard.message));
    check(changes[0] < scoreboard.vectors.size() && changes[1] < scoreboard.vectors.size(),
          $sformatf("rewrite: new offsets from vector %0d, new period from vector %0d of %0d", changes[0], changes[1], scoreboard.vectors.size()));
    note($sformatf("rewrite: new offsets from vector %0d, new period from vector %0d of %0d", changes[0], changes[1], scoreboard.vectors.size()));
    scoreboard.clear_observed();

    table_command_values();
  endtask

  // Write TABLE_COMMAND with values other than 1 and 2
  // MBIST_SELECT holds an accepted access, so bit 15 shows that the ignored writes neither replace nor drop it.
  task automatic table_command_values();
    bit [15:0] ignored [6] = '{16'h0005, 16'h0101, 16'h8001, 16'hFFFD, 16'h0006, 16'h4002};
    bit [63:0] word;

    note("TABLE_COMMAND values other than 1 and 2");
    chip_reset();
    spi_write(REG_CTRL, CTRL_MBIST_SELECT);
    spi_write(REG_TABLE_COMMAND, 16'h0002);
    expect_register(REG_TABLE_COMMAND, 16'h8002, 16'hFFFF, "TABLE_COMMAND with a read waiting for MBIST_SELECT");
    foreach (ignored[item]) begin
      spi_write(REG_TABLE_COMMAND, ignored[item]);
      expect_register(REG_TABLE_COMMAND, 16'h8002, 16'hFFFF, $sformatf("TABLE_COMMAND after a write of %04h", ignored[item]));
    end
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_TABLE_COMMAND, 16'h0002, 16'hFFFF, "TABLE_COMMAND after MBIST_SELECT fell");

    // Ignored commands leave the table word alone
    table_write(1, 8'h61, 64'h1111_2222_3333_4444);
    for (int register_index = 0; register_index < 4; register_index++)
      spi_write(REG_TABLE_DATA0 + 7'(register_index), 16'hABCD);
    forget_shadow();
    spi_write(REG_TABLE_COMMAND, 16'h0101);
    expect_register(REG_TABLE_COMMAND, 16'h0001, 16'hFFFF, "TABLE_COMMAND after a write of 0101");
    table_read(1, 8'h61, word);
    check(word == 64'h1111_2222_3333_4444, $sformatf("table 1 set 0x61 reads %016h after TABLE_COMMAND 0101, expected 1111222233334444",
                                                     word));
    note($sformatf("table 1 set 0x61 after TABLE_COMMAND 0101: %016h", word));
  endtask

  // Stop a memory test with RESET_TCLK and read the half-tested tables through the functional port
  // The words that the stopped March element has passed hold one background and the words ahead the other,
  // so along the address the samples change background exactly once. A permuted address on either SRAM port
  // breaks that. A row-stripe background complements the odd words, so it is taken off before the count.
  task automatic stop_mbist_with_reset();
    int sample_index [8] = '{0, 63, 64, 127, 128, 191, 192, 255};
    bit [63:0] ones;
    bit [63:0] word;
    bit [63:0] previous;
    bit [63:0] background;
    bit [63:0] previous_background;
    int changes;
    int background_changes;
    string words;
    string backgrounds;

    note("memory test stopped by RESET_TCLK");
    spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);

    // Land the reset in the third element (ascending r1 w0) near word 96
    #(mbist_stop_ns);
    ev_stop_allowed = 1'b1;
    spi_write(REG_CTRL, CTRL_RESET_TCLK | CTRL_MBIST_SELECT);
    wait_reset_bit(CTRL_RESET_TCLK, "RESET_TCLK in the memory test");
    ev_stop_allowed = 1'b0;
    forget_shadow();
    expect_register(REG_MBIST_STATUS, 16'h0000, 16'h01FF, "MBIST_STATUS after RESET_TCLK stopped the test");
    expect_register(REG_CTRL, CTRL_MBIST_SELECT, 16'h0037, "CTRL after RESET_TCLK in the memory test");
    spi_write(REG_CTRL, 16'h0000);

    // Forget the stopped test's accesses at the SRAM pins
    sram_fault_pkg::bist_lead.delete();
    sram_fault_pkg::bist_length.delete();

    // Sample every table on both sides of each address bit 6 and 7 boundary
    for (int table_index = 0; table_index < 7; table_index++) begin
      ones = (table_width(table_index) == 64) ? '1 : (64'd1 << table_width(table_index)) - 64'd1;
      changes = 0;
      background_changes = 0;
      words = "";
      backgrounds = "";
      foreach (sample_index[sample]) begin
        table_read(table_index, sample_index[sample], word);
        check(word == 64'd0 || word == ones, $sformatf("table %0d word %0d reads %016h after the stopped test, not a solid word",
                                                     table_index, sample_index[sample], word));
        background = (sample_index[sample] % 2 == 1) ? word ^ ones : word;
        if (sample > 0 && word != previous)
          changes++;
        if (sample > 0 && background != previous_background)
          background_changes++;
        previous = word;
        previous_background = background;
        words = {words, (word == 64'd0) ? "0" : "1"};
        backgrounds = {backgrounds, (background == 64'd0) ? "0" : "1"};
      end
      check(changes == 1 || background_changes == 1,
            $sformatf("table %0d: words 0, 63, 64, 127, 128, 191, 192 and 255 read %s after the stopped test (%s without a row stripe), not one change of background",
                      table_index, words, backgrounds));
      note($sformatf("table %0d after the stopped test: %s (%s without a row stripe)", table_index, words, backgrounds));
    end
  endtask

  // Check the memory test at the SRAM pins
  // Every SRAM must make one unbroken run of 10 accesses per word, the first of them at rising edge lead after
  // A_BIST_EN rose (0 when A_BIST_EN stayed high).
  function automatic void expect_bist_timing(string label, int lead);
    check(sram_fault_pkg::bist_length.size() == 7 && sram_fault_pkg::bist_lead.size() == (lead > 0 ? 7 : 0),
          $sformatf("%s: %0d SRAMs ran the memory test, %0d of them after A_BIST_EN rose", label,
                    sram_fault_pkg::bist_length.size(), sram_fault_pkg::bist_lead.size()));
    foreach (sram_fault_pkg::bist_length[path])
      check(sram_fault_pkg::bist_length[path] == 2560, $sformatf("%s: %s made %0d memory test accesses in a row, not 2560",
                                                              label, path, sram_fault_pkg::bist_length[path]));
    foreach (sram_fault_pkg::bist_lead[path])
      check(sram_fault_pkg::bist_lead[path] == lead,
            $sformatf("%s: %s took its first memory test access at rising edge %0d after A_BIST_EN rose, not %0d", label,
                      path, sram_fault_pkg::bist_lead[path], lead));
    sram_fault_pkg::bist_lead.delete();
    sram_fault_pkg::bist_length.delete();
  endfunction

  // Run the memory test once and check its result
  task automatic mbist_expect(bit [6:0] expected, string fault);
    bit [15:0] value;

    spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
    value = 16'd0;
    for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
      spi_read(REG_MBIST_STATUS, value);
    check(value[1:0] == 2'b10 && value[8:2] == expected,
          $sformatf("MBIST_STATUS %04h with %s, expected DONE and FAIL %07b", value, fault, expected));
    note($sformatf("memory test with %s: MBIST_STATUS %04h", fault, value));
    spi_write(REG_CTRL, 16'h0000);
    expect_bist_timing(fault, 4);
  endtask

  // Run the memory test with one fault in one SRAM model at a time, then with none
  // The model that takes the fault is picked by its instance name, which the macro instances keep in the
  // netlists, so this also runs at gate level without a path into the design.
  // A read that does not fire is placed at an inner word, whose neighbours are read just before it in every
  // element. With solid backgrounds the held word then equals the expected one, while words 0 and 255 follow
  // the last read of the element before and are caught anyway.
  task automatic mbist_with_faults();
    string names [7] = '{"u_period", "u_ch0_offset_a", "u_ch0_offset_b", "u_ch0_format", "u_ch1_offset_a",
                         "u_ch1_offset_b", "u_ch1_format"};
    int unfired_tables [3] = '{4, 0, 3};
    int unfired_word = 165;
    string fault;

    note("memory test on faulty SRAMs");
    for (int table_index = 0; table_index < 7; table_index++) begin
      // Choose the fault
      sram_fault_pkg::fault_instance = names[table_index];
      sram_fault_pkg::fault_kind = 1 + table_index % 3;
      sram_fault_pkg::fault_address = int'($urandom_range(1, 254));
      sram_fault_pkg::fault_bit = int'($urandom_range(0, table_width(table_index) - 1));
      sram_fault_pkg::fault_value = 1'($urandom);
      sram_fault_pkg::fault_alias = sram_fault_pkg::fault_address ^ (1 << $urandom_range(0, 7));
      case (sram_fault_pkg::fault_kind)
        sram_fault_pkg::FAULT_STUCK_BIT: fault = $sformatf("bit %0d of word %0d stuck at %b", sram_fault_pkg::fault_bit,
                                                           sram_fault_pkg::fault_address, sram_fault_pkg::fault_value);
        sram_fault_pkg::FAULT_ALIAS: fault = $sformatf("word %0d aliased to word %0d", sram_fault_pkg::fault_address,
                                                       sram_fault_pkg::fault_alias);
        default: fault = $sformatf("writes to word %0d lost", sram_fault_pkg::fault_address);
      endcase
      mbist_expect(7'(1 << table_index), $sformatf("%s in %s", fault, names[table_index]));
    end

    // Leave the reads of one inner word unfired in a 256x64, a 256x32 and a 256x16 SRAM
    foreach (unfired_tables[item]) begin
      sram_fault_pkg::fault_instance = names[unfired_tables[item]];
      sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_READ_NOT_FIRED;
      sram_fault_pkg::fault_address = unfired_word;
      mbist_expect(7'(1 << unfired_tables[item]),
                   $sformatf("read of word %0d not fired in %s", unfired_word, names[unfired_tables[item]]));
    end

    sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_NONE;
    mbist_expect(7'd0, "no fault");
    expect_register(REG_CTRL, 16'h0000, 16'h0037, "CTRL after the faulty SRAM tests");
  endtask

  task automatic run_mbist();
    bit [15:0] value;
    bit [63:0] word;
    int first;

    forget_shadow();
    for (int round = 0; round < 2; round++) begin
      // Select and start in one write, then start again with the select held
      if (round == 0)
        spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
      else begin
        // A table access under MBIST_SELECT waits
        expect_register(REG_CTRL, CTRL_MBIST_SELECT, 16'h0037, "CTRL with MBIST_SELECT held");
        table_write(3, 8'h42, 64'h0000_0000_0000_1234);
        expect_register(REG_TABLE_COMMAND, 16'h8000, 16'h8000, "TABLE_COMMAND pending under MBIST_SELECT");
        spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
      end
      note($sformatf("MBIST round %0d started", round));
      spi_read(REG_MBIST_STATUS, value);
      check(value[0] == 1'b1, $sformatf("MBIST_STATUS %04h, BUSY clear after the start", value));
      check(value[8:2] == 7'd0, $sformatf("MBIST_STATUS %04h, FAIL set while running", value));

      // A write of 0 to MBIST_SELECT is ignored while busy
      spi_write(REG_CTRL, 16'h0000);
      expect_register(REG_CTRL, CTRL_MBIST_SELECT, 16'h0037, "CTRL after clearing MBIST_SELECT while busy");

      // Wait for DONE
      value = 16'd0;
      for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
        spi_read(REG_MBIST_STATUS, value);
      check(value[1] == 1'b1 && value[0] == 1'b0, $sformatf("MBIST_STATUS %04h, the test did not finish", value));
      check(value[8:2] == 7'd0, $sformatf("MBIST_STATUS %04h, FAIL bits %07b", value, value[8:2]));
      note($sformatf("MBIST round %0d: status %04h", round, value));
      expect_bist_timing($sformatf("MBIST round %0d", round), round == 0 ? 4 : 0);
      if (round == 1)
        expect_register(REG_TABLE_COMMAND, 16'h8000, 16'h8000, "TABLE_COMMAND pending after the memory test");
    end

    // Release the SRAMs; the pending write is done afterwards
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_CTRL, 16'h0000, 16'h0037, "CTRL after the memory test");
    expect_register(REG_TABLE_COMMAND, 16'h0000, 16'h8000, "TABLE_COMMAND after MBIST_SELECT cleared");
    expect_register(REG_TABLE_DATA0, 16'h1234, 16'hFFFF, "TABLE_DATA0 after the held write");
    table_read(3, 8'h42, word);
    check(word == 64'h1234, $sformatf("table 3 set 0x42 reads %016h, the write held under MBIST_SELECT was lost", word));

    // A start written before the select waits for it
    spi_write(REG_CTRL, CTRL_MBIST_START);
    expect_register(REG_MBIST_STATUS, 16'h0001, 16'h0001, "MBIST_STATUS with MBIST_START waiting for MBIST_SELECT");
    spi_write(REG_CTRL, CTRL_MBIST_SELECT);
    value = 16'd0;
    for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
      spi_read(REG_MBIST_STATUS, value);
    check(value[1:0] == 2'b10 && value[8:2] == 7'd0,
          $sformatf("MBIST_STATUS %04h after a start that waited for MBIST_SELECT", value));
    spi_write(REG_CTRL, 16'h0000);
    expect_bist_timing("start before the select", 3);

    stop_mbist_with_reset();
    mbist_with_faults();

    // Reload and run a short pattern
    note("reloading the tables");
    load_workload_sets();
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    offer_workload(40);
    wait_pattern_done(first);
    expect_stream("after MBIST", first, captured.size());
  endtask

  // Edges that meet in one clock are ordered by the dispatch tags of their cycles, which wrap at 2048. At
  // 137.5 MHz the bus brings one vector per 2.75 clocks, so at most about 400 cycles, the 16 held in the FIFO
  // included, are dispatched in the 1,035 clocks that can separate the dispatches of two such edges. A tag bit
  // stuck at 1 doubles the tag step but keeps the order for distances under 512 cycles, so no run at the
  // specified clocks can show it. It shows only with tclk under about 100 MHz against the 50 MHz bclk.
  task automatic run_long_offsets();
    timing_set_t set;
    int first;
    int count;
    int bound [2];
    real period;
    counts_t counts;
    tg_segment segment;

    // Choose the period so that the edges ahead stay under half the queue
    period = $ceil(4.0 * 1040.0 / real'(queue_depth));
    note($sformatf("queue depth %0d, period %.0f clocks", queue_depth, period));
    set = empty_set(period);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 1000.5, 1023.984375, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 10.0, 512.75, 700.0);
    load_set(8'h40, set);
    set = empty_set(period);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 10.0, 513.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b111000, FORMAT_NR, 1'b1), 0.0, 0.0, 0.0, 900.25, 1010.0, 1020.625);
    load_set(8'h41, set);
    clear_counts();
    scoreboard.clear_observed();

    count = 10;
    first = captured.size();
    for (int index = 0; index < count; index++)
      offer.push_back(vector(8'h40 + index % 2, index % 2, 2 + (index / 2) % 2));
    wait_offer_empty();
    wait_tclk(int'(period) * count + 1100);

    // The model's bound on queue occupancy for this pattern
    stream_from(first, captured.size());
    segment = new();
    foreach (scoreboard.vectors[index])
      segment.add(scoreboard.cycle_of(index));
    segment.build();
    for (int channel = 0; channel < 2; channel++) begin
      bound[channel] = segment.occupancy_bound(channel, 16);
      check(bound[channel] < queue_depth, $sformatf("channel %0d: pattern needs %0d queue entries", channel, bound[channel]));
    end
    expect_stream("long offsets", first, captured.size());
    read_counts(counts);
    expect_idle_flags(counts, "long offsets", 1'b1);
    for (int channel = 0; channel < 2; channel++) begin
      check(counts.peak[channel] < 16'(queue_depth), $sformatf("CH%0d_QUEUE_PEAK %0d", channel, counts.peak[channel]));
      check(int'(counts.peak[channel]) >= bound[channel] / 2, $sformatf("CH%0d_QUEUE_PEAK %0d with %0d edges pending", channel,
                                                                       counts.peak[channel], bound[channel]));
    end
    $display("FIGURE long_offset_queue_peak %0d", (counts.peak[0] > counts.peak[1]) ? counts.peak[0] : counts.peak[1]);
  endtask

  task automatic run_random();
    timing_set_t sets [6];
    int indexes [6];
    int first;
    int count;
    int attempt;
    int bound;
    int busiest;
    real span;
    counts_t counts;
    tg_segment segment;
    bit [11:0] vectors [$];

    // Draw sets and a pattern whose queue need stays under the depth
    span = 12.0;
    count = random_vectors;
    for (attempt = 0; attempt < 8; attempt++) begin
      foreach (sets[index]) begin
        indexes[index] = int'($urandom_range(0, 31)) * 8 + index;
        sets[index] = empty_set(real'($urandom_range(176, 640)) / 64.0);
        busiest = 0;
        for (int channel = 0; channel < 2; channel++) begin
          sets[index].format[channel] = format_word(6'($urandom), int'($urandom_range(0, 3)), 1'($urandom));
          for (int number = 0; number < EDGES; number++)
            sets[index].offset[channel][number] = 16'($urandom_range(0, int'(span * 64.0)));
          for (int code = 0; code < 4; code++) begin
            int taking_part;
            taking_part = 0;
            for (int number = 0; number < EDGES; number++)
              taking_part += (edge_action(number, sets[index].format[channel], 2'(code)) != CODE_NONE);
            if (taking_part > busiest)
              busiest = taking_part;
          end
        end

        // Keep each channel under one edge per clock, the rate at which its queue takes edges
        if (sets[index].period < 32'(64 * busiest + 32))
          sets[index].period = 32'(64 * busiest + 32);
        tables.put(indexes[index], sets[index]);
      end
      vectors.delete();
      for (int index = 0; index < count; index++)
        vectors.push_back(vector(indexes[$urandom_range(0, 5)], int'($urandom_range(0, 3)), int'($urandom_range(0, 3))));
      segment = new();
      foreach (vectors[index]) begin
        cycle_t cycle;
        cycle.set = tables.get(int'(vectors[index][7:0]));
        cycle.code[0] = vectors[index][9:8];
        cycle.code[1] = vectors[index][11:10];
        segment.add(cycle);
      end
      segment.build();
      bound = segment.occupancy_bound(0, 16);
      if (segment.occupancy_bound(1, 16) > bound)
        bound = segment.occupancy_bound(1, 16);
      if (bound < queue_depth)
        break;
      span = span * 0.7;
    end
    note($sformatf("random sets drawn in %0d tries, offsets up to %.2f clocks, queue need %0d", attempt + 1, span, bound));
    check(bound < queue_depth, "no random pattern fits the queue");

    foreach (sets[index])
      load_set(indexes[index], sets[index]);
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    foreach (vectors[index])
      offer.push_back(vectors[index]);
    wait_pattern_done(first, 60);
    expect_stream("random", first, captured.size());
    read_counts(counts);
    expect_idle_flags(counts, "random", 1'b1);
    check(counts.vectors == 16'(count), $sformatf("VECTOR_COUNT %0d, expected %0d", counts.vectors, count));
    for (int channel = 0; channel < 2; channel++) begin
      check(counts.edges[channel] == 16'(scoreboard.edges[channel]),
            $sformatf("CH%0d_EDGE_COUNT %0d, expected %0d", channel, counts.edges[channel], scoreboard.edges[channel]));
      check(counts.coalesced[channel] == 16'(scoreboard.coalesced[channel]),
            $sformatf("CH%0d_COALESCED %0d, expected %0d", channel, counts.coalesced[channel], scoreboard.coalesced[channel]));
    end
  endtask

  // Domain resets

  localparam int SET_RESTART = 8'h77;
  localparam int SET_STALE_A = 8'h99;
  localparam int SET_STALE_B = 8'h9A;

  // Poll CTRL until the reset bit clears, then make the next frame an access
  task automatic wait_reset_bit(bit [15:0] bit_mask, string label);
    bit [15:0] value;
    int polls;
    value = bit_mask;
    for (polls = 0; polls < 6 && (value & bit_mask) != 0; polls++)
      spi_read(REG_CTRL, value);
    check((value & bit_mask) == 0, $sformatf("%s: CTRL %04h after %0d reads", label, value, polls));
    spi_write(REG_TABLE_DATA2, 16'h3C00 | 16'(polls));
    expect_register(REG_TABLE_DATA2, 16'h3C00 | 16'(polls), 16'hFFFF, $sformatf("%s: first write after the reset", label));
  endtask

  // Reset one domain in mid-traffic and return the old and new captured ranges
  task automatic domain_reset_in_traffic(bit [15:0] reset_bit, real delay, output int old_first, output int new_first,
                                         output int new_last);
    int rises;
    int stops [2];
    realtime written;

    rises = stall_rises;
    stops = ev_stops;
    old_first = captured.size();
    offer_workload(300);
    wait_bclk(70);
    #(delay);
    ev_stop_allowed = (reset_bit == CTRL_RESET_TCLK);
    spi_write(REG_CTRL, reset_bit);
    written = $realtime;

    // The sequencer halts on vec_stall and resumes on the first edge after it falls
    wait (stall_rises > rises);
    check(stall_rise_time >= written - 40.0, "vec_stall rose before the reset was written");
    wait (stall_falls > 0 && stall_fall_time > stall_rise_time);
    check(stall_fall_time - stall_rise_time < 16.0 * tclk_period + 8.0 * bclk_period,
          $sformatf("vec_stall high for %.1f ns during the reset", stall_fall_time - stall_rise_time));
    wait_bclk(3);
    new_first = captured.size();
    for (int index = old_first; index < captured.size(); index++) begin
      if (captured[index].capture > stall_fall_time) begin
        new_first = index;
        break;
      end
    end
    check(new_first < captured.size() && captured[new_first].capture - stall_fall_time < 2.0 * bclk_period + 0.5,
          "no vector on the first bclk edge after vec_stall fell");
    wait_reset_bit(reset_bit, (reset_bit == CTRL_RESET_TCLK) ? "RESET_TCLK" : "RESET_BCLK");
    wait_pattern_done(new_first);
    new_last = captured.size();
    ev_stop_allowed = 1'b0;
    if (reset_bit == CTRL_RESET_TCLK)
      check(ev_stops[0] == stops[0] + 1 && ev_stops[1] == stops[1] + 1,
            $sformatf("event clocks stopped %0d/%0d times in a tclk reset", ev_stops[0] - stops[0], ev_stops[1] - stops[1]));
    else
      check(ev_stops[0] == stops[0] && ev_stops[1] == stops[1], "event clocks stopped in a bclk reset");
  endtask

  // Old vectors run up to a cut in time, new vectors run in full
  task automatic expect_after_tclk_reset(string label, int old_first, int new_first, int new_last);
    tg_segment segment;
    observed_t later [2][$];
    longint offset;
    int anchor;
    bit passed;

    // Split the edges at the first new capture
    for (int channel = 0; channel < 2; channel++) begin
      later[channel].delete();
      while (scoreboard.observed[channel].size() > 0 && scoreboard.observed[channel][scoreboard.observed[channel].size() - 1].launch > captured[new_first].capture)
        later[channel].push_front(scoreboard.observed[channel].pop_back());
    end

    // Old edges are a prefix of what the old vectors asked for
    stream_from(old_first, new_first);
    segment = new();
    foreach (scoreboard.vectors[index])
      segment.add(scoreboard.cycle_of(index));
    segment.build();
    anchor = (segment.expected[1].size() > 0 && segment.expected[1][0].clock < segment.expected[0][0].clock) ? 1 : 0;
    passed = scoreboard.observed[anchor].size() > 0;
    offset = passed ? scoreboard.observed[anchor][0].clock - segment.expected[anchor][0].clock : 0;
    for (int channel = 0; channel < 2 && passed; channel++) begin
      foreach (scoreboard.observed[channel][index]) begin
        if (index >= segment.expected[channel].size()
            || scoreboard.observed[channel][index].clock != segment.expected[channel][index].clock + offset
            || scoreboard.observed[channel][index].code != segment.expected[channel][index].code
            || scoreboard.observed[channel][index].fraction != segment.expected[channel][index].fraction) begin
          passed = 1'b0;
          check(1'b0, $sformatf("%s: channel %0d edge %0d before the reset does not match the old vectors", label, channel, index));
          break;
        end
      end
    end
    check(scoreboard.observed[0].size() + scoreboard.observed[1].size() > 0, $sformatf("%s: no edges before the reset", label));
    note($sformatf("%s: %0d/%0d edges before the reset", label, scoreboard.observed[0].size(), scoreboard.observed[1].size()));

    scoreboard.observed[0] = later[0];
    scoreboard.observed[1] = later[1];
    expect_stream($sformatf("%s, new vectors", label), new_first, new_last);
  endtask

  // Old vectors run up to some whole vector, with no stale or replayed one
  task automatic expect_after_bclk_reset(string label, int old_first, int new_first, int new_last, output int ran);
    bit passed;
    passed = 1'b0;
    ran = -1;
    scoreboard.dump_context = 1'b0;
    for (int count = 0; count <= new_first - old_first && !passed; count++) begin
      stream_from(old_first, old_first + count);
      for (int index = new_first; index < new_last; index++)
        scoreboard.vectors.push_back(captured[index]);
      passed = scoreboard.compare(1'b0, count);
      if (passed)
        ran = count;
    end
    scoreboard.dump_context = 1'b1;
    check(passed, $sformatf("%s: the edges fit no prefix of the old vectors followed by the new ones", label));
    note($sformatf("%s: %0d of %0d old vectors ran, then %0d new ones in %0d segments", label, ran, new_first - old_first,
                   new_last - new_first, scoreboard.segments));
    scoreboard.clear_observed();
  endtask

  // Pulse rst_n in test mode inside one low phase of tclk, with channel 1 edges in flight
  // Test mode takes every reset straight from the pad, so no tclk edge falls inside this reset. The beat launched
  // by the next rising edge must still be idle, because no edge of the old traffic may survive a chip reset.
  task automatic reset_pulse_in_test_mode();
    logic [18:0] launched [2];
    bit found;
    int first;

    note("rst_n pulse in test mode with edges in flight");
    chip_reset();
    for (int index = 0; index < 12; index++)
      offer.push_back(vector(SET_RESTART, index % 2, 2 + index % 2));
    wait_offer_empty();

    // The bus and the slot checks do not hold in test mode, where scan-out takes the low bits
    stall_watch = 1'b0;
    ev_watch = 1'b0;
    test_mode = 1'b1;
    wait_tclk(4);

    // Find a beat with a channel 1 edge whose stage is not reloaded at the next falling edge
    found = 1'b0;
    for (int clock = 0; clock < 200 && !found; clock++) begin
      @(posedge tclk);
      #0.5;
      launched[0] = ev0_data;
      launched[1] = ev1_data;
      @(negedge tclk);
      #0.5;
      found = launched[1][18:2] !== BEAT_IDLE[18:2] && ev1_clk === 1'b0;
    end
    check(found, "no channel 1 beat with an edge in test mode");

    // Reset between the falling and the rising edge, then look at the first beat
    if (found) begin
      #1.0;
      rst_n = 1'b0;
      #1.0;
      rst_n = 1'b1;
      @(posedge tclk);
      #0.5;
      check(ev0_data[18:2] === BEAT_IDLE[18:2] && ev1_data[18:2] === BEAT_IDLE[18:2],
            $sformatf("first beats after an rst_n pulse in test mode: %05h/%05h, before it %05h/%05h", ev0_data, ev1_data,
                      launched[0], launched[1]));
    end

    // Return to functional mode through rst_n and run a short pattern
    test_mode = 1'b0;
    chip_reset();
    stall_watch = 1'b1;
    ev_watch = 1'b1;
    scoreboard.clear_observed();
    first = captured.size();
    for (int index = 0; index < 6; index++)
      offer.push_back(vector(SET_RESTART, index % 2, 2 + index % 2));
    wait_pattern_done(first);
    expect_stream("pattern after test mode", first, captured.size());
  endtask

  // Write MBIST_START across the release of a tclk domain reset
  // A slow bclk holds the reset until its flush has passed two bclk edges, so the start frame that follows the
  // reset frame can be moved across the release one tclk at a time. The release is found from the first
  // forwarded clock after it, and the clock in which the write takes effect from the SRAMs' A_BIST_EN.
  task automatic start_across_reset_release();
    realtime edge_32;
    realtime began;
    int start_clock;
    bit started;
    bit [15:0] value;
    bit clocks_seen [int];

    note("MBIST_START across the release of a tclk reset");
    bclk_half = 750.0;
    wait_bclk(2);
    ev_stop_allowed = 1'b1;
    for (int step = 0; step < 4; step++) begin
      // Aim rising edge 32 of the start frame just after the reset's second bclk edge, a clock later each step
      // A frame's rising edge 32 comes 1,260 ns after it begins.
      wait_bclk(1);
      began = $realtime;
      spi_write(REG_CTRL, CTRL_RESET_TCLK);
      edge_32 = began + 4.0 * bclk_half;
      edge_32 = tclk_last_rise + ($ceil((edge_32 - tclk_last_rise) / tclk_period) + real'(step)) * tclk_period + tclk_half;
      #(edge_32 - 1260.0 - $realtime);
      spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);

      // Wait for the reset to end, then see whether the test runs
      value = CTRL_RESET_TCLK;
      for (int polls = 0; polls < 10 && value[0]; polls++)
        spi_read(REG_CTRL, value);
      check(value[0] == 1'b0, $sformatf("CTRL %04h, RESET_TCLK did not end with bclk at 1500 ns", value));
      spi_read(REG_MBIST_STATUS, value);
      started = value[0] || value[1];
      check(ev_restart[0] > began && sram_fault_pkg::bist_enable_rise > began, "no ev0_clk or A_BIST_EN rise after the reset");

      // Count from clock 0, in whose middle ev0_clk first rises, to the clock in which MBIST_SELECT took its
      // value, two clocks before the SRAMs see A_BIST_EN high
      start_clock = int'($floor((sram_fault_pkg::bist_enable_rise - ev_restart[0]) / tclk_period - 1.5 + 0.5));
      clocks_seen[start_clock] = 1'b1;
      check(started == (start_clock >= 1), $sformatf("MBIST_STATUS %04h after MBIST_START took effect in clock %0d after a tclk reset",
                                                     value, start_clock));
      note($sformatf("MBIST_START in clock %0d after the release: MBIST_STATUS %04h", start_clock, value));

      // Let a test finish, then release the SRAMs
      for (int poll = 0; poll < 40 && value[0]; poll++)
        spi_read(REG_MBIST_STATUS, value);
      check(value[0] == 1'b0 && value[8:2] == 7'd0, $sformatf("MBIST_STATUS %04h after a start at a tclk reset", value));
      spi_write(REG_CTRL, 16'h0000);
      if (started)
        expect_bist_timing($sformatf("start in clock %0d after a tclk reset", start_clock), 4);
    end
    check(clocks_seen.exists(0) && clocks_seen.exists(1), "no MBIST_START took effect in clock 0 or in clock 1 after a tclk reset");
    ev_stop_allowed = 1'b0;
    bclk_half = bclk_period / 2.0;
    wait_bclk(2);
  endtask

  task automatic run_resets();
    timing_set_t set;
    int old_first;
    int new_first;
    int new_last;
    int first;
    int ran;
    int stops [2];
    bit [15:0] value;
    counts_t counts;

    // First frame after rst_n is a write
    note("write as the first frame after rst_n");
    spi_write(REG_TABLE_DATA0, 16'hA5A5);
    expect_register(REG_TABLE_DATA0, 16'hA5A5, 16'hFFFF, "TABLE_DATA0 written in the first frame");
    forget_shadow();

    note("loading the reset sets");
    load_workload_sets();
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.25, 1.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b011000, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.75, 1.25, 0.0);
    load_set(SET_RESTART, set);
    set = empty_set(5.0);
    set_channel(set, 0, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 3.875, 0.0, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b000010, FORMAT_NR, 1'b0), 0.0, 3.625, 0.0, 0.0, 0.0, 0.0);
    load_set(SET_STALE_A, set);
    set.period = period_of(6.0);
    load_set(SET_STALE_B, set);

    // Fill the FIFO storage with sets that later traffic never sends
    clear_counts();
    scoreboard.clear_observed();
    first = captured.size();
    for (int index = 0; index < 20; index++)
      offer.push_back(vector(index % 2 ? SET_STALE_B : SET_STALE_A, index % 2, index % 2));
    wait_pattern_done(first);
    expect_stream("stale fill", first, captured.size());

    // tclk domain alone, mid-traffic
    note("RESET_TCLK in mid-traffic");
    domain_reset_in_traffic(CTRL_RESET_TCLK, 0.0, old_first, new_first, new_last);
    expect_after_tclk_reset("RESET_TCLK", old_first, new_first, new_last);
    read_counts(counts);
    check(counts.vectors == 16'(new_last - new_first), $sformatf("VECTOR_COUNT %0d after RESET_TCLK, %0d new vectors",
                                                               counts.vectors, new_last - new_first));
    check(counts.underruns == 16'd1, $sformatf("UNDERRUN_COUNT %0d after RESET_TCLK", counts.underruns));
    expect_register(REG_TABLE_ADDRESS, 16'h0000, 16'h07FF, "TABLE_ADDRESS after RESET_TCLK");
    forget_shadow();

    // bclk domain alone, at several points of the prefetch
    for (int round = 0; round < 4; round++) begin
      note($sformatf("RESET_BCLK in mid-traffic, round %0d", round));
      clear_counts();
      scoreboard.clear_observed();
      domain_reset_in_traffic(CTRL_RESET_BCLK, 0.75 * tclk_period * round, old_first, new_first, new_last);
      expect_after_bclk_reset($sformatf("RESET_BCLK %0d", round), old_first, new_first, new_last, ran);
      read_counts(counts);
      if (ran >= 0) begin
        check(counts.vectors == 16'(ran + new_last - new_first), $sformatf("VECTOR_COUNT %0d after RESET_BCLK, %0d ran",
                                                                         counts.vectors, ran + new_last - new_first));
        check(int'(counts.underruns) == scoreboard.segments, $sformatf("UNDERRUN_COUNT %0d for %0d segments", counts.underruns,
                                                                  scoreboard.segments));
      end
    end

    // A tclk reset started by the fourth, fifth and sixth write after rst_n
    foreach (stops[channel])
      stops[channel] = ev_stops[channel];
    for (int writes = 4; writes <= 6; writes++) begin
      note($sformatf("RESET_TCLK as write %0d after rst_n", writes));
      chip_reset();
      foreach (stops[channel])
        stops[channel] = ev_stops[channel];
      ev_stop_allowed = 1'b1;
      for (int index = 1; index < writes; index++)
        spi_write(REG_TABLE_DATA1, 16'h1100 + 16'(index));
      spi_write(REG_CTRL, CTRL_RESET_TCLK);
      value = CTRL_RESET_TCLK;
      for (int polls = 0; polls < 6 && value[0]; polls++)
        spi_read(REG_CTRL, value);
      check(value[0] == 1'b0, $sformatf("write %0d: RESET_TCLK still reads 1", writes));
      expect_register(REG_TABLE_DATA1, 16'h0000, 16'hFFFF, $sformatf("write %0d: TABLE_DATA1 after the reset", writes));
      spi_write(REG_TABLE_DATA1, 16'h6600 + 16'(writes));
      expect_register(REG_CTRL, 16'h0000, 16'h0003, $sformatf("write %0d: CTRL after the next write", writes));
      expect_register(REG_TABLE_DATA1, 16'h6600 + 16'(writes), 16'hFFFF, $sformatf("write %0d: TABLE_DATA1 written after the reset", writes));
      ev_stop_allowed = 1'b0;
      check(ev_stops[0] == stops[0] + 1 && ev_stops[1] == stops[1] + 1,
            $sformatf("write %0d: event clocks stopped %0d/%0d times", writes, ev_stops[0] - stops[0], ev_stops[1] - stops[1]));

      // The domain runs, with the slot order intact
      scoreboard.clear_observed();
      first = captured.size();
      for (int index = 0; index < 6; index++)
        offer.push_back(vector(SET_RESTART, index % 2, 2 + index % 2));
      wait_pattern_done(first);
      expect_stream($sformatf("write %0d: pattern after the reset", writes), first, captured.size());
      forget_shadow();
    end

    // Slow the board clock so that each reset sequence outlasts the next frame, which must read its bit as 1
    note("reset bits read during the sequence");
    bclk_half = 250.0;
    wait_bclk(2);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      bit [15:0] mask;
      mask = bit_index ? CTRL_RESET_BCLK : CTRL_RESET_TCLK;
      ev_stop_allowed = 1'b1;
      spi_write(REG_CTRL, mask);
      spi_read(REG_CTRL, value);
      check((value & mask) == mask, $sformatf("CTRL %04h in the frame after a reset write of %04h with bclk at 500 ns", value, mask));
      wait_reset_bit(mask, bit_index ? "RESET_BCLK, slow bclk" : "RESET_TCLK, slow bclk");
      ev_stop_allowed = 1'b0;
    end

    // Queue a tclk reset behind a running bclk reset
    // Within the bclk limit a sequence ends long before the next frame, so only the slow bclk lets the
    // RESET_TCLK frame land in it. The tclk reset must still run afterwards and clear the table registers.
    note("RESET_TCLK written during a RESET_BCLK sequence, slow bclk");
    spi_write(REG_TABLE_DATA1, 16'h5A5A);
    foreach (stops[channel])
      stops[channel] = ev_stops[channel];
    ev_stop_allowed = 1'b1;
    spi_write(REG_CTRL, CTRL_RESET_BCLK);
    spi_write(REG_CTRL, CTRL_RESET_TCLK);
    spi_read(REG_CTRL, value);
    check(value[0] == 1'b1, $sformatf("CTRL %04h in the frame after a RESET_TCLK written during a RESET_BCLK sequence", value));
    wait_reset_bit(CTRL_RESET_TCLK | CTRL_RESET_BCLK, "RESET_TCLK queued behind RESET_BCLK");
    expect_register(REG_TABLE_DATA1, 16'h0000, 16'hFFFF, "TABLE_DATA1 after a RESET_TCLK queued behind RESET_BCLK");
    ev_stop_allowed = 1'b0;
    check(ev_stops[0] == stops[0] + 1 && ev_stops[1] == stops[1] + 1,
          $sformatf("queued RESET_TCLK: event clocks stopped %0d/%0d times", ev_stops[0] - stops[0], ev_stops[1] - stops[1]));
    note($sformatf("queued RESET_TCLK ran: CTRL %04h during the sequence, event clocks stopped once", value));
    bclk_half = bclk_period / 2.0;
    wait_bclk(2);

    reset_pulse_in_test_mode();
    start_across_reset_release();
    overflow_flag_across_tclk_reset();
  endtask

  // Drop vectors at a full FIFO, clear FIFO_OVERFLOW, then reset the tclk domain with no vector offered
  // The drops leave the bclk side's overflow toggle changed, and no tclk reset may report that change again.
  task automatic overflow_flag_across_tclk_reset();
    int drops [2] = '{1, 3};
    timing_set_t set;
    bit [15:0] value;
    counts_t counts;

    // Load the set again, because the memory tests before have overwritten it
    forget_shadow();
    set = empty_set(4.0);
    set_channel(set, 0, format_word(6'b000110, FORMAT_RZ, 1'b0), 0.0, 0.25, 1.5, 0.0, 0.0, 0.0);
    set_channel(set, 1, format_word(6'b011000, FORMAT_NR, 1'b0), 0.0, 0.0, 0.0, 0.75, 1.25, 0.0);
    load_set(SET_RESTART, set);

    foreach (drops[round]) begin
      note($sformatf("FIFO_OVERFLOW across RESET_TCLK, %0d of %0d vectors dropped", drops[round], 16 + drops[round]));
      chip_reset();

      // Hold the pattern in the FIFO and overfill it
      spi_write(REG_CTRL, CTRL_MBIST_SELECT);
      offer_ignore_stall = 1'b1;
      for (int index = 0; index < 16 + drops[round]; index++)
        offer.push_back(vector(SET_RESTART, index % 2, 2 + index % 2));
      wait_offer_empty();
      offer_ignore_stall = 1'b0;
      spi_read(REG_STATUS, value);
      check(value[STATUS_FIFO_OVERFLOW] == 1'b1, $sformatf("STATUS %04h after %0d of %0d vectors met a full FIFO", value,
                                                          drops[round], 16 + drops[round]));

      // Let the held vectors run, then clear the flags
      spi_write(REG_CTRL, 16'h0000);
      wait_tclk(150);
      scoreboard.clear_observed();
      read_counts(counts);
      check(counts.vectors == 16'd16, $sformatf("VECTOR_COUNT %0d with %0d of %0d vectors dropped", counts.vectors, drops[round],
                                                16 + drops[round]));
      spi_write(REG_STATUS, 16'h007F);
      expect_register(REG_STATUS, 16'h0200, 16'hFFFF, $sformatf("STATUS after clearing the flags, %0d of %0d vectors dropped", drops[round],
                                                                 16 + drops[round]));

      // Reset the tclk domain twice, with no vector on the bus
      for (int reset = 1; reset <= 2; reset++) begin
        ev_stop_allowed = 1'b1;
        spi_write(REG_CTRL, CTRL_RESET_TCLK);
        wait_reset_bit(CTRL_RESET_TCLK, $sformatf("RESET_TCLK %0d, %0d of %0d vectors dropped", reset, drops[round], 16 + drops[round]));
        spi_read(REG_STATUS, value);
        ev_stop_allowed = 1'b0;
        check(value == 16'h0200, $sformatf("STATUS %04h after RESET_TCLK %0d, %0d of %0d vectors dropped before, expected 0200",
                                           value, reset, drops[round], 16 + drops[round]));
        note($sformatf("STATUS %04h after RESET_TCLK %0d, %0d of %0d vectors dropped before", value, reset, drops[round],
                       16 + drops[round]));
      end
      forget_shadow();
    end
  endtask

  // Run selection
  int workload_vectors = 5000;
  int phase_vectors = 100;
  int underrun_vectors = 200;
  int random_vectors = 600;
  realtime watchdog_ns = 2000000.0;
  realtime mbist_stop_ns = 5700.0;

  initial begin
    real period_ns;
    bit [15:0] value;

    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    forget_shadow();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 7.272;
    if ($value$plusargs("period_ns=%f", period_ns))
      tclk_period = period_ns;
    tclk_half = tclk_period / 2.0;
    scoreboard.tables = tables;
    scoreboard.tclk_period = tclk_period;
    bclk_period = 2.75 * tclk_period;
    if (test_name == "underrun")
      bclk_period = $rtoi(bclk_period * 1.0101 * 1000.0 + 0.5) / 1000.0;
    bclk_half = bclk_period / 2.0;
    note($sformatf("test %s, tclk %.3f ns, bclk %.3f ns", test_name, tclk_period, bclk_period));

    // Give rst_n and spi_cs_n a real edge, because logic without a running clock resets only on one
    #0.5;
    rst_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    #100.0;
    wait_tclk(4);
    stall_watch = 1'b1;
    ev_watch = 1'b1;
    sram_fault_pkg::watch = 1'b1;

    if (test_name != "resets" && test_name != "tables") begin
      spi_read(REG_CONFIG, value);
      queue_depth = int'(value[4:0]);
      check(queue_depth >= 8 && queue_depth <= 24, $sformatf("CONFIG gives a queue depth of %0d", queue_depth));
      if (queue_depth < 8)
        queue_depth = 8;
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "phases": run_phases();
      "resets": run_resets();
      "edges": run_edges();
      "limits": run_limits();
      "underrun": run_underrun();
      "prefetch": run_prefetch();
      "tables": run_tables();
      "mbist": run_mbist();
      "long_offsets": run_long_offsets();
      "random": run_random();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    // No SRAM access may meet a change of A_BIST_EN
    check(sram_fault_pkg::rule_violations == 0, $sformatf("%0d SRAM accesses next to an A_BIST_EN change, first at %s",
                                                          sram_fault_pkg::rule_violations, sram_fault_pkg::first_violation));

    // No memory test write may read, so that the SRAM output keeps the last read
    check(sram_fault_pkg::write_reads == 0, $sformatf("%0d memory test writes with A_BIST_REN high, first at %s",
                                                      sram_fault_pkg::write_reads, sram_fault_pkg::first_write_read));

    $display("SUMMARY test=%s checks=%0d errors=%0d frames=%0d tclk=%0d", test_name, checks, errors, frames, tclk_count);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(watchdog_ns);
    $display("%12.3f ns  ERROR watchdog: the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
