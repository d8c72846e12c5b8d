`timescale 1ps/100fs

module xprop_tb;

  localparam real CORE_PERIOD = 909.0;
  localparam real FABRIC_PERIOD = 2500.0;
  localparam int RESET_FABRIC_CYCLES = 40;
  localparam int CHECK_CORE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic lk_ready;
  logic [63:0] lk_data = '0;
  logic po_valid;
  logic po_ready = 1'b1;
  logic [255:0] po_data;
  logic [3:0] po_bag;
  logic po_last;
  logic rr_valid = 1'b0;
  logic rr_ready;
  logic [255:0] rr_data = '0;
  logic [4:0] rr_tag = '0;
  logic rr_last = 1'b0;
  logic rq_valid;
  logic rq_ready = 1'b1;
  logic [47:0] rq_addr;
  logic [4:0] rq_tag;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cavally_egr dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  int failures = 0;
  bit checking = 1'b0;

  // control outputs on each edge of their own clock
  always @(posedge core_clk) begin
    if (checking && $isunknown({lk_ready, po_valid, rr_ready, rq_valid})) begin
      failures++;
      $display("XPROP core control unknown at %0t: lk_ready=%b po_valid=%b rr_ready=%b rq_valid=%b",
               $time, lk_ready, po_valid, rr_ready, rq_valid);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      failures++;
      $display("XPROP fabric control unknown at %0t: ahb_hreadyout=%b ahb_hresp=%b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // The controls must be known by the end of the minimum reset and stay known after it.
  initial begin
    repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);
    checking = 1'b1;
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    if (failures != 0) begin
      $error("XPROP FAIL: %0d unknown control samples", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
