module egr_order_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [3:0]       push_bag,
  input  logic [4:0]       push_slot,
  input  logic             push_first,
  input  logic             push_last,
  input  logic             push_error,
  output logic             queue_full,
  input  logic             pop_valid,
  input  logic [3:0]       pop_bag,
  output logic [15:0]      head_valid,
  output logic [15:0][4:0] head_slot,
  output logic [15:0]      head_first,
  output logic [15:0]      head_last,
  output logic [15:0]      head_error
);

  localparam int BAGS = 16;
  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0]      free_map;
  logic [ENTRIES-1:0]      lowest_free;
  logic [5:0]              push_entry;
  logic [ENTRIES-1:0][5:0] next_entry;
  logic [BAGS-1:0][5:0]    head_entry;
  logic [BAGS-1:0][5:0]    tail_entry;
  logic [BAGS-1:0]         list_valid;
  logic [7:0]              push_payload;
  logic [5:0]              pop_entry;
  logic                    pop_single;
  logic [5:0]              pop_next;
  logic                    fill_valid;
  logic [3:0]              fill_bag;
  logic [63:0]             read_data;
  logic [55:0]             unused_read_data;

  // entry allocation
  // the push in progress takes an entry, so the intake's next push needs a second one
  assign queue_full = push_valid ? ~|(free_map & (free_map - 64'd1)) : ~|free_map;
  assign lowest_free = free_map & (~free_map + 64'd1);

  always_comb begin
    push_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      push_entry = push_entry | ({6{lowest_free[e]}} & 6'(e));
    end
  end

  assign push_payload = {push_slot, push_first, push_last, push_error};
  assign pop_entry = head_entry[pop_bag];
  assign pop_single = pop_entry == tail_entry[pop_bag];
  assign pop_next = next_entry[pop_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push_valid && lowest_free[e]) begin
          free_map[e] <= 1'b0;
        end else if (pop_valid && pop_entry == 6'(e)) begin
          free_map[e] <= 1'b1;
        end
      end
    end
  end

  // payload store
  egr_sram_2p_64x64 u_ram (
    .clk           (clk),
    .read_enable   (pop_valid & ~pop_single),
    .read_address  (pop_next),
    .read_data     (read_data),
    .write_enable  (push_valid),
    .write_address (push_entry),
    .write_data    ({56'b0, push_payload})
  );

  assign unused_read_data = read_data[63:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= pop_valid & ~pop_single;
    end
  end

  always_ff @(posedge clk) begin
    fill_bag <= pop_bag;
  end

  // links
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_valid && list_valid[push_bag] && !(pop_valid && pop_bag == push_bag && pop_single) && tail_entry[push_bag] == 6'(e)) begin
        next_entry[e] <= push_entry;
      end
    end
  end

  // per-bag lists and head cache
  for (genvar b = 0; b < BAGS; b++) begin : g_list
    logic       push_here;
    logic       pop_here;
    logic       push_to_empty;
    logic       fill_here;
    logic       cache_load;
    logic       gclk_cache;
    logic [7:0] cache;

    assign push_here = push_valid & (push_bag == 4'(b));
    assign pop_here = pop_valid & (pop_bag == 4'(b));
    assign push_to_empty = push_here & (~list_valid[b] | (pop_here & pop_single));
    assign fill_here = fill_valid & (fill_bag == 4'(b));
    assign cache_load = push_to_empty | fill_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_valid[b] <= 1'b0;
        head_valid[b] <= 1'b0;
      end else begin
        list_valid[b] <= push_here | (list_valid[b] & ~(pop_here & pop_single));
        head_valid[b] <= cache_load | (head_valid[b] & ~pop_here);
      end
    end

    always_ff @(posedge clk) begin
      if (push_to_empty) begin
        head_entry[b] <= push_entry;
      end else if (pop_here) begin
        head_entry[b] <= pop_next;
      end
      if (push_here) begin
        tail_entry[b] <= push_entry;
      end
    end

    egr_clock_gate u_cg_cache (
      .clk         (clk),
      .enable      (cache_load),
      .test_enable (scan_en),
      .gated_clk   (gclk_cache)
    );

    always_ff @(posedge gclk_cache) begin
      cache <= push_to_empty ? push_payload : read_data[7:0];
    end

    assign head_slot[b] = cache[7:3];
    assign head_first[b] = cache[2];
    assign head_last[b] = cache[1];
    assign head_error[b] = cache[0];
  end

endmodule
