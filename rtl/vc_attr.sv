// Attribute read and release

module vc_attr (
  input  logic        clk,
  input  logic        reset,

  // request and response ports
  input  logic        attr_req_valid,
  output logic        attr_req_ready,
  input  logic [6:0]  attr_req_slot,
  input  logic [1:0]  attr_req_beat,
  output logic        attr_rsp_valid,

  // release port
  input  logic        attr_rel_valid,
  input  logic [20:0] attr_rel_slots,
  output logic        release_valid,
  output logic [20:0] release_slots,

  // return beat and collision buffer
  input  logic        beat_valid,
  input  logic        beat_half,
  input  logic [7:0]  beat_address,
  input  logic        buffer_valid,
  input  logic        buffer_half,
  input  logic [7:0]  buffer_address,
  output logic        beat_write,
  output logic        buffer_load,
  output logic        credit_hold,

  // lane controls, half h in bit h and address bits 8h+7:8h
  output logic [1:0]  bank_enable,
  output logic [1:0]  bank_write,
  output logic [15:0] bank_address,
  output logic [1:0]  bank_from_buffer,
  output logic        response_load,
  output logic        response_half
);

  // Port registers
  logic       port_open;
  logic       ready_register;
  logic       accept;
  logic       response_stage;
  logic       response_register;

  // Reads in order, the older one in the waiting register
  logic       request_valid;
  logic       request_half;
  logic [7:0] request_address;
  logic       waiting_valid;
  logic       waiting_half;
  logic [7:0] waiting_address;
  logic       waiting_next;
  logic       waiting_load;

  // Bank decision
  logic       head_valid;
  logic       head_half;
  logic [7:0] head_address;
  logic       buffer_blocks_read;
  logic       beat_blocks_read;
  logic       read_issue;
  logic       beat_meets_buffer;
  logic       beat_meets_read;
  logic [1:0] beat_on_half;
  logic [1:0] read_on_half;

  // Open the ports one clock after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // Accept a request
  assign attr_req_ready = ready_register && !reset;
  assign accept = attr_req_valid && attr_req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      request_half <= attr_req_beat[0] ^ attr_req_slot[2];
      request_address <= {attr_req_slot, attr_req_beat[1]};
    end
  end

  // Pick the oldest read
  assign head_valid = waiting_valid || request_valid;
  assign head_half = waiting_valid ? waiting_half : request_half;
  assign head_address = waiting_valid ? waiting_address : request_address;

  // Decide the banks of this clock
  // The buffered beat owns its half. A read that has waited goes ahead of the new beat, a new read goes after it.
  assign buffer_blocks_read = buffer_valid && buffer_half == head_half;
  assign beat_blocks_read = beat_valid && beat_half == head_half && !waiting_valid;
  assign read_issue = head_valid && !buffer_blocks_read && !beat_blocks_read;

  assign beat_meets_buffer = buffer_valid && buffer_half == beat_half;
  assign beat_meets_read = read_issue && head_half == beat_half;
  assign beat_write = beat_valid && !beat_meets_buffer && !beat_meets_read;
  assign buffer_load = beat_valid && !beat_write;

  // Keep the reads that did not issue
  // A read behind an issued one has waited too, so it takes the waiting register.
  assign waiting_next = waiting_valid ? (!read_issue || request_valid) : (request_valid && !read_issue);
  assign waiting_load = request_valid && (waiting_valid == read_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      waiting_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      request_valid <= accept || (waiting_valid && !read_issue && request_valid);
      waiting_valid <= waiting_next;
      ready_register <= !waiting_next;
    end
  end

  // Hold credits while a read waits
  assign credit_hold = waiting_valid;

  always_ff @(posedge clk) begin
    if (waiting_load) begin
      waiting_half <= request_half;
      waiting_address <= request_address;
    end
  end

  // Drive the banks of each half
  // A beat that loses its half leaves it to the buffer or the read, so the half is enabled either way.
  // An enabled half writes unless it reads, which keeps the late read decision off the address select.
  assign beat_on_half[0] = beat_valid && !beat_half;
  assign beat_on_half[1] = beat_valid && beat_half;
  assign read_on_half[0] = read_issue && !head_half;
  assign read_on_half[1] = read_issue && head_half;
  assign bank_from_buffer[0] = buffer_valid && !buffer_half;
  assign bank_from_buffer[1] = buffer_valid && buffer_half;
  assign bank_enable = bank_from_buffer | beat_on_half | read_on_half;
  assign bank_write = ~read_on_half;

  assign bank_address[7:0] = bank_from_buffer[0] ? buffer_address : (read_on_half[0] ? head_address : beat_address);
  assign bank_address[15:8] = bank_from_buffer[1] ? buffer_address : (read_on_half[1] ? head_address : beat_address);

  // Load the response registers the clock after the read
  // A read issued just before reset leaves the response data as it was.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_stage <= 1'b0;
      response_register <= 1'b0;
    end else begin
      response_stage <= read_issue;
      response_register <= response_stage;
    end
  end

  assign response_load = response_stage && !reset;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      response_half <= head_half;
    end
  end

  assign attr_rsp_valid = response_register && !reset;

  // Register the release
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= attr_rel_valid && port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (attr_rel_valid) begin
      release_slots <= attr_rel_slots;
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

  // Check that each half has one user a clock
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(bank_from_buffer[0] && read_on_half[0]));
      assert (!(bank_from_buffer[1] && read_on_half[1]));
      assert (!(beat_write && beat_on_half[0] && (bank_from_buffer[0] || read_on_half[0])));
      assert (!(beat_write && beat_on_half[1] && (bank_from_buffer[1] || read_on_half[1])));
    end
  end

endmodule
