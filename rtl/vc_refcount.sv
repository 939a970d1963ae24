// Slot reference counts

module vc_refcount #(
  parameter int WINDOW_DEPTH = 128,
  parameter int MAX_OPEN_TRIANGLES = 64
) (
  input  logic            clk,
  input  logic            reset,

  // lookups, applied at the next edge (lookup masks them itself until then)
  input  logic [1:0]      lookup_valid,
  input  logic [1:0][6:0] lookup_slot,

  // window retirements
  input  logic [2:0]      retire_valid,
  input  logic [2:0][6:0] retire_slot,

  // emitted triangle references
  input  logic            reference_valid,
  input  logic [2:0][6:0] reference_slot,

  // released triangle references
  input  logic            release_valid,
  input  logic [2:0][6:0] release_slot,

  output logic [127:0]    pinned
);

  localparam int WINDOW_WIDTH = $clog2(WINDOW_DEPTH + 1);
  localparam int TRIANGLE_LIMIT = 3 * MAX_OPEN_TRIANGLES;
  localparam int TRIANGLE_WIDTH = $clog2(TRIANGLE_LIMIT + 1);

  // Assembly inputs register
  logic [2:0]      retire_valid_register;
  logic [2:0][6:0] retire_slot_register;
  logic            reference_valid_register;
  logic [2:0][6:0] reference_slot_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_register <= 3'b000;
      reference_valid_register <= 1'b0;
    end else begin
      retire_valid_register <= retire_valid;
      reference_valid_register <= reference_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_register <= retire_slot;
    reference_slot_register <= reference_slot;
  end

  // Decode a slot to a one-hot vector
  function automatic logic [127:0] decode_slot(input logic enable, input logic [6:0] slot);
    logic [7:0]  high;
    logic [15:0] low;
    high = 8'd1 << slot[6:4];
    low = 16'd1 << slot[3:0];
    for (int i = 0; i < 128; i++) begin
      decode_slot[i] = enable & high[i / 16] & low[i % 16];
    end
  endfunction

  // Count up to three one-hot steps
  function automatic logic [1:0] count_steps(input logic [2:0] step);
    count_steps = {(step[0] & step[1]) | (step[0] & step[2]) | (step[1] & step[2]), step[0] ^ step[1] ^ step[2]};
  endfunction

  // Decode every source once
  logic [1:0][127:0] lookup_hit;
  logic [2:0][127:0] retire_hit;
  logic [2:0][127:0] reference_hit;
  logic [2:0][127:0] release_hit;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_hit[k] = decode_slot(lookup_valid[k], lookup_slot[k]);
  end

  for (genvar k = 0; k < 3; k++) begin : g_reference
    assign retire_hit[k] = decode_slot(retire_valid_register[k], retire_slot_register[k]);
    assign reference_hit[k] = decode_slot(reference_valid_register, reference_slot_register[k]);
    assign release_hit[k] = decode_slot(release_valid, release_slot[k]);
  end

  // Start checking at the first reset, since simulation may start the flops at random values
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  for (genvar s = 0; s < 128; s++) begin : g_slot
    logic [WINDOW_WIDTH-1:0]   window_count;
    logic [TRIANGLE_WIDTH-1:0] triangle_count;
    logic [1:0]                window_up;
    logic [1:0]                window_down;
    logic [1:0]                triangle_up;
    logic [1:0]                triangle_down;
    logic [2:0]                window_delta;
    logic [2:0]                triangle_delta;
    logic [WINDOW_WIDTH-1:0]   window_next;
    logic [TRIANGLE_WIDTH-1:0] triangle_next;
    logic                      pinned_register;

    // Sum the steps of this slot
    assign window_up = count_steps({1'b0, lookup_hit[1][s], lookup_hit[0][s]});
    assign window_down = count_steps({retire_hit[2][s], retire_hit[1][s], retire_hit[0][s]});
    assign triangle_up = count_steps({reference_hit[2][s], reference_hit[1][s], reference_hit[0][s]});
    assign triangle_down = count_steps({release_hit[2][s], release_hit[1][s], release_hit[0][s]});
    assign window_delta = {1'b0, window_up} - {1'b0, window_down};
    assign triangle_delta = {1'b0, triangle_up} - {1'b0, triangle_down};

    // Add the signed step
    assign window_next = window_count + {{(WINDOW_WIDTH - 3){window_delta[2]}}, window_delta};
    assign triangle_next = triangle_count + {{(TRIANGLE_WIDTH - 3){triangle_delta[2]}}, triangle_delta};

    always_ff @(posedge clk) begin
      if (reset) begin
        window_count <= '0;
        triangle_count <= '0;
        pinned_register <= 1'b0;
      end else begin
        window_count <= window_next;
        triangle_count <= triangle_next;
        pinned_register <= (window_next != '0) || (triangle_next != '0);
      end
    end

    assign pinned[s] = pinned_register;

    // Check the count ranges
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert ({1'b0, window_count} + (WINDOW_WIDTH + 1)'(window_up) >= (WINDOW_WIDTH + 1)'(window_down));
        assert ({1'b0, window_count} + (WINDOW_WIDTH + 1)'(window_up) <= (WINDOW_WIDTH + 1)'(WINDOW_DEPTH) + (WINDOW_WIDTH + 1)'(window_down));
        assert ({1'b0, triangle_count} + (TRIANGLE_WIDTH + 1)'(triangle_up) >= (TRIANGLE_WIDTH + 1)'(triangle_down));
        assert ({1'b0, triangle_count} + (TRIANGLE_WIDTH + 1)'(triangle_up) <= (TRIANGLE_WIDTH + 1)'(TRIANGLE_LIMIT) + (TRIANGLE_WIDTH + 1)'(triangle_down));
      end
    end
  end

endmodule
