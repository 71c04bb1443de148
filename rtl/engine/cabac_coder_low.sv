// Low register and carry resolution of the arithmetic coder
//
// The low register keeps codILow together with the bits that renormalization has shifted out of it but
// that have not yet made a byte. Carries are added in place, and a byte is taken out as soon as eight
// such bits exist, with the carry that has reached the bit above it. Bytes of 0xFF are held back as a count,
// because a later carry turns them into 0x00 and adds one to the byte before them. The resolved bytes leave
// as runs: the held byte, then the count of 0xFF or 0x00 bytes.

module cabac_coder_low
  import cabac_bin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        valid,
  input  logic [2:0]  kind,
  input  logic        bin,
  input  logic [3:0]  shift,
  input  logic [17:0] add,

  output logic        run_valid,
  output logic        run_head_valid,
  output logic [7:0]  run_head,
  output logic        run_fill_zero,
  output logic [23:0] run_count,
  output logic        run_end,
  output logic        run_short
);

  localparam logic [2:0] SYM_TAIL = 3'd7;

  // The low register holds codILow in bits [9:0] and the pending bits above it. pending is one more than
  // the number of pending bits, so that the first bit of the codeword, which is always 0 and never written
  // (firstBitFlag), becomes the carry position of the first byte.
  logic [17:0] low;
  logic [3:0]  pending;

  logic [17:0] low_start;
  logic [25:0] low_sum;
  logic [4:0]  pending_sum;
  logic        take;
  logic [2:0]  position;
  logic [8:0]  taken;
  logic [7:0]  byte_out;
  logic        carry_out;
  logic [17:0] low_rest;

  // A flush tail writes bit 7 as the stop bit. Alignment drops codILow, which holds no more codeword bits
  // after a flush.
  always_comb begin
    case (kind)
      SYM_TAIL:  low_start = low | 18'h00080;
      SYM_ALIGN: low_start = {low[17:10], 10'd0};
      default:   low_start = low;
    endcase
  end

  // Shift, then add in three carry-select parts. The addend reaches bit 17 at most, and the parts keep the
  // carry chain of this loop short.
  logic [25:0] shifted;
  logic [8:0]  sum_low;
  logic [8:0]  sum_middle_0;
  logic [8:0]  sum_middle_1;
  logic [9:0]  sum_high_0;
  logic [9:0]  sum_high_1;
  logic        carry_middle;
  logic        carry_high;

  assign shifted      = {8'd0, low_start} << shift;
  assign sum_low      = {1'b0, shifted[7:0]} + {1'b0, add[7:0]};
  assign sum_middle_0 = {1'b0, shifted[15:8]} + {1'b0, add[15:8]};
  assign sum_middle_1 = {1'b0, shifted[15:8]} + {1'b0, add[15:8]} + 9'd1;
  assign sum_high_0   = shifted[25:16] + {8'd0, add[17:16]};
  assign sum_high_1   = shifted[25:16] + {8'd0, add[17:16]} + 10'd1;
  assign carry_middle = sum_low[8];
  assign carry_high   = carry_middle ? sum_middle_1[8] : sum_middle_0[8];

  always_comb begin
    low_sum[7:0]   = sum_low[7:0];
    low_sum[15:8]  = carry_middle ? sum_middle_1[7:0] : sum_middle_0[7:0];
    low_sum[25:16] = carry_high ? sum_high_1 : sum_high_0;
  end

  assign pending_sum = {1'b0, pending} + {1'b0, shift};

  // Alignment with no pending bit writes no byte.
  assign take     = kind == SYM_ALIGN ? pending_sum >= 5'd10 : pending_sum >= 5'd9;
  assign position = 3'(pending_sum - 5'd9);

  assign taken     = 9'(low_sum >> (5'd10 + {2'd0, position}));
  assign byte_out  = taken[7:0];
  assign carry_out = taken[8];
  assign low_rest  = low_sum[17:0] & ~(18'h3FC00 << position);

  // Low register
  // RESTART keeps the pending bits that RAW symbols have written and moves them down by one, so that
  // the lowest lands on bit 9. That bit is the new codeword's first bit, which is always 0 and never
  // carried into, so the bit that sits there is written in its place. A RESTART always follows an
  // ALIGN, so pending is at least 1 and codILow is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else if (start) begin
      pending <= 4'd0;
    end else if (valid) begin
      case (kind)
        SYM_RESTART: pending <= pending - 4'd1;
        SYM_ALIGN:   pending <= 4'd1;
        default:     pending <= take ? 4'(pending_sum - 5'd8) : pending_sum[3:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      low <= 18'd0;
    end else if (valid) begin
      case (kind)
        SYM_RESTART: low <= low >> 1;
        SYM_ALIGN:   low <= 18'd0;
        default:     low <= take ? low_rest : low_sum[17:0];
      endcase
    end
  end

  // Byte stage
  logic       byte_valid;
  logic [7:0] byte_q;
  logic       carry_q;
  logic       end_q;
  logic       short_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      end_q      <= 1'b0;
    end else if (start) begin
      byte_valid <= 1'b0;
      end_q      <= 1'b0;
    end else begin
      byte_valid <= valid && take;
      end_q      <= valid && kind == SYM_END;
    end
  end

  always_ff @(posedge clk) begin
    byte_q  <= byte_out;
    carry_q <= carry_out;
    short_q <= bin;
  end

  // Carry resolution
  logic        held_valid;
  logic [7:0]  held;
  logic [23:0] ones;
  logic        byte_ones;

  assign byte_ones = byte_q == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ones       <= 24'd0;
    end else if (start || end_q) begin
      held_valid <= 1'b0;
      ones       <= 24'd0;
    end else if (byte_valid && byte_ones) begin
      ones <= ones + 24'd1;
    end else if (byte_valid) begin
      held_valid <= 1'b1;
      ones       <= 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && !byte_ones) begin
      held <= byte_q;
    end
  end

  // A run carries something unless it is the first byte of a slice.
  assign run_valid      = end_q || (byte_valid && !byte_ones && (held_valid || ones != 24'd0));
  assign run_head_valid = held_valid;
  assign run_head       = held + {7'd0, carry_q && !end_q};
  assign run_fill_zero  = carry_q && !end_q;
  assign run_count      = ones;
  assign run_end        = end_q;
  assign run_short      = short_q;

  // A byte of 0xFF never carries, and the first byte of a slice never carries into the slice header.
  always @(posedge clk) begin
    if (rst_n && byte_valid) begin
      assert (!(byte_ones && carry_q));
      assert (held_valid || !carry_q);
    end
  end

endmodule
