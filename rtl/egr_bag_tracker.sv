module egr_bag_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [3:0]  push_bag,
  input  logic        push_last,
  output logic [15:0] bag_idle,
  output logic [15:0] bag_closed,
  input  logic [15:0] pick_request,
  output logic [15:0] pick_grant,
  output logic        oldest_valid,
  output logic [3:0]  oldest_bag,
  input  logic        handoff_valid,
  // a hand-off is always of the oldest bag, so the fifo pops without reading the bag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  handoff_bag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bag_done_valid,
  input  logic [3:0]  bag_done_bag,
  output logic        ev_bag_done
);

  localparam int BAGS = 16;

  logic [BAGS-1:0]            bag_open;
  logic [BAGS-1:0]            opening;
  logic [BAGS-1:0][BAGS-1:0]  older;
  logic                       open_event;
  logic                       gclk_age;
  logic [BAGS-1:0][3:0]       order;
  logic [3:0]                 order_write_ptr;
  logic [3:0]                 order_read_ptr;
  logic [4:0]                 order_count;

  assign open_event = push_valid & bag_idle[push_bag];

  // bag states
  for (genvar b = 0; b < BAGS; b++) begin : g_bag
    assign opening[b] = open_event & (push_bag == 4'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bag_open[b] <= 1'b0;
        bag_closed[b] <= 1'b0;
      end else if (bag_done_valid && bag_done_bag == 4'(b)) begin
        bag_closed[b] <= 1'b0;
      end else if (push_valid && push_bag == 4'(b)) begin
        bag_open[b] <= ~push_last;
        bag_closed[b] <= push_last;
      end
    end
  end

  assign bag_idle = ~bag_open & ~bag_closed;

  // older[j][i] is set while bag i opened before bag j
  egr_clock_gate u_cg_age (
    .clk         (clk),
    .enable      (open_event),
    .test_enable (scan_en),
    .gated_clk   (gclk_age)
  );

  always_ff @(posedge gclk_age) begin
    for (int j = 0; j < BAGS; j++) begin
      if (opening[j]) begin
        older[j] <= ~bag_idle;
      end else begin
        older[j] <= older[j] & ~opening;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BAGS; j++) begin
      pick_grant[j] = pick_request[j] & ~|(pick_request & older[j]);
    end
  end

  // open-order fifo
  always_ff @(posedge clk) begin
    if (open_event) begin
      order[order_write_ptr] <= push_bag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      order_count <= '0;
    end else begin
      if (open_event) begin
        order_write_ptr <= order_write_ptr + 4'd1;
      end
      if (handoff_valid) begin
        order_read_ptr <= order_read_ptr + 4'd1;
      end
      order_count <= order_count + {4'b0, open_event} - {4'b0, handoff_valid};
    end
  end

  assign oldest_valid = order_count != 5'd0;
  assign oldest_bag = order[order_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bag_done <= 1'b0;
    end else begin
      ev_bag_done <= bag_done_valid;
    end
  end

endmodule
