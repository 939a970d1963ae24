// Tag lookup

module vc_lookup (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // pair in L1
  input  logic                   pair_valid,
  output logic                   pair_ready,
  input  logic                   pair_config,
  input  logic                   pair_topology,
  input  logic [1:0]             pair_present,
  input  logic [1:0]             pair_restart,
  input  logic [1:0]             pair_last,
  input  logic [1:0][31:0]       pair_index,
  input  logic [1:0][31:0]       pair_set_select,
  input  logic [3:0]             pair_attribute_count,

  // slot state
  input  logic [127:0]           pinned,
  input  logic                   shade_valid,
  input  logic [6:0]             shade_slot,
  output logic [127:0]           awaiting,

  // lookups to the reference counts
  output logic [1:0]             lookup_valid,
  output logic [1:0][6:0]        lookup_slot,

  // entries to the window
  output logic [1:0]             window_write_valid,
  output logic [1:0][9:0]        window_write_entry,

  // misses to the launch batch
  input  logic                   batch_space,
  output logic [1:0]             miss_valid,
  output logic [1:0][31:0]       miss_index,
  output logic [1:0][6:0]        miss_slot,
  output logic [3:0]             miss_attribute_count,
  output logic [7:0]             miss_draw,
  output logic                   draw_close,
  output logic                   lookup_stall,

  // misses waiting for a way
  output logic [1:0]             blocked_valid,
  output logic [1:0][4:0]        blocked_set
);

  // Window entry kinds
  localparam logic [1:0] KIND_VERTEX = 2'd0;
  localparam logic [1:0] KIND_RESTART = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Tag store
  logic [31:0][3:0][26:0] tag_store;
  logic [127:0]           tag_valid;

  // L1 results
  logic [1:0][4:0]        l1_set;
  logic [1:0][26:0]       l1_key;
  logic [1:0][3:0]        l1_match;
  logic [1:0][3:0]        l1_evict;
  logic [1:0][3:0]        l1_forward_way;
  logic [1:0][3:0]        l1_written;
  logic [1:0][3:0]        l1_overwritten;
  logic [1:0][3:0]        l1_hit_way;
  logic [1:0]             l1_hit;
  logic                   l1_same_index;
  logic                   clear_tags;

  // L2 registers
  logic                   l2_valid;
  logic                   l2_config;
  logic                   l2_topology;
  logic [1:0]             l2_present;
  logic [1:0]             l2_restart;
  logic [1:0]             l2_last;
  logic [1:0][31:0]       l2_index;
  logic [3:0]             l2_attribute_count;
  logic [1:0]             l2_hit;
  logic [1:0][3:0]        l2_hit_way;
  logic                   l2_same_index;
  logic [1:0][31:0]       l2_set_select;
  logic                   l2_clock;

  // L2 resolution
  logic [1:0]             l2_lookup;
  logic [1:0][4:0]        l2_set;
  logic                   l2_share;
  logic [1:0]             l2_allocate;
  logic                   l2_same_set;
  logic [127:0]           slot_free;
  logic [1:0][3:0]        set_free;
  logic [1:0][3:0]        pending;
  logic [1:0][3:0]        base;
  logic                   both_in_set;
  logic [1:0][3:0]        set_valid;
  logic [1:0][3:0]        hit_mask;
  logic [1:0][3:0]        candidate;
  logic [1:0][3:0]        victim;
  logic [1:0][3:0]        final_way;
  logic [1:0][6:0]        final_slot;
  logic [1:0]             blocked;
  logic                   no_way;
  logic [7:0]             draw_number;
  logic [127:0]           draw_half;
  logic                   other_half_busy;
  logic                   draw_hold;
  logic                   batch_ok;
  logic                   advance;
  logic [1:0]             tag_write;
  logic [1:0][9:0]        entry;

  // Pick a free way, an invalid one first, then the lowest numbered
  function automatic logic [3:0] choose_way(input logic [3:0] free_ways, input logic [3:0] valid_ways);
    logic [3:0] invalid_ways;
    logic [3:0] pool;
    invalid_ways = free_ways & ~valid_ways;
    pool = (invalid_ways != 4'b0000) ? invalid_ways : free_ways;
    choose_way = pool & (~pool + 4'd1);
  endfunction

  // Find fewer than two ways
  function automatic logic count_below_two(input logic [3:0] ways);
    count_below_two = (ways & (ways - 4'd1)) == 4'b0000;
  endfunction

  // Encode a one-hot way
  function automatic logic [1:0] encode_way(input logic [3:0] way);
    encode_way = {way[3] | way[2], way[3] | way[1]};
  endfunction

  // L1 tag read and compare

  for (genvar k = 0; k < 2; k++) begin : g_l1
    logic [3:0][26:0] read_tag;
    logic [3:0]       read_valid;
    logic [31:0]      select;

    // Split the index
    assign l1_set[k] = pair_index[k][4:0];
    assign l1_key[k] = pair_index[k][31:5];

    // Read the set through the one-hot select decoded in the index input
    assign select = pair_set_select[k];

    for (genvar w = 0; w < 4; w++) begin : g_read
      logic [31:0][26:0] tag_term;
      logic [31:0]       valid_term;

      for (genvar s = 0; s < 32; s++) begin : g_term
        assign tag_term[s] = {27{select[s]}} & tag_store[s][w];
        assign valid_term[s] = select[s] & tag_valid[4 * s + w];
      end

      always_comb begin
        read_tag[w] = '0;
        for (int s = 0; s < 32; s++) begin
          read_tag[w] = read_tag[w] | tag_term[s];
        end
      end

      assign read_valid[w] = |valid_term;
    end

    for (genvar w = 0; w < 4; w++) begin : g_way

      // Compare the stored tags
      assign l1_match[k][w] = read_valid[w] && (read_tag[w] == l1_key[k]);

      // Drop hits on ways that the L2 pair refills
      assign l1_evict[k][w] = (l2_allocate[0] && l2_set[0] == l1_set[k] && victim[0][w])
                           || (l2_allocate[1] && l2_set[1] == l1_set[k] && victim[1][w]);

      // Forward the L2 pair's allocations
      assign l1_forward_way[k][w] = (l2_allocate[0] && l2_index[0] == pair_index[k] && victim[0][w])
                                 || (l2_allocate[1] && l2_index[1] == pair_index[k] && victim[1][w]);

      // Drop hits on ways whose tag write is still in the output stage
      assign l1_overwritten[k][w] = (tag_write[0] && miss_slot[0] == {l1_set[k], 2'(w)})
                                 || (tag_write[1] && miss_slot[1] == {l1_set[k], 2'(w)});

      // Forward the tag writes still in the output stage
      assign l1_written[k][w] = (tag_write[0] && miss_index[0] == pair_index[k] && miss_slot[0][1:0] == 2'(w))
                             || (tag_write[1] && miss_index[1] == pair_index[k] && miss_slot[1][1:0] == 2'(w));
    end

    // Resolve the L1 hit, the L2 pair ahead of the output stage
    assign l1_hit_way[k] = (((l1_match[k] & ~l1_overwritten[k]) | l1_written[k]) & ~l1_evict[k]) | l1_forward_way[k];
    assign l1_hit[k] = (l1_hit_way[k] != 4'b0000);
  end

  // Compare the two lanes
  assign l1_same_index = (pair_index[0] == pair_index[1]);

  // Clear the tags behind a configuration pair
  assign clear_tags = pair_valid && pair_config;

  // L2 registers

  assign pair_ready = !l2_valid || advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
      l2_config <= 1'b0;
      l2_present <= 2'b00;
      l2_restart <= 2'b00;
      l2_last <= 2'b00;
      l2_hit <= 2'b00;
      l2_same_index <= 1'b0;
    end else if (pair_ready) begin
      l2_valid <= pair_valid;
      l2_config <= pair_valid && pair_config;
      l2_present <= pair_valid ? pair_present : 2'b00;
      l2_restart <= pair_restart;
      l2_last <= pair_last;
      l2_hit <= l1_hit;
      l2_same_index <= l1_same_index;
    end
  end

  // Gate the L2 data registers
  vc_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (pair_ready),
    .test_enable (scan_en),
    .gated_clk   (l2_clock)
  );

  always_ff @(posedge l2_clock) begin
    l2_topology <= pair_topology;
    l2_index <= pair_index;
    l2_attribute_count <= pair_attribute_count;
    l2_hit_way <= l1_hit_way;
    l2_set_select <= pair_set_select;
  end

  // L2 hit and allocation

  // Classify the lanes
  assign l2_lookup = l2_present & ~l2_restart;
  assign l2_set[0] = l2_index[0][4:0];
  assign l2_set[1] = l2_index[1][4:0];
  assign l2_same_set = (l2_set[0] == l2_set[1]);
  assign l2_share = l2_lookup[0] && l2_lookup[1] && l2_same_index && !l2_hit[0];
  assign l2_allocate[0] = l2_lookup[0] && !l2_hit[0];
  assign l2_allocate[1] = l2_lookup[1] && !l2_hit[1] && !l2_share;

  // Find free slots
  assign slot_free = ~pinned & ~awaiting;

  // Read the free and valid ways of each set. The valid bits lag the output-stage tag write by a
  // clock, but a way written there is pending, so only the preference for invalid ways can differ.
  for (genvar k = 0; k < 2; k++) begin : g_set_read
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [31:0] select;
      logic [31:0] free_term;
      logic [31:0] valid_term;

      assign select = l2_set_select[k];

      for (genvar s = 0; s < 32; s++) begin : g_term
        assign free_term[s] = select[s] & slot_free[4 * s + w];
        assign valid_term[s] = select[s] & tag_valid[4 * s + w];
      end

      assign set_free[k][w] = |free_term;
      assign set_valid[k][w] = |valid_term;
    end
  end

  // Keep the slots that the previous pair named, whose counts rise only at the next edge
  for (genvar k = 0; k < 2; k++) begin : g_pending
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign pending[k][w] = (lookup_valid[0] && lookup_slot[0] == {l2_set[k], 2'(w)})
                          || (lookup_valid[1] && lookup_slot[1] == {l2_set[k], 2'(w)});
    end
  end

  // Keep the ways that the other lane hits
  assign hit_mask[0] = (l2_lookup[1] && l2_hit[1] && l2_same_set) ? l2_hit_way[1] : 4'b0000;
  assign hit_mask[1] = (l2_lookup[0] && l2_hit[0] && l2_same_set) ? l2_hit_way[0] : 4'b0000;
  assign base[0] = set_free[0] & ~pending[0] & ~hit_mask[0];
  assign base[1] = set_free[1] & ~pending[1] & ~hit_mask[1];

  // Choose the victims, lane 1 after lane 0
  assign both_in_set = l2_allocate[0] && l2_same_set;
  assign candidate[0] = base[0];
  assign victim[0] = choose_way(candidate[0], set_valid[0]);
  assign candidate[1] = base[1] & (both_in_set ? ~victim[0] : 4'b1111);
  assign victim[1] = choose_way(candidate[1], set_valid[1]);

  // Stall on a miss without a free way, counting ways rather than waiting for the victims
  assign blocked[0] = l2_allocate[0] && base[0] == 4'b0000;
  assign blocked[1] = l2_allocate[1] && (both_in_set ? count_below_two(base[1]) : base[1] == 4'b0000);
  assign no_way = blocked[0] || blocked[1];
  assign batch_ok = batch_space || (l2_allocate == 2'b00);
  assign advance = l2_valid && !no_way && batch_ok && !draw_hold;

  // Name the slots
  assign final_way[0] = l2_hit[0] ? l2_hit_way[0] : victim[0];
  assign final_way[1] = l2_hit[1] ? l2_hit_way[1] : (l2_share ? victim[0] : victim[1]);
  assign final_slot[0] = {l2_set[0], encode_way(final_way[0])};
  assign final_slot[1] = {l2_set[1], encode_way(final_way[1])};

  // Tag store

  // Write the tags one clock after the allocation, from the output stage
  for (genvar s = 0; s < 32; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic        target_0;
      logic        target_1;
      logic        allocated;
      logic        gated_clock;
      logic [26:0] stored;

      assign target_0 = tag_write[0] && miss_slot[0] == 7'(4 * s + w);
      assign target_1 = tag_write[1] && miss_slot[1] == 7'(4 * s + w);
      assign allocated = (miss_valid[0] && miss_slot[0] == 7'(4 * s + w)) || (miss_valid[1] && miss_slot[1] == 7'(4 * s + w));

      // Gate each way, so a tag bit needs only the lane select
      // The gate opens on every allocation, so that an allocation behind a configuration pair, whose tag stays
      // invalid, still keeps its draw half.
      vc_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocated),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        stored <= target_1 ? miss_index[1][31:5] : miss_index[0][31:5];
        draw_half[4 * s + w] <= miss_draw[7];
      end

      assign tag_store[s][w] = stored;

      // Clear behind a configuration pair, ahead of any write
      always_ff @(posedge clk) begin
        if (reset || clear_tags) begin
          tag_valid[4 * s + w] <= 1'b0;
        end else if (target_0 || target_1) begin
          tag_valid[4 * s + w] <= 1'b1;
        end
      end

      // Wait for the shaded vertex
      always_ff @(posedge clk) begin
        if (reset) begin
          awaiting[4 * s + w] <= 1'b0;
        end else if (allocated) begin
          awaiting[4 * s + w] <= 1'b1;
        end else if (shade_valid && shade_slot == 7'(4 * s + w)) begin
          awaiting[4 * s + w] <= 1'b0;
        end
      end
    end
  end

  // Output stage

  // Build the window entries
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (l2_restart[k]) begin
        entry[k] = {KIND_RESTART, l2_last[k], 7'd0};
      end else begin
        entry[k] = {KIND_VERTEX, l2_last[k], final_slot[k]};
      end
    end
    if (l2_config) begin
      entry[0] = {KIND_CONFIG, l2_last[0], 6'd0, l2_topology};
    end
  end

  // Count the draw ends, which a configuration pair carries as a last flag when it cuts a draw
  always_ff @(posedge clk) begin
    if (reset) begin
      draw_number <= 8'd0;
    end else if (advance && l2_last != 2'b00) begin
      draw_number <= draw_number + 8'd1;
    end
  end

  // Find vertices in flight from the other half of the draw number range
  // A vertex may stay in flight over any number of draws, so the draw end that moves the count into the other
  // half waits until no vertex launched in that half is awaiting its return. Draws in flight then never share a
  // number. The search is a clock late, which only delays the draw end, since no vertex joins the other half.
  always_ff @(posedge clk) begin
    if (reset) begin
      other_half_busy <= 1'b0;
    end else begin
      other_half_busy <= |(awaiting & (draw_half ^ {128{draw_number[7]}}));
    end
  end

  assign draw_hold = l2_valid && l2_last != 2'b00 && draw_number[6:0] == 7'h7F && other_half_busy;

  // Register the outputs of an advancing pair
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 2'b00;
      window_write_valid <= 2'b00;
      miss_valid <= 2'b00;
      tag_write <= 2'b00;
      draw_close <= 1'b0;
      blocked_valid <= 2'b00;
      lookup_stall <= 1'b0;
    end else begin
      lookup_valid <= advance ? l2_lookup : 2'b00;
      window_write_valid[0] <= advance && (l2_present[0] || l2_config);
      window_write_valid[1] <= advance && l2_present[1];
      miss_valid <= advance ? l2_allocate : 2'b00;
      tag_write <= (advance && !clear_tags) ? l2_allocate : 2'b00;
      draw_close <= advance && (l2_config || l2_last != 2'b00);
      blocked_valid <= blocked;
      lookup_stall <= l2_valid && !advance;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= final_slot;
    window_write_entry <= entry;
    miss_index <= l2_index;
    miss_slot <= final_slot;
    miss_attribute_count <= l2_attribute_count;
    miss_draw <= draw_number;
    blocked_set <= l2_set;
  end

endmodule
