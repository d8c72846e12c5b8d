module egr_tb_ahb (
  input  logic        clk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int TIMEOUT = 4000;

  // with shared_bus set, hready is the bus's: this slave's hreadyout only in its own data phase
  bit shared_bus = 1'b0;
  logic other_ready = 1'b1;
  logic data_phase_ours = 1'b0;
  logic previous_hresp = 1'b0;
  logic previous_hready = 1'b1;
  int errors = 0;
  bit check_enable = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  assign hready = shared_bus ? (data_phase_ours ? hreadyout : other_ready) : hreadyout;

  always @(posedge clk) begin
    if (hready) data_phase_ours <= hsel && htrans[1];
    previous_hresp <= hresp;
    previous_hready <= hready;

    // an error response takes two cycles: hresp with hreadyout low, then with it high
    if (check_enable && data_phase_ours && hready && hresp && !(previous_hresp && !previous_hready)) begin
      errors++;
      $display("BENCH FAIL ahb: one-cycle ERROR response at %0t", $time);
    end
  end

  // one transfer with an idle bus on each side; returns 1 for OKAY
  // inputs change on the falling edge, so that no simulator can see them at the rising edge they follow
  task automatic access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit okay);
    int waited;
    @(negedge clk);
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!hready && waited < TIMEOUT);
    @(negedge clk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    // a read's data phase carries ones, which no slave may take as data
    hwdata = write ? wdata : 32'hFFFF_FFFF;
    do begin
      @(posedge clk);
      waited++;
    end while (!hready && waited < TIMEOUT);
    rdata = hrdata;
    okay = !hresp;
    if (waited >= TIMEOUT) begin
      errors++;
      okay = 1'b0;
      $display("BENCH FAIL ahb: no response to %s of %h at %0t", write ? "write" : "read", addr, $time);
    end
  endtask

  // two reads back to back, the second address phase in the first data phase
  task automatic read_pair(input logic [31:0] addr_first, input logic [31:0] addr_second,
                           output logic [31:0] data_first, output logic [31:0] data_second,
                           output bit okay_first, output bit okay_second);
    int waited;
    @(negedge clk);
    hsel = 1'b1;
    haddr = addr_first;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!hready && waited < TIMEOUT);
    @(negedge clk);
    haddr = addr_second;
    do begin
      @(posedge clk);
      waited++;
    end while (!hready && waited < TIMEOUT);
    data_first = hrdata;
    okay_first = !hresp;
    @(negedge clk);
    hsel = 1'b0;
    htrans = IDLE;
    do begin
      @(posedge clk);
      waited++;
    end while (!hready && waited < TIMEOUT);
    data_second = hrdata;
    okay_second = !hresp;
    if (waited >= TIMEOUT) begin
      errors++;
      $display("BENCH FAIL ahb: no response to the read pair %h, %h at %0t", addr_first, addr_second, $time);
    end
  endtask

endmodule
