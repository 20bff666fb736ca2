// Kostanay-TEP top-level testbench: plays one run of tb/vectors against tep_top
`timescale 1ns/1ps

module tep_tb;

  // Command codes of the vector files
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_STREAM = 8'h03;
  localparam int OP_IDLE = 8'h04;
  localparam int OP_DRAIN = 8'h05;
  localparam int OP_TRANS = 8'h06;
  localparam int OP_TEST_RESET = 8'h07;
  localparam int OP_MAIN_RESET = 8'h08;
  localparam int OP_AHB_RESET = 8'h09;
  localparam int OP_WR_HRST = 8'h0A;
  localparam int OP_WR_RST = 8'h0B;
  localparam int OP_WR_BOTH = 8'h0C;
  localparam int OP_RST_ACCESS = 8'h0D;
  localparam int OP_MARK = 8'h0E;
  localparam int OP_FIGURES = 8'h0F;
  localparam int OP_BACKGROUND = 8'h10;
  localparam int OP_BRANCH = 8'h20;
  localparam int OP_JUMP = 8'h21;
  localparam int OP_RD_RST = 8'h22;
  localparam int OP_BOTH_RELEASE = 8'h23;
  localparam int OP_TIMED = 8'h40;
  localparam int OP_END = 8'hFF;

  localparam int CMD_MAX = 8192;
  localparam int STIM_MAX = 65536;
  localparam int FRAME_MAX = 65536;
  localparam int WORD_MAX = 16384;

  localparam int FRAME_LATENCY = 14;
  localparam int BRIDGE_CYCLES = 64;
  localparam int MAX_WAIT_STATES = 17;
  localparam real HCLK_PERIOD = 25.0;
  localparam real RESET_NS = 100.0;

  // Inputs change this long after the rising edge, so no flop can see them at that edge
  localparam real DRIVE_DELAY = 0.2;

  // Plusargs
  string test_name;
  string vector_folder;
  int seed;
  real clk_period;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Design ports
  logic [103:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [111:0] prim_data;
  logic prim_valid;
  logic ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic ahb_ready;
  logic [31:0] ahb_wdata = '0;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic trg_accept = 1'b0;
  logic ro_ready = 1'b1;
  logic [63:0] ro_data;
  logic ro_valid;
  logic [127:0] pt_in = '0;
  logic [127:0] pt_out;
  logic [10:0] scan_out;
  logic test_mode = 1'b0;

  // A second slave on the bus, to put wait states ahead of our transfers
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_ready = other_phase ? other_ready : ahb_readyout;

  tep_top dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .prim_data    (prim_data),
    .prim_valid   (prim_valid),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .trg_accept   (trg_accept),
    .ro_ready     (ro_ready),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (11'd0),
    .scan_out     (scan_out)
  );

  // Vectors
  logic [191:0] cmd_mem [CMD_MAX];
  logic [108:0] stim_mem [STIM_MAX];
  logic [111:0] frame_mem [FRAME_MAX];
  logic [67:0] word_mem [WORD_MAX];

  // Errors
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("%t ERROR [%s] %s", $realtime, test_name, text);
  endfunction

  // Clock generation
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("vectors=%s", vector_folder))
      vector_folder = "tb/vectors";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.2727;
    if (clk_period < 1.0 || clk_period > 100.0) begin
      $display("ERROR bad +period_ns");
      clk_period = 7.2727;
    end
    void'($urandom(seed));
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
      end
      begin
        // Random phase of hclk against clk, different for every seed
        #(($urandom % 25000) / 1000.0);
        forever begin
          #(HCLK_PERIOD / 2.0) hclk = ~hclk;
        end
      end
    join_none
  end

  // Cycle count and stream state (all changed on clk rising edges)
  int cycle = 0;
  realtime clk_rise_time = 0;
  int stream_remaining = 0;
  int stream_index = 0;
  int stream_start_cycle = 0;
  int stim_pointer = 0;
  int frame_pointer = 0;
  int last_valid_cycle = -1;
  int reset_ignore_until = -1;

  // Held samples. A stream cycle marked so is repeated until its timed write releases it, and the
  // repeats are not counted as stream cycles.
  bit hold_active = 1'b0;
  int hold_index = -1;
  int hold_release = -1;
  int holds_done = 0;
  int hold_cycles = 0;
  int counted_cycles = 0;

  // Landing of timed writes, in clk cycles from the hclk edge that starts them to the first sample
  // that carries the new LANE_EN, learnt from the first event after the calibration write
  int landing_offset = -1;
  int calibration_cycle = -1;

  // Marked accepts: their cycle and the cycles outside counted stream cycles up to then, for TIME
  typedef struct {
    int at;
    int uncounted;
  } accept_mark_t;

  accept_mark_t accept_marks[$];

  // Streams whose run starts while samples stay valid: POSITION is checked only for its steps
  bit stream_position_free = 1'b0;
  int free_fill_length = 1;
  int free_position_last = -1;
  bit free_position_started = 1'b0;
  int first_valid_index = -1;

  // Which value a write cut by hresetn left in a live register: 1 new, 0 old
  bit branch_outcome = 1'b1;
  int live_cuts_new = 0;
  int live_cuts_old = 0;
  int reset_reads_okay = 0;
  int reset_reads_error = 0;
  int both_release_okay = 0;
  int both_release_error = 0;

  typedef struct {
    int due;
    logic [111:0] data;
    bit optional;
    bit position_free;
    int evaluated_cycle;
  } frame_entry_t;

  frame_entry_t frame_queue[$];

  // Scheduled main resets inside a stream
  typedef struct {
    int at;
    real length_ns;
    int marker;
  } stream_reset_t;

  stream_reset_t stream_resets[$];

  // Readout sink state
  int word_index = 0;
  int word_marker_pending = -1;
  int word_marker_cycle = 0;
  int reset_marker = 0;
  bit have_offset = 1'b0;
  logic [31:0] time_offset;
  logic [63:0] header_word;
  logic [63:0] header_expect;
  int words_total = 0;
  int frames_total = 0;
  bit ro_held = 1'b0;
  logic [63:0] ro_held_data;
  int ro_grace_until = 0;

  // Figures
  int figure_start_index = -1;
  int figure_end_index = -1;
  int figure_start = -1;
  int figure_end = -2;
  int figure_frames = 0;
  int figure_latency = -1;
  int figure_latency_other = 0;
  bit figures_wanted = 1'b0;
  int passthrough_measured = -1;

  realtime rst_rise_time = 0;
  realtime rst_fall_time = 0;

  function automatic void set_rst_n(input logic value);
    rst_n = value;
    if (value)
      rst_rise_time = $realtime;
    else
      rst_fall_time = $realtime;
  endfunction

  // Main reset with a random phase inside the current clk cycle
  task automatic pulse_rst_n(input real length_ns, input real phase_ns, input int marker);
    #(phase_ns);
    set_rst_n(1'b0);
    note_main_reset(marker);
    #(length_ns);
    set_rst_n(1'b1);
  endtask

  // Frames in flight die with the reset, and words not yet taken are lost
  function automatic void note_main_reset(input int marker);
    int assert_cycle;
    frame_entry_t kept[$];
    assert_cycle = cycle;
    foreach (frame_queue[i]) begin
      if (frame_queue[i].due < assert_cycle)
        kept.push_back(frame_queue[i]);
      else if (frame_queue[i].due <= assert_cycle + 1) begin
        frame_entry_t entry;
        entry = frame_queue[i];
        entry.optional = 1'b1;
        kept.push_back(entry);
      end
    end
    frame_queue = kept;
    word_marker_pending = marker;
    word_marker_cycle = assert_cycle + 2;
    ro_grace_until = assert_cycle + 2;
    have_offset = 1'b0;
    last_valid_cycle = -1;
  endfunction

  // Stimulus, just after every clk rising edge
  always @(posedge clk) begin
    logic [108:0] stim;
    bit repeat_hold;
    cycle = cycle + 1;
    clk_rise_time = $realtime;
    #(DRIVE_DELAY);
    pt_in <= {$urandom, $urandom, $urandom, $urandom};
    if (stream_remaining > 0) begin
      if (stream_resets.size() > 0 && stream_resets[0].at == stream_index) begin
        real phase;
        phase = ($urandom % 1000) * clk_period / 1000.0;
        reset_ignore_until = cycle + $rtoi(stream_resets[0].length_ns / clk_period) + 8;
        begin
          automatic stream_reset_t item = stream_resets.pop_front();
          reset_marker = item.marker;
          fork
            pulse_rst_n(item.length_ns, phase, item.marker);
          join_none
        end
      end
      repeat_hold = hold_active && (hold_release < 0 || int'(cycle) <= hold_release);
      if (repeat_hold) begin
        stim = stim_mem[stim_pointer - 1];
        hold_cycles++;
      end else begin
        hold_active = 1'b0;
        stim = stim_mem[stim_pointer];
        stim_pointer++;
      end
      smp_data <= stim[103:0];
      smp_valid <= stim[104];
      trg_accept <= stim[106];
      ro_ready <= stim[107];
      if (stim[104] && int'(cycle) >= reset_ignore_until && rst_n) begin
        frame_entry_t entry;
        entry.due = cycle + FRAME_LATENCY;
        entry.data = frame_mem[repeat_hold ? frame_pointer - 1 : frame_pointer];
        entry.optional = 1'b0;
        // The first frame reports a sample from before the stream, whose position is known
        entry.position_free = stream_position_free && first_valid_index >= 0;
        if (first_valid_index < 0)
          first_valid_index = stream_index;
        entry.evaluated_cycle = last_valid_cycle;
        frame_queue.push_back(entry);
        if (!repeat_hold)
          frame_pointer++;
        last_valid_cycle = cycle;
      end
      // A repeat of a held sample is not a stream cycle
      if (!repeat_hold) begin
        if (stim[108])
          accept_marks.push_back('{at: cycle, uncounted: cycle - counted_cycles});
        if (stim[105]) begin
          hold_active = 1'b1;
          hold_index = stream_index;
          hold_release = -1;
        end
        if (figures_wanted && stream_index == figure_start_index) begin
          figure_start = cycle + FRAME_LATENCY;
          figure_end = 32'h7FFF_FFFF;
        end
        if (figures_wanted && stream_index == figure_end_index) begin
          figure_end = cycle + FRAME_LATENCY;
          figures_wanted = 1'b0;
        end
        counted_cycles++;
        stream_index++;
        stream_remaining--;
      end
    end else begin
      smp_data <= '0;
      smp_valid <= 1'b0;
      trg_accept <= 1'b0;
      ro_ready <= 1'b1;
    end
  end

  // Pass-through: pt_out must be pt_in of two cycles before
  logic [127:0] pt_history [5];
  int pt_cycles = 0;

  always @(negedge clk) begin
    int found;
    for (int d = 4; d > 0; d--)
      pt_history[d] = pt_history[d - 1];
    pt_history[0] = pt_in;
    pt_cycles++;
    if (pt_cycles > 6) begin
      found = -1;
      for (int d = 0; d < 5; d++)
        if (found < 0 && pt_out == pt_history[d])
          found = d;
      if (passthrough_measured < 0)
        passthrough_measured = found;
      if (found != 2)
        fail($sformatf("pass-through: pt_out matches pt_in of %0d cycles before, not 2", found));
    end
  end

  // While RUN is not yet applied the position holds at 0, and from the run start it steps by
  // one in every frame
  function automatic void check_free_position(input logic [7:0] position);
    if (verbose)
      $display("%t frame POSITION %0d", $realtime, position);
    if (free_position_last >= 0) begin
      if (int'(position) == (free_position_last + 1) % free_fill_length)
        free_position_started = 1'b1;
      else if (!(position == 0 && free_position_last == 0 && !free_position_started))
        fail($sformatf("frame in cycle %0d: POSITION %0d after %0d with FILL_LENGTH %0d", cycle, position,
                       free_position_last, free_fill_length));
    end
    free_position_last = int'(position);
  endfunction

  // Frame checker
  always @(negedge clk) begin
    while (frame_queue.size() > 0 && frame_queue[0].due < cycle) begin
      if (!frame_queue[0].optional)
        fail($sformatf("missing frame due in cycle %0d (expected %028h)", frame_queue[0].due, frame_queue[0].data));
      void'(frame_queue.pop_front());
    end
    if (prim_valid === 1'b1) begin
      if (frame_queue.size() > 0 && frame_queue[0].due == cycle) begin
        if (prim_data[103:0] !== frame_queue[0].data[103:0]
            || (!frame_queue[0].position_free && prim_data[111:104] !== frame_queue[0].data[111:104]))
          fail($sformatf("frame in cycle %0d: got %028h expected %028h", cycle, prim_data, frame_queue[0].data));
        else begin
          if (frame_queue[0].position_free)
            check_free_position(prim_data[111:104]);
          if (prim_data[103:100] != 0 && frame_queue[0].evaluated_cycle >= 0) begin
            if (cycle >= figure_start && cycle <= figure_end) begin
              if (figure_latency < 0)
                figure_latency = cycle - frame_queue[0].evaluated_cycle;
              else if (figure_latency != int'(cycle) - frame_queue[0].evaluated_cycle)
                figure_latency_other++;
            end
          end
        end
        void'(frame_queue.pop_front());
      end else
        fail($sformatf("unexpected frame in cycle %0d: %028h", cycle, prim_data));
      if (cycle >= figure_start && cycle <= figure_end)
        figure_frames++;
    end else if (prim_valid !== 1'b0) begin
      fail($sformatf("prim_valid unknown in cycle %0d", cycle));
    end else if (frame_queue.size() > 0 && frame_queue[0].due == cycle) begin
      if (!frame_queue[0].optional)
        fail($sformatf("missing frame in cycle %0d (expected %028h)", cycle, frame_queue[0].data));
      void'(frame_queue.pop_front());
    end
  end

  // Readout sink
  int rate_first = -1;
  int rate_last = -1;
  int rate_words = 0;
  bit rate_on = 1'b0;

  function automatic void check_word(input logic [63:0] word);
    logic [67:0] expected;
    logic [3:0] kind;
    logic [31:0] got_time;
    logic [31:0] want_time;
    expected = word_mem[word_index];
    kind = expected[67:64];
    if (kind[0]) begin
      if (word[63:16] !== expected[63:16])
        fail($sformatf("readout word %0d (header): got %016h expected %016h", word_index, word, expected[63:0]));
      header_word = word;
      header_expect = expected[63:0];
      if (kind[2])
        have_offset = 1'b0;
    end else if (kind[1]) begin
      if (word[47:0] !== expected[47:0])
        fail($sformatf("readout word %0d (header): got %016h expected %016h", word_index, word, expected[63:0]));
      got_time = {header_word[15:0], word[63:48]};
      want_time = {header_expect[15:0], expected[63:48]};
      // The TIME of a marked event also counts the held and idle cycles before its accept
      if (kind[3]) begin
        if (accept_marks.size() == 0)
          fail($sformatf("readout word %0d: event header without a marked accept", word_index));
        else begin
          accept_mark_t mark;
          mark = accept_marks.pop_front();
          if (calibration_cycle >= 0 && landing_offset < 0)
            calibrate(mark.at - int'(got_time));
          got_time = got_time - mark.uncounted;
        end
      end
      if (!have_offset) begin
        time_offset = got_time - want_time;
        have_offset = 1'b1;
        if (!kind[3] && time_offset > 32'd4000)
          fail($sformatf("readout word %0d: TIME %0d is %0d cycles from the run start the bench sees",
                         word_index, got_time, $signed(time_offset)));
      end else if (got_time - want_time != time_offset)
        fail($sformatf("readout word %0d: TIME difference %0d, expected %0d", word_index,
                       $signed(got_time - want_time), $signed(time_offset)));
    end else if (word !== expected[63:0])
      fail($sformatf("readout word %0d: got %016h expected %016h", word_index, word, expected[63:0]));
    word_index++;
  endfunction

  always @(negedge clk) begin
    if (word_marker_pending >= 0 && int'(cycle) >= word_marker_cycle) begin
      if (word_index > word_marker_pending)
        fail($sformatf("readout gave %0d words before a reset, only %0d were written", word_index, word_marker_pending));
      word_index = word_marker_pending;
      word_marker_pending = -1;
    end
    if (ro_valid !== 1'b0 && ro_valid !== 1'b1)
      fail($sformatf("ro_valid unknown in cycle %0d", cycle));
    if (ro_held && int'(cycle) > ro_grace_until && rst_n) begin
      if (ro_valid !== 1'b1)
        fail($sformatf("ro_valid fell in cycle %0d before the word was taken", cycle));
      else if (ro_data !== ro_held_data)
        fail($sformatf("ro_data changed in cycle %0d before the word was taken", cycle));
    end
    ro_held = 1'b0;
    if (ro_valid === 1'b1) begin
      if (ro_ready) begin
        if (word_index >= words_total)
          fail($sformatf("unexpected readout word %016h in cycle %0d", ro_data, cycle));
        else
          check_word(ro_data);
        if (rate_on) begin
          if (rate_first < 0)
            rate_first = cycle;
          rate_last = cycle;
          rate_words++;
        end
      end else begin
        ro_held = 1'b1;
        ro_held_data = ro_data;
      end
    end
  end

  // The run started in the cycle in which RUN rose, and the samples from the next cycle on carry
  // the LANE_EN of the same write
  function automatic void calibrate(input int run_start);
    if (run_start <= calibration_cycle || run_start > calibration_cycle + BRIDGE_CYCLES) begin
      fail($sformatf("calibration write started in cycle %0d, run start %0d", calibration_cycle, run_start));
      return;
    end
    landing_offset = run_start + 1 - calibration_cycle;
    $display("timed writes land %0d cycles after their hclk edge", landing_offset);
  endfunction

  // AHB-Lite master: single transfers
  typedef struct {
    bit error;
    bit aborted;
    logic [31:0] rdata;
    int waits;
    int start_cycle;
    int end_cycle;
    realtime start_time;
  } ahb_result_t;

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  function automatic void ahb_idle_bus();
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
  endfunction

  // Drives one transfer. With at_edge the address phase starts on the current hclk
  // edge, else on the next one.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input bit selected, input int other_wait,
                              input bit at_edge, output ahb_result_t result);
    int guard;
    bit first_error;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.rdata = '0;
    result.waits = 0;
    if (!at_edge)
      hclk_step();

    // Another slave's transfer ahead, holding HREADY low
    if (other_wait > 0) begin
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b10;
      ahb_addr <= 16'hBEE0;
      ahb_write <= 1'b1;
      hclk_step();
      other_phase <= 1'b1;
      other_ready <= (other_wait <= 1);
      ahb_wdata <= $urandom;
    end

    // Address phase
    result.start_cycle = cycle;
    result.start_time = $realtime;
    ahb_sel <= selected;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= write;
    ahb_size <= size;
    for (int k = 1; k < other_wait; k++) begin
      hclk_step();
      if (k == other_wait - 1)
        other_ready <= 1'b1;
    end
    guard = 0;
    do begin
      @(negedge hclk);
      guard++;
      if (!hresetn) begin
        result.aborted = 1'b1;
        ahb_idle_bus();
        other_phase <= 1'b0;
        return;
      end
    end while (ahb_ready !== 1'b1 && guard < 200);
    hclk_step();
    other_phase <= !selected;
    other_ready <= 1'b1;
    ahb_idle_bus();
    if (write)
      ahb_wdata <= wdata;
    if (!selected) begin
      hclk_step();
      other_phase <= 1'b0;
      result.end_cycle = cycle;
      return;
    end

    // Data phase
    first_error = 1'b0;
    guard = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        result.aborted = 1'b1;
        return;
      end
      if (ahb_readyout === 1'b1) begin
        if (ahb_resp === 1'b1 && !first_error)
          fail($sformatf("AHB %s 0x%04h: ERROR without its first cycle", write ? "write" : "read", address));
        result.error = ahb_resp;
        result.rdata = ahb_rdata;
        break;
      end
      if (ahb_readyout !== 1'b0)
        fail($sformatf("ahb_readyout unknown in the data phase of 0x%04h", address));
      if (ahb_resp === 1'b1)
        first_error = 1'b1;
      else if (first_error)
        fail($sformatf("AHB 0x%04h: ERROR response not followed by its second cycle", address));
      else
        result.waits++;
      guard++;
      if (guard > 400) begin
        fail($sformatf("AHB %s 0x%04h did not complete", write ? "write" : "read", address));
        result.aborted = 1'b1;
        return;
      end
    end
    hclk_step();
    result.end_cycle = cycle;
    if (verbose)
      $display("%t AHB %s 0x%04h size %0d data %08h: %s after %0d waits, rdata %08h", $realtime, write ? "write" : "read",
               address, size, wdata, result.error ? "ERROR" : "OKAY", result.waits, result.rdata);
  endtask

  // Transfer with IDLE or BUSY in its address phase: zero-wait OKAY
  task automatic ahb_idle_transfer(input bit busy);
    hclk_step();
    ahb_sel <= 1'b1;
    ahb_trans <= busy ? 2'b01 : 2'b00;
    ahb_addr <= 16'h0004;
    ahb_write <= 1'b1;
    ahb_size <= 3'd2;
    hclk_step();
    ahb_idle_bus();
    @(negedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("%s transfer: readyout %b resp %b, expected a zero-wait OKAY", busy ? "BUSY" : "IDLE",
                     ahb_readyout, ahb_resp));
  endtask

  // Checks a transfer result against a command record
  function automatic void check_access(input logic [191:0] record, input ahb_result_t result, input string where);
    logic [7:0] flags;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    bit is_read;
    flags = record[15:8];
    address = record[31:16];
    data = record[63:32];
    expect_value = record[95:64];
    mask = record[127:96];
    is_read = record[3:0] == OP_READ;
    if (result.aborted) begin
      fail($sformatf("%s 0x%04h was cut off", where, address));
      return;
    end
    if (!flags[1] && result.error != flags[0])
      fail($sformatf("%s 0x%04h: response %s, expected %s", where, address, result.error ? "ERROR" : "OKAY",
                     flags[0] ? "ERROR" : "OKAY"));
    if (flags[3] && result.waits != 0)
      fail($sformatf("%s 0x%04h: %0d wait states, expected none", where, address, result.waits));
    if (result.waits > MAX_WAIT_STATES)
      fail($sformatf("%s 0x%04h: %0d wait states", where, address, result.waits));
    if (is_read && !result.error) begin
      if (flags[2]) begin
        if ((result.rdata & mask) < expect_value || (result.rdata & mask) > data)
          fail($sformatf("%s 0x%04h: read %08h, field outside %08h to %08h", where, address, result.rdata & mask,
                         expect_value, data));
      end else if (flags[7]) begin
        if ((result.rdata & mask) != (expect_value & mask) && (result.rdata & mask) != (data & mask))
          fail($sformatf("%s 0x%04h: read %08h, expected %08h or %08h", where, address, result.rdata, expect_value,
                         data));
      end else if ((result.rdata & mask) != (expect_value & mask))
        fail($sformatf("%s 0x%04h: read %08h, expected %08h (mask %08h)", where, address, result.rdata,
                       expect_value, mask));
    end
  endfunction

  task automatic ahb_record(input logic [191:0] record, input string where, input bit at_edge,
                            output ahb_result_t result);
    logic [7:0] op;
    logic [7:0] flags;
    op = record[7:0];
    flags = record[15:8];
    ahb_transfer((op & 8'h0F) == OP_WRITE, record[31:16], flags[6:4], record[63:32],
                 !((op & 8'h0F) == OP_WRITE && flags[2]), int'(record[159:128]), at_edge, result);
    check_access(record, result, where);
  endtask

  // Simple accesses used by the composite steps
  task automatic ahb_write_word(input logic [15:0] address, input logic [31:0] data, input bit at_edge,
                                output ahb_result_t result);
    ahb_transfer(1'b1, address, 3'd2, data, 1'b1, 0, at_edge, result);
  endtask

  task automatic ahb_read_word(input logic [15:0] address, input bit at_edge, output ahb_result_t result);
    ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b1, 0, at_edge, result);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string where);
    ahb_result_t result;
    ahb_read_word(address, 1'b0, result);
    if (result.aborted || result.error)
      fail($sformatf("%s: read of 0x%04h failed", where, address));
    else if ((result.rdata & mask) != (value & mask))
      fail($sformatf("%s: 0x%04h reads %08h, expected %08h", where, address, result.rdata, value));
  endtask

  // hresetn for a number of hclk cycles, asserted and released on edges
  task automatic pulse_hresetn(input int cycles);
    hresetn <= 1'b0;
    ahb_idle_bus();
    other_phase <= 1'b0;
    repeat (cycles) hclk_step();
    hresetn <= 1'b1;
  endtask

  // Composite: a write cut by hresetn k hclk cycles after its address phase. The
  // target then holds the old or the new value. A read in the first cycle after the
  // release checks it, and the old value is written back. With flag 0 set the first
  // transfer is that write instead. With flag 4 (a live register) hresetn asserts at a
  // random point of the hclk cycle, nothing is written back, and the value found picks
  // the branch of the vectors that follows.
  task automatic write_with_hresetn(input logic [191:0] record);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] mask;
    int k;
    ahb_result_t write_result;
    ahb_result_t read_result;
    bit done;
    bit live;
    address = record[31:16];
    new_value = record[63:32];
    old_value = record[95:64];
    mask = record[127:96];
    k = int'(record[159:128]);
    live = record[12];
    done = 1'b0;
    hclk_step();
    fork
      begin
        ahb_write_word(address, new_value, 1'b1, write_result);
        done = 1'b1;
      end
    join_none
    repeat (k + 1) hclk_step();
    if (live) begin
      // Asserted anywhere in the cycle, so still released after at least 100 ns
      #(($urandom % 24000) / 1000.0);
      pulse_hresetn(5);
    end else
      pulse_hresetn(4);
    wait (done);
    if (record[8]) begin
      // Write first: the old value goes back in the first cycle after the release
      ahb_write_word(address, old_value, 1'b1, write_result);
      if (write_result.error || write_result.aborted)
        fail($sformatf("hresetn step %0d: write in the first cycle after the release failed", k));
      expect_read(address, old_value, mask, $sformatf("hresetn step %0d", k));
      return;
    end
    ahb_read_word(address, 1'b1, read_result);
    if (read_result.aborted || read_result.error)
      fail($sformatf("hresetn step %0d: read of 0x%04h in the first cycle after the release failed", k, address));
    else if (done && !write_result.aborted && !write_result.error) begin
      if ((read_result.rdata & mask) != (new_value & mask))
        fail($sformatf("hresetn step %0d: completed write left %08h, expected %08h", k, read_result.rdata, new_value));
    end else if ((read_result.rdata & mask) != (new_value & mask) && (read_result.rdata & mask) != (old_value & mask))
      fail($sformatf("hresetn step %0d: 0x%04h holds %08h, neither old %08h nor new %08h", k, address,
                     read_result.rdata, old_value, new_value));
    if (live) begin
      branch_outcome = (read_result.rdata & mask) == (new_value & mask);
      if (branch_outcome)
        live_cuts_new++;
      else
        live_cuts_old++;
      if (verbose)
        $display("%t hresetn step %0d on 0x%04h left the %s value", $realtime, k, address,
                 branch_outcome ? "new" : "old");
      return;
    end
    ahb_write_word(address, old_value, 1'b0, write_result);
    if (write_result.error || write_result.aborted)
      fail($sformatf("hresetn step %0d: restoring write failed", k));
    expect_read(address, old_value, mask, $sformatf("hresetn step %0d", k));
  endtask

  // Composite: a write with rst_n (and hresetn with both) asserted k clk cycles after
  // its address phase. Afterwards the register holds its reset value.
  task automatic write_with_rst_n(input logic [191:0] record, input bit both);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    int k;
    ahb_result_t write_result;
    real phase;
    bit done;
    address = record[31:16];
    new_value = record[63:32];
    reset_value = record[95:64];
    k = int'(record[159:128]);
    done = 1'b0;
    hclk_step();
    fork
      begin
        ahb_write_word(address, new_value, 1'b1, write_result);
        done = 1'b1;
      end
    join_none
    repeat (k) @(posedge clk);
    phase = ($urandom % 1000) * clk_period / 1000.0;
    #(phase);
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    if (both) begin
      hclk_step();
      pulse_hresetn(4);
    end
    wait (done);
    if (rst_n == 1'b0) begin
      realtime left;
      left = RESET_NS - ($realtime - rst_fall_time);
      if (left > 0)
        #(left);
    end
    set_rst_n(1'b1);
    if (!both && write_result.aborted)
      fail($sformatf("rst_n step %0d: the write was cut off", k));
    wait_main_seen();
    expect_read(address, reset_value, record[127:96], $sformatf("rst_n step %0d (%s)", k, both ? "both" : "alone"));
  endtask

  // Composite: a read with rst_n asserted k clk cycles after its address phase. OKAY must
  // carry the value from before the reset, and the register then holds its reset value.
  task automatic read_with_rst_n(input logic [191:0] record);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    int k;
    ahb_result_t read_result;
    real phase;
    bit done;
    address = record[31:16];
    value = record[63:32];
    reset_value = record[95:64];
    k = int'(record[159:128]);
    done = 1'b0;
    hclk_step();
    fork
      begin
        ahb_read_word(address, 1'b1, read_result);
        done = 1'b1;
      end
    join_none
    repeat (k) @(posedge clk);
    phase = ($urandom % 1000) * clk_period / 1000.0;
    #(phase);
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    wait (done);
    if ($realtime - rst_fall_time < RESET_NS)
      #(RESET_NS - ($realtime - rst_fall_time));
    set_rst_n(1'b1);
    if (read_result.aborted)
      fail($sformatf("rst_n read step %0d: the read was cut off", k));
    else if (read_result.error)
      reset_reads_error++;
    else begin
      reset_reads_okay++;
      if (read_result.rdata != value)
        fail($sformatf("rst_n read step %0d: OKAY with %08h from 0x%04h, which held %08h before the reset", k,
                       read_result.rdata, address, value));
    end
    wait_main_seen();
    expect_read(address, reset_value, 32'hFFFF_FFFF, $sformatf("rst_n read step %0d", k));
  endtask

  // Composite: rst_n and hresetn asserted together and released offset ns apart (rst_n
  // first when negative), with a write in the first hclk cycle after hresetn rises. ERROR
  // must leave the reset value and OKAY the new one.
  task automatic both_release_write(input logic [191:0] record);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    real offset;
    ahb_result_t write_result;
    address = record[31:16];
    new_value = record[63:32];
    reset_value = record[95:64];
    offset = $signed(record[159:128]) / 1000.0;
    hclk_step();
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    hresetn <= 1'b0;
    ahb_idle_bus();
    other_phase <= 1'b0;
    repeat (5) hclk_step();
    fork
      begin
        #(HCLK_PERIOD - DRIVE_DELAY + offset);
        set_rst_n(1'b1);
      end
      begin
        hclk_step();
        hresetn <= 1'b1;
        ahb_write_word(address, new_value, 1'b1, write_result);
      end
    join
    if (write_result.aborted)
      fail($sformatf("write after both resets (offset %0.1f ns) was cut off", offset));
    if (write_result.error)
      both_release_error++;
    else
      both_release_okay++;
    wait_main_seen();
    expect_read(address, write_result.error ? reset_value : new_value, 32'hFFFF_FFFF,
                $sformatf("write after both resets (offset %0.1f ns, %s)", offset, write_result.error ? "ERROR" : "OKAY"));
  endtask

  // Waits until a transfer must complete normally: 4 hclk cycles after rst_n rose
  task automatic wait_main_seen();
    while ($realtime - rst_rise_time < 4.0 * HCLK_PERIOD + 1.0 || !rst_n)
      hclk_step();
  endtask

  // Composite: an access k hclk edges after rst_n rises. ERROR leaves no effect, and
  // from 4 hclk cycles after the rise every access must complete normally.
  task automatic access_after_reset(input logic [191:0] record);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    int k;
    ahb_result_t result;
    real phase;
    realtime start;
    address = record[31:16];
    new_value = record[63:32];
    reset_value = record[95:64];
    k = int'(record[159:128]);
    @(posedge clk);
    phase = ($urandom % 1000) * clk_period / 1000.0;
    #(phase);
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    #(RESET_NS);
    set_rst_n(1'b1);
    repeat (k + 1) hclk_step();
    start = $realtime;
    ahb_write_word(address, new_value, 1'b1, result);
    if (result.aborted)
      fail($sformatf("access %0d after rst_n: cut off", k));
    else if (result.error && start - rst_rise_time >= 4.0 * HCLK_PERIOD)
      fail($sformatf("access started %0.1f ns after rst_n rose ended in ERROR", start - rst_rise_time));
    wait_main_seen();
    expect_read(address, result.error ? reset_value : new_value, 32'hFFFF_FFFF,
                $sformatf("access %0d after rst_n (%s)", k, result.error ? "ERROR" : "OKAY"));
  endtask

  // Standalone main reset. A long one also checks the slave while the main domain is
  // in reset: ID answers at once, a main register gets ERROR without wait states.
  task automatic main_reset(input real length_ns);
    realtime fall;
    ahb_result_t result;
    @(posedge clk);
    #(($urandom % 1000) * clk_period / 1000.0);
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    fall = $realtime;
    test_mode = 1'b0;
    if (length_ns >= 250.0) begin
      while ($realtime - fall < 3.0 * HCLK_PERIOD + 1.0)
        hclk_step();
      ahb_read_word(16'h0000, 1'b1, result);
      if (result.error || result.waits != 0 || result.rdata != 32'h5445_5001)
        fail("ID read during main reset");
      ahb_read_word(16'h0004, 1'b0, result);
      if (!result.error || result.waits != 0)
        fail($sformatf("CTRL read during main reset: error %b after %0d wait states", result.error, result.waits));
    end
    if ($realtime - fall < length_ns)
      #(length_ns - ($realtime - fall));
    set_rst_n(1'b1);
    wait_main_seen();
  endtask

  // rst_n with test_mode at 1, which bypasses the reset synchronizer. The release comes a
  // quarter cycle after a clk edge, and the stream that follows puts its first sample in the
  // next cycle, which then already counts. Through the synchronizer it would be lost.
  task automatic test_mode_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    set_rst_n(1'b0);
    note_main_reset(reset_marker);
    #(RESET_NS);
    @(posedge clk);
    #(clk_period / 4.0);
    set_rst_n(1'b1);
  endtask

  // Timed writes start on an hclk edge chosen so that the request, which the bridge raises two
  // hclk edges later, falls mid-way between clk rising edges. Every timed write then reaches the
  // clk side on the same edge, in RTL and in netlists.
  task automatic timed_edge();
    real target;
    real delta;
    target = clk_period / 2.0 - 2.0 * HCLK_PERIOD;
    while (target < 0.0)
      target += clk_period;
    forever begin
      hclk_step();
      delta = $realtime - DRIVE_DELAY - clk_rise_time;
      if (delta > target - 0.25 && delta < target + 0.25)
        break;
    end
  endtask

  task automatic calibration_write(input logic [191:0] record);
    ahb_result_t result;
    timed_edge();
    calibration_cycle = cycle;
    landing_offset = -1;
    ahb_record(record, "calibration write", 1'b1, result);
  endtask

  // Releases the held sample so that the write's first sample comes offset cycles after it
  task automatic timed_write(input logic [191:0] record);
    int at;
    int offset;
    int waited;
    int landing;
    ahb_result_t result;
    at = int'(record[191:160]);
    offset = int'(record[159:128]);
    wait ((hold_active && hold_index == at) || stream_remaining == 0);
    if (!(hold_active && hold_index == at)) begin
      fail($sformatf("timed write 0x%04h: stream cycle %0d is not held", record[31:16], at));
      return;
    end
    waited = 0;
    while (landing_offset < 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (landing_offset < 0) begin
      fail("timed write before any calibration");
      hold_release = cycle;
      return;
    end
    timed_edge();
    landing = cycle + landing_offset;
    if (landing - offset < cycle) begin
      fail($sformatf("timed write 0x%04h lands %0d cycles after its start, the vectors need %0d", record[31:16],
                     landing_offset, offset));
      hold_release = cycle;
    end else
      hold_release = landing - offset;
    holds_done++;
    ahb_transfer(1'b1, record[31:16], 3'd2, record[63:32], 1'b1, 0, 1'b1, result);
    check_access(record, result, "timed write");
  endtask

  // Background accesses during a stream
  logic [191:0] background_queue[$];
  logic [191:0] background_active[$];
  int background_running = 0;

  task automatic run_background(input logic [191:0] record);
    ahb_result_t result;
    int at;
    int deadline;
    at = int'(record[191:160]);
    wait (stream_index >= at || stream_remaining == 0);
    deadline = stream_start_cycle + at + BRIDGE_CYCLES;
    if (record[7:0] == (OP_BACKGROUND | OP_TIMED | OP_WRITE)) begin
      timed_write(record);
      return;
    end
    case (record[3:0])
      OP_WRITE, OP_READ: begin
        ahb_record(record, "background access", 1'b0, result);
        if (!result.aborted && int'(result.end_cycle) > deadline && record[3:0] == OP_WRITE && !record[9])
          fail($sformatf("background write 0x%04h completed in cycle %0d, after the %0d the vectors allow",
                         record[31:16], result.end_cycle, deadline));
      end
      OP_WR_HRST: write_with_hresetn(record);
      default: fail($sformatf("unknown background command %02h", record[7:0]));
    endcase
  endtask

  // Background accesses run one after the other, each from its own stream cycle
  task automatic run_background_list();
    while (background_active.size() > 0) begin
      logic [191:0] record;
      record = background_active.pop_front();
      run_background(record);
    end
    background_running = 0;
  endtask

  // Command interpreter
  task automatic run_stream(input int count, input bit position_free, input int fill_length);
    @(negedge clk);
    stream_position_free = position_free;
    free_fill_length = fill_length;
    free_position_last = -1;
    free_position_started = 1'b0;
    first_valid_index = -1;
    stream_index = 0;
    stream_start_cycle = cycle + 1;
    stream_remaining = count;
    background_active.delete();
    foreach (background_queue[i]) begin
      if (background_queue[i][3:0] == OP_MAIN_RESET) begin
        stream_reset_t item;
        item.at = int'(background_queue[i][191:160]);
        item.length_ns = background_queue[i][63:32] / 1000.0;
        item.marker = int'(background_queue[i][95:64]);
        stream_resets.push_back(item);
      end else
        background_active.push_back(background_queue[i]);
    end
    background_queue.delete();
    if (background_active.size() > 0) begin
      background_running = 1;
      fork
        run_background_list();
      join_none
    end
    wait (stream_remaining == 0);
    @(negedge clk);
    wait (background_running == 0);
    if (position_free) begin
      repeat (FRAME_LATENCY + 2) @(negedge clk);
      stream_position_free = 1'b0;
      if (!free_position_started)
        fail("the fill position never advanced in a stream that stayed valid across the RUN write");
    end
  endtask

  // Skips one branch of the vectors: its commands, stream cycles, frames and readout words
  function automatic void skip_block(input logic [191:0] record, inout int pc);
    pc += int'(record[159:128]);
    stim_pointer += int'(record[63:32]);
    frame_pointer += int'(record[95:64]);
    word_index += int'(record[127:96]);
  endfunction

  task automatic drain(input logic [191:0] record);
    int target;
    int timeout;
    int waited;
    target = int'(record[95:64]);
    timeout = int'(record[159:128]);
    rate_on = record[8];
    rate_first = -1;
    rate_words = 0;
    waited = 0;
    while (word_index < target && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (word_index < target)
      fail($sformatf("readout stopped at word %0d of %0d", word_index, target));
    repeat (40) @(negedge clk);
    if (rate_on) begin
      if (rate_words > 1 && rate_last - rate_first > 2 * (rate_words - 1) + 4)
        fail($sformatf("readout gave %0d words in %0d cycles with ro_ready high", rate_words,
                       rate_last - rate_first + 1));
      $display("readout drain: %0d words in %0d cycles", rate_words, rate_last - rate_first + 1);
    end
    rate_on = 1'b0;
  endtask

  initial begin
    #1ms;
    #3ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [191:0] record;
    logic [7:0] op;
    int pc;
    ahb_result_t result;
    string base;

    // Let the plusargs settle, then load this run's vectors
    #0;
    base = {vector_folder, "/", test_name};
    $readmemh({base, ".cmd"}, cmd_mem);
    $readmemh({base, ".stim"}, stim_mem);
    $readmemh({base, ".frame"}, frame_mem);
    $readmemh({base, ".word"}, word_mem);
    pc = 0;
    while (pc < CMD_MAX && cmd_mem[pc][7:0] != OP_END)
      pc++;
    if (pc == CMD_MAX) begin
      fail($sformatf("no END command in %s.cmd", base));
      $display("BENCH FAIL");
      $finish;
    end
    words_total = int'(cmd_mem[pc][63:32]);
    frames_total = int'(cmd_mem[pc][95:64]);

    // Power-on resets. rst_n is pulsed twice: the main reset synchronizer may start
    // low, and only its falling output then reaches the flops on gated clocks, which
    // see no clock edge during a reset.
    #1;
    set_rst_n(1'b0);
    hresetn = 1'b0;
    #(RESET_NS + 37.0);
    set_rst_n(1'b1);
    #(RESET_NS);
    set_rst_n(1'b0);
    #(RESET_NS);
    set_rst_n(1'b1);
    repeat (5) hclk_step();
    hresetn <= 1'b1;
    wait_main_seen();

    pc = 0;
    forever begin
      record = cmd_mem[pc];
      op = record[7:0];
      pc++;
      if (op == OP_END)
        break;
      if (op & OP_BACKGROUND) begin
        background_queue.push_back(record);
        continue;
      end
      case (op)
        OP_WRITE, OP_READ: ahb_record(record, $sformatf("command %0d", pc - 1), 1'b0, result);
        OP_STREAM: run_stream(int'(record[159:128]), record[8], int'(record[95:64]));
        OP_IDLE: repeat (int'(record[159:128])) @(posedge clk);
        OP_DRAIN: drain(record);
        OP_TRANS: ahb_idle_transfer(record[8]);
        OP_TEST_RESET: begin
          reset_marker = int'(record[95:64]);
          test_mode_reset();
        end
        OP_MAIN_RESET: begin
          real length;
          reset_marker = int'(record[95:64]);
          length = record[63:32] / 1000.0;
          if (length == 0.0)
            length = RESET_NS + ($urandom % 300000) / 1000.0;
          main_reset(length);
        end
        OP_AHB_RESET: begin
          hclk_step();
          pulse_hresetn(int'(record[159:128]));
        end
        OP_WR_HRST: write_with_hresetn(record);
        OP_WR_RST: write_with_rst_n(record, 1'b0);
        OP_WR_BOTH: write_with_rst_n(record, 1'b1);
        OP_RST_ACCESS: access_after_reset(record);
        OP_RD_RST: read_with_rst_n(record);
        OP_BOTH_RELEASE: both_release_write(record);
        OP_TIMED | OP_WRITE: calibration_write(record);
        OP_BRANCH: begin
          if (!branch_outcome)
            skip_block(record, pc);
        end
        OP_JUMP: skip_block(record, pc);
        OP_MARK: reset_marker = int'(record[95:64]);
        OP_FIGURES: begin
          figure_start_index = int'(record[159:128]);
          figure_end_index = int'(record[63:32]);
          figures_wanted = 1'b1;
        end
        default: fail($sformatf("unknown command %02h at %0d", op, pc - 1));
      endcase
    end

    // Quiet end: nothing more may come out
    repeat (40) @(negedge clk);
    if (frame_queue.size() != 0)
      fail($sformatf("%0d frames never came", frame_queue.size()));
    if (word_index != words_total)
      fail($sformatf("readout ended at word %0d of %0d", word_index, words_total));
    if (frame_pointer != frames_total)
      fail($sformatf("%0d frames expected by the stream, %0d in the vectors", frame_pointer, frames_total));
    if (accept_marks.size() != 0)
      fail($sformatf("%0d marked accepts gave no event", accept_marks.size()));

    if (figure_end > 0) begin
      $display("FIGURE frames_per_cycle %0.3f", real'(figure_frames) / real'(figure_end - figure_start + 1));
      $display("FIGURE latency_cycles %0d", figure_latency);
      $display("FIGURE passthrough_cycles %0d", passthrough_measured);
      if (figure_latency_other != 0)
        fail($sformatf("%0d peaks were reported with another latency", figure_latency_other));
    end
    if (live_cuts_new + live_cuts_old > 0)
      $display("hresetn cuts of live registers: %0d left the new value, %0d the old", live_cuts_new, live_cuts_old);
    if (reset_reads_okay + reset_reads_error > 0)
      $display("reads cut by rst_n: %0d OKAY, %0d ERROR", reset_reads_okay, reset_reads_error);
    if (both_release_okay + both_release_error > 0)
      $display("writes after both resets: %0d OKAY, %0d ERROR", both_release_okay, both_release_error);
    if (holds_done > 0)
      $display("timed writes: %0d, with %0d held cycles", holds_done, hold_cycles);
    $display("run %s seed %0d: %0d clk cycles, %0d frames, %0d readout words, %0d errors", test_name, seed, cycle,
             frame_pointer, word_index, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
