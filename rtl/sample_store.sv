// Four sample banks, written by ingest and read by the estimator and cancel.
module sample_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // WRITE FROM INGEST
  input  logic        wr_en,
  input  logic [2:0]  wr_carrier,
  input  logic [7:0]  wr_index,
  input  logic [31:0] wr_data,

  // READS
  input  logic        rd0_en,
  input  logic [7:0]  rd0_index,
  input  logic        rd1_en,
  input  logic [7:0]  rd1_index,
  input  logic [2:0]  rd_carrier,
  output logic [31:0] rd_data
);

  // WRITE REGISTERS
  logic [3:0]  write_select;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= wr_en ? (4'b0001 << wr_carrier[2:1]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {wr_carrier[0], wr_index};
    write_data <= wr_data;
  end

  // READ SELECTION
  // The bank decode is registered from the burst carrier, which the sequencer
  // holds for the whole burst, so only one gate lies before the select pins.
  logic [3:0]  read_bank;
  logic        read_half;
  logic        reading;
  logic [3:0]  read_select;
  logic [8:0]  read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else begin
      read_bank <= 4'b0001 << rd_carrier[2:1];
    end
  end

  always_ff @(posedge clk) begin
    read_half <= rd_carrier[0];
  end

  assign reading = rd0_en | rd1_en;
  assign read_select = read_bank & {4{reading}};
  assign read_address = {read_half, rd0_en ? rd0_index : rd1_index};

  // BANKS
  logic [31:0] bank_data [4];

  sram_512x32 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (write_select[0]),
    .we0       (1'b1),
    .wmask0    (4'hF),
    .addr0     (write_address),
    .wdata0    (write_data),
    .rdata0    (),
    .cs1       (read_select[0]),
    .addr1     (read_address),
    .rdata1    (bank_data[0])
  );

  sram_512x32 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (write_select[1]),
    .we0       (1'b1),
    .wmask0    (4'hF),
    .addr0     (write_address),
    .wdata0    (write_data),
    .rdata0    (),
    .cs1       (read_select[1]),
    .addr1     (read_address),
    .rdata1    (bank_data[1])
  );

  sram_512x32 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (write_select[2]),
    .we0       (1'b1),
    .wmask0    (4'hF),
    .addr0     (write_address),
    .wdata0    (write_data),
    .rdata0    (),
    .cs1       (read_select[2]),
    .addr1     (read_address),
    .rdata1    (bank_data[2])
  );

  sram_512x32 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (write_select[3]),
    .we0       (1'b1),
    .wmask0    (4'hF),
    .addr0     (write_address),
    .wdata0    (write_data),
    .rdata0    (),
    .cs1       (read_select[3]),
    .addr1     (read_address),
    .rdata1    (bank_data[3])
  );

  // READ DATA
  // Each bank's data is registered at its own macro, since the view's read
  // timing is typical only. The bank select follows the registers.
  logic       data_due;
  logic [1:0] data_bank;
  logic [1:0] held_bank;
  logic [31:0] bank_capture [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_due <= 1'b0;
    end else begin
      data_due <= reading;
    end
  end

  always_ff @(posedge clk) begin
    data_bank[0] <= read_bank[1] | read_bank[3];
    data_bank[1] <= read_bank[2] | read_bank[3];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    always_ff @(posedge clk) begin
      if (data_due && data_bank == 2'(bank)) begin
        bank_capture[bank] <= bank_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_due) begin
      held_bank <= data_bank;
    end
  end

  assign rd_data = bank_capture[held_bank];

endmodule
