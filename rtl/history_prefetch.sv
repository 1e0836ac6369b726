// History prefetch

module history_prefetch
  import edt_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int ENTRIES = BANKS * HISTORY_SLOTS
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,
  input  logic                                       row_begin,
  input  logic                                       frame_begin,
  input  logic [ROW_BITS-1:0]                        begin_row,
  input  logic                                       frame_parity,
  input  logic [1:0]                                 frame_written,
  input  logic [1:0][ROW_BITS-1:0]                   frame_last_row,
  output logic [BANKS-1:0]                           read_enable,
  output logic [BANKS-1:0][HISTORY_ADDRESS_BITS-1:0] read_address,
  input  logic [BANKS-1:0][CLASS_BITS-1:0]           read_class,
  input  logic [BANKS-1:0][COLUMN_BITS-1:0]          read_column,
  output logic [1:0][ENTRIES-1:0]                    entry_valid,
  output logic [1:0][ENTRIES-1:0][COLUMN_BITS-1:0]   entry_column
);

  localparam int SLOT_BITS = 2;

  // latch the request when input row r+1 starts
  logic                start;
  logic [ROW_BITS-1:0] next_row;
  logic                previous_parity;
  logic                set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= row_begin & !frame_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (row_begin && !frame_begin) begin
      next_row <= begin_row;
      previous_parity <= !frame_parity;
      set <= !begin_row[0];
    end
  end

  // Find the row of each bank among r-1, r and r+1. Rows after the last
  // row of the previous frame that received an end of row count as empty.
  logic [BANKS-1:0][1:0]          row_offset;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0]               bank_used;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      row_offset[bank] = next_row[1:0] - 2'(bank);
      bank_row[bank] = next_row - ROW_BITS'(row_offset[bank]);
      bank_used[bank] = (row_offset[bank] != 2'd3) & (next_row >= ROW_BITS'(row_offset[bank])) & frame_written[previous_parity] & (bank_row[bank] <= frame_last_row[previous_parity]);
    end
  end

  // Read the three slots of each used bank. The bank choice is taken once,
  // because a frame start right after the row start clears frame_written.
  logic                 reading;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 last_slot;

  assign last_slot = (read_slot == SLOT_BITS'(HISTORY_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_slot <= '0;
      read_enable <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_slot <= '0;
      read_enable <= bank_used;
    end else if (reading) begin
      reading <= !last_slot;
      read_slot <= read_slot + 1'b1;
      if (last_slot) begin
        read_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (start) begin
        read_address[bank] <= {previous_parity, bank_row[bank][ROW_BITS-1:2], SLOT_BITS'(0)};
      end else if (reading) begin
        read_address[bank][SLOT_BITS-1:0] <= read_address[bank][SLOT_BITS-1:0] + 1'b1;
      end
    end
  end

  // follow each read to its data register
  logic                 sram_active;
  logic [SLOT_BITS-1:0] sram_slot;
  logic [BANKS-1:0]     sram_used;
  logic                 data_active;
  logic [SLOT_BITS-1:0] data_slot;
  logic                 data_set;
  logic [BANKS-1:0]     data_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_active <= 1'b0;
      data_active <= 1'b0;
    end else begin
      sram_active <= reading;
      data_active <= sram_active;
    end
  end

  always_ff @(posedge clk) begin
    sram_slot <= read_slot;
    sram_used <= read_enable;
    data_slot <= sram_slot;
    data_set <= set;
    data_used <= sram_used;
  end

  // Load both sets through their own clock gates. Every entry of the set is
  // written, so entries of unused banks and empty rows are cleared.
  logic [1:0] set_clk;

  for (genvar s = 0; s < 2; s++) begin : g_set
    clock_gate u_clock_gate (
      .clk(clk),
      .enable((data_active & (data_set == 1'(s))) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(set_clk[s])
    );

    always_ff @(posedge set_clk[s]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
          if (data_slot == SLOT_BITS'(slot)) begin
            entry_valid[s][bank * HISTORY_SLOTS + slot] <= data_used[bank] & (read_class[bank] != '0);
            entry_column[s][bank * HISTORY_SLOTS + slot] <= read_column[bank];
          end
        end
      end
    end
  end

endmodule
