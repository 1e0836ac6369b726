// Tile registers

module tile_registers
  import edt_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_sent,
  input  logic        event_rejected,
  input  logic [2:0]  events_dropped,
  input  logic        framing_error,
  output logic        match_enable
);

  logic                             core_write;
  logic [REGISTER_ADDRESS_BITS-1:0] core_address;
  logic [REGISTER_DATA_BITS-1:0]    core_read_data;

  // Reads have no side effect here, and only the enable bit is writable.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                             core_read;
  logic [REGISTER_DATA_BITS-1:0]    core_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                             address_used;

  // Decode the ring word's address. Writes to the counters count as unused,
  // so the node serves them on their pass without a handshake.
  always_comb begin
    case (ring_in_data[24:16])
      TILE_MATCH_ENABLE: address_used = 1'b1;
      TILE_EVENTS_SENT,
      TILE_EVENTS_REJECTED,
      TILE_EVENTS_DROPPED,
      TILE_FRAMING_ERRORS: address_used = (ring_in_data[31:30] == COMMAND_READ);
      default: address_used = 1'b0;
    endcase
  end

  // serve unit 0 at the entry node
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_core_rst_n(ring_core_rst_n),
    .unit(3'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_address_used(address_used),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(rst_n),
    .core_write(core_write),
    .core_read(core_read),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_read_data(core_read_data)
  );

  // hold the matching enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_enable <= 1'b1;
    end else if (core_write && (core_address == TILE_MATCH_ENABLE)) begin
      match_enable <= core_write_data[0];
    end
  end

  // count events and errors
  logic [15:0] events_sent_count;
  logic [15:0] events_rejected_count;
  logic [15:0] events_dropped_count;
  logic [15:0] framing_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_sent_count <= '0;
      events_rejected_count <= '0;
      events_dropped_count <= '0;
      framing_error_count <= '0;
    end else begin
      events_sent_count <= events_sent_count + 16'(event_sent);
      events_rejected_count <= events_rejected_count + 16'(event_rejected);
      events_dropped_count <= events_dropped_count + 16'(events_dropped);
      framing_error_count <= framing_error_count + 16'(framing_error);
    end
  end

  // select the read value
  always_comb begin
    case (core_address)
      TILE_MATCH_ENABLE: core_read_data = {15'd0, match_enable};
      TILE_EVENTS_SENT: core_read_data = events_sent_count;
      TILE_EVENTS_REJECTED: core_read_data = events_rejected_count;
      TILE_EVENTS_DROPPED: core_read_data = events_dropped_count;
      TILE_FRAMING_ERRORS: core_read_data = framing_error_count;
      default: core_read_data = '0;
    endcase
  end

endmodule
