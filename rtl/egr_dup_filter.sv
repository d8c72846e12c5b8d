module egr_dup_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_table,
  input  logic [31:0] lookup_index,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,
  output logic        lookup_stall,
  output logic [31:0] slot_alloc,
  input  logic        release_valid,
  input  logic [4:0]  release_slot,
  input  logic        row_done_valid,
  input  logic [4:0]  row_done_slot,
  input  logic        desc_clear_valid,
  input  logic [4:0]  desc_clear_table
);

  localparam int SLOTS = 32;
  localparam int GROUPS = 4;

  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0]         shareable;
  logic [SLOTS-1:0][6:0]    count;
  logic [SLOTS-1:0]         match;
  logic [SLOTS-1:0]         free;
  logic [SLOTS-1:0]         lowest_free;
  logic                     any_free;
  logic [4:0]               hit_slot;
  logic [4:0]               free_slot;
  logic [GROUPS-1:0][4:0]   group_table;
  logic [GROUPS-1:0][31:0]  group_index;

  // the key arrives a cycle ahead of lookup_valid and is copied once per group of slots to split its load
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_table[g] <= lookup_table;
      group_index[g] <= lookup_index;
    end
  end

  // lowest free slot, from state only
  assign free = ~slot_valid;
  assign lowest_free = free & (~free + 32'd1);
  assign any_free = |free;

  // hit and allocation
  assign lookup_hit = |match;
  assign lookup_stall = ~lookup_hit & ~any_free;
  assign slot_alloc = lowest_free & {SLOTS{lookup_valid & ~lookup_hit}};

  always_comb begin
    hit_slot = '0;
    free_slot = '0;
    for (int j = 0; j < SLOTS; j++) begin
      hit_slot = hit_slot | ({5{match[j]}} & 5'(j));
      free_slot = free_slot | ({5{lowest_free[j]}} & 5'(j));
    end
  end

  assign lookup_slot = lookup_hit ? hit_slot : free_slot;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [4:0]  key_table;
    logic [31:0] key_index;
    logic        key_load;
    logic        gclk_key;
    logic        increment;
    logic        decrement;
    logic        last_reference;
    logic        clear_share;

    assign match[j] = slot_valid[j] & shareable[j] & (key_table == group_table[j / 8]) & (key_index == group_index[j / 8]);

    // the lowest free slot takes every key offered, and its valid bit says whether the key counts
    assign key_load = lookup_valid & lowest_free[j];

    egr_clock_gate u_cg_key (
      .clk         (clk),
      .enable      (key_load),
      .test_enable (scan_en),
      .gated_clk   (gclk_key)
    );

    always_ff @(posedge gclk_key) begin
      key_table <= group_table[j / 8];
      key_index <= group_index[j / 8];
    end

    assign increment = lookup_valid & match[j];
    assign decrement = release_valid & (release_slot == 5'(j));
    assign last_reference = (count[j] == 7'd1) & decrement & ~increment;
    assign clear_share = (row_done_valid & (row_done_slot == 5'(j))) | (desc_clear_valid & (key_table == desc_clear_table));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[j] <= 1'b0;
        shareable[j] <= 1'b0;
      end else begin
        slot_valid[j] <= slot_alloc[j] | (slot_valid[j] & ~last_reference);
        shareable[j] <= slot_alloc[j] | (shareable[j] & ~clear_share);
      end
    end

    // same-cycle increment and release cancel, so the slot is kept
    always_ff @(posedge clk) begin
      if (slot_alloc[j]) begin
        count[j] <= 7'd1;
      end else if (increment && !decrement) begin
        count[j] <= count[j] + 7'd1;
      end else if (decrement && !increment) begin
        count[j] <= count[j] - 7'd1;
      end
    end
  end

endmodule
