// Register port handshake on the reg_clk side.
module reg_port (
  input             clk,
  input             rst,
  input             reg_req,
  input             reg_we,
  input      [15:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  output reg        req_level,
  output reg        req_we,
  output reg [15:0] req_addr,
  output reg [31:0] req_wdata,
  input             ack_level,
  input      [31:0] ack_rdata
);

  localparam IDLE = 2'd0;
  localparam REQUEST = 2'd1;
  localparam DONE = 2'd2;

  reg [1:0] phase;
  reg       request_seen;
  wire      ack_seen;

  sync_bit ack_crossing (
    .clk (clk),
    .rst (rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // PORT INPUTS
  // Address and data are held once a transfer starts, whatever the requester does. They cross to
  // core_clk under req_level and have no reset: a reset that lowers req_level while its rise is
  // still crossing leaves the access that the core may still capture whole.
  always @(posedge clk) begin
    if (rst)
      request_seen <= 1'b0;
    else
      request_seen <= reg_req;
  end

  always @(posedge clk) begin
    if (~rst & (phase == IDLE)) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // The core-side request drops as soon as its acknowledge arrives, so a core reset after
  // that point cannot replay the access.
  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (request_seen & ~ack_seen) begin
            phase <= REQUEST;
            req_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            phase <= DONE;
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= ack_rdata;
          end
        end
        DONE: begin
          if (~request_seen & ~ack_seen) begin
            phase <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          req_level <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

endmodule
