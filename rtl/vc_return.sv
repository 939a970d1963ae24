// Return control

module vc_return #(
  parameter int RET_CREDITS = 8
) (
  input  logic       clk,
  input  logic       reset,

  // return port
  input  logic       ret_valid,
  input  logic [6:0] ret_slot,
  input  logic [1:0] ret_beat,
  input  logic       ret_last,
  output logic       ret_credit,
  input  logic       credit_hold,

  // beat in R0
  output logic       beat_valid,
  output logic       beat_half,
  output logic [7:0] beat_address,
  input  logic       beat_write,

  // collision buffer
  output logic       buffer_valid,
  output logic       buffer_half,
  output logic [7:0] buffer_address,

  // position write (R1)
  output logic       position_write,
  output logic [6:0] position_slot,

  // shaded slot (R2)
  output logic       shade_valid,
  output logic [6:0] shade_slot
);

  localparam int CREDIT_WIDTH = $clog2(RET_CREDITS + 3);

  // Port register
  logic       port_open;
  logic [6:0] beat_slot;
  logic [1:0] beat_number;
  logic       beat_last;

  // Collision buffer
  logic       buffer_load;
  logic [6:0] buffer_slot;
  logic       buffer_last;

  // Credits
  logic [1:0]              write_count;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [CREDIT_WIDTH-1:0] credit_owed;
  logic                    credit_grant;
  logic                    credit_register;

  // Shading
  logic       buffer_final;
  logic       beat_final;
  logic       pending_valid;
  logic [6:0] pending_slot;

  // Open the port one clock after reset
  // A beat in the clock in which reset ends is dropped, since no credit has been granted yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // Register the return control (R0)
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_valid && port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      beat_slot <= ret_slot;
      beat_number <= ret_beat;
      beat_last <= ret_last;
    end
  end

  // Place the beat in its half
  assign beat_half = beat_number[0] ^ beat_slot[2];
  assign beat_address = {beat_slot, beat_number[1]};

  // Write attribute 0 to the position copies (R1)
  assign position_write = beat_valid && beat_number == 2'd0;
  assign position_slot = beat_slot;

  // Keep a beat that lost its half
  assign buffer_load = beat_valid && !beat_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_half <= beat_half;
      buffer_address <= beat_address;
      buffer_slot <= beat_slot;
      buffer_last <= beat_last;
    end
  end

  // Count the beats written this clock
  // The buffered beat always has its half, so it is written in every clock that it is held.
  assign write_count = 2'(buffer_valid) + 2'(beat_valid && beat_write);

  // Grant one credit a clock
  // Credits are held back while a read waits, so a run of beats on one half ends within RET_CREDITS beats.
  assign credit_owed = credit_count + CREDIT_WIDTH'(write_count);
  assign credit_grant = credit_owed != '0 && !credit_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_WIDTH'(RET_CREDITS);
      credit_register <= 1'b0;
    end else begin
      credit_count <= credit_owed - CREDIT_WIDTH'(credit_grant);
      credit_register <= credit_grant;
    end
  end

  assign ret_credit = credit_register && !reset;

  // Find the final beats written this clock
  assign buffer_final = buffer_valid && buffer_last;
  assign beat_final = beat_valid && beat_write && beat_last;

  // Mark one slot shaded a clock (R2)
  // Two final beats written together shade the buffered one first and hold the other for one clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      shade_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      shade_valid <= pending_valid || buffer_final || beat_final;
      pending_valid <= beat_final && (pending_valid || buffer_final);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      shade_slot <= pending_slot;
    end else if (buffer_final) begin
      shade_slot <= buffer_slot;
    end else if (beat_final) begin
      shade_slot <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_final) begin
      pending_slot <= beat_slot;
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

  // Check the credit and shading bounds
  // A held shade implies an empty buffer, so at most two slots wait to be shaded.
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(pending_valid && buffer_valid));
      assert (credit_owed <= CREDIT_WIDTH'(RET_CREDITS));
    end
  end

endmodule
