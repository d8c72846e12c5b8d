module egr_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,
  input  logic        first_row,
  input  logic [31:0] accum_value,
  input  logic [15:0] row_element,
  output logic [31:0] sum
);

  // operands
  logic [31:0] acc;
  logic [31:0] row;
  assign acc = accum_value;
  assign row = {row_element, 16'h0000};

  logic acc_sign;
  logic row_sign;
  logic [7:0] acc_exponent;
  logic [7:0] row_exponent;
  assign acc_sign = acc[31];
  assign row_sign = row[31];
  assign acc_exponent = acc[30:23];
  assign row_exponent = row[30:23];

  // classify, subnormals read as zero
  logic acc_zero;
  logic row_zero;
  logic acc_max;
  logic row_max;
  logic acc_nan;
  logic row_nan;
  logic acc_inf;
  logic row_inf;
  assign acc_zero = acc_exponent == 8'h00;
  assign row_zero = row_exponent == 8'h00;
  assign acc_max = acc_exponent == 8'hFF;
  assign row_max = row_exponent == 8'hFF;
  assign acc_nan = acc_max && acc[22:0] != 23'h0;
  assign row_nan = row_max && row[22:16] != 7'h0;
  assign acc_inf = acc_max && acc[22:0] == 23'h0;
  assign row_inf = row_max && row[22:16] == 7'h0;

  logic result_nan;
  logic result_inf;
  assign result_nan = acc_nan || row_nan || (acc_inf && row_inf && acc_sign != row_sign);
  assign result_inf = acc_inf || row_inf;

  // order by magnitude
  logic [30:0] acc_magnitude;
  logic [30:0] row_magnitude;
  logic acc_larger;
  assign acc_magnitude = acc_zero ? 31'h0 : acc[30:0];
  assign row_magnitude = row_zero ? 31'h0 : row[30:0];
  assign acc_larger = acc_magnitude >= row_magnitude;

  logic [23:0] acc_significand;
  logic [23:0] row_significand;
  assign acc_significand = acc_zero ? 24'h0 : {1'b1, acc[22:0]};
  assign row_significand = row_zero ? 24'h0 : {1'b1, row[22:0]};

  // both differences run beside the compare
  logic [7:0] acc_minus_row;
  logic [7:0] row_minus_acc;
  logic [7:0] distance;
  logic [4:0] shift;
  assign acc_minus_row = acc_exponent - row_exponent;
  assign row_minus_acc = row_exponent - acc_exponent;
  assign distance = acc_larger ? acc_minus_row : row_minus_acc;
  assign shift = distance > 8'd26 ? 5'd26 : distance[4:0];

  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0] big_exponent;
  logic big_sign;
  assign big_significand = acc_larger ? acc_significand : row_significand;
  assign small_significand = acc_larger ? row_significand : acc_significand;
  assign big_exponent = acc_larger ? acc_exponent : row_exponent;
  assign big_sign = acc_larger ? acc_sign : row_sign;

  // align with guard, round and sticky
  logic [50:0] shifted;
  logic [26:0] small_aligned;
  assign shifted = {small_significand, 27'h0} >> shift;
  assign small_aligned = {shifted[50:25], shifted[24:0] != 25'h0};

  // stage 1 registers
  logic gated_clk_align;
  egr_clock_gate u_cg_align (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_align)
  );

  logic        align_nan;
  logic        align_inf;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_big;
  logic [26:0] align_small;

  // A first row passes as itself, which is the sum with -0 that defines it. It is chosen at the
  // register, so the wide fan-out of first_row stays off the compare and the alignment shift.
  always_ff @(posedge gated_clk_align) begin
    if (first_row) begin
      align_nan <= row_nan;
      align_inf <= row_inf;
      align_sign <= row_sign;
      align_subtract <= 1'b0;
      align_exponent <= row_exponent;
      align_big <= row_significand;
      align_small <= 27'h0;
    end else begin
      align_nan <= result_nan;
      align_inf <= result_inf;
      align_sign <= big_sign;
      align_subtract <= acc_sign != row_sign;
      align_exponent <= big_exponent;
      align_big <= big_significand;
      align_small <= small_aligned;
    end
  end

  // the larger magnitude comes first, so a difference is never negative
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] total;
  assign big_extended = {1'b0, align_big, 3'b000};
  assign small_extended = {1'b0, align_small};
  assign total = align_subtract ? big_extended - small_extended : big_extended + small_extended;

  // stage 2 registers
  logic gated_clk_add;
  egr_clock_gate u_cg_add (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_add)
  );

  logic        add_nan;
  logic        add_inf;
  logic        add_sign;
  logic        add_subtract;
  logic [7:0]  add_exponent;
  logic [27:0] add_total;

  always_ff @(posedge gated_clk_add) begin
    add_nan <= align_nan;
    add_inf <= align_inf;
    add_sign <= align_sign;
    add_subtract <= align_subtract;
    add_exponent <= align_exponent;
    add_total <= total;
  end

  // a total led from bit 24 or below comes from a cancellation at an exponent distance of at most 1,
  // so it is exact. Only totals led from bits 27 to 25 are rounded, after a fixed shift of 0 to 2 bits,
  // which keeps the barrel shifter off the rounding path.
  logic total_zero;
  logic long_shift;
  logic result_sign;
  assign total_zero = add_total == 28'h0;
  assign long_shift = add_total[27:25] == 3'b000;
  assign result_sign = add_sign && !(total_zero && add_subtract);

  // short path: normalize by 0 to 2 bits, round to nearest even
  logic [25:0]       short_normalized;
  logic [22:0]       short_fraction;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] short_exponent;
  logic signed [9:0] short_exponent_next;

  always_comb begin
    if (add_total[27]) begin
      short_normalized = {add_total[26:2], add_total[1] | add_total[0]};
      short_exponent = $signed({2'b00, add_exponent}) + 10'sd1;
    end else if (add_total[26]) begin
      short_normalized = add_total[25:0];
      short_exponent = $signed({2'b00, add_exponent});
    end else begin
      short_normalized = {add_total[24:0], 1'b0};
      short_exponent = $signed({2'b00, add_exponent}) - 10'sd1;
    end
  end

  assign short_fraction = short_normalized[25:3];
  assign guard = short_normalized[2];
  assign sticky = short_normalized[1:0] != 2'b00;
  assign round_up = guard && (sticky || short_fraction[0]);
  assign rounded = {1'b0, short_fraction} + {23'h0, round_up};
  assign short_exponent_next = short_exponent + 10'sd1;

  // long path: leading zeros by nibble, then by the first nonzero nibble
  logic [31:0] total_padded;
  logic [7:0]  nibble_zero;
  logic [1:0]  nibble_count [8];
  assign total_padded = {add_total, 4'hF};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nibble_zero[i] = total_padded[31-4*i -: 4] == 4'h0;
      nibble_count[i] = total_padded[31-4*i] ? 2'd0 : total_padded[30-4*i] ? 2'd1 : total_padded[29-4*i] ? 2'd2 : 2'd3;
    end
  end

  logic [2:0] first_nibble;
  always_comb begin
    first_nibble = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (!nibble_zero[i]) begin
        first_nibble = 3'(i);
      end
    end
  end

  logic [4:0]        leading_zeros;
  logic [22:0]       long_fraction;
  logic signed [9:0] long_exponent;
  assign leading_zeros = {first_nibble, nibble_count[first_nibble]};
  assign long_fraction = 23'((add_total << leading_zeros) >> 4);
  assign long_exponent = $signed({2'b00, add_exponent}) + 10'sd1 - $signed({5'b00000, leading_zeros});

  // results below 2**-126 are exact here, so the flush ignores rounding
  logic              flush;
  logic              overflow;
  logic [7:0]        exponent;
  logic [22:0]       fraction;
  assign flush = total_zero || (long_shift ? long_exponent <= 10'sd0 : short_exponent <= 10'sd0);
  assign overflow = !long_shift && (rounded[23] ? short_exponent_next >= 10'sd255 : short_exponent >= 10'sd255);
  assign exponent = long_shift ? long_exponent[7:0] : rounded[23] ? short_exponent_next[7:0] : short_exponent[7:0];
  assign fraction = long_shift ? long_fraction : rounded[22:0];

  logic [31:0] result;
  always_comb begin
    if (add_nan) begin
      result = 32'h7FC0_0000;
    end else if (add_inf || (overflow && !flush)) begin
      result = {result_sign, 8'hFF, 23'h0};
    end else if (flush) begin
      result = {result_sign, 31'h0};
    end else begin
      result = {result_sign, exponent, fraction};
    end
  end

  // stage 3 register, the write data
  logic gated_clk_round;
  egr_clock_gate u_cg_round (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_round)
  );

  always_ff @(posedge gated_clk_round) begin
    sum <= result;
  end

endmodule
