module egr_tb_dram
  import egr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [47:0]  rq_addr,
  input  logic [4:0]   rq_tag,
  output logic         rr_valid,
  input  logic         rr_ready,
  output logic [255:0] rr_data,
  output logic [4:0]   rr_tag,
  output logic         rr_last
);

  typedef struct {
    logic [47:0] addr;
    logic [4:0] tag;
    longint due;
  } pending_t;

  // a row to send: a real return, or an injected one with a chosen tag and rr_last pattern
  typedef struct {
    logic [47:0] addr;
    logic [4:0] tag;
    logic [3:0] last_pattern;
    int beats;
  } row_t;

  // knobs, set by the tests
  int rq_ready_percent = 100;
  int row_gap_percent = 0;
  int beat_gap_percent = 0;
  int latency_min = 20;
  int latency_max = 60;
  bit hold = 1'b0;
  bit rq_stall = 1'b0;

  pending_t pending[$];
  logic [47:0] release_queue[$];
  logic [3:0] release_pattern[$];
  row_t inject_queue[$];
  int version[logic [47:0]];
  bit held[logic [47:0]];
  logic [15:0] fixed[logic [47:0]];
  longint cycle = 0;
  logic [63:0] rng = 64'h1;

  bit sending = 1'b0;
  row_t current;
  int beat = 0;
  logic [255:0] current_data[4];

  function automatic int random_below(input int limit);
    rng = mix64(rng);
    return (limit <= 0) ? 0 : int'(rng[62:32] % limit);
  endfunction

  function automatic void seed(input int value);
    rng = mix64(64'(value) ^ 64'h5A5A_0000_DEAD_BEEF);
  endfunction

  // random rows with moderate exponents; row addresses with bit 29 set give edge values
  function automatic logic [15:0] element(input logic [47:0] addr, input int row_version, input int index);
    logic [63:0] h;
    logic [7:0] exponent;
    h = mix64({addr[39:0], 8'(row_version), 6'(index), 10'h155});
    if (!addr[29]) begin
      exponent = 8'd120 + 8'(h[11:8]);
      return {h[15], exponent[7:0], h[6:0]};
    end
    case (h[19:16])
      4'd0: return {h[15], 15'd0};
      4'd1: return {h[15], 8'd0, h[6:0]};
      4'd2: return {h[15], 8'hFF, 7'd0};
      4'd3: return {h[15], 8'hFF, h[6:1], 1'b1};
      4'd4, 4'd5: return {h[15], 8'hFD + 8'(h[9:8] & 2'b01), h[6:0]};
      4'd6, 4'd7: begin
        exponent = 8'd1 + 8'(h[8]);
        return {h[15], exponent, h[6:0]};
      end
      4'd8: return {h[15], 8'd150 + 8'(h[9:8]), 7'd0};
      default: begin
        exponent = 8'd100 + 8'(h[12:8]) * 8'd2;
        return {h[15], exponent, h[6:0]};
      end
    endcase
  endfunction

  function automatic logic [255:0] row_beat(input logic [47:0] addr, input int beat_index);
    logic [255:0] data;
    int row_version;
    if (fixed.exists(addr)) return {16{fixed[addr]}};
    row_version = version.exists(addr) ? version[addr] : 0;
    for (int i = 0; i < 16; i++) data[16*i +: 16] = element(addr, row_version, 16*beat_index + i);
    return data;
  endfunction

  function automatic void bump_version(input logic [47:0] addr);
    version[addr] = (version.exists(addr) ? version[addr] : 0) + 1;
  endfunction

  // a row of one value in every element
  function automatic void fix_row(input logic [47:0] addr, input logic [15:0] value);
    fixed[addr] = value;
  endfunction

  // a held row returns only when released
  function automatic void hold_row(input logic [47:0] addr);
    held[addr] = 1'b1;
  endfunction

  function automatic void release_row(input logic [47:0] addr, input logic [3:0] last_pattern = 4'b1000);
    held.delete(addr);
    release_queue.push_back(addr);
    release_pattern.push_back(last_pattern);
  endfunction

  function automatic void inject(input logic [4:0] tag, input logic [3:0] last_pattern, input int beats);
    row_t row;
    row.addr = 48'hFFFF_0000_0000 | 48'(tag);
    row.tag = tag;
    row.last_pattern = last_pattern;
    row.beats = beats;
    inject_queue.push_back(row);
  endfunction

  function automatic bit is_pending(input logic [47:0] addr);
    foreach (pending[i]) if (pending[i].addr == addr) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pending_count();
    return pending.size();
  endfunction

  function automatic bit idle();
    return !sending && pending.size() == 0 && inject_queue.size() == 0 && release_queue.size() == 0;
  endfunction

  function automatic void reset_state();
    pending.delete();
    release_queue.delete();
    release_pattern.delete();
    held.delete();
    inject_queue.delete();
    sending = 1'b0;
    beat = 0;
  endfunction

  // choose the next row: released rows first, then injections, then any due row at random
  function automatic bit pick_row();
    int choice;
    int count;
    foreach (release_queue[r]) begin
      foreach (pending[i]) begin
        if (pending[i].addr == release_queue[r]) begin
          current.addr = pending[i].addr;
          current.tag = pending[i].tag;
          current.last_pattern = release_pattern[r];
          current.beats = 4;
          pending.delete(i);
          release_queue.delete(r);
          release_pattern.delete(r);
          return 1'b1;
        end
      end
    end
    if (inject_queue.size() > 0) begin
      current = inject_queue.pop_front();
      return 1'b1;
    end
    if (hold) return 1'b0;
    count = 0;
    foreach (pending[i]) if (pending[i].due <= cycle && !held.exists(pending[i].addr)) count++;
    if (count == 0) return 1'b0;
    choice = random_below(count);
    foreach (pending[i]) begin
      if (pending[i].due <= cycle && !held.exists(pending[i].addr)) begin
        if (choice == 0) begin
          current.addr = pending[i].addr;
          current.tag = pending[i].tag;
          current.last_pattern = 4'b1000;
          current.beats = 4;
          pending.delete(i);
          return 1'b1;
        end
        choice--;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_state();
      rq_ready <= 1'b0;
      rr_valid <= 1'b0;
      rr_last <= 1'b0;
      rr_tag <= '0;
      rr_data <= '0;
    end else begin
      // requests
      if (rq_valid && rq_ready) begin
        pending_t entry;
        entry.addr = rq_addr;
        entry.tag = rq_tag;
        entry.due = cycle + latency_min + random_below(latency_max - latency_min + 1);
        pending.push_back(entry);
      end
      rq_ready <= !rq_stall && (random_below(100) < rq_ready_percent);

      // returns
      if (rr_valid && rr_ready) begin
        beat++;
        if (beat == current.beats) sending = 1'b0;
      end
      if (!rr_valid || rr_ready) begin
        rr_valid <= 1'b0;
        if (!sending && (random_below(100) >= row_gap_percent)) begin
          if (pick_row()) begin
            sending = 1'b1;
            beat = 0;
            for (int k = 0; k < 4; k++) current_data[k] = row_beat(current.addr, k);
          end
        end
        if (sending && (beat == 0 || random_below(100) >= beat_gap_percent)) begin
          rr_valid <= 1'b1;
          rr_tag <= current.tag;
          rr_data <= current_data[beat % 4];
          rr_last <= current.last_pattern[beat % 4];
        end
      end
    end
  end

endmodule
