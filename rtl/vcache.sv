// Vertex cache

module vcache #(
  parameter int WINDOW_DEPTH = 96,
  parameter int RET_CREDITS = 8,
  parameter int MAX_OPEN_TRIANGLES = 64,
  parameter int BATCH_SIZE = 32,
  parameter int BATCH_IDLE = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // index and configuration
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,
  input  logic         idx_config,
  input  logic [1:0]   idx_keep,
  input  logic         idx_last,

  // shader launch
  output logic         launch_valid,
  input  logic         launch_ready,
  output logic [63:0]  launch_data,
  output logic         launch_last,

  // shader return
  input  logic         ret_valid,
  input  logic [6:0]   ret_slot,
  input  logic [1:0]   ret_beat,
  input  logic         ret_last,
  input  logic [511:0] ret_data,
  output logic         ret_credit,

  // triangle descriptor
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [20:0]  tri_slots,
  output logic [383:0] tri_pos,
  output logic         tri_last,

  // attribute read and release
  input  logic         attr_req_valid,
  output logic         attr_req_ready,
  input  logic [6:0]   attr_req_slot,
  input  logic [1:0]   attr_req_beat,
  output logic         attr_rsp_valid,
  output logic [511:0] attr_rsp_data,
  input  logic         attr_rel_valid,
  input  logic [20:0]  attr_rel_slots,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  // Reset
  logic reset;

  // Index input to lookup
  logic                    window_space;
  logic                    reserve_valid;
  logic [1:0]              reserve_count;
  logic                    pair_valid;
  logic                    pair_ready;
  logic                    pair_config;
  logic                    pair_topology;
  logic [1:0]              pair_present;
  logic [1:0]              pair_restart;
  logic [1:0]              pair_last;
  logic [1:0][31:0]        pair_index;
  logic [1:0][31:0]        pair_set_select;
  logic [3:0]              pair_attribute_count;
  logic                    index_stall;

  // Lookup outputs
  logic [127:0]            pinned;
  logic [127:0]            awaiting;
  logic [1:0]              lookup_valid;
  logic [1:0][6:0]         lookup_slot;
  logic [1:0]              window_write_valid;
  logic [1:0][9:0]         window_write_entry;
  logic                    batch_space;
  logic [1:0]              miss_valid;
  logic [1:0][31:0]        miss_index;
  logic [1:0][6:0]         miss_slot;
  logic [3:0]              miss_attribute_count;
  logic [7:0]              miss_draw;
  logic                    draw_close;
  logic                    lookup_stall;
  logic                    lookup_stalled;
  logic [1:0]              blocked_valid;
  logic [1:0][4:0]         blocked_set;

  // Window to assembly
  logic [2:0][9:0]         head_entry;
  logic [COUNT_WIDTH-1:0]  head_count;
  logic [1:0]              take_count;
  logic [1:0]              retire_count;
  logic [2:0]              retire_valid;
  logic [2:0][6:0]         retire_slot;
  logic                    reference_valid;
  logic [2:0][6:0]         reference_slot;
  logic [2:0]              wait_valid;
  logic [2:0][6:0]         wait_slot;

  // Datapath boundary
  logic                    shade_valid;
  logic [6:0]              shade_slot;
  logic                    pos_read_enable;
  logic [20:0]             pos_read_slots;
  logic [383:0]            pos_read_data;
  logic                    release_valid;
  logic [20:0]             release_slots;

  // Leave the scan chains to the layout flow
  assign scan_out = 16'd0;

  vc_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  vc_index_in u_index_in (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset                (reset),
    .scan_en              (scan_en),
    .idx_valid            (idx_valid),
    .idx_ready            (idx_ready),
    .idx_data             (idx_data),
    .idx_config           (idx_config),
    .idx_keep             (idx_keep),
    .idx_last             (idx_last),
    .window_space         (window_space),
    .reserve_valid        (reserve_valid),
    .reserve_count        (reserve_count),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_config          (pair_config),
    .pair_topology        (pair_topology),
    .pair_present         (pair_present),
    .pair_restart         (pair_restart),
    .pair_last            (pair_last),
    .pair_index           (pair_index),
    .pair_set_select      (pair_set_select),
    .pair_attribute_count (pair_attribute_count),
    .index_stall          (index_stall)
  );

  vc_lookup u_lookup (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_config          (pair_config),
    .pair_topology        (pair_topology),
    .pair_present         (pair_present),
    .pair_restart         (pair_restart),
    .pair_last            (pair_last),
    .pair_index           (pair_index),
    .pair_set_select      (pair_set_select),
    .pair_attribute_count (pair_attribute_count),
    .pinned               (pinned),
    .shade_valid          (shade_valid),
    .shade_slot           (shade_slot),
    .awaiting             (awaiting),
    .lookup_valid         (lookup_valid),
    .lookup_slot          (lookup_slot),
    .window_write_valid   (window_write_valid),
    .window_write_entry   (window_write_entry),
    .batch_space          (batch_space),
    .miss_valid           (miss_valid),
    .miss_index           (miss_index),
    .miss_slot            (miss_slot),
    .miss_attribute_count (miss_attribute_count),
    .miss_draw            (miss_draw),
    .draw_close           (draw_close),
    .lookup_stall         (lookup_stall),
    .blocked_valid        (blocked_valid),
    .blocked_set          (blocked_set)
  );

  // Stalled lookups keep the launch batch open
  assign lookup_stalled = index_stall || lookup_stall;

  vc_refcount #(
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .MAX_OPEN_TRIANGLES (MAX_OPEN_TRIANGLES)
  ) u_refcount (
    .clk             (clk),
    .reset           (reset),
    .lookup_valid    (lookup_valid),
    .lookup_slot     (lookup_slot),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .reference_valid (reference_valid),
    .reference_slot  (reference_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slots),
    .pinned          (pinned)
  );

  vc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .reserve_valid (reserve_valid),
    .reserve_count (reserve_count),
    .window_space  (window_space),
    .write_valid   (window_write_valid),
    .write_entry   (window_write_entry),
    .head_entry    (head_entry),
    .head_count    (head_count),
    .take_count    (take_count),
    .retire_count  (retire_count)
  );

  vc_batch #(
    .BATCH_SIZE (BATCH_SIZE),
    .BATCH_IDLE (BATCH_IDLE)
  ) u_batch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset                (reset),
    .scan_en              (scan_en),
    .miss_valid           (miss_valid),
    .miss_index           (miss_index),
    .miss_slot            (miss_slot),
    .miss_attribute_count (miss_attribute_count),
    .miss_draw            (miss_draw),
    .draw_close           (draw_close),
    .lookup_stalled       (lookup_stalled),
    .batch_space          (batch_space),
    .wait_valid           (wait_valid),
    .wait_slot            (wait_slot),
    .blocked_valid        (blocked_valid),
    .blocked_set          (blocked_set),
    .launch_valid         (launch_valid),
    .launch_ready         (launch_ready),
    .launch_data          (launch_data),
    .launch_last          (launch_last)
  );

  vc_assembly #(
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .MAX_OPEN_TRIANGLES (MAX_OPEN_TRIANGLES)
  ) u_assembly (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .head_entry      (head_entry),
    .head_count      (head_count),
    .take_count      (take_count),
    .retire_count    (retire_count),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .reference_valid (reference_valid),
    .reference_slot  (reference_slot),
    .awaiting        (awaiting),
    .shade_valid     (shade_valid),
    .shade_slot      (shade_slot),
    .release_valid   (release_valid),
    .pos_read_enable (pos_read_enable),
    .pos_read_slots  (pos_read_slots),
    .pos_read_data   (pos_read_data),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_slots       (tri_slots),
    .tri_pos         (tri_pos),
    .tri_last        (tri_last),
    .wait_valid      (wait_valid),
    .wait_slot       (wait_slot)
  );

  // Return and attribute nets
  logic         beat_valid;
  logic         beat_half;
  logic [7:0]   beat_address;
  logic         beat_write;
  logic         buffer_valid;
  logic         buffer_half;
  logic [7:0]   buffer_address;
  logic         buffer_load;
  logic         credit_hold;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [15:0]  bank_address;
  logic [1:0]   bank_from_buffer;
  logic         response_load;
  logic         response_half;
  logic         position_write;
  logic [6:0]   position_slot;
  logic [127:0] position_data;

  // Return control, west of lane 0
  vc_return #(
    .RET_CREDITS (RET_CREDITS)
  ) u_return (
    .clk            (clk),
    .reset          (reset),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .ret_beat       (ret_beat),
    .ret_last       (ret_last),
    .ret_credit     (ret_credit),
    .credit_hold    (credit_hold),
    .beat_valid     (beat_valid),
    .beat_half      (beat_half),
    .beat_address   (beat_address),
    .beat_write     (beat_write),
    .buffer_valid   (buffer_valid),
    .buffer_half    (buffer_half),
    .buffer_address (buffer_address),
    .position_write (position_write),
    .position_slot  (position_slot),
    .shade_valid    (shade_valid),
    .shade_slot     (shade_slot)
  );

  // Attribute requests, bank decision and release
  vc_attr u_attr (
    .clk              (clk),
    .reset            (reset),
    .attr_req_valid   (attr_req_valid),
    .attr_req_ready   (attr_req_ready),
    .attr_req_slot    (attr_req_slot),
    .attr_req_beat    (attr_req_beat),
    .attr_rsp_valid   (attr_rsp_valid),
    .attr_rel_valid   (attr_rel_valid),
    .attr_rel_slots   (attr_rel_slots),
    .release_valid    (release_valid),
    .release_slots    (release_slots),
    .beat_valid       (beat_valid),
    .beat_half        (beat_half),
    .beat_address     (beat_address),
    .buffer_valid     (buffer_valid),
    .buffer_half      (buffer_half),
    .buffer_address   (buffer_address),
    .beat_write       (beat_write),
    .buffer_load      (buffer_load),
    .credit_hold      (credit_hold),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_from_buffer (bank_from_buffer),
    .response_load    (response_load),
    .response_half    (response_half)
  );

  // Lane 0, which also feeds the positions
  vc_lane u_lane0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .return_valid     (ret_valid),
    .return_data      (ret_data[127:0]),
    .beat_data        (position_data),
    .buffer_load      (buffer_load),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_from_buffer (bank_from_buffer),
    .response_load    (response_load),
    .response_half    (response_half),
    .response_data    (attr_rsp_data[127:0])
  );

  // Lane 1
  vc_lane u_lane1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .return_valid     (ret_valid),
    .return_data      (ret_data[255:128]),
    .beat_data        (),
    .buffer_load      (buffer_load),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_from_buffer (bank_from_buffer),
    .response_load    (response_load),
    .response_half    (response_half),
    .response_data    (attr_rsp_data[255:128])
  );

  // Lane 2
  vc_lane u_lane2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .return_valid     (ret_valid),
    .return_data      (ret_data[383:256]),
    .beat_data        (),
    .buffer_load      (buffer_load),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_from_buffer (bank_from_buffer),
    .response_load    (response_load),
    .response_half    (response_half),
    .response_data    (attr_rsp_data[383:256])
  );

  // Lane 3
  vc_lane u_lane3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .return_valid     (ret_valid),
    .return_data      (ret_data[511:384]),
    .beat_data        (),
    .buffer_load      (buffer_load),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_from_buffer (bank_from_buffer),
    .response_load    (response_load),
    .response_half    (response_half),
    .response_data    (attr_rsp_data[511:384])
  );

  // Position copies
  vc_position_store u_position_store (
    .clk             (clk),
    .write_enable    (position_write),
    .write_slot      (position_slot),
    .write_position  (position_data),
    .pos_read_enable (pos_read_enable),
    .pos_read_slots  (pos_read_slots),
    .pos_read_data   (pos_read_data)
  );

endmodule
