// Index input

module vc_index_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset,
  input  logic              scan_en,

  // index port
  input  logic              idx_valid,
  output logic              idx_ready,
  input  logic [63:0]       idx_data,
  input  logic              idx_config,
  input  logic [1:0]        idx_keep,
  input  logic              idx_last,

  // window reservation
  input  logic              window_space,
  output logic              reserve_valid,
  output logic [1:0]        reserve_count,

  // pair in L1
  output logic              pair_valid,
  input  logic              pair_ready,
  output logic              pair_config,
  output logic              pair_topology,
  output logic [1:0]        pair_present,
  output logic [1:0]        pair_restart,
  output logic [1:0]        pair_last,
  output logic [1:0][31:0]  pair_index,
  output logic [1:0][31:0]  pair_set_select,
  output logic [3:0]        pair_attribute_count,

  // stalled head beat
  output logic              index_stall
);

  localparam int QUEUE_DEPTH = 3;

  // Port queue
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_config;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_keep;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_count;
  logic                         ready_register;
  logic                         accept;
  logic                         draw_open;

  // Configuration registers
  logic        short_index;
  logic        restart_enable;
  logic [31:0] restart_value;
  logic [3:0]  attribute_count;

  // Head beat decode
  logic [63:0] head_data;
  logic        head_config;
  logic [1:0]  head_keep;
  logic        head_last;
  logic        head_empty;
  logic        head_drop;
  logic [31:0] lane_index_0;
  logic [31:0] lane_index_1;
  logic [1:0]  lane_present;
  logic [1:0]  lane_restart;
  logic [1:0]  lane_last;
  logic [1:0]  entry_count;
  logic [31:0] set_select_0;
  logic [31:0] set_select_1;
  logic        pair_free;
  logic        pair_clock;
  logic        pop;
  logic        load;

  // Accept a beat
  assign idx_ready = ready_register;
  assign accept = idx_valid & idx_ready;

  // Raise ready while one more beat fits, counting this clock's beat but not this clock's pop.
  // Sample the reset pin as well, so ready is low in the first clock of a reset.
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (queue_count < 2'd2) || (queue_count == 2'd2 && !accept);
    end
  end

  // Write the port queue
  // Load through an enable on clk, since a clock gate would clock this port register late.
  always_ff @(posedge clk) begin
    if (accept) begin
      queue_data[queue_write] <= idx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_config <= '0;
      queue_keep <= '0;
      queue_last <= '0;
    end else if (accept) begin
      queue_config[queue_write] <= idx_config;
      queue_keep[queue_write] <= idx_keep;
      queue_last[queue_write] <= idx_last;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (accept) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(accept) - 2'(pop);
    end
  end

  // Select the head beat
  assign head_data = queue_data[queue_read];
  assign head_config = queue_config[queue_read];
  assign head_keep = queue_keep[queue_read];
  assign head_last = queue_last[queue_read];

  // Mask the lanes to 16 bits
  assign lane_index_0 = short_index ? {16'd0, head_data[15:0]} : head_data[31:0];
  assign lane_index_1 = short_index ? {16'd0, head_data[47:32]} : head_data[63:32];

  // Turn an empty last beat into a restart marker on lane 0
  assign head_empty = (head_keep == 2'b00);
  assign head_drop = !head_config && head_empty && !head_last;
  assign lane_present[0] = !head_config && (head_keep[0] || (head_empty && head_last));
  assign lane_present[1] = !head_config && head_keep[1];

  // Decode the sets ahead of the tag read
  for (genvar s = 0; s < 32; s++) begin : g_set
    assign set_select_0[s] = (lane_index_0[4:0] == 5'(s));
    assign set_select_1[s] = (lane_index_1[4:0] == 5'(s));
  end

  // Detect restart indices
  assign lane_restart[0] = lane_present[0] && (head_empty || (restart_enable && lane_index_0 == restart_value));
  assign lane_restart[1] = lane_present[1] && restart_enable && lane_index_1 == restart_value;

  // Mark the draw end on the last lane, or on a configuration beat that cuts a draw
  assign lane_last[0] = head_config ? draw_open : head_last && !head_keep[1];
  assign lane_last[1] = !head_config && head_last && head_keep[1];

  // Count window entries
  assign entry_count = head_config ? 2'd1 : 2'(lane_present[0]) + 2'(lane_present[1]);

  // Pop into L1
  assign pair_free = !pair_valid || pair_ready;
  assign pop = (queue_count != 2'd0) && (head_drop || (pair_free && window_space));
  assign load = pop && !head_drop;

  // Mark a head beat that could not move on
  always_ff @(posedge clk) begin
    if (reset) begin
      index_stall <= 1'b0;
    end else begin
      index_stall <= (queue_count != 2'd0) && !pop;
    end
  end

  // Follow the draw, counting empty beats as index beats
  always_ff @(posedge clk) begin
    if (reset) begin
      draw_open <= 1'b0;
    end else if (pop) begin
      draw_open <= !head_config && !head_last;
    end
  end

  // Reserve window entries
  assign reserve_valid = load;
  assign reserve_count = entry_count;

  // Load the configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      short_index <= 1'b0;
      restart_enable <= 1'b0;
      restart_value <= 32'hFFFF_FFFF;
      attribute_count <= 4'd0;
    end else if (load && head_config) begin
      short_index <= head_data[1];
      restart_enable <= head_data[2];
      restart_value <= head_data[1] ? {16'd0, head_data[47:32]} : head_data[63:32];
      attribute_count <= head_data[7:4];
    end
  end

  // Load the L1 pair register
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_config <= 1'b0;
      pair_present <= 2'b00;
      pair_restart <= 2'b00;
      pair_last <= 2'b00;
    end else if (load) begin
      pair_valid <= 1'b1;
      pair_config <= head_config;
      pair_present <= lane_present;
      pair_restart <= lane_restart;
      pair_last <= lane_last;
    end else if (pair_ready) begin
      pair_valid <= 1'b0;
    end
  end

  vc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_topology <= head_data[0];
    pair_index[0] <= lane_index_0;
    pair_index[1] <= lane_index_1;
    pair_set_select[0] <= set_select_0;
    pair_set_select[1] <= set_select_1;
    pair_attribute_count <= attribute_count;
  end

endmodule
