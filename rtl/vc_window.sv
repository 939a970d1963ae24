// Lookahead window

module vc_window #(
  parameter int WINDOW_DEPTH = 128
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // reservation for pairs entering L1
  input  logic                               reserve_valid,
  input  logic [1:0]                         reserve_count,
  output logic                               window_space,

  // entries from lookup
  input  logic [1:0]                         write_valid,
  input  logic [1:0][9:0]                    write_entry,

  // head entries to assembly
  output logic [2:0][9:0]                    head_entry,
  output logic [$clog2(WINDOW_DEPTH + 1)-1:0] head_count,
  input  logic [1:0]                         take_count,

  // retirements by assembly
  input  logic [1:0]                         retire_count
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  logic [WINDOW_DEPTH-1:0][9:0] entry;
  logic [WINDOW_DEPTH-1:0]      head_pointer;
  logic [WINDOW_DEPTH-1:0]      tail_pointer;
  logic [COUNT_WIDTH-1:0]       held_count;
  logic [COUNT_WIDTH-1:0]       held_next;
  logic [1:0]                   retire_register;
  logic [1:0]                   reserve_register;
  logic [1:0]                   reserve_next;
  logic                         space_after_none;
  logic                         space_after_one;
  logic                         space_after_two;
  logic [1:0]                   write_count;
  logic [9:0]                   first_entry;
  logic [9:0]                   second_entry;
  logic                         tail_odd;
  logic [1:0][9:0]              bank_entry;

  // Rotate a one-hot pointer towards higher entries
  function automatic logic [WINDOW_DEPTH-1:0] rotate(input logic [WINDOW_DEPTH-1:0] pointer, input int step);
    rotate = (pointer << step) | (pointer >> (WINDOW_DEPTH - step));
  endfunction

  // Register the reservations and retirements, which arrive late in the clock
  assign reserve_next = reserve_valid ? reserve_count : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_register <= 2'd0;
      reserve_register <= 2'd0;
    end else begin
      retire_register <= retire_count;
      reserve_register <= reserve_next;
    end
  end

  // Count held and reserved entries
  assign held_next = held_count + COUNT_WIDTH'(reserve_register) - COUNT_WIDTH'(retire_register);

  // Compare the count with each reservation that this clock can make
  assign space_after_none = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 2));
  assign space_after_one = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 3));
  assign space_after_two = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 4));

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      window_space <= 1'b0;
    end else begin
      held_count <= held_next;

      // Keep two places free after this clock's reservation.
      // The reservation only selects a finished compare, since it arrives late in the clock.
      case (reserve_next)
        2'd1: window_space <= space_after_one;
        2'd2: window_space <= space_after_two;
        default: window_space <= space_after_none;
      endcase
    end
  end

  // Start checking at the first reset, since simulation may start the flops at random values
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Check that held and reserved entries fit in the ring
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert ({1'b0, held_count} + (COUNT_WIDTH + 1)'(reserve_register) <= (COUNT_WIDTH + 1)'(WINDOW_DEPTH));
    end
  end

  // Pack the writes
  assign write_count = 2'(write_valid[0]) + 2'(write_valid[1]);
  assign first_entry = write_valid[0] ? write_entry[0] : write_entry[1];
  assign second_entry = write_entry[1];

  // Steer the writes to the even and odd entries, so each entry has one source (WINDOW_DEPTH must be even)
  assign tail_odd = |(tail_pointer & {(WINDOW_DEPTH / 2){2'b10}});
  assign bank_entry[0] = tail_odd ? second_entry : first_entry;
  assign bank_entry[1] = tail_odd ? first_entry : second_entry;

  // Write at the tail
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    localparam int PREVIOUS = (i + WINDOW_DEPTH - 1) % WINDOW_DEPTH;
    logic       write;
    logic       gated_clock;
    logic [9:0] stored;

    assign write = (tail_pointer[i] && write_count != 2'd0) || (tail_pointer[PREVIOUS] && write_count == 2'd2);

    vc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= bank_entry[i % 2];
    end

    assign entry[i] = stored;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= WINDOW_DEPTH'(1);
      tail_pointer <= WINDOW_DEPTH'(1);
      head_count <= '0;
    end else begin
      case (write_count)
        2'd1: tail_pointer <= rotate(tail_pointer, 1);
        2'd2: tail_pointer <= rotate(tail_pointer, 2);
        default: tail_pointer <= tail_pointer;
      endcase
      case (take_count)
        2'd1: head_pointer <= rotate(head_pointer, 1);
        2'd2: head_pointer <= rotate(head_pointer, 2);
        2'd3: head_pointer <= rotate(head_pointer, 3);
        default: head_pointer <= head_pointer;
      endcase
      head_count <= head_count + COUNT_WIDTH'(write_count) - COUNT_WIDTH'(take_count);
    end
  end

  // Read three entries at the head
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [WINDOW_DEPTH-1:0] select;
      select = rotate(head_pointer, k);
      head_entry[k] = '0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        head_entry[k] = head_entry[k] | ({10{select[i]}} & entry[i]);
      end
    end
  end

endmodule
