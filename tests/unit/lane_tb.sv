`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_RECORDS = 32768;
  localparam int REPORT_LIMIT = 8;
  localparam int FREE_RECORDS = 4000;

  real period_ns = 0.833;
  string vector_file = "lane_vectors.hex";
  int seed = 1;
  longint watchdog_ns = 200000;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  stage_enable = 3'b000;
  logic        first_row = 1'b0;
  logic [31:0] accum_value = '0;
  logic [15:0] row_element = '0;
  logic [31:0] sum;

  egr_lane dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .first_row    (first_row),
    .accum_value  (accum_value),
    .row_element  (row_element),
    .sum          (sum)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // vectors
  logic [31:0] words [1 + 4 * MAX_RECORDS];
  int record_count;

  // every record's flag word is 0 or 1, so a flag still holding UNREAD marks a short file
  localparam logic [31:0] UNREAD = 32'hFFFF_FFFF;

  function automatic logic vectors_whole();
    if (words[0] == UNREAD || record_count < 1 || record_count > MAX_RECORDS) return 1'b0;
    for (int index = 0; index < record_count; index++) begin
      if (words[1 + 4 * index] > 1 || words[4 + 4 * index] == UNREAD) return 1'b0;
    end
    return record_count == MAX_RECORDS || words[1 + 4 * record_count] == UNREAD;
  endfunction

  function automatic logic record_first(input int index);
    return words[1 + 4 * index][0];
  endfunction

  function automatic logic [31:0] record_accumulator(input int index);
    return words[2 + 4 * index];
  endfunction

  function automatic logic [15:0] record_element(input int index);
    return words[3 + 4 * index][15:0];
  endfunction

  function automatic logic [31:0] record_sum(input int index);
    return words[4 + 4 * index];
  endfunction

  // results
  int errors = 0;
  int checked = 0;
  int held = 0;
  int first_error = -1;
  bit reached [MAX_RECORDS];

  task automatic check_result(input int index, input string phase);
    checked++;
    reached[index] = 1'b1;
    if (sum !== record_sum(index)) begin
      errors++;
      if (first_error < 0) first_error = index;
      if (errors <= REPORT_LIMIT) begin
        $error("mismatch at record %0d (%s): first_row %0d accum %08h element %04h gave %08h, expected %08h (differs in %08h)",
               index, phase, record_first(index), record_accumulator(index), record_element(index), sum, record_sum(index),
               sum ^ record_sum(index));
      end
    end
  endtask

  // coverage of the aligner and of the add stage, read inside the lane
  bit shift_seen [2][2][27];
  bit big_seen [2][2][28];
  bit small_seen [2][2][28];
  bit carry_seen [2][2][28];

  function automatic logic plain_operands();
    return !first_row && !dut.acc_zero && !dut.row_zero && !dut.acc_max && !dut.row_max;
  endfunction

  function automatic void sample_align();
    if (plain_operands()) begin
      shift_seen[dut.acc_sign != dut.row_sign][dut.acc_larger][dut.shift] = 1'b1;
    end
  endfunction

  function automatic void sample_add();
    logic [27:0] carries;
    int operation;
    if (dut.align_nan || dut.align_inf) return;
    operation = int'(dut.align_subtract);
    carries = dut.big_extended ^ dut.small_extended ^ dut.total;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      big_seen[operation][dut.big_extended[bit_index]][bit_index] = 1'b1;
      small_seen[operation][dut.small_extended[bit_index]][bit_index] = 1'b1;
      carry_seen[operation][carries[bit_index]][bit_index] = 1'b1;
    end
  endfunction

  // the total's leading one, which picks the rounding or the normalizing path
  bit lead_seen [28];

  function automatic void sample_normalize();
    int lead = 0;
    if (dut.add_nan || dut.add_inf || dut.total_zero) return;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (dut.add_total[bit_index]) lead = bit_index;
    end
    lead_seen[lead] = 1'b1;
  endfunction

  // the pad bits stay 0, a sum carries into none of bits 1 to 3 because the larger operand's low three bits
  // are 0, and a difference never borrows into bit 27
  function automatic logic reachable(input string kind, input int operation, input int value, input int bit_index);
    if (kind == "big" && (bit_index == 27 || bit_index < 3)) return value == 0;
    if (kind == "small" && bit_index == 27) return value == 0;
    if (kind == "carry" && bit_index == 0) return value == 0;
    if (kind == "carry" && operation == 0 && bit_index <= 3) return value == 0;
    if (kind == "carry" && operation == 1 && bit_index == 27) return value == 0;
    return 1'b1;
  endfunction

  int holes = 0;

  function automatic void hole(input string message);
    holes++;
    if (holes <= REPORT_LIMIT) $display("coverage hole: %s", message);
  endfunction

  function automatic void check_coverage();
    int shift_bins = 0;
    int bit_bins = 0;
    string operation_name [2] = '{"add", "subtract"};
    for (int operation = 0; operation < 2; operation++) begin
      for (int larger = 0; larger < 2; larger++) begin
        for (int shift = 0; shift < 27; shift++) begin
          shift_bins++;
          if (!shift_seen[operation][larger][shift]) begin
            hole($sformatf("%s, %s larger, shift %0d", operation_name[operation], larger ? "accumulator" : "element", shift));
          end
        end
      end
      for (int value = 0; value < 2; value++) begin
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
          if (reachable("big", operation, value, bit_index)) begin
            bit_bins++;
            if (!big_seen[operation][value][bit_index]) hole($sformatf("%s, big_extended[%0d] = %0d", operation_name[operation], bit_index, value));
          end
          if (reachable("small", operation, value, bit_index)) begin
            bit_bins++;
            if (!small_seen[operation][value][bit_index]) hole($sformatf("%s, small_extended[%0d] = %0d", operation_name[operation], bit_index, value));
          end
          if (reachable("carry", operation, value, bit_index)) begin
            bit_bins++;
            if (!carry_seen[operation][value][bit_index]) hole($sformatf("%s, carry into bit %0d = %0d", operation_name[operation], bit_index, value));
          end
        end
      end
    end
    // bits 1 and 0 of a total never lead, because a difference of nearly equal operands is a multiple of 4
    for (int bit_index = 2; bit_index < 28; bit_index++) begin
      if (!lead_seen[bit_index]) hole($sformatf("total led from bit %0d", bit_index));
    end
    $display("coverage: %0d shift bins, %0d operand and carry bins and 26 leading-one bins, %0d holes", shift_bins, bit_bins, holes);
  endfunction

  // register contents as record indices, -1 where unknown
  int align_slot = -1;
  int add_slot = -1;
  int sum_slot = -1;
  logic sum_loaded = 1'b0;

  // one clock: check the sum, then present a record (or random inputs for -1) with the given enables
  task automatic step(input string phase, input logic [2:0] enable, input logic scan, input int index);
    logic [2:0] effective;
    @(negedge clk);

    if (sum_slot >= 0) begin
      check_result(sum_slot, phase);
      if (!sum_loaded) held++;
    end
    if (align_slot >= 0) sample_add();
    if (add_slot >= 0) sample_normalize();

    scan_en = scan;
    stage_enable = enable;
    if (index >= 0) begin
      first_row = record_first(index);
      accum_value = record_accumulator(index);
      row_element = record_element(index);
    end else begin
      first_row = 1'($urandom);
      accum_value = $urandom;
      row_element = 16'($urandom);
    end

    effective = scan ? 3'b111 : enable;
    if (effective[2]) sum_slot = add_slot;
    if (effective[1]) add_slot = align_slot;
    if (effective[0]) align_slot = index;
    sum_loaded = effective[2];

    #(period_ns / 8.0);
    if (effective[0] && index >= 0) sample_align();
  endtask

  // the first half back to back, the rest as the accumulator drives the lane: a record enters
  // when stage_enable[0] is high, and the enables of the later stages are its valid bit delayed
  task automatic stream();
    int next = 0;
    logic enter;
    logic align_valid = 1'b1;
    logic add_valid = 1'b1;

    for (; next < record_count / 2; next++) step("back to back", 3'b111, 1'b0, next);

    while (next < record_count || align_valid || add_valid) begin
      enter = next < record_count && $urandom_range(9) < 6;
      step("with gaps", {add_valid, align_valid, enter}, 1'b0, enter ? next : -1);
      add_valid = align_valid;
      align_valid = enter;
      if (enter) next++;
    end
    step("with gaps", 3'b000, 1'b0, -1);
  endtask

  // then each stage enable alone, and scan_en, which must load every stage
  task automatic free_enables();
    int next = 0;
    logic [2:0] enable;
    logic scan;
    while (next < FREE_RECORDS && next < record_count) begin
      enable = 3'($urandom);
      scan = $urandom_range(7) == 0;
      step("free enables", enable, scan, next);
      if (enable[0] || scan) next++;
    end
    step("free enables", 3'b110, 1'b0, -1);
    step("free enables", 3'b100, 1'b0, -1);
    step("free enables", 3'b000, 1'b0, -1);
  endtask

  function automatic int records_reached();
    int count = 0;
    for (int index = 0; index < record_count; index++) count += int'(reached[index]);
    return count;
  endfunction

  int reached_count;

  initial begin
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($urandom(seed));

    for (int i = 0; i < $size(words); i++) words[i] = UNREAD;
    $readmemh(vector_file, words);
    record_count = int'(words[0]);
    if (!vectors_whole()) begin
      $display("BENCH FAIL vectors: %s unreadable or of the wrong length", vector_file);
    end else begin
      $display("lane bench: %0d records from %s, seed %0d, period %0.3f ns", record_count, vector_file, seed, period_ns);
      stream();
      reached_count = records_reached();
      free_enables();
      check_coverage();
      $display("lane bench: %0d of %0d records reached the sum, %0d checks (%0d while the sum was held), %0d errors",
               reached_count, record_count, checked, held, errors);
      if (errors > 0) begin
        $display("BENCH FAIL %0d errors, first mismatch at record %0d", errors, first_error);
      end else if (reached_count != record_count) begin
        $display("BENCH FAIL %0d records never reached the sum", record_count - reached_count);
      end else if (holes > 0) begin
        $display("BENCH FAIL %0d coverage holes", holes);
      end else begin
        $display("BENCH PASS");
      end
    end
    $finish;
  end

  initial begin
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL watchdog at %0d ns", watchdog_ns);
    $finish;
  end

endmodule
