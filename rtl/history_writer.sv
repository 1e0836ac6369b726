// History writer

module history_writer
  import edt_pkg::*;
#(
  localparam int BANKS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  match_valid,
  input  logic                                  match_end_of_row,
  input  logic                                  match_parity,
  input  logic                                  match_keep,
  input  logic [CLASS_BITS-1:0]                 match_class,
  input  logic [ROW_BITS-1:0]                   match_row,
  input  logic [COLUMN_BITS-1:0]                match_column,
  input  logic                                  frame_begin,
  input  logic                                  frame_parity,
  output logic [BANKS-1:0]                      write_enable,
  output logic [BANKS-1:0][HISTORY_ADDRESS_BITS-1:0] write_address,
  output logic [BANKS-1:0][CLASS_BITS-1:0]      write_class,
  output logic [BANKS-1:0][COLUMN_BITS-1:0]     write_column,
  output logic [1:0]                            frame_written,
  output logic [1:0][ROW_BITS-1:0]              frame_last_row
);

  localparam int SLOT_BITS = 2;
  localparam int ROW_HIGH_BITS = ROW_BITS - 2;

  // track slot use and empty-slot fill in each bank
  logic [BANKS-1:0][SLOT_BITS-1:0]     slot_count;
  logic [BANKS-1:0]                    filling;
  logic [BANKS-1:0][ROW_HIGH_BITS-1:0] fill_row_high;
  logic [BANKS-1:0]                    fill_parity;
  logic [BANKS-1:0]                    fill_keep;
  logic [BANKS-1:0]                    bank_hit;
  logic [BANKS-1:0]                    slot_free;
  logic [BANKS-1:0]                    candidate_write;
  logic [BANKS-1:0]                    fill_write;
  logic                                keep;

  // A frame start of the same parity makes the word two frames old, and
  // takes priority over its writes and its end of row.
  assign keep = match_keep & !(frame_begin && (match_parity == frame_parity));

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_hit[bank] = (match_row[1:0] == 2'(bank));
      slot_free[bank] = (slot_count[bank] != SLOT_BITS'(HISTORY_SLOTS));
      candidate_write[bank] = match_valid & keep & bank_hit[bank] & slot_free[bank];
      fill_write[bank] = filling[bank] & slot_free[bank];
    end
  end

  // Rows of one bank are four rows apart, so a bank never takes a candidate
  // while it still fills the slots of its previous row. A row two frames
  // old still steps through its slots but writes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      filling <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (candidate_write[bank] || fill_write[bank]) begin
          slot_count[bank] <= slot_count[bank] + 1'b1;
        end else if (filling[bank]) begin
          slot_count[bank] <= '0;
          filling[bank] <= 1'b0;
        end
        if (match_end_of_row && bank_hit[bank]) begin
          filling[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (match_end_of_row && bank_hit[bank]) begin
        fill_row_high[bank] <= match_row[ROW_BITS-1:2];
        fill_parity[bank] <= match_parity;
        fill_keep[bank] <= keep;
      end
    end
  end

  // load the write registers beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= candidate_write | (fill_write & fill_keep);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (candidate_write[bank]) begin
        write_address[bank] <= {match_parity, match_row[ROW_BITS-1:2], slot_count[bank]};
        write_class[bank] <= match_class;
        write_column[bank] <= match_column;
      end else begin
        write_address[bank] <= {fill_parity[bank], fill_row_high[bank], slot_count[bank]};
        write_class[bank] <= '0;
        write_column[bank] <= '0;
      end
    end
  end

  // keep the last row of each frame parity that received an end of row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_written <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (match_end_of_row && keep && (match_parity == 1'(parity))) begin
          frame_written[parity] <= 1'b1;
        end else if (frame_begin && (frame_parity == 1'(parity))) begin
          frame_written[parity] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_end_of_row && keep) begin
      frame_last_row[match_parity] <= match_row;
    end
  end

endmodule
