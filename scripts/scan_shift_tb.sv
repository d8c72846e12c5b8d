`timescale 1ps/100fs

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real SHIFT_PERIOD = 10000.0;

  logic shift_clk = 1'b0;
  logic lk_ready;
  logic po_valid;
  logic [255:0] po_data;
  logic [3:0] po_bag;
  logic po_last;
  logic rr_ready;
  logic rq_valid;
  logic [47:0] rq_addr;
  logic [4:0] rq_tag;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // both clock pins from one tester clock, resets released, scan on
  cavally_egr dut (
    .core_clk      (shift_clk),
    .fabric_clk    (shift_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .lk_valid      (1'b0),
    .lk_ready      (lk_ready),
    .lk_data       (64'd0),
    .po_valid      (po_valid),
    .po_ready      (1'b0),
    .po_data       (po_data),
    .po_bag        (po_bag),
    .po_last       (po_last),
    .rr_valid      (1'b0),
    .rr_ready      (rr_ready),
    .rr_data       (256'd0),
    .rr_tag        (5'd0),
    .rr_last       (1'b0),
    .rq_valid      (rq_valid),
    .rq_ready      (1'b0),
    .rq_addr       (rq_addr),
    .rq_tag        (rq_tag),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  int flush_cycles = 40000;
  int scan_flops = -1;
  int failures = 0;
  int length [CHAINS];
  logic [CHAINS-1:0] base;
  logic [CHAINS-1:0] pattern [$];

  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge shift_clk);
    scan_in = value;
    @(posedge shift_clk);
    #(SHIFT_PERIOD / 4);
  endtask

  initial begin
    int longest;
    int shortest;
    int total;
    int cycles;
    logic [CHAINS-1:0] found;

    void'($value$plusargs("flush=%d", flush_cycles));
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN FAIL: +scan_flops=N is missing");
    end

    // flush with zeros, then every chain shows its own inversion parity
    repeat (flush_cycles) shift('0);
    base = scan_out;
    if ($isunknown(base)) begin
      $fatal(1, "SCAN FAIL: scan_out is %b after %0d zeros", base, flush_cycles);
    end

    // a single one measures each chain's length
    found = '0;
    cycles = 0;
    shift('1);
    cycles = 1;
    while (found != '1 && cycles < flush_cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && scan_out[chain] !== base[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycles;
        end
      end
      shift('0);
      cycles++;
    end
    if (found != '1) begin
      $fatal(1, "SCAN FAIL: chains %b pass no pulse within %0d cycles", ~found, flush_cycles);
    end
    repeat (flush_cycles) shift('0);

    // random data through every flop of every chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = length[chain] > longest ? length[chain] : longest;
    for (int cycle = 1; cycle <= 2 * longest + 8; cycle++) begin
      logic [CHAINS-1:0] value;
      value = $urandom;
      pattern.push_back(value);
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ base[chain])) begin
          failures++;
          if (failures < 10) $display("SCAN chain %0d wrong bit at shift %0d", chain, cycle);
        end
      end
    end

    total = 0;
    shortest = length[0];
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d", chain, length[chain], base[chain]);
      total += length[chain];
    end
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (100 * (longest - shortest) > longest) begin
      failures++;
      $display("SCAN core chains differ by more than 1%%: %0d to %0d", shortest, longest);
    end
    if (total != scan_flops) begin
      failures++;
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d faults", failures);
    end else begin
      $display("SCAN PASS: %0d flops in %0d chains", total, CHAINS);
    end
    $finish;
  end

endmodule
