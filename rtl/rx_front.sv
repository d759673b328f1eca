// West sample port and the asynchronous FIFO that carries samples to the core clock.
module rx_front (
  // RECEIVE SIDE
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        core_in_reset_rx,
  input  logic [31:0] rx_data,
  input  logic [2:0]  rx_carrier,
  input  logic        rx_burst_start,
  input  logic        rx_valid,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_in_reset_core,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [35:0] rd_entry,
  output logic        overflow
);

  // Each entry carries a flag that samples were lost just before it.
  localparam int ENTRY_BITS = 37;

  // PORT REGISTERS
  logic        port_valid;
  logic [35:0] port_entry;

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    port_entry <= {rx_burst_start, rx_carrier, rx_data};
  end

  // POINTERS AND STORAGE
  logic                  write_active;
  logic [3:0]            write_binary;
  logic [3:0]            write_binary_next;
  logic [3:0]            write_gray;
  logic [3:0]            write_gray_synced;    // core clock
  logic [3:0]            write_binary_synced;
  logic                  full;
  logic                  lost;
  logic [ENTRY_BITS-1:0] storage [8];
  logic                  read_active;
  logic [3:0]            read_binary;
  logic [3:0]            read_binary_next;
  logic [3:0]            read_gray;
  logic [3:0]            read_gray_synced;     // receive clock
  logic                  take;

  // WRITE SIDE
  // The pointers are cleared only by a core reset. A receive reset stops the
  // writes and the core side discards what is left, so neither pointer jumps
  // while the other side is still reading it.
  assign write_active = rst_rx_n & ~core_in_reset_rx;
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_rx) begin
    if (core_in_reset_rx) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_active && port_valid && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!write_active) begin
      lost <= 1'b0;
    end else if (port_valid) begin
      lost <= full;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (write_active && port_valid && !full) begin
      storage[write_binary[2:0]] <= {lost, port_entry};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk (clk_rx),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );
  end

  // READ SIDE
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk (clk_core),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  assign read_active = rst_core_n & ~rx_in_reset_core;
  assign take = read_active & rd_en & (read_gray != write_gray_synced);
  assign read_binary_next = read_binary + 4'd1;
  assign write_binary_synced = {write_gray_synced[3], write_gray_synced[3] ^ write_gray_synced[2], write_gray_synced[3] ^ write_gray_synced[2] ^ write_gray_synced[1], ^write_gray_synced};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rx_in_reset_core) begin
      read_binary <= write_binary_synced;
      read_gray <= write_gray_synced;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= take;
      if (take) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // Qualified crossing: the entry was written at least two core edges before
  // the synchronized write pointer lets it be taken.
  always_ff @(posedge clk_core) begin
    if (take) begin
      {overflow, rd_entry} <= storage[read_binary[2:0]];
    end
  end

endmodule
