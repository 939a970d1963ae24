// Launch batches

module vc_batch #(
  parameter int BATCH_SIZE = 32,
  parameter int BATCH_IDLE = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset,
  input  logic             scan_en,

  // misses from lookup
  input  logic [1:0]       miss_valid,
  input  logic [1:0][31:0] miss_index,
  input  logic [1:0][6:0]  miss_slot,
  input  logic [3:0]       miss_attribute_count,
  input  logic [7:0]       miss_draw,
  input  logic             draw_close,
  input  logic             lookup_stalled,
  output logic             batch_space,

  // closing causes
  input  logic [2:0]       wait_valid,
  input  logic [2:0][6:0]  wait_slot,
  input  logic [1:0]       blocked_valid,
  input  logic [1:0][4:0]  blocked_set,

  // launch port
  output logic             launch_valid,
  input  logic             launch_ready,
  output logic [63:0]      launch_data,
  output logic             launch_last
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SIZE_WIDTH = $clog2(BATCH_SIZE + 1);
  localparam int IDLE_WIDTH = $clog2(BATCH_IDLE + 1);

  // Miss queue
  logic [QUEUE_DEPTH-1:0][31:0] queue_index;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_slot;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_attribute_count;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_draw;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [2:0]                   queue_write;
  logic [2:0]                   queue_read;
  logic [3:0]                   queue_count;
  logic [3:0]                   queue_next;

  // Open batch
  logic [SIZE_WIDTH-1:0]        open_count;
  logic [SIZE_WIDTH-1:0]        open_next;
  logic [IDLE_WIDTH-1:0]        idle_count;
  logic [127:0]                 open_member;
  logic [31:0]                  open_set;
  logic [127:0]                 first_bit;
  logic [127:0]                 second_bit;

  // Push and close
  logic [1:0]                   push_count;
  logic [31:0]                  first_index;
  logic [6:0]                   first_slot;
  logic [31:0]                  second_index;
  logic [6:0]                   second_slot;
  logic                         first_full;
  logic                         second_full;
  logic                         first_last;
  logic                         second_last;
  logic                         wait_search;
  logic                         blocked_search;
  logic                         wait_hit;
  logic                         idle_clock;
  logic                         idle_expired;
  logic                         close;
  logic                         mark_newest;
  logic [2:0]                   newest;

  // Launch
  logic                         launch_register;
  logic                         head_ready;
  logic                         load;
  logic                         pop;

  // Pack the misses
  assign push_count = 2'(miss_valid[0]) + 2'(miss_valid[1]);
  assign first_index = miss_valid[0] ? miss_index[0] : miss_index[1];
  assign first_slot = miss_valid[0] ? miss_slot[0] : miss_slot[1];
  assign second_index = miss_index[1];
  assign second_slot = miss_slot[1];

  // Find the sets that hold a slot of the open batch
  for (genvar s = 0; s < 32; s++) begin : g_open_set
    assign open_set[s] = |open_member[4 * s +: 4];
  end

  // Find the closing causes, registering the search of the open batch a clock ahead of its use
  always_comb begin
    wait_search = 1'b0;
    for (int k = 0; k < 3; k++) begin
      wait_search = wait_search | (wait_valid[k] & open_member[wait_slot[k]]);
    end
    blocked_search = 1'b0;
    for (int k = 0; k < 2; k++) begin
      blocked_search = blocked_search | (blocked_valid[k] & open_set[blocked_set[k]]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_hit <= 1'b0;
    end else begin
      wait_hit <= wait_search || blocked_search;
    end
  end

  // Count a clock as idle when no miss arrives and no lookup was stalled in the clock before
  // A stall of the index input, by the window, a way, the launch queue or the draw number, leaves the batch open.
  assign idle_clock = (push_count == 2'd0) && !lookup_stalled;
  assign idle_expired = idle_clock && (idle_count == IDLE_WIDTH'(BATCH_IDLE - 1));
  assign close = draw_close || wait_hit || idle_expired;

  // Close a full batch
  assign first_full = (open_count == SIZE_WIDTH'(BATCH_SIZE - 1));
  assign second_full = (open_count == SIZE_WIDTH'(BATCH_SIZE - 2));
  assign first_last = first_full || (close && push_count == 2'd1);
  assign second_last = second_full || close;

  // Count the open batch
  always_comb begin
    case (push_count)
      2'd0: open_next = close ? '0 : open_count;
      2'd1: open_next = first_last ? '0 : open_count + SIZE_WIDTH'(1);
      default: begin
        if (close || second_full) begin
          open_next = '0;
        end else if (first_full) begin
          open_next = SIZE_WIDTH'(1);
        end else begin
          open_next = open_count + SIZE_WIDTH'(2);
        end
      end
    endcase
  end

  // Track the slots of the open batch
  for (genvar s = 0; s < 128; s++) begin : g_member
    assign first_bit[s] = (first_slot == 7'(s));
    assign second_bit[s] = (second_slot == 7'(s));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_member <= '0;
    end else begin
      case (push_count)
        2'd0: open_member <= close ? '0 : open_member;
        2'd1: open_member <= first_last ? '0 : open_member | first_bit;
        default: begin
          if (close || second_full) begin
            open_member <= '0;
          end else if (first_full) begin
            open_member <= second_bit;
          end else begin
            open_member <= open_member | first_bit | second_bit;
          end
        end
      endcase
    end
  end

  // Count idle clocks of the open batch
  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
      idle_count <= '0;
    end else begin
      open_count <= open_next;
      if (push_count != 2'd0 || open_next == '0) begin
        idle_count <= '0;
      end else if (idle_clock) begin
        idle_count <= idle_count + IDLE_WIDTH'(1);
      end
    end
  end

  // Mark the held vertex when a batch closes without a push
  assign mark_newest = close && push_count == 2'd0 && open_count != '0;
  assign newest = queue_write - 3'd1;

  // Write the miss queue through one clock gate per entry
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        write_first;
    logic        write_second;
    logic        gated_clock;
    logic [31:0] stored_index;
    logic [6:0]  stored_slot;
    logic [3:0]  stored_attribute_count;
    logic [7:0]  stored_draw;

    assign write_first = (push_count != 2'd0) && queue_write == 3'(e);
    assign write_second = (push_count == 2'd2) && queue_write + 3'd1 == 3'(e);

    vc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored_index <= write_first ? first_index : second_index;
      stored_slot <= write_first ? first_slot : second_slot;
      stored_attribute_count <= miss_attribute_count;
      stored_draw <= miss_draw;
    end

    assign queue_index[e] = stored_index;
    assign queue_slot[e] = stored_slot;
    assign queue_attribute_count[e] = stored_attribute_count;
    assign queue_draw[e] = stored_draw;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_last <= '0;
    end else begin
      if (push_count != 2'd0) begin
        queue_last[queue_write] <= first_last;
      end
      if (push_count == 2'd2) begin
        queue_last[queue_write + 3'd1] <= second_last;
      end
      if (mark_newest) begin
        queue_last[newest] <= 1'b1;
      end
    end
  end

  // Hold the newest vertex of the open batch
  assign head_ready = (queue_count >= 4'd2) || (queue_count == 4'd1 && queue_last[queue_read]);

  // Load the launch register
  assign load = !launch_register || launch_ready;
  assign pop = load && head_ready;

  // Sample the reset pin as well, so valid is low in the first clock of a reset
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      launch_register <= 1'b0;
    end else if (load) begin
      launch_register <= head_ready;
    end
  end

  // Register the launch data
  // Load through an enable on clk, since a clock gate would clock this port register late.
  always_ff @(posedge clk) begin
    if (pop) begin
      launch_data <= {12'd0, queue_draw[queue_read], queue_attribute_count[queue_read], 1'b0, queue_slot[queue_read],
                      queue_index[queue_read]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_last <= 1'b0;
    end else if (pop) begin
      launch_last <= queue_last[queue_read];
    end
  end

  assign launch_valid = launch_register;

  // Move the queue pointers
  assign queue_next = queue_count + 4'(push_count) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      batch_space <= 1'b0;
    end else begin
      queue_write <= queue_write + 3'(push_count);
      queue_read <= queue_read + 3'(pop);
      queue_count <= queue_next;

      // Leave room for the misses in the lookup output stage and those of the next advancing pair
      batch_space <= (queue_next <= 4'(QUEUE_DEPTH - 4));
    end
  end

endmodule
