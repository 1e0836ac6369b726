// Reset control

module reset_control
  import edt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic ring_reset_n,
  output logic ring_core_reset_n
);

  // The synchroniser takes two edges, so the rest of the release delay at the
  // ports is spent in the distribution registers.
  localparam int CORE_STAGES = RESET_RELEASE_CYCLES - 2;

  // The synchronised core reset is both distributed and used as the
  // asynchronous input of the ring copy's synchroniser.
  /* verilator lint_off SYNCASYNCNET */
  logic core_released_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_released_n;
  logic ring_core_released_n;

  // synchronise the core reset
  reset_synchroniser u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_released_n)
  );

  // distribute the core reset
  logic [CORE_STAGES-1:0] core_stage_n;

  always_ff @(posedge clk) begin
    core_stage_n <= {core_stage_n[CORE_STAGES-2:0], core_released_n};
  end

  assign core_reset_n = core_stage_n[CORE_STAGES-1];

  // synchronise and distribute the ring reset
  reset_synchroniser u_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_released_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_released_n;
  end

  // The ring copy of the core reset asserts with rst_n through the
  // synchronisers, and its release is held back by an asynchronously cleared
  // stage so that it ends well after the core has left reset.
  reset_synchroniser u_ring_core_sync (
    .clk(ring_clk),
    .rst_n(core_released_n),
    .test_mode(test_mode),
    .rst_n_out(ring_core_released_n)
  );

  logic ring_core_hold_n;

  always_ff @(posedge ring_clk or negedge ring_core_released_n) begin
    if (!ring_core_released_n) begin
      ring_core_hold_n <= 1'b0;
    end else begin
      ring_core_hold_n <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_core_reset_n <= ring_core_hold_n;
  end

endmodule
