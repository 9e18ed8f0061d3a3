module ahb_bridge
  import ifs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        dp_reset,

  // request from the hclk side
  input  logic        req,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  input  logic        req_seq,
  output logic [1:0]  ack,
  output logic [31:0] resp_data,
  output logic [31:0] resp_q,

  // top registers
  output logic        adapt_en,
  output logic [3:0]  adapt_mu,
  output logic [7:0]  cal_index,
  output logic        cal_start,
  input  logic        misaligned,
  output logic        misaligned_clear,
  input  logic [5:0]  syn_sat_count,

  // pilot schedule
  output logic [3:0]  pil_dwell,
  output logic        pil_dwell_end,

  // top copies of the taps
  output logic [3:0]  tap_write,
  output logic        tap_slot,
  output logic [1:0]  tap_sel,
  output logic [31:0] tap_wdata,
  input  logic [31:0] tap_rdata [PAIRS],

  // correlation and calibration RAMs
  output logic [3:0]  ram_start,
  output logic        ram_cal,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic        ram_half,
  output logic [31:0] ram_wdata,
  input  logic [3:0]  ram_done,
  input  logic [63:0] ram_rdata [PAIRS],

  // lane register port
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [7:0]  cfg_wen,
  input  logic [31:0] cfg_rdata [LANES]
);

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    LANE_WAIT,
    RAM_WAIT,
    FINISH,
    RELEASE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        armed;
  logic        dropped;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_write;
  logic        cmd_seq;
  logic        at_regs;
  logic        at_taps;
  logic        at_lanes;
  logic        at_corr;
  logic        at_cal;
  logic [1:0]  pair;
  logic [2:0]  lane;
  logic [31:0] reg_value;
  logic        reg_write;
  logic [3:0]  dwell_sel;
  logic [3:0]  dwell_sel_active;
  logic [15:0] dwell_pos;
  logic [15:0] dwell_last;
  logic [3:0]  dwell_index;
  logic [15:0] syn_sat;
  logic [16:0] syn_sat_sum;
  logic        cfg_start;
  logic        cfg_ready;
  logic [2:0]  cfg_count;

  // request synchroniser
  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(~rst),
    .d    (req),
    .q    (req_seen)
  );

  // A request already high when the reset ended is ignored: the side arms only once it has
  // seen the request low.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  // command, copied from the payload as the request is taken
  always_ff @(posedge clk) begin
    if (state == IDLE && armed && req_seen && !dp_reset) begin
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
      cmd_write <= req_write;
      cmd_seq <= req_seq;
    end
  end

  assign at_regs = cmd_addr[15:8] == 8'h01;
  assign at_taps = cmd_addr[15:8] == 8'h02;
  assign at_lanes = cmd_addr[15:11] == 5'b00010;
  assign at_corr = cmd_addr[15:12] == 4'h2;
  assign at_cal = cmd_addr[15:13] == 3'b010;
  assign pair = at_corr ? cmd_addr[11:10] : (at_cal ? cmd_addr[12:11] : cmd_addr[6:5]);
  assign lane = cmd_addr[10:8];

  // request handling
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 2'b00;
      dropped <= 1'b0;
    end else begin
      if (state != IDLE && state != RELEASE && !req_seen) begin
        dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (armed && req_seen && !dp_reset) begin
            state <= DISPATCH;
          end
        end
        DISPATCH: begin
          if (at_regs || at_taps) begin
            state <= FINISH;
          end else if (at_lanes) begin
            if (cfg_ready) begin
              state <= LANE_WAIT;
            end
          end else begin
            state <= RAM_WAIT;
          end
        end
        LANE_WAIT: begin
          if (cfg_count == (cmd_write ? 3'd3 : 3'd4)) begin
            state <= FINISH;
          end
        end
        RAM_WAIT: begin
          if (ram_done[pair]) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (dropped || !req_seen) begin
            state <= IDLE;
          end else begin
            ack[cmd_seq] <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack <= 2'b00;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DISPATCH && at_regs) begin
      resp_data <= reg_value;
    end else if (state == DISPATCH && at_taps) begin
      resp_data <= tap_rdata[pair];
    end else if (state == LANE_WAIT && cfg_count == 3'd4) begin
      resp_data <= cfg_rdata[lane];
    end else if (state == RAM_WAIT && ram_done[pair]) begin
      resp_data <= (at_cal && !cmd_addr[2]) ? ram_rdata[pair][31:0] : ram_rdata[pair][63:32];
      resp_q <= ram_rdata[pair][31:0];
    end
  end

  // top registers
  always_comb begin
    reg_value = '0;
    case (cmd_addr[7:0])
      8'h00: reg_value[0] = adapt_en;
      8'h04: reg_value[3:0] = dwell_sel;
      8'h08: reg_value[7:0] = cal_index;
      8'h10: reg_value[3:0] = adapt_mu;
      8'h14: reg_value[0] = misaligned;
      8'h18: reg_value[15:0] = syn_sat;
      8'h1C: reg_value[3:0] = dwell_index;
      default: reg_value = '0;
    endcase
  end

  assign reg_write = state == DISPATCH && at_regs && cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      dwell_sel <= '0;
      cal_index <= '0;
      adapt_mu <= '0;
    end else if (reg_write) begin
      if (cmd_addr[7:0] == 8'h00) begin
        adapt_en <= cmd_wdata[0];
      end
      if (cmd_addr[7:0] == 8'h04) begin
        dwell_sel <= cmd_wdata[3:0] > 4'd8 ? 4'd8 : cmd_wdata[3:0];
      end
      if (cmd_addr[7:0] == 8'h08) begin
        cal_index <= cmd_wdata[7:0];
      end
      if (cmd_addr[7:0] == 8'h10) begin
        adapt_mu <= cmd_wdata[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_start <= 1'b0;
      misaligned_clear <= 1'b0;
    end else begin
      cal_start <= reg_write && (cmd_addr[7:0] == 8'h08 || cmd_addr[7:0] == 8'h0C);
      misaligned_clear <= reg_write && cmd_addr[7:0] == 8'h14 && cmd_wdata[0];
    end
  end

  // saturation events of the synthesis bank; a clear keeps the events of its own cycle
  assign syn_sat_sum = 17'(syn_sat) + 17'(syn_sat_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      syn_sat <= '0;
    end else if (reg_write && cmd_addr[7:0] == 8'h18) begin
      syn_sat <= 16'(syn_sat_count);
    end else if (syn_sat_sum[16]) begin
      syn_sat <= 16'hFFFF;
    end else begin
      syn_sat <= syn_sat_sum[15:0];
    end
  end

  // dwell counter; the next index goes out in mid-dwell, the strobe in the last sample
  assign dwell_last = (16'd256 << dwell_sel_active) - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_pos <= '0;
      dwell_index <= '0;
      dwell_sel_active <= '0;
      pil_dwell <= '0;
      pil_dwell_end <= 1'b0;
    end else begin
      if (dwell_pos == dwell_last) begin
        dwell_pos <= '0;
        dwell_index <= dwell_index + 4'd1;
        dwell_sel_active <= dwell_sel;
      end else begin
        dwell_pos <= dwell_pos + 16'd1;
      end
      if (dwell_pos == (16'd128 << dwell_sel_active)) begin
        pil_dwell <= dwell_index + 4'd1;
      end
      pil_dwell_end <= dwell_pos == dwell_last - 16'd1;
    end
  end

  // taps
  assign tap_slot = cmd_addr[4];
  assign tap_sel = cmd_addr[3:2];
  assign tap_wdata = cmd_wdata;

  always_comb begin
    tap_write = '0;
    if (state == DISPATCH && at_taps && cmd_write) begin
      tap_write[pair] = 1'b1;
    end
  end

  // RAMs
  assign ram_cal = at_cal;
  assign ram_write = cmd_write;
  assign ram_addr = at_cal ? cmd_addr[10:3] : {1'b0, cmd_addr[9:3]};
  assign ram_half = cmd_addr[2];
  assign ram_wdata = cmd_wdata;

  always_comb begin
    ram_start = '0;
    if (state == DISPATCH && (at_corr || at_cal)) begin
      ram_start[pair] = 1'b1;
    end
  end

  // lane register port; a read has no strobe and keeps the address for its two-cycle path
  assign cfg_start = state == DISPATCH && at_lanes && cfg_ready;

  lane_bus #(
    .WIDTH(38),
    .LOADS(LANES)
  ) u_cfg_bus (
    .clk      (clk),
    .rst      (rst),
    .start    (cfg_start),
    .strobe_en(cmd_write),
    .target   (8'(1) << lane),
    .data     ({cmd_addr[7:2], cmd_wdata}),
    .ready    (cfg_ready),
    .count    (cfg_count),
    .bus      ({cfg_addr, cfg_wdata}),
    .strobe   (cfg_wen)
  );

endmodule
