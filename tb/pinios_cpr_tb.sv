// Self-checking top-level testbench of pinios_cpr against the reference model's vectors.
`timescale 1ns / 1ps

module pinios_cpr_tb;

  // LIMITS
  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = MAX_BEATS / 24;
  localparam int MAX_LINES = 64;
  localparam int MAX_ERRORS = 12;
  localparam int LATENCY_LIMIT = 384;
  localparam int WATCHDOG_CYCLES = 120000;

  // REGISTERS
  localparam logic [7:0] PILOT_A = 8'h00;
  localparam logic [7:0] PILOT_B = 8'h01;
  localparam logic [7:0] CONTROL = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] PHASE_LO = 8'h04;
  localparam logic [7:0] PHASE_HI = 8'h05;
  localparam logic [7:0] ID = 8'h06;
  localparam logic [7:0] APPLIED_A = 8'h08;
  localparam logic [7:0] APPLIED_B = 8'h09;
  localparam logic [7:0] APPLIED_CTRL = 8'h0A;
  localparam logic [23:0] DEFAULTS = 24'h0C3408;    // PILOT_A, PILOT_B, CONTROL

  // SENDER MODES
  localparam int EVERY = 0;      // offers every cycle
  localparam int POLITE = 1;     // skips the cycle that the rate rule would refuse
  localparam int PATTERN = 2;    // three in four, gap at a fixed phase after in_ready rises
  localparam int RANDOM = 3;
  localparam int BURST = 4;

  // CLOCKS
  real period_ns = 0.8889;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire in_ready;
  wire out_valid;
  wire [47:0] out_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  // Both resets fall before the first clock edge, so that the asynchronous assert sees an edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  pinios_cpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  int cycle = 0;                   // core clock edges since the start

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // CASE VECTORS
  logic [39:0] case_input [0:MAX_BEATS-1];
  logic [47:0] case_output [0:MAX_BEATS-1];
  logic [47:0] other_output [0:MAX_BEATS-1];   // the second case that a switch may lead to
  logic [39:0] other_input [0:MAX_BEATS-1];
  logic [39:0] case_config [0:MAX_LINES-1];
  logic [15:0] case_phase [0:MAX_BLOCKS-1];
  logic [31:0] case_counts [0:3];
  logic [7:0] case_flags [0:3];
  string case_name = "";
  int input_beats = 0;
  int output_beats = 0;
  int config_lines = 0;
  logic [7:0] model_flags = '0;

  task automatic require_file(input string name, input string file);
    string path;
    int handle;
    path = {"tests/cases/", name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing vector file ", path});
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file(name, "input.hex");
    require_file(name, "output.hex");
    require_file(name, "config.hex");
    require_file(name, "phase.hex");
    require_file(name, "counts.hex");
    require_file(name, "flags.hex");
    for (int i = 0; i < 4; i++) case_counts[i] = '0;
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "output.hex"}, case_output);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "phase.hex"}, case_phase);
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "flags.hex"}, case_flags);
    case_name = name;
    input_beats = case_counts[0];
    output_beats = case_counts[1];
    config_lines = case_counts[2];
    model_flags = case_flags[0];
    if (input_beats > MAX_BEATS || input_beats < 24 || config_lines < 1 || config_lines > MAX_LINES)
      fail($sformatf("case %s: counts out of range (%0d beats, %0d lines)", name, input_beats, config_lines));
    if (output_beats != (input_beats / 24 - 4) * 24)
      fail($sformatf("case %s: %0d output beats for %0d input beats", name, output_beats, input_beats));
    $display("case %s: %0d beats in, %0d out, %0d configuration lines, flags %02h", name, input_beats,
             output_beats, config_lines, model_flags);
  endtask

  // The second case must carry the same samples, so that its blocks can stand in for the first case's.
  task automatic load_other_case(input string name);
    string folder;
    logic [31:0] other_counts [0:3];
    folder = {"tests/cases/", name, "/"};
    require_file(name, "input.hex");
    require_file(name, "output.hex");
    require_file(name, "counts.hex");
    $readmemh({folder, "input.hex"}, other_input);
    $readmemh({folder, "output.hex"}, other_output);
    $readmemh({folder, "counts.hex"}, other_counts);
    if (other_counts[0] != input_beats || other_counts[1] != output_beats)
      fail($sformatf("case %s does not match %s in length", name, case_name));
    for (int i = 0; i < input_beats; i++)
      if (other_input[i] != case_input[i]) begin
        fail($sformatf("case %s has other samples than %s (beat %0d)", name, case_name, i));
        break;
      end
  endtask

  function automatic logic [23:0] config_word(input int line);
    return case_config[line][23:0];
  endfunction

  function automatic logic [7:0] config_control(input int line);
    return case_config[line][7:0];
  endfunction

  function automatic int config_block(input int line);
    return int'(case_config[line][39:24]);
  endfunction

  function automatic bit phase_known(input logic [15:0] value);
    for (int n = 0; n < output_beats / 24; n++)
      if (case_phase[n] == value) return 1'b1;
    return 1'b0;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the traffic of a seed the same in every simulator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CORE SIDE STATE
  bit armed = 1'b0;                // rst_n has been low at a sampling edge
  bit reset_low_before = 1'b0;
  int release_age = 0;             // sampling edges since rst_n rose
  int reset_request = 0;
  int reset_left = 8;
  bit offer_in_reset = 1'b0;

  bit send_enable = 1'b0;
  int send_limit = 0;
  int early_mode = EVERY;
  int late_mode = EVERY;
  int mode_switch_beat = MAX_BEATS;
  int pattern_gap = 0;
  int pattern_count = 0;
  int random_percent = 60;
  int burst_left = 0;
  bit burst_on = 1'b0;

  int accepted = 0;                // beats accepted since the last core reset
  int emitted = 0;                 // beats out since the last core reset
  int accept_cycle [0:MAX_BEATS-1];
  bit started = 1'b0;              // in_ready has risen since the last core reset
  logic [3:0] accept_history = '0;
  logic [3:0] out_history = '0;

  int latency_ref = -1;            // L, from the first beat that must leave at exactly L
  int latency_max = -1;
  int exact_until = 0;             // beats below this index leave at exactly L
  int out_limit = 0;               // beats that may leave before the next core reset
  bit compare_other = 1'b0;
  bit switched = 1'b0;
  int switch_block = -1;
  bit block_case = 1'b0;
  bit block_other = 1'b0;
  int change_block = 0;            // first block that may take a configuration changed in mid-traffic
  int checked_beats = 0;

  // OUTPUT CHECK
  task automatic check_output();
    int index;
    int block;
    int latency;
    bit same_case;
    bit same_other;
    index = emitted;
    block = index / 24;
    emitted++;
    if (index >= accepted) begin
      fail($sformatf("out_valid for beat %0d, of which only %0d were accepted", index, accepted));
      return;
    end
    if (index >= out_limit)
      fail($sformatf("beat %0d left, but only %0d beats may leave yet", index, out_limit));
    if (accepted < (block + 5) * 24)
      fail($sformatf("block %0d left before block %0d was accepted in full", block, block + 4));

    latency = cycle - 1 - accept_cycle[index];
    if (latency > latency_max) latency_max = latency;
    if (index < exact_until) begin
      if (latency_ref < 0) begin
        latency_ref = latency;
        $display("latency L = %0d cycles (beat %0d of %s)", latency, index, case_name);
        if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d is above %0d", latency, LATENCY_LIMIT));
      end else if (latency != latency_ref) begin
        fail($sformatf("beat %0d left after %0d cycles at full rate, L is %0d", index, latency, latency_ref));
      end
    end else if (latency_ref >= 0 && latency < latency_ref) begin
      fail($sformatf("beat %0d left after %0d cycles, below L = %0d", index, latency, latency_ref));
    end

    if (index >= output_beats) return;
    checked_beats++;
    same_case = out_data == case_output[index];
    if (!compare_other) begin
      if (!same_case)
        fail($sformatf("%s beat %0d (block %0d): out_data %012h, expected %012h", case_name, index, block,
                       out_data, case_output[index]));
      return;
    end

    // Each block must equal one case or the other, and the output switches once.
    same_other = out_data == other_output[index];
    if (index % 24 == 0) begin
      block_case = 1'b1;
      block_other = 1'b1;
    end
    block_case &= same_case;
    block_other &= same_other;
    if (index % 24 == 23) begin
      if (!block_case && !block_other)
        fail($sformatf("%s block %0d equals neither case", case_name, block));
      else if (switched && !block_other)
        fail($sformatf("%s block %0d went back after the switch at block %0d", case_name, block, switch_block));
      else if (!switched && !block_case) begin
        switched = 1'b1;
        switch_block = block;
        $display("output switched at block %0d", block);
      end
    end
  endtask

  // CORE SIDE
  always @(posedge clk) begin : core_side
    bit accept;
    bit offer;
    int index;
    int mode;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
    accept = in_valid && in_ready && rst_n;

    // Reset checks: no beat is accepted at an edge with rst_n low; out_valid falls one edge after rst_n
    if (!rst_n) begin
      if (in_ready) fail("in_ready high while rst_n is low");
      if (reset_low_before) begin
        if (out_valid) fail("out_valid high while rst_n is low");
      end
      reset_low_before = 1'b1;
      armed = 1'b1;
      release_age = 0;
      accepted = 0;
      emitted = 0;
      started = 1'b0;
      accept_history = '0;
      out_history = '0;
      switched = 1'b0;
      switch_block = -1;
    end else begin
      reset_low_before = 1'b0;
      if (release_age < 1000) release_age++;
      if (armed && release_age <= 2 && in_ready)
        fail($sformatf("in_ready high %0d edges after rst_n rose", release_age));
    end

    // Output stream
    if (rst_n && armed) begin
      if (out_valid) check_output();
      out_history = {out_history[2:0], out_valid};
      if (out_history == 4'b1111) fail("out_valid high four cycles in a row");
    end

    // Input stream
    if (rst_n && armed) begin
      if (started && in_ready != (accept_history[2:0] != 3'b111))
        fail($sformatf("in_ready %0b against the rate rule after acceptances %03b", in_ready, accept_history[2:0]));
      if (started) pattern_count++;
      if (in_ready && !started) begin
        started = 1'b1;
        pattern_count = 0;
      end
      if (accept) begin
        if (accepted < MAX_BEATS) accept_cycle[accepted] = cycle;
        accepted++;
      end
      accept_history = {accept_history[2:0], accept};
    end

    // Core reset driver
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left = reset_request;
      reset_request = 0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n <= 1'b1;
    end

    // Sender
    offer = 1'b0;
    index = accepted;
    if (reset_left > 0) begin
      offer = offer_in_reset && !rst_n;
      index = 0;
    end else if (send_enable && index < send_limit && index < input_beats) begin
      mode = index >= mode_switch_beat ? late_mode : early_mode;
      case (mode)
        EVERY: offer = 1'b1;
        POLITE: offer = accept_history[2:0] != 3'b111;
        PATTERN: offer = started && (pattern_count % 4 != pattern_gap);
        RANDOM: offer = next_random() % 100 < random_percent;
        default: begin
          if (burst_left == 0) begin
            burst_on = !burst_on;
            burst_left = burst_on ? 1 + next_random() % 48 : 1 + next_random() % 160;
          end
          burst_left--;
          offer = burst_on;
        end
      endcase
    end
    in_valid <= offer;
    in_data <= offer ? case_input[index] : {next_random(), next_random()} >> 24;
  end

  // RING SIDE
  logic [71:0] ring_received [$];   // length, then up to eight bytes, byte 0 lowest
  int ring_length = 0;
  logic [63:0] ring_bytes = '0;
  bit ring_low_before = 1'b0;

  always @(posedge ring_clk) begin : ring_side
    if (!ring_rst_n) begin
      if (ring_low_before && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
      ring_low_before = 1'b1;
    end else begin
      ring_low_before = 1'b0;
    end
    if (ring_out_valid) begin
      if (ring_length < 8) ring_bytes[8*ring_length +: 8] = ring_out_data;
      ring_length++;
    end else if (ring_length > 0) begin
      ring_received.push_back({8'(ring_length), ring_bytes});
      ring_length = 0;
      ring_bytes = '0;
    end
  end

  // Ring inputs change on the falling edge, so the node's registers never race the driver on the rising one.
  task automatic ring_send(input int length, input logic [63:0] bytes);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  task automatic ring_collect(output int length, output logic [63:0] bytes);
    logic [71:0] packet;
    for (int i = 0; i < 16 && ring_received.size() == 0; i++) @(posedge ring_clk);
    if (ring_received.size() == 0) begin
      length = 0;
      bytes = '0;
    end else begin
      packet = ring_received.pop_front();
      length = int'(packet[71:64]);
      bytes = packet[63:0];
    end
  endtask

  task automatic ring_exchange(input int length, input logic [63:0] bytes, output int back_length,
                               output logic [63:0] back_bytes);
    ring_received.delete();
    ring_send(length, bytes);
    ring_collect(back_length, back_bytes);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    int length;
    logic [63:0] bytes;
    ring_exchange(3, {40'h0, data, address, 8'h80}, length, bytes);
    if (length != 3 || bytes[23:0] != {data, address, 8'hC0})
      fail($sformatf("write %02h to %02h came back as %0d bytes %06h", data, address, length, bytes[23:0]));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    int length;
    logic [63:0] bytes;
    ring_exchange(3, {40'h0, 8'h5A, address, 8'h00}, length, bytes);
    if (length != 3 || bytes[15:0] != {address, 8'h40})
      fail($sformatf("read of %02h came back as %0d bytes %06h", address, length, bytes[23:0]));
    data = bytes[23:16];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value) fail($sformatf("register %02h reads %02h, expected %02h", address, data, value));
  endtask

  task automatic read_phase(output logic [15:0] phase);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(PHASE_LO, low);
    ring_read(PHASE_HI, high);
    phase = {high, low};
  endtask

  task automatic check_phase();
    logic [15:0] phase;
    read_phase(phase);
    if (!phase_known(phase)) fail($sformatf("PHASE reads %04h, no smoothed phase of %s", phase, case_name));
  endtask

  // The core reports its applied configuration a few ring cycles after it loads one.
  task automatic wait_applied(input logic [23:0] word);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(APPLIED_A, a);
      ring_read(APPLIED_B, b);
      ring_read(APPLIED_CTRL, c);
      if ({a, b, c} == {2'b00, word[21:16], 2'b00, word[13:8], 3'b000, word[4:0]}) return;
    end
    fail($sformatf("APPLIED reads %02h %02h %02h, expected %06h", a, b, c, word));
  endtask

  task automatic expect_ring_config(input logic [23:0] word);
    expect_register(PILOT_A, {2'b00, word[21:16]});
    expect_register(PILOT_B, {2'b00, word[13:8]});
    expect_register(CONTROL, {3'b000, word[4:0]});
  endtask

  task automatic configure(input logic [23:0] word);
    ring_write(PILOT_A, word[23:16]);
    ring_write(PILOT_B, word[15:8]);
    ring_write(CONTROL, word[7:0]);
    wait_applied(word);
  endtask

  task automatic pulse_ring_reset(input int hold);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_in_valid <= 1'b0;
    repeat (hold) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // A packet that starts in the first cycle after ring_rst_n rises is dropped whole.
  task automatic pulse_ring_reset_and_probe(input int hold);
    int length;
    logic [63:0] bytes;
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_in_valid <= 1'b0;
    repeat (hold) @(negedge ring_clk);
    ring_received.delete();
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_data <= 8'h80;
    @(negedge ring_clk);
    ring_in_data <= PILOT_A;
    @(negedge ring_clk);
    ring_in_data <= 8'h05;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    ring_send(3, {40'h0, 8'h5A, ID, 8'h00});
    ring_collect(length, bytes);
    if (length != 3 || bytes[23:0] != 24'hC50640)
      fail($sformatf("first packets after the ring reset: %0d bytes %06h, expected only the ID read", length,
                     bytes[23:0]));
    repeat (8) @(posedge ring_clk);
    if (ring_received.size() != 0) fail("a packet sent in the first cycle after the ring reset came back");
  endtask

  // SEQUENCE HELPERS
  task automatic clk_wait(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_core_reset(input int hold, input bit offer_during);
    @(negedge clk);
    offer_in_reset = offer_during;
    reset_request = hold;
    @(negedge clk);
    while (reset_left > 0) @(negedge clk);
  endtask

  task automatic wait_ready();
    for (int i = 0; i < 2000 && !started; i++) @(negedge clk);
    if (!started) fail("in_ready did not rise after the core reset");
  endtask

  task automatic wait_accepted(input int beats);
    for (int i = 0; i < 40 * beats + 4000 && accepted < beats; i++) @(negedge clk);
    if (accepted < beats) fail($sformatf("only %0d of %0d beats accepted", accepted, beats));
  endtask

  task automatic wait_emitted(input int beats);
    for (int i = 0; i < 40 * beats + 4000 && emitted < beats; i++) @(negedge clk);
    if (emitted < beats) fail($sformatf("only %0d of %0d beats left", emitted, beats));
  endtask

  // Sets up the sender for a segment that starts from the case's first beat.
  task automatic prepare(input int first_mode, input int second_mode, input int switch_beat, input int beats,
                         input int exact);
    @(negedge clk);
    early_mode = first_mode;
    late_mode = second_mode;
    mode_switch_beat = switch_beat;
    send_limit = beats;
    out_limit = beats / 24 >= 4 ? (beats / 24 - 4) * 24 : 0;
    if (out_limit > output_beats) out_limit = output_beats;
    exact_until = exact;
    for (int line = 1; line < config_lines; line++)
      if ((config_block(line) - 4) * 24 < exact_until) exact_until = (config_block(line) - 4) * 24;
    send_enable = 1'b1;
  endtask

  // Sends the case up to beat `beats`, pausing at every configuration change, then lets it drain.
  task automatic finish(input int beats);
    for (int line = 1; line < config_lines; line++) begin
      if (config_block(line) * 24 >= beats) break;
      @(negedge clk);
      send_limit = config_block(line) * 24;
      wait_accepted(send_limit);
      configure(config_word(line));
      @(negedge clk);
    end
    send_limit = beats;
    wait_accepted(beats);
    wait_emitted(out_limit);
    clk_wait(96);
    if (emitted != out_limit) fail($sformatf("%0d beats left, expected %0d", emitted, out_limit));
    send_enable = 1'b0;
  endtask

  task automatic clear_status();
    ring_write(STATUS, 8'h3F);
  endtask

  // Saturation flags must be those of the model, which raises none on legal input.
  task automatic check_flags();
    logic [7:0] status;
    repeat (12) @(posedge ring_clk);
    ring_read(STATUS, status);
    if ((status & 8'h3E) != (model_flags & 8'h3E))
      fail($sformatf("%s: STATUS flags %02h, model %02h", case_name, status & 8'h3E, model_flags & 8'h3E));
  endtask

  // Configures the ring for the case, restarts the core and sends the whole case.
  task automatic run_case(input string name, input int first_mode, input int second_mode, input int switch_beat,
                          input bit restart);
    load_case(name);
    configure(config_word(0));
    if (restart) begin
      send_enable = 1'b0;
      pulse_core_reset(4, 1'b0);
      wait_ready();
      wait_applied(config_word(0));
    end
    clear_status();
    prepare(first_mode, second_mode, switch_beat, input_beats,
            first_mode == second_mode ? input_beats : switch_beat - 96);
    finish(input_beats);
    check_flags();
  endtask

  // Both resets at once: the core must wait for the ring before it takes samples.
  task automatic bring_up();
    wait (rst_n === 1'b1);
    clk_wait(120);
    if (started) fail("in_ready rose while the ring was held in reset");
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    wait_ready();
    expect_register(ID, 8'hC5);
    expect_ring_config(DEFAULTS);
    expect_register(STATUS, 8'h00);
    wait_applied(DEFAULTS);
  endtask

  // RUNS
  task automatic run_workload();
    int first;
    int last;
    int groups;
    int count;
    real rate;
    load_case("full_rate");
    configure(config_word(0));
    prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
    finish(input_beats);

    first = accept_cycle[0] + 64;
    last = accept_cycle[input_beats - 1] - 64;
    groups = (last - first) / 4;
    count = 0;
    for (int i = 0; i < input_beats; i++)
      if (accept_cycle[i] >= first && accept_cycle[i] < first + 4 * groups) count++;
    rate = real'(count) / real'(4 * groups);
    $display("FIGURE lane_samples_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rate < 0.75) fail($sformatf("%0.4f samples per lane per cycle, below 0.75", rate));
    if (latency_max != latency_ref) fail("latency varied at full rate");
    check_flags();
  endtask

  // Four phases of the three-in-four pattern, then a sender that offers every cycle, also during the reset.
  task automatic run_rate_phases();
    load_case("full_rate");
    configure(config_word(0));
    for (int segment = 0; segment < 5; segment++) begin
      if (segment < 4) $display("segment %0d: gap at phase %0d", segment, segment);
      else $display("segment %0d: every cycle", segment);
      pattern_gap = segment;
      prepare(segment < 4 ? PATTERN : EVERY, segment < 4 ? PATTERN : EVERY, MAX_BEATS, 9 * 24, 9 * 24);
      pulse_core_reset(2 + segment, segment == 4);
      wait_ready();
      finish(9 * 24);
    end
  endtask

  // Eight blocks at full rate give L, then the rest at random or in bursts.
  task automatic run_irregular();
    run_case("full_rate", EVERY, RANDOM, 8 * 24, 1'b0);
    random_percent = 35;
    run_case("startup", EVERY, RANDOM, 8 * 24, 1'b1);
    run_case("lms", EVERY, BURST, 8 * 24, 1'b1);
  endtask

  task automatic run_bypass();
    run_case("full_rate_bypass", EVERY, EVERY, MAX_BEATS, 1'b0);
    run_case("bypass_signals", POLITE, POLITE, MAX_BEATS, 1'b1);
  endtask

  task automatic run_review();
    run_case("corner", EVERY, EVERY, MAX_BEATS, 1'b0);
    run_case("hop", EVERY, EVERY, MAX_BEATS, 1'b1);
    run_case("hop7", POLITE, POLITE, MAX_BEATS, 1'b1);
  endtask

  task automatic run_changes();
    run_case("pilot_change", EVERY, EVERY, MAX_BEATS, 1'b0);
    run_case("pilot_change_drift", EVERY, EVERY, MAX_BEATS, 1'b1);
    run_case("slip", EVERY, EVERY, MAX_BEATS, 1'b1);
    run_case("controls", POLITE, POLITE, MAX_BEATS, 1'b1);
  endtask

  task automatic run_lms();
    run_case("lms", EVERY, EVERY, MAX_BEATS, 1'b0);
    run_case("lms_saturation", EVERY, EVERY, MAX_BEATS, 1'b1);
  endtask

  // Register map, packet forms, PHASE and STATUS, then bypass toggled while samples flow.
  task automatic run_ring_traffic();
    int length;
    logic [63:0] bytes;
    logic [7:0] data;
    logic [7:0] status;
    logic [15:0] phase;

    // Register map at idle
    expect_register(8'h07, 8'h00);
    expect_register(8'h0B, 8'h00);
    expect_register(8'hFF, 8'h00);
    ring_write(8'h07, 8'hFF);
    expect_register(8'h07, 8'h00);
    ring_write(ID, 8'h00);
    expect_register(ID, 8'hC5);
    ring_write(PILOT_A, 8'hFF);
    ring_write(PILOT_B, 8'hC0);
    ring_write(CONTROL, 8'hFF);
    ring_write(STATUS, 8'hFF);
    expect_register(PILOT_A, 8'h3F);
    expect_register(PILOT_B, 8'h00);
    expect_register(CONTROL, 8'h1F);
    wait_applied(24'h3F001F);

    load_case("full_rate");
    load_other_case("full_rate_bypass");
    configure(config_word(0));

    // STATUS while samples flow
    prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
    clk_wait(64);
    clear_status();
    expect_register(STATUS, 8'h01);
    ring_write(STATUS, 8'h00);
    expect_register(STATUS, 8'h01);
    @(negedge clk);
    early_mode = POLITE;
    repeat (30) @(posedge ring_clk);
    ring_write(STATUS, 8'h01);
    expect_register(STATUS, 8'h00);
    @(negedge clk);
    early_mode = EVERY;
    repeat (12) @(posedge ring_clk);
    expect_register(STATUS, 8'h01);

    // PHASE while samples flow
    wait_emitted(48);
    check_phase();
    ring_read(PHASE_LO, data);
    repeat (40) @(posedge ring_clk);
    ring_read(PHASE_HI, status);
    if (!phase_known({status, data})) fail($sformatf("PHASE_HI %02h does not belong to PHASE_LO %02h", status, data));
    check_phase();
    finish(input_beats);

    // Packets that no register may take, then bypass, while samples flow
    pulse_core_reset(4, 1'b0);
    wait_ready();
    compare_other = 1'b1;
    prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
    clk_wait(64);
    expect_register(ID, 8'hC5);
    ring_exchange(3, 64'h5A0603, length, bytes);
    if (length != 3 || bytes[23:0] != 24'h5A0602) fail($sformatf("hop 3 read came back as %0d bytes %06h", length, bytes[23:0]));
    ring_exchange(3, 64'h2100C0, length, bytes);
    if (length != 3 || bytes[23:0] != 24'h2100C0) fail($sformatf("served write came back as %0d bytes %06h", length, bytes[23:0]));
    ring_exchange(3, 64'h5A0645, length, bytes);
    if (length != 3 || bytes[23:0] != 24'h5A0645) fail($sformatf("served read came back as %0d bytes %06h", length, bytes[23:0]));
    ring_exchange(2, 64'h0080, length, bytes);
    if (length != 2) fail($sformatf("two-byte packet came back as %0d bytes", length));
    ring_exchange(4, 64'h2121_0080, length, bytes);
    if (length != 4) fail($sformatf("four-byte packet came back as %0d bytes", length));
    ring_exchange(1, 64'h80, length, bytes);
    if (length != 1) fail($sformatf("one-byte packet came back as %0d bytes", length));
    ring_exchange(4, 64'h1F1F_0280, length, bytes);
    ring_exchange(6, 64'h1F1F_1F1F_0280, length, bytes);
    if (length != 6) fail($sformatf("six-byte packet came back as %0d bytes", length));
    expect_ring_config(config_word(0));

    change_block = accepted / 24;
    if (change_block > input_beats / 24 - 10) fail("too little traffic left for the bypass switch");
    ring_write(CONTROL, config_control(0) | 8'h10);
    wait_applied(config_word(0) | 24'h000010);
    check_phase();
    finish(input_beats);
    check_switch("bypass");
    check_flags();
    compare_other = 1'b0;
  endtask

  // The new configuration must take effect within a few blocks of the change, never before it.
  task automatic check_switch(input string what);
    if (!switched)
      fail({"the output never switched to ", what});
    else if (switch_block < change_block || switch_block > change_block + 4)
      fail($sformatf("the output switched to %s at block %0d, change made during block %0d", what, switch_block,
                     change_block));
  endtask

  // Sets the ring to the case's configuration with an odd or even count of writes since the ring reset.
  task automatic write_configuration(input logic [23:0] word, input bit odd);
    ring_write(PILOT_A, word[23:16]);
    wait_applied({word[23:16], DEFAULTS[15:0]});
    ring_write(PILOT_B, word[15:8]);
    wait_applied({word[23:8], DEFAULTS[7:0]});
    ring_write(CONTROL, word[7:0]);
    wait_applied(word);
    if (!odd) begin
      ring_write(CONTROL, word[7:0]);
      wait_applied(word);
    end
  endtask

  task automatic show_variant(input int variant);
    if (variant == 0) $display("variant 0: odd number of writes");
    else if (variant == 1) $display("variant 1: even number of writes");
    else $display("variant 2: reset during a transfer");
  endtask

  // A core reset alone in mid-traffic after an odd and an even number of writes, and during a transfer.
  task automatic run_core_reset();
    load_case("full_rate_bypass");
    for (int variant = 0; variant < 3; variant++) begin
      if (variant > 0) begin
        send_enable = 1'b0;
        pulse_core_reset(3, 1'b0);
        wait_ready();
        pulse_ring_reset(2);
        wait_applied(DEFAULTS);
      end
      write_configuration(config_word(0), variant != 1);
      show_variant(variant);
      prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
      wait_accepted(14 * 24 + 7 + 4 * variant);
      wait_emitted(24);
      if (variant == 2) begin
        ring_send(3, {40'h0, config_control(0), CONTROL, 8'h80});
        @(posedge ring_clk);
        clk_wait(3);
      end
      pulse_core_reset(3 + variant, 1'b0);
      if (accepted != 0 || emitted != 0) fail("beats counted across the core reset");
      prepare(EVERY, EVERY, MAX_BEATS, input_beats / 2, input_beats / 2);
      wait_ready();
      wait_applied(config_word(0));
      expect_ring_config(config_word(0));
      finish(input_beats / 2);
    end
  endtask

  // A ring reset alone in mid-traffic: the output switches from bypass to the defaults at a block boundary.
  task automatic run_ring_reset();
    load_case("full_rate_bypass");
    load_other_case("full_rate");
    if (config_word(0) != (DEFAULTS | 24'h10)) fail("full_rate_bypass is not the default configuration with bypass");
    for (int variant = 0; variant < 3; variant++) begin
      if (variant > 0) begin
        send_enable = 1'b0;
        pulse_core_reset(3, 1'b0);
        wait_ready();
      end
      show_variant(variant);
      if (variant == 1) begin
        ring_write(PILOT_A, DEFAULTS[23:16]);
        wait_applied(DEFAULTS);
      end
      ring_write(CONTROL, config_control(0));
      wait_applied(config_word(0));
      compare_other = 1'b1;
      prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
      wait_accepted(12 * 24 + 11);
      if (variant == 2) begin
        ring_send(3, {40'h0, config_control(0), CONTROL, 8'h80});
        @(posedge ring_clk);
      end
      change_block = accepted / 24;
      pulse_ring_reset_and_probe(2 + variant);
      expect_ring_config(DEFAULTS);
      wait_applied(DEFAULTS);
      finish(input_beats);
      check_switch("the defaults");
      compare_other = 1'b0;
    end
  endtask

  // TEST SELECTION
  string test_name = "workload";

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    $display("test %s, clock period %0.4f ns", test_name, period_ns);
    bring_up();
    if (test_name == "workload") run_workload();
    else if (test_name == "rate_phases") run_rate_phases();
    else if (test_name == "irregular") run_irregular();
    else if (test_name == "bypass") run_bypass();
    else if (test_name == "ring_traffic") run_ring_traffic();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "ring_reset") run_ring_reset();
    else if (test_name == "review_cases") run_review();
    else if (test_name == "pilot_change") run_changes();
    else if (test_name == "lms") run_lms();
    else fail({"unknown test ", test_name});
    $display("%s: %0d beats checked, L = %0d, largest latency %0d, %0d cycles", test_name, checked_beats,
             latency_ref, latency_max, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
