// Record buffer that packs soft values and sends whole records east.
module formatter
  import camas_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // RECORDS FROM SEQUENCER
  input  logic        rec_open,
  input  logic        rec_close,
  input  logic [2:0]  rec_carrier,
  input  logic [7:0]  rec_seq,
  input  logic        rec_strong,
  input  logic [1:0]  rec_passes,
  input  logic        rec_fallback,
  input  logic [5:0]  rec_noise,
  input  logic        drop_valid,
  input  logic [2:0]  drop_carrier,
  input  logic [2:0]  drop_reason,
  input  logic [7:0]  drop_merged,
  input  logic [7:0]  drop_seq,
  output logic [8:0]  free_words,
  output logic        sent_valid,
  output logic [2:0]  sent_carrier,

  // SOFT VALUES FROM TRELLIS
  input  logic        soft_valid,
  input  logic        soft_user,
  input  logic [6:0]  soft_index,
  input  logic [7:0]  soft_value,

  // EAST
  output logic [39:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready
);

  localparam int FIFO_DEPTH = 5;
  localparam int USER_WORDS = 29;                 // 116 soft values of one user, four a word
  localparam int LAST_INDEX = RECORD_WORDS - 1;

  // BUFFER POINTERS
  // The pointers carry a wrap bit above the address, so a full buffer differs from an empty one.
  logic [8:0] alloc_ptr;
  logic [7:0] record_base;
  logic       record_open;
  logic [8:0] closed_ptr;
  logic [8:0] read_ptr;
  logic [8:0] free_q;
  logic       read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 9'd256;
    end else begin
      free_q <= free_q - (rec_open ? 9'(RECORD_WORDS) : 9'd0) - (drop_valid ? 9'd1 : 9'd0) + (read_issue ? 9'd1 : 9'd0);
    end
  end

  assign free_words = free_q;

  // WRITE REQUESTS
  logic        soft_pending;
  logic [5:0]  soft_offset;
  logic [3:0]  soft_mask;
  logic [7:0]  soft_byte;
  logic        ctl_pending;
  logic [7:0]  ctl_addr;
  logic [31:0] ctl_data;
  logic        write_ctl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_pending <= 1'b0;
    end else begin
      soft_pending <= soft_valid && record_open;
    end
  end

  always_ff @(posedge clk) begin
    soft_offset <= (soft_user ? 6'(USER_WORDS + 1) : 6'd1) + 6'(soft_index[6:2]);
    soft_mask <= 4'b0001 << soft_index[1:0];
    soft_byte <= soft_value;
  end

  assign write_ctl = ctl_pending && !soft_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      record_open <= 1'b0;
      ctl_pending <= 1'b0;
    end else begin
      if (write_ctl) begin
        ctl_pending <= 1'b0;
      end
      if (rec_open) begin
        alloc_ptr <= alloc_ptr + 9'(RECORD_WORDS);
        record_open <= 1'b1;
      end else if (rec_close && record_open) begin
        record_open <= 1'b0;
        ctl_pending <= 1'b1;
      end else if (drop_valid) begin
        alloc_ptr <= alloc_ptr + 9'd1;
        ctl_pending <= 1'b1;
      end
    end
  end

  // HEADER STAGING
  // The record base and the header have clocks of their own, which run only
  // when a record opens, and when it closes or a drop header is due.
  logic base_clk;
  logic header_clk;

  clock_gate u_cg_base (
    .clk         (clk),
    .enable      (rec_open),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  clock_gate u_cg_header (
    .clk         (clk),
    .enable      ((rec_close && record_open) || drop_valid),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge base_clk) begin
    record_base <= alloc_ptr[7:0];
  end

  always_ff @(posedge header_clk) begin
    if (rec_close && record_open) begin
      ctl_addr <= record_base;
      ctl_data <= {2'b01, rec_carrier, rec_strong, rec_passes, rec_fallback, 1'b0, rec_noise, rec_seq, 8'h00};
    end else begin
      ctl_addr <= alloc_ptr[7:0];
      ctl_data <= {2'b10, drop_carrier, drop_reason, drop_merged, drop_seq, 8'h00};
    end
  end

  // Records become readable only when nothing is open, so a drop header written during an open record waits behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_ptr <= '0;
    end else if (write_ctl && !record_open) begin
      closed_ptr <= alloc_ptr;
    end
  end

  // BUFFER
  logic        write_cs;
  logic [3:0]  write_mask;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_cs;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic [31:0] unused_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cs <= 1'b0;
    end else begin
      write_cs <= soft_pending || ctl_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_pending) begin
      write_addr <= record_base + 8'(soft_offset);
      write_mask <= soft_mask;
      write_data <= {4{soft_byte}};
    end else begin
      write_addr <= ctl_addr;
      write_mask <= 4'b1111;
      write_data <= ctl_data;
    end
  end

  sram_256x32 u_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (write_cs),
    .we0       (1'b1),
    .wmask0    (write_mask),
    .addr0     (write_addr),
    .wdata0    (write_data),
    .rdata0    (unused_rdata),
    .cs1       (read_cs),
    .addr1     (read_addr),
    .rdata1    (read_data)
  );

  // READ PIPELINE
  logic [2:0]  reserved;
  logic        read_sampled;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        expect_header;
  logic [5:0]  word_index;
  logic [39:0] capture_word;
  logic        fifo_push;
  logic        fifo_pop;

  assign read_issue = read_ptr != closed_ptr && reserved < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_cs <= 1'b0;
      read_sampled <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      read_cs <= read_issue;
      read_sampled <= read_cs;
      capture_valid <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr <= read_ptr[7:0];
    end
  end

  // Read data is valid only after the falling edge of the cycle after the request, so it is captured with no logic in front.
  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  always_comb begin
    if (expect_header) begin
      capture_word = {1'b1, capture_data[31:30] != 2'b01, 6'd0, capture_data};
    end else begin
      capture_word = {1'b0, word_index == 6'(LAST_INDEX), word_index, capture_data};
    end
  end

  assign fifo_push = capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      word_index <= '0;
    end else if (capture_valid) begin
      if (expect_header) begin
        expect_header <= capture_data[31:30] != 2'b01;
        word_index <= 6'd1;
      end else begin
        expect_header <= word_index == 6'(LAST_INDEX);
        word_index <= word_index + 6'd1;
      end
    end
  end

  // OUTPUT FIFO
  logic [39:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_count;

  // Each entry is a register of its own with a clock that runs only when the
  // entry is written, so that no memory is written on several clocks.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [39:0] word_q;

    clock_gate u_cg_fifo (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= capture_word;
    end

    assign fifo_data[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + (fifo_push ? 3'd1 : 3'd0) - (fifo_pop ? 3'd1 : 3'd0);
      reserved <= reserved + (read_issue ? 3'd1 : 3'd0) - (fifo_pop ? 3'd1 : 3'd0);
    end
  end

  // EAST PORT
  logic       valid_q;
  logic       accept;
  logic [2:0] record_carrier;

  // The synchronized reset gates sb_valid, so the port is idle from the first cycle of a core reset.
  assign sb_valid = valid_q && rst_n;
  assign accept = sb_valid && sb_ready;
  assign fifo_pop = fifo_count != 3'd0 && (!valid_q || sb_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (fifo_pop) begin
      valid_q <= 1'b1;
    end else if (accept) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      sb_data <= fifo_data[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= accept && sb_data[38] && !sb_data[39];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && sb_data[39]) begin
      record_carrier <= sb_data[29:27];
    end
    if (accept && sb_data[38] && !sb_data[39]) begin
      sent_carrier <= record_carrier;
    end
  end

endmodule
