// Register ring node

module ring_node
  import edt_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic [2:0]  unit,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        ring_address_used,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_write,
  output logic        core_read,
  output logic [8:0]  core_address,
  output logic [15:0] core_write_data,
  input  logic [15:0] core_read_data
);

  localparam int HOLD_BITS = $clog2(READ_HOLD_CYCLES);

  // ring side state
  logic                          request;
  logic                          sample_valid;
  logic [HOLD_BITS-1:0]          hold_count;
  logic [REGISTER_DATA_BITS-1:0] sample;
  logic                          acknowledge_seen;

  // handshake command, address and data, kept through a ring reset
  logic                             handshake_read;
  logic [REGISTER_ADDRESS_BITS-1:0] handshake_address;
  logic [REGISTER_DATA_BITS-1:0]    handshake_data;

  // core side state
  logic                          request_seen;
  logic                          armed;
  logic                          acknowledge;
  logic [REGISTER_DATA_BITS-1:0] read_sample;
  logic                          take;

  // split the word
  logic [1:0]                       word_command;
  logic [1:0]                       word_hops;
  logic [2:0]                       word_unit;
  logic [REGISTER_ADDRESS_BITS-1:0] word_address;
  logic [REGISTER_DATA_BITS-1:0]    word_data;

  assign word_command = ring_in_data[31:30];
  assign word_hops = ring_in_data[29:28];
  assign word_unit = ring_in_data[27:25];
  assign word_address = ring_in_data[24:16];
  assign word_data = ring_in_data[15:0];

  // decide how the word is handled
  logic is_write;
  logic is_read;
  logic own;
  logic core_ready;
  logic idle;
  logic serve_unused;
  logic collect;
  logic open_handshake;
  logic serve;
  logic [1:0] next_command;
  logic [REGISTER_DATA_BITS-1:0] next_data;

  assign is_write = (word_command == COMMAND_WRITE);
  assign is_read = (word_command == COMMAND_READ);
  assign own = ring_in_valid & (word_hops == 2'd0) & (word_unit == unit) & (is_write | is_read);
  assign core_ready = ring_rst_n & ring_core_rst_n;
  assign idle = !request & !acknowledge_seen & !sample_valid;
  assign serve_unused = own & !ring_address_used;
  assign collect = own & ring_address_used & core_ready & is_read & sample_valid & (word_address == handshake_address);
  assign open_handshake = own & ring_address_used & core_ready & idle;
  assign serve = serve_unused | collect | (open_handshake & is_write);
  assign next_command = serve ? COMMAND_DONE : word_command;

  always_comb begin
    if (collect) begin
      next_data = sample;
    end else if (serve_unused & is_read) begin
      next_data = '0;
    end else begin
      next_data = word_data;
    end
  end

  // pass the word on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= {next_command, ring_in_data[29:16], next_data};
    end
  end

  // load the handshake flops when a handshake opens
  always_ff @(posedge ring_clk) begin
    if (open_handshake) begin
      handshake_read <= is_read;
      handshake_address <= word_address;
      handshake_data <= word_data;
    end
  end

  // Keep the acknowledge unreset, because a reset synchroniser would show a
  // false low and let a new request open while the core side still holds it.
  synchroniser #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // raise and drop the request, keep the read sample
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_core_rst_n) begin
      request <= 1'b0;
      sample_valid <= 1'b0;
      hold_count <= '0;
    end else if (open_handshake) begin
      request <= 1'b1;
    end else if (request & acknowledge_seen) begin
      request <= 1'b0;
      sample_valid <= handshake_read;
      hold_count <= '0;
    end else if (collect) begin
      sample_valid <= 1'b0;
    end else if (sample_valid) begin
      sample_valid <= (hold_count != HOLD_BITS'(READ_HOLD_CYCLES - 1));
      hold_count <= hold_count + 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request & acknowledge_seen & handshake_read) begin
      sample <= read_sample;
    end
  end

  // Keep the request unreset too, so that after a core reset a stale request
  // must be seen low once before the next rising request counts.
  synchroniser #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_seen)
  );

  // answer the request in the core domain
  assign take = request_seen & armed & !acknowledge;
  assign core_write = take & !handshake_read;
  assign core_read = take & handshake_read;
  assign core_address = handshake_address;
  assign core_write_data = handshake_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_read) begin
      read_sample <= core_read_data;
    end
  end

endmodule
