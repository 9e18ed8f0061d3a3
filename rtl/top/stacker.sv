module stacker
  import ifs_pkg::*;
(
  input  logic         clk_f,
  input  logic         rst_n,
  input  logic [255:0] ant_tdata,
  input  logic [7:0]   ant_tvalid,
  output logic [7:0]   ant_tready,
  input  logic [255:0] mon_tdata,
  input  logic [7:0]   mon_tvalid,
  output logic [7:0]   mon_tready,
  output logic [47:0]  dac_data,
  output logic         dac_frame,
  input  logic         dac_sync,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out
);

  logic                clk_f_root;
  logic                clk_h_root;
  logic                clk_q_root;
  logic                hclk_root;
  logic [3:0]          quarter;
  logic                rst_f;
  logic                rst_h;
  logic                rst_q;
  logic                ram_hold;
  logic                stream_hold;
  logic                dp_reset;
  logic                dp_reset_flag;
  logic                misaligned;
  logic                misaligned_clear;

  logic [7:0]          lane_rst_n;
  // the lanes' own tready, which the lane reset copies replace
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]          lane_ant_ready;
  logic [7:0]          lane_mon_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]         nbr_lo_out [LANES];
  logic [31:0]         nbr_hi_out [LANES];
  logic [7:0][31:0]    syn_data;
  logic [63:0]         cor_wdata [LANES];
  logic [5:0]          cor_waddr [LANES];
  logic [7:0]          cor_wen;
  logic [1:0][31:0]    cal_data [PAIRS];
  logic [7:0]          cal_load;
  logic [31:0]         tap_data [PAIRS];
  logic [1:0]          tap_sel [PAIRS];
  logic [7:0]          tap_load;
  logic [5:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [7:0]          cfg_wen;
  logic [31:0]         cfg_rdata [LANES];
  logic [3:0]          pil_dwell;
  logic                pil_dwell_end;

  logic [15:0][15:0]   v;
  logic [15:0]         v_sat;
  logic [15:0][11:0]   syn_out;
  logic [5:0]          syn_sat_count;

  logic                req;
  logic [15:0]         req_addr;
  logic [31:0]         req_wdata;
  logic                req_write;
  logic                req_seq;
  logic [1:0]          ack;
  logic [31:0]         resp_data;
  logic [31:0]         resp_q;
  logic                adapt_en;
  logic [3:0]          adapt_mu;
  logic [7:0]          cal_index;
  logic                cal_start;
  logic [3:0]          tap_write;
  logic                tap_slot;
  logic [1:0]          tap_reg_sel;
  logic [31:0]         tap_wdata;
  logic [31:0]         tap_rdata [PAIRS];
  logic [3:0]          ram_start;
  logic                ram_cal;
  logic                ram_write;
  logic [7:0]          ram_addr;
  logic                ram_half;
  logic [31:0]         ram_wdata;
  logic [3:0]          ram_done;
  logic [63:0]         ram_rdata [PAIRS];

  logic [3:0]          dump_done;
  logic [3:0]          sweep_read;
  logic [6:0]          sweep_addr [PAIRS];
  logic [3:0]          sweep_grant;
  logic [3:0]          read_written;
  logic [3:0]          corr_read_en;
  logic [6:0]          corr_read_addr [PAIRS];
  logic [63:0]         corr_read_data [PAIRS];
  logic [3:0]          corr_write_en;
  logic [6:0]          corr_write_addr [PAIRS];
  logic [63:0]         corr_write_data [PAIRS];
  logic [3:0]          cal_enable;
  logic [3:0]          cal_write;
  logic [7:0]          cal_addr [PAIRS];
  logic [63:0]         cal_write_data [PAIRS];
  logic [63:0]         cal_read_data [PAIRS];

  // clocks and resets
  clock_reset u_clocks (
    .clk_f           (clk_f),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .dac_sync        (dac_sync),
    .misaligned_clear(misaligned_clear),
    .clk_f_root      (clk_f_root),
    .clk_h_root      (clk_h_root),
    .clk_q_root      (clk_q_root),
    .hclk_root       (hclk_root),
    .quarter         (quarter),
    .dac_frame       (dac_frame),
    .rst_f           (rst_f),
    .rst_h           (rst_h),
    .rst_q           (rst_q),
    .ram_hold        (ram_hold),
    .stream_hold     (stream_hold),
    .dp_reset        (dp_reset),
    .dp_reset_flag   (dp_reset_flag),
    .misaligned      (misaligned)
  );

  // lane reset and stream ready, one flop for each lane
  // Each copy loads rst_f at the same clk_q edges as rst_q, so it equals ~rst_q. Every lane
  // takes its reset and its pins' tready from a flop of its own beside its pins, not from rst_q
  // across the die. The keep stops synthesis from merging the copies.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk_q_root) begin
      lane_rst_n[k] <= ~rst_f;
    end
  end

  // no stream transfer while the datapath is held
  assign ant_tready = lane_rst_n & {8{~stream_hold}};
  assign mon_tready = lane_rst_n & {8{~stream_hold}};

  // lanes
  lane u_lane0 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[0]),
    .slot_id      (3'd0),
    .ant_tdata    (ant_tdata[31:0]),
    .ant_tvalid   (ant_tvalid[0]),
    .ant_tready   (lane_ant_ready[0]),
    .mon_tdata    (mon_tdata[31:0]),
    .mon_tvalid   (mon_tvalid[0]),
    .mon_tready   (lane_mon_ready[0]),
    .nbr_out_lo   (nbr_lo_out[0]),
    .nbr_lo_in    ('0),
    .nbr_out_hi   (nbr_hi_out[0]),
    .nbr_hi_in    (nbr_lo_out[1]),
    .syn_data     (syn_data[0]),
    .cor_wdata    (cor_wdata[0]),
    .cor_waddr    (cor_waddr[0]),
    .cor_wen      (cor_wen[0]),
    .cal_data     (cal_data[0][0]),
    .cal_load     (cal_load[0]),
    .tap_data     (tap_data[0]),
    .tap_sel      (tap_sel[0]),
    .tap_load     (tap_load[0]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  lane u_lane1 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[1]),
    .slot_id      (3'd1),
    .ant_tdata    (ant_tdata[63:32]),
    .ant_tvalid   (ant_tvalid[1]),
    .ant_tready   (lane_ant_ready[1]),
    .mon_tdata    (mon_tdata[63:32]),
    .mon_tvalid   (mon_tvalid[1]),
    .mon_tready   (lane_mon_ready[1]),
    .nbr_out_lo   (nbr_lo_out[1]),
    .nbr_lo_in    (nbr_hi_out[0]),
    .nbr_out_hi   (nbr_hi_out[1]),
    .nbr_hi_in    (nbr_lo_out[2]),
    .syn_data     (syn_data[1]),
    .cor_wdata    (cor_wdata[1]),
    .cor_waddr    (cor_waddr[1]),
    .cor_wen      (cor_wen[1]),
    .cal_data     (cal_data[0][1]),
    .cal_load     (cal_load[1]),
    .tap_data     (tap_data[0]),
    .tap_sel      (tap_sel[0]),
    .tap_load     (tap_load[1]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  lane u_lane2 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[2]),
    .slot_id      (3'd2),
    .ant_tdata    (ant_tdata[95:64]),
    .ant_tvalid   (ant_tvalid[2]),
    .ant_tready   (lane_ant_ready[2]),
    .mon_tdata    (mon_tdata[95:64]),
    .mon_tvalid   (mon_tvalid[2]),
    .mon_tready   (lane_mon_ready[2]),
    .nbr_out_lo   (nbr_lo_out[2]),
    .nbr_lo_in    (nbr_hi_out[1]),
    .nbr_out_hi   (nbr_hi_out[2]),
    .nbr_hi_in    (nbr_lo_out[3]),
    .syn_data     (syn_data[2]),
    .cor_wdata    (cor_wdata[2]),
    .cor_waddr    (cor_waddr[2]),
    .cor_wen      (cor_wen[2]),
    .cal_data     (cal_data[1][0]),
    .cal_load     (cal_load[2]),
    .tap_data     (tap_data[1]),
    .tap_sel      (tap_sel[1]),
    .tap_load     (tap_load[2]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  lane u_lane3 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[3]),
    .slot_id      (3'd3),
    .ant_tdata    (ant_tdata[127:96]),
    .ant_tvalid   (ant_tvalid[3]),
    .ant_tready   (lane_ant_ready[3]),
    .mon_tdata    (mon_tdata[127:96]),
    .mon_tvalid   (mon_tvalid[3]),
    .mon_tready   (lane_mon_ready[3]),
    .nbr_out_lo   (nbr_lo_out[3]),
    .nbr_lo_in    (nbr_hi_out[2]),
    .nbr_out_hi   (nbr_hi_out[3]),
    .nbr_hi_in    (nbr_lo_out[4]),
    .syn_data     (syn_data[3]),
    .cor_wdata    (cor_wdata[3]),
    .cor_waddr    (cor_waddr[3]),
    .cor_wen      (cor_wen[3]),
    .cal_data     (cal_data[1][1]),
    .cal_load     (cal_load[3]),
    .tap_data     (tap_data[1]),
    .tap_sel      (tap_sel[1]),
    .tap_load     (tap_load[3]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  lane u_lane4 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[4]),
    .slot_id      (3'd4),
    .ant_tdata    (ant_tdata[159:128]),
    .ant_tvalid   (ant_tvalid[4]),
    .ant_tready   (lane_ant_ready[4]),
    .mon_tdata    (mon_tdata[159:128]),
    .mon_tvalid   (mon_tvalid[4]),
    .mon_tready   (lane_mon_ready[4]),
    .nbr_out_lo   (nbr_lo_out[4]),
    .nbr_lo_in    (nbr_hi_out[3]),
    .nbr_out_hi   (nbr_hi_out[4]),
    .nbr_hi_in    (nbr_lo_out[5]),
    .syn_data     (syn_data[4]),
    .cor_wdata    (cor_wdata[4]),
    .cor_waddr    (cor_waddr[4]),
    .cor_wen      (cor_wen[4]),
    .cal_data     (cal_data[2][0]),
    .cal_load     (cal_load[4]),
    .tap_data     (tap_data[2]),
    .tap_sel      (tap_sel[2]),
    .tap_load     (tap_load[4]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  lane u_lane5 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[5]),
    .slot_id      (3'd5),
    .ant_tdata    (ant_tdata[191:160]),
    .ant_tvalid   (ant_tvalid[5]),
    .ant_tready   (lane_ant_ready[5]),
    .mon_tdata    (mon_tdata[191:160]),
    .mon_tvalid   (mon_tvalid[5]),
    .mon_tready   (lane_mon_ready[5]),
    .nbr_out_lo   (nbr_lo_out[5]),
    .nbr_lo_in    (nbr_hi_out[4]),
    .nbr_out_hi   (nbr_hi_out[5]),
    .nbr_hi_in    (nbr_lo_out[6]),
    .syn_data     (syn_data[5]),
    .cor_wdata    (cor_wdata[5]),
    .cor_waddr    (cor_waddr[5]),
    .cor_wen      (cor_wen[5]),
    .cal_data     (cal_data[2][1]),
    .cal_load     (cal_load[5]),
    .tap_data     (tap_data[2]),
    .tap_sel      (tap_sel[2]),
    .tap_load     (tap_load[5]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  lane u_lane6 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[6]),
    .slot_id      (3'd6),
    .ant_tdata    (ant_tdata[223:192]),
    .ant_tvalid   (ant_tvalid[6]),
    .ant_tready   (lane_ant_ready[6]),
    .mon_tdata    (mon_tdata[223:192]),
    .mon_tvalid   (mon_tvalid[6]),
    .mon_tready   (lane_mon_ready[6]),
    .nbr_out_lo   (nbr_lo_out[6]),
    .nbr_lo_in    (nbr_hi_out[5]),
    .nbr_out_hi   (nbr_hi_out[6]),
    .nbr_hi_in    (nbr_lo_out[7]),
    .syn_data     (syn_data[6]),
    .cor_wdata    (cor_wdata[6]),
    .cor_waddr    (cor_waddr[6]),
    .cor_wen      (cor_wen[6]),
    .cal_data     (cal_data[3][0]),
    .cal_load     (cal_load[6]),
    .tap_data     (tap_data[3]),
    .tap_sel      (tap_sel[3]),
    .tap_load     (tap_load[6]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  lane u_lane7 (
    .clk_h        (clk_h_root),
    .clk_q        (clk_q_root),
    .rst_n        (lane_rst_n[7]),
    .slot_id      (3'd7),
    .ant_tdata    (ant_tdata[255:224]),
    .ant_tvalid   (ant_tvalid[7]),
    .ant_tready   (lane_ant_ready[7]),
    .mon_tdata    (mon_tdata[255:224]),
    .mon_tvalid   (mon_tvalid[7]),
    .mon_tready   (lane_mon_ready[7]),
    .nbr_out_lo   (nbr_lo_out[7]),
    .nbr_lo_in    (nbr_hi_out[6]),
    .nbr_out_hi   (nbr_hi_out[7]),
    .nbr_hi_in    ('0),
    .syn_data     (syn_data[7]),
    .cor_wdata    (cor_wdata[7]),
    .cor_waddr    (cor_waddr[7]),
    .cor_wen      (cor_wen[7]),
    .cal_data     (cal_data[3][1]),
    .cal_load     (cal_load[7]),
    .tap_data     (tap_data[3]),
    .tap_sel      (tap_sel[3]),
    .tap_load     (tap_load[7]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wen      (cfg_wen[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .pil_dwell    (pil_dwell),
    .pil_dwell_end(pil_dwell_end),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // chains 16 and 17 are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  // synthesis bank and converter port
  syn_ifft u_ifft (
    .clk     (clk_h_root),
    .rst     (rst_h),
    .syn_data(syn_data),
    .v       (v),
    .v_sat   (v_sat)
  );

  syn_polyphase u_polyphase (
    .clk      (clk_h_root),
    .rst      (rst_h),
    .v        (v),
    .v_sat    (v_sat),
    .out      (syn_out),
    .sat_count(syn_sat_count)
  );

  dac_gearbox u_gearbox (
    .clk      (clk_f_root),
    .rst      (rst_f),
    .quarter  (quarter),
    .out      (syn_out),
    .dac_data (dac_data)
  );

  // register access
  ahb_slave u_ahb (
    .hclk         (hclk_root),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .dp_reset_flag(dp_reset_flag),
    .req          (req),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_write    (req_write),
    .req_seq      (req_seq),
    .ack          (ack),
    .resp_data    (resp_data),
    .resp_q       (resp_q)
  );

  ahb_bridge u_bridge (
    .clk             (clk_q_root),
    .rst             (rst_q),
    .dp_reset        (dp_reset),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .req_seq         (req_seq),
    .ack             (ack),
    .resp_data       (resp_data),
    .resp_q          (resp_q),
    .adapt_en        (adapt_en),
    .adapt_mu        (adapt_mu),
    .cal_index       (cal_index),
    .cal_start       (cal_start),
    .misaligned      (misaligned),
    .misaligned_clear(misaligned_clear),
    .syn_sat_count   (syn_sat_count),
    .pil_dwell       (pil_dwell),
    .pil_dwell_end   (pil_dwell_end),
    .tap_write       (tap_write),
    .tap_slot        (tap_slot),
    .tap_sel         (tap_reg_sel),
    .tap_wdata       (tap_wdata),
    .tap_rdata       (tap_rdata),
    .ram_start       (ram_start),
    .ram_cal         (ram_cal),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_half        (ram_half),
    .ram_wdata       (ram_wdata),
    .ram_done        (ram_done),
    .ram_rdata       (ram_rdata),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wen         (cfg_wen),
    .cfg_rdata       (cfg_rdata)
  );

  // pair controllers, tap adaptation and RAMs
  pair_ctrl u_pair0 (
    .clk            (clk_q_root),
    .rst            (rst_q),
    .ram_hold       (ram_hold),
    .cor_wen        (cor_wen[1:0]),
    .cor_waddr      ({cor_waddr[1], cor_waddr[0]}),
    .cor_wdata      ({cor_wdata[1], cor_wdata[0]}),
    .dump_done      (dump_done[0]),
    .corr_read_en   (corr_read_en[0]),
    .corr_read_addr (corr_read_addr[0]),
    .corr_read_data (corr_read_data[0]),
    .corr_write_en  (corr_write_en[0]),
    .corr_write_addr(corr_write_addr[0]),
    .corr_write_data(corr_write_data[0]),
    .sweep_read     (sweep_read[0]),
    .sweep_addr     (sweep_addr[0]),
    .sweep_grant    (sweep_grant[0]),
    .read_written   (read_written[0]),
    .cal_enable     (cal_enable[0]),
    .cal_write      (cal_write[0]),
    .cal_addr       (cal_addr[0]),
    .cal_write_data (cal_write_data[0]),
    .cal_read_data  (cal_read_data[0]),
    .cal_start      (cal_start),
    .cal_index      (cal_index),
    .cal_data       (cal_data[0]),
    .cal_load       (cal_load[1:0]),
    .bus_start      (ram_start[0]),
    .bus_cal        (ram_cal),
    .bus_write      (ram_write),
    .bus_addr       (ram_addr),
    .bus_half       (ram_half),
    .bus_wdata      (ram_wdata),
    .bus_done       (ram_done[0]),
    .bus_rdata      (ram_rdata[0])
  );

  tap_adapt #(
    .PAIR(0)
  ) u_adapt0 (
    .clk         (clk_q_root),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .adapt_en    (adapt_en),
    .adapt_mu    (adapt_mu),
    .dump_done   (dump_done[0]),
    .sweep_read  (sweep_read[0]),
    .sweep_addr  (sweep_addr[0]),
    .sweep_grant (sweep_grant[0]),
    .read_data   (corr_read_data[0]),
    .read_written(read_written[0]),
    .cal_data    (cal_data[0]),
    .cal_load    (cal_load[1:0]),
    .sw_write    (tap_write[0]),
    .sw_slot     (tap_slot),
    .sw_sel      (tap_reg_sel),
    .sw_wdata    (tap_wdata),
    .sw_rdata    (tap_rdata[0]),
    .tap_data    (tap_data[0]),
    .tap_sel     (tap_sel[0]),
    .tap_load    (tap_load[1:0])
  );

  mem_corr u_corr0 (
    .clk       (clk_q_root),
    .read_en   (corr_read_en[0]),
    .read_addr (corr_read_addr[0]),
    .read_data (corr_read_data[0]),
    .write_en  (corr_write_en[0]),
    .write_addr(corr_write_addr[0]),
    .write_data(corr_write_data[0])
  );

  mem_cal u_cal0 (
    .clk       (clk_q_root),
    .enable    (cal_enable[0]),
    .write     (cal_write[0]),
    .addr      (cal_addr[0]),
    .write_data(cal_write_data[0]),
    .read_data (cal_read_data[0])
  );

  pair_ctrl u_pair1 (
    .clk            (clk_q_root),
    .rst            (rst_q),
    .ram_hold       (ram_hold),
    .cor_wen        (cor_wen[3:2]),
    .cor_waddr      ({cor_waddr[3], cor_waddr[2]}),
    .cor_wdata      ({cor_wdata[3], cor_wdata[2]}),
    .dump_done      (dump_done[1]),
    .corr_read_en   (corr_read_en[1]),
    .corr_read_addr (corr_read_addr[1]),
    .corr_read_data (corr_read_data[1]),
    .corr_write_en  (corr_write_en[1]),
    .corr_write_addr(corr_write_addr[1]),
    .corr_write_data(corr_write_data[1]),
    .sweep_read     (sweep_read[1]),
    .sweep_addr     (sweep_addr[1]),
    .sweep_grant    (sweep_grant[1]),
    .read_written   (read_written[1]),
    .cal_enable     (cal_enable[1]),
    .cal_write      (cal_write[1]),
    .cal_addr       (cal_addr[1]),
    .cal_write_data (cal_write_data[1]),
    .cal_read_data  (cal_read_data[1]),
    .cal_start      (cal_start),
    .cal_index      (cal_index),
    .cal_data       (cal_data[1]),
    .cal_load       (cal_load[3:2]),
    .bus_start      (ram_start[1]),
    .bus_cal        (ram_cal),
    .bus_write      (ram_write),
    .bus_addr       (ram_addr),
    .bus_half       (ram_half),
    .bus_wdata      (ram_wdata),
    .bus_done       (ram_done[1]),
    .bus_rdata      (ram_rdata[1])
  );

  tap_adapt #(
    .PAIR(1)
  ) u_adapt1 (
    .clk         (clk_q_root),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .adapt_en    (adapt_en),
    .adapt_mu    (adapt_mu),
    .dump_done   (dump_done[1]),
    .sweep_read  (sweep_read[1]),
    .sweep_addr  (sweep_addr[1]),
    .sweep_grant (sweep_grant[1]),
    .read_data   (corr_read_data[1]),
    .read_written(read_written[1]),
    .cal_data    (cal_data[1]),
    .cal_load    (cal_load[3:2]),
    .sw_write    (tap_write[1]),
    .sw_slot     (tap_slot),
    .sw_sel      (tap_reg_sel),
    .sw_wdata    (tap_wdata),
    .sw_rdata    (tap_rdata[1]),
    .tap_data    (tap_data[1]),
    .tap_sel     (tap_sel[1]),
    .tap_load    (tap_load[3:2])
  );

  mem_corr u_corr1 (
    .clk       (clk_q_root),
    .read_en   (corr_read_en[1]),
    .read_addr (corr_read_addr[1]),
    .read_data (corr_read_data[1]),
    .write_en  (corr_write_en[1]),
    .write_addr(corr_write_addr[1]),
    .write_data(corr_write_data[1])
  );

  mem_cal u_cal1 (
    .clk       (clk_q_root),
    .enable    (cal_enable[1]),
    .write     (cal_write[1]),
    .addr      (cal_addr[1]),
    .write_data(cal_write_data[1]),
    .read_data (cal_read_data[1])
  );

  pair_ctrl u_pair2 (
    .clk            (clk_q_root),
    .rst            (rst_q),
    .ram_hold       (ram_hold),
    .cor_wen        (cor_wen[5:4]),
    .cor_waddr      ({cor_waddr[5], cor_waddr[4]}),
    .cor_wdata      ({cor_wdata[5], cor_wdata[4]}),
    .dump_done      (dump_done[2]),
    .corr_read_en   (corr_read_en[2]),
    .corr_read_addr (corr_read_addr[2]),
    .corr_read_data (corr_read_data[2]),
    .corr_write_en  (corr_write_en[2]),
    .corr_write_addr(corr_write_addr[2]),
    .corr_write_data(corr_write_data[2]),
    .sweep_read     (sweep_read[2]),
    .sweep_addr     (sweep_addr[2]),
    .sweep_grant    (sweep_grant[2]),
    .read_written   (read_written[2]),
    .cal_enable     (cal_enable[2]),
    .cal_write      (cal_write[2]),
    .cal_addr       (cal_addr[2]),
    .cal_write_data (cal_write_data[2]),
    .cal_read_data  (cal_read_data[2]),
    .cal_start      (cal_start),
    .cal_index      (cal_index),
    .cal_data       (cal_data[2]),
    .cal_load       (cal_load[5:4]),
    .bus_start      (ram_start[2]),
    .bus_cal        (ram_cal),
    .bus_write      (ram_write),
    .bus_addr       (ram_addr),
    .bus_half       (ram_half),
    .bus_wdata      (ram_wdata),
    .bus_done       (ram_done[2]),
    .bus_rdata      (ram_rdata[2])
  );

  tap_adapt #(
    .PAIR(2)
  ) u_adapt2 (
    .clk         (clk_q_root),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .adapt_en    (adapt_en),
    .adapt_mu    (adapt_mu),
    .dump_done   (dump_done[2]),
    .sweep_read  (sweep_read[2]),
    .sweep_addr  (sweep_addr[2]),
    .sweep_grant (sweep_grant[2]),
    .read_data   (corr_read_data[2]),
    .read_written(read_written[2]),
    .cal_data    (cal_data[2]),
    .cal_load    (cal_load[5:4]),
    .sw_write    (tap_write[2]),
    .sw_slot     (tap_slot),
    .sw_sel      (tap_reg_sel),
    .sw_wdata    (tap_wdata),
    .sw_rdata    (tap_rdata[2]),
    .tap_data    (tap_data[2]),
    .tap_sel     (tap_sel[2]),
    .tap_load    (tap_load[5:4])
  );

  mem_corr u_corr2 (
    .clk       (clk_q_root),
    .read_en   (corr_read_en[2]),
    .read_addr (corr_read_addr[2]),
    .read_data (corr_read_data[2]),
    .write_en  (corr_write_en[2]),
    .write_addr(corr_write_addr[2]),
    .write_data(corr_write_data[2])
  );

  mem_cal u_cal2 (
    .clk       (clk_q_root),
    .enable    (cal_enable[2]),
    .write     (cal_write[2]),
    .addr      (cal_addr[2]),
    .write_data(cal_write_data[2]),
    .read_data (cal_read_data[2])
  );

  pair_ctrl u_pair3 (
    .clk            (clk_q_root),
    .rst            (rst_q),
    .ram_hold       (ram_hold),
    .cor_wen        (cor_wen[7:6]),
    .cor_waddr      ({cor_waddr[7], cor_waddr[6]}),
    .cor_wdata      ({cor_wdata[7], cor_wdata[6]}),
    .dump_done      (dump_done[3]),
    .corr_read_en   (corr_read_en[3]),
    .corr_read_addr (corr_read_addr[3]),
    .corr_read_data (corr_read_data[3]),
    .corr_write_en  (corr_write_en[3]),
    .corr_write_addr(corr_write_addr[3]),
    .corr_write_data(corr_write_data[3]),
    .sweep_read     (sweep_read[3]),
    .sweep_addr     (sweep_addr[3]),
    .sweep_grant    (sweep_grant[3]),
    .read_written   (read_written[3]),
    .cal_enable     (cal_enable[3]),
    .cal_write      (cal_write[3]),
    .cal_addr       (cal_addr[3]),
    .cal_write_data (cal_write_data[3]),
    .cal_read_data  (cal_read_data[3]),
    .cal_start      (cal_start),
    .cal_index      (cal_index),
    .cal_data       (cal_data[3]),
    .cal_load       (cal_load[7:6]),
    .bus_start      (ram_start[3]),
    .bus_cal        (ram_cal),
    .bus_write      (ram_write),
    .bus_addr       (ram_addr),
    .bus_half       (ram_half),
    .bus_wdata      (ram_wdata),
    .bus_done       (ram_done[3]),
    .bus_rdata      (ram_rdata[3])
  );

  tap_adapt #(
    .PAIR(3)
  ) u_adapt3 (
    .clk         (clk_q_root),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .adapt_en    (adapt_en),
    .adapt_mu    (adapt_mu),
    .dump_done   (dump_done[3]),
    .sweep_read  (sweep_read[3]),
    .sweep_addr  (sweep_addr[3]),
    .sweep_grant (sweep_grant[3]),
    .read_data   (corr_read_data[3]),
    .read_written(read_written[3]),
    .cal_data    (cal_data[3]),
    .cal_load    (cal_load[7:6]),
    .sw_write    (tap_write[3]),
    .sw_slot     (tap_slot),
    .sw_sel      (tap_reg_sel),
    .sw_wdata    (tap_wdata),
    .sw_rdata    (tap_rdata[3]),
    .tap_data    (tap_data[3]),
    .tap_sel     (tap_sel[3]),
    .tap_load    (tap_load[7:6])
  );

  mem_corr u_corr3 (
    .clk       (clk_q_root),
    .read_en   (corr_read_en[3]),
    .read_addr (corr_read_addr[3]),
    .read_data (corr_read_data[3]),
    .write_en  (corr_write_en[3]),
    .write_addr(corr_write_addr[3]),
    .write_data(corr_write_data[3])
  );

  mem_cal u_cal3 (
    .clk       (clk_q_root),
    .enable    (cal_enable[3]),
    .write     (cal_write[3]),
    .addr      (cal_addr[3]),
    .write_data(cal_write_data[3]),
    .read_data (cal_read_data[3])
  );

endmodule
