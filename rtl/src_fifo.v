// Two-clock FIFO of 64 member words from the member clock into core_clk.
module src_fifo (
  input              write_clk,
  input              write_rst,
  input              write_valid,
  input      [127:0] write_data,
  input              read_clk,
  input              read_rst,
  input              read_request,
  output reg         read_valid,
  output     [127:0] read_data,
  output reg [6:0]   fill,
  output reg [1:0]   state,
  output reg         underrun_event,
  output reg         overflow_event,
  output reg         write_overflow_event
);

  localparam FLUSH = 2'd0;
  localparam FILL = 2'd1;
  localparam RUN = 2'd2;

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer position;
    begin
      gray_to_binary[6] = gray[6];
      for (position = 5; position >= 0; position = position - 1)
        gray_to_binary[position] = gray_to_binary[position + 1] ^ gray[position];
    end
  endfunction

  // WRITE SIDE STATE
  reg [6:0] write_pointer;
  reg [6:0] write_gray;
  reg [6:0] read_pointer_seen;
  reg       flush_ack;
  reg       write_armed;         // set by the first flush after a member reset
  reg [1:0] write_settle;
  reg       write_overflow_toggle;

  // READ SIDE STATE
  reg       flush_request;
  reg       flush_idle_seen;     // the acknowledge was low before the request rose
  reg [6:0] read_pointer;
  reg [6:0] read_gray;
  reg       write_overflow_last;

  // CROSSINGS
  wire [6:0] read_gray_seen;
  wire [6:0] write_gray_seen;
  wire       flush_seen;
  wire       flush_ack_seen;
  wire       write_armed_seen;
  wire       write_overflow_seen;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : pointer_crossing
      sync_bit read_pointer_bit (
        .clk (write_clk),
        .rst (write_rst),
        .d   (read_gray[bit_index]),
        .q   (read_gray_seen[bit_index])
      );

      sync_bit write_pointer_bit (
        .clk (read_clk),
        .rst (read_rst),
        .d   (write_gray[bit_index]),
        .q   (write_gray_seen[bit_index])
      );
    end
  endgenerate

  sync_bit flush_request_crossing (
    .clk (write_clk),
    .rst (write_rst),
    .d   (flush_request),
    .q   (flush_seen)
  );

  // WRITE SIDE STATUS CROSSINGS
  // The write side's flops reset only on member clock edges, so the read side must not trust an
  // acknowledge or write_armed that it has not seen follow its own request. Both synchronizers
  // have no reset, because a reset value of 0 would look like a real low acknowledge. The read
  // side raises its request only once it sees the acknowledge low, takes the acknowledge that
  // follows, and leaves FLUSH only if write_armed is set when the acknowledge falls again. A write
  // side that is reset later, from its own reset synchronizer, drops write_armed, and the read
  // side then flushes again.
  sync_bit flush_ack_crossing (
    .clk (read_clk),
    .rst (1'b0),
    .d   (flush_ack),
    .q   (flush_ack_seen)
  );

  sync_bit write_armed_crossing (
    .clk (read_clk),
    .rst (1'b0),
    .d   (write_armed),
    .q   (write_armed_seen)
  );

  sync_bit write_overflow_crossing (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_overflow_toggle),
    .q   (write_overflow_seen)
  );

  // WRITE SIDE
  // The synchronized read pointer lags, so the full test errs towards dropping.
  wire [6:0] write_space_used;
  wire       write_full;
  wire       write_open;
  wire       write_accept;
  wire       write_drop;
  wire [6:0] write_pointer_next;

  assign write_space_used = write_pointer - read_pointer_seen;
  assign write_full = write_space_used >= 7'd64;
  assign write_open = write_valid & write_armed & ~flush_seen & (write_settle == 2'd0);
  assign write_accept = write_open & ~write_full;
  assign write_drop = write_open & write_full;
  assign write_pointer_next = flush_seen ? 7'd0 : write_pointer + {6'd0, write_accept};

  always @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
      read_pointer_seen <= 7'd0;
      flush_ack <= 1'b0;
      write_armed <= 1'b0;
      write_settle <= 2'd0;
      write_overflow_toggle <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      read_pointer_seen <= gray_to_binary(read_gray_seen);
      flush_ack <= flush_seen;
      write_armed <= write_armed | flush_seen;
      // Writes stay off for two edges after a flush. A member clock that stopped during the
      // flush leaves older words in the input register and on the port, and these are dropped.
      if (flush_seen)
        write_settle <= 2'd2;
      else if (write_settle != 2'd0)
        write_settle <= write_settle - 2'd1;
      // A flush also clears the toggle, so a core reset alone leaves no unknown state here.
      if (flush_seen)
        write_overflow_toggle <= 1'b0;
      else
        write_overflow_toggle <= write_overflow_toggle ^ write_drop;
    end
  end

  // READ DECISION
  wire [6:0] write_pointer_seen;
  wire [6:0] distance;
  wire       running;
  wire       fill_empty;
  wire       fill_high;
  wire       overflow;
  wire       read_enable;
  wire       underrun;

  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign distance = write_pointer_seen - read_pointer;
  assign running = state == RUN;
  assign fill_empty = fill == 7'd0;
  // The read side sees the write pointer two synchronizer stages late and the write side sees
  // the read pointer as late, so a fill of 56 here is as full as the write side ever lets it be.
  assign fill_high = fill >= 7'd56;
  assign overflow = running & fill_high;
  assign read_enable = running & ~fill_high & read_request & ~fill_empty;
  assign underrun = running & ~fill_high & read_request & fill_empty;

  // The fill register already counts the read issued in the same cycle.
  reg [6:0] read_pointer_next;
  reg [6:0] fill_next;

  always @* begin
    if (state == FLUSH) begin
      read_pointer_next = 7'd0;
      fill_next = distance;
    end else if (overflow) begin
      read_pointer_next = read_pointer + 7'd32;
      fill_next = distance - 7'd32;
    end else if (read_enable) begin
      read_pointer_next = read_pointer + 7'd1;
      fill_next = distance - 7'd1;
    end else begin
      read_pointer_next = read_pointer;
      fill_next = distance;
    end
  end

  // READ SIDE
  always @(posedge read_clk) begin
    if (read_rst) begin
      state <= FLUSH;
      flush_request <= 1'b0;
      flush_idle_seen <= 1'b0;
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      fill <= 7'd0;
      read_valid <= 1'b0;
      underrun_event <= 1'b0;
      overflow_event <= 1'b0;
      write_overflow_event <= 1'b0;
      write_overflow_last <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      fill <= fill_next;
      read_valid <= read_enable;
      underrun_event <= underrun;
      overflow_event <= overflow;
      write_overflow_last <= write_overflow_seen;
      // Toggles that settle during a flush are stale and are not reported.
      write_overflow_event <= (write_overflow_seen ^ write_overflow_last) & (state != FLUSH);
      case (state)
        FLUSH: begin
          if (flush_request) begin
            if (flush_ack_seen)
              flush_request <= 1'b0;
          end else if (~flush_ack_seen) begin
            flush_idle_seen <= 1'b1;
            // An acknowledge that ended without arming the write side starts the request again
            if (flush_idle_seen & write_armed_seen)
              state <= FILL;
            else
              flush_request <= 1'b1;
          end
        end
        FILL: begin
          if (~write_armed_seen) begin
            state <= FLUSH;
            flush_idle_seen <= 1'b0;
          end else if (fill[6] | fill[5])
            state <= RUN;
        end
        RUN: begin
          if (~write_armed_seen) begin
            state <= FLUSH;
            flush_idle_seen <= 1'b0;
          end else if (overflow | underrun)
            state <= FILL;
        end
        default: begin
          state <= FILL;
        end
      endcase
    end
  end

  // STORAGE
  sram_2p_64x64 low_half (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[63:0]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[63:0])
  );

  sram_2p_64x64 high_half (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[127:64]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[127:64])
  );

endmodule
