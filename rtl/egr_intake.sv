module egr_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic [63:0] lk_data,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [47:0] rq_addr,
  output logic [4:0]  rq_tag,
  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [4:0]  desc_table,
  input  logic [45:0] desc_wdata,
  input  logic        desc_wvalid,
  output logic        desc_done,
  output logic [45:0] desc_rdata,
  output logic        desc_rvalid,
  output logic        desc_clear_valid,
  output logic [4:0]  desc_clear_table,
  output logic        lookup_valid,
  output logic [4:0]  lookup_table,
  output logic [31:0] lookup_index,
  input  logic        lookup_hit,
  input  logic [4:0]  lookup_slot,
  input  logic        lookup_stall,
  input  logic [15:0] bag_idle,
  input  logic [15:0] bag_closed,
  input  logic        queue_full,
  output logic        push_valid,
  output logic [3:0]  push_bag,
  output logic [4:0]  push_slot,
  output logic        push_first,
  output logic        push_last,
  output logic        push_error,
  output logic        ev_lookup,
  output logic        ev_fetch,
  output logic        ev_share,
  output logic        ev_err_reserved,
  output logic        ev_err_table,
  output logic        ev_err_range
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [2:0] {
    DESC_IDLE,
    DESC_DRAIN,
    DESC_READ,
    DESC_CAPTURE,
    DESC_RELEASE
  } desc_state_t;

  typedef struct packed {
    logic [47:0] addr;
    logic        err_reserved;
    logic        err_table;
    logic        err_range;
    logic        last;
    logic [3:0]  bag;
    logic [4:0]  table_id;
    logic [31:0] index;
  } lookup_t;

  desc_state_t desc_state;
  logic [31:0] table_valid;
  logic        desc_hold;
  logic        desc_write_now;
  logic        desc_read_now;
  logic        pipe_empty;

  logic        a_valid;
  logic [63:0] a_data;
  logic        a_advance;

  logic        b_valid;
  logic [4:0]  b_table;
  logic [31:0] b_index;
  logic [3:0]  b_bag;
  logic        b_last;
  logic        b_err_reserved;
  logic        b_err_table;
  logic        b_free;
  logic        b_advance;
  logic        b_hold;
  logic        b_desc_ready;

  logic        sram_enable;
  logic [4:0]  sram_address;
  logic [45:0] sram_read_data;

  logic        c_valid;
  logic [4:0]  c_table;
  logic [31:0] c_index;
  logic [3:0]  c_bag;
  logic        c_last;
  logic        c_err_reserved;
  logic        c_err_table;
  logic [35:0] c_base;
  logic [4:0]  c_log2_rows;
  logic [4:0]  c_hash_shift;
  logic        c_free;
  logic        c_ready;
  logic [31:0] range_mask;
  logic        c_out_of_range;
  logic [41:0] row_addr;
  logic [31:0] shifted;
  logic [5:0]  shard;
  lookup_t     c_lookup;

  logic        d_valid;
  lookup_t     d_lookup;
  logic        c_accept;
  logic        d_free;
  logic        d_load;
  logic        d_spare_load;
  logic        d_spare_valid;
  logic        d_spare_valid_next;
  lookup_t     d_spare;
  lookup_t     d_load_data;
  logic        d_error;
  logic        push_same_bag;
  logic        d_bag_idle;
  logic        d_bag_closed;
  logic        go;
  logic        commit;
  logic        fetch;

  logic [FIFO_DEPTH-1:0][52:0] fifo_entry;
  logic [1:0]  fifo_write_ptr;
  logic [1:0]  fifo_read_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_full;
  logic        fifo_pop;
  logic        rq_load;

  logic        gclk_b;
  logic        gclk_c;
  logic        gclk_rdata;
  logic        gclk_rq;
  logic        gclk_push;
  logic        gclk_d;
  logic        gclk_d_spare;

  // descriptor access
  assign pipe_empty = ~a_valid & ~b_valid & ~c_valid & ~d_valid;
  assign desc_hold = (desc_state == DESC_DRAIN) | ((desc_state == DESC_IDLE) & desc_req & desc_write);
  assign desc_write_now = (desc_state == DESC_DRAIN) & pipe_empty;
  assign desc_read_now = desc_state == DESC_READ;
  assign desc_clear_valid = desc_write_now;
  assign desc_clear_table = desc_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_state <= DESC_IDLE;
      desc_done <= 1'b0;
      table_valid <= '0;
    end else begin
      desc_done <= desc_write_now | (desc_state == DESC_CAPTURE);
      case (desc_state)
        DESC_IDLE: begin
          if (desc_req) begin
            desc_state <= desc_write ? DESC_DRAIN : DESC_READ;
          end
        end
        DESC_DRAIN: begin
          if (pipe_empty) begin
            desc_state <= DESC_RELEASE;
            table_valid[desc_table] <= desc_wvalid;
          end
        end
        DESC_READ: begin
          if (desc_read_now) begin
            desc_state <= DESC_CAPTURE;
          end
        end
        DESC_CAPTURE: begin
          desc_state <= DESC_RELEASE;
        end
        default: begin
          if (!desc_req) begin
            desc_state <= DESC_IDLE;
          end
        end
      endcase
    end
  end

  egr_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (desc_state == DESC_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    desc_rdata <= sram_read_data;
    desc_rvalid <= table_valid[desc_table];
  end

  // lookup skid buffer
  egr_skid #(
    .WIDTH (64)
  ) u_lk_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (desc_hold),
    .in_valid  (lk_valid),
    .in_ready  (lk_ready),
    .in_data   (lk_data),
    .out_valid (a_valid),
    .out_ready (a_advance),
    .out_data  (a_data)
  );

  assign a_advance = a_valid & b_free & (desc_state != DESC_READ);

  // stage b: descriptor read
  assign b_free = ~b_valid | b_advance;
  assign b_advance = b_valid & b_desc_ready & c_free;

  // read data lasts one cycle, so a held lookup reads its descriptor again, also after a register read took the cycle
  assign b_hold = b_valid & ~b_advance & ~desc_read_now;
  assign sram_enable = a_advance | b_hold | desc_read_now | desc_write_now;

  always_comb begin
    if (desc_read_now || desc_write_now) begin
      sram_address = desc_table;
    end else if (b_hold) begin
      sram_address = b_table;
    end else begin
      sram_address = a_data[36:32];
    end
  end

  egr_sram_1p_32x46 u_desc (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (desc_write_now),
    .address      (sram_address),
    .write_data   (desc_wdata),
    .read_data    (sram_read_data)
  );

  egr_clock_gate u_cg_b (
    .clk         (clk),
    .enable      (a_advance),
    .test_enable (scan_en),
    .gated_clk   (gclk_b)
  );

  always_ff @(posedge gclk_b) begin
    b_index <= a_data[31:0];
    b_table <= a_data[36:32];
    b_bag <= a_data[40:37];
    b_last <= a_data[41];
    b_err_reserved <= |a_data[63:42];
    b_err_table <= ~table_valid[a_data[36:32]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_desc_ready <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_desc_ready <= a_advance | b_hold;
      if (b_free) begin
        b_valid <= a_advance;
      end
      if (c_free) begin
        c_valid <= b_advance;
      end
    end
  end

  // stage c: checks, row address and shard
  assign c_free = ~c_valid | c_ready;

  egr_clock_gate u_cg_c (
    .clk         (clk),
    .enable      (b_advance),
    .test_enable (scan_en),
    .gated_clk   (gclk_c)
  );

  always_ff @(posedge gclk_c) begin
    c_index <= b_index;
    c_table <= b_table;
    c_bag <= b_bag;
    c_last <= b_last;
    c_err_reserved <= b_err_reserved;
    c_err_table <= b_err_table;
    c_base <= sram_read_data[35:0];
    c_log2_rows <= sram_read_data[40:36];
    c_hash_shift <= sram_read_data[45:41];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      range_mask[i] = (5'(i) >= c_log2_rows);
    end
  end

  assign c_out_of_range = |(c_index & range_mask);
  assign row_addr = {6'b0, c_base} + {10'b0, c_index};
  assign shifted = c_index >> c_hash_shift;
  assign shard = shifted[5:0] ^ shifted[11:6] ^ shifted[17:12] ^ shifted[23:18] ^ shifted[29:24] ^ {4'b0, shifted[31:30]};

  assign c_lookup.table_id = c_table;
  assign c_lookup.index = c_index;
  assign c_lookup.bag = c_bag;
  assign c_lookup.last = c_last;
  assign c_lookup.err_reserved = c_err_reserved;
  assign c_lookup.err_table = ~c_err_reserved & c_err_table;
  assign c_lookup.err_range = ~c_err_reserved & ~c_err_table & c_out_of_range;
  assign c_lookup.addr = {shard, row_addr};

  // stage d holds a second entry with a registered ready, which keeps the filter decision off the descriptor read path
  assign c_accept = c_valid & c_ready;
  assign d_free = ~d_valid | commit;
  assign d_load = d_free & (d_spare_valid | c_accept);
  assign d_spare_load = c_accept & ~d_free;
  assign d_spare_valid_next = d_spare_valid ? ~d_free : d_spare_load;
  assign d_load_data = d_spare_valid ? d_spare : c_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_spare_valid <= 1'b0;
      c_ready <= 1'b0;
    end else begin
      if (d_free) begin
        d_valid <= d_spare_valid | c_accept;
      end
      d_spare_valid <= d_spare_valid_next;
      c_ready <= ~d_spare_valid_next;
    end
  end

  egr_clock_gate u_cg_d (
    .clk         (clk),
    .enable      (d_load),
    .test_enable (scan_en),
    .gated_clk   (gclk_d)
  );

  always_ff @(posedge gclk_d) begin
    d_lookup <= d_load_data;
  end

  egr_clock_gate u_cg_d_spare (
    .clk         (clk),
    .enable      (d_spare_load),
    .test_enable (scan_en),
    .gated_clk   (gclk_d_spare)
  );

  always_ff @(posedge gclk_d_spare) begin
    d_spare <= c_lookup;
  end

  // stage d: duplicate filter and order queue

  // the registered push has not reached the bag tracker yet, so its bag is looked up with it
  assign push_same_bag = push_valid & (push_bag == d_lookup.bag);
  assign d_bag_idle = bag_idle[d_lookup.bag] & ~push_same_bag;
  assign d_bag_closed = bag_closed[d_lookup.bag] | (push_same_bag & push_last);
  assign d_error = d_lookup.err_reserved | d_lookup.err_table | d_lookup.err_range;
  assign go = d_valid & ~d_bag_closed & ~queue_full & ~fifo_full;
  assign lookup_valid = go & ~d_error;
  // the filter keeps its own copies of the key, so it is given the key that stage d holds next
  assign lookup_table = d_load ? d_load_data.table_id : d_lookup.table_id;
  assign lookup_index = d_load ? d_load_data.index : d_lookup.index;
  assign commit = go & (d_error | ~lookup_stall);
  assign fetch = lookup_valid & ~lookup_hit & ~lookup_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= commit;
    end
  end

  // loads with every offered lookup, and push_valid says whether it went
  egr_clock_gate u_cg_push (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk_push)
  );

  always_ff @(posedge gclk_push) begin
    push_bag <= d_lookup.bag;
    push_slot <= lookup_slot;
    push_first <= d_bag_idle;
    push_last <= d_lookup.last;
    push_error <= d_error;
  end

  // request fifo
  assign fifo_full = fifo_count[2];
  assign rq_load = ~rq_valid | rq_ready;
  assign fifo_pop = rq_load & (fifo_count != 3'd0);

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic        gclk_entry;
    logic        entry_load;
    logic [52:0] entry;

    // the entry at the write pointer is free, so it loads on every filter lookup and counts only on a fetch
    assign entry_load = lookup_valid & (fifo_write_ptr == 2'(k));

    egr_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry <= {d_lookup.addr, lookup_slot};
    end

    assign fifo_entry[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      rq_valid <= 1'b0;
    end else begin
      if (fetch) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      if (fetch && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !fetch) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (rq_load) begin
        rq_valid <= fifo_pop;
      end
    end
  end

  egr_clock_gate u_cg_rq (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (gclk_rq)
  );

  always_ff @(posedge gclk_rq) begin
    {rq_addr, rq_tag} <= fifo_entry[fifo_read_ptr];
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup <= 1'b0;
      ev_fetch <= 1'b0;
      ev_share <= 1'b0;
      ev_err_reserved <= 1'b0;
      ev_err_table <= 1'b0;
      ev_err_range <= 1'b0;
    end else begin
      ev_lookup <= lk_valid & lk_ready;
      ev_fetch <= rq_valid & rq_ready;
      ev_share <= lookup_valid & lookup_hit;
      ev_err_reserved <= commit & d_lookup.err_reserved;
      ev_err_table <= commit & d_lookup.err_table;
      ev_err_range <= commit & d_lookup.err_range;
    end
  end

endmodule
