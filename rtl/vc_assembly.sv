// Primitive assembly

module vc_assembly #(
  parameter int WINDOW_DEPTH = 128,
  parameter int MAX_OPEN_TRIANGLES = 64
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reset,

  // window head
  input  logic [2:0][9:0]                     head_entry,
  input  logic [$clog2(WINDOW_DEPTH + 1)-1:0] head_count,
  output logic [1:0]                          take_count,
  output logic [1:0]                          retire_count,

  // reference counts
  output logic [2:0]                          retire_valid,
  output logic [2:0][6:0]                     retire_slot,
  output logic                                reference_valid,
  output logic [2:0][6:0]                     reference_slot,

  // shading and release
  input  logic [127:0]                        awaiting,
  input  logic                                shade_valid,
  input  logic [6:0]                          shade_slot,
  input  logic                                release_valid,

  // position read
  output logic                                pos_read_enable,
  output logic [20:0]                         pos_read_slots,
  input  logic [383:0]                        pos_read_data,

  // triangle port
  output logic                                tri_valid,
  input  logic                                tri_ready,
  output logic [20:0]                         tri_slots,
  output logic [383:0]                        tri_pos,
  output logic                                tri_last,

  // vertices that assembly waits for
  output logic [2:0]                          wait_valid,
  output logic [2:0][6:0]                     wait_slot
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);
  localparam int OPEN_WIDTH = $clog2(MAX_OPEN_TRIANGLES + 1);
  localparam int QUEUE_DEPTH = 8;

  // Window entry kinds
  localparam logic [1:0] KIND_VERTEX = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Head queue
  logic [QUEUE_DEPTH-1:0][9:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]      queue_ready;
  logic [2:0]                  queue_head;
  logic [2:0]                  queue_tail;
  logic [3:0]                  queue_count;
  logic [3:0]                  queue_space;

  // New entries to check against the shaded slots
  logic [2:0]                  check_valid;
  logic [2:0][2:0]             check_position;
  logic [2:0][6:0]             check_slot;
  logic [2:0]                  check_shaded;

  // Head entries
  logic [2:0][9:0]             front_entry;
  logic [2:0][1:0]             front_kind;
  logic [2:0]                  front_last;
  logic [2:0][6:0]             front_slot;
  logic [2:0]                  front_ready;
  logic [2:0]                  front_present;
  logic [2:0]                  front_vertex;

  // Decision
  logic                        topology;
  logic                        parity;
  logic                        chain_0;
  logic                        chain_1;
  logic                        broken;
  logic                        candidate;
  logic                        shaded;
  logic                        triangle_ready;
  logic                        ending;
  logic                        stage_free;
  logic                        emit;
  logic                        finish;
  logic                        drop;
  logic [1:0]                  consume;
  logic [1:0]                  consume_busy;
  logic [1:0]                  consume_free;
  logic [1:0]                  consume_emit;
  logic [2:0]                  head_when_busy;
  logic [2:0]                  head_when_free;
  logic [3:0]                  count_when_busy;
  logic [3:0]                  count_when_free;
  logic [2:0][6:0]             triangle_slot;

  // Open triangles
  logic [OPEN_WIDTH-1:0]       open_count;
  logic [OPEN_WIDTH-1:0]       open_next;
  logic                        open_space;
  logic                        space_after_emit;
  logic                        space_without_emit;

  // A2 and output stages
  logic                        a2_valid;
  logic [20:0]                 a2_slots;
  logic                        a2_last;
  logic                        output_valid;
  logic                        output_load;

  // Take entries from the window
  assign queue_space = 4'(QUEUE_DEPTH) - queue_count;

  always_comb begin
    take_count = 2'd3;
    if (head_count < COUNT_WIDTH'(3)) begin
      take_count = 2'(head_count);
    end
    if (queue_space < 4'(take_count)) begin
      take_count = 2'(queue_space);
    end
  end

  // Write the head queue and set the ready bits
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic       write_any;
    logic [9:0] write_entry;
    logic       shade_hit;
    logic       check_hit;

    always_comb begin
      write_any = 1'b0;
      write_entry = head_entry[0];
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < take_count && queue_tail + 3'(k) == 3'(e)) begin
          write_any = 1'b1;
          write_entry = head_entry[k];
        end
      end
    end

    assign shade_hit = shade_valid && queue_entry[e][6:0] == shade_slot;
    assign check_hit = (check_shaded[0] && check_position[0] == 3'(e))
                    || (check_shaded[1] && check_position[1] == 3'(e))
                    || (check_shaded[2] && check_position[2] == 3'(e));

    always_ff @(posedge clk) begin
      if (write_any) begin
        queue_entry[e] <= write_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_ready[e] <= 1'b0;
      end else if (write_any) begin
        queue_ready[e] <= (write_entry[9:8] != KIND_VERTEX);
      end else if (shade_hit || check_hit) begin
        queue_ready[e] <= 1'b1;
      end
    end
  end

  // Look up the new vertices one clock after they arrive
  for (genvar k = 0; k < 3; k++) begin : g_check
    logic [1:0] arriving_kind;
    logic [6:0] arriving_slot;

    assign arriving_kind = head_entry[k][9:8];
    assign arriving_slot = head_entry[k][6:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        check_valid[k] <= 1'b0;
      end else begin
        check_valid[k] <= (2'(k) < take_count) && arriving_kind == KIND_VERTEX;
      end
    end

    always_ff @(posedge clk) begin
      check_position[k] <= queue_tail + 3'(k);
      check_slot[k] <= arriving_slot;
    end

    assign check_shaded[k] = check_valid[k] && !awaiting[check_slot[k]];
  end

  // Read the three oldest entries
  for (genvar k = 0; k < 3; k++) begin : g_front
    assign front_entry[k] = queue_entry[queue_head + 3'(k)];
    assign front_kind[k] = front_entry[k][9:8];
    assign front_last[k] = front_entry[k][7];
    assign front_slot[k] = front_entry[k][6:0];
    assign front_ready[k] = queue_ready[queue_head + 3'(k)];
    assign front_present[k] = (queue_count > 4'(k));
    assign front_vertex[k] = front_present[k] && front_kind[k] == KIND_VERTEX;
  end

  // Find a triangle at the head
  assign chain_0 = front_vertex[0] && !front_last[0];
  assign chain_1 = chain_0 && front_vertex[1] && !front_last[1];
  assign broken = (chain_0 && front_present[1] && !chain_1) || (chain_1 && front_present[2] && !front_vertex[2]);
  assign candidate = chain_1 && front_vertex[2];
  assign shaded = front_ready[0] && front_ready[1] && front_ready[2];

  // Find the end of a draw, which the entry with the draw-end flag marks
  assign ending = front_present[0] && front_last[0];

  // Emit a triangle or the end-of-draw beat when A2 is free
  assign output_load = a2_valid && (!output_valid || tri_ready);
  assign stage_free = !a2_valid || output_load;
  assign triangle_ready = candidate && shaded && open_space;
  assign emit = triangle_ready && stage_free;
  assign finish = ending && stage_free;

  // Retire a lone entry, or the entries of an emitted triangle.
  // Keep the draw's last vertex after its triangle, so that the end-of-draw beat follows in the next clock.
  assign drop = front_present[0] && !front_last[0] && (!front_vertex[0] || broken);
  assign consume_emit = front_last[2] ? 2'd2 : (topology ? 2'd1 : 2'd3);
  assign consume_busy = drop ? 2'd1 : 2'd0;
  assign consume_free = triangle_ready ? consume_emit : 2'(drop || ending);
  assign consume = stage_free ? consume_free : consume_busy;
  assign retire_valid[0] = emit || ((drop || finish) && front_vertex[0]);
  assign retire_valid[1] = emit && (!topology || front_last[2]);
  assign retire_valid[2] = emit && !topology && !front_last[2];

  assign retire_count = consume;
  assign retire_slot = front_slot;

  // Keep the winding of the first strip triangle
  always_comb begin
    triangle_slot[0] = front_slot[0];
    triangle_slot[1] = front_slot[1];
    triangle_slot[2] = front_slot[2];
    if (topology && parity) begin
      triangle_slot[0] = front_slot[1];
      triangle_slot[1] = front_slot[0];
    end
  end

  // Raise the triangle pins
  assign reference_valid = emit;
  assign reference_slot = triangle_slot;

  // Read the positions
  assign pos_read_enable = emit;
  assign pos_read_slots = {triangle_slot[2], triangle_slot[1], triangle_slot[0]};

  // Follow topology and winding
  always_ff @(posedge clk) begin
    if (reset) begin
      topology <= 1'b0;
      parity <= 1'b0;
    end else if ((drop || finish) && front_kind[0] == KIND_CONFIG) begin
      topology <= front_slot[0][0];
      parity <= 1'b0;
    end else if (drop || finish) begin
      parity <= 1'b0;
    end else if (emit) begin
      parity <= !parity;
    end
  end

  // Move the queue pointers, both outcomes ready before the free stage selects one
  assign head_when_busy = queue_head + 3'(consume_busy);
  assign head_when_free = queue_head + 3'(consume_free);
  assign count_when_busy = queue_count + 4'(take_count) - 4'(consume_busy);
  assign count_when_free = queue_count + 4'(take_count) - 4'(consume_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head <= stage_free ? head_when_free : head_when_busy;
      queue_tail <= queue_tail + 3'(take_count);
      queue_count <= stage_free ? count_when_free : count_when_busy;
    end
  end

  // Count open triangles
  assign open_next = open_count + OPEN_WIDTH'(emit) - OPEN_WIDTH'(release_valid);
  assign space_after_emit = (open_count + OPEN_WIDTH'(1) - OPEN_WIDTH'(release_valid) < OPEN_WIDTH'(MAX_OPEN_TRIANGLES));
  assign space_without_emit = (open_count - OPEN_WIDTH'(release_valid) < OPEN_WIDTH'(MAX_OPEN_TRIANGLES));

  // Select the limit check late, because emit follows tri_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
      open_space <= 1'b0;
    end else begin
      open_count <= open_next;
      open_space <= emit ? space_after_emit : space_without_emit;
    end
  end

  // Report the vertices that hold the head
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 3'b000;
    end else begin
      wait_valid[0] <= chain_0 && !broken && !front_ready[0];
      wait_valid[1] <= chain_0 && !broken && front_vertex[1] && !front_ready[1];
      wait_valid[2] <= chain_1 && !broken && front_vertex[2] && !front_ready[2];
    end
  end

  always_ff @(posedge clk) begin
    wait_slot <= front_slot;
  end

  // Hold the triangle in A2 while the position read completes
  always_ff @(posedge clk) begin
    if (reset) begin
      a2_valid <= 1'b0;
    end else if (emit || finish) begin
      a2_valid <= 1'b1;
    end else if (output_load) begin
      a2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      a2_slots <= pos_read_slots;
    end
  end

  // Mark the end-of-draw beat, which carries no triangle
  always_ff @(posedge clk) begin
    if (emit || finish) begin
      a2_last <= finish;
    end
  end

  // Register the triangle port, sampling the reset pin so valid is low in the first clock of a reset
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (tri_ready) begin
      output_valid <= 1'b0;
    end
  end

  // Register the triangle
  // Load through an enable on clk, since a clock gate would clock this port register late.
  always_ff @(posedge clk) begin
    if (output_load) begin
      tri_slots <= a2_slots;
      tri_pos <= pos_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_last <= 1'b0;
    end else if (output_load) begin
      tri_last <= a2_last;
    end
  end

  assign tri_valid = output_valid;

endmodule
