module egr_tb_scoreboard
  import egr_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         lk_valid,
  input logic         lk_ready,
  input logic [63:0]  lk_data,
  input logic         po_valid,
  input logic         po_ready,
  input logic [255:0] po_data,
  input logic [3:0]   po_bag,
  input logic         po_last,
  input logic         rr_valid,
  input logic         rr_ready,
  input logic [255:0] rr_data,
  input logic [4:0]   rr_tag,
  input logic         rr_last,
  input logic         rq_valid,
  input logic         rq_ready,
  input logic [47:0]  rq_addr,
  input logic [4:0]   rq_tag
);

  localparam int KIND_OPEN = 0;
  localparam int KIND_MISS = 1;
  localparam int KIND_HIT = 2;
  localparam int KIND_ERROR = 3;

  // a 4th beat this many cycles before a lookup was accepted makes its row unshareable for it
  localparam int SHARE_MARGIN = 4;

  typedef struct {
    logic [63:0] word;
    int bag_instance;
    longint accepted;
    int error;
    logic [47:0] addr_old;
    logic [47:0] addr_new;
    bit ambiguous;
    int epoch;
    int kind;
    int fetch;
  } lookup_t;

  typedef struct {
    logic [47:0] addr;
    logic [4:0] tag;
    int lookup;
    longint issued;
    longint completed;
    int beats;
    logic [255:0] data[4];
  } fetch_t;

  typedef struct {
    int bag;
    int lookups[$];
    bit closed;
    longint first_valid;
    longint last_accepted;
    int beats_out;
    logic [255:0] expected[4];
  } bag_t;

  lookup_t lookups[int];
  fetch_t fetches[int];
  bag_t bags[int];
  int next_lookup = 0;
  int next_fetch = 0;
  int next_bag = 0;

  int unclassified[$];
  int open_order[$];
  int current_bag[16];
  int waiting_fetch[32];
  int latest_fetch[logic [47:0]];

  // descriptors as the bench has written them
  descriptor_t desc[32];
  descriptor_t desc_next[32];
  bit desc_pending[32];
  int desc_epoch[32];

  // expected register values
  int lookup_count = 0;
  int fetch_count = 0;
  int share_count = 0;
  int bag_count = 0;
  int err_lookup_count = 0;
  int err_tag_count = 0;
  logic [4:0] err_status = '0;
  int valid_lookup_count = 0;

  // bench-side figures
  longint cycle = 0;
  int accepted_total = 0;
  longint accept_cycle[$];
  int done_per_bag[16];
  longint last_done_cycle[16];
  longint first_valid_of_bag[16];
  int errors = 0;
  int hits_total = 0;
  int misses_total = 0;
  int beats_checked = 0;

  initial begin
    for (int b = 0; b < 16; b++) begin
      current_bag[b] = -1;
      done_per_bag[b] = 0;
      last_done_cycle[b] = -1;
      first_valid_of_bag[b] = -1;
    end
    for (int t = 0; t < 32; t++) waiting_fetch[t] = -1;
    for (int t = 0; t < 32; t++) begin
      desc[t] = '0;
      desc_next[t] = '0;
      desc_pending[t] = 1'b0;
      desc_epoch[t] = 0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL scoreboard at cycle %0d: %s", cycle, message);
  endfunction

  // descriptor model

  function automatic void desc_begin(input int table_id, input descriptor_t value);
    desc_next[table_id] = value;
    desc_pending[table_id] = 1'b1;
  endfunction

  function automatic void desc_end(input int table_id, input bit committed);
    if (committed) begin
      desc[table_id] = desc_next[table_id];
      desc_epoch[table_id]++;
    end
    desc_pending[table_id] = 1'b0;
  endfunction

  function automatic void desc_known(input int table_id, input descriptor_t value);
    if (value != desc[table_id]) desc_epoch[table_id]++;
    desc[table_id] = value;
    desc_pending[table_id] = 1'b0;
  endfunction

  // core reset: everything in flight is lost, counters and valid bits clear
  function automatic void flush();
    lookups.delete();
    fetches.delete();
    bags.delete();
    unclassified.delete();
    open_order.delete();
    latest_fetch.delete();
    for (int b = 0; b < 16; b++) current_bag[b] = -1;
    for (int t = 0; t < 32; t++) waiting_fetch[t] = -1;
    for (int t = 0; t < 32; t++) begin
      desc[t].valid = 1'b0;
      if (desc_pending[t]) desc_next[t].valid = 1'b0;
      desc_epoch[t]++;
    end
    lookup_count = 0;
    fetch_count = 0;
    share_count = 0;
    bag_count = 0;
    err_lookup_count = 0;
    err_tag_count = 0;
    err_status = '0;
    valid_lookup_count = 0;
  endfunction

  function automatic bit quiet();
    return open_order.size() == 0 && lookups.size() == 0 && outstanding_fetches() == 0;
  endfunction

  function automatic int open_bags();
    return open_order.size();
  endfunction

  function automatic int outstanding_fetches();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++) if (waiting_fetch[t] >= 0) count++;
    return count;
  endfunction

  // true while bag has an instance whose last lookup is not yet accepted
  function automatic bit bag_is_open(input int bag);
    if (current_bag[bag] < 0) return 1'b0;
    return !bags[current_bag[bag]].closed;
  endfunction

  function automatic longint completed_of_address(input logic [47:0] addr);
    if (!latest_fetch.exists(addr)) return -1;
    return fetches[latest_fetch[addr]].completed;
  endfunction

  function automatic int tag_of_address(input logic [47:0] addr);
    if (!latest_fetch.exists(addr)) return -1;
    return int'(fetches[latest_fetch[addr]].tag);
  endfunction

  function automatic int requests_of_address(input logic [47:0] addr);
    int count;
    count = 0;
    foreach (fetches[f]) if (fetches[f].addr == addr) count++;
    return count;
  endfunction

  // classification of lookups against the request stream

  function automatic bit address_matches(input int lookup_id, input logic [47:0] addr);
    return lookups[lookup_id].addr_old == addr || (lookups[lookup_id].ambiguous && lookups[lookup_id].addr_new == addr);
  endfunction

  function automatic void classify_hit(input int lookup_id);
    int candidate;
    int other;
    candidate = -1;
    if (latest_fetch.exists(lookups[lookup_id].addr_old)) candidate = latest_fetch[lookups[lookup_id].addr_old];
    if (lookups[lookup_id].ambiguous && latest_fetch.exists(lookups[lookup_id].addr_new)) begin
      other = latest_fetch[lookups[lookup_id].addr_new];
      if (candidate < 0 || other > candidate) candidate = other;
    end
    lookups[lookup_id].kind = KIND_HIT;
    lookups[lookup_id].fetch = candidate;
    share_count++;
    hits_total++;
    if (candidate < 0) begin
      fail($sformatf("lookup %0d (%h) neither fetched nor shared a row in flight", lookup_id, lookups[lookup_id].word));
      return;
    end
    if (fetches[candidate].completed >= 0 && fetches[candidate].completed + SHARE_MARGIN <= lookups[lookup_id].accepted)
      fail($sformatf("lookup %0d (%h) shared the row of lookup %0d, which had returned at cycle %0d, before it was accepted at %0d",
                     lookup_id, lookups[lookup_id].word, fetches[candidate].lookup, fetches[candidate].completed,
                     lookups[lookup_id].accepted));
    // nested, since reading a missing key would insert it
    other = fetches[candidate].lookup;
    if (lookups.exists(other)) begin
      if (lookups[other].epoch != lookups[lookup_id].epoch && !lookups[other].ambiguous && !lookups[lookup_id].ambiguous)
        fail($sformatf("lookup %0d (%h) shared the row of lookup %0d across a descriptor write", lookup_id,
                       lookups[lookup_id].word, other));
    end
  endfunction

  function automatic void remove_unclassified(input int lookup_id);
    foreach (unclassified[i]) begin
      if (unclassified[i] == lookup_id) begin
        unclassified.delete(i);
        return;
      end
    end
  endfunction

  // a fetch of the same row and descriptor had not returned when this request left, so the lookup was a hit
  function automatic bit must_share(input int lookup_id);
    int candidate;
    int other;
    if (lookups[lookup_id].ambiguous || !latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b0;
    candidate = latest_fetch[lookups[lookup_id].addr_old];
    if (fetches[candidate].completed >= 0 && fetches[candidate].completed < cycle) return 1'b0;
    other = fetches[candidate].lookup;
    if (!lookups.exists(other)) return 1'b1;
    return lookups[other].epoch == lookups[lookup_id].epoch && !lookups[other].ambiguous;
  endfunction

  function automatic bit can_share(input int lookup_id);
    if (latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b1;
    return lookups[lookup_id].ambiguous && latest_fetch.exists(lookups[lookup_id].addr_new);
  endfunction

  function automatic bit likely_shared(input int lookup_id);
    int candidate;
    int other;
    if (lookups[lookup_id].ambiguous || !latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b0;
    candidate = latest_fetch[lookups[lookup_id].addr_old];
    if (fetches[candidate].completed < 0 || lookups[lookup_id].accepted + SHARE_MARGIN > fetches[candidate].completed)
      return 1'b0;
    other = fetches[candidate].lookup;
    if (!lookups.exists(other)) return 1'b0;
    return lookups[other].epoch == lookups[lookup_id].epoch && !lookups[other].ambiguous;
  endfunction

  function automatic void on_request(input logic [47:0] addr, input logic [4:0] tag);
    int position;
    int fallback;
    int lookup_id;
    fetch_t entry;

    fetch_count++;
    misses_total++;
    if (waiting_fetch[tag] >= 0)
      fail($sformatf("request tag %0d reused while the row of %h is outstanding", tag, fetches[waiting_fetch[tag]].addr));

    // the first lookup of this row that could not share a fetch still in flight owns the request
    // a lookup accepted well before that fetch returned is taken as its sharer, unless no other lookup can own it;
    // every lookup passed over must have a row in flight to share
    position = -1;
    fallback = -1;
    foreach (unclassified[i]) begin
      if (address_matches(unclassified[i], addr) && !must_share(unclassified[i])) begin
        if (fallback < 0) fallback = i;
        if (!likely_shared(unclassified[i])) begin
          position = i;
          break;
        end
      end
      if (!can_share(unclassified[i])) break;
    end
    if (position < 0) position = fallback;
    if (position < 0) begin
      fail($sformatf("request for %h, tag %0d, matches no lookup that had to fetch", addr, tag));
      return;
    end
    for (int i = 0; i < position; i++) classify_hit(unclassified[i]);
    lookup_id = unclassified[position];
    for (int i = 0; i <= position; i++) void'(unclassified.pop_front());

    entry.addr = addr;
    entry.tag = tag;
    entry.lookup = lookup_id;
    entry.issued = cycle;
    entry.completed = -1;
    entry.beats = 0;
    fetches[next_fetch] = entry;
    latest_fetch[addr] = next_fetch;
    waiting_fetch[tag] = next_fetch;
    lookups[lookup_id].kind = KIND_MISS;
    lookups[lookup_id].fetch = next_fetch;
    next_fetch++;
  endfunction

  function automatic void on_lookup(input logic [63:0] word);
    lookup_t entry;
    bag_t instance_entry;
    int table_id;
    int bag;
    int error_old;
    int error_new;

    table_id = int'(word[36:32]);
    bag = int'(word[40:37]);
    lookup_count++;
    accepted_total++;
    accept_cycle.push_back(cycle);

    entry.word = word;
    entry.accepted = cycle;
    entry.ambiguous = desc_pending[table_id];
    entry.epoch = desc_epoch[table_id];
    entry.addr_old = request_address(desc[table_id], word[31:0]);
    entry.addr_new = request_address(desc_next[table_id], word[31:0]);
    error_old = lookup_error(word, desc[table_id]);
    error_new = lookup_error(word, desc_next[table_id]);
    if (entry.ambiguous && error_old != error_new)
      fail($sformatf("bench offered lookup %h whose error depends on a descriptor write in flight", word));
    entry.error = error_old;
    entry.fetch = -1;
    entry.kind = (error_old != 0) ? KIND_ERROR : KIND_OPEN;

    if (!bag_is_open(bag)) begin
      instance_entry.bag = bag;
      instance_entry.closed = 1'b0;
      instance_entry.first_valid = -1;
      instance_entry.last_accepted = -1;
      instance_entry.beats_out = 0;
      bags[next_bag] = instance_entry;
      open_order.push_back(next_bag);
      current_bag[bag] = next_bag;
      next_bag++;
    end
    entry.bag_instance = current_bag[bag];
    bags[current_bag[bag]].lookups.push_back(next_lookup);
    if (word[LOOKUP_LAST_BIT]) begin
      bags[current_bag[bag]].closed = 1'b1;
      bags[current_bag[bag]].last_accepted = cycle;
    end

    lookups[next_lookup] = entry;
    if (error_old != 0) begin
      err_lookup_count++;
      err_status[error_old - 1] = 1'b1;
    end else begin
      valid_lookup_count++;
      unclassified.push_back(next_lookup);
    end
    next_lookup++;
  endfunction

  function automatic void on_beat(input logic [255:0] data, input logic [4:0] tag, input logic last);
    int id;
    id = waiting_fetch[tag];
    if (id < 0) begin
      err_tag_count++;
      err_status[ERR_TAG] = 1'b1;
      return;
    end
    fetches[id].data[fetches[id].beats] = data;
    fetches[id].beats++;
    if (last != (fetches[id].beats == 4)) err_status[ERR_FRAMING] = 1'b1;
    if (fetches[id].beats == 4) begin
      fetches[id].completed = cycle;
      waiting_fetch[tag] = -1;
    end
  endfunction

  // the pooled result of a bag, from the rows as they came back
  function automatic void compute_expected(input int instance_id);
    logic [31:0] sum[64];
    logic [15:0] element;
    int count;
    int members[$];
    count = 0;
    members = bags[instance_id].lookups;
    foreach (members[k]) begin
      int lookup_id;
      lookup_id = members[k];
      if (lookups[lookup_id].kind == KIND_OPEN) begin
        remove_unclassified(lookup_id);
        classify_hit(lookup_id);
      end
      for (int e = 0; e < 64; e++) begin
        if (lookups[lookup_id].kind == KIND_ERROR || lookups[lookup_id].fetch < 0) begin
          element = 16'h0000;
        end else begin
          if (fetches[lookups[lookup_id].fetch].beats < 4 && e == 0)
            fail($sformatf("bag %0d left before the row of lookup %0d returned", bags[instance_id].bag, lookup_id));
          element = fetches[lookups[lookup_id].fetch].data[e / 16][16 * (e % 16) +: 16];
        end
        if (count == 0) sum[e] = bf16_to_fp32(element);
        else sum[e] = fp32_add(sum[e], bf16_to_fp32(element));
      end
      count++;
    end
    for (int e = 0; e < 64; e++) bags[instance_id].expected[e / 16][16 * (e % 16) +: 16] = fp32_to_bf16(sum[e]);
  endfunction

  function automatic void retire(input int instance_id);
    bit referenced[int];
    longint oldest_open;
    int members[$];
    members = bags[instance_id].lookups;
    foreach (members[k]) lookups.delete(members[k]);
    // a fetch is dropped once no lookup refers to it and none still unclassified can share it
    referenced.delete();
    foreach (lookups[l]) if (lookups[l].fetch >= 0) referenced[lookups[l].fetch] = 1'b1;
    oldest_open = (unclassified.size() > 0) ? lookups[unclassified[0]].accepted : cycle;
    foreach (fetches[f]) begin
      if (fetches[f].completed >= 0 && !referenced.exists(f) && fetches[f].completed + SHARE_MARGIN <= oldest_open) begin
        if (latest_fetch.exists(fetches[f].addr)) begin
          if (latest_fetch[fetches[f].addr] == f) latest_fetch.delete(fetches[f].addr);
        end
        fetches.delete(f);
      end
    end
  endfunction

  function automatic void describe(input int instance_id);
    int members[$];
    members = bags[instance_id].lookups;
    foreach (members[k]) begin
      int lookup_id;
      int fetch_id;
      lookup_id = members[k];
      fetch_id = lookups[lookup_id].fetch;
      if (fetch_id >= 0)
        $display("  row %0d: lookup %0d %h accepted %0d, %s of fetch %0d (tag %0d, %h, issued %0d, back %0d)", k, lookup_id,
                 lookups[lookup_id].word, lookups[lookup_id].accepted, lookups[lookup_id].kind == KIND_HIT ? "share" : "fetch",
                 fetch_id, fetches[fetch_id].tag, fetches[fetch_id].addr, fetches[fetch_id].issued, fetches[fetch_id].completed);
      else
        $display("  row %0d: lookup %0d %h accepted %0d, error %0d", k, lookup_id, lookups[lookup_id].word,
                 lookups[lookup_id].accepted, lookups[lookup_id].error);
    end
  endfunction

  function automatic void on_pooled_beat(input logic [255:0] data, input logic [3:0] bag, input logic last);
    int instance_id;
    int beat;
    if (open_order.size() == 0) begin
      fail($sformatf("pooled beat for bag %0d with no bag open", bag));
      return;
    end
    instance_id = open_order[0];
    if (!bags[instance_id].closed) begin
      fail($sformatf("pooled beat for bag %0d while the oldest bag %0d has not had its last lookup", bag,
                     bags[instance_id].bag));
      return;
    end
    beat = bags[instance_id].beats_out;
    if (beat == 0) compute_expected(instance_id);
    if (bag != 4'(bags[instance_id].bag))
      fail($sformatf("pooled beat for bag %0d, expected the oldest bag %0d", bag, bags[instance_id].bag));
    if (last != (beat == 3)) fail($sformatf("po_last is %0d on beat %0d of bag %0d", last, beat, bag));
    if (data !== bags[instance_id].expected[beat]) begin
      for (int i = 0; i < 16; i++) begin
        if (data[16*i +: 16] !== bags[instance_id].expected[beat][16*i +: 16]) begin
          fail($sformatf("bag %0d element %0d is %h, expected %h (%0d rows)", bag, 16 * beat + i, data[16*i +: 16],
                         bags[instance_id].expected[beat][16*i +: 16], bags[instance_id].lookups.size()));
          if (beat == 0) describe(instance_id);
          break;
        end
      end
    end
    beats_checked++;
    bags[instance_id].beats_out++;
    if (beat == 3) begin
      void'(open_order.pop_front());
      if (current_bag[bags[instance_id].bag] == instance_id) current_bag[bags[instance_id].bag] = -1;
      done_per_bag[bags[instance_id].bag]++;
      last_done_cycle[bags[instance_id].bag] = cycle;
      first_valid_of_bag[bags[instance_id].bag] = bags[instance_id].first_valid;
      bag_count++;
      retire(instance_id);
      bags.delete(instance_id);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (lk_valid && lk_ready) on_lookup(lk_data);
      if (rq_valid && rq_ready) on_request(rq_addr, rq_tag);
      if (rr_valid && rr_ready) on_beat(rr_data, rr_tag, rr_last);
      if (po_valid && open_order.size() > 0 && bags[open_order[0]].first_valid < 0) bags[open_order[0]].first_valid = cycle;
      if (po_valid && po_ready) on_pooled_beat(po_data, po_bag, po_last);
    end
  end

endmodule
