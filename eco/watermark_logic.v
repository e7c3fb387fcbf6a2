// Fill watermark of release 1.1, written on the registers of the 1.0.1 database.
module watermark_logic (
  input         clk,
  input         rst,
  input         access_n,        // not in the ACCESS phase, an input of the read stage gate's enable
  input         access_we_n,     // QN of the captured request
  input  [15:0] access_addr_n,
  input  [27:0] fill_n,          // QN of each member's FIFO fill
  input  [7:0]  state_n,         // QN of each member's FIFO state
  input  [55:0] stage_next_old,  // member_stage D, bits 6:0 and 22:16 of each member
  output [55:0] stage_next
);

  // DECODE
  wire        access_we;
  wire [15:0] access_addr;
  wire        write_watermark;
  wire        offset_watermark;

  assign access_we = ~access_we_n;
  assign access_addr = ~access_addr_n;
  assign write_watermark = ~access_n & access_we & (access_addr[15:7] == 9'd2) & (access_addr[4:0] == 5'h11);
  assign offset_watermark = access_addr[4:0] == 5'h11;

  genvar member;

  generate
    for (member = 0; member < 4; member = member + 1) begin : lane
      // The reset tree reaches the register file late in the cycle, so the reset enters only at the
      // last gate of each next state; the kept wires stop the mapper from moving it deeper.
      (* keep *) wire       clear;
      (* keep *) wire [6:0] lowest_next;
      (* keep *) wire [6:0] highest_next;
      wire       [6:0] fill;
      wire             running;
      wire       [6:0] lowest_base;
      wire       [6:0] highest_base;
      reg        [6:0] watermark_lowest;
      reg        [6:0] watermark_highest;

      assign clear = write_watermark & (access_addr[6:5] == member);
      assign fill = ~fill_n[member*7 +: 7];
      assign running = ~state_n[member*2 + 1] & state_n[member*2];
      assign lowest_base = clear ? 7'h7f : watermark_lowest;
      assign highest_base = clear ? 7'd0 : watermark_highest;
      assign lowest_next = (running & (fill < lowest_base)) ? fill : lowest_base;
      assign highest_next = (running & (fill > highest_base)) ? fill : highest_base;

      always @(posedge clk) begin
        watermark_lowest <= lowest_next | {7{rst}};
        watermark_highest <= highest_next & ~{7{rst}};
      end

      // READ
      // The 1.0.1 member mux gives 0 at offset 0x11, so the field is ORed in.
      assign stage_next[member*14 +: 7] = stage_next_old[member*14 +: 7] | ({7{offset_watermark & ~rst}} & watermark_lowest);
      assign stage_next[member*14 + 7 +: 7] = stage_next_old[member*14 + 7 +: 7] | ({7{offset_watermark & ~rst}} & watermark_highest);
    end
  endgenerate

endmodule
