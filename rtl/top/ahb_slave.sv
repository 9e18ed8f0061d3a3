module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // datapath reset from a clk_f flop
  input  logic        dp_reset_flag,

  // bridge to clk_q
  output logic        req,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  output logic        req_seq,
  input  logic [1:0]  ack,
  input  logic [31:0] resp_data,
  input  logic [31:0] resp_q
);

  localparam logic [31:0] ID_VALUE = 32'h4946_5301;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        dp_view;
  logic [1:0]  ack_seen;
  logic        accept;
  logic        mapped;
  logic        read_only;
  logic        local_read;
  logic        corr_i;
  logic        bad;
  logic [31:0] local_value;
  logic [15:0] access_addr;
  logic        access_write;
  logic        access_corr_i;
  logic [31:0] corr_q;
  logic [7:0]  offset;

  // The datapath reset is seen through this slave's own synchroniser. It is not reset by
  // hresetn, so that a datapath access in the first cycle after hresetn is taken.
  sync_2ff u_dp_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (dp_reset_flag),
    .q    (dp_view)
  );

  // The acknowledge synchroniser is never reset, so that after hresetn the slave still sees
  // an acknowledge that the clk_q side holds high.
  sync_2ff #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (ack),
    .q    (ack_seen)
  );

  // address decode
  assign accept = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign offset = haddr[7:0];

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    local_read = 1'b0;
    corr_i = 1'b0;
    if (haddr[15:8] == 8'h00) begin
      mapped = offset <= 8'h08;
      read_only = 1'b1;
      local_read = 1'b1;
    end else if (haddr[15:8] == 8'h01) begin
      mapped = offset <= 8'h1C;
      read_only = offset == 8'h1C;
    end else if (haddr[15:8] == 8'h02) begin
      mapped = offset < 8'h80;
    end else if (haddr[15:11] == 5'b00010) begin
      mapped = offset < 8'h28 || (offset >= 8'h40 && offset < 8'h50) || (offset >= 8'h80 && offset < 8'hC0);
      read_only = offset == 8'h14 || (offset >= 8'h40 && offset < 8'h50);
    end else if (haddr[15:12] == 4'h2) begin
      mapped = 1'b1;
      read_only = 1'b1;
      local_read = haddr[2];
      corr_i = ~haddr[2];
    end else if (haddr[15:13] == 3'b010) begin
      mapped = 1'b1;
    end
  end

  assign bad = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);

  always_comb begin
    local_value = corr_q;
    if (haddr[15:8] == 8'h00 && offset == 8'h00) begin
      local_value = ID_VALUE;
    end else if (haddr[15:8] == 8'h00 && offset == 8'h04) begin
      local_value = {31'd0, dp_view};
    end
  end

  // transfers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
      corr_q <= '0;
    end else begin
      case (state)
        ACCESS: begin
          if (dp_view) begin
            req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!req && ack_seen == 2'b00) begin
            req <= 1'b1;
          end else if (req && ack_seen[req_seq]) begin
            req <= 1'b0;
            hrdata <= resp_data;
            if (access_corr_i) begin
              corr_q <= resp_q;
            end
            hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end
        default: begin
          hresp <= 1'b0;
          state <= IDLE;
          if (accept) begin
            if (bad) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (local_read) begin
              hrdata <= local_value;
            end else if (dp_view) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              hreadyout <= 1'b0;
              state <= ACCESS;
            end
          end
        end
      endcase
    end
  end

  // address phase of a datapath access
  always_ff @(posedge hclk) begin
    if (accept && hreadyout) begin
      access_addr <= haddr;
      access_write <= hwrite;
      access_corr_i <= corr_i & ~hwrite;
    end
  end

  // request sequence bit
  // It alternates from one request to the next and is kept through hresetn, and the clk_q side
  // acknowledges on the wire of that bit. A late acknowledge of a request that hresetn cut comes
  // on the other wire, so it is never taken for the next request.
  always_ff @(posedge hclk) begin
    if (dp_view) begin
      req_seq <= 1'b0;
    end else if (state == ACCESS && !req && ack_seen == 2'b00) begin
      req_seq <= ~req_seq;
    end
  end

  // bridge payload, loaded only as a request starts and so stable while it is high
  always_ff @(posedge hclk) begin
    if (state == ACCESS && !dp_view && !req && ack_seen == 2'b00) begin
      req_addr <= access_addr;
      req_wdata <= hwdata;
      req_write <= access_write;
    end
  end

endmodule
