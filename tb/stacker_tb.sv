module stacker_tb;

  import ahb_bench_pkg::*;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_ACTIONS = 4096;
  localparam int LANES = 8;
  localparam int TAPS = ifs_pkg::CANCEL_TAPS;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CORR_Q = 16'h0008;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] DWELL_SEL = 16'h0104;
  localparam logic [15:0] CAL_INDEX = 16'h0108;
  localparam logic [15:0] CAL_RELOAD = 16'h010c;
  localparam logic [15:0] ADAPT_MU = 16'h0110;
  localparam logic [15:0] SYNC_STATUS = 16'h0114;
  localparam logic [31:0] ID_VALUE = 32'h4946_5301;

  localparam int LANE_CTRL = 'h00;
  localparam int PILOT_AMP = 'h04;
  localparam int LOOP_DELAY = 'h08;
  localparam int LOOP_MU = 'h0c;
  localparam int CORR_SHIFT = 'h10;
  localparam int CORR_SAT = 'h24;
  localparam int LANE_TAP = 'h40;
  localparam int REF = 'h80;

  function automatic logic [15:0] lane_reg(input int lane, input int offset);
    return 16'h1000 + 16'(lane * 'h100 + offset);
  endfunction

  function automatic logic [15:0] tap_reg(input int lane, input int tap);
    return 16'h0200 + 16'(16 * lane + 4 * tap);
  endfunction

  function automatic logic [15:0] corr_word(input int pair, input int slot, input int tap, input int tone);
    return 16'h2000 + 16'('h400 * pair + 8 * (64 * slot + 16 * tap + tone));
  endfunction

  function automatic logic [15:0] cal_word(input int lane, input int entry);
    return 16'h4000 + 16'('h800 * (lane / 2) + 8 * entry + 4 * (lane % 2));
  endfunction

  // ports
  logic         clk_f = 1'b0;
  logic         rst_n;
  logic [255:0] ant_tdata;
  logic [7:0]   ant_tvalid;
  logic [7:0]   ant_tready;
  logic [255:0] mon_tdata;
  logic [7:0]   mon_tvalid;
  logic [7:0]   mon_tready;
  logic [47:0]  dac_data;
  logic         dac_frame;
  logic         dac_sync = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_clk;
  logic         scan_follow = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  stacker dut (
    .clk_f      (clk_f),
    .rst_n      (rst_n),
    .ant_tdata  (ant_tdata),
    .ant_tvalid (ant_tvalid),
    .ant_tready (ant_tready),
    .mon_tdata  (mon_tdata),
    .mon_tvalid (mon_tvalid),
    .mon_tready (mon_tready),
    .dac_data   (dac_data),
    .dac_frame  (dac_frame),
    .dac_sync   (dac_sync),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ahb_master u_bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  stream_source #(.MAX_SAMPLES(MAX_SAMPLES)) u_source (
    .clk_f      (clk_f),
    .rst_n      (rst_n),
    .dac_frame  (dac_frame),
    .ant_tready (ant_tready),
    .mon_tready (mon_tready),
    .ant_tdata  (ant_tdata),
    .ant_tvalid (ant_tvalid),
    .mon_tdata  (mon_tdata),
    .mon_tvalid (mon_tvalid)
  );

  dac_monitor #(.MAX_SAMPLES(MAX_SAMPLES)) u_monitor (
    .clk_f      (clk_f),
    .rst_n      (rst_n),
    .dac_frame  (dac_frame),
    .dac_data   (dac_data),
    .dac_sync   (dac_sync),
    .ant_tready (ant_tready),
    .mon_tready (mon_tready),
    .ant_tvalid (ant_tvalid),
    .mon_tvalid (mon_tvalid)
  );

  // run settings
  string       test = "workload";
  string       case_name = "";
  string       case_folder = "";
  int          replay_blocks = 176;
  real         period_ns = 0.8889;
  real         hclk_ns = 5.0;
  real         hclk_offset_ns = 1.3;
  int          seed = 1;
  int          errors = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // clocks, with scan_clk taken from hclk in test mode
  assign scan_clk = scan_follow & hclk;

  initial begin
    string text;
    int divide;
    divide = 1;

    // the lane level names clk_h, which is clk_f divided by two
    void'($value$plusargs("period_divide=%d", divide));
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal() / real'(divide);
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    hclk_offset_ns = real'(random_below(5000)) / 1000.0;
  end

  initial begin
    #0.2;
    forever begin
      #(period_ns / 2.0) clk_f = 1'b1;
      #(period_ns / 2.0) clk_f = 1'b0;
    end
  end

  initial begin
    #0.2;
    #(hclk_offset_ns);
    forever begin
      #(hclk_ns / 2.0) hclk = 1'b1;
      #(hclk_ns / 2.0) hclk = 1'b0;
    end
  end

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("[%0t] %s: %s", $time, test, text);
  endtask

  // bus helpers
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                        output logic [31:0] rdata, output response_t response);
    @(negedge hclk);
    u_bus.transfer(write, address, data, size, rdata, response);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    response_t response;
    u_bus.write(address, data, response);
    if (response != OKAY) fail($sformatf("write of 0x%04h answered %s, expected OKAY", address, response.name()));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask = '1, input string what = "");
    response_t response;
    logic [31:0] data;
    u_bus.read(address, data, response);
    if (response != OKAY) fail($sformatf("read of 0x%04h%s answered %s, expected OKAY", address, what, response.name()));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("read of 0x%04h%s returned %08h, expected %08h under mask %08h", address, what, data, want, mask));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    response_t response;
    u_bus.read(address, data, response);
    if (response != OKAY) fail($sformatf("read of 0x%04h answered %s, expected OKAY", address, response.name()));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size = SIZE_WORD);
    response_t response;
    logic [31:0] data;
    access(write, address, 32'h5a5a_0f0f, size, data, response);
    if (response != ERROR)
      fail($sformatf("%s of 0x%04h with hsize %0d answered %s, expected ERROR", write ? "write" : "read", address, size, response.name()));
  endtask

  // polls the slave's view of the datapath reset, which answers with no wait state
  task automatic wait_status(input bit in_reset);
    response_t response;
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      u_bus.read(STATUS, data, response);
      if (response == OKAY && data[0] == in_reset) return;
    end
    fail($sformatf("STATUS never read %0d", in_reset));
  endtask

  // time helpers
  task automatic wait_samples(input int count);
    while (u_source.sample_count < count) @(negedge clk_f);
  endtask

  task automatic wait_frames(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge clk_f);
      if (dac_frame) seen++;
    end
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (ant_tready != 8'hff) begin
      @(negedge clk_f);
      if (++limit > 2000) begin
        fail("ant_tready never rose after reset");
        return;
      end
    end
  endtask

  // resets
  real rst_n_length_ns = 3.0;

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // hresetn is driven in the second half of the hclk cycle and held for two rising edges
  task automatic assert_hresetn();
    @(negedge hclk);
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(7.0);
    rst_n = 1'b1;
  endtask

  // vector cases
  int          samples = 0;
  int          compare_from = 0;
  int          config_active = -1;
  int          action_count = 0;
  int          access_samples = 20;
  int          late_actions = 0;
  int          action_sample [MAX_ACTIONS];
  int          action_late [MAX_ACTIONS];
  bit          action_write [MAX_ACTIONS];
  logic [15:0] action_address [MAX_ACTIONS];
  logic [31:0] action_data [MAX_ACTIONS];
  logic [31:0] action_mask [MAX_ACTIONS];

  task automatic load_case(input string name);
    int file;
    string line;
    string key;
    string value;
    string kind;
    int fields;
    int sample;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;

    case_name = name;
    case_folder = {"tests/cases/", name};
    samples = 0;
    compare_from = 0;
    config_active = -1;
    file = $fopen({case_folder, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no meta.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %s", key, value) != 2) continue;
      if (key == "samples") samples = value.atoi();
      else if (key == "compare_from_block") compare_from = value.atoi();
      else if (key == "config_active_sample") config_active = value.atoi();
      else if (key == "access_samples_max") access_samples = value.atoi();
      else if (key == "cancel_taps" && value.atoi() != TAPS)
        fail($sformatf("case %s was made for %0d canceller taps, the design has %0d", name, value.atoi(), TAPS));
    end
    $fclose(file);
    if (samples <= 0 || samples > MAX_SAMPLES) begin
      fail($sformatf("case %s: %0d samples", name, samples));
      samples = 0;
      return;
    end

    action_count = 0;
    file = $fopen({case_folder, "/ahb.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) > 0 && action_count < MAX_ACTIONS) begin
        mask = '1;
        if ($sscanf(line, "%h %s", sample, kind) != 2) continue;
        if (kind == "W") fields = $sscanf(line, "%h %s %h %h", sample, kind, address, data);
        else fields = $sscanf(line, "%h %s %h %h %h", sample, kind, address, data, mask);
        if (fields < 4 || (kind != "W" && kind != "R")) begin
          fail($sformatf("%s/ahb.txt: cannot read '%s'", case_folder, line));
          continue;
        end
        action_sample[action_count] = sample;
        action_write[action_count] = kind == "W";
        action_address[action_count] = address[15:0];
        action_data[action_count] = data;
        action_mask[action_count] = kind == "W" ? '1 : (fields == 5 ? mask : '1);
        action_count++;
      end
      $fclose(file);
    end
    schedule(0);
    u_source.load(case_folder, samples);
    u_monitor.load(case_folder, samples, compare_from);
    $display("case %s: %0d samples, %0d bus actions, compared from block %0d", name, samples, action_count, compare_from);
  endtask

  // Datapath accesses land within the case's bound. A slave register read with no wait
  // state still spans up to four samples from the sample at which it may start.
  function automatic bit is_local(input logic [15:0] address);
    return address < 16'h0100 || (address >= 16'h2000 && address < 16'h3000 && address[2]);
  endfunction

  // Latest sample by which each action must have landed for the vectors to hold. The
  // list starts when the slave shows the datapath out of reset, a few samples late.
  task automatic schedule(input int start);
    int late_end;
    late_end = start;
    for (int index = 0; index < action_count; index++) begin
      action_late[index] = (action_sample[index] > late_end ? action_sample[index] : late_end)
                           + (is_local(action_address[index]) ? 4 : access_samples);
      late_end = action_late[index];
    end
  endtask

  // The player runs the case's bus actions in order against the sample count.
  // A reset ends a generation, and a new player replays the list from the start.
  int generation = 0;
  bit player_running = 0;
  int actions_done = 0;
  bit player_hold = 0;
  bit player_in_access = 0;

  task automatic play(input int own);
    response_t response;
    logic [31:0] data;
    player_running = 1;
    actions_done = 0;
    while (ant_tready != 8'hff && own == generation) @(negedge clk_f);
    if (own == generation) wait_status(0);
    if (own == generation) schedule(u_source.sample_count);
    for (int index = 0; index < action_count && own == generation; index++) begin
      forever begin
        @(negedge hclk);
        if (own != generation || (u_source.sample_count >= action_sample[index] && !player_hold)) break;
      end
      if (own != generation) break;
      player_in_access = 1;
      u_bus.transfer(action_write[index], action_address[index], action_data[index], SIZE_WORD, data, response);
      player_in_access = 0;
      if (own != generation) break;
      if (response != OKAY || (!action_write[index] && (data & action_mask[index]) !== (action_data[index] & action_mask[index]))) begin
        fail($sformatf("action %0d at sample %0d: %s 0x%04h answered %s with %08h, expected %08h under mask %08h", index,
                       action_sample[index], action_write[index] ? "write" : "read", action_address[index], response.name(),
                       action_write[index] ? action_data[index] : data, action_data[index], action_mask[index]));
      end
      if (config_active >= 0 && action_sample[index] < config_active && u_source.sample_count >= config_active)
        fail($sformatf("action %0d finished at sample %0d, after the configuration must be active (sample %0d)", index,
                       u_source.sample_count, config_active));
      if (u_source.sample_count > action_late[index]) begin
        late_actions++;
        if (late_actions <= 4)
          $display("note: action %0d (0x%04h) finished at sample %0d, after sample %0d by which the vectors assume it landed", index,
                   action_address[index], u_source.sample_count, action_late[index]);
      end
      actions_done = index + 1;
    end
    player_running = 0;
  endtask

  task automatic start_player();
    int own;
    generation++;
    own = generation;
    fork
      play(own);
    join_none
  endtask

  // stops the player at a reset; its access in flight ends on its own
  task automatic stop_player();
    generation++;
    while (player_running) @(negedge hclk);
  endtask

  task automatic wait_player_done();
    while (player_running) @(negedge hclk);
  endtask

  // holds the player between two actions, when its next one is far enough away
  task automatic hold_player(input int margin);
    forever begin
      if (!player_running) return;
      if (!player_in_access && actions_done < action_count && action_sample[actions_done] > u_source.sample_count + margin) begin
        player_hold = 1;
        @(negedge hclk);
        if (!player_in_access) return;
        player_hold = 0;
      end
      @(negedge hclk);
    end
  endtask

  task automatic release_player();
    player_hold = 0;
  endtask

  task automatic wait_blocks(input int block);
    int limit;
    limit = 4 * (block + 64) + 4 * samples;
    while (u_monitor.last_block_checked < block && limit > 0) begin
      wait_frames(1);
      limit--;
    end
    if (limit == 0) fail($sformatf("block %0d never reached the DAC", block));
  endtask

  task automatic run_case();
    start_player();
    wait_blocks(samples - 1);
    wait_player_done();
  endtask

  // workload and the other vector cases
  task automatic vector_test(input string name, input bit figures);
    int latency;
    int latency_errors;
    load_case(name);
    if (samples == 0) return;
    power_up();
    run_case();
    latency = u_monitor.best_latency(latency_errors);
    if (latency != u_monitor.LATENCY && latency > 0)
      fail($sformatf("the DAC matches the vectors best at a latency of %0d clk_q cycles (%0d mismatches), not %0d", latency,
                     latency_errors, u_monitor.LATENCY));
    if (figures) begin
      $display("FIGURE dac_samples_per_cycle %0.3f", u_monitor.samples_per_cycle());
      $display("FIGURE latency_q_cycles %0d", latency);
      $display("FIGURE stall_cycles %0d", u_monitor.stall_cycles);
    end
  endtask

  // datapath reset
  logic [15:0] scratch;

  task automatic datapath_reset_in_traffic(input int phase, input real offset);
    stop_player();
    wait_frames(1);
    #(3.5 * period_ns + real'(phase) * period_ns + offset * period_ns);
    pulse_rst_n(rst_n_length_ns);

    // the slave still answers while the datapath reset holds
    repeat (5) @(posedge hclk);
    if (ant_tready != 0) fail("ant_tready high in the stretched datapath reset");
    expect_error(1'b0, DWELL_SEL);
    expect_error(1'b1, lane_reg(phase, PILOT_AMP));
    read_check(ID, ID_VALUE, '1, " in reset");
  endtask

  task automatic replay(input int blocks);
    start_player();
    wait_blocks(blocks);
  endtask

  task automatic check_cleared(input logic [15:0] address, input string what);
    read_check(address, 32'h0, '1, what);
  endtask

  // responses of a loop, one letter an iteration
  string outcomes = "";

  function automatic string letter(input response_t response);
    case (response)
      OKAY: return "O";
      ERROR: return "E";
      ABANDONED: return "A";
      default: return "H";
    endcase
  endfunction

  task automatic first_access_after_reset(input int delay, input bit write);
    response_t response;
    logic [31:0] data;
    logic [31:0] value;
    value = 32'h0000_1100 + 32'(delay);
    pulse_rst_n(rst_n_length_ns);
    wait_ready();
    repeat (delay) @(negedge hclk);
    access(write, scratch, value, SIZE_WORD, data, response);
    outcomes = {outcomes, letter(response)};
    if (response == HUNG || response == ABANDONED) fail($sformatf("access %0d hclk cycles after the datapath reset: %s", delay, response.name()));
    wait_status(0);
    if (write) begin
      read_check(scratch, response == OKAY ? value : 32'h0, '1,
                 $sformatf(" after a write answered %s %0d cycles after the datapath reset", response.name(), delay));
    end else if (response == OKAY && data != 0) begin
      fail($sformatf("read %0d cycles after the datapath reset returned %08h from a cleared register", delay, data));
    end
  endtask

  task automatic reset_during_transfer(input int cycle, input bit write);
    response_t response;
    logic [31:0] data;
    logic [31:0] value;
    value = 32'h0000_2200 + 32'(cycle);
    if (!write) write_ok(scratch, value);
    fork
      access(write, scratch, value, SIZE_WORD, data, response);
      begin
        @(negedge hclk);
        repeat (cycle) @(negedge hclk);
        #(real'(random_below(5000)) / 1000.0);
        pulse_rst_n(rst_n_length_ns);
      end
    join
    outcomes = {outcomes, letter(response)};
    if (response != OKAY && response != ERROR) fail($sformatf("access with rst_n in its cycle %0d answered %s", cycle, response.name()));
    if (!write && response == OKAY && data != value)
      fail($sformatf("read with rst_n in its cycle %0d returned %08h with OKAY, expected %08h", cycle, data, value));
    wait_ready();
    wait_status(0);
    check_cleared(scratch, $sformatf(" after rst_n in cycle %0d of a %s", cycle, write ? "write" : "read"));
    wait_frames(24);
    check_cleared(scratch, $sformatf(" well after rst_n in cycle %0d of a %s", cycle, write ? "write" : "read"));
  endtask

  task automatic datapath_reset_test();
    int blocks;
    int waits;

    load_case(case_name);
    if (samples == 0) return;
    power_up();
    blocks = replay_blocks < samples ? replay_blocks : samples - 1;

    // every phase of clk_q, at the minimum length, with the case replayed from sample 0
    replay(blocks);
    for (int phase = 0; phase < 4; phase++) begin
      for (int step = 0; step < 3; step++) begin
        datapath_reset_in_traffic(phase, 0.1 + 0.4 * real'(step));
        if (step == 2 || phase == 3) replay(blocks);
        else wait_ready();
      end
    end

    // a long reset, with accesses all through it
    stop_player();
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    for (int index = 0; index < 4; index++) begin
      expect_error(1'b1, lane_reg(index, LANE_CTRL));
      read_check(STATUS, 32'h1, 32'h1, " in a long reset");
    end
    rst_n = 1'b1;
    replay(blocks);
    wait_player_done();
    u_monitor.unload();

    // the first cycles after the datapath reset
    scratch = lane_reg(3, LOOP_DELAY);
    outcomes = "";
    for (int delay = 0; delay < 6; delay++) begin
      first_access_after_reset(delay, 1'b1);
      first_access_after_reset(delay, 1'b0);
    end
    $display("first accesses after the datapath reset, write and read by hclk cycle: %s", outcomes);

    // rst_n in each cycle of a bridge transfer
    write_ok(scratch, 32'h0000_0101);
    waits = u_bus.last_waits;
    $display("datapath write took %0d wait states", waits);
    outcomes = "";
    for (int cycle = 0; cycle <= waits + 2; cycle++) begin
      reset_during_transfer(cycle, 1'b1);
      reset_during_transfer(cycle, 1'b0);
    end
    $display("rst_n in a bridge transfer, write and read by hclk cycle: %s", outcomes);
  endtask

  // AHB reset
  logic [31:0] other_value;

  // registers that a stray bridge write would hit first
  function automatic logic [15:0] sentinel(input int index);
    case (index)
      0: return CTRL;
      1: return DWELL_SEL;
      2: return ADAPT_MU;
      3: return lane_reg(0, LANE_CTRL);
      4: return lane_reg(0, PILOT_AMP);
      default: return lane_reg(0, LOOP_DELAY);
    endcase
  endfunction
  logic [31:0] sentinel_value [6];

  task automatic read_sentinels();
    foreach (sentinel_value[index]) read_value(sentinel(index), sentinel_value[index]);
  endtask

  task automatic check_sentinels(input string what);
    foreach (sentinel_value[index]) read_check(sentinel(index), sentinel_value[index], '1, what);
  endtask

  task automatic hresetn_during_transfer(input int cycle, input bit write, input logic [31:0] previous);
    response_t response;
    response_t first;
    logic [31:0] data;
    logic [31:0] abandoned_data;
    logic [31:0] value;
    logic [15:0] target;
    logic [15:0] other;
    target = lane_reg(3, REF + 4 * 5);
    other = lane_reg(3, REF + 4 * 6);
    value = 32'h0000_3300 + 32'(cycle);
    fork
      begin
        @(negedge hclk);
        u_bus.transfer(write, target, value, SIZE_WORD, abandoned_data, response);
      end
      begin
        @(negedge hclk);
        repeat (cycle) @(negedge hclk);
        hresetn = 1'b0;
        @(posedge hclk);
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;

        // the first cycle after hresetn ends
        if (write) u_bus.transfer(1'b1, other, ~value, SIZE_WORD, data, first);
        else u_bus.transfer(1'b0, other, '0, SIZE_WORD, data, first);
      end
    join
    outcomes = {outcomes, letter(first)};
    if (first != OKAY) fail($sformatf("access in the first cycle after hresetn (cycle %0d of a %s) answered %s", cycle,
                                      write ? "write" : "read", first.name()));
    if (write) begin
      read_check(other, ~value, '1, $sformatf(" written in the first cycle after hresetn (cycle %0d)", cycle));
      read_value(target, data);
      if (data != previous && data != value)
        fail($sformatf("hresetn in cycle %0d of a write left %08h, expected %08h or %08h", cycle, data, previous, value));
      wait_frames(24);
      read_check(target, data, '1, $sformatf(" well after hresetn in cycle %0d of a write", cycle));
    end else begin
      if (first == OKAY && data != other_value) fail($sformatf("read in the first cycle after hresetn (cycle %0d) returned %08h, expected %08h",
                                                             cycle, data, other_value));
      read_check(target, previous, '1, $sformatf(" after hresetn in cycle %0d of a read", cycle));
    end
    check_sentinels($sformatf(" after hresetn in cycle %0d", cycle));
  endtask

  task automatic ahb_reset_test();
    int waits;
    logic [31:0] data;
    logic [31:0] previous;
    response_t response;

    load_case(case_name);
    if (samples == 0) return;
    power_up();
    start_player();

    // hresetn alone in mid-traffic, the datapath keeps streaming
    wait_samples(samples / 2);
    hold_player(64);
    assert_hresetn();
    hresetn = 1'b1;
    u_bus.transfer(1'b1, cal_word(7, 254), 32'h1234_5678, SIZE_WORD, data, response);
    if (response != OKAY) fail($sformatf("write in the first cycle after hresetn in traffic answered %s", response.name()));
    read_check(cal_word(7, 254), 32'h1234_5678, '1, " after a write in the first cycle after hresetn");
    read_check(ID, ID_VALUE, '1, " after hresetn");
    release_player();
    wait_blocks(samples - 1);
    wait_player_done();
    u_monitor.unload();

    // hresetn in each cycle of a bridge transfer
    read_sentinels();
    write_ok(lane_reg(3, REF + 4 * 5), 32'h0000_0001);
    waits = u_bus.last_waits;
    $display("datapath write took %0d wait states", waits);
    previous = 32'h0000_0001;
    outcomes = "";
    for (int cycle = 0; cycle <= waits + 2; cycle++) begin
      hresetn_during_transfer(cycle, 1'b1, previous);
      read_value(lane_reg(3, REF + 4 * 5), previous);
    end
    other_value = 32'h0000_7777;
    write_ok(lane_reg(3, REF + 4 * 6), other_value);
    for (int cycle = 0; cycle <= waits + 2; cycle++) begin
      hresetn_during_transfer(cycle, 1'b0, previous);
    end
    $display("first accesses after hresetn in a bridge write, then a read, by hclk cycle: %s", outcomes);
  endtask

  // both resets, from a random start state
  task automatic both_resets();
    real skew;
    skew = real'(random_below(8000)) / 1000.0;
    fork
      pulse_rst_n(rst_n_length_ns);
      begin
        #(skew);
        assert_hresetn();
        hresetn = 1'b1;
      end
    join
  endtask

  task automatic both_reset_test();
    int blocks;

    rst_n = 1'b1;
    hresetn = 1'b1;
    #(10.0 + real'(random_below(20000)) / 1000.0);
    both_resets();
    // The design's assertions judge it only from its first reset on: before it, a lane's rst_n is
    // the power-up value of the top's lane reset flop, which arms the lane's bus check over
    // random top registers (gate-level runs from random starts, seeds 7 and 11).
    $asserton;
    load_case(case_name);
    if (samples == 0) return;
    blocks = replay_blocks < samples ? replay_blocks : samples - 1;
    replay(blocks);
    for (int round = 0; round < 5; round++) begin
      wait_samples(u_source.sample_count + random_below(200));
      stop_player();
      both_resets();
      read_check(ID, ID_VALUE, '1, " after both resets");
      expect_error(1'b0, CTRL);
      replay(blocks);
    end

    // the configuration that the case wrote is gone
    wait_player_done();
    u_monitor.unload();
    both_resets();
    wait_ready();
    wait_status(0);
    foreach (sentinel_value[index]) check_cleared(sentinel(index), " after both resets");
    for (int lane = 1; lane < LANES; lane++) check_cleared(lane_reg(lane, LANE_CTRL), " after both resets");
  endtask

  // dac_sync
  // The pulse is captured at the rising edge that lies offset edges after a frame's edge.
  task automatic sync_pulse(input int offset);
    wait_frames(1);
    repeat ((offset + 3) % 4) @(negedge clk_f);
    #(period_ns / 4.0) dac_sync = 1'b1;
    @(negedge clk_f);
    #(period_ns / 4.0) dac_sync = 1'b0;
  endtask

  task automatic sync_test();
    int blocks;
    int captures;

    load_case(case_name);
    if (samples == 0) return;
    power_up();
    blocks = replay_blocks < samples ? replay_blocks : samples - 1;

    // realignment in the stretched reset; the monitor checks the frame at the fourth edge
    for (int phase = 0; phase < 4; phase++) begin
      stop_player();
      pulse_rst_n(rst_n_length_ns);
      wait_frames(2);
      captures = u_monitor.sync_captures;
      sync_pulse(phase);
      wait_frames(4);
      if (u_monitor.sync_captures != captures + 1) fail("the monitor saw no sync pulse");
      if (phase == 3) replay(blocks);
    end

    // in traffic the frame keeps its phase, and only a misaligned pulse is flagged
    wait_player_done();
    for (int phase = 0; phase < 4; phase++) begin
      sync_pulse(phase);
      wait_frames(2);
      read_check(SYNC_STATUS, phase == 0 ? 32'h0 : 32'h1, 32'h1, $sformatf(" after a sync pulse %0d edges after the frame", phase));
      write_ok(SYNC_STATUS, 32'h1);
      read_check(SYNC_STATUS, 32'h0, 32'h1, " after clearing");
    end
    wait_blocks(samples - 1);
  endtask

  // RAM requests that meet
  task automatic read_pair(input logic [15:0] address, output logic [31:0] i_half, output logic [31:0] q_half);
    logic [31:0] held;
    read_value(address, i_half);
    read_value(address + 16'h4, q_half);
    if (u_bus.last_waits != 0) fail($sformatf("Q read of 0x%04h took %0d wait states, expected none", address + 16'h4, u_bus.last_waits));
    read_value(CORR_Q, held);
    if (held != q_half) fail($sformatf("CORR_Q %08h differs from the Q half %08h just read", held, q_half));
  endtask

  // Reads one correlation word back to back across the dump that writes it, the first
  // pair starting lead samples ahead. Every pair must be the old or the new word, and the
  // old one never returns.
  task automatic read_across_dump(input int pair, input int slot, input int tap, input int tone, input int dump_sample, input int lead);
    logic [31:0] old_i, old_q, new_i, new_q, i_half, q_half;
    logic [15:0] address;
    int count;
    bit switched;
    logic [31:0] seen_i [64];
    logic [31:0] seen_q [64];
    address = corr_word(pair, slot, tap, tone);
    wait_samples(dump_sample - 80);
    read_pair(address, old_i, old_q);
    wait_samples(dump_sample - lead);
    count = 0;
    while (u_source.sample_count < dump_sample + 40 && count < 64) begin
      read_pair(address, seen_i[count], seen_q[count]);
      count++;
    end
    wait_samples(dump_sample + 80);
    read_pair(address, new_i, new_q);
    if (new_i == old_i && new_q == old_q) fail($sformatf("correlation word 0x%04h did not change across the dump at sample %0d", address, dump_sample));
    switched = 0;
    for (int index = 0; index < count; index++) begin
      if (seen_i[index] == new_i && seen_q[index] == new_q) switched = 1;
      else if (seen_i[index] != old_i || seen_q[index] != old_q || switched)
        fail($sformatf("correlation word 0x%04h read %08h %08h near the dump, expected %08h %08h then %08h %08h", address,
                       seen_i[index], seen_q[index], old_i, old_q, new_i, new_q));
    end
    $display("correlation word 0x%04h read %0d times across its dump", address, count);
  endtask

  task automatic ram_test();
    logic [31:0] data;
    logic [31:0] top_copy;
    logic [31:0] old_word_i, old_word_q, new_word_i, new_word_q;
    int dwell_start;

    power_up();
    u_source.use_random(32'(seed));
    u_monitor.unload();
    wait_ready();
    wait_status(0);

    // pair 0 correlates from dwell 1 on, 256 samples a dwell, loop delay 16
    for (int lane = 0; lane < 2; lane++) begin
      write_ok(lane_reg(lane, PILOT_AMP), 32'd8192);
      write_ok(lane_reg(lane, LOOP_DELAY), 32'd16);
      write_ok(lane_reg(lane, CORR_SHIFT), 32'd8);
      write_ok(lane_reg(lane, LANE_CTRL), 32'h3);
    end
    write_ok(ADAPT_MU, 32'd6);
    write_ok(CTRL, 32'h1);
    if (u_source.sample_count > 230) fail($sformatf("configuration took until sample %0d", u_source.sample_count));

    // unmapped, wrong size and misaligned accesses
    expect_error(1'b0, 16'h0280);
    expect_error(1'b1, 16'h0800);
    expect_error(1'b0, 16'h1800);
    expect_error(1'b0, 16'h3000);
    expect_error(1'b1, 16'h6000);
    expect_error(1'b0, 16'hfffc);
    expect_error(1'b0, ID, SIZE_BYTE);
    expect_error(1'b0, ID, SIZE_HALF);
    expect_error(1'b1, lane_reg(0, PILOT_AMP), SIZE_HALF);
    expect_error(1'b1, lane_reg(0, PILOT_AMP), SIZE_BYTE);
    expect_error(1'b0, lane_reg(0, PILOT_AMP) + 16'h2);
    read_check(lane_reg(0, PILOT_AMP), 32'd8192, '1, " after refused writes");
    read_check(ID, ID_VALUE);
    if (u_bus.last_waits != 0) fail($sformatf("ID read took %0d wait states", u_bus.last_waits));

    // correlation words across their dumps, while the adaptation sweeps
    read_across_dump(0, 0, 0, 3, 512 + 16, 4);
    read_across_dump(0, 1, 0, 7, 768 + 16 + TAPS, 7);
    // the last tap of lane 0 in dwell 3 is the upper neighbour (tone 10) with three taps, else an image (tone 9)
    read_across_dump(0, 0, TAPS - 1, (TAPS == 3) ? 10 : 9, 1024 + 16, 10);
    read_across_dump(0, 1, 1, 12, 1280 + 16 + TAPS, 13);
    read_across_dump(0, 0, 0, 15, 1536 + 16, 16);
    read_across_dump(0, 1, 0, 3, 1792 + 16 + TAPS, 19);
    read_across_dump(0, 0, 0, 5, 2048 + 16, 22);
    read_across_dump(0, 1, 0, 9, 2304 + 16 + TAPS, 25);

    // writes to the correlation window are refused and change nothing
    read_pair(corr_word(0, 0, 0, 6), old_word_i, old_word_q);
    expect_error(1'b1, corr_word(0, 0, 0, 6));
    expect_error(1'b1, corr_word(0, 0, 0, 6) + 16'h4);
    expect_error(1'b1, corr_word(3, 1, 2, 15));
    read_pair(corr_word(0, 0, 0, 6), new_word_i, new_word_q);
    if (new_word_i != old_word_i || new_word_q != old_word_q) fail("a refused write changed a correlation word");

    // software tap write in the dwell of an adaptation sweep
    wait_samples(2560 + 16 + 8);
    write_ok(tap_reg(0, 2), 32'h0100_0200);
    write_ok(tap_reg(1, 1), 32'hff00_0300);
    wait_samples(2560 + 200);
    write_ok(CTRL, 32'h0);
    wait_samples(3072 + 16);
    for (int lane = 0; lane < 2; lane++) begin
      for (int tap = 1; tap < TAPS; tap++) begin
        read_value(tap_reg(lane, tap), top_copy);
        read_check(lane_reg(lane, LANE_TAP + 4 * tap), top_copy, '1, $sformatf(" (lane %0d tap %0d against the top's copy)", lane, tap));
      end
    end

    // a tap written mid-dwell waits for the dwell boundary
    dwell_start = (u_source.sample_count / 256 + 1) * 256;
    wait_samples(dwell_start + 20);
    read_value(lane_reg(4, LANE_TAP + 4 * 1), data);
    write_ok(tap_reg(4, 1), 32'h0123_0456);
    read_check(tap_reg(4, 1), 32'h0123_0456, '1, " (top copy)");
    if (u_source.sample_count < dwell_start + 200) read_check(lane_reg(4, LANE_TAP + 4 * 1), data, '1, " (active tap before the dwell ends)");
    wait_samples(dwell_start + 256 + 8);
    read_check(lane_reg(4, LANE_TAP + 4 * 1), 32'h0123_0456, '1, " (active tap after the dwell ends)");
    if (TAPS < 4) begin
      write_ok(tap_reg(4, 3), 32'h7fff_7fff);
      read_check(tap_reg(4, 3), 32'h0, '1, " (tap above CANCEL_TAPS)");
      read_check(lane_reg(4, LANE_TAP + 4 * 3), 32'h0, '1, " (lane tap above CANCEL_TAPS)");
    end

    // calibration RAM: read, merge and write, then the loader
    write_ok(cal_word(2, 33), 32'h3000_0100);
    write_ok(cal_word(3, 33), 32'h2800_f000);
    read_check(cal_word(2, 33), 32'h3000_0100);
    read_check(cal_word(3, 33), 32'h2800_f000);
    write_ok(cal_word(2, 33), 32'h3800_0200);
    read_check(cal_word(3, 33), 32'h2800_f000, '1, " after a write of the other antenna");
    read_check(cal_word(2, 33), 32'h3800_0200);
    write_ok(CAL_INDEX, 32'd33);
    read_check(CAL_INDEX, 32'd33, 32'hff);
    read_check(tap_reg(2, 0), 32'h3800_0200, '1, " after the calibration load");
    read_check(tap_reg(3, 0), 32'h2800_f000, '1, " after the calibration load");
    write_ok(cal_word(3, 33), 32'h3c00_0040);
    write_ok(CAL_RELOAD, 32'h1);
    read_check(tap_reg(3, 0), 32'h3c00_0040, '1, " after a reload that follows a write");
    read_check(tap_reg(2, 0), 32'h3800_0200, '1, " after a reload that follows a write");
    dwell_start = (u_source.sample_count / 256 + 1) * 256;
    wait_samples(dwell_start + 8);
    read_check(lane_reg(2, LANE_TAP), 32'h3800_0200, '1, " (active tap 0)");
    read_check(lane_reg(3, LANE_TAP), 32'h3c00_0040, '1, " (active tap 0)");

    // entries at even and odd addresses of every pair
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(cal_word(lane, 40), {8'd40, 8'(lane), 16'h1357});
      write_ok(cal_word(lane, 41), {8'd41, 8'(lane), 16'h2468});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_check(cal_word(lane, 40), {8'd40, 8'(lane), 16'h1357});
      read_check(cal_word(lane, 41), {8'd41, 8'(lane), 16'h2468});
    end

    register_readback();
    long_window();
    test_mode_access();
  endtask

  function automatic logic [31:0] ref_value(input int lane, input int tone);
    return {8'h5a, 4'(lane), 4'(tone), 8'(lane * 16 + tone), 8'h3c};
  endfunction

  // Every lane register holds its own value. REF0 is written again last, so a write that
  // also lands on any other REF shows in REF15 or in the earlier reads.
  task automatic register_readback();
    for (int lane = 0; lane < LANES; lane++) write_ok(lane_reg(lane, LANE_CTRL), 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_reg(lane, PILOT_AMP), 32'h1000 + 32'(lane * 'h111));
      write_ok(lane_reg(lane, LOOP_DELAY), 32'h0020 + 32'(lane));
      write_ok(lane_reg(lane, LOOP_MU), 32'(lane + 2));
      write_ok(lane_reg(lane, CORR_SHIFT), 32'(lane + 9));
      for (int tone = 0; tone < 16; tone++) write_ok(lane_reg(lane, REF + 4 * tone), ref_value(lane, tone));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_check(lane_reg(lane, PILOT_AMP), 32'h1000 + 32'(lane * 'h111));
      read_check(lane_reg(lane, LOOP_DELAY), 32'h0020 + 32'(lane));
      read_check(lane_reg(lane, LOOP_MU), 32'(lane + 2));
      read_check(lane_reg(lane, CORR_SHIFT), 32'(lane + 9));
      for (int tone = 0; tone < 16; tone++) read_check(lane_reg(lane, REF + 4 * tone), ref_value(lane, tone));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_reg(lane, REF), ~ref_value(lane, 0));
      read_check(lane_reg(lane, REF + 4 * 15), ref_value(lane, 15), '1, " after a write of REF0");
      read_check(lane_reg(lane, REF), ~ref_value(lane, 0));
    end
  endtask

  // pilot tables of the correlator references
  int cos_table [64];
  int sin_table [64];

  initial begin
    for (int a = 0; a < 64; a++) begin
      cos_table[a] = int'($floor(32767.0 * $cos(2.0 * 3.14159265358979 * real'(a) / 64.0) + 0.5));
      sin_table[a] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * real'(a) / 64.0) + 0.5));
    end
  end

  function automatic longint corner_part(input int phase, input bit sine);
    if (sine) return (phase > 0 && phase < 32) ? 32767 : (phase == 0 || phase == 32) ? 0 : -32767;
    return (phase < 16 || phase > 48) ? 32767 : (phase == 16 || phase == 48) ? 0 : -32767;
  endfunction

  // saturation events of one lane's window when the monitor follows the corners of its own tone
  function automatic int corner_saturations(input int lane, input int dwell, input int length);
    int own;
    int count;
    count = 0;
    own = (3 * (dwell % 16) + lane) % 16;
    for (int tap = 0; tap < TAPS; tap++) begin
      bit image;
      int tone;
      longint acc_i;
      longint acc_q;
      image = tap == 3 || (tap == 1 && lane == 0) || (tap == 2 && lane == LANES - 1);
      tone = tap == 1 ? (own + 15) % 16 : tap == 2 ? (own + 1) % 16 : own;
      acc_i = 0;
      acc_q = 0;
      for (int w = 16; w < length; w++) begin
        int phase;
        int ref_phase;
        longint u_i, u_q, e_i, e_q, term_i, term_q;
        phase = ((4 * own + 33) * w) % 64;
        ref_phase = image ? phase : ((4 * tone + 33) * w) % 64;
        u_i = corner_part(phase, 1'b0);
        u_q = corner_part(phase, 1'b1);
        e_i = cos_table[ref_phase];
        e_q = image ? -sin_table[ref_phase] : sin_table[ref_phase];
        term_i = (u_i * e_i + u_q * e_q + 16384) >>> 15;
        term_q = (u_q * e_i - u_i * e_q + 16384) >>> 15;
        if (w == 16) begin
          acc_i = term_i;
          acc_q = term_q;
        end else begin
          acc_i += term_i;
          acc_q += term_q;
          if (acc_i > 64'sd2147483647 || acc_i < -64'sd2147483648) count++;
          if (acc_q > 64'sd2147483647 || acc_q < -64'sd2147483648) count++;
          acc_i = acc_i > 64'sd2147483647 ? 64'sd2147483647 : acc_i < -64'sd2147483648 ? -64'sd2147483648 : acc_i;
          acc_q = acc_q > 64'sd2147483647 ? 64'sd2147483647 : acc_q < -64'sd2147483648 ? -64'sd2147483648 : acc_q;
        end
      end
    end
    return count > 65535 ? 65535 : count;
  endfunction

  // One dwell of 65536 samples, the only length at which a window can clamp its 32-bit
  // accumulators. Every lane's monitor follows its own tone at full scale.
  task automatic long_window();
    int start;
    int step [8];
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_reg(lane, LOOP_DELAY), 32'd16);
      write_ok(lane_reg(lane, LANE_CTRL), 32'h2);
    end
    wait_samples((u_source.sample_count / 256 + 1) * 256 + 32);
    write_ok(DWELL_SEL, 32'd8);
    read_check(DWELL_SEL, 32'd8);
    start = (u_source.sample_count / 256 + 1) * 256;
    for (int lane = 0; lane < LANES; lane++) step[lane] = (4 * ((3 * ((start / 256) % 16) + lane) % 16) + 33) % 64;
    u_source.use_corners(start + 16, start + 16 + 65536, step);
    wait_samples(start + 64);
    write_ok(DWELL_SEL, 32'd0);
    for (int lane = 0; lane < LANES; lane++) write_ok(lane_reg(lane, CORR_SAT), 32'h0);
    wait_samples(start + 65536 + 16 + 40);
    for (int lane = 0; lane < LANES; lane++)
      read_check(lane_reg(lane, CORR_SAT), 32'(corner_saturations(lane, start / 256, 65536)), '1, $sformatf(" (lane %0d after a long window)", lane));
  endtask

  // In test mode every root takes scan_clk, which follows hclk here. Lane registers answer
  // only when the clk_q root runs.
  task automatic test_mode_access();
    u_monitor.pause();
    test_mode = 1'b1;
    scan_follow = 1'b1;
    pulse_rst_n(50.0);
    wait_status(0);
    for (int lane = 0; lane < LANES; lane++) write_ok(lane_reg(lane, PILOT_AMP), 32'h0700 + 32'(lane));
    for (int lane = 0; lane < LANES; lane++) read_check(lane_reg(lane, PILOT_AMP), 32'h0700 + 32'(lane), '1, " in test mode");
    read_check(tap_reg(6, 0), 32'h4000_0000, '1, " in test mode");
    scan_follow = 1'b0;
    test_mode = 1'b0;
  endtask

  // watchdog
  initial begin
    real limit_us;
    string text;
    limit_us = 500.0;
    if ($value$plusargs("watchdog_us=%s", text)) limit_us = text.atoreal();
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %s did not finish in %0.0f us", test, limit_us);
    $finish;
  end

  // main
  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test = text;
    rst_n = test == "reset_both";
    hresetn = test == "reset_both";
    case_name = test;
    // the run that starts with both resets released turns the assertions on after its first reset
    if (test == "reset_both") $assertoff;
    if ($value$plusargs("case=%s", text)) case_name = text;
    else if (test == "reset_datapath" || test == "reset_both" || test == "sync") case_name = "impulse";
    else if (test == "reset_ahb") case_name = "calibration";
    void'($value$plusargs("blocks=%d", replay_blocks));
    if ($value$plusargs("rst_ns=%s", text)) rst_n_length_ns = text.atoreal();
    if (rst_n_length_ns < 3.0 * period_ns) rst_n_length_ns = 3.0 * period_ns;
    #1;

    case (test)
      "reset_datapath": datapath_reset_test();
      "reset_ahb": ahb_reset_test();
      "reset_both": both_reset_test();
      "sync": sync_test();
      "ram": ram_test();
      default: vector_test(case_name, test == "workload");
    endcase

    repeat (8) @(negedge hclk);
    $display("%s: %0d DAC samples compared, %0d checked zero, %0d mismatches, %0d bus transfers, longest wait %0d, %0d late actions", test,
             u_monitor.checked, u_monitor.zero_checked, u_monitor.mismatches, u_bus.transfers, u_bus.longest_waits, late_actions);
    errors += u_monitor.errors + u_monitor.mismatches + u_bus.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
