module reset_tb;

  import ahb_bench_pkg::*;
  import reset_bench_pkg::*;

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
  localparam logic [15:0] ADAPT_MU = 16'h0110;
  localparam logic [15:0] SYNC_STATUS = 16'h0114;
  localparam logic [15:0] SYN_SAT = 16'h0118;
  localparam logic [15:0] DWELL = 16'h011c;
  localparam logic [31:0] ID_VALUE = 32'h4946_5301;
  localparam logic [31:0] TAP_UNITY = 32'h4000_0000;

  localparam int LANE_CTRL = 'h00;
  localparam int PILOT_AMP = 'h04;
  localparam int LOOP_DELAY = 'h08;
  localparam int LOOP_MU = 'h0c;
  localparam int CORR_SHIFT = 'h10;
  localparam int LANE_STATUS = 'h14;
  localparam int SAT_COUNT = 'h18;
  localparam int ANT_UNDERFLOW = 'h1c;
  localparam int MON_UNDERFLOW = 'h20;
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
  logic         rst_n = 1'b1;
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
  logic         hresetn = 1'b1;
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
  logic         scan_clk = 1'b0;
  logic [17:0]  scan_out;

  // the source's valid, masked by the first-cycle tests
  logic [7:0]   source_ant_tvalid;
  logic [7:0]   source_mon_tvalid;
  logic [7:0]   ant_mask = '1;
  logic [7:0]   mon_mask = '1;

  assign ant_tvalid = source_ant_tvalid & ant_mask;
  assign mon_tvalid = source_mon_tvalid & mon_mask;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (18'd0),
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
    .ant_tvalid (source_ant_tvalid),
    .mon_tdata  (mon_tdata),
    .mon_tvalid (source_mon_tvalid)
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

  // Lane ports, RAM pins and the bridge handshake, which the specification names but the
  // top's ports do not show. The checker sees the acknowledge on either of its two wires.
  reset_checks u_checks (
    .clk_f      (clk_f),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .lane_clk_h ({dut.u_lane7.clk_h, dut.u_lane6.clk_h, dut.u_lane5.clk_h, dut.u_lane4.clk_h,
                  dut.u_lane3.clk_h, dut.u_lane2.clk_h, dut.u_lane1.clk_h, dut.u_lane0.clk_h}),
    .lane_clk_q ({dut.u_lane7.clk_q, dut.u_lane6.clk_q, dut.u_lane5.clk_q, dut.u_lane4.clk_q,
                  dut.u_lane3.clk_q, dut.u_lane2.clk_q, dut.u_lane1.clk_q, dut.u_lane0.clk_q}),
    .lane_rst_n ({dut.u_lane7.rst_n, dut.u_lane6.rst_n, dut.u_lane5.rst_n, dut.u_lane4.rst_n,
                  dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n}),
    .ant_tready (ant_tready),
    .mon_tready (mon_tready),
    .dac_frame  (dac_frame),
    .cal_enable ({dut.u_cal3.u_ram.ce_in, dut.u_cal2.u_ram.ce_in, dut.u_cal1.u_ram.ce_in, dut.u_cal0.u_ram.ce_in}),
    .corr_write ({dut.u_corr3.u_ram.wen_in, dut.u_corr2.u_ram.wen_in, dut.u_corr1.u_ram.wen_in, dut.u_corr0.u_ram.wen_in}),
    .corr_read  ({dut.u_corr3.u_ram.ren_in, dut.u_corr2.u_ram.ren_in, dut.u_corr1.u_ram.ren_in, dut.u_corr0.u_ram.ren_in}),
    .req        (dut.u_ahb.req),
    .ack        (|dut.u_bridge.ack)
  );

  // run settings
  string       test = "mid_rst_n";
  string       fault = "";
  real         period_ns = 0.8889;
  real         hclk_ns = 5.0;
  real         hclk_offset_ns = 1.3;
  real         rst_n_min_ns = 3.0;
  int          seed = 1;
  int          errors = 0;
  logic [31:0] random_state = 32'h2545_f491;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if ($value$plusargs("fault=%s", text)) fault = text;
    hclk_offset_ns = real'(random_below(5000)) / 1000.0;
    if (rst_n_min_ns < 3.0 * period_ns) rst_n_min_ns = 3.0 * period_ns;
  end

  initial begin
    #0.2;
    forever begin
      #(period_ns / 2.0) clk_f = 1'b1;
      #(period_ns / 2.0) clk_f = 1'b0;
    end
  end

  // A test moves the phase of hclk by delaying one rising edge (hclk_delay_ns, set in the
  // low phase before it).
  real hclk_delay_ns = 0.0;

  initial begin
    #0.2;
    #(hclk_offset_ns);
    forever begin
      #(hclk_ns / 2.0);
      if (hclk_delay_ns > 0.0) begin
        #(hclk_delay_ns);
        hclk_delay_ns = 0.0;
      end
      hclk = 1'b1;
      #(hclk_ns / 2.0) hclk = 1'b0;
    end
  end

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  function automatic bit wrong(input string check);
    return fault == check;
  endfunction

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] %s: check %s: %s", $realtime, test, check, text);
  endtask

  // bus, one transfer at a time
  bit bus_busy = 0;

  task automatic bus_lock();
    while (bus_busy) @(negedge hclk);
    bus_busy = 1;
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata,
                            output response_t response);
    bus_lock();
    @(negedge hclk);
    u_bus.transfer(write, address, data, SIZE_WORD, rdata, response);
    bus_busy = 0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data, input string check = "bus");
    response_t response;
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused, response);
    if ((response != OKAY) != wrong(check)) fail(check, $sformatf("write of 0x%04h answered %s, expected OKAY", address, response.name()));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data, input string check = "bus");
    response_t response;
    bus_access(1'b0, address, '0, data, response);
    if (response != OKAY) fail(check, $sformatf("read of 0x%04h answered %s, expected OKAY", address, response.name()));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask, input string check,
                            input string what = "");
    logic [31:0] data;
    read_value(address, data, check);
    if (wrong(check)) want = ~want;
    if ((data & mask) !== (want & mask))
      fail(check, $sformatf("0x%04h%s read %08h, expected %08h under mask %08h", address, what, data, want, mask));
  endtask

  // polls the slave's view of the datapath reset
  task automatic wait_status(input bit in_reset);
    response_t response;
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      bus_access(1'b0, STATUS, '0, data, response);
      if (response == OKAY && data[0] == in_reset) return;
    end
    fail("status_view", $sformatf("STATUS never read %0d", in_reset));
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
        fail("restart", "ant_tready never rose after reset");
        return;
      end
    end
  endtask

  task automatic wait_blocks(input int block);
    int limit;
    limit = 4 * block + 400;
    if (wrong("restart")) block += 100000;
    while (u_monitor.last_block_checked < block && limit > 0) begin
      wait_frames(1);
      limit--;
    end
    if (limit == 0) fail("restart", $sformatf("block %0d never reached the DAC", block));
  endtask

  // resets
  realtime reset_fall = -1.0;
  realtime ready_rise = -1.0;
  int      hresets = 0;

  always @(negedge rst_n) reset_fall = $realtime;
  always @(posedge ant_tready[0]) ready_rise = $realtime;
  always @(negedge hresetn) hresets++;

  // the datapath is between the assertion of rst_n and the rise of tready
  function automatic bit datapath_held();
    return reset_fall >= 0.0 && ready_rise < reset_fall;
  endfunction

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // asserted in the second half of an hclk cycle and held for two rising edges
  task automatic pulse_hresetn();
    @(negedge hclk);
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(7.0);
    rst_n = 1'b1;
    wait_ready();
    wait_status(0);
  endtask

  // vector cases
  string       case_folder = "";
  int          samples = 0;
  int          action_count = 0;
  int          action_sample [MAX_ACTIONS];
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

    case_folder = {"tests/cases/", name};
    samples = 0;
    file = $fopen({case_folder, "/meta.txt"}, "r");
    if (file == 0) begin
      fail("case", $sformatf("case %s has no meta.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %s", key, value) != 2) continue;
      if (key == "samples") samples = value.atoi();
      else if (key == "cancel_taps" && value.atoi() != TAPS)
        fail("case", $sformatf("case %s was made for %0d canceller taps, the design has %0d", name, value.atoi(), TAPS));
    end
    $fclose(file);
    if (samples <= 0 || samples > MAX_SAMPLES) begin
      fail("case", $sformatf("case %s: %0d samples", name, samples));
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
          fail("case", $sformatf("%s/ahb.txt: cannot read '%s'", case_folder, line));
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
    u_source.load(case_folder, samples);
    u_monitor.load(case_folder, samples, 0);
  endtask

  // The player runs the case's bus actions in order against the sample count, and can be
  // held between two actions.
  bit player_running = 0;
  bit player_hold = 0;
  bit player_in_access = 0;
  int actions_done = 0;

  task automatic play();
    response_t response;
    logic [31:0] data;
    player_running = 1;
    actions_done = 0;
    for (int index = 0; index < action_count; index++) begin
      forever begin
        @(negedge hclk);
        if (u_source.sample_count >= action_sample[index] && !player_hold && !bus_busy) break;
      end
      bus_busy = 1;
      player_in_access = 1;
      u_bus.transfer(action_write[index], action_address[index], action_data[index], SIZE_WORD, data, response);
      player_in_access = 0;
      bus_busy = 0;
      if (response != OKAY || (!action_write[index] && (data & action_mask[index]) !== (action_data[index] & action_mask[index])))
        fail("case", $sformatf("action %0d at sample %0d: %s 0x%04h answered %s with %08h, expected %08h", index, action_sample[index],
                               action_write[index] ? "write" : "read", action_address[index], response.name(),
                               action_write[index] ? action_data[index] : data, action_data[index]));
      actions_done = index + 1;
    end
    player_running = 0;
  endtask

  // holds the player before an action that lies more than margin samples ahead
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

  // Registers with a value to check, reached through the bridge. The model keeps one value,
  // or two where a reset leaves it open whether a write was performed.
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    bit          cleared;
    logic [31:0] value;
    logic [31:0] other;
    bit          open;
  } scratch_t;

  scratch_t scratch [4];

  task automatic scratch_init();
    scratch[0] = '{address: lane_reg(2, REF + 4 * 7), mask: 32'hffff_ffff, cleared: 1, value: 0, other: 0, open: 0};
    scratch[1] = '{address: ADAPT_MU, mask: 32'h0000_000f, cleared: 1, value: 0, other: 0, open: 0};
    scratch[2] = '{address: lane_reg(5, LOOP_DELAY), mask: 32'h0000_ffff, cleared: 1, value: 0, other: 0, open: 0};
    scratch[3] = '{address: cal_word(6, 251), mask: 32'hffff_ffff, cleared: 0, value: 0, other: 0, open: 0};
    foreach (scratch[index]) begin
      scratch[index].value = random_word() & scratch[index].mask;
      write_ok(scratch[index].address, scratch[index].value);
    end
  endtask

  task automatic scratch_reset();
    foreach (scratch[index]) begin
      if (scratch[index].cleared) begin
        scratch[index].value = 0;
        scratch[index].open = 0;
      end
    end
  endtask

  function automatic bit scratch_matches(input int index, input logic [31:0] data);
    logic [31:0] mask;
    mask = scratch[index].mask;
    return (data & mask) == (scratch[index].value & mask) || (scratch[index].open && (data & mask) == (scratch[index].other & mask));
  endfunction

  task automatic scratch_check(input int index, input string what);
    logic [31:0] data;
    read_value(scratch[index].address, data, "write_once");
    if (!scratch_matches(index, data) != wrong("write_once"))
      fail("write_once", $sformatf("0x%04h%s read %08h, expected %08h%s", scratch[index].address, what, data, scratch[index].value,
                                   scratch[index].open ? $sformatf(" or %08h", scratch[index].other) : ""));
    scratch[index].value = data;
    scratch[index].open = 0;
  endtask

  // mid_rst_n: traffic on the bus while rst_n comes and goes
  bit traffic_stop = 0;
  int traffic_counts [4];
  int window_counts [4];

  typedef enum int {
    QUIET,
    STRADDLE,
    HELD,
    RELEASE
  } window_t;

  // Where an access lies against the last reset. The slave is taken to see the datapath
  // reset, and its end, within three hclk cycles.
  function automatic window_t window_of(input realtime start, input realtime finish);
    realtime lag;
    lag = 3.0 * hclk_ns;
    if (reset_fall < 0.0 || finish < reset_fall) return QUIET;
    if (start < reset_fall + lag - hclk_ns / 2.0) return STRADDLE;
    if (datapath_held()) return HELD;
    if (start < ready_rise + lag) return RELEASE;
    return QUIET;
  endfunction

  task automatic traffic();
    response_t response;
    logic [31:0] data;
    logic [31:0] value;
    realtime start;
    window_t window;
    int kind;
    int index;
    int waits;

    while (!traffic_stop) begin
      kind = random_below(4);
      index = random_below(4);
      value = random_word() & scratch[index].mask;
      bus_lock();
      @(negedge hclk);
      start = $realtime;
      case (kind)
        0: u_bus.transfer(1'b0, ID, '0, SIZE_WORD, data, response);
        1: u_bus.transfer(1'b0, STATUS, '0, SIZE_WORD, data, response);
        2: u_bus.transfer(1'b1, scratch[index].address, value, SIZE_WORD, data, response);
        default: u_bus.transfer(1'b0, scratch[index].address, '0, SIZE_WORD, data, response);
      endcase
      waits = u_bus.last_waits;
      bus_busy = 0;
      window = window_of(start, $realtime);
      traffic_counts[kind]++;
      if (kind >= 2) window_counts[window]++;

      if (kind < 2) begin
        if (response != OKAY || waits != 0)
          fail("slave_answer", $sformatf("%s read answered %s after %0d wait states", kind == 0 ? "ID" : "STATUS", response.name(), waits));
        else if (kind == 0 && ((data != ID_VALUE) != wrong("slave_answer")))
          fail("slave_answer", $sformatf("ID read %08h", data));
        else if (kind == 1 && (window == HELD || window == QUIET) && ((data[0] != (window == HELD)) != wrong("status_view")))
          fail("status_view", $sformatf("STATUS read %08h %s the datapath reset", data, window == HELD ? "in" : "outside"));
        continue;
      end

      if (response != OKAY && response != ERROR) begin
        fail("datapath_error", $sformatf("access to 0x%04h answered %s", scratch[index].address, response.name()));
        continue;
      end
      if (window == HELD && ((response != ERROR) != wrong("datapath_error")))
        fail("datapath_error", $sformatf("%s of 0x%04h in the datapath reset answered %s", kind == 2 ? "write" : "read",
                                         scratch[index].address, response.name()));
      if (window == QUIET && ((response != OKAY) != wrong("datapath_okay")))
        fail("datapath_okay", $sformatf("%s of 0x%04h outside the datapath reset answered %s", kind == 2 ? "write" : "read",
                                        scratch[index].address, response.name()));

      // A write that rst_n meets is performed at most once, before the reset clears it.
      // Once the datapath reset has ended, ERROR means not performed.
      if (kind == 2) begin
        if (window == STRADDLE && scratch[index].cleared) begin
          scratch[index].value = 0;
          scratch[index].open = 0;
        end else if (window == STRADDLE && response != OKAY) begin
          scratch[index].other = value;
          scratch[index].open = 1;
        end else if (response == OKAY) begin
          scratch[index].value = value;
          scratch[index].open = 0;
        end
      end else if (response == OKAY && window != STRADDLE) begin
        if (!scratch_matches(index, data) != wrong("write_once"))
          fail("write_once", $sformatf("0x%04h read %08h, expected %08h%s", scratch[index].address, data, scratch[index].value,
                                       scratch[index].open ? $sformatf(" or %08h", scratch[index].other) : ""));
        scratch[index].value = data;
        scratch[index].open = 0;
      end
    end
  endtask

  task automatic mid_rst_n_test();
    load_case("impulse");
    if (samples == 0) return;
    power_up();
    scratch_init();
    fork
      traffic();
    join_none

    // three resets in mid-traffic, each followed by a restart that the monitor compares
    for (int round = 0; round < 3; round++) begin
      wait_samples(150 + random_below(150));
      fork
        pulse_rst_n(rst_n_min_ns + real'(random_below(60000)) / 1000.0);
        scratch_reset();
      join
      wait_ready();
      wait_blocks(140);
    end
    traffic_stop = 1;
    while (bus_busy) @(negedge hclk);
    wait_status(0);
    foreach (scratch[index]) scratch_check(index, " after the traffic");
    $display("traffic: %0d ID reads, %0d STATUS reads, %0d writes, %0d reads", traffic_counts[0], traffic_counts[1],
             traffic_counts[2], traffic_counts[3]);
    $display("datapath accesses: %0d quiet, %0d met by rst_n, %0d in the datapath reset, %0d at its end", window_counts[QUIET],
             window_counts[STRADDLE], window_counts[HELD], window_counts[RELEASE]);
    if (window_counts[HELD] == 0) fail("datapath_error", "no datapath access lay in the datapath reset");
  endtask

  // mid_hresetn: the workload streams on while the bus is reset under a transfer
  task automatic mid_hresetn_test();
    logic [31:0] data;
    logic [31:0] corr_i;
    logic [31:0] corr_q;
    logic [31:0] cal_before;
    logic [31:0] cal_value;
    response_t response;
    int lane;
    int pick;
    int abandoned;
    int loaded;
    bit checked [logic [15:0]];

    abandoned = 0;
    loaded = 0;
    load_case("workload");
    if (samples == 0) return;
    power_up();
    fork
      play();
    join_none

    for (int round = 0; round < 3; round++) begin
      wait_samples(1600 + 700 * round + random_below(400));
      hold_player(64);
      bus_busy = 1;

      // the slave's own register holds a correlation word's Q half
      lane = random_below(LANES);
      @(negedge hclk);
      u_bus.transfer(1'b0, corr_word(lane / 2, lane % 2, 0, random_below(16)), '0, SIZE_WORD, corr_i, response);
      @(negedge hclk);
      u_bus.transfer(1'b0, CORR_Q, '0, SIZE_WORD, corr_q, response);
      @(negedge hclk);
      u_bus.transfer(1'b0, cal_word(lane, 200 + round), '0, SIZE_WORD, cal_before, response);

      // hresetn in a datapath transfer that the player does not need
      pick = random_below(3);
      cal_value = random_word();
      fork
        begin
          @(negedge hclk);
          if (pick == 0) u_bus.transfer(1'b0, lane_reg(lane, PILOT_AMP), '0, SIZE_WORD, data, response);
          else if (pick == 1) u_bus.transfer(1'b1, cal_word(lane, 200 + round), cal_value, SIZE_WORD, data, response);
          else u_bus.transfer(1'b0, corr_word(lane / 2, lane % 2, 1, random_below(16)), '0, SIZE_WORD, data, response);
        end
        begin
          @(negedge hclk);
          repeat (1 + random_below(6)) @(negedge hclk);
          hresetn = 1'b0;
          @(posedge hclk);
          @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      if (response == ABANDONED) abandoned++;

      // the first cycle after hresetn
      u_bus.transfer(1'b1, cal_word(lane, 210 + round), ~cal_value, SIZE_WORD, data, response);
      if ((response != OKAY) != wrong("first_ahb"))
        fail("first_ahb", $sformatf("write in the first cycle after hresetn answered %s", response.name()));
      bus_busy = 0;
      read_check(cal_word(lane, 210 + round), ~cal_value, '1, "first_ahb", " written in the first cycle after hresetn");
      read_check(CORR_Q, 32'h0, '1, "slave_reset", $sformatf(" after hresetn (it held %08h)", corr_q));
      read_check(ID, ID_VALUE, '1, "slave_answer");
      read_check(STATUS, 32'h0, 32'h1, "status_view", " after hresetn alone");
      read_value(cal_word(lane, 200 + round), data, "retained");
      if (pick == 1 ? (data != cal_before && data != cal_value) : (data != cal_before))
        fail("retained", $sformatf("calibration entry read %08h after hresetn under its write, expected %08h%s", data, cal_before,
                                   pick == 1 ? $sformatf(" or %08h", cal_value) : ""));

      // the last lane settings that the case wrote are still there
      checked.delete();
      for (int index = actions_done - 1; index >= 0 && checked.size() < 6; index--) begin
        logic [15:0] address;
        address = action_address[index];
        if (action_write[index] && address[15:11] == 5'b00010 && address[7:0] < 8'h14 && !checked.exists(address)) begin
          read_check(address, action_data[index], '1, "retained", " after hresetn alone");
          checked[address] = 1;
        end
      end
      if (corr_q != 0) loaded++;
      player_hold = 0;
    end
    $display("%0d of 3 transfers abandoned by hresetn, CORR_Q held a word before %0d", abandoned, loaded);
    if (abandoned == 0) fail("first_ahb", "hresetn met no transfer in flight");
    if (loaded == 0) fail("slave_reset", "CORR_Q held zero before every hresetn");
    wait_blocks(4000);
  endtask

  // first_hresetn: transfers in the first hclk cycle after hresetn ends
  task automatic first_hresetn_test();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    response_t response;
    int kind;
    int lane;

    u_source.use_random(32'(seed));
    power_up();
    for (int round = 0; round < 16; round++) begin
      kind = round % 8;
      lane = random_below(LANES);
      value = random_word();
      case (kind)
        0, 1: address = lane_reg(lane, REF + 4 * random_below(15));
        2, 3: address = cal_word(lane, random_below(256));
        4: address = ID;
        5: address = CORR_Q;
        6: address = ADAPT_MU;
        default: address = lane_reg(lane, LOOP_MU);
      endcase
      if (kind == 1 || kind == 3 || kind >= 6) write_ok(address, value);

      // half of the rounds reset the bus under a datapath write
      bus_lock();
      if (round >= 8) begin
        fork
          begin
            @(negedge hclk);
            u_bus.transfer(1'b1, lane_reg(lane, REF + 4 * 15), random_word(), SIZE_WORD, data, response);
          end
          begin
            @(negedge hclk);
            repeat (random_below(12)) @(negedge hclk);
            pulse_hresetn_here();
          end
        join
      end else begin
        @(negedge hclk);
        pulse_hresetn_here();
      end

      // address phase at the first rising edge after the release
      if (kind == 0 || kind == 2 || kind == 6 || kind == 7) begin
        u_bus.transfer(1'b1, address, ~value, SIZE_WORD, data, response);
        bus_busy = 0;
        if ((response != OKAY) != wrong("first_ahb"))
          fail("first_ahb", $sformatf("write of 0x%04h in the first cycle after hresetn answered %s", address, response.name()));
        read_check(address, ~value, kind >= 6 ? 32'h0000_000f : '1, "first_ahb", " written in the first cycle after hresetn");
      end else begin
        u_bus.transfer(1'b0, address, '0, SIZE_WORD, data, response);
        bus_busy = 0;
        if (kind == 4) value = ID_VALUE;
        if (kind == 5) value = '0;
        if ((response != OKAY || data != value) != wrong("first_ahb"))
          fail("first_ahb", $sformatf("read of 0x%04h in the first cycle after hresetn answered %s with %08h, expected %08h", address,
                                      response.name(), data, value));
        if (kind >= 4 && u_bus.last_waits != 0)
          fail("slave_answer", $sformatf("read of 0x%04h in the first cycle after hresetn took %0d wait states", address, u_bus.last_waits));
      end
    end
  endtask

  task automatic pulse_hresetn_here();
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // first_rst_n: the first stream cycle and the first bus access after the datapath reset
  typedef enum int {
    ALL_VALID,
    FIRST_INVALID,
    RESET_INVALID
  } valid_plan_t;

  valid_plan_t ant_plan = ALL_VALID;
  valid_plan_t mon_plan = ALL_VALID;

  // Valid follows the plan from the assertion of rst_n to the clk_q edge after the first
  // cycle with tready high.
  task automatic run_valid_plan();
    wait (!rst_n);
    ant_mask = ant_plan == RESET_INVALID ? 8'h00 : 8'hff;
    mon_mask = mon_plan == RESET_INVALID ? 8'h00 : 8'hff;
    wait (ant_tready != 8'hff);
    wait (ant_tready == 8'hff);
    if (wrong("first_stream")) begin
      @(negedge clk_f);
      wait_frames(1);
    end
    ant_mask = ant_plan == FIRST_INVALID ? 8'h00 : 8'hff;
    mon_mask = mon_plan == FIRST_INVALID ? 8'h00 : 8'hff;
    @(negedge clk_f);
    wait_frames(1);
    ant_mask = 8'hff;
    mon_mask = 8'hff;
  endtask

  string outcomes = "";

  task automatic first_rst_n_test();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    response_t response;
    int delay;
    bit write;

    u_source.use_random(32'(seed));
    power_up();
    outcomes = "";
    for (int round = 0; round < 12; round++) begin
      delay = round % 6;
      write = round < 6;
      address = lane_reg(random_below(LANES), REF + 4 * random_below(16));
      value = random_word() | 32'h1;
      write_ok(address, value);
      ant_plan = round % 2 == 0 ? FIRST_INVALID : RESET_INVALID;
      mon_plan = round % 2 == 0 ? RESET_INVALID : FIRST_INVALID;

      wait_frames(1 + random_below(4));
      #(real'(random_below(4000)) / 1000.0);
      fork
        pulse_rst_n(rst_n_min_ns);
        run_valid_plan();
        begin
          // address phase at the first hclk edge after the datapath reset ends, or delay edges later
          bus_lock();
          wait (!rst_n);
          wait (ant_tready != 8'hff);
          wait (ant_tready == 8'hff);
          repeat (delay) begin
            @(posedge hclk);
            #(0.5);
          end
          u_bus.transfer(write, address, write ? ~value : '0, SIZE_WORD, data, response);
          bus_busy = 0;
        end
      join

      // ERROR while the slave still shows the reset, else performed, and OKAY from the third cycle
      outcomes = {outcomes, response == OKAY ? "O" : response == ERROR ? "E" : "H"};
      if (response != OKAY && response != ERROR)
        fail("first_after_datapath", $sformatf("access %0d hclk cycles after the datapath reset answered %s", delay, response.name()));
      if (delay >= 3 && ((response != OKAY) != wrong("first_after_datapath")))
        fail("first_after_datapath", $sformatf("access %0d hclk cycles after the datapath reset answered %s", delay, response.name()));
      if (write) begin
        read_check(address, response == OKAY ? ~value : 32'h0, '1, "first_after_datapath",
                   $sformatf(" after a write answered %s %0d cycles after the datapath reset", response.name(), delay));
        wait_frames(24);
        read_check(address, response == OKAY ? ~value : 32'h0, '1, "first_after_datapath", " later");
      end else if (response == OKAY && data != 0) begin
        fail("first_after_datapath", $sformatf("read %0d cycles after the datapath reset returned %08h from a cleared register", delay, data));
      end

      // the sample of the first cycle with tready high is taken, none before it
      for (int lane = 0; lane < LANES; lane++) begin
        read_check(lane_reg(lane, ANT_UNDERFLOW), ant_plan == FIRST_INVALID ? 32'd1 : 32'd0, 32'hffff, "first_stream",
                   $sformatf(" (antenna, lane %0d)", lane));
        read_check(lane_reg(lane, MON_UNDERFLOW), mon_plan == FIRST_INVALID ? 32'd1 : 32'd0, 32'hffff, "first_stream",
                   $sformatf(" (monitor, lane %0d)", lane));
      end
    end
    $display("first accesses after the datapath reset, write then read, by hclk cycle 0 to 5: %s", outcomes);
  endtask

  // Random start state: random streams and a random configuration, written for a random
  // time, with a datapath access that may be in flight when the reset comes.
  logic [31:0] shadow [logic [15:0]];

  function automatic logic [15:0] random_config(output logic [31:0] mask);
    int lane;
    lane = random_below(LANES);
    mask = '1;
    case (random_below(12))
      0: begin mask = 32'h7; return lane_reg(lane, LANE_CTRL); end
      1: begin mask = 32'h7fff; return lane_reg(lane, PILOT_AMP); end
      2: begin mask = 32'h00ff; return lane_reg(lane, LOOP_DELAY); end
      3: begin mask = 32'hf; return lane_reg(lane, LOOP_MU); end
      4: begin mask = 32'h1f; return lane_reg(lane, CORR_SHIFT); end
      5: return lane_reg(lane, REF + 4 * random_below(16));
      6: begin mask = 32'h1; return CTRL; end
      7: begin mask = 32'h7; return DWELL_SEL; end
      8: begin mask = 32'hf; return ADAPT_MU; end
      9: return tap_reg(lane, random_below(TAPS));
      default: return cal_word(lane, random_below(256));
    endcase
  endfunction

  logic [15:0] flight_address;
  logic [31:0] flight_value;
  logic [31:0] flight_before;
  bit          flight_write;
  response_t   flight_response;

  task automatic scramble(input int round);
    logic [31:0] mask;
    logic [31:0] value;
    logic [15:0] address;
    int writes;

    u_source.use_random(32'(seed * 977 + round));
    u_monitor.unload();
    writes = random_below(10);
    for (int index = 0; index < writes; index++) begin
      address = random_config(mask);
      value = random_word() & mask;
      write_ok(address, value);
      if (address[15:8] != 8'h02) shadow[address] = value;
    end
    wait_samples(u_source.sample_count + random_below(600));
  endtask

  // an access that the reset may meet in flight
  task automatic flight();
    logic [31:0] mask;
    logic [31:0] data;
    flight_address = random_config(mask);
    if (flight_address[15:8] == 8'h02) flight_address = cal_word(random_below(LANES), random_below(256));
    flight_write = random_below(2) == 1;
    flight_value = random_word() & mask;
    flight_before = shadow.exists(flight_address) ? shadow[flight_address] : 32'h0;
    bus_access(flight_write, flight_address, flight_value, data, flight_response);
  endtask

  // register values after rst_n, read first where traffic can move them
  task automatic check_cleared(input int lane_a, input int lane_b);
    logic [31:0] data;
    int start;
    start = u_source.sample_count;
    read_check(SYN_SAT, 32'h0, 32'hffff, "reset_value");
    read_value(DWELL, data, "reset_value");
    if (data[3:0] != 4'(start / 256) && data[3:0] != 4'(u_source.sample_count / 256) || wrong("reset_value"))
      fail("reset_value", $sformatf("DWELL read %0d between samples %0d and %0d", data[3:0], start, u_source.sample_count));
    read_check(CTRL, 32'h0, 32'h1, "reset_value");
    read_check(DWELL_SEL, 32'h0, 32'hf, "reset_value");
    read_check(CAL_INDEX, 32'h0, 32'hff, "reset_value");
    read_check(ADAPT_MU, 32'h0, 32'hf, "reset_value");
    read_check(SYNC_STATUS, 32'h0, 32'h1, "reset_value");
    for (int index = 0; index < 2; index++) begin
      int lane;
      lane = index == 0 ? lane_a : lane_b;
      read_check(lane_reg(lane, SAT_COUNT), 32'h0, 32'hffff, "reset_value");
      read_check(lane_reg(lane, CORR_SAT), 32'h0, 32'hffff, "reset_value");
      read_check(lane_reg(lane, ANT_UNDERFLOW), 32'h0, 32'hffff, "reset_value");
      read_check(lane_reg(lane, MON_UNDERFLOW), 32'h0, 32'hffff, "reset_value");
      read_check(lane_reg(lane, LANE_CTRL), 32'h0, 32'h7, "reset_value");
      read_check(lane_reg(lane, PILOT_AMP), 32'h0, 32'h7fff, "reset_value");
      read_check(lane_reg(lane, LOOP_DELAY), 32'h0, 32'hffff, "reset_value");
      read_check(lane_reg(lane, LOOP_MU), 32'h0, 32'hf, "reset_value");
      read_check(lane_reg(lane, CORR_SHIFT), 32'h0, 32'h1f, "reset_value");
      read_check(lane_reg(lane, LANE_STATUS), 32'(lane), 32'h7, "reset_value");
      read_check(lane_reg(lane, REF + 4 * random_below(16)), 32'h0, '1, "reset_value");
      for (int tap = 0; tap < 4; tap++) begin
        read_check(lane_reg(lane, LANE_TAP + 4 * tap), tap == 0 ? TAP_UNITY : 32'h0, '1, "reset_value", $sformatf(" (active tap %0d)", tap));
        read_check(tap_reg(lane, tap), tap == 0 ? TAP_UNITY : 32'h0, '1, "reset_value", $sformatf(" (top copy of tap %0d)", tap));
      end
    end
  endtask

  // what no reset clears: the calibration RAMs, and everything of the datapath after hresetn alone
  task automatic check_retained(input bit datapath_too);
    foreach (shadow[address]) begin
      logic [31:0] data;
      if (!datapath_too && address[15:13] != 3'b010) continue;
      read_value(address, data, "retained");
      if (address == flight_address && flight_write && flight_response != OKAY && (data == flight_value || data == flight_before)) begin
        shadow[address] = data;
        continue;
      end
      if ((data != shadow[address]) != wrong("retained"))
        fail("retained", $sformatf("0x%04h read %08h, expected %08h", address, data, shadow[address]));
    end
  endtask

  // rst_n at its minimum length, with the impulse vectors replayed from sample 0 after it
  task automatic pulse_rst_n_impulse();
    rst_n = 1'b0;
    load_case("impulse");
    #(rst_n_min_ns);
    rst_n = 1'b1;
  endtask

  task automatic min_test(input bit datapath, input bit bus);
    real skew;
    int lane_a;
    int lane_b;
    logic [15:0] cleared [$];
    int flights [4];

    power_up();
    for (int round = 0; round < 3; round++) begin
      scramble(round);
      // together, rst_n falls within the hresetn pulse or just ahead of it
      fork
        flight();
        begin
          #(real'(random_below(60000)) / 1000.0);
          skew = real'(random_below(12000)) / 1000.0;
          fork
            if (datapath) begin
              #(bus ? skew : 0.0);
              pulse_rst_n_impulse();
            end
            if (bus) pulse_hresetn();
          join
        end
      join
      flights[flight_response]++;
      if (flight_write && flight_response == OKAY) shadow[flight_address] = flight_value;

      if (datapath) begin
        lane_a = random_below(LANES);
        lane_b = (lane_a + 1 + random_below(LANES - 1)) % LANES;
        cleared.delete();
        foreach (shadow[address]) if (address[15:13] != 3'b010) cleared.push_back(address);
        foreach (cleared[index]) shadow.delete(cleared[index]);
        wait_ready();
        wait_status(0);
        check_cleared(lane_a, lane_b);
        check_retained(1'b0);
        wait_blocks(140);
      end else begin
        read_check(STATUS, 32'h0, 32'h1, "status_view", " after hresetn alone");
        check_retained(1'b1);
      end
      if (bus) begin
        read_check(CORR_Q, 32'h0, '1, "slave_reset", " after hresetn");
        read_check(ID, ID_VALUE, '1, "slave_answer");
      end
    end
    $display("accesses met by the reset: %0d OKAY, %0d ERROR, %0d abandoned", flights[OKAY], flights[ERROR], flights[ABANDONED]);
  endtask

  // bridge_*: a reset in each phase of the bridge's four-phase handshake
  int phase_hits [5];

  function automatic bit bridge_value_ok(input bit datapath, input bit cleared, input bit write, input phase_t seen,
                                         input logic [31:0] data, input logic [31:0] previous, input logic [31:0] value);
    if (datapath && cleared) return data == 0;
    if (!write) return data == previous;
    if (seen == ACKNOWLEDGE || seen == WITHDRAW || seen == SETTLE) return data == value;
    return data == value || data == previous;
  endfunction

  task automatic bridge_test(input bit datapath);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] again;
    logic [15:0] address;
    response_t response;
    phase_t target;
    phase_t seen;
    bit write;
    bit ram;
    int kind;
    int requests;
    int delay;

    u_source.use_random(32'(seed));
    power_up();
    // Four rounds in each phase, at its first to fourth cycle, then eight more that step
    // through the request phase, where the clk_q side works and may hold a RAM enable.
    for (int round = 0; round < 24; round++) begin
      target = round < 16 ? phase_t'(1 + round % 4) : REQUEST;
      delay = round < 16 ? round / 4 : datapath ? 4 * (round - 15) : round - 12;
      kind = round >= 16 && round % 2 == 0 ? 2 : random_below(4);
      ram = kind == 2;
      write = kind != 3;
      case (kind)
        0: address = lane_reg(random_below(LANES), REF + 4 * random_below(16));
        1: address = ADAPT_MU;
        2: address = cal_word(random_below(LANES), random_below(256));
        default: address = lane_reg(random_below(LANES), PILOT_AMP);
      endcase
      previous = random_word();
      if (kind == 1) previous &= 32'hf;
      if (kind == 3) previous &= 32'h7fff;
      write_ok(address, previous);
      value = kind == 1 ? ~previous & 32'hf : ~previous;
      again = kind == 1 ? (previous ^ 32'h5) & 32'hf : previous ^ 32'h5;

      // the handshake of the previous transfer settles first
      bus_lock();
      while (u_checks.phase != IDLE) @(negedge hclk);
      requests = u_checks.request_rises;
      fork
        begin
          @(negedge hclk);
          u_bus.transfer(write, address, value, SIZE_WORD, data, response);
        end
        begin
          // the reset lands delay cycles into the phase, of clk_f for rst_n and of hclk for hresetn
          while (u_checks.phase != target || u_checks.request_rises == requests) #(0.05);
          if (datapath) begin
            repeat (delay) @(posedge clk_f);
            #(real'(random_below(800)) / 1000.0);
          end else begin
            @(negedge hclk);
            repeat (delay) @(negedge hclk);
          end
          seen = u_checks.phase;
          phase_hits[seen]++;
          if (datapath) pulse_rst_n(rst_n_min_ns);
          else hresetn = 1'b0;
        end
      join

      if (datapath) begin
        if (response != OKAY && response != ERROR)
          fail("write_once", $sformatf("access with rst_n in phase %s answered %s", seen.name(), response.name()));
        bus_busy = 0;
        wait_ready();
        wait_status(0);
        bus_lock();
        @(negedge hclk);
      end else begin
        @(posedge hclk);
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end

      // The first transfer reads the target or writes it again. A write that the clk_q side
      // acknowledged has been performed, and a cleared register keeps its reset value.
      if (round % 2 == 0) begin
        u_bus.transfer(1'b0, address, '0, SIZE_WORD, data, response);
        bus_busy = 0;
        if ((response != OKAY) != wrong("first_ahb"))
          fail("first_ahb", $sformatf("read of 0x%04h in the first cycle after the reset answered %s", address, response.name()));
        if (!bridge_value_ok(datapath, !ram, write, seen, data, previous, value) != wrong("write_once"))
          fail("write_once", $sformatf("0x%04h read %08h after %s in phase %s of a %s of %08h over %08h", address, data,
                                       datapath ? "rst_n" : "hresetn", seen.name(), write ? "write" : "read", value, previous));
        wait_frames(30);
        read_check(address, data, '1, "write_once", " again, later");
      end else begin
        u_bus.transfer(1'b1, address, again, SIZE_WORD, data, response);
        bus_busy = 0;
        if ((response != OKAY) != wrong("first_ahb"))
          fail("first_ahb", $sformatf("write of 0x%04h in the first cycle after the reset answered %s", address, response.name()));
        wait_frames(30);
        read_check(address, again, '1, "write_once",
                   $sformatf(" after a write in the first cycle after %s in phase %s", datapath ? "rst_n" : "hresetn", seen.name()));
      end
    end

    for (int index = 1; index <= 4; index++) begin
      phase_t phase;
      phase = phase_t'(index);
      if ((phase_hits[index] == 0) != wrong("phase_cover"))
        fail("phase_cover", $sformatf("no reset landed in phase %s", phase.name()));
    end
    $display("resets by handshake phase: request %0d, acknowledge %0d, withdraw %0d, settle %0d, idle %0d", phase_hits[1],
             phase_hits[2], phase_hits[3], phase_hits[4], phase_hits[0]);
  endtask

  // bridge_stale: hresetn at its minimum length in each hclk cycle of a bridge read or write,
  // at many phases of hclk against clk_q, and then a read of another register in the first
  // hclk cycle after hresetn. A late acknowledge of the access that hresetn cut must not end
  // that read.
  localparam int STALE_PHASES = 40;

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
  } target_t;

  target_t stale_cut [3];
  target_t stale_next;
  realtime q_rise = -1.0;
  realtime q_period = 0.0;
  bit      stale_window = 0;
  bit      stale_ack = 0;
  int      stale_trials = 0;
  int      stale_abandoned = 0;
  int      stale_late = 0;
  int      stale_misses = 0;
  int      stale_phase_hits [5];

  always @(posedge u_checks.lane_clk_q[0]) begin
    if (q_rise >= 0.0) q_period = $realtime - q_rise;
    q_rise = $realtime;
  end

  // an acknowledge that rises after hresetn and before the next request belongs to the cut access
  always @(posedge u_checks.req) stale_window = 0;
  always @(posedge u_checks.ack) if (stale_window) stale_ack = 1;

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic logic [31:0] stale_value(input int index);
    logic [31:0] value;
    do value = random_word() & stale_cut[index].mask;
    while (value == 0 || value == stale_cut[index].value || value == (stale_next.value & stale_cut[index].mask));
    return value;
  endfunction

  // hclk cycles from the address phase of a read until the handshake has settled
  task automatic stale_span(input int index, output int span);
    logic [31:0] data;
    response_t response;
    int cycles;
    span = 0;
    for (int trial = 0; trial < 8; trial++) begin
      bus_lock();
      while (u_checks.phase != IDLE) @(negedge hclk);
      @(negedge hclk);
      hclk_delay_ns = real'(trial) * q_period / 8.0;
      fork
        u_bus.transfer(1'b0, stale_cut[index].address, '0, SIZE_WORD, data, response);
        begin
          int requests;
          requests = u_checks.request_rises;
          cycles = 0;
          @(posedge hclk);
          do begin
            @(negedge hclk);
            cycles++;
          end while (cycles < 100 && (u_checks.request_rises == requests || u_checks.phase != IDLE));
        end
      join
      bus_busy = 0;
      if (cycles > span) span = cycles;
    end
  endtask

  task automatic stale_trial(input int index, input bit write, input int cycle, input real phase);
    logic [31:0] data;
    logic [31:0] cut_data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [15:0] address;
    response_t response;
    response_t cut_response;
    phase_t seen;
    string access;
    string where;

    address = stale_cut[index].address;
    mask = stale_cut[index].mask;
    value = stale_value(index);

    // the last read before a cut write is of the cut register, so that its stale answer differs
    if (write) read_check(address, stale_cut[index].value, mask, "write_once", " before the cut write");

    // address phase at the rising edge that lands phase ns after a clk_q rise
    bus_lock();
    while (u_checks.phase != IDLE) @(negedge hclk);
    @(negedge hclk);
    hclk_delay_ns = wrap(phase - ($realtime + hclk_ns / 2.0 - q_rise), q_period);
    seen = IDLE;
    stale_ack = 0;

    // hresetn sampled low at the rising edges cycle and cycle + 1 after the address phase
    fork
      u_bus.transfer(write, address, value, SIZE_WORD, cut_data, cut_response);
      begin
        repeat (cycle) @(negedge hclk);
        #(0.5);
        seen = u_checks.phase;
        stale_window = 1;
        hresetn = 1'b0;
        @(posedge hclk);
        @(posedge hclk);
        @(negedge hclk);
        #(0.5);
        hresetn = 1'b1;
      end
    join

    // the first hclk cycle after hresetn
    u_bus.transfer(1'b0, stale_next.address, '0, SIZE_WORD, data, response);
    bus_busy = 0;

    stale_trials++;
    stale_phase_hits[seen]++;
    if (cut_response == ABANDONED) stale_abandoned++;
    stale_window = 0;
    if (stale_ack) stale_late++;
    access = write ? "write" : "read";
    where = $sformatf("hresetn at hclk cycle %0d of a %s of 0x%04h (address phase %0.3f ns after a clk_q rise, handshake in %s)",
                      cycle, access, address, phase, seen.name());
    if (response != OKAY || (data & stale_next.mask) != (stale_next.value & stale_next.mask)) stale_misses++;
    if ((response != OKAY || (data & stale_next.mask) != (stale_next.value & stale_next.mask)) != wrong("own_data"))
      fail("own_data", $sformatf("read of 0x%04h in the first cycle after %s answered %s with %08h, expected OKAY with %08h",
                                 stale_next.address, where, response.name(), data, stale_next.value));
    if (!write && cut_response == OKAY && (cut_data & mask) != (stale_cut[index].value & mask))
      fail("own_data", $sformatf("cut read answered OKAY with %08h, expected %08h (%s)", cut_data, stale_cut[index].value, where));

    // a cut write is performed once or not at all, and never again later
    if (write) begin
      read_value(address, data, "write_once");
      if (cut_response == OKAY ? (data & mask) != value : (data & mask) != value && (data & mask) != stale_cut[index].value)
        fail("write_once", $sformatf("0x%04h read %08h after %s answered %s, expected %08h%s", address, data, where,
                                     cut_response.name(), value, cut_response == OKAY ? "" : $sformatf(" or %08h", stale_cut[index].value)));
      stale_cut[index].value = stale_value(index);
      write_ok(address, stale_cut[index].value, "write_once");
      repeat (8) @(negedge hclk);
      read_check(address, stale_cut[index].value, mask, "write_once", $sformatf(" written after %s", where));
    end
  endtask

  task automatic stale_test();
    int spans [3];
    int offset;

    u_source.use_random(32'(seed));
    power_up();
    stale_cut[0] = '{address: ADAPT_MU, mask: 32'h0000_000f, value: 32'h9};
    stale_cut[1] = '{address: lane_reg(6, REF + 4 * 9), mask: 32'hffff_ffff, value: 32'h0};
    stale_cut[2] = '{address: cal_word(1, 77), mask: 32'hffff_ffff, value: 32'h0};
    stale_next = '{address: lane_reg(3, PILOT_AMP), mask: 32'h0000_7fff, value: 32'h1234};
    write_ok(stale_next.address, stale_next.value);
    foreach (stale_cut[index]) begin
      if (index > 0) stale_cut[index].value = stale_value(index);
      write_ok(stale_cut[index].address, stale_cut[index].value);
      stale_span(index, spans[index]);
    end
    $display("bridge handshake spans: %0d, %0d and %0d hclk cycles, clk_q period %0.3f ns", spans[0], spans[1], spans[2], q_period);

    // the phases of one run are spaced evenly from an offset that the seed draws
    offset = random_below(1000);
    for (int step = 0; step < STALE_PHASES; step++) begin
      real phase;
      phase = (real'(step) + real'(offset) / 1000.0) * q_period / real'(STALE_PHASES);
      foreach (stale_cut[index]) begin
        for (int cycle = 0; cycle <= spans[index]; cycle++) begin
          stale_trial(index, 1'b0, cycle, phase);
          stale_trial(index, 1'b1, cycle, phase);
        end
      end
    end

    for (int index = 0; index <= 4; index++) begin
      phase_t phase;
      phase = phase_t'(index);
      if ((stale_phase_hits[index] == 0) != wrong("phase_cover")) fail("phase_cover", $sformatf("no hresetn landed in phase %s", phase.name()));
    end
    $display("bridge_stale: %0d trials, %0d cut accesses abandoned, %0d late acknowledges, %0d next reads answered wrongly",
             stale_trials, stale_abandoned, stale_late, stale_misses);
    $display("hresetn by handshake phase: idle %0d, request %0d, acknowledge %0d, withdraw %0d, settle %0d", stale_phase_hits[0],
             stale_phase_hits[1], stale_phase_hits[2], stale_phase_hits[3], stale_phase_hits[4]);
  endtask

  // release_phase: rst_n at its minimum length, released at each clk_f phase of the divider
  task automatic release_phase_test();
    real offset;
    load_case("impulse");
    if (samples == 0) return;
    power_up();
    wait_blocks(120);
    for (int round = 0; round < 16; round++) begin
      offset = (round % 4 + 1) + (0.05 + 0.3 * (round / 4)) + real'(random_below(40)) / 1000.0 - 0.5;
      wait_frames(1);
      #(offset * period_ns);
      pulse_rst_n(rst_n_min_ns);
      wait_ready();
      wait_blocks(round == 15 ? samples - 1 : 112);
    end
  endtask

  // a wrong reference for the restart: the source skips the first sample after each reset
  always @(posedge ant_tready[0]) begin
    if (wrong("dac_restart")) begin
      @(negedge clk_f);
      u_source.sample_count++;
      u_source.present(u_source.sample_count);
    end
  end

  // watchdog
  initial begin
    real limit_us;
    string text;
    limit_us = 200.0;
    if ($value$plusargs("test=%s", text) && text == "bridge_stale") limit_us = 4000.0;
    if ($value$plusargs("watchdog_us=%s", text)) limit_us = text.atoreal();
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %s did not finish in %0.0f us", test, limit_us);
    $finish;
  end

  // main
  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test = text;
    #1;
    case (test)
      "mid_rst_n": mid_rst_n_test();
      "mid_hresetn": mid_hresetn_test();
      "first_hresetn": first_hresetn_test();
      "first_rst_n": first_rst_n_test();
      "min_rst_n": min_test(1'b1, 1'b0);
      "min_hresetn": min_test(1'b0, 1'b1);
      "min_both": min_test(1'b1, 1'b1);
      "bridge_hresetn": bridge_test(1'b0);
      "bridge_rst_n": bridge_test(1'b1);
      "bridge_stale": stale_test();
      "release_phase": release_phase_test();
      default: fail("test", $sformatf("no test named %s", test));
    endcase

    repeat (8) @(negedge hclk);
    $display("%s: %0d DAC samples compared, %0d checked zero, %0d mismatches, %0d bus transfers, %0d resets, %0d bus resets, %0d releases",
             test, u_monitor.checked, u_monitor.zero_checked, u_monitor.mismatches, u_bus.transfers, u_checks.resets_seen, hresets,
             u_checks.releases_seen);
    if (u_monitor.mismatches != 0)
      fail("dac_restart", $sformatf("%0d DAC samples differ from the vectors replayed after each reset", u_monitor.mismatches));
    errors += u_checks.errors + u_monitor.errors + u_bus.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
